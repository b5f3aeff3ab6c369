// ---------------------------------------------------------------
// ttr_clock_gate_cell.v  Logic model of the clock gate cell
// ---------------------------------------------------------------

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
