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
# Drop-in view
# ================================================================
# Revision 2 replaces release 1.3 in the chip by the same abstract
# view, release 1.2's.
[[rebuilt]]
committed = "views/ttr_monitor.lef"
built     = "build/flow_eco/views/ttr_monitor.footprint.lef"

# ================================================================
# Power
# ================================================================
# Revision 2 is laid out afresh with the block's flow, and keeps
# release 1.3's goal for the block's power on the workload.
[[goal]]
figure = "power_mw"
max    = 16.1

# ================================================================
# Faults
# ================================================================
# The fault reverts only revision 2's FIFO rule (R46, R49) in the
# patched copy, with the ID left at 0x02, and the directed check of the
# backpressure run must catch it. The block's faults undo the shared
# units' fixes at the block.
[[fault]]
patch = "tests/faults/eco_fifo_rule.patch"
fails = "bench"
says  = "FAIL stream full-and-take"
