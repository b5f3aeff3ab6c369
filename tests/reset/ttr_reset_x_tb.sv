// ---------------------------------------------------------------
// ttr_reset_x_tb.sv  Control outputs known after reset from X
// ---------------------------------------------------------------

`timescale 1ns/1ps
`default_nettype none

module ttr_reset_x_tb;

  localparam realtime FAB_PERIOD  = 20.0;
  localparam realtime FAB_PHASE   = 3.173;
  localparam realtime DRIVE_DELAY = 1.0;

  localparam int RESET_CYCLES  = 6;
  localparam int SETTLE_CYCLES = 8;
  localparam int TAIL_CYCLES   = 200;
  localparam int HANG_CYCLES   = 100;
  localparam int REPORT_LIMIT  = 10;
  localparam int READ_COUNT    = 6;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  logic    core_clk    = 1'b0;
  logic    fab_clk     = 1'b0;
  realtime core_period = 7.14;

  // The period is read in the clock's own process, so that no edge is
  // timed from the default.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period <= 0.0) begin
      $fatal(1, "core period %0.3f ns is not positive", core_period);
    end
    $display("INFO core period %0.2f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // ---------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------

  // Every input is known from time 0
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n  = 1'b0;
  logic [15:0] dc_i       = 16'd0;
  logic [15:0] dc_q       = 16'd0;
  logic        dc_valid   = 1'b0;
  logic        dec_ready  = 1'b1;
  logic        hsel       = 1'b0;
  logic [13:0] haddr      = 14'd0;
  logic [1:0]  htrans     = IDLE;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'd2;
  logic [31:0] hwdata     = 32'd0;
  logic        data_phase = 1'b0;

  wire  [7:0]  dec_data;
  wire         dec_valid;
  wire         irq;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [7:0]  scan_out;

  // The only slave on the bus drives HREADY in its own data phases
  wire hready = data_phase ? hreadyout : 1'b1;

  ttr_monitor dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dc_i          (dc_i),
    .dc_q          (dc_q),
    .dc_valid      (dc_valid),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .irq           (irq),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------

  logic checking    = 1'b0;
  int   errors      = 0;
  int   checks      = 0;
  int   valid_bytes = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("[%0.2f ns] FAIL %s", $realtime, text);
    end
  endfunction

  // Outputs change at rising edges, so both edges of both clocks see
  // every value they take.
  always @(core_clk or fab_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(dec_valid)) report($sformatf("dec_valid is %b", dec_valid));
      if ($isunknown(irq))       report($sformatf("irq is %b", irq));
      if ($isunknown(hreadyout)) report($sformatf("ahb_hreadyout is %b", hreadyout));
      if ($isunknown(hresp))     report($sformatf("ahb_hresp is %b", hresp));
      if (dec_valid === 1'b1 && $isunknown(dec_data)) report($sformatf("dec_data is %h while dec_valid", dec_data));
    end
  end

  always @(posedge core_clk) begin
    if (checking && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      valid_bytes++;
    end
  end

  // ---------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------

  // Known pseudo-random samples on about one cycle in four after reset
  logic [31:0] lfsr = 32'h1234_5678;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    lfsr     = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    dc_i     = lfsr[15:0];
    dc_q     = lfsr[31:16];
    dc_valid = core_rst_n && lfsr[3:2] == 2'b00;
  end

  // ---------------------------------------------------------------
  // AHB read
  // ---------------------------------------------------------------

  int          reads = 0;
  logic [31:0] last_read;

  task automatic ahb_read(input logic [13:0] address, output logic [31:0] data, output logic error);
    int waits;

    @(posedge fab_clk);
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = 1'b0;
    hsize  = 3'd2;

    @(posedge fab_clk);
    #(DRIVE_DELAY);
    hsel       = 1'b0;
    htrans     = IDLE;
    data_phase = 1'b1;

    waits = 0;
    do begin
      @(posedge fab_clk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < HANG_CYCLES);

    if (hreadyout !== 1'b1) begin
      report($sformatf("read of 0x%03h hangs, ahb_hreadyout %b", address, hreadyout));
    end
    if ($isunknown(hrdata)) begin
      report($sformatf("ahb_hrdata is %h at the end of the read of 0x%03h", hrdata, address));
    end
    data      = hrdata;
    error     = hresp;
    last_read = hrdata;
    reads++;
    #(DRIVE_DELAY);
    data_phase = 1'b0;
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic        error;

    ahb_read(address, data, error);
    if (error !== 1'b0) begin
      report($sformatf("read of %s answers ERROR", name));
    end else if (data !== expected) begin
      report($sformatf("%s reads %h, expected %h", name, data, expected));
    end else begin
      $display("[%0.2f ns] %s reads %h", $realtime, name, data);
    end
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------

  initial begin
    repeat (RESET_CYCLES) @(posedge fab_clk);

    // Core reset released away from both clock edges, fabric reset one
    // fabric cycle later right after an edge, as a fabric would.
    #(2.5);
    core_rst_n = 1'b1;
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    fab_rst_n = 1'b1;
    checking  = 1'b1;
    $display("[%0.2f ns] resets released", $realtime);

    // The fabric side sees the core out of reset four fabric edges later
    repeat (SETTLE_CYCLES) @(posedge fab_clk);

    expect_read(14'h000, 32'h5454_5201,  "ID");
    expect_read(14'h004, dut.TONE_COUNT, "INFO");
    $display("INFO tone count %0d", last_read);
    expect_read(14'h00C, 32'd0,          "STATUS");
    expect_read(14'h014, 32'd1024,       "LOOP_LEN");
    expect_read(14'h018, 32'd16,         "DUMP_LOOPS");
    expect_read(14'h000, 32'h5454_5201,  "ID");

    repeat (TAIL_CYCLES) @(posedge fab_clk);

    $display("%0d checks on both clock edges, %0d reads, %0d decoded bytes", checks, reads, valid_bytes);
    if (errors == 0 && reads == READ_COUNT) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d errors", errors);
      $error("reset from X failed");
    end
    $finish;
  end

endmodule

`default_nettype wire
