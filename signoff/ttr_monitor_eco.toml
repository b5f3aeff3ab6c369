# ---------------------------------------------------------------
# ttr_monitor_eco.toml  Sign-off configuration of release 1.2's ECO
# ---------------------------------------------------------------

include = ["signoff/ttr_monitor_eco.limits.toml", "signoff/ttr_monitor.power.toml",
           "signoff/ttr_monitor.common.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/ttr_monitor.v"
def   = "build/eco/layout/ttr_monitor_eco.def"
gds   = "build/eco/layout/ttr_monitor_eco.gds"

# ================================================================
# Frozen layout
# ================================================================
# Release 1.1's final layout, rebuilt by make final from the frozen
# RTL and flow. The function and the cells change, so the netlist,
# the logic and the base layers are not kept.
[frozen]
start  = "build/flow/results/ihp-sg13g2/ttr_monitor/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "fillers under the new cone and spare cells are removed, and the gaps filled again"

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
