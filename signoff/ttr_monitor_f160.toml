# ---------------------------------------------------------------
# ttr_monitor_f160.toml  Sign-off configuration of the speed grade
# ---------------------------------------------------------------

include = ["signoff/ttr_monitor_f160.limits.toml", "signoff/ttr_monitor_f160.power.toml",
           "signoff/ttr_monitor.common.toml"]
design  = "f160/design.json"

[files]
synth = "build/flow_f160/results/ihp-sg13g2/ttr_monitor_f160/base/1_2_yosys.v"
def   = "build/flow_f160/results/ihp-sg13g2/ttr_monitor_f160/base/6_final.def"
gds   = "build/flow_f160/results/ihp-sg13g2/ttr_monitor_f160/base/6_final.gds"

# ================================================================
# Modes
# ================================================================
[[mode]]
name = "func"
sdc  = ["f160/constraints/ttr_monitor.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["f160/constraints/ttr_monitor.shift.sdc"]

[[mode]]
name = "test"
sdc  = ["f160/constraints/ttr_monitor.test.sdc"]

# ================================================================
# Scan
# ================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; scan outputs are tied low in the RTL"

# ================================================================
# Drop-in view
# ================================================================
# The speed grade's first abstract view, from release 1.5's layout. The
# footprint that make views writes must equal it, so that a later
# release of the speed grade keeps its outline and pins.
[[rebuilt]]
committed = "views/ttr_monitor_f160.lef"
built     = "build/flow_f160/views/ttr_monitor_f160.footprint.lef"

# ================================================================
# Faults
# ================================================================
# The block's faults, on the units that the speed grade shares with it.
# Each patch undoes the fix of one design review finding, C2, C4, C1,
# R21, R52 and R53 in turn, and the bench must fail on it with the core clock at
# 6.25 ns. The last one undoes R22, and the structural check on the
# speed grade's netlist must name the state bit that the core reset
# can split.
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
patch = "f160/tests/test_mode_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carrier_state_pair.patch"
fails = "bench"
says  = "are not one update's pair"

[[fault]]
patch = "f160/tests/hold_fabric_reset_clear.patch"
fails = "bench"
says  = "test mode: DUMP_READY not set"

[[fault]]
patch   = "tests/faults/state_codes.patch"
build   = "make synth LEVEL=ttr_monitor_f160"
command = "make reset-structure LEVEL=ttr_monitor_f160"
says    = "FAIL u_ahb_slave.state[1]"

# ================================================================
# Power
# ================================================================
# Feed points as at the block, where the chip's TopMetal2 straps cross
# the speed grade's TopMetal1 supply pins, in
# signoff/ttr_monitor_f160.power.toml (make power-sources).
