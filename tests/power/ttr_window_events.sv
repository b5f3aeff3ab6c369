// ---------------------------------------------------------------
// ttr_window_events.sv  Event times of a bench run for power windows
// ---------------------------------------------------------------

`timescale 1ns/1ps
`default_nettype none

module ttr_window_events;

  // The events are taken inside the RTL by hierarchical name, so the
  // module runs with the RTL only. Each line holds the time in ps of the
  // core_clk edge and the event's class.
  `define DUT ttr_monitor_tb.dut

  string file_name;
  int    file;
  reg    dlog_bank_last;
  reg    plog_bank_last;

  wire clk   = `DUT.core_clk;
  wire rst_n = `DUT.rst_n;

  initial begin
    if (!$value$plusargs("window_events=%s", file_name))
      $fatal(1, "ttr_window_events: +window_events=FILE is missing");
    file = $fopen(file_name, "w");
    if (file == 0)
      $fatal(1, "ttr_window_events: cannot write %s", file_name);
  end

  // Events of one core cycle
  always @(posedge clk)
    if (rst_n === 1'b1) begin
      if (`DUT.dc_valid === 1'b1)
        $fdisplay(file, "%0d sample", $rtoi($realtime * 1000));
      if (`DUT.loop_event === 1'b1)
        $fdisplay(file, "%0d loop_update", $rtoi($realtime * 1000));
      if (`DUT.dump_event === 1'b1)
        $fdisplay(file, "%0d dump", $rtoi($realtime * 1000));
      if (`DUT.u_viterbi.u_traceback.start === 1'b1)
        $fdisplay(file, "%0d traceback", $rtoi($realtime * 1000));
      if (`DUT.u_dlogger.write_entry === 1'b1)
        $fdisplay(file, "%0d doppler_log_write", $rtoi($realtime * 1000));
      if (`DUT.u_plogger.write_entry === 1'b1)
        $fdisplay(file, "%0d power_log_write", $rtoi($realtime * 1000));
      if (dlog_bank_last !== `DUT.dlog_bank)
        $fdisplay(file, "%0d doppler_bank_swap", $rtoi($realtime * 1000));
      if (plog_bank_last !== `DUT.plog_bank)
        $fdisplay(file, "%0d power_bank_swap", $rtoi($realtime * 1000));
      if (`DUT.access === 1'b1 && `DUT.access_write === 1'b0)
        $fdisplay(file, "%0d host_read", $rtoi($realtime * 1000));
      if (`DUT.access === 1'b1 && `DUT.access_write === 1'b1)
        $fdisplay(file, "%0d host_write", $rtoi($realtime * 1000));
      if (`DUT.dec_valid === 1'b1 && `DUT.dec_ready === 1'b1)
        $fdisplay(file, "%0d stream_byte", $rtoi($realtime * 1000));
      dlog_bank_last <= `DUT.dlog_bank;
      plog_bank_last <= `DUT.plog_bank;
    end
    else begin
      dlog_bank_last <= `DUT.dlog_bank;
      plog_bank_last <= `DUT.plog_bank;
    end

  final begin
    $fdisplay(file, "%0d end", $rtoi($realtime * 1000));
    $fclose(file);
  end

  `undef DUT

endmodule

`default_nettype wire

bind ttr_monitor_tb ttr_window_events window_events ();
