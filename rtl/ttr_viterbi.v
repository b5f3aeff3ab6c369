// ---------------------------------------------------------------
// ttr_viterbi.v  Viterbi decoder, K=7 rate 1/2
// ---------------------------------------------------------------

`default_nettype none

module ttr_viterbi (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               symbol_event,
  input  wire signed [2:0]  soft_symbol,
  input  wire        [9:0]  sync_window,
  input  wire        [15:0] sync_threshold,
  output wire               slip_event,
  output wire               byte_event,
  output wire        [7:0]  byte_data,
  output reg                surv_write,
  output wire        [7:0]  surv_write_address,
  output wire        [63:0] surv_write_data,
  output wire               surv_read,
  output wire        [7:0]  surv_read_address,
  input  wire        [63:0] surv_read_data
);

  // ---------------------------------------------------------------
  // Step sequence
  // ---------------------------------------------------------------
  // cycle 0-3  normalize predecessor slot 0-3, branch metrics
  // cycle 1-4  add-compare-select
  // cycle 2-5  store path metrics and decisions, slot minimum
  // cycle 3-6  fold slot minimum into the step minimum
  // cycle 6    survivor write
  // cycle 7    normalizer and best state valid

  wire       step_request;
  wire [2:0] first_symbol;
  wire [2:0] second_symbol;
  reg        step_busy;
  reg  [2:0] step_cycle;
  reg  [7:0] step_count;
  reg        traceback_on;
  reg        select;

  wire normalize = step_busy & ~step_cycle[2];
  wire store     = step_busy & (step_cycle[2] ^ step_cycle[1]);
  wire fold      = step_busy & (step_cycle >= 3'd3) & (step_cycle <= 3'd6);
  wire fold_init = step_busy & (step_cycle == 3'd3);
  wire step_done = step_busy & (step_cycle == 3'd7);

  wire [1:0] read_slot  = step_cycle[1:0];
  wire [1:0] store_slot = {~step_cycle[1], step_cycle[0]};

  wire traceback_due = (step_count[4:0] == 5'd31) & (traceback_on | (step_count == 8'd95));

  wire cycle_clk;

  ttr_clock_gate u_cycle_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_request | step_busy),
    .scan_en   (scan_en),
    .gated_clk (cycle_clk)
  );

  always @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_busy  <= 1'b0;
      step_cycle <= 3'd0;
    end else if (step_request) begin
      step_busy  <= 1'b1;
      step_cycle <= 3'd0;
    end else begin
      step_busy  <= ~step_done;
      step_cycle <= step_cycle + 3'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traceback_on <= 1'b0;
      select       <= 1'b0;
      surv_write   <= 1'b0;
    end else begin
      if (step_done & traceback_due) begin
        traceback_on <= 1'b1;
      end
      select     <= normalize;
      surv_write <= step_busy & (step_cycle == 3'd5);
    end
  end

  // Step counter
  wire count_clk;

  ttr_clock_gate u_count_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_done),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= 8'd0;
    end else begin
      step_count <= step_count + 8'd1;
    end
  end

  assign surv_write_address = step_count;

  // Symbols come at least four cycles apart, so a step never starts before
  // the last cycle of the one before it
  always @(posedge clk) begin
    if (step_request) begin
      assert (!step_busy | (step_cycle == 3'd7));
    end
  end

  // ---------------------------------------------------------------
  // Pairing and node synchronization
  // ---------------------------------------------------------------

  reg [9:0] best_key;

  wire [2:0] normalizer = best_key[8:6];
  wire [5:0] best_state = best_key[5:0];

  ttr_viterbi_sync u_sync (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .symbol_event   (symbol_event),
    .soft_symbol    (soft_symbol),
    .sync_window    (sync_window),
    .sync_threshold (sync_threshold),
    .step_done      (step_done),
    .normalizer     (normalizer),
    .step_request   (step_request),
    .first_symbol   (first_symbol),
    .second_symbol  (second_symbol),
    .slip_event     (slip_event)
  );

  // ---------------------------------------------------------------
  // Normalization and branch metrics
  // ---------------------------------------------------------------
  // Slot k holds predecessors 16k to 16k+15, which feed states 8k to 8k+7
  // and 8k+32 to 8k+39. The stored metrics are raw(t-1, s), and N(t-1) is
  // subtracted here, so the metrics in use are PM(t-1, s) exactly.
  //
  // Every state is reached from the best state of step t-6 within six
  // branches of at most 14, so PM never exceeds 84 and raw never exceeds 98.
  // Seven bits hold both, and the saturation at 255 can never act.

  wire [447:0] path_metric;
  reg  [111:0] slot_metric;
  wire [111:0] prior_metric;

  always @(*) begin
    case (read_slot)
      2'd0:    slot_metric = path_metric[111:0];
      2'd1:    slot_metric = path_metric[223:112];
      2'd2:    slot_metric = path_metric[335:224];
      default: slot_metric = path_metric[447:336];
    endcase
  end

  wire code_first  = read_slot[1] ^ read_slot[0];
  wire code_second = read_slot[0];

  // 3 - q and q + 4 are q with bits inverted
  wire [2:0] first_zero  = first_symbol  ^ 3'b011;
  wire [2:0] first_one   = first_symbol  ^ 3'b100;
  wire [2:0] second_zero = second_symbol ^ 3'b011;
  wire [2:0] second_one  = second_symbol ^ 3'b100;

  // Entry {u, v} holds the branch with code symbols u ^ code_first and
  // v ^ code_second, so each unit reads a fixed entry in every slot
  wire [2:0] first_u0  = code_first  ? first_one   : first_zero;
  wire [2:0] first_u1  = code_first  ? first_zero  : first_one;
  wire [2:0] second_v0 = code_second ? second_one  : second_zero;
  wire [2:0] second_v1 = code_second ? second_zero : second_one;

  reg  [15:0] branch;
  wire        normalize_clk;

  ttr_clock_gate u_normalize_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (normalize),
    .scan_en   (scan_en),
    .gated_clk (normalize_clk)
  );

  always @(posedge normalize_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= 16'd0;
    end else begin
      branch[3:0]   <= {1'b0, first_u0} + {1'b0, second_v0};
      branch[7:4]   <= {1'b0, first_u0} + {1'b0, second_v1};
      branch[11:8]  <= {1'b0, first_u1} + {1'b0, second_v0};
      branch[15:12] <= {1'b0, first_u1} + {1'b0, second_v1};
    end
  end

  genvar j;
  generate
    for (j = 0; j < 16; j = j + 1) begin : g_normalize
      reg [6:0] metric;

      always @(posedge normalize_clk or negedge rst_n) begin
        if (!rst_n) begin
          metric <= 7'd0;
        end else begin
          metric <= slot_metric[7*j +: 7] - {4'd0, normalizer};
        end
      end

      assign prior_metric[7*j +: 7] = metric;
    end
  endgenerate

  // ---------------------------------------------------------------
  // Add-compare-select
  // ---------------------------------------------------------------
  // Unit i takes predecessors 16k+2i and 16k+2i+1 and serves states 8k+i
  // (low, input bit 0) and 8k+i+32 (high, input bit 1).

  wire [111:0] acs_metric;
  wire [15:0]  acs_decision;
  reg  [111:0] result_metric;
  reg  [15:0]  result_decision;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_butterfly
      localparam [31:0] INDEX     = i;
      localparam [0:0]  I2        = INDEX[2];
      localparam [0:0]  I0        = INDEX[0];
      localparam [1:0]  LOW_EVEN  = { I2, ~(I2 ^ I0)};
      localparam [1:0]  LOW_ODD   = {~I2,  (I2 ^ I0)};
      localparam [1:0]  HIGH_EVEN = {~I2,  (I2 ^ I0)};
      localparam [1:0]  HIGH_ODD  = { I2, ~(I2 ^ I0)};

      ttr_viterbi_acs u_low (
        .metric_even (prior_metric[14*i +: 7]),
        .metric_odd  (prior_metric[14*i+7 +: 7]),
        .branch_even (branch[4*LOW_EVEN +: 4]),
        .branch_odd  (branch[4*LOW_ODD +: 4]),
        .metric      (acs_metric[7*i +: 7]),
        .decision    (acs_decision[i])
      );

      ttr_viterbi_acs u_high (
        .metric_even (prior_metric[14*i +: 7]),
        .metric_odd  (prior_metric[14*i+7 +: 7]),
        .branch_even (branch[4*HIGH_EVEN +: 4]),
        .branch_odd  (branch[4*HIGH_ODD +: 4]),
        .metric      (acs_metric[7*(i+8) +: 7]),
        .decision    (acs_decision[i+8])
      );
    end
  endgenerate

  // Result registers
  // The ACS inputs change only at the edge that ends a normalize cycle, so
  // the results are loaded one cycle later, when select is set. Their reset
  // value is also what the ACS gives from the reset inputs.
  wire select_clk;

  ttr_clock_gate u_select_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (select),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_metric   <= 112'd0;
      result_decision <= 16'd0;
    end else begin
      result_metric   <= acs_metric;
      result_decision <= acs_decision;
    end
  end

  // ---------------------------------------------------------------
  // Path metric and decision store
  // ---------------------------------------------------------------

  wire [63:0] decision;
  wire [3:0]  store_clk;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_store_gate
      localparam [31:0] INDEX = k;
      localparam [1:0]  SLOT  = INDEX[1:0];

      ttr_clock_gate u_clock_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (store & (store_slot == SLOT)),
        .scan_en   (scan_en),
        .gated_clk (store_clk[k])
      );
    end
  endgenerate

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      localparam [31:0] GROUP = g;
      localparam [1:0]  SLOT  = GROUP[1:0];

      reg [55:0] group_metric;
      reg [7:0]  group_decision;

      always @(posedge store_clk[SLOT] or negedge rst_n) begin
        if (!rst_n) begin
          group_metric   <= 56'd0;
          group_decision <= 8'd0;
        end else begin
          group_metric   <= result_metric[56*(g/4) +: 56];
          group_decision <= result_decision[8*(g/4) +: 8];
        end
      end

      assign path_metric[56*g +: 56] = group_metric;
      assign decision[8*g +: 8]      = group_decision;
    end
  endgenerate

  assign surv_write_data = decision;

  // ---------------------------------------------------------------
  // Minimum search
  // ---------------------------------------------------------------
  // The two successors of a state with PM = 0 have complementary code
  // symbols, so their branch metrics add to 14 and N(t) never exceeds 7.
  // Metrics above 7 are clamped to 15 before the search, which keeps the
  // comparators at four bits without changing the minimum. Keys are
  // {metric, state}, so equal metrics resolve to the lower state.

  wire [127:0] tree_level0;

  generate
    for (j = 0; j < 16; j = j + 1) begin : g_clamp
      localparam [3:0] ENTRY = j;
      wire       [6:0] value = result_metric[7*j +: 7];
      wire             above = (value[6:3] != 4'd0);
      assign tree_level0[8*j +: 8] = {above, value[2:0] | {3{above}}, ENTRY};
    end
  endgenerate

  wire [63:0] tree_level1;
  wire [31:0] tree_level2;
  wire [15:0] tree_level3;
  wire [7:0]  tree_level4;

  generate
    for (j = 0; j < 8; j = j + 1) begin : g_tree1
      wire [7:0] left  = tree_level0[16*j +: 8];
      wire [7:0] right = tree_level0[16*j+8 +: 8];
      assign tree_level1[8*j +: 8] = (right[7:4] < left[7:4]) ? right : left;
    end
    for (j = 0; j < 4; j = j + 1) begin : g_tree2
      wire [7:0] left  = tree_level1[16*j +: 8];
      wire [7:0] right = tree_level1[16*j+8 +: 8];
      assign tree_level2[8*j +: 8] = (right[7:4] < left[7:4]) ? right : left;
    end
    for (j = 0; j < 2; j = j + 1) begin : g_tree3
      wire [7:0] left  = tree_level2[16*j +: 8];
      wire [7:0] right = tree_level2[16*j+8 +: 8];
      assign tree_level3[8*j +: 8] = (right[7:4] < left[7:4]) ? right : left;
    end
  endgenerate

  assign tree_level4 = (tree_level3[15:12] < tree_level3[7:4]) ? tree_level3[15:8] : tree_level3[7:0];

  // Result entry r of slot k is state {r[3], k, r[2:0]}
  reg  [9:0] slot_key;
  wire       slot_clk;

  ttr_clock_gate u_slot_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_key <= 10'd0;
    end else begin
      slot_key <= {tree_level4[7:3], store_slot, tree_level4[2:0]};
    end
  end

  // Best key
  // The compare reads only the two key registers, so the gate enable
  // settles well inside its setup window.
  wire best_clk;

  ttr_clock_gate u_best_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fold_init | (fold & (slot_key < best_key))),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_key <= 10'd0;
    end else begin
      best_key <= slot_key;
    end
  end

  // ---------------------------------------------------------------
  // Traceback
  // ---------------------------------------------------------------

  ttr_viterbi_traceback u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (step_done & traceback_due),
    .start_address (step_count),
    .start_state   (best_state),
    .read_data     (surv_read_data),
    .read          (surv_read),
    .read_address  (surv_read_address),
    .byte_event    (byte_event),
    .byte_data     (byte_data)
  );

endmodule

`default_nettype wire
