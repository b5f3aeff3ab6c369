// ---------------------------------------------------------------
// ttr_trace_probe.sv  Cycle, pin and output records of the testbench
// ---------------------------------------------------------------

`timescale 1ns/1ps
`default_nettype none

module ttr_trace_probe (
  input logic        core_clk,
  input logic        fab_clk,
  input logic        core_rst_n,
  input logic        fab_rst_n,
  input logic [15:0] dc_i,
  input logic [15:0] dc_q,
  input logic        dc_valid,
  input logic        dec_ready,
  input logic [7:0]  dec_data,
  input logic        dec_valid,
  input logic        irq,
  input logic        scan_en,
  input logic        test_mode,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out,
  input logic        ahb_hsel,
  input logic [13:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input longint      core_cycle,
  input int          strobe_mode,
  input int          ready_mode,
  input int          next_sample,
  input int          burst_left,
  input int          gap_left,
  input int          third_phase,
  input int          checks
);

  int cycle_file    = 0;
  int stimulus_file = 0;
  int response_file = 0;

  function automatic int open_record(string option);
    string name;
    int    handle;
    if (!$value$plusargs({option, "=%s"}, name))
      return 0;
    handle = $fopen(name, "w");
    if (handle == 0)
      $fatal(1, "probe: cannot write %s", name);
    return handle;
  endfunction

  initial begin
    cycle_file    = open_record("cycle_trace");
    stimulus_file = open_record("stimulus");
    response_file = open_record("response");
  end

  // The time is copied into a variable before it is scaled, because
  // under Verilator 5.046 $realtime * 1000.0 gives whole nanoseconds.
  function automatic longint picoseconds();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // ---------------------------------------------------------------
  // Cycle trace
  // ---------------------------------------------------------------

  always @(negedge core_clk)
    if (cycle_file != 0) begin
      $fwrite(cycle_file, "C %0d core_rst_n=%b dc_valid=%b dc_i=%h dc_q=%h dec_ready=%b",
              core_cycle, core_rst_n, dc_valid, dc_i, dc_q, dec_ready);
      $fwrite(cycle_file, " dec_data=%h dec_valid=%b irq=%b", dec_data, dec_valid, irq);
      $fwrite(cycle_file, " strobe_mode=%0d ready_mode=%0d next_sample=%0d", strobe_mode, ready_mode, next_sample);
      $fdisplay(cycle_file, " burst_left=%0d gap_left=%0d third_phase=%0d checks=%0d",
                burst_left, gap_left, third_phase, checks);
    end

  always @(negedge fab_clk)
    if (cycle_file != 0) begin
      $fwrite(cycle_file, "F %0d fab_rst_n=%b ahb_hsel=%b ahb_haddr=%h ahb_htrans=%h ahb_hwrite=%b ahb_hsize=%h",
              core_cycle, fab_rst_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize);
      $fdisplay(cycle_file, " ahb_hwdata=%h ahb_hrdata=%h ahb_hreadyout=%b ahb_hresp=%b",
                ahb_hwdata, ahb_hrdata, ahb_hreadyout, ahb_hresp);
    end

  // ---------------------------------------------------------------
  // Input changes
  // ---------------------------------------------------------------

  always @(core_clk or fab_clk or core_rst_n or fab_rst_n or dc_i or dc_q or dc_valid or dec_ready
           or scan_en or test_mode or scan_in or ahb_hsel or ahb_haddr or ahb_htrans or ahb_hwrite
           or ahb_hsize or ahb_hwdata or ahb_hready)
    if (stimulus_file != 0)
      $fdisplay(stimulus_file, "%0d %b %b %b %b %h %h %b %b %b %b %h %b %h %h %b %h %h %b",
                picoseconds(), core_clk, fab_clk, core_rst_n, fab_rst_n, dc_i, dc_q, dc_valid,
                dec_ready, scan_en, test_mode, scan_in, ahb_hsel, ahb_haddr, ahb_htrans,
                ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready);

  // ---------------------------------------------------------------
  // Outputs before each edge
  // ---------------------------------------------------------------

  always @(negedge core_clk)
    if (response_file != 0)
      $fdisplay(response_file, "C %0d %h %b %b %h", picoseconds(), dec_data, dec_valid, irq, scan_out);

  always @(negedge fab_clk)
    if (response_file != 0)
      $fdisplay(response_file, "F %0d %h %b %b", picoseconds(), ahb_hrdata, ahb_hreadyout, ahb_hresp);

  final begin
    if (cycle_file != 0)
      $fclose(cycle_file);
    if (stimulus_file != 0)
      $fclose(stimulus_file);
    if (response_file != 0)
      $fclose(response_file);
  end

endmodule

`default_nettype wire

bind ttr_monitor_tb ttr_trace_probe probe (
  .core_clk      (core_clk),
  .fab_clk       (fab_clk),
  .core_rst_n    (core_rst_n),
  .fab_rst_n     (fab_rst_n),
  .dc_i          (dc_i),
  .dc_q          (dc_q),
  .dc_valid      (dc_valid),
  .dec_ready     (dec_ready),
  .dec_data      (dec_data),
  .dec_valid     (dec_valid),
  .irq           (irq),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out),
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
  .core_cycle    (core_cycle),
  .strobe_mode   (strobe_mode),
  .ready_mode    (ready_mode),
  .next_sample   (next_sample),
  .burst_left    (burst_left),
  .gap_left      (gap_left),
  .third_phase   (third_phase),
  .checks        (checks)
);
