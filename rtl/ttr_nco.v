// ---------------------------------------------------------------
// ttr_nco.v  Numerically controlled oscillator
// ---------------------------------------------------------------

`default_nettype none

module ttr_nco (
  input  wire               clk,
  input  wire               rst_n,
  input  wire        [31:0] frequency,
  input  wire        [31:0] correction,
  output reg  signed [11:0] sine,
  output reg  signed [11:0] cosine
);

  reg         [31:0] phase;
  wire signed [11:0] table_sine;
  wire signed [11:0] table_cosine;

  ttr_sine_table u_table (
    .address (phase[31:22]),
    .sine    (table_sine),
    .cosine  (table_cosine)
  );

  // The outputs lag the phase by one edge. The edge that steps phase(n) to
  // phase(n+1) loads sin(n) and cos(n), so a user aligns its sample with
  // the edge at which correction C(n) is applied.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase  <= 32'd0;
      sine   <= 12'sd0;
      cosine <= 12'sd0;
    end else begin
      phase  <= phase + frequency + correction;
      sine   <= table_sine;
      cosine <= table_cosine;
    end
  end

endmodule

`default_nettype wire
