// ---------------------------------------------------------------
// ttr_log_ram.v  Log bank SRAM wrapper, 256 x 64
// ---------------------------------------------------------------

`default_nettype none

module ttr_log_ram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output reg  [63:0] read_data
);

  wire [63:0] ram_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Output register beside the macro pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= ram_data;
    end
  end

endmodule

`default_nettype wire
