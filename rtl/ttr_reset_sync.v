// ---------------------------------------------------------------
// ttr_reset_sync.v  Reset synchronizer, asynchronous assert
// ---------------------------------------------------------------

`default_nettype none

module ttr_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n,
  output wire level_out_n
);

  reg stage0;
  reg stage1;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  // Scan shift drives the reset straight from its pin
  assign reset_out_n = test_mode ? reset_in_n : stage1;

  // Synchronized level in every mode, for logic that must see a short
  // reset pulse in test mode as it does in functional mode
  assign level_out_n = stage1;

endmodule

`default_nettype wire
