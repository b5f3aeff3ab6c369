// ---------------------------------------------------------------
// ttr_viterbi_sync.v  Symbol pairing and node synchronization
// ---------------------------------------------------------------

`default_nettype none

module ttr_viterbi_sync (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        symbol_event,
  input  wire [2:0]  soft_symbol,
  input  wire [9:0]  sync_window,
  input  wire [15:0] sync_threshold,
  input  wire        step_done,
  input  wire [2:0]  normalizer,
  output wire        step_request,
  output reg  [2:0]  first_symbol,
  output reg  [2:0]  second_symbol,
  output reg         slip_event
);

  reg         pair_half;
  reg  [2:0]  held_symbol;
  reg         slip_armed;
  reg         discard;
  reg  [9:0]  window_count;
  reg  [15:0] window_sum;

  // Flag gate
  // The pairing and slip flags change only at a symbol, at the end of a
  // step, or while a slip pulse is high.
  wire flag_clk;

  ttr_clock_gate u_flag_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (symbol_event | step_done | slip_event),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  // Pairing
  wire accept    = symbol_event & ~discard;
  wire pair_done = accept & pair_half;

  assign step_request = pair_done;

  always @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_half <= 1'b0;
    end else if (accept) begin
      pair_half <= ~pair_half;
    end
  end

  wire held_clk;
  wire pair_clk;

  ttr_clock_gate u_held_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept & ~pair_half),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  ttr_clock_gate u_pair_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pair_done),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_symbol <= 3'd0;
    end else begin
      held_symbol <= soft_symbol;
    end
  end

  always @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_symbol  <= 3'd0;
      second_symbol <= 3'd0;
    end else begin
      first_symbol  <= held_symbol;
      second_symbol <= soft_symbol;
    end
  end

  // Window test
  wire        window_on  = (sync_window != 10'd0);
  wire [16:0] sum_wide   = {1'b0, window_sum} + {14'd0, normalizer};
  wire [15:0] sum_next   = sum_wide[16] ? 16'hFFFF : sum_wide[15:0];
  wire [9:0]  count_next = window_count + 10'd1;
  wire        window_end = (count_next >= sync_window);
  wire        slip_now   = step_done & window_on & window_end & (sum_next > sync_threshold);

  always @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_event <= 1'b0;
    end else begin
      slip_event <= slip_now;
    end
  end

  // Window count and sum
  wire window_clk;

  ttr_clock_gate u_window_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_done & window_on),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 10'd0;
      window_sum   <= 16'd0;
    end else if (window_end) begin
      window_count <= 10'd0;
      window_sum   <= 16'd0;
    end else begin
      window_count <= count_next;
      window_sum   <= sum_next;
    end
  end

  // Slip
  // The window closes in the last cycle of its step. The next step's pair can
  // complete in that same cycle, so a slip found now also arms the discard.
  always @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_armed <= 1'b0;
      discard    <= 1'b0;
    end else begin
      if (pair_done & (slip_armed | slip_now)) begin
        slip_armed <= 1'b0;
      end else if (slip_now) begin
        slip_armed <= 1'b1;
      end
      if (pair_done & (slip_armed | slip_now)) begin
        discard <= 1'b1;
      end else if (symbol_event) begin
        discard <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
