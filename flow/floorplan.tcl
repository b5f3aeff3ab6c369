# ---------------------------------------------------------------
# floorplan.tcl  Die and core outline from the netlist
# ---------------------------------------------------------------
# Sourced ahead of the floorplan. The outline is a rectangle of
# CORE_ASPECT (width over height) whose core holds the synthesized
# standard cells and the macros at CORE_UTILIZATION_PCT.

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

# Row and site grid
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  if {$site == "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
if {$site == "NULL"} {
  utl::error FLW 3 "Site $::env(PLACE_SITE) not found."
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Core size
set utilization [expr {$::env(CORE_UTILIZATION_PCT) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width  [expr {$aspect * $core_height}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Die margin
# The margin leaves room between the pins on the die edge and the first
# row, and keeps the core on the site and row grid.
set margin_x [expr {25 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, utilization %.1f%%, core %.2f x %.2f um, die %.2f x %.2f um" \
        $cell_area $macro_area \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
        $core_width $core_height $die_width $die_height]
