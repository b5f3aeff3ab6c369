# ---------------------------------------------------------------
# scan_extra_flop.tcl  Netlist copy with a flop off the chains
# ---------------------------------------------------------------
# tclsh tests/faults/scan_extra_flop.tcl NETLIST COPY
#
# Deliberate test bug: two scan flops with every input tied low are
# added, spare_fault_flop and u_extra_flop. Only the spare may stay off
# the chains.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scan_extra_flop.tcl NETLIST COPY"
  exit 2
}
lassign $argv netlist_file copy_file

set channel [open $netlist_file r]
set text [read $channel]
close $channel

set end [string last "endmodule" $text]
if {$end < 0} {
  puts stderr "$netlist_file holds no endmodule"
  exit 1
}

set cells ""
foreach prefix {spare_fault u_extra} {
  append cells " wire ${prefix}_lo;\n"
  append cells " sg13g2_tielo ${prefix}_tie (.L_LO(${prefix}_lo));\n"
  append cells " sg13g2_sdfrbp_1 ${prefix}_flop (.CLK(${prefix}_lo),\n"
  append cells "    .D(${prefix}_lo),\n"
  append cells "    .RESET_B(${prefix}_lo),\n"
  append cells "    .SCD(${prefix}_lo),\n"
  append cells "    .SCE(${prefix}_lo));\n"
}

set channel [open $copy_file w]
puts -nonewline $channel [string range $text 0 [expr {$end - 1}]]
puts -nonewline $channel $cells
puts -nonewline $channel [string range $text $end end]
close $channel
puts "added: spare_fault_flop, u_extra_flop"
