// ---------------------------------------------------------------
// ttr_power.v  Carrier and tone power per dump
// ---------------------------------------------------------------

`default_nettype none

module ttr_power #(
  parameter TONE_COUNT = 4
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,
  input  wire                       dump_event,
  input  wire signed [39:0]         carrier_dump_i,
  input  wire signed [39:0]         carrier_dump_q,
  input  wire [TONE_COUNT*40-1:0]   tone_dump_i,
  input  wire [TONE_COUNT*40-1:0]   tone_dump_q,
  input  wire [9:0]                 power_shift,
  output reg                        result_event,
  output wire [63:0]                result_entry,
  output reg                        dump_done
);

  localparam       OPERANDS     = 2 * TONE_COUNT + 2;
  localparam [3:0] LAST_OPERAND = OPERANDS - 1;

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  // The unit works for a few cycles after each dump and idles otherwise.
  // Its clock runs until the result pulses have fallen again.
  reg  running;
  reg  valid_1;
  reg  valid_2;
  reg  valid_3;
  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (dump_event | running | valid_1 | valid_2 | valid_3 | result_event | dump_done),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------
  // Operand sequence
  // ---------------------------------------------------------------

  // CI and CQ first, then AI and AQ of each tone
  reg  [3:0]  operand;
  wire [39:0] operands [0:15];

  assign operands[0] = carrier_dump_i;
  assign operands[1] = carrier_dump_q;

  genvar t;
  generate
    for (t = 0; t < TONE_COUNT; t = t + 1) begin : g_operand
      assign operands[2*t+2] = tone_dump_i[t*40 +: 40];
      assign operands[2*t+3] = tone_dump_q[t*40 +: 40];
    end
    for (t = OPERANDS; t < 16; t = t + 1) begin : g_spare
      assign operands[t] = 40'd0;
    end
  endgenerate

  wire signed [39:0] value = operands[operand];

  wire       carrier = (operand < 4'd2);
  wire [4:0] shift   = carrier ? power_shift[4:0] : power_shift[9:5];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      operand <= 4'd0;
    end else if (dump_event) begin
      running <= 1'b1;
      operand <= 4'd0;
    end else if (running) begin
      running <= (operand != LAST_OPERAND);
      operand <= operand + 4'd1;
    end
  end

  // ---------------------------------------------------------------
  // Narrowing, round half up and saturate to 16 bits
  // ---------------------------------------------------------------

  // Operand flags from the top bit are last, second of its pair, carrier
  reg signed [40:0] halved;
  reg        [2:0]  flags_1;
  reg signed [15:0] narrowed;
  reg        [2:0]  flags_2;

  // Shifting 2x right by s leaves floor(x / 2^(s-1)), so adding one and
  // halving rounds half up, and s = 0 gives x back.
  wire signed [40:0] doubled  = {value, 1'b0};
  wire signed [40:0] rounded  = (halved >>> 1) + $signed({40'd0, halved[0]});
  wire               overflow = (rounded[40:15] != {26{rounded[15]}});
  wire signed [15:0] limit    = rounded[40] ? 16'sh8000 : 16'sh7FFF;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1  <= 1'b0;
      flags_1  <= 3'd0;
      halved   <= 41'sd0;
      valid_2  <= 1'b0;
      flags_2  <= 3'd0;
      narrowed <= 16'sd0;
    end else begin
      valid_1  <= running;
      flags_1  <= {operand == LAST_OPERAND, operand[0], carrier};
      halved   <= doubled >>> shift;
      valid_2  <= valid_1;
      flags_2  <= flags_1;
      narrowed <= overflow ? limit : rounded[15:0];
    end
  end

  // ---------------------------------------------------------------
  // Shared multiplier and pair sums
  // ---------------------------------------------------------------

  reg        [30:0] square;
  reg        [2:0]  flags_3;
  reg        [31:0] carrier_power;
  reg        [31:0] tone_power;

  // The largest square, 2^30, still fits 31 unsigned bits
  wire [30:0] product = narrowed * narrowed;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      flags_3 <= 3'd0;
      square  <= 31'd0;
    end else begin
      valid_3 <= valid_2;
      flags_3 <= flags_2;
      square  <= product;
    end
  end

  wire second = flags_3[1];
  wire last   = flags_3[2];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_event <= 1'b0;
      dump_done    <= 1'b0;
    end else begin
      result_event <= valid_3 & second & ~flags_3[0];
      dump_done    <= valid_3 & last;
    end
  end

  // Pair sums, one gate each
  wire carrier_clk;
  wire tone_clk;

  ttr_clock_gate u_carrier_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_3 & flags_3[0]),
    .scan_en   (scan_en),
    .gated_clk (carrier_clk)
  );

  ttr_clock_gate u_tone_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_3 & ~flags_3[0]),
    .scan_en   (scan_en),
    .gated_clk (tone_clk)
  );

  always @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_power <= 32'd0;
    end else begin
      carrier_power <= second ? carrier_power + {1'b0, square} : {1'b0, square};
    end
  end

  always @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_power <= 32'd0;
    end else begin
      tone_power <= second ? tone_power + {1'b0, square} : {1'b0, square};
    end
  end

  assign result_entry = {tone_power, carrier_power};

endmodule

`default_nettype wire
