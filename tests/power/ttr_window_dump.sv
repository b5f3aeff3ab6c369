// ---------------------------------------------------------------
// ttr_window_dump.sv  Value dump of the routed netlist's nets
// ---------------------------------------------------------------

`timescale 1ns/1ps
`default_nettype none

module ttr_window_dump;

  // Only the nets of the top are dumped, one level deep, so the cells'
  // internal nodes stay out of the file.
  string file_name;

  initial begin
    if (!$value$plusargs("window_vcd=%s", file_name))
      $fatal(1, "ttr_window_dump: +window_vcd=FILE is missing");
    $dumpfile(file_name);
    $dumpvars(1, ttr_monitor_tb.dut);
  end

endmodule

`default_nettype wire

bind ttr_monitor_tb ttr_window_dump window_dump ();
