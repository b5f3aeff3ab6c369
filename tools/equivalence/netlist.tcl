# ---------------------------------------------------------------
# netlist.tcl  Layout netlist without the scan outputs
# ---------------------------------------------------------------

foreach lef $::env(EQUIVALENCE_LEFS) {
  read_lef $lef
}

# A synthesized netlist stands in for a layout while none is routed
set source $::env(EQUIVALENCE_DEF)
if {[file extension $source] eq ".v"} {
  read_verilog $source
  link_design $::env(EQUIVALENCE_TOP)
} else {
  read_def $source
}

set netlist $::env(EQUIVALENCE_NETLIST)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $netlist

# The scan outputs are constants in the reference, which leaves them
# out. Here they become internal wires of the same name.
set file [open $netlist]
set text [read $file]
close $file
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*\)$} $header ")" header
regsub {\mscan_out\s*,\s*} $header "" header
set text "$header[string range $text [expr {$header_end + 1}] end]"
regsub {\moutput\s+(\[7:0\]\s+scan_out;)} $text {wire \1} text
set file [open $netlist w]
puts -nonewline $file $text
close $file
