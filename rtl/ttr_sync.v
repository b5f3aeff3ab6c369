// ---------------------------------------------------------------
// ttr_sync.v  Two-flop synchronizer
// ---------------------------------------------------------------

`default_nettype none

module ttr_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire data_in,
  output wire data_out
);

  reg stage0;
  reg stage1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= data_in;
      stage1 <= stage0;
    end
  end

  assign data_out = stage1;

endmodule

`default_nettype wire
