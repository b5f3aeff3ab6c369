# ---------------------------------------------------------------
# worst_paths.tcl  Worst path and endpoints of one mode and corner
# ---------------------------------------------------------------

set check   $::env(WORST_CHECK)
set mode    $::env(WORST_MODE)
set corner  $::env(WORST_CORNER)
set listed  10

if {$check ni {setup hold}} {
  puts "FAIL check is $check, not setup or hold"
  exit 1
}
set delay [expr {$check eq "setup" ? "max" : "min"}]

foreach name {WORST_DEF WORST_SPEF WORST_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL $name $::env($name) cannot be read"
    exit 1
  }
}

# ================================================================
# Design
# ================================================================
foreach lef $::env(WORST_LEFS) {
  read_lef $lef
}
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_def $::env(WORST_DEF)

# WORST_SPEF is the extraction of this corner alone. The make target
# passes the sign-off command's own per corner, so that the slacks
# match its report.
#
# The parasitics go in ahead of the constraints, because the port
# budgets count from the mean clock arrival at the registers, which
# needs the wires. They are read again afterwards, because the reduced
# net models taken for that arrival miss the port loads that the
# constraints set later.
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WORST_SPEF)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "worst_paths: $mode $corner $check"
puts "spef: $::env(WORST_SPEF)"

# Annotation
# A SPEF of another layout reads without error, so the drivers left
# without parasitics are counted. Nets without wires, such as ties,
# leave a few. The open outputs of spare cells (spare_*) have no net at
# all and are counted apart.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set nets [llength [get_nets *]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL the parasitic annotation cannot be read"
  exit 1
}
set spare_drivers 0
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string match spare_* $name]} {
    incr spare_drivers
  } else {
    incr unannotated
  }
}
if {$spare_drivers + $unannotated != $listed} {
  puts "FAIL the parasitic annotation lists [expr {$spare_drivers + $unannotated}] drivers, not $listed"
  exit 1
}
puts "unannotated drivers: $unannotated, and $spare_drivers open outputs of spare cells"
if {$unannotated > 0.01 * $nets} {
  puts "FAIL $unannotated of $nets nets have no parasitics from $::env(WORST_SPEF)"
  exit 1
}

# ================================================================
# Worst path
# ================================================================
set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  puts "FAIL $mode $corner $check: no path found"
  exit 1
}
# A later report frees the path ends that a search returned, so what
# is needed of them is copied out first.
set worst [lindex $ends 0]
set end_pin [[$worst path] pin]
set slack [sta::time_sta_ui [$worst slack]]

report_checks -path_delay $delay -to $end_pin -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Summary
# It is read from the same path in the plain format with input pins,
# which gives each clock's network delay on one line.
with_output_to_variable text [list report_checks -path_delay $delay -to $end_pin -format full -fields {input_pins} -digits 4]
set latencies {}
set crpr 0.0
set steps {}
set startpoint ""
set arrived 0
foreach line [split $text \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> name]} {
    set startpoint $name
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
    lappend latencies $value
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
    set crpr $value
  } elseif {[regexp {data arrival time} $line]} {
    set arrived 1
  } elseif {!$arrived && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> value pin master]} {
    lappend steps [list $value $pin $master]
  }
}
if {![llength $steps]} {
  puts "FAIL $mode $corner $check: the worst path report cannot be read"
  exit 1
}

# A logic level is a cell whose input and output both lie on the data
# path, so neither the launching register or SRAM nor the capturing
# one counts. The main cells are the levels with the largest delay.
set cells {}
for {set i 2} {$i < [llength $steps]} {incr i} {
  lassign [lindex $steps $i] value pin master
  set previous [lindex $steps [expr {$i - 1}] 1]
  set instance [file dirname $pin]
  if {$master ni {in out} && $instance ne "." && $instance eq [file dirname $previous]} {
    lappend cells [list $value $instance $master]
  }
}
set levels [llength $cells]
set main {}
foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 2] {
  lassign $cell value instance master
  lappend main [format "%s (%s) %.3f" $instance $master $value]
}

# A port end has no clock latency of its own. Skew is capture less
# launch, so a positive skew helps setup and hurts hold.
set start_port [expr {[lindex $steps 0 2] eq "in"}]
set end_port   [expr {[lindex $steps end 2] eq "out"}]
set launch  [lindex $latencies 0]
set capture [lindex $latencies 1]
if {$start_port} {
  set launch_text "port"
} else {
  set launch_text [format "%.3f ns" $launch]
}
if {$end_port || $capture eq ""} {
  set capture_text "port"
} else {
  set capture_text [format "%.3f ns" $capture]
}
if {$start_port || $end_port || $capture eq ""} {
  set skew_text "n/a"
} else {
  set skew_text [format "%+.3f ns" [expr {$capture - $launch}]]
}

puts ""
puts [format "SUMMARY %s %s %s slack %+.3f ns" $mode $corner $check $slack]
puts "  startpoint       $startpoint"
puts "  endpoint         [get_full_name $end_pin]"
puts "  logic levels     $levels"
puts "  main cells       [join $main {, }]"
puts [format "  clock latency    launch %s, capture %s, skew %s, reconvergence %.3f ns" \
        $launch_text $capture_text $skew_text $crpr]

# ================================================================
# Worst endpoints
# ================================================================
# The unit is the first level of the flat instance name.
set ends [sta::find_timing_paths -path_delay $delay -group_path_count $listed -endpoint_path_count 1 -sort_by_slack]
puts ""
puts "ENDPOINTS $mode $corner $check, $listed worst"
puts [format "  %-8s  %-16s  %s" "slack" "unit" "endpoint"]
foreach end [lrange $ends 0 [expr {$listed - 1}]] {
  set pin [[$end path] pin]
  if {[$pin is_top_level_port]} {
    set unit "port"
  } else {
    set instance [get_full_name [$pin instance]]
    set unit [lindex [split $instance .] 0]
    if {$unit eq $instance} {
      set unit "top"
    }
  }
  puts [format "  %+8.3f  %-16s  %s" [sta::time_sta_ui [$end slack]] $unit [get_full_name $pin]]
}

# ================================================================
# Worst path from given ports
# ================================================================
# WORST_FROM names input ports whose own worst path is reported, such
# as the scan inputs, whose shift hold the layout repairs against its
# budget.
if {[info exists ::env(WORST_FROM)] && $::env(WORST_FROM) ne ""} {
  set pattern $::env(WORST_FROM)
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    puts "FAIL no port matches $pattern"
    exit 1
  }
  set ends [sta::find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
              -sort_by_slack]
  if {![llength $ends]} {
    puts "FAIL $mode $corner $check: no path found from $pattern"
    exit 1
  }
  set worst [lindex $ends 0]
  set end_pin [[$worst path] pin]
  set slack [sta::time_sta_ui [$worst slack]]
  with_output_to_variable text [list report_checks -path_delay $delay -from $ports -to $end_pin -format full]
  regexp {Startpoint: (\S+)} $text -> startpoint
  puts ""
  puts [format "FROM %s %s %s %s slack %+.3f ns" $pattern $mode $corner $check $slack]
  puts "  startpoint       $startpoint"
  puts "  endpoint         [get_full_name $end_pin]"
  puts "  ports            [llength $ports]"
}
exit 0
