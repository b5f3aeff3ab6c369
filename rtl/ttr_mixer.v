// ---------------------------------------------------------------
// ttr_mixer.v  Carrier NCO and complex mixer
// ---------------------------------------------------------------

`default_nettype none

module ttr_mixer (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               enable,
  input  wire signed [15:0] sample_i,
  input  wire signed [15:0] sample_q,
  input  wire        [31:0] carrier_frequency,
  input  wire        [31:0] carrier_correction,
  output reg  signed [11:0] y_i,
  output reg  signed [11:0] y_q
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
  // Stage 1: sample and carrier lookup
  // ---------------------------------------------------------------

  wire signed [11:0] carrier_sine;
  wire signed [11:0] carrier_cosine;

  ttr_nco u_carrier_nco (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .frequency  (carrier_frequency),
    .correction (carrier_correction),
    .sine       (carrier_sine),
    .cosine     (carrier_cosine)
  );

  reg signed [15:0] stage1_i;
  reg signed [15:0] stage1_q;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_i <= 16'sd0;
      stage1_q <= 16'sd0;
    end else begin
      stage1_i <= sample_i;
      stage1_q <= sample_q;
    end
  end

  // ---------------------------------------------------------------
  // Stage 2: partial products
  // ---------------------------------------------------------------

  // Each 16 x 12 product is split at bit 6 of the sine or cosine, a
  // signed high part and an unsigned low part, so that stage 2 holds
  // two 16 x 6 products and stage 3 adds them.
  wire signed [21:0] wide_i      = {{6{stage1_i[15]}}, stage1_i};
  wire signed [21:0] wide_q      = {{6{stage1_q[15]}}, stage1_q};
  wire signed [21:0] cosine_high = {{16{carrier_cosine[11]}}, carrier_cosine[11:6]};
  wire signed [21:0] cosine_low  = {16'd0, carrier_cosine[5:0]};
  wire signed [21:0] sine_high   = {{16{carrier_sine[11]}}, carrier_sine[11:6]};
  wire signed [21:0] sine_low    = {16'd0, carrier_sine[5:0]};

  reg signed [21:0] ic_high;
  reg signed [21:0] ic_low;
  reg signed [21:0] qs_high;
  reg signed [21:0] qs_low;
  reg signed [21:0] qc_high;
  reg signed [21:0] qc_low;
  reg signed [21:0] is_high;
  reg signed [21:0] is_low;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ic_high <= 22'sd0;
      ic_low  <= 22'sd0;
      qs_high <= 22'sd0;
      qs_low  <= 22'sd0;
      qc_high <= 22'sd0;
      qc_low  <= 22'sd0;
      is_high <= 22'sd0;
      is_low  <= 22'sd0;
    end else begin
      ic_high <= wide_i * cosine_high;
      ic_low  <= wide_i * cosine_low;
      qs_high <= wide_q * sine_high;
      qs_low  <= wide_q * sine_low;
      qc_high <= wide_q * cosine_high;
      qc_low  <= wide_q * cosine_low;
      is_high <= wide_i * sine_high;
      is_low  <= wide_i * sine_low;
    end
  end

  // ---------------------------------------------------------------
  // Stage 3: products
  // ---------------------------------------------------------------

  // A product of 16 and 12 bits fits 27 bits, so the sums are taken
  // modulo 2^27.
  reg signed [26:0] product_ic;
  reg signed [26:0] product_qs;
  reg signed [26:0] product_qc;
  reg signed [26:0] product_is;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= 27'sd0;
      product_qs <= 27'sd0;
      product_qc <= 27'sd0;
      product_is <= 27'sd0;
    end else begin
      product_ic <= {ic_high[20:0], 6'd0} + {{5{ic_low[21]}}, ic_low};
      product_qs <= {qs_high[20:0], 6'd0} + {{5{qs_low[21]}}, qs_low};
      product_qc <= {qc_high[20:0], 6'd0} + {{5{qc_low[21]}}, qc_low};
      product_is <= {is_high[20:0], 6'd0} + {{5{is_low[21]}}, is_low};
    end
  end

  // ---------------------------------------------------------------
  // Stage 4: complex sums, rounded
  // ---------------------------------------------------------------

  // Only bits 27 to 15 are kept. The low bits serve the rounding carry.
  localparam signed [27:0] ROUND_HALF = 28'sd16384;

  wire signed [27:0] total_i = {product_ic[26], product_ic} + {product_qs[26], product_qs} + ROUND_HALF;
  wire signed [27:0] total_q = {product_qc[26], product_qc} - {product_is[26], product_is} + ROUND_HALF;

  reg signed [12:0] sum_i;
  reg signed [12:0] sum_q;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 13'sd0;
      sum_q <= 13'sd0;
    end else begin
      sum_i <= total_i[27:15];
      sum_q <= total_q[27:15];
    end
  end

  // ---------------------------------------------------------------
  // Stage 5: shift and saturate to 12 bits
  // ---------------------------------------------------------------

  function signed [11:0] saturate;
    input signed [12:0] value;
    begin
      if (value[12] == value[11])
        saturate = value[11:0];
      else if (value[12])
        saturate = 12'sh800;
      else
        saturate = 12'sh7FF;
    end
  endfunction

  wire signed [11:0] saturated_i = saturate(sum_i);
  wire signed [11:0] saturated_q = saturate(sum_q);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= 12'sd0;
      y_q <= 12'sd0;
    end else begin
      y_i <= saturated_i;
      y_q <= saturated_q;
    end
  end

endmodule

`default_nettype wire
