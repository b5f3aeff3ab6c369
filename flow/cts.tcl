# ---------------------------------------------------------------
# cts.tcl  Timing repair once the clock tree is built
# ---------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the constraints are
# read again before repair.

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Insertion delay
# The latest latency at any sink of each clock, SRAM clock pins
# included, at the slow corner.
report_clock_latency -scenes slow
report_clock_skew -setup
