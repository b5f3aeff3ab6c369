// ---------------------------------------------------------------
// ttr_tone_correlator.v  Ranging tone correlator
// ---------------------------------------------------------------

`default_nettype none

module ttr_tone_correlator (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               enable,
  input  wire signed [11:0] y_q,
  input  wire               dump_last,
  input  wire        [31:0] frequency,
  input  wire        [31:0] correction,
  output reg  signed [39:0] dump_i,
  output reg  signed [39:0] dump_q
);

  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------
  // Tone NCO
  // ---------------------------------------------------------------

  // The NCO is aligned with stage 7, so it must not step while the
  // pipeline fills. Its clock starts at the seventh enabled edge after
  // reset, the one that brings sample 0 to stage 7.
  reg [2:0] fill_count;
  wire      nco_running = (fill_count == 3'd6);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      fill_count <= 3'd0;
    else if (!nco_running)
      fill_count <= fill_count + 3'd1;
  end

  wire nco_clk;

  ttr_clock_gate u_nco_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & nco_running),
    .scan_en   (scan_en),
    .gated_clk (nco_clk)
  );

  wire signed [11:0] tone_sine;
  wire signed [11:0] tone_cosine;

  ttr_nco u_nco (
    .clk        (nco_clk),
    .rst_n      (rst_n),
    .frequency  (frequency),
    .correction (correction),
    .sine       (tone_sine),
    .cosine     (tone_cosine)
  );

  // ---------------------------------------------------------------
  // Stage 7: input register
  // ---------------------------------------------------------------

  reg signed [11:0] stage7_q;
  reg               stage7_last;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_q    <= 12'sd0;
      stage7_last <= 1'b0;
    end else begin
      stage7_q    <= y_q;
      stage7_last <= dump_last;
    end
  end

  // ---------------------------------------------------------------
  // Stage 8: products
  // ---------------------------------------------------------------

  wire signed [23:0] wide_q      = {{12{stage7_q[11]}}, stage7_q};
  wire signed [23:0] wide_cosine = {{12{tone_cosine[11]}}, tone_cosine};
  wire signed [23:0] wide_sine   = {{12{tone_sine[11]}}, tone_sine};

  reg signed [23:0] product_i;
  reg signed [23:0] product_q;
  reg               stage8_last;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i   <= 24'sd0;
      product_q   <= 24'sd0;
      stage8_last <= 1'b0;
    end else begin
      product_i   <= wide_q * wide_cosine;
      product_q   <= wide_q * wide_sine;
      stage8_last <= stage7_last;
    end
  end

  // ---------------------------------------------------------------
  // Stage 9: accumulators and dump registers
  // ---------------------------------------------------------------

  function signed [39:0] saturate;
    input signed [40:0] value;
    begin
      if (value[40] == value[39])
        saturate = value[39:0];
      else if (value[40])
        saturate = {1'b1, 39'd0};
      else
        saturate = {1'b0, {39{1'b1}}};
    end
  endfunction

  reg  signed [39:0] accumulator_i;
  reg  signed [39:0] accumulator_q;
  wire signed [39:0] next_i = saturate({accumulator_i[39], accumulator_i} + {{17{product_i[23]}}, product_i});
  wire signed [39:0] next_q = saturate({accumulator_q[39], accumulator_q} + {{17{product_q[23]}}, product_q});

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= 40'sd0;
      accumulator_q <= 40'sd0;
    end else if (stage8_last) begin
      accumulator_i <= 40'sd0;
      accumulator_q <= 40'sd0;
    end else begin
      accumulator_i <= next_i;
      accumulator_q <= next_q;
    end
  end

  wire dump_clk;

  ttr_clock_gate u_dump_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & stage8_last),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_i <= 40'sd0;
      dump_q <= 40'sd0;
    end else begin
      dump_i <= next_i;
      dump_q <= next_q;
    end
  end

endmodule

`default_nettype wire
