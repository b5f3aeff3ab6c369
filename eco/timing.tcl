# ---------------------------------------------------------------
# timing.tcl  Slack of the changed paths, one mode and corner
# ---------------------------------------------------------------

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)

# The parasitics go in ahead of the constraints, whose port budgets
# need the clock arrival, and again after them for the port loads.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ================================================================
# Pins
# ================================================================
# Endpoints of the changed cones, and the launching pins and ports
# whose nets took new loads
set endpoints {}
set file [open $::env(TIMING_ENDPOINTS)]
foreach line [split [read $file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend endpoints [get_pins "[lindex $line 0]/[lindex $line 1]"]
  }
}
close $file
set launches {}
set file [open $::env(TIMING_LAUNCHES)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    set pin [get_pins -quiet $line]
    if {[llength $pin]} {
      lappend launches $pin
    } else {
      lappend launches [get_ports $line]
    }
  }
}
close $file

# ================================================================
# Slack
# ================================================================
set out [open $report w]
puts $out "mode $mode corner $corner spef [file tail $::env(TIMING_SPEF)]"
puts $out [format "%-8s %-6s %-52s %10s" check group pin slack_ns]
set worst_overall [dict create]
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $out [format "%-8s %-6s %-52s %10s" $check end $name untimed]
      continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts $out [format "%-8s %-6s %-52s %10.3f" $check end $name $slack]
    if {![dict exists $worst_overall $check] || $slack < [dict get $worst_overall $check]} {
      dict set worst_overall $check $slack
    }
  }
  set paths [find_timing_paths -path_delay $delay -from $launches -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set worst [lindex $paths 0]
    set slack [sta::time_sta_ui [$worst slack]]
    puts $out [format "%-8s %-6s %-52s %10.3f" $check launch [get_full_name [[$worst path] pin]] $slack]
    if {$slack < [dict get $worst_overall $check]} {
      dict set worst_overall $check $slack
    }
  }
}
dict for {check slack} $worst_overall {
  puts $out [format "worst %-6s %.3f" $check $slack]
}
close $out

foreach check {max min} {
  report_checks -path_delay $check -to $endpoints -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
