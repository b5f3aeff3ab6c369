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

# One AHB pin moved by one track along the north edge
set moved_pin [lindex [[$block findBTerm {ahb_haddr[0]}] getBPins] 0]
foreach box [$moved_pin getBoxes] {
  set layer [$box getTechLayer]
  set x0 [expr {[$box xMin] + 480}]
  set x1 [expr {[$box xMax] + 480}]
  set y0 [$box yMin]
  set y1 [$box yMax]
}
odb::dbBPin_destroy $moved_pin
set moved_pin [odb::dbBPin_create [$block findBTerm {ahb_haddr[0]}]]
odb::dbBox_create $moved_pin $layer $x0 $y0 $x1 $y1
$moved_pin setPlacementStatus FIRM

# Die grown by one site to the east, off the frozen outline
$die set_xhi [expr {[$die xMax] + 480}]
$block setDieArea $die

write_def $::env(BAD_DEF)
