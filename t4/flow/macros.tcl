# ---------------------------------------------------------------
# macros.tcl  SRAM placement, channels and halos of ttr_monitor_t4
# ---------------------------------------------------------------
# Every SRAM has all its signal pins on one long edge, the bottom one
# in R0.

# Hooks run inside a procedure, so what the procedures below share is
# global.
global core_x0 core_y0 core_x1 core_y1 site_width row_height

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set row        [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# Lookup by unit
# The SRAM of a unit is the block instance whose name holds the unit's
# instance name, such as u_plog0.u_ram or u_plog0/u_ram.
proc find_sram {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${unit}?u_ram" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "Expected one SRAM for $unit, found [llength $found]."
  }
  return [lindex $found 0]
}

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set plog0 [find_sram u_plog0]
set plog1 [find_sram u_plog1]
set dlog0 [find_sram u_dlog0]
set dlog1 [find_sram u_dlog1]
set surv0 [find_sram u_surv0]
set surv1 [find_sram u_surv1]

lassign [size_um $plog0] log_width log_height
lassign [size_um $surv0] surv_width surv_height

# Grid snapping
# x goes down to the site grid and y to the row grid, both counted from
# the core origin, which lies on the manufacturing and track grids.
proc snap_x {x} {
  upvar #0 core_x0 x0 site_width step
  return [expr {$x0 + floor(($x - $x0) / $step + 1e-6) * $step}]
}
proc snap_y {y} {
  upvar #0 core_y0 y0 row_height step
  return [expr {$y0 + floor(($y - $y0) / $step + 1e-6) * $step}]
}

# Space check
set gap_width [expr {($core_x1 - $core_x0) - 2 * $log_width}]
set free_height [expr {($core_y1 - $core_y0) - 2 * $log_height - 2 * $surv_height}]
if {$gap_width < 4 * $::env(MACRO_PIN_HALO_UM) || $free_height < 6 * $::env(MACRO_PIN_HALO_UM)} {
  utl::error FLW 2 [format "Core too small for the SRAM plan: pin gap %.1f um, free height %.1f um." \
                      $gap_width $free_height]
}

# Power log, north edge
# R0 puts the pin edge at the bottom, facing south. The AHB pins use the
# gap between the two banks.
set north_y [snap_y [expr {$core_y1 - $log_height}]]
place_macro -macro_name [$plog0 getName] -location [list $core_x0 $north_y] -orientation R0 -exact
place_macro -macro_name [$plog1 getName] \
  -location [list [snap_x [expr {$core_x1 - $log_width}]] $north_y] -orientation R0 -exact

# Doppler log, south edge
# MX turns the pin edge up, facing north. The scan pins use the gap.
place_macro -macro_name [$dlog0 getName] -location [list $core_x0 $core_y0] -orientation MX -exact
place_macro -macro_name [$dlog1 getName] \
  -location [list [snap_x [expr {$core_x1 - $log_width}]] $core_y0] -orientation MX -exact

# Routing channel east of the survivor SRAMs
# Nets between the logic above and below a survivor SRAM pass it on the
# vertical layers alone, since the SRAM blocks Metal1 to Metal4 and the
# horizontal Metal3 and Metal5 run across the channel. In release 1.3,
# 32 such nets passed u_surv1 in the 12 um pin ring and overflowed it.
# The channel holds those nets on Metal2 and Metal4 at the capacity that
# global routing leaves them, with half as much again for pin access to
# the cells at its ends, and is kept free of cells.
set channel_nets 32
set channel_tracks_per_um 0.0
foreach {layer_name adjustment} {Metal2 0.65 Metal4 0.15} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [expr {double([$layer getPitchX]) / $dbu}]
  set channel_tracks_per_um [expr {$channel_tracks_per_um + (1.0 - $adjustment) / $pitch}]
}
set channel_width [expr {$site_width * ceil(1.5 * $channel_nets / $channel_tracks_per_um / $site_width)}]
puts [format "Survivor channel: %d nets at %.2f tracks per um, %.2f um wide" \
        $channel_nets $channel_tracks_per_um $channel_width]

# Survivor SRAMs, east half of the middle band
# The Viterbi channel between them takes 40% of the free height, and
# the logic channels below the power log and above the Doppler log take
# 30% each.
set survivor_x   [snap_x [expr {$core_x1 - $channel_width - $surv_width}]]
set lower_y      [snap_y [expr {$core_y0 + $log_height + 0.3 * $free_height}]]
set upper_y      [snap_y [expr {$lower_y + $surv_height + 0.4 * $free_height}]]
place_macro -macro_name [$surv1 getName] -location [list $survivor_x $lower_y] -orientation MX -exact
place_macro -macro_name [$surv0 getName] -location [list $survivor_x $upper_y] -orientation R0 -exact

# Keep-out halos
# Placement blockages stand for the halos: MACRO_HALO_UM on every edge
# and MACRO_PIN_HALO_UM on the pin edge, which faces logic and needs
# room for the pins' wires and hold buffers. They are clipped to the
# core.
proc add_halo {inst} {
  upvar #0 core_x0 x0 core_y0 y0 core_x1 x1 core_y1 y1
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set box  [$inst getBBox]
  set halo $::env(MACRO_HALO_UM)
  set pin_halo $::env(MACRO_PIN_HALO_UM)
  set bottom $halo
  set top    $halo
  if {[$inst getOrient] == "R0"} {
    set bottom $pin_halo
  } else {
    set top $pin_halo
  }
  set llx [expr {max($x0, double([$box xMin]) / $dbu - $halo)}]
  set lly [expr {max($y0, double([$box yMin]) / $dbu - $bottom)}]
  set urx [expr {min($x1, double([$box xMax]) / $dbu + $halo)}]
  set ury [expr {min($y1, double([$box yMax]) / $dbu + $top)}]
  create_blockage -region [list $llx $lly $urx $ury] -inst [$inst getName]
}

foreach inst [list $surv0 $surv1] {
  set box [$inst getBBox]
  set channel_y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $::env(MACRO_PIN_HALO_UM))}]
  set channel_y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $::env(MACRO_PIN_HALO_UM))}]
  create_blockage -region [list [expr {double([$box xMax]) / $dbu}] $channel_y0 $core_x1 $channel_y1]
}

foreach inst [list $plog0 $plog1 $dlog0 $dlog1 $surv0 $surv1] {
  $inst setPlacementStatus FIRM
  add_halo $inst
  set box [$inst getBBox]
  puts [format "SRAM %-14s %-34s %-2s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
          [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
