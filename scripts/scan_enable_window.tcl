# ---------------------------------------------------------------
# scan_enable_window.tcl  Window of the scan enable before a capture
# ---------------------------------------------------------------

# scan_en is held in every sign-off mode, so its fall between the last
# shift edge and a capture is timed here on the routed layout: test
# mode's constraints with scan_en free and changing at a clock edge at
# the block's clock pin. The setup slack S of a clock's scan selects
# gives the lead that the fall needs before that clock's capture edge
# (period less S), and the hold slack H the delay after the last shift
# edge that it needs (-H, or none).

set corner $::env(WINDOW_CORNER)
set check  $::env(WINDOW_CHECK)
if {$check ni {setup hold}} {
  puts "FAIL check is $check, not setup or hold"
  exit 1
}
set delay [expr {$check eq "setup" ? "max" : "min"}]

foreach name {WINDOW_DEF WINDOW_SPEF WINDOW_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL $name $::env($name) cannot be read"
    exit 1
  }
}

# ================================================================
# Design
# ================================================================
foreach lef $::env(WINDOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(WINDOW_LIBS) {
  read_liberty $lib
}
read_def $::env(WINDOW_DEF)

# The parasitics go in ahead of the constraints, whose port budgets
# need the wires, and again afterwards for the port loads.
read_spef $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WINDOW_SPEF)
set sta_gated_clock_checks_enabled 1

# scan_en free, changing at each clock's edge at the block's pin
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_input_delay 0.0 -clock [get_clocks core_clk] $scan_enable
set_input_delay 0.0 -clock [get_clocks fab_clk] -add_delay $scan_enable

puts "scan_enable_window: $corner $check"
puts "spef: $::env(WINDOW_SPEF)"

# ================================================================
# Window of each clock
# ================================================================
set found 0
foreach clock {core_clk fab_clk} {
  set period [get_property [get_clocks $clock] period]
  set ends [sta::find_timing_paths -from [get_clocks $clock] -through $scan_enable -to [get_clocks $clock] \
              -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "FAIL $clock: no $check path from scan_en"
    continue
  }
  set worst  [lindex $ends 0]
  set slack  [sta::time_sta_ui [$worst slack]]
  set end_pin [get_full_name [[$worst path] pin]]
  set count  [llength [sta::find_timing_paths -from [get_clocks $clock] -through $scan_enable -to [get_clocks $clock] \
                         -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]]
  incr found
  if {$check eq "setup"} {
    puts [format "WINDOW %s %s: scan_en falls at least %.3f ns before the capture edge (period %.2f ns, slack %.3f ns at %s, %d scan selects)" \
            $clock $corner [expr {$period - $slack}] $period $slack $end_pin $count]
  } else {
    puts [format "WINDOW %s %s: scan_en falls at least %.3f ns after the last shift edge (slack %.3f ns at %s, %d scan selects)" \
            $clock $corner [expr {$slack < 0.0 ? -$slack : 0.0}] $slack $end_pin $count]
  }
}
if {$found != 2} {
  exit 1
}
exit 0
