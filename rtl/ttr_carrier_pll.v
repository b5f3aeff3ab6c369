// ---------------------------------------------------------------
// ttr_carrier_pll.v  Carrier loop, period counters and tone aiding
// ---------------------------------------------------------------

`default_nettype none

module ttr_carrier_pll #(
  parameter TONE_COUNT = 4
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,
  input  wire                     enable,
  input  wire signed [11:0]       y_i,
  input  wire signed [11:0]       y_q,
  input  wire        [15:0]       loop_length,
  input  wire        [7:0]        dump_loops,
  input  wire signed [15:0]       gain_1,
  input  wire signed [15:0]       gain_2,
  input  wire signed [15:0]       gain_3,
  input  wire        [4:0]        error_shift,
  input  wire [TONE_COUNT*16-1:0] tone_aid,
  output wire        [31:0]       carrier_correction,
  output wire [TONE_COUNT*32-1:0] tone_correction,
  output wire                     dump_last,
  output wire                     loop_event,
  output wire        [31:0]       loop_frequency,
  output wire        [31:0]       loop_rate,
  output wire                     dump_event,
  output wire signed [39:0]       carrier_dump_i,
  output wire signed [39:0]       carrier_dump_q
);

  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------
  // Period counters at stage 1
  // ---------------------------------------------------------------

  // position counts the sample at stage 0, so the flags that it sets
  // enter stage 1 together with that sample.
  reg  [15:0] position;
  reg  [7:0]  loop_index;
  wire        loop_end = (position >= loop_length - 16'd1);
  wire        dump_end = (loop_index >= dump_loops - 8'd1);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      position <= 16'd0;
    else if (loop_end)
      position <= 16'd0;
    else
      position <= position + 16'd1;
  end

  // Last-sample flags, bit s travels with the sample at stage s
  reg [7:1] loop_flag;
  reg [9:1] dump_flag;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_flag <= 7'd0;
      dump_flag <= 9'd0;
    end else begin
      loop_flag <= {loop_flag[6:1], loop_end};
      dump_flag <= {dump_flag[8:1], loop_end & dump_end};
    end
  end

  assign dump_last = dump_flag[6];

  // Loop index
  // The index steps at the enabled edge after a loop end, from the flags
  // of that end, because loop_end itself is too deep for a gate enable.
  // Only a loop end reads the index, and a loop period of 32 samples or
  // more keeps the next one clear of the step.
  wire loop_clk;

  ttr_clock_gate u_loop_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & loop_flag[1]),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n)
      loop_index <= 8'd0;
    else if (dump_flag[1])
      loop_index <= 8'd0;
    else
      loop_index <= loop_index + 8'd1;
  end

  // ---------------------------------------------------------------
  // Stage 7: input register
  // ---------------------------------------------------------------

  reg signed [11:0] stage7_i;
  reg signed [11:0] stage7_q;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_i <= 12'sd0;
      stage7_q <= 12'sd0;
    end else begin
      stage7_i <= y_i;
      stage7_q <= y_q;
    end
  end

  // ---------------------------------------------------------------
  // Loop and dump sums
  // ---------------------------------------------------------------

  // The sums cannot reach their saturation limits. A loop sum is at most
  // 2048 * 65535 in size and fits 28 bits, a dump sum at most 255 times
  // that and fits 36 bits, so both are kept at those widths.
  reg  signed [27:0] loop_sum;
  reg  signed [35:0] dump_sum_i;
  reg  signed [35:0] dump_sum_q;
  reg  signed [35:0] dump_total_i;
  reg  signed [35:0] dump_total_q;
  wire signed [27:0] loop_next   = loop_sum + {{16{stage7_q[11]}}, stage7_q};
  wire signed [35:0] dump_next_i = dump_sum_i + {{24{stage7_i[11]}}, stage7_i};
  wire signed [35:0] dump_next_q = dump_sum_q + {{24{stage7_q[11]}}, stage7_q};

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_sum <= 28'sd0;
    end else if (loop_flag[7]) begin
      loop_sum <= 28'sd0;
    end else begin
      loop_sum <= loop_next;
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_sum_i <= 36'sd0;
      dump_sum_q <= 36'sd0;
    end else if (dump_flag[7]) begin
      dump_sum_i <= 36'sd0;
      dump_sum_q <= 36'sd0;
    end else begin
      dump_sum_i <= dump_next_i;
      dump_sum_q <= dump_next_q;
    end
  end

  wire dump_clk;

  ttr_clock_gate u_dump_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & dump_flag[7]),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_total_i <= 36'sd0;
      dump_total_q <= 36'sd0;
    end else begin
      dump_total_i <= dump_next_i;
      dump_total_q <= dump_next_q;
    end
  end

  assign carrier_dump_i = {{4{dump_total_i[35]}}, dump_total_i};
  assign carrier_dump_q = {{4{dump_total_q[35]}}, dump_total_q};

  // The correlators load their dump registers at the edge that sets
  // dump_flag[9].
  assign dump_event = dump_flag[9] & enable;

  // ---------------------------------------------------------------
  // Update sequence
  // ---------------------------------------------------------------

  // update_step is the number of enabled edges since the last sample of
  // the loop period entered stage 1, from 7 to 29, and 0 when idle.
  // C(k) loads at step 16 and CT(j, k) at step 30, so they are in force
  // from samples kL + 16 and kL + 24 on.
  reg [4:0] update_step;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      update_step <= 5'd0;
    else if (loop_flag[7])
      update_step <= 5'd7;
    else if (update_step == 5'd29)
      update_step <= 5'd0;
    else if (update_step != 5'd0)
      update_step <= update_step + 5'd1;
  end

  // ---------------------------------------------------------------
  // Phase detector
  // ---------------------------------------------------------------

  // Rounding half up by a shift of 2 * QS, then one more bit, also
  // covers a shift of 0.
  wire signed [28:0] doubled_sum = {loop_next, 1'b0};
  reg  signed [28:0] shifted_sum;
  reg  signed [15:0] loop_error;
  wire signed [29:0] rounded_sum = {shifted_sum[28], shifted_sum} + 30'sd1;
  wire signed [28:0] error_wide  = rounded_sum[29:1];

  function signed [15:0] saturate_error;
    input signed [28:0] value;
    begin
      if (value[28:15] == {14{value[15]}})
        saturate_error = value[15:0];
      else if (value[28])
        saturate_error = 16'sh8000;
      else
        saturate_error = 16'sh7FFF;
    end
  endfunction

  wire signed [15:0] error_next = saturate_error(error_wide);

  // Only the error load at step 7 reads the shifted sum, so it loads only
  // from the last sample of a loop period and holds in between.
  wire shift_clk;

  ttr_clock_gate u_shift_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & loop_flag[7]),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n)
      shifted_sum <= 29'sd0;
    else
      shifted_sum <= doubled_sum >>> error_shift;
  end

  wire error_clk;

  ttr_clock_gate u_error_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & (update_step == 5'd7)),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always @(posedge error_clk or negedge rst_n) begin
    if (!rst_n)
      loop_error <= 16'sd0;
    else
      loop_error <= error_next;
  end

  // ---------------------------------------------------------------
  // Loop filter
  // ---------------------------------------------------------------

  wire signed [31:0] filter_frequency;
  wire signed [31:0] filter_rate;
  wire signed [31:0] filter_correction;
  wire               filter_correction_load;
  wire               filter_done;

  ttr_loop_filter #(
    .RATE (1)
  ) u_loop_filter (
    .clk             (clk),
    .sample_clk      (gated_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .update          (update_step == 5'd12),
    .error           (loop_error),
    .gain_1          (gain_1),
    .gain_2          (gain_2),
    .gain_3          (gain_3),
    .frequency       (filter_frequency),
    .rate            (filter_rate),
    .correction      (filter_correction),
    .correction_load (filter_correction_load),
    .done            (filter_done)
  );

  assign carrier_correction = filter_correction;
  assign loop_frequency     = filter_frequency;
  assign loop_rate          = filter_rate;
  assign loop_event         = filter_done & enable;

  // ---------------------------------------------------------------
  // Tone aiding
  // ---------------------------------------------------------------

  // One 32 x 8 multiplier serves every tone, low byte of the ratio first.
  // Steps 16 to 16 + 2 * TONE_COUNT - 1 select the bytes, and the last
  // result lands at step 18 + 2 * TONE_COUNT, before the load at step 29.
  wire       select_valid = update_step[4] && (update_step[3:0] < 2 * TONE_COUNT);
  wire       select_high  = update_step[0];
  wire [2:0] select_tone  = update_step[3:1];

  reg [15:0] selected_ratio;
  integer    tone;

  always @(*) begin
    selected_ratio = 16'd0;
    for (tone = 0; tone < TONE_COUNT; tone = tone + 1)
      if (select_tone == tone[2:0])
        selected_ratio = tone_aid[tone*16 +: 16];
  end

  // Byte selection
  wire [7:0] ratio_byte_next = select_high ? selected_ratio[15:8] : selected_ratio[7:0];
  reg  [7:0] ratio_byte;
  reg        byte_valid;
  reg        byte_high;
  reg  [2:0] byte_tone;
  reg        operand_moved;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_byte    <= 8'd0;
      byte_valid    <= 1'b0;
      byte_high     <= 1'b0;
      byte_tone     <= 3'd0;
      operand_moved <= 1'b0;
    end else begin
      ratio_byte    <= ratio_byte_next;
      byte_valid    <= select_valid;
      byte_high     <= select_high;
      byte_tone     <= select_tone;
      operand_moved <= (ratio_byte_next != ratio_byte) | filter_correction_load;
    end
  end

  // Partial product
  // Both operands change only at enabled edges, the byte above and the
  // correction at the filter's load. The product therefore loads only at
  // the enabled edge after either changed, and keeps the value it had
  // when it loaded at every enabled edge.
  wire signed [39:0] wide_correction = {{8{filter_correction[31]}}, filter_correction};
  wire signed [39:0] wide_byte       = {32'd0, ratio_byte};
  wire               product_clk;

  reg signed [39:0] aid_product;
  reg               product_valid;
  reg               product_high;
  reg        [2:0]  product_tone;

  ttr_clock_gate u_product_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & operand_moved),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n)
      aid_product <= 40'sd0;
    else
      aid_product <= wide_correction * wide_byte;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_high  <= 1'b0;
      product_tone  <= 3'd0;
    end else begin
      product_valid <= byte_valid;
      product_high  <= byte_high;
      product_tone  <= byte_tone;
    end
  end

  // Rounded product. C * ratio / 2^24 lies within 24 bits, so the
  // saturation to 32 bits cannot act and is left out.
  // The low product is kept divided by 2^8, with the rounding half 2^23
  // added as 2^15.
  localparam signed [31:0] AID_HALF = 32'sd32768;

  reg  signed [31:0] aid_low;
  wire signed [39:0] aid_total = {{8{aid_low[31]}}, aid_low} + aid_product;
  wire               aid_low_clk;

  ttr_clock_gate u_aid_low_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & product_valid & ~product_high),
    .scan_en   (scan_en),
    .gated_clk (aid_low_clk)
  );

  always @(posedge aid_low_clk or negedge rst_n) begin
    if (!rst_n)
      aid_low <= 32'sd0;
    else
      aid_low <= aid_product[39:8] + AID_HALF;
  end

  // Aided corrections, put in force together
  wire in_force_clk;

  ttr_clock_gate u_in_force_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & (update_step == 5'd29)),
    .scan_en   (scan_en),
    .gated_clk (in_force_clk)
  );

  genvar j;

  generate
    for (j = 0; j < TONE_COUNT; j = j + 1) begin : g_tone
      reg signed [23:0] aided;
      reg signed [23:0] in_force;
      wire              aided_clk;

      ttr_clock_gate u_aided_clock_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (enable & product_valid & product_high & (product_tone == j)),
        .scan_en   (scan_en),
        .gated_clk (aided_clk)
      );

      always @(posedge aided_clk or negedge rst_n) begin
        if (!rst_n)
          aided <= 24'sd0;
        else
          aided <= aid_total[39:16];
      end

      always @(posedge in_force_clk or negedge rst_n) begin
        if (!rst_n)
          in_force <= 24'sd0;
        else
          in_force <= aided;
      end

      assign tone_correction[j*32 +: 32] = {{8{in_force[23]}}, in_force};
    end
  endgenerate

endmodule

`default_nettype wire
