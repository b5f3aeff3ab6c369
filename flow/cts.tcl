# ---------------------------------------------------------------
# cts.tcl  SRAM clock branch and timing repair after the tree
# ---------------------------------------------------------------

# ================================================================
# SRAM clock branch
# ================================================================
# A root buffer beside the core_clk pin drives sram_clock, and the tree
# builder makes that net a short tree of its own. The SRAM clock pins
# then arrive about 0.9 ns ahead of the registers, which carry the
# tree's full latency through their clock gates. The lead covers most
# of the SRAMs' input hold, and hold repair the rest.
set block    [ord::get_db_block]
set port_net [$block findNet core_clk]
set sram_net [$block findNet sram_clock]
set pin_box  [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core     [$block getCoreArea]

set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root]
$root setLocation [$core xMin] [$pin_box yMin]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
[$root findITerm X] connect $sram_net
global_connect

clock_tree_synthesis -clk_nets sram_clock {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
detailed_placement

# ================================================================
# Repair
# ================================================================
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the constraints are
# read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Insertion delay
# The latest latency at any sink of each clock, SRAM clock pins
# included, at the slow corner.
report_clock_latency -scenes slow
report_clock_skew -setup
