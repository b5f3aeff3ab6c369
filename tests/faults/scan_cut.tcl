# ---------------------------------------------------------------
# scan_cut.tcl  Netlist copy with one scan connection cut
# ---------------------------------------------------------------
# tclsh tests/faults/scan_cut.tcl NETLIST COPY [POSITION]
#
# Deliberate test bug: the scan input (SCD) of the scan flop at the given
# position in the file is tied low, which cuts its chain in two.

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh scan_cut.tcl NETLIST COPY \[POSITION\]"
  exit 2
}
lassign $argv netlist_file copy_file position
if {$position eq ""} {
  set position 2000
}

set channel [open $netlist_file r]
set text [read $channel]
close $channel

set pins [regexp -all -indices -inline {\.SCD\(\s*(?:\\\S+\s|[^()\s]+)\s*\)} $text]
if {$position < 0 || $position >= [llength $pins]} {
  puts stderr "the netlist has [llength $pins] scan inputs, no position $position"
  exit 1
}
lassign [lindex $pins $position] first last
set owner [string range $text [string last "sg13g2_sdf" $text $first] $first]
regexp {^(\S+)\s+(\\\S+|\S+)} $owner -> cell name
puts "cut: $cell $name, [string range $text $first $last] tied low"

set channel [open $copy_file w]
puts -nonewline $channel [string replace $text $first $last ".SCD(1'b0)"]
close $channel
