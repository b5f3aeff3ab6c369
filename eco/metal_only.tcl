# ---------------------------------------------------------------
# metal_only.tcl  Metal-only change on spare cells
# ---------------------------------------------------------------

# Reads the routed DEF, joins spare cells as the change file says,
# routes only the touched nets with every other wire held, and writes
# two DEFs: the patched design with the touched nets open, and the
# scratch design whose touched nets carry the new wiring. No instance
# is added, removed, moved or resized, or the run stops.

set out        $::env(ECO_OUT_DIR)
set start_def  $::env(ECO_START_DEF)
set change     $::env(ECO_CHANGE)
set lefs       $::env(ECO_LEFS)
set layer_low  $::env(ECO_LAYER_LOW)
set layer_high $::env(ECO_LAYER_HIGH)
set threads    $::env(ECO_THREADS)

set_thread_count $threads

# ================================================================
# Start
# ================================================================
foreach lef $lefs {
  read_lef $lef
}
read_def $start_def

set block [ord::get_db_block]
set units [$block getDefUnits]

foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_count [array size start_cell]

# ================================================================
# Change file
# ================================================================
set ::changes {}

proc change {name cells moves} {
  lappend ::changes [list $name $cells $moves]
}

source $change

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: net $name does not exist"
  }
  return $net
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "ECO: instance $name does not exist"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every signal input of a spare still sits on its group's tie net.
proc spare_is_free {group role} {
  set inst [[ord::get_db_block] findInst spare_${group}_$role]
  if {$inst eq "NULL" || $inst eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || $net eq "" || [$net getName] ne "spare_${group}_tie_lo"} {
        return 0
      }
    } elseif {$net ne "NULL" && $net ne ""} {
      return 0
    }
  }
  return 1
}

# ================================================================
# Group choice
# ================================================================
# A change's cost at a group is the Manhattan distance from the group
# to every driver of the nets that its cells read and every load pin
# that moves to its nets. Nets that the change itself creates are left
# out, since their ends are the group.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tielo$} [$inst getName] -> group]} {
    lappend groups $group
  }
}
set groups [lsort -integer $groups]

set choice [open $out/groups.rpt w]
puts $choice "change        group  cost_um  next groups (cost_um)"
set chosen {}
foreach entry $::changes {
  lassign $entry name cells moves
  set created {}
  foreach {role pin net inputs} $cells {
    lappend created $net
  }
  set points {}
  foreach {role pin net inputs} $cells {
    foreach {input_pin input_net} $inputs {
      if {$input_net in $created} {
        continue
      }
      foreach iterm [[net_of $input_net] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
  }
  foreach {net pins} $moves {
    foreach {inst_name pin} $pins {
      lappend points [centre [inst_of $inst_name]]
    }
  }
  set costs {}
  foreach group $groups {
    set free 1
    foreach {role pin net inputs} $cells {
      if {![spare_is_free $group $role] || "$group $role" in $chosen} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [centre [inst_of spare_${group}_tielo]] gx gy
    set cost 0
    foreach point $points {
      lassign $point x y
      incr cost [expr {abs($x - $gx) + abs($y - $gy)}]
    }
    lappend costs [list $group $cost]
  }
  set costs [lsort -integer -index 1 $costs]
  if {[llength $costs] == 0} {
    error "ECO: no spare group has the cells of change $name free"
  }
  set group [lindex $costs 0 0]
  set others {}
  foreach item [lrange $costs 1 3] {
    lappend others [format "%d (%.0f)" [lindex $item 0] [expr {double([lindex $item 1]) / $units}]]
  }
  puts $choice [format "%-13s %5d  %7.0f  %s" $name $group [expr {double([lindex $costs 0 1]) / $units}] [join $others ", "]]
  dict set group_of $name $group
  foreach {role pin net inputs} $cells {
    lappend chosen "$group $role"
  }
}
close $choice

# ================================================================
# Connections
# ================================================================
set touched [dict create]
set report [open $out/connections.rpt w]
puts $report "change instance pin old_net new_net"

proc touch {net} {
  upvar touched touched
  dict set touched [$net getName] 1
}

foreach entry $::changes {
  lassign $entry name cells moves
  set group [dict get $group_of $name]
  set tie [net_of spare_${group}_tie_lo]
  touch $tie
  foreach {role pin net inputs} $cells {
    set inst [inst_of spare_${group}_$role]
    if {[$block findNet $net] ne "NULL"} {
      error "ECO: net $net exists already"
    }
    set new_net [odb::dbNet_create $block $net]
    [$inst findITerm $pin] connect $new_net
    touch $new_net
    puts $report "$name [$inst getName] $pin - $net"
    foreach {input_pin input_net} $inputs {
      set iterm [$inst findITerm $input_pin]
      if {[[$iterm getNet] getName] ne [$tie getName]} {
        error "ECO: [$inst getName]/$input_pin is not on its tie net"
      }
      $iterm disconnect
      $iterm connect [net_of $input_net]
      touch [net_of $input_net]
      puts $report "$name [$inst getName] $input_pin [$tie getName] $input_net"
    }
    if {[llength [$inst getITerms]] - 2 != [llength $inputs] / 2 + 1} {
      error "ECO: [$inst getName] has pins that the change leaves on its tie net"
    }
  }
  foreach {net pins} $moves {
    foreach {inst_name pin} $pins {
      set iterm [[inst_of $inst_name] findITerm $pin]
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect [net_of $net]
      touch $old_net
      puts $report "$name $inst_name $pin [$old_net getName] $net"
    }
  }
}
close $report

# ================================================================
# Cells
# ================================================================
# The same instances, masters, places and orientations as at the
# start: the base layers do not change.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    puts "ECO: instance $name was added"
    incr changed
  } elseif {$start_cell($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "ECO: instance $name changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != $start_count} {
  error "ECO: $changed instances added or changed, [llength [$block getInsts]] instances against $start_count"
}

# ================================================================
# Open design
# ================================================================
set names [lsort [dict keys $touched]]
set list [open $out/touched_nets.txt w]
puts $list [join $names \n]
close $list
foreach name $names {
  set wire [[net_of $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
write_def $out/open.def
puts "ECO: [llength $names] touched nets"

# ================================================================
# Scratch design
# ================================================================
# Every other net keeps its wiring as special wires, which neither
# router takes up. The shapes go in unchanged, and are removed again
# before the scratch design is written, since a DEF cannot hold the
# router's narrow patches as special wires.
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "ECO: [llength $held] nets held as special wiring"

set_routing_layers -signal $layer_low-$layer_high
global_route -verbose
detailed_route -bottom_routing_layer $layer_low -top_routing_layer $layer_high \
  -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

set antennas [check_antennas -report_file $out/antenna.rpt]
puts "ECO: antenna violations $antennas"

foreach net $held {
  $net destroySWires
  $net clearSpecial
}
write_def $out/scratch.def

# ================================================================
# Results
# ================================================================
# The router's report of what it left is empty when clean.
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt] > 0} {
  error "ECO: the router left violations, see $out/route_drc.rpt"
}
if {$antennas > 0} {
  error "ECO: $antennas antenna violations on the new wiring, see $out/antenna.rpt"
}
