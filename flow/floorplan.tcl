# ---------------------------------------------------------------
# floorplan.tcl  Utilization of the netlist in the frozen outline
# ---------------------------------------------------------------
# Sourced ahead of the floorplan. DIE_AREA and CORE_AREA are fixed in
# the flow settings, so this only reports how full the current netlist
# makes the core. A netlist that moves it more than one point from 52%
# is reported here and in its run record, and the outline stays.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of the frozen outline
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Outline: cells %.0f um2, macros %.0f um2, utilization %.1f%%, core %.2f x %.2f um, die %s" \
        $cell_area $macro_area $utilization $core_width $core_height $::env(DIE_AREA)]
if {abs($utilization - 52.0) > 1.0} {
  utl::warn FLW 4 [format "Starting utilization %.1f%% is more than one point from 52%%." $utilization]
}
