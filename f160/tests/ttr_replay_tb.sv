// ---------------------------------------------------------------
// ttr_replay_tb.sv  Recorded pin stimulus played into ttr_monitor
// ---------------------------------------------------------------

`timescale 1ns/1ps
`default_nettype none

module ttr_replay_tb;

  localparam realtime SETTLE_TIME = 20.0;
  localparam realtime FAB_HALF    = 10.0;
  localparam int      RESET_EDGES = 4;
  localparam int      HANG_EDGES  = 100;

  // ---------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------

  logic        core_clk   = 1'b0;
  logic        fab_clk    = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n  = 1'b0;
  logic [15:0] dc_i       = '0;
  logic [15:0] dc_q       = '0;
  logic        dc_valid   = 1'b0;
  logic        dec_ready  = 1'b1;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic        ahb_hsel   = 1'b0;
  logic [13:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;

  logic [7:0]  dec_data;
  logic        dec_valid;
  logic        irq;
  logic [7:0]  scan_out;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_hready;

  realtime     core_period = 7.14;

  // The testbench ties HREADY to the slave's HREADYOUT. The recorded
  // HREADY column is therefore read but not driven.
  assign ahb_hready = ahb_hreadyout;

  ttr_monitor_f160 dut (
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------
  // Outputs before each edge
  // ---------------------------------------------------------------

  int response_file = 0;

  // The time is copied into a variable before it is scaled, because
  // under Verilator 5.046 $realtime * 1000.0 gives whole nanoseconds.
  function automatic longint picoseconds();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(negedge core_clk)
    if (response_file != 0)
      $fdisplay(response_file, "C %0d %h %b %b %h", picoseconds(), dec_data, dec_valid, irq, scan_out);

  always @(negedge fab_clk)
    if (response_file != 0)
      $fdisplay(response_file, "F %0d %h %b %b", picoseconds(), ahb_hrdata, ahb_hreadyout, ahb_hresp);

  // ---------------------------------------------------------------
  // Tone count
  // ---------------------------------------------------------------

  // Once the record has closed, the bench runs both clocks itself, resets
  // the block and reads its INFO register over AHB. Pins change and are
  // sampled at the falling fab_clk edge.
  task automatic read_tones();
    int waits;

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      forever #(FAB_HALF) fab_clk = ~fab_clk;
    join_none

    scan_en    = 1'b0;
    test_mode  = 1'b0;
    dc_valid   = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    repeat (RESET_EDGES) @(negedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    repeat (RESET_EDGES) @(negedge fab_clk);

    ahb_hsel   = 1'b1;
    ahb_haddr  = 14'h004;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    waits      = 0;
    while (ahb_hreadyout !== 1'b1 && waits < HANG_EDGES) begin
      @(negedge fab_clk);
      waits++;
    end

    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || $isunknown(ahb_hrdata))
      $display("INFO read failed: ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata %h after %0d cycles",
               ahb_hreadyout, ahb_hresp, ahb_hrdata, waits);
    else
      $display("INFO tone count %0d", ahb_hrdata);
  endtask

  // ---------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------

  initial begin
    string       stimulus_name;
    string       response_name;
    int          stimulus_file;
    int          fields;
    int          rows;
    longint      at;
    longint      now;
    logic        row_core_clk, row_fab_clk, row_core_rst_n, row_fab_rst_n;
    logic [15:0] row_dc_i, row_dc_q;
    logic        row_dc_valid, row_dec_ready, row_scan_en, row_test_mode;
    logic [7:0]  row_scan_in;
    logic        row_hsel, row_hwrite, row_hready;
    logic [13:0] row_haddr;
    logic [1:0]  row_htrans;
    logic [2:0]  row_hsize;
    logic [31:0] row_hwdata;

    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period <= 0.0)
      $fatal(1, "replay: core period %0.3f ns is not positive", core_period);
    $display("INFO core period %0.2f ns", core_period);

    if (!$value$plusargs("stimulus=%s", stimulus_name))
      $fatal(1, "replay: +stimulus=FILE is required");
    stimulus_file = $fopen(stimulus_name, "r");
    if (stimulus_file == 0)
      $fatal(1, "replay: cannot read %s", stimulus_name);
    if ($value$plusargs("response=%s", response_name)) begin
      response_file = $fopen(response_name, "w");
      if (response_file == 0)
        $fatal(1, "replay: cannot write %s", response_name);
    end

    now  = 0;
    rows = 0;
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%d %b %b %b %b %h %h %b %b %b %b %h %b %h %h %b %h %h %b\n",
                       at, row_core_clk, row_fab_clk, row_core_rst_n, row_fab_rst_n, row_dc_i,
                       row_dc_q, row_dc_valid, row_dec_ready, row_scan_en, row_test_mode,
                       row_scan_in, row_hsel, row_haddr, row_htrans, row_hwrite, row_hsize,
                       row_hwdata, row_hready);
      if (fields <= 0 && $feof(stimulus_file))
        break;
      if (fields != 19)
        $fatal(1, "replay: row %0d of the stimulus holds %0d fields, not 19", rows + 1, fields);
      rows++;

      if (at > now) begin
        #((at - now) / 1000.0);
        now = at;
      end
      core_clk   = row_core_clk;
      fab_clk    = row_fab_clk;
      core_rst_n = row_core_rst_n;
      fab_rst_n  = row_fab_rst_n;
      dc_i       = row_dc_i;
      dc_q       = row_dc_q;
      dc_valid   = row_dc_valid;
      dec_ready  = row_dec_ready;
      scan_en    = row_scan_en;
      test_mode  = row_test_mode;
      scan_in    = row_scan_in;
      ahb_hsel   = row_hsel;
      ahb_haddr  = row_haddr;
      ahb_htrans = row_htrans;
      ahb_hwrite = row_hwrite;
      ahb_hsize  = row_hsize;
      ahb_hwdata = row_hwdata;
    end
    $fclose(stimulus_file);

    // An empty record is not stopped here, because a $fatal on the row
    // count after this loop read the count as 0 under Verilator 5.046.
    // The comparison rejects the empty output record instead.

    // Last edges settle before the record closes
    #(SETTLE_TIME);
    $display("replay: %0d rows, last at %0d ps", rows, now);
    if (response_file != 0)
      $fclose(response_file);
    response_file = 0;

    read_tones();
    $finish;
  end

endmodule

`default_nettype wire
