# ---------------------------------------------------------------
# pdn.tcl  Power grid of the block and the SRAMs
# ---------------------------------------------------------------
# Sizing for the 3% static drop target (36 mV of 1.2 V per rail).
# The block draws about 50 mW, some 42 mA per rail, over a core of
# about 2.5 mm2, so 17 nA/um2 on average.
#   Metal1 rail, 0.44 um at 0.135 ohm/sq (0.31 ohm/um), serves one row
#   pitch of 3.78 um (64 nA/um) and is fed by a TopMetal1 strap every
#   75.6 um: i r p^2 / 8 = 0.014 mV.
#   TopMetal1 strap, 4 um at 0.021 ohm/sq (5.3 mohm/um), serves 75.6 um
#   of core width (1.3 uA/um) and is fed where the chip's TopMetal2
#   straps of its net cross it, every 200 um: 0.034 mV.
#   Metal5 strap, 1.8 um at 0.103 ohm/sq, spreads current between the
#   TopMetal1 straps and carries an SRAM's supply to them.
# The wires alone stay far below the target, so the pitch follows
# current density and routing instead: a Metal1 rail carries at most
# 2.4 uA of its 0.44 mA limit, the via stacks under each TopMetal1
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

# Core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs
# to the chip and carries nothing here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.80 -pitch 60.48 -offset 17.01
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 18.90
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
