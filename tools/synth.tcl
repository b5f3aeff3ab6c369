# ---------------------------------------------------------------
# synth.tcl  Synthesis of the block to a flat netlist
# ---------------------------------------------------------------
# Inputs come from the environment, set by tools/flow.mk.

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set report   $::env(SYNTH_REPORT)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Cells left to the layout steps
# Scan flops are swapped in after the floorplan, the lockup latch is placed
# by the scan stitch and delay cells belong to hold repair.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers as written
# Every register of the source keeps its cell and its polarity, so that the
# register-level checks of sign-off and equivalence can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)
link_design $top

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Build and write
synthesize
write_verilog -noattr $netlist

report_results
report_cell_usage > $report
report_design_area >> $report
report_results >> $report
report_checks -path_count 5 >> $report
