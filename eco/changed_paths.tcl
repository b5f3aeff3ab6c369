# ---------------------------------------------------------------
# changed_paths.tcl  Slack through the touched nets, one corner
# ---------------------------------------------------------------

# Writes one line for each touched net and changed endpoint with the
# worst setup and hold slack of the paths through or to it, in one
# mode at one corner. A name that the layout lacks is written as
# absent, and one without a timed path as untimed.

set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)

foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_NETS PATHS_ENDPOINTS} {
  if {![file readable $::env($name)]} {
    puts "FAIL $name $::env($name) cannot be read"
    exit 1
  }
}

foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)

# Parasitics before and after the constraints, as for the worst paths
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return untimed
  }
  return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc read_list {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $file
  return $names
}

set out [open $::env(PATHS_REPORT) w]
puts $out "# $mode $corner [file tail $::env(PATHS_DEF)] [file tail $::env(PATHS_SPEF)]"

# Paths through each touched net, from its driver
foreach name [read_list $::env(PATHS_NETS)] {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts $out "net $name absent absent"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    puts $out "net $name untimed untimed"
    continue
  }
  puts $out "net $name [worst max -through $drivers] [worst min -through $drivers]"
}

# Paths to each changed endpoint
foreach line [read_list $::env(PATHS_ENDPOINTS)] {
  lassign $line inst pin
  set endpoint [get_pins -quiet "$inst/$pin"]
  if {![llength $endpoint]} {
    puts $out "end $inst/$pin absent absent"
    continue
  }
  puts $out "end $inst/$pin [worst max -to $endpoint] [worst min -to $endpoint]"
}
close $out
puts "changed_paths: $mode $corner written"
