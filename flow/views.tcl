# ---------------------------------------------------------------
# views.tcl  Timing and abstract views of the routed block
# ---------------------------------------------------------------
# One session per corner: with two corners loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the chip level.
# The constraints carry no driving cell, which write_timing_model would
# otherwise count into every arc.

set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views   $::env(VIEWS_DIR)
set design  $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# The model holds the tree's own latency, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/${design}_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $results/6_final.spef $views/$design.spef
}
