// ---------------------------------------------------------------
// ttr_sample_in.v  Sample input registers and datapath enables
// ---------------------------------------------------------------

`default_nettype none

module ttr_sample_in #(
  parameter COPIES = 8
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire              freeze,
  input  wire [15:0]       dc_i,
  input  wire [15:0]       dc_q,
  input  wire              dc_valid,
  output reg  [15:0]       sample_i,
  output reg  [15:0]       sample_q,
  output wire [COPIES-1:0] enable
);

  // Stage 0, loaded in every cycle
  reg [COPIES-1:0] strobe;
  reg [COPIES-1:0] frozen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 16'd0;
      sample_q <= 16'd0;
      strobe   <= {COPIES{1'b0}};
    end else begin
      sample_i <= dc_i;
      sample_q <= dc_q;
      strobe   <= {COPIES{dc_valid}};
    end
  end

  // Freeze copies, clocked only while one differs from the freeze bit
  wire frozen_clk;

  ttr_clock_gate u_frozen_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (frozen != {COPIES{freeze}}),
    .scan_en   (scan_en),
    .gated_clk (frozen_clk)
  );

  always @(posedge frozen_clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= {COPIES{1'b0}};
    end else begin
      frozen <= {COPIES{freeze}};
    end
  end

  // One enable per unit
  assign enable = strobe & ~frozen;

endmodule

`default_nettype wire
