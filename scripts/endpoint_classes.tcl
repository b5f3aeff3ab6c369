# ---------------------------------------------------------------
# endpoint_classes.tcl  Failing setup endpoints of a layout stage
# ---------------------------------------------------------------
# Reads a stage's database at the slow corner with the placement's
# wire estimate and writes one full path for each setup endpoint under
# ENDPOINT_SLACK_BELOW, with the clock network expanded, for
# endpoint_classes.py to sort by unit.

foreach name {ENDPOINT_ODB ENDPOINT_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL $name $::env($name) cannot be read"
    exit 1
  }
}

foreach lib $::env(ENDPOINT_LIBS) {
  read_liberty $lib
}
read_db $::env(ENDPOINT_ODB)
source $::env(ENDPOINT_RC)

# After the tree the constraints are read as the flow reads them then,
# with propagated clocks and port budgets from the mean arrival.
if {$::env(ENDPOINT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(ENDPOINT_SDC)
if {$::env(ENDPOINT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(ENDPOINT_SLACK_BELOW) -format full_clock_expanded -fields {input_pin} \
  -digits 3 > $::env(ENDPOINT_REPORT)
