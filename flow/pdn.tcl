# ---------------------------------------------------------------
# pdn.tcl  Power grid of the block and the SRAMs
# ---------------------------------------------------------------
# Sizing for the 3% static drop target (36 mV of 1.2 V per rail).
# The load is the streaming window of the integration notes, 43.2 mW
# or 36.0 mA per rail over a core of 2.30 mm2, so 15.7 nA/um2. The
# sign-off power figure (17.94 mW in release 1.1) is the average of the
# bench workload and is not used for sizing.
#   Metal1 rail, 0.44 um at 0.135 ohm/sq (0.31 ohm/um), serves one row
#   pitch of 3.78 um (59 nA/um) and is fed by a TopMetal1 strap of its
#   net every 75.6 um: i r p^2 / 8 = 0.013 mV. Past the outermost strap
#   of its net it runs at most 78 um to the core edge: 0.055 mV.
#   TopMetal1 strap, 4 um at 0.021 ohm/sq (5.3 mohm/um), serves 75.6 um
#   of core width (1.2 uA/um) and is fed where the chip's TopMetal2
#   straps of its net cross it, every 200 um: 0.031 mV.
#   Metal5 strap, 1.8 um at 0.103 ohm/sq, spreads current between the
#   TopMetal1 straps and carries an SRAM's supply to them.
# The wires alone stay far below the target, so the pitch follows
# current density and routing instead: a Metal1 rail carries at most
# 2.3 uA of its 0.44 mA limit, the via stacks under each TopMetal1
# strap take about 5% of the Metal2 and Metal4 tracks, and the Metal5
# straps about 3% of that signal layer. The drop left over belongs to
# the vias and to the chip level above.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offsets
# Each layer carries a whole number of VSS and VDD strap pairs, as many
# as fit with at least half a pitch between the outer straps and the
# core edge, and the set is centred in the core. The first strap's
# centre snaps to a grid step plus a phase. Metal5 straps lie midway
# between two Metal1 rails, because a strap right above a rail blocks
# that rail's via stack up to TopMetal1.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc centred_offset {span pitch grid phase} {
  set pairs  [expr {int(floor(($span - 1.5 * $pitch) / $pitch)) + 1}]
  set extent [expr {($pairs - 1) * $pitch + 0.5 * $pitch}]
  set centre [expr {0.5 * ($span - $extent)}]
  set offset [format %.3f [expr {$phase + $grid * round(($centre - $phase) / $grid)}]]
  return [list $offset $pairs]
}

set row        [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

set metal5_pitch 60.48
set top_pitch    75.60
lassign [centred_offset $core_height $metal5_pitch $row_height [expr {0.5 * $row_height}]] \
  metal5_offset metal5_pairs
lassign [centred_offset $core_width $top_pitch $site_width 0.0] top_offset top_pairs
puts [format "Straps: Metal5 %d pairs from %.2f um, TopMetal1 %d pairs from %.2f um" \
        $metal5_pairs $metal5_offset $top_pairs $top_offset]

# Core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs
# to the chip and carries nothing here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.80 -pitch $metal5_pitch -offset $metal5_offset \
  -number_of_straps $metal5_pairs
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch $top_pitch    -offset $top_offset \
  -number_of_straps $top_pairs
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4
# across the whole macro. Metal5 straps cross all of them and join the
# TopMetal1 straps of the core grid above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 15.12 -offset 3.78
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
