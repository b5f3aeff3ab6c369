# ---------------------------------------------------------------
# scan_chains.tcl  Chain lengths traced in a netlist
# ---------------------------------------------------------------
# tclsh tests/scan/scan_chains.tcl NETLIST INCLUDE

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scan_chains.tcl NETLIST INCLUDE"
  exit 2
}
lassign $argv netlist_file include_file

set chain_count 8

# Spare cells are seeded for metal-only changes, with inputs tied and
# outputs open. Their flops are on no chain by design, so flops named
# spare_* are excluded from the count and reported apart. EXPECT_SPARES=1
# fails a netlist that holds none.
set spare_pattern spare_*
set expect_spares [expr {[info exists env(EXPECT_SPARES)] && $env(EXPECT_SPARES) eq "1"}]

# ================================================================
# Netlist
# ================================================================
set channel [open $netlist_file r]
set text [read $channel]
close $channel

# Drivers of each net by output pin, and the input pin to follow back.
# Only cells that a chain may pass are read.
set output_pins {Q X Y}
set through_pin [dict create \
  flop  SCD \
  latch D \
  buf   A \
  inv   A]

proc cell_kind {cell} {
  switch -glob -- $cell {
    sg13g2_sdf*     { return flop }
    sg13g2_dllrq*   { return latch }
    sg13g2_buf_*    { return buf }
    sg13g2_dlygate* { return buf }
    sg13g2_inv_*    { return inv }
    default         { return other }
  }
}

set driver     [dict create]
set pins_of    [dict create]
set scan_flops {}
set instance_pattern {\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);}
set assign_pattern   {\n\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;}
set pin_pattern      {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+|[^()\s]*)\s*\)}

foreach {-> left right} [regexp -all -inline $assign_pattern $text] {
  dict set driver [string trim $left] [list assign [string trim $right]]
}

foreach {-> cell name body} [regexp -all -inline $instance_pattern $text] {
  set kind [cell_kind $cell]
  if {$kind eq "other"} {
    continue
  }
  if {$kind eq "flop"} {
    lappend scan_flops $name
  }
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline $pin_pattern $body] {
    dict set pins $pin [string trim $net]
  }
  dict for {pin net} $pins {
    if {$pin in $output_pins && $net ne ""} {
      dict set driver $net [list $name $cell $kind $pin]
    }
  }
  dict set pins_of $name $pins
}

# ================================================================
# Chains
# ================================================================
# Each chain is followed back from scan_out to scan_in, through scan
# flops (SCD), the lockup latch (D), buffers and inverters.
set lengths {}
set inversions {}
set visited [dict create]
set total 0
set failed 0
for {set c 0} {$c < $chain_count} {incr c} {
  set net "scan_out\[$c\]"
  set source "scan_in\[$c\]"
  set flops 0
  set latches 0
  set buffers 0
  set inverted 0
  set steps 0
  set reached 0
  while {$steps < 100000} {
    incr steps
    if {$net eq $source} {
      set reached 1
      break
    }
    if {![dict exists $driver $net]} {
      puts stderr "chain $c: net $net has no buffer, inverter, flop or latch as driver"
      break
    }
    set from [dict get $driver $net]
    if {[lindex $from 0] eq "assign"} {
      set net [lindex $from 1]
      continue
    }
    lassign $from name cell kind pin
    if {[dict exists $visited $name]} {
      puts stderr "chain $c: $name is reached a second time"
      break
    }
    dict set visited $name $c
    switch -- $kind {
      flop  { incr flops }
      latch { incr latches }
      buf   { incr buffers }
      inv   { set inverted [expr {!$inverted}] }
    }
    set net [dict get $pins_of $name [dict get $through_pin $kind]]
  }
  if {!$reached} {
    puts stderr "chain $c: does not reach $source"
    set failed 1
    continue
  }
  puts [format "chain %d: %5d flops, %d lockup latch, %4d buffers, %s" $c $flops $latches $buffers \
          [expr {$inverted ? "inverting" : "not inverting"}]]
  lappend lengths $flops
  lappend inversions $inverted
  incr total $flops
}

if {$failed} {
  exit 1
}

# ================================================================
# Flops off the chains
# ================================================================
# Every scan flop but the spares sits on exactly one chain.
set spares 0
set stray {}
foreach name $scan_flops {
  if {[dict exists $visited $name]} {
    continue
  }
  if {[string match $spare_pattern [string trimleft $name \\]]} {
    incr spares
  } else {
    lappend stray [string trimleft $name \\]
  }
}
puts "spares: $spares flops excluded ($spare_pattern)"
if {$expect_spares && !$spares} {
  puts stderr "no spare flops ($spare_pattern) in the netlist, and EXPECT_SPARES is set"
  exit 1
}
if {[llength $stray]} {
  puts stderr "[llength $stray] scan flops off the chains: [join [lrange $stray 0 19] {, }]"
  exit 1
}
puts "chains hold all $total scan flops of the logic"

# ================================================================
# Include
# ================================================================
set channel [open $include_file w]
puts $channel "// Written by tests/scan/scan_chains.tcl from $netlist_file"
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
close $channel
