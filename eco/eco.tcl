# ---------------------------------------------------------------
# eco.tcl  Release 1.2 logic change on the routed database
# ---------------------------------------------------------------

set eco_dir    [file dirname [file normalize [info script]]]
set out        $::env(ECO_OUT_DIR)
set start_odb  $::env(ECO_START_ODB)
set start_sdc  $::env(ECO_START_SDC)
set edits      $::env(ECO_EDITS)
set results    $::env(ECO_RESULTS_DIR)

set route_threads 8
set other_threads 4
set_thread_count $other_threads

proc step {name} {
  set now [clock milliseconds]
  if {[info exists ::step_name]} {
    puts [format "ECO step %-18s %8.1f s" $::step_name [expr {($now - $::step_start) / 1000.0}]]
    lappend ::step_times $::step_name [expr {($now - $::step_start) / 1000.0}]
  }
  set ::step_name  $name
  set ::step_start $now
}

# ================================================================
# Design
# ================================================================
step load
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $start_odb
read_sdc $start_sdc
source $::env(ECO_RC_TCL)
source $::env(ECO_ROUTE_LAYERS_TCL)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set block [ord::get_db_block]
set units [$block getDefUnits]

# Start state of every cell, to restore the placement status after
# legalisation and to prove that none of them moved
foreach inst [$block getInsts] {
  set start_state([$inst getName]) [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}

# ================================================================
# Cones
# ================================================================
step cones
global_route -start_incremental
source $eco_dir/cone.tcl
source $eco_dir/place.tcl
set ::swept_nets {}
set ::endpoint_moves {}
source $edits
sweep_dead $::swept_nets

# Fanout limit of the constraints and the kit
limit_fanout 8 sg13g2_buf_2

set report [open $out/cone_edits.rpt w]
puts $report "endpoint moves (instance pin old_net new_net)"
foreach move $::endpoint_moves {
  puts $report "  $move"
}
puts $report "cells added   [llength $::eco_cells]"
puts $report "nets added    [llength $::eco_nets]"
puts $report "fanout buffers $::fanout_buffers"
puts $report "cells removed [dict size $::removed]"
dict for {name master} $::removed {
  puts $report "  $name $master"
}
close $report
set launches [open $out/launches.txt w]
puts $launches [join [dict keys $::launch_pins] \n]
close $launches

# ================================================================
# Placement
# ================================================================
step place
build_site_map
set new_net_names [dict create]
foreach net $::eco_nets {
  dict set new_net_names [$net getName] 1
}
set cone_place [open $out/cone_cells.csv w]
puts $cone_place "instance,cell,source,x_um,y_um,wanted_x_um,wanted_y_um"
foreach {inst x y} [wanted_positions $::eco_cells $new_net_names] {
  lassign [place_on_free_sites $inst $x $y] px py
  set name [$inst getName]
  set source [expr {[info exists ::cone_source($name)] ? $::cone_source($name) : ""}]
  puts $cone_place [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $name [[$inst getMaster] getName] $source \
    [expr {double($px) / $units}] [expr {double($py) / $units}] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $cone_place

# A layout whose flow placed the spare groups keeps them.
step spares
set ::spare_instances {}
if {[$block findInst spare_0_flop] eq "NULL"} {
  source $eco_dir/spares.tcl
  set groups [add_spare_groups $spare_columns $spare_rows $spare_cells $out/spares.csv]
  puts "ECO: $groups spare groups, [llength $::spare_instances] cells"
}

# Every start cell is locked while the placer legalises the new ones.
step legalise
foreach inst [$block getInsts] {
  if {[info exists start_state([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_state($name)]} {
    $inst setPlacementStatus [lindex $start_state($name) 0]
  }
}
check_placement -verbose

# The gaps left by the new cells and the swept ones are filled again.
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
set fillers_added 0
foreach inst [$block getInsts] {
  if {[string match eco_fill_* [$inst getName]]} {
    incr fillers_added
  }
}
global_connect

# ================================================================
# Routing
# ================================================================
# Nets whose pins changed lose their wires, so the router takes them
# anew. Wires of removed nets went with the nets.
step global_route
foreach inst $::spare_instances {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$iterm getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
set touched [open $out/touched_nets.txt w]
puts $touched [join [lsort [dict keys $::touched_nets]] \n]
close $touched
set destroyed 0
foreach name [dict keys $::touched_nets] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $::touched_nets] nets touched, wires destroyed on $destroyed"
global_route -end_incremental -verbose

step detailed_route
set_thread_count $route_threads
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $other_threads

step antennas
set antenna_rounds 0
while {[set antennas [check_antennas -report_file $out/antenna_$antenna_rounds.rpt]] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas sg13g2_antennanp
  global_connect
  set_thread_count $route_threads
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
  set_thread_count $other_threads
}
puts "ECO: antenna violations $antennas after $antenna_rounds repair rounds"
if {$antennas > 0} {
  error "ECO: $antennas antenna violations left"
}

# The router writes its report of what is left, empty when clean.
if {[file size $out/route_drc.rpt] > 0} {
  error "ECO: the router left violations, see $out/route_drc.rpt"
}

# ================================================================
# Start cells
# ================================================================
# Every start cell that is still there stands where it stood. The only
# ones gone are the swept gates and the fillers under new cells.
step compare
set moved 0
set gone 0
foreach name [array names start_state] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    incr gone
    continue
  }
  if {[lrange $start_state($name) 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]] ||
      [lindex $start_state($name) 0] ne [$inst getPlacementStatus]} {
    puts "ECO: start cell $name moved"
    incr moved
  }
}
set report [open $out/placement.rpt w]
puts $report "start cells                    [array size start_state]"
puts $report "start cells moved              $moved"
puts $report "start cells removed            $gone"
puts $report "  swept gates and their diodes [dict size $::removed]"
puts $report "  fillers under new cells      $::fillers_removed"
puts $report "fillers added in gaps          $fillers_added"
close $report
if {$moved || $gone != [dict size $::removed] + $::fillers_removed} {
  error "ECO: $moved start cells moved and $gone removed"
}

# ================================================================
# Results
# ================================================================
step write
file mkdir $results
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
step done
set report [open $out/step_times.rpt w]
foreach {name seconds} $::step_times {
  puts $report [format "%-18s %8.1f" $name $seconds]
}
close $report
