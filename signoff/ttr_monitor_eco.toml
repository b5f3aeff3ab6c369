# ---------------------------------------------------------------
# ttr_monitor_eco.toml  Sign-off configuration of release 1.2's ECO
# ---------------------------------------------------------------

include = ["signoff/ttr_monitor_eco.limits.toml", "signoff/ttr_monitor.power.toml",
           "signoff/ttr_monitor.common.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/ttr_monitor.v"
def   = "build/eco/flow/results/ihp-sg13g2/ttr_monitor/eco/6_final.def"
gds   = "build/eco/flow/results/ihp-sg13g2/ttr_monitor/eco/6_final.gds"

# ================================================================
# Frozen layout
# ================================================================
# Release 1.1's final layout, rebuilt by make final from the frozen
# RTL and flow. The function and the cells change, so the netlist,
# the logic and the base layers are not kept.
[frozen]
start  = "build/flow/results/ihp-sg13g2/ttr_monitor/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop",
          "_75966_", "_76265_", "_39319_", "_76254_", "_75965_", "_74107_",
          "_39318_", "_39317_", "_39320_", "_76253_", "_74106_", "_40972_",
          "_40980_", "_40979_", "_39696_", "_39695_", "_39689_", "_39694_"]
reason = "the spare groups add one flop each, with a tied clock, to the clock tree's sinks (spare_*_flop); the named gates drove only the replaced cones and are swept"

# The ECO's own bounds. No start cell moves or changes size, since the
# ECO only copies cones beside it. The 18 removed cells are the gates
# that fed only the replaced cones. The added cells are the 42 cells of
# the copied cones, 2 buffers that keep the new loads within the fanout
# limit, and the 1,053 spare gates and tie cells of 117 groups (their
# flops stand under except above). The router also moves neighbouring
# wires and clock trunks, so the bound on rerouted nets is the count of
# the measured ECO run, 606, with 14 to spare.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 18

[[goal]]
figure = "cells_added"
max    = 1097

[[goal]]
figure = "nets_rerouted"
max    = 620

# ================================================================
# Scan
# ================================================================
# Only scan_en is held, because the test-mode fix acts where test_mode
# is 1, and the comparison must see it.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; scan outputs are tied low in the RTL"

# ================================================================
# Faults
# ================================================================
# Each undoes one fix of release 1.2 in the patched copy. The bench must
# fail on the test-mode view of the core reset (R21), and the structural
# check on release 1.1's state codes and shared response decode (R22).
[[fault]]
patch = "tests/faults/eco_test_mode_reset.patch"
fails = "bench"

[[fault]]
patch   = "tests/faults/eco_state_codes.patch"
build   = "make eco-netlist"
command = "make reset-structure"
says    = "FAIL u_ahb_slave.state[1]"
