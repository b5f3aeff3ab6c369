// ---------------------------------------------------------------
// ttr_log_events.sv  Power logger events counted in a bench run
// ---------------------------------------------------------------

`timescale 1ns/1ps
`default_nettype none

module ttr_log_events;

  // The counts are taken inside the power logger by hierarchical name, so
  // the module runs with the RTL only.
  `define PLOGGER ttr_monitor_tb.dut.u_plogger

  int fills          = 0;
  int drops          = 0;
  int last_writes    = 0;
  int last_reads     = 0;
  int reads_at_write = 0;

  wire       clk           = `PLOGGER.clk;
  wire       rst_n         = `PLOGGER.rst_n;
  wire       write_entry   = `PLOGGER.write_entry;
  wire [7:0] write_address = `PLOGGER.write_address;
  wire       write_bank    = `PLOGGER.current_bank;
  wire       host_read     = `PLOGGER.host_read;
  wire [7:0] read_address  = `PLOGGER.host_address;
  wire       read_bank     = `PLOGGER.host_bank;

  // A fill swaps the bank. A read blocked by a write is held inside the
  // logger and counts once, at the host's request.
  always @(posedge clk)
    if (rst_n === 1'b1) begin
      if (`PLOGGER.bank_filled === 1'b1)
        fills++;
      if (`PLOGGER.overflow_event === 1'b1)
        drops++;
      if (write_entry === 1'b1 && write_address == 8'd255)
        last_writes++;
      if (host_read === 1'b1 && read_address == 8'd255) begin
        last_reads++;
        if (write_entry === 1'b1 && write_address == 8'd255 && write_bank == read_bank)
          reads_at_write++;
      end
    end

  final
    $display("LOG EVENTS power bank fills %0d, dumps dropped %0d, entry 255 written %0d, read %0d, read in its write cycle %0d",
             fills, drops, last_writes, last_reads, reads_at_write);

  `undef PLOGGER

endmodule

`default_nettype wire

bind ttr_monitor_tb ttr_log_events log_events ();
