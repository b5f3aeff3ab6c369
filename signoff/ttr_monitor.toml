# ---------------------------------------------------------------
# ttr_monitor.toml  Sign-off configuration of the block
# ---------------------------------------------------------------

include = ["signoff/ttr_monitor.limits.toml", "signoff/ttr_monitor.power.toml",
           "signoff/ttr_monitor.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/ttr_monitor/base/1_2_yosys.v"
def   = "build/flow/results/ihp-sg13g2/ttr_monitor/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/ttr_monitor/base/6_final.gds"

# ================================================================
# Modes
# ================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ttr_monitor.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttr_monitor.shift.sdc"]

[[mode]]
name = "test"
sdc  = ["constraints/ttr_monitor.test.sdc"]

# ================================================================
# Scan
# ================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; scan outputs are tied low in the RTL"

# ================================================================
# Power
# ================================================================
# Release 1.3 recovers 10% of release 1.2's power on the workload
# (17.95 mW in run 20), with every limit still met.
[[goal]]
figure = "power_mw"
max    = 16.1

# ================================================================
# Drop-in view
# ================================================================
# The chip places this block by release 1.2's abstract view. The
# footprint that make views writes from the current layout must equal
# it, so a moved pin or a changed outline fails.
[[rebuilt]]
committed = "views/ttr_monitor.lef"
built     = "build/flow/views/ttr_monitor.footprint.lef"

# ================================================================
# Faults
# ================================================================
# Each patch undoes the fix of one design review finding, C2, C4, C1,
# R21, R52 and R53 in turn, and the bench must fail on it. The last one
# undoes R22, which no simulation shows, and the structural check must
# name the state bit that the core reset can split.
[[fault]]
patch = "tests/faults/held_access_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_kept_on_fabric_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_pair_slip.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/test_mode_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carrier_state_pair.patch"
fails = "bench"
says  = "are not one update's pair"

[[fault]]
patch = "tests/faults/hold_fabric_reset_clear.patch"
fails = "bench"
says  = "test mode: DUMP_READY not set"

[[fault]]
patch   = "tests/faults/state_codes.patch"
build   = "make synth"
command = "make reset-structure"
says    = "FAIL u_ahb_slave.state[1]"

# ================================================================
# Power
# ================================================================
# The chip feeds the block where its horizontal TopMetal2 straps cross
# the block's vertical TopMetal1 supply pins. Its straps alternate VDD
# and VSS at a 100 um pitch, so each net is fed every 200 um in y, at
# every TopMetal1 pin of that net. Feeding every pin along its whole
# length would hide the drop along the pins. The feed points stand in
# signoff/ttr_monitor.power.toml, written by scripts/power_sources.tcl
# from the final layout (make power-sources).
