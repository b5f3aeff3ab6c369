// ---------------------------------------------------------------
// ttr_viterbi_acs.v  Viterbi add-compare-select unit
// ---------------------------------------------------------------

`default_nettype none

module ttr_viterbi_acs (
  input  wire [6:0] metric_even,
  input  wire [6:0] metric_odd,
  input  wire [3:0] branch_even,
  input  wire [3:0] branch_odd,
  output wire [6:0] metric,
  output wire       decision
);

  wire [6:0] path_even = metric_even + {3'd0, branch_even};
  wire [6:0] path_odd  = metric_odd  + {3'd0, branch_odd};

  // A tie keeps the even predecessor
  assign decision = (path_odd < path_even);
  assign metric   = decision ? path_odd : path_even;

endmodule

`default_nettype wire
