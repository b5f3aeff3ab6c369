# ---------------------------------------------------------------
# placed_bad.tcl  Placed layout damaged for the layout check
# ---------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

# Power log bank moved half across the east die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_plog1*" [$inst getName]]} {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {[$die xMax] - $width / 2}] $y
    $inst setPlacementStatus FIRM
  }
}

# One standard cell taken off its power net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL" && [$supply getNet] ne "NULL"} {
    $supply disconnect
    break
  }
}

write_def $::env(BAD_DEF)
