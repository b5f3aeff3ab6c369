// ---------------------------------------------------------------
// ttr_broadcast.v  Stage 6 copies of the broadcast sample
// ---------------------------------------------------------------

`default_nettype none

module ttr_broadcast #(
  parameter COPIES = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 enable,
  input  wire signed [11:0]   y_i,
  input  wire signed [11:0]   y_q,
  output reg  [11:0]          copy_i,
  output reg  [COPIES*12-1:0] copy_q
);

  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Stage 6
  // Only the carrier loop takes I, so it has one copy.
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_i <= 12'd0;
      copy_q <= {COPIES*12{1'b0}};
    end else begin
      copy_i <= y_i;
      copy_q <= {COPIES{y_q}};
    end
  end

endmodule

`default_nettype wire
