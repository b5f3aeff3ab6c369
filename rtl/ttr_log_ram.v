// ---------------------------------------------------------------
// ttr_log_ram.v  Log bank SRAM wrapper, 256 x 64
// ---------------------------------------------------------------

`default_nettype none

module ttr_log_ram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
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
  // The macro output changes only at a read, so the register is clocked
  // in the cycle after a read alone. A flop gives the gate its enable,
  // which keeps that path short and leaves the macro output path bare.
  reg read_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= enable & ~write;
    end
  end

  wire read_clk;

  ttr_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= ram_data;
    end
  end

endmodule

`default_nettype wire
