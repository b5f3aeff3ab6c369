// ---------------------------------------------------------------
// ttr_slave_decisions.v  Two AHB slave next states against each other
// ---------------------------------------------------------------

// Both copies take the same flop outputs and inputs, except the bridge
// inputs that a core reset clears at once. ok is 1 when, from a legal
// state, the two next states differ in at most one bit, both are legal,
// and HREADYOUT and HRESP take the same next values.
module ttr_slave_decisions (
  input  wire [2:0]  state,
  input  wire [1:0]  settle_count,
  input  wire        response_error,
  input  wire        core_ready,
  input  wire        core_ready_0,
  input  wire        transfer_q,
  input  wire [2:0]  hsize_q,
  input  wire [13:0] haddr_q,
  input  wire        hreadyout,
  input  wire        hresp,
  input  wire        rst_n,
  input  wire        core_reset_n,
  input  wire        ahb_hsel,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hready,
  input  wire        idle_a,
  input  wire        done_a,
  input  wire        idle_b,
  input  wire        done_b,
  output wire        ok
);

  wire [2:0] state_a;
  wire [2:0] state_b;
  wire       ready_a;
  wire       ready_b;
  wire       resp_a;
  wire       resp_b;

  ttr_ahb_slave u_a (
    .state__q          (state),
    .settle_count__q   (settle_count),
    .response_error__q (response_error),
    .core_ready__q     (core_ready),
    .core_ready_0__q   (core_ready_0),
    .transfer_q__q     (transfer_q),
    .hsize_q__q        (hsize_q),
    .haddr_q__q        (haddr_q),
    .ahb_hreadyout__q  (hreadyout),
    .ahb_hresp__q      (hresp),
    .rst_n             (rst_n),
    .core_reset_n      (core_reset_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_htrans        (ahb_htrans),
    .ahb_hready        (ahb_hready),
    .bridge_idle       (idle_a),
    .bridge_done       (done_a),
    .state__d          (state_a),
    .ahb_hreadyout__d  (ready_a),
    .ahb_hresp__d      (resp_a)
  );

  ttr_ahb_slave u_b (
    .state__q          (state),
    .settle_count__q   (settle_count),
    .response_error__q (response_error),
    .core_ready__q     (core_ready),
    .core_ready_0__q   (core_ready_0),
    .transfer_q__q     (transfer_q),
    .hsize_q__q        (hsize_q),
    .haddr_q__q        (haddr_q),
    .ahb_hreadyout__q  (hreadyout),
    .ahb_hresp__q      (hresp),
    .rst_n             (rst_n),
    .core_reset_n      (core_reset_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_htrans        (ahb_htrans),
    .ahb_hready        (ahb_hready),
    .bridge_idle       (idle_b),
    .bridge_done       (done_b),
    .state__d          (state_b),
    .ahb_hreadyout__d  (ready_b),
    .ahb_hresp__d      (resp_b)
  );

  wire [2:0] flipped = state_a ^ state_b;
  wire       one_bit = (flipped & (flipped - 3'd1)) == 3'd0;
  wire       legal   = (state_a != 3'b111) & (state_b != 3'b111);

  assign ok = (state == 3'b111) | (one_bit & legal & (ready_a == ready_b) & (resp_a == resp_b));

endmodule
