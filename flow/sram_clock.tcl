# ---------------------------------------------------------------
# sram_clock.tcl  SRAM clock pins off the register tree
# ---------------------------------------------------------------
# The eight SRAM clock pins (port A and B of each survivor SRAM, port A
# of each log SRAM) leave core_clk for a net of their own before the
# tree is built, so the tree balances the registers alone at their
# natural latency. The clock tree hook then feeds that net from the
# core_clk pin through a short tree of its own, which puts the SRAM
# clocks ahead of their interface registers.

set block     [ord::get_db_block]
set sram_net  [odb::dbNet_create $block sram_clock]
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getName] ne "core_clk"} {
      utl::error FLW 30 "[$inst getName]/$name is not on core_clk."
    }
    $iterm disconnect
    $iterm connect $sram_net
    incr sram_pins
  }
}
if {$sram_pins != 8} {
  utl::error FLW 31 "Found $sram_pins SRAM clock pins on core_clk, not 8."
}
puts "SRAM clock pins moved to sram_clock: $sram_pins"
