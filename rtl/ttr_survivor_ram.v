// ---------------------------------------------------------------
// ttr_survivor_ram.v  Survivor memory wrapper, 256 x 32 two-port
// ---------------------------------------------------------------

`default_nettype none

module ttr_survivor_ram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write,
  input  wire [7:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read,
  input  wire [7:0]  read_address,
  output reg  [31:0] read_data
);

  wire [31:0] ram_data;

  // Port A writes, port B reads, BIST off, every bit enabled
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (ram_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Output register next to the macro pins
  // The macro output changes only after an edge that reads, so the register
  // is clocked only in the cycle after a read. The gate sits in the clock
  // path, which keeps the data path from the pins free of logic.
  reg  read_issued;
  wire read_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read;
    end
  end

  ttr_clock_gate u_read_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= ram_data;
    end
  end

  // A read never meets a write of the same address
  always @(posedge clk) begin
    if (write & read) begin
      assert (write_address != read_address);
    end
  end

endmodule

`default_nettype wire
