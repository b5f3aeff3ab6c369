// ---------------------------------------------------------------
// ttr_scan_shift_tb.sv  Shift register test of every scan chain
// ---------------------------------------------------------------

`timescale 1ns/1ps
`default_nettype none

module ttr_scan_shift_tb;

  `include "ttr_scan_chains.svh"

  localparam realtime PERIOD = 40.0;

  localparam int RESET_CYCLES  = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int HANG_CYCLES   = 100;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // ---------------------------------------------------------------
  // Tester clock and pins
  // ---------------------------------------------------------------

  logic        tester_clk = 1'b0;
  logic [7:0]  scan_in    = 8'd0;
  wire  [7:0]  scan_out;
  logic        scan_en    = 1'b1;
  logic        test_mode  = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n  = 1'b1;
  logic        hsel       = 1'b0;
  logic [13:0] haddr      = 14'd0;
  logic [1:0]  htrans     = IDLE;
  logic        data_phase = 1'b0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  always #(PERIOD / 2.0) tester_clk = ~tester_clk;

  // The only slave on the bus drives HREADY in its own data phases
  wire hready = data_phase ? hreadyout : 1'b1;

  // Both clocks come from the tester clock in phase
  ttr_monitor_f160 dut (
    .core_clk      (tester_clk),
    .core_rst_n    (core_rst_n),
    .dc_i          (16'd0),
    .dc_q          (16'd0),
    .dc_valid      (1'b0),
    .dec_data      (),
    .dec_valid     (),
    .dec_ready     (1'b0),
    .irq           (),
    .fab_clk       (tester_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (hready),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------

  // 0011 0011 ... for n_ff + 4 cycles, then 0. The zeros behind the
  // sequence and the unknown chain content ahead of it make a chain that
  // is four (or any number of) flops off show at the sequence's ends.
  function automatic logic sequence_bit(int chain, int cycle);
    if (cycle < 0 || cycle >= CHAIN_LENGTH[chain] + 4) begin
      return 1'b0;
    end
    return logic'((cycle >> 1) & 1);
  endfunction

  // ---------------------------------------------------------------
  // Tone count
  // ---------------------------------------------------------------

  // After the shift the block is reset in functional mode and its INFO
  // register read over AHB. Pins change and are sampled at the falling
  // edge, so the slave takes the address phase at the rising edge after.
  task automatic read_tones();
    int waits;

    scan_en    = 1'b0;
    test_mode  = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    repeat (RESET_CYCLES) @(negedge tester_clk);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge tester_clk);

    hsel   = 1'b1;
    haddr  = 14'h004;
    htrans = NONSEQ;
    @(negedge tester_clk);
    hsel       = 1'b0;
    htrans     = IDLE;
    data_phase = 1'b1;
    waits      = 0;
    while (hreadyout !== 1'b1 && waits < HANG_CYCLES) begin
      @(negedge tester_clk);
      waits++;
    end

    if (hreadyout !== 1'b1 || hresp !== 1'b0 || $isunknown(hrdata)) begin
      $display("INFO read failed: ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata %h after %0d cycles",
               hreadyout, hresp, hrdata, waits);
    end else begin
      $display("INFO tone count %0d", hrdata);
    end
    @(negedge tester_clk);
    data_phase = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------

  int cycles;
  int errors     [CHAIN_COUNT];
  int first_bad  [CHAIN_COUNT];
  logic got_bit  [CHAIN_COUNT];
  logic want_bit [CHAIN_COUNT];

  initial begin
    int failed_chains;

    if (CHAIN_COUNT != 8) begin
      $error("the chain include names %0d chains, the block has 8", CHAIN_COUNT);
    end

    cycles = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (CHAIN_LENGTH[c] < 1) begin
        $error("chain %0d has no flops in the chain include", c);
      end
      cycles = (2 * CHAIN_LENGTH[c] + 4 > cycles) ? 2 * CHAIN_LENGTH[c] + 4 : cycles;
      errors[c]    = 0;
      first_bad[c] = -1;
    end

    // Inputs change and outputs are read at the falling edge, half a
    // period away from the shift edge. The clock starts low, so the
    // cycle count equals the number of shift edges so far.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge tester_clk);
      end
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        int delay;
        logic expected;

        delay = CHAIN_LENGTH[c];
        if (cycle >= delay && cycle < 2 * delay + 4) begin
          expected = sequence_bit(c, cycle - delay) ^ CHAIN_INVERTS[c];
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) begin
              first_bad[c] = cycle;
              got_bit[c]   = scan_out[c];
              want_bit[c]  = expected;
            end
            errors[c]++;
          end
        end
        scan_in[c] = sequence_bit(c, cycle);
      end
    end

    read_tones();

    // Report
    failed_chains = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (errors[c] == 0) begin
        $display("chain %0d: length %0d, %0d bits shifted, %0d checked, PASS",
                 c, CHAIN_LENGTH[c], CHAIN_LENGTH[c] + 4, CHAIN_LENGTH[c] + 4);
      end else begin
        failed_chains++;
        $display("chain %0d: length %0d, FAIL, %0d of %0d bits wrong, first at cycle %0d (scan_out %b, expected %b)",
                 c, CHAIN_LENGTH[c], errors[c], CHAIN_LENGTH[c] + 4, first_bad[c],
                 got_bit[c], want_bit[c]);
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles of %0.1f ns", CHAIN_COUNT, cycles, PERIOD);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

`default_nettype wire
