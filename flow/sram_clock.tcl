# ---------------------------------------------------------------
# sram_clock.tcl  Early clock for the SRAMs ahead of the tree
# ---------------------------------------------------------------
# The SRAM clock pins are clocked SRAM_CLOCK_ADVANCE_NS ahead of their
# interface registers. That meets most of the SRAMs' input hold of up
# to 1.4 ns at the slow corner and lengthens the 5.34 ns read path
# window, at the cost of the ample input setup margin. The advance is
# given as a negative latency on each clock pin, which the tree builder
# turns into real skew and then takes off again.

set advance $::env(SRAM_CLOCK_ADVANCE_NS)
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend pins [get_pins [$inst getName]/$name]
    }
  }
}
set_clock_latency [expr {-$advance}] $pins
puts "SRAM clock pins advanced by $advance ns: [llength $pins]"
