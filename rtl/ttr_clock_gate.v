// ---------------------------------------------------------------
// ttr_clock_gate.v  Clock gate wrapper
// ---------------------------------------------------------------

`default_nettype none

module ttr_clock_gate (
  input  wire clk,
  input  wire rst_n,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  // Open during reset
  // Registers behind the gate then also see their reset at a clock edge,
  // which a simulation needs when the synchronized reset starts low and
  // never falls.
  wire gate_enable = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule

`default_nettype wire
