// ---------------------------------------------------------------
// ttr_subcarrier_demod.v  Subcarrier demodulator and symbol synchronizer
// ---------------------------------------------------------------

`default_nettype none

module ttr_subcarrier_demod (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               enable,
  input  wire signed [11:0] y_q,
  input  wire        [31:0] sub_frequency,
  input  wire signed [15:0] sub_gain_1,
  input  wire signed [15:0] sub_gain_2,
  input  wire        [4:0]  sub_shift,
  input  wire        [31:0] symbol_frequency,
  input  wire               symbol_frequency_write,
  input  wire signed [15:0] symbol_gain_1,
  input  wire signed [15:0] symbol_gain_2,
  input  wire        [4:0]  symbol_shift,
  input  wire        [4:0]  soft_shift,
  output wire               symbol_event,
  output reg  signed [2:0]  soft_symbol
);

  // ---------------------------------------------------------------
  // Edge timing
  // ---------------------------------------------------------------
  // Enabled edge E(m+6) brings sample m to stage 7 and steps both phases
  // for it. For a symbol that ends at sample n:
  //   E(n+9)   integrators hold Dsym and DQ
  //   E(n+10)  rounding sums
  //   E(n+11)  soft symbol and error words
  //   E(n+14)  symbol loop update, CY loads at E(n+16)
  //   E(n+15)  subcarrier loop update, CS loads at E(n+17)
  // The symbol increment is registered, so CY is in force from sample
  // n+12 as CS is. The error words hold until the next symbol end, at
  // least four samples later, so only the update strobes are delayed.

  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------
  // Pipeline fill
  // ---------------------------------------------------------------
  // The phases must not step while samples -6 to -1 pass stage 7. Their
  // clock starts at the seventh enabled edge, the one that brings sample 0.

  reg  [2:0] fill_count;
  wire       running = (fill_count == 3'd6);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 3'd0;
    end else if (!running) begin
      fill_count <= fill_count + 3'd1;
    end
  end

  wire phase_clk;

  ttr_clock_gate u_phase_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & running),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  // ---------------------------------------------------------------
  // Subcarrier NCO and symbol phase, stage 7
  // ---------------------------------------------------------------

  wire signed [31:0] sub_correction;
  wire signed [31:0] symbol_correction;
  wire               symbol_correction_load;
  wire signed [11:0] sub_sine;
  wire signed [11:0] sub_cosine;

  ttr_nco u_nco (
    .clk        (phase_clk),
    .rst_n      (rst_n),
    .frequency  (sub_frequency),
    .correction (sub_correction),
    .sine       (sub_sine),
    .cosine     (sub_cosine)
  );

  // Increment limited to 0 ... 2^30 without wrapping
  // The increment follows its operands at the next enabled edge. It loads
  // only at the first enabled edge after a write of the symbol frequency
  // or a load of the symbol loop's correction, which gives it the same
  // value in every cycle. The write can fall between enabled edges, so
  // the flag runs on the free clock.
  wire signed [33:0] increment_sum = {2'b00, symbol_frequency} + {{2{symbol_correction[31]}}, symbol_correction};
  reg         [30:0] increment;
  reg                increment_due;
  wire               increment_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_due <= 1'b0;
    end else begin
      increment_due <= symbol_frequency_write | (enable & symbol_correction_load) | (increment_due & ~enable);
    end
  end

  ttr_clock_gate u_increment_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & increment_due),
    .scan_en   (scan_en),
    .gated_clk (increment_clk)
  );

  always @(posedge increment_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= 31'd0;
    end else if (increment_sum[33]) begin
      increment <= 31'd0;
    end else if (increment_sum[32:30] != 3'b000) begin
      increment <= 31'h4000_0000;
    end else begin
      increment <= increment_sum[30:0];
    end
  end

  reg  [31:0] symbol_phase;
  wire [31:0] symbol_phase_next = symbol_phase + {1'b0, increment};
  reg         end7;
  reg         mid7;

  always @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_phase <= 32'd0;
      end7         <= 1'b0;
      mid7         <= 1'b0;
    end else begin
      symbol_phase <= symbol_phase_next;
      end7         <= symbol_phase[31] & ~symbol_phase_next[31];
      mid7         <= ~symbol_phase[31] & symbol_phase_next[31];
    end
  end

  reg signed [11:0] stage7_q;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_q <= 12'sd0;
    end else begin
      stage7_q <= y_q;
    end
  end

  // ---------------------------------------------------------------
  // Stage 8: products
  // ---------------------------------------------------------------
  // |yq * sine| is at most 2048 * 2047, so narrow(p, 11, 12) is p[22:11]
  // plus the rounding bit p[10], and the saturation never acts. Only
  // product bits 22 to 10 are kept.

  wire signed [23:0] wide_q      = {{12{stage7_q[11]}}, stage7_q};
  wire signed [23:0] wide_sine   = {{12{sub_sine[11]}}, sub_sine};
  wire signed [23:0] wide_cosine = {{12{sub_cosine[11]}}, sub_cosine};

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [23:0] full_a = wide_q * wide_sine;
  wire signed [23:0] full_b = wide_q * wide_cosine;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [12:0] product_a;
  reg [12:0] product_b;
  reg        end8;
  reg        mid8;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= 13'd0;
      product_b <= 13'd0;
      end8      <= 1'b0;
      mid8      <= 1'b0;
    end else begin
      product_a <= full_a[22:10];
      product_b <= full_b[22:10];
      end8      <= end7;
      mid8      <= mid7;
    end
  end

  // ---------------------------------------------------------------
  // Stage 9: a(n) and b(n)
  // ---------------------------------------------------------------

  reg signed [11:0] value_a;
  reg signed [11:0] value_b;
  reg               end9;
  reg               mid9;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_a <= 12'sd0;
      value_b <= 12'sd0;
      end9    <= 1'b0;
      mid9    <= 1'b0;
    end else begin
      value_a <= product_a[12:1] + {11'd0, product_a[0]};
      value_b <= product_b[12:1] + {11'd0, product_b[0]};
      end9    <= end8;
      mid9    <= mid8;
    end
  end

  // ---------------------------------------------------------------
  // Stage 10: integrators
  // ---------------------------------------------------------------
  // An integrator holds its dump for one edge and restarts from the next
  // sample, so Dsym, DQ and the mid-symbol sum are read in place.

  function signed [23:0] saturate24;
    input signed [24:0] value;
    begin
      if (value[24] == value[23]) begin
        saturate24 = value[23:0];
      end else if (value[24]) begin
        saturate24 = 24'sh80_0000;
      end else begin
        saturate24 = 24'sh7F_FFFF;
      end
    end
  endfunction

  reg signed [23:0] symbol_i;
  reg signed [23:0] symbol_q;
  reg signed [23:0] mid_sum;
  reg signed [23:0] mid_value;
  reg               end10;
  reg               mid10;

  wire signed [23:0] symbol_i_base = end10 ? 24'sd0 : symbol_i;
  wire signed [23:0] symbol_q_base = end10 ? 24'sd0 : symbol_q;
  wire signed [23:0] mid_sum_base  = mid10 ? 24'sd0 : mid_sum;

  wire signed [24:0] symbol_i_sum = {symbol_i_base[23], symbol_i_base} + {{13{value_a[11]}}, value_a};
  wire signed [24:0] symbol_q_sum = {symbol_q_base[23], symbol_q_base} + {{13{value_b[11]}}, value_b};
  wire signed [24:0] mid_sum_sum  = {mid_sum_base[23],  mid_sum_base}  + {{13{value_a[11]}}, value_a};

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_i <= 24'sd0;
      symbol_q <= 24'sd0;
      mid_sum  <= 24'sd0;
      end10    <= 1'b0;
      mid10    <= 1'b0;
    end else begin
      symbol_i <= saturate24(symbol_i_sum);
      symbol_q <= saturate24(symbol_q_sum);
      mid_sum  <= saturate24(mid_sum_sum);
      end10    <= end9;
      mid10    <= mid9;
    end
  end

  wire mid_clk;

  ttr_clock_gate u_mid_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & mid10),
    .scan_en   (scan_en),
    .gated_clk (mid_clk)
  );

  always @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_value <= 24'sd0;
    end else begin
      mid_value <= mid_sum;
    end
  end

  // ---------------------------------------------------------------
  // Rounding sums
  // ---------------------------------------------------------------
  // narrow(x, s, w) takes x + 2^(s-1) here and the shift and saturation
  // at the next edge. A negation folds into the same adder as ~x + 1.
  // A shift of the full width or more always gives 0, so the offset is
  // dropped there and the next stage forces the result.

  function [24:0] half;
    input [4:0] shift;
    begin
      half = (shift == 5'd0) ? 25'd0 : (25'd1 << (shift - 5'd1));
    end
  endfunction

  reg        previous_negative;
  reg [24:0] soft_round;
  reg [25:0] costas_round;
  reg [25:0] timing_round;
  reg        error_ready;

  wire symbol_negative = symbol_i[23];
  wire timing_rise     = previous_negative & ~symbol_negative;
  wire timing_fall     = ~previous_negative & symbol_negative;

  wire [24:0] soft_half   = (soft_shift   >= 5'd24) ? 25'd0 : half(soft_shift);
  wire [24:0] costas_half = (sub_shift    >= 5'd25) ? 25'd0 : half(sub_shift);
  wire [24:0] timing_half = (symbol_shift >= 5'd25) ? 25'd0 : half(symbol_shift);

  wire [25:0] costas_wide = {{2{symbol_q[23]}}, symbol_q};
  wire [25:0] timing_wide = {{2{mid_value[23]}}, mid_value};
  wire [25:0] costas_term = symbol_negative ? ~costas_wide : costas_wide;
  wire [25:0] timing_term = timing_fall ? ~timing_wide : (timing_rise ? timing_wide : 26'd0);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ready <= 1'b0;
    end else begin
      error_ready <= end10;
    end
  end

  wire round_clk;

  ttr_clock_gate u_round_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & end10),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_negative <= 1'b0;
      soft_round        <= 25'd0;
      costas_round      <= 26'd0;
      timing_round      <= 26'd0;
    end else begin
      previous_negative <= symbol_negative;
      soft_round        <= {symbol_i[23], symbol_i} + soft_half;
      costas_round      <= costas_term + {1'b0, costas_half} + {25'd0, symbol_negative};
      timing_round      <= timing_term + {1'b0, timing_half} + {25'd0, timing_fall};
    end
  end

  // ---------------------------------------------------------------
  // Soft symbol and error words
  // ---------------------------------------------------------------

  wire signed [24:0] soft_shifted   = $signed(soft_round)   >>> soft_shift;
  wire signed [25:0] costas_shifted = $signed(costas_round) >>> sub_shift;
  wire signed [25:0] timing_shifted = $signed(timing_round) >>> symbol_shift;

  wire soft_zero   = (soft_shift   >= 5'd24);
  wire costas_zero = (sub_shift    >= 5'd25);
  wire timing_zero = (symbol_shift >= 5'd25);

  wire soft_high   = ~soft_shifted[24]   & (soft_shifted[23:2]    != 22'd0);
  wire soft_low    =  soft_shifted[24]   & (soft_shifted[23:2]    != {22{1'b1}});
  wire costas_high = ~costas_shifted[25] & (costas_shifted[24:15] != 10'd0);
  wire costas_low  =  costas_shifted[25] & (costas_shifted[24:15] != {10{1'b1}});
  wire timing_high = ~timing_shifted[25] & (timing_shifted[24:15] != 10'd0);
  wire timing_low  =  timing_shifted[25] & (timing_shifted[24:15] != {10{1'b1}});

  reg signed [15:0] costas_error;
  reg signed [15:0] timing_error;
  reg               symbol_ready;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_ready <= 1'b0;
    end else begin
      symbol_ready <= error_ready;
    end
  end

  wire error_clk;

  ttr_clock_gate u_error_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable & error_ready),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_symbol  <= 3'sd0;
      costas_error <= 16'sd0;
      timing_error <= 16'sd0;
    end else begin
      if (soft_zero) begin
        soft_symbol <= 3'sd0;
      end else if (soft_high) begin
        soft_symbol <= 3'sd3;
      end else if (soft_low) begin
        soft_symbol <= -3'sd4;
      end else begin
        soft_symbol <= soft_shifted[2:0];
      end
      if (costas_zero) begin
        costas_error <= 16'sd0;
      end else if (costas_high) begin
        costas_error <= 16'sh7FFF;
      end else if (costas_low) begin
        costas_error <= 16'sh8000;
      end else begin
        costas_error <= costas_shifted[15:0];
      end
      if (timing_zero) begin
        timing_error <= 16'sd0;
      end else if (timing_high) begin
        timing_error <= 16'sh7FFF;
      end else if (timing_low) begin
        timing_error <= 16'sh8000;
      end else begin
        timing_error <= timing_shifted[15:0];
      end
    end
  end

  assign symbol_event = symbol_ready & enable;

  // ---------------------------------------------------------------
  // Loop filters
  // ---------------------------------------------------------------

  reg [2:0] update_delay;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_delay <= 3'd0;
    end else begin
      update_delay <= {update_delay[1:0], symbol_ready};
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  ttr_loop_filter #(
    .RATE (0)
  ) u_sub_loop (
    .clk             (clk),
    .sample_clk      (gated_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .update          (update_delay[2]),
    .error           (costas_error),
    .gain_1          (sub_gain_1),
    .gain_2          (sub_gain_2),
    .gain_3          (16'sd0),
    .frequency       (),
    .rate            (),
    .correction      (sub_correction),
    .correction_load (),
    .done            ()
  );

  ttr_loop_filter #(
    .RATE (0)
  ) u_symbol_loop (
    .clk             (clk),
    .sample_clk      (gated_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .update          (update_delay[1]),
    .error           (timing_error),
    .gain_1          (symbol_gain_1),
    .gain_2          (symbol_gain_2),
    .gain_3          (16'sd0),
    .frequency       (),
    .rate            (),
    .correction      (symbol_correction),
    .correction_load (symbol_correction_load),
    .done            ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
