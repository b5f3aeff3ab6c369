// ---------------------------------------------------------------
// ttr_loop_filter.v  Second- or third-order loop filter
// ---------------------------------------------------------------

`default_nettype none

module ttr_loop_filter #(
  parameter RATE = 1
) (
  input  wire               clk,
  input  wire               sample_clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               enable,
  input  wire               update,
  input  wire signed [15:0] error,
  input  wire signed [15:0] gain_1,
  input  wire signed [15:0] gain_2,
  input  wire signed [15:0] gain_3,
  output reg  signed [31:0] frequency,
  output wire signed [31:0] rate,
  output reg  signed [31:0] correction,
  output wire               correction_load,
  output reg                done
);

  // Error and gains are sampled in the update cycle. Correction and done
  // follow 3 + RATE edges after it. The rate integrator is loaded one edge
  // before frequency, and the rate output is a copy loaded with frequency,
  // so both outputs always belong to one update.

  // The step flags run on sample_clk, the gated clock of the unit. Each
  // word has a gate of its own on clk, opened by the sample enable and
  // its step.

  function signed [31:0] saturate;
    input signed [33:0] value;
    begin
      if (value[33:31] == 3'b000 || value[33:31] == 3'b111)
        saturate = value[31:0];
      else if (value[33])
        saturate = 32'sh8000_0000;
      else
        saturate = 32'sh7FFF_FFFF;
    end
  endfunction

  // Products
  wire product_clk;

  ttr_clock_gate u_product_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & update),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  reg signed [31:0] product_1;
  reg signed [31:0] product_2;

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_1 <= 32'sd0;
      product_2 <= 32'sd0;
    end else begin
      product_1 <= error * gain_1;
      product_2 <= error * gain_2;
    end
  end

  // Rate integrator
  reg                frequency_step;
  wire               frequency_clk;
  wire signed [31:0] rate_term;

  generate
    if (RATE != 0) begin : g_rate
      reg signed [31:0] product_3;
      reg signed [31:0] rate_state;
      reg signed [31:0] rate_copy;
      reg               rate_step;
      wire signed [33:0] rate_sum = {{2{rate_state[31]}}, rate_state} + {{2{product_3[31]}}, product_3};
      wire signed [31:0] rate_next = saturate(rate_sum);

      always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n)
          product_3 <= 32'sd0;
        else
          product_3 <= error * gain_3;
      end

      always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
          rate_step      <= 1'b0;
          frequency_step <= 1'b0;
        end else begin
          rate_step      <= update;
          frequency_step <= rate_step;
        end
      end

      wire rate_clk;

      ttr_clock_gate u_rate_clock_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (enable & rate_step),
        .scan_en   (scan_en),
        .gated_clk (rate_clk)
      );

      always @(posedge rate_clk or negedge rst_n) begin
        if (!rst_n)
          rate_state <= 32'sd0;
        else
          rate_state <= rate_next;
      end

      // Copy for the outputs, loaded at the frequency edge
      always @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n)
          rate_copy <= 32'sd0;
        else
          rate_copy <= rate_state;
      end

      assign rate_term = rate_state;
      assign rate      = rate_copy;
    end else begin : g_no_rate
      always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n)
          frequency_step <= 1'b0;
        else
          frequency_step <= update;
      end

      assign rate_term = 32'sd0;
      assign rate      = 32'sd0;
    end
  endgenerate

  // Frequency integrator and correction
  reg                correction_step;
  wire signed [33:0] frequency_sum  = {{2{frequency[31]}}, frequency} + {{2{product_2[31]}}, product_2} + {{2{rate_term[31]}}, rate_term};
  wire signed [33:0] correction_sum = {{2{frequency[31]}}, frequency} + {{2{product_1[31]}}, product_1};
  wire signed [31:0] frequency_next  = saturate(frequency_sum);
  wire signed [31:0] correction_next = saturate(correction_sum);

  always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_step <= 1'b0;
      done            <= 1'b0;
    end else begin
      correction_step <= frequency_step;
      done            <= correction_step;
    end
  end

  assign correction_load = correction_step;

  wire correction_clk;

  ttr_clock_gate u_frequency_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & frequency_step),
    .scan_en   (scan_en),
    .gated_clk (frequency_clk)
  );

  ttr_clock_gate u_correction_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & correction_step),
    .scan_en   (scan_en),
    .gated_clk (correction_clk)
  );

  always @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n)
      frequency <= 32'sd0;
    else
      frequency <= frequency_next;
  end

  always @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n)
      correction <= 32'sd0;
    else
      correction <= correction_next;
  end

endmodule

`default_nettype wire
