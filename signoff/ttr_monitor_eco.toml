# ---------------------------------------------------------------
# ttr_monitor_eco.toml  Sign-off configuration of revision 2
# ---------------------------------------------------------------

include = ["signoff/ttr_monitor_eco.limits.toml", "signoff/ttr_monitor.power.toml",
           "signoff/ttr_monitor.common.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/flow_eco/results/ihp-sg13g2/ttr_monitor/base/1_2_yosys.v"
def   = "build/flow_eco/results/ihp-sg13g2/ttr_monitor/base/6_final.def"
gds   = "build/flow_eco/results/ihp-sg13g2/ttr_monitor/base/6_final.gds"

# ================================================================
# Modes
# ================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ttr_monitor.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttr_monitor.shift.sdc"]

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
# Revision 2 replaces release 1.3 in the chip by the same abstract
# view, release 1.2's.
[[rebuilt]]
committed = "views/ttr_monitor.lef"
built     = "build/flow_eco/views/ttr_monitor.footprint.lef"

# ================================================================
# Frozen layout
# ================================================================
# Release 1.3's final layout, rebuilt by make final at the block from
# the frozen RTL and flow (md5 8f7dc30b). Revision 2 changes only
# connections, on spare cells, and routes the touched nets on Metal1 to
# Metal3, so every layer from Via3 up is kept with the cells.
[frozen]
start  = "build/flow/results/ihp-sg13g2/ttr_monitor/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: the chip keeps release 1.3's base masks and every mask from Via3 up, with the power grid on Metal5 and TopMetal1"

# The change joins spare cells that release 1.3 placed, so no cell is
# added, removed, moved or resized. The touched nets are the nets of
# the spare pins that the change joins or frees and the nets whose
# loads move, 21 in all (eco/revision2_change.tcl), and no other net is
# routed again.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 21
max    = 21

# ================================================================
# Faults
# ================================================================
# The block's faults, each undoing the fix of one design review finding
# in the patched copy, and the one that reverts only revision 2's FIFO
# rule (R46, R49), with the ID left at 0x02, which the directed check of
# the backpressure run must catch.
[[fault]]
patch = "tests/faults/eco_fifo_rule.patch"
fails = "bench"
says  = "FAIL stream full-and-take"
