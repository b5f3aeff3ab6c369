# ---------------------------------------------------------------
# pins.tcl  Signal pins at a release's places
# ---------------------------------------------------------------
# Sourced ahead of pin placement. The chip takes each macro as a
# drop-in for its first release, so every signal pin keeps that
# release's layer and rectangle, and the pin placer, whose result
# follows the cell positions, is left only pins that the list lacks.
# Each pin is fixed (FIRM), which the placer keeps. PIN_SHAPES_TCL
# names the list, the block's release 1.2 pins by default.

# The flow sources this file inside a procedure, so the pin procedure
# reads these as globals.
set ::block       [ord::get_db_block]
set ::dbu         [$::block getDbUnitsPerMicron]
set ::tech        [ord::get_db_tech]
set ::placed_pins 0

proc pin_shape {name layer_name x0 y0 x1 y1} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 21 "Pin $name of the pin list is not a port of this netlist."
  }
  set layer [$::tech findLayer $layer_name]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  $bpin setPlacementStatus FIRM
  incr ::placed_pins
}

if {[info exists ::env(PIN_SHAPES_TCL)]} {
  source $::env(PIN_SHAPES_TCL)
} else {
  source [file join [file dirname [info script]] pin_shapes.tcl]
}

# Every signal port must have its place
foreach bterm [$::block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 22 "Port [$bterm getName] has no place in the pin list."
  }
}
puts "Signal pins placed at the pin list's shapes: $::placed_pins"
