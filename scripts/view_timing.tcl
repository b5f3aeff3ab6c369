# ---------------------------------------------------------------
# view_timing.tcl  Port slacks of the Liberty view against the layout
# ---------------------------------------------------------------
# Run once on the routed layout (VIEW_DEF) to write its port slacks,
# and once on the Liberty view (VIEW_LIB) as the one instance of a small
# top, which compares its slacks with the layout's. Exit 1 on a port
# whose check is missing on one side or differs by over VIEW_LIMIT_PS.

set slack_file $::env(VIEW_SLACKS)
set limit_ps   $::env(VIEW_LIMIT_PS)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_CELL_LIBS) {
  read_liberty $lib
}

# ================================================================
# Design
# ================================================================
if {[info exists ::env(VIEW_DEF)]} {
  set side layout
  read_def $::env(VIEW_DEF)
} else {
  set side view
  read_liberty $::env(VIEW_LIB)
  set design $::env(VIEW_DESIGN)
  set cell [get_lib_cells $design/$design]

  # Small top with the block as its one instance
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set range ""
    regexp {\[\d+:\d+\]$} [$port bus_name] range
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set top_file [file rootname $slack_file].top.v
  set top [open $top_file w]
  puts $top "module view_top ([join $names {, }]);"
  puts $top [join $declarations "\n"]
  puts $top "  $design block ([join $connections {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $top_file
  link_design view_top
}

# ================================================================
# Constraints
# ================================================================
# Bounds on registers inside the block have no object in the small top,
# where the view holds only port arcs. They are counted and left out.
set left_out 0
if {$side eq "view"} {
  foreach command {set_max_delay set_false_path set_min_delay set_multicycle_path} {
    rename ::$command ::block_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {[catch {::block_COMMAND {*}$args}]} {
        incr ::left_out
      }
    }]
  }
}
read_sdc $::env(VIEW_SDC)
if {$side eq "layout"} {
  read_spef $::env(VIEW_SPEF)
}
puts "view_timing: $side read, $left_out exceptions on inner objects left out"

# ================================================================
# Port slacks
# ================================================================
# Worst setup and hold slack of the paths from each input and to each
# output, in ps; a dash where no path is timed.
proc worst_slack {direction port delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "" || abs($worst) > 1e6} {
    return -
  }
  format %.1f [expr {$worst * 1000.0}]
}

set slacks {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set name [get_full_name $port]
  if {$direction ni {input output} || [llength [get_clocks -quiet $name]]} {
    continue
  }
  dict set slacks $name [list $direction [worst_slack $direction $port max] [worst_slack $direction $port min]]
}

set output [open $slack_file w]
dict for {name values} $slacks {
  puts $output "$name $values"
}
close $output

if {$side eq "layout"} {
  puts "view_timing: [dict size $slacks] ports of the layout written to $slack_file"
  exit 0
}

# ================================================================
# Comparison with the layout
# ================================================================
set layout {}
set input [open $::env(VIEW_LAYOUT_SLACKS)]
foreach line [split [read $input] "\n"] {
  if {[llength $line] == 4} {
    dict set layout [lindex $line 0] [lrange $line 1 end]
  }
}
close $input
if {![dict size $layout]} {
  puts "FAIL no layout slacks in $::env(VIEW_LAYOUT_SLACKS)"
  exit 1
}

# Only ports with a budget are compared. The view holds no arc for a
# port that only a set_max_delay bounds (the core reset and the scan
# pins in functional mode), because the model leaves out exceptions.
set budgeted {}
set input [open $::env(VIEW_SDC)]
foreach line [split [read $input] "\n"] {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> - name]} {
    dict set budgeted $name 1
  }
}
close $input

set failed 0
set compared 0
set unbudgeted {}
puts [format "%-18s %-6s %10s %10s %8s %10s %10s %8s" port dir "setup lay" "setup lib" diff "hold lay" "hold lib" diff]
foreach name [lsort -dictionary [dict keys $layout]] {
  lassign [dict get $layout $name] direction layout_setup layout_hold
  if {![dict exists $budgeted $name]} {
    if {"$layout_setup$layout_hold" ne "--"} {
      lappend unbudgeted $name
    }
    continue
  }
  if {![dict exists $slacks $name]} {
    puts "FAIL $name is missing from the view"
    incr failed
    continue
  }
  lassign [dict get $slacks $name] - view_setup view_hold
  set row [list $name $direction]
  foreach check {setup hold} layout_value [list $layout_setup $layout_hold] view_value [list $view_setup $view_hold] {
    if {$layout_value eq "-" && $view_value eq "-"} {
      lappend row - - -
      continue
    }
    if {$layout_value eq "-" || $view_value eq "-"} {
      puts "FAIL $name $check: $layout_value ps on the layout, $view_value ps on the view"
      incr failed
      lappend row $layout_value $view_value ?
      continue
    }
    set difference [expr {$view_value - $layout_value}]
    lappend row $layout_value $view_value [format %.1f $difference]
    incr compared
    if {abs($difference) > $limit_ps} {
      puts "FAIL $name $check: $view_value ps on the view, $layout_value ps on the layout"
      incr failed
    }
  }
  puts [format "%-18s %-6s %10s %10s %8s %10s %10s %8s" {*}$row]
}

if {[llength $unbudgeted]} {
  puts "not compared, bounded without a budget: [join $unbudgeted {, }]"
}
if {$failed || !$compared} {
  puts "view_timing: $failed of [dict size $layout] ports differ, $compared checks compared"
  exit 1
}
puts "view_timing: $compared checks within $limit_ps ps of the layout"
exit 0
