# ---------------------------------------------------------------
# gate_bypass.tcl  Routed layout with one clock gate bypassed
# ---------------------------------------------------------------

foreach lef $::env(GATING_LEFS) {
  read_lef $lef
}
read_def $::env(GATING_DEF)

set block [ord::get_db_block]

# First gate by name
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] $inst
  }
}
if {![dict size $gates]} {
  puts "no clock gate to bypass"
  exit 1
}
set gate [dict get $gates [lindex [lsort [dict keys $gates]] 0]]

# Loads of the gated clock moved onto the free clock at the gate input
set gated_net [[$gate findITerm GCLK] getNet]
set free_net  [[$gate findITerm CLK] getNet]
set moved 0
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    $iterm disconnect
    $iterm connect $free_net
    incr moved
  }
}
puts "moved $moved loads of [$gated_net getName] onto [$free_net getName]"
puts "bypassed [string map {\\ {}} [$gate getName]]"

write_def $::env(BYPASS_DEF)
