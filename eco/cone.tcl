# ---------------------------------------------------------------
# cone.tcl  Copied cones, endpoint moves and dead-gate sweep
# ---------------------------------------------------------------

# The edit file of cone_copy.py calls these procedures. New cells and
# nets are listed in ::eco_cells and ::eco_nets, and every net whose
# pins change is kept in ::touched_nets for the router.

set ::eco_cells    {}
set ::eco_nets     {}
set ::eco_ties     0
set ::touched_nets [dict create]
set ::removed      [dict create]
set ::launch_pins  [dict create]

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc eco_block {} {
  return [ord::get_db_block]
}

proc find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "ECO: instance $name is not in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: net $name is not in the database"
  }
  return $net
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# ================================================================
# Boundary signals
# ================================================================
# A register or macro output: the net on that pin in the database
proc pin_net {instance pin} {
  set net [[find_iterm [find_inst $instance] $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: $instance/$pin is unconnected in the database"
  }
  dict set ::launch_pins "$instance/$pin" 1
  return [$net getName]
}

# An input port: the net after its input buffer where the port feeds
# only a buffer, else the port's own net
proc port_net {port} {
  set bterm [[eco_block] findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "ECO: port $port is not in the database"
  }
  dict set ::launch_pins $port 1
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_buf_} [$master getName]]} {
      return [[[lindex [output_iterms $inst] 0] getNet] getName]
    }
  }
  return [$net getName]
}

# A constant: a new tie cell, placed later beside its load
proc tie_net {value} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin    [expr {$value ? "L_HI" : "L_LO"}]
  set name   "eco_tie_$::eco_ties"
  incr ::eco_ties
  set inst [odb::dbInst_create [eco_block] [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create [eco_block] "eco_net_$name"]
  [find_iterm $inst $pin] connect $net
  lappend ::eco_cells $inst
  lappend ::eco_nets $net
  touch $net
  return [$net getName]
}

# ================================================================
# Cone
# ================================================================
proc cone_net {name source} {
  if {[[eco_block] findNet $name] ne "NULL"} {
    error "ECO: net $name is in the database already"
  }
  set net [odb::dbNet_create [eco_block] $name]
  set ::cone_source($name) $source
  lappend ::eco_nets $net
  touch $net
}

proc cone_cell {name master source connections} {
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create [eco_block] $library_cell $name]
  set ::cone_source($name) $source
  foreach {pin net} $connections {
    set target [find_net $net]
    [find_iterm $inst $pin] connect $target
    touch $target
  }
  lappend ::eco_cells $inst
}

# The endpoint keeps every other connection; only this pin moves.
proc cone_endpoint {instance pin name} {
  set net [find_net $name]
  set iterm [find_iterm [find_inst $instance] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    touch $old
    lappend ::swept_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend ::endpoint_moves [list $instance $pin [expr {$old eq "NULL" ? "" : [$old getName]}] [$net getName]]
}

# ================================================================
# Dead gates
# ================================================================
# A cell is dead once none of its outputs reaches a load other than an
# antenna diode. Dead cells go, with their diodes and the nets left
# without pins, and their input nets are looked at again.
proc is_diode {inst} {
  return [string match "sg13g2_antennanp" [[$inst getMaster] getName]]
}

proc net_has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    if {![is_diode [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc remove_net_if_empty {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched_nets [$net getName]
    dict set ::removed_nets [$net getName] 1
    odb::dbNet_destroy $net
  }
}

proc sweep_dead {nets} {
  set ::removed_nets [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $::removed_nets [$net getName]]} {
      continue
    }
    if {[net_has_load $net]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      set dead 1
      foreach output [output_iterms $inst] {
        set other [$output getNet]
        if {$other ne "NULL" && $other ne "" && [net_has_load $other]} {
          set dead 0
        }
      }
      if {!$dead || [dict exists $::removed [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        puts "ECO: [$inst getName] drives nothing but is kept ([[$inst getMaster] getName])"
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set attached [$iterm getNet]
        if {$attached eq "NULL" || $attached eq "" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend outputs $attached
        } else {
          lappend inputs $attached
        }
      }
      dict set ::removed [$inst getName] [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
      foreach output $outputs {
        foreach iterm [$output getITerms] {
          set diode [$iterm getInst]
          if {[is_diode $diode]} {
            dict set ::removed [$diode getName] [[$diode getMaster] getName]
            odb::dbInst_destroy $diode
          }
        }
        remove_net_if_empty $output
      }
      foreach input $inputs {
        touch $input
        lappend queue $input
      }
    }
  }
  foreach name [dict keys $::removed_nets] {
    dict unset ::touched_nets $name
  }
}

# ================================================================
# Fanout
# ================================================================
# The copied cones come from a netlist that has not been repaired, so a
# net that gains their loads can pass the fanout limit. The new loads
# then move behind buffers of their own, at most max_fanout each, and
# the loads of release 1.1 stay where they are.
set ::fanout_buffers 0

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT" || [is_diode [$iterm getInst]]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc limit_fanout {max_fanout buffer_master} {
  foreach inst $::eco_cells {
    set new([$inst getName]) 1
  }
  set master [[ord::get_db] findMaster $buffer_master]
  foreach name [lsort [dict keys $::touched_nets]] {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads [net_loads $net]
    set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$count <= $max_fanout} {
      continue
    }
    set moved {}
    foreach iterm $loads {
      if {[info exists new([[$iterm getInst] getName])]} {
        lappend moved $iterm
      }
    }
    set groups [expr {([llength $moved] + $max_fanout - 1) / $max_fanout}]
    if {$count - [llength $moved] + $groups > $max_fanout} {
      error "ECO: net $name keeps [expr {$count - [llength $moved]}] loads of release 1.1 and needs $groups buffers"
    }
    for {set group 0} {$group < $groups} {incr group} {
      set buffer_name "eco_fanout_$::fanout_buffers"
      incr ::fanout_buffers
      set buffer [odb::dbInst_create [eco_block] $master $buffer_name]
      set buffered [odb::dbNet_create [eco_block] "eco_net_$buffer_name"]
      [find_iterm $buffer A] connect $net
      [find_iterm $buffer X] connect $buffered
      foreach iterm [lrange $moved [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]] {
        $iterm disconnect
        $iterm connect $buffered
      }
      set ::cone_source($buffer_name) "fanout of $name"
      lappend ::eco_cells $buffer
      lappend ::eco_nets $buffered
      touch $buffered
      puts "ECO: $name had $count loads, $buffer_name drives [llength [net_loads $buffered]] of them"
    }
  }
}
