# ---------------------------------------------------------------
# clock_gating.tcl  Gated and free-running flops of each unit
# ---------------------------------------------------------------

# ================================================================
# Reasons to stay on the free clock
# ================================================================
# A pattern is matched against the register name (see below), and the
# first match gives the reason. A register of fewer than eight flops,
# none of them gated, needs no entry.
set reasons {
  u_sample_in.sample_[iq]        "sample input register, loaded in every core cycle"
  u_sample_in.strobe             "sample strobe copies, loaded in every core cycle"
  u_core_reset_sync.*            "reset synchronizer"
  u_core_reset_fab_sync.*        "reset synchronizer"
  u_fab_reset_core_sync.*        "reset synchronizer"
  u_bridge.u_request_sync.*      "bridge request synchronizer"
  u_bridge.u_acknowledge_sync.*  "bridge acknowledge synchronizer"
  fab_rst_q                      "fabric reset register ahead of its core synchronizer"
}
set small_register 8

# Spare cells are seeded for metal-only changes, with inputs tied and
# outputs open, so their flops have no clock by design. A flop named
# spare_* whose clock pin is tied is counted apart from the units.
# EXPECT_SPARES=1 fails a layout that holds none.
set spare_pattern spare_*
set expect_spares [expr {[info exists ::env(EXPECT_SPARES)] && $::env(EXPECT_SPARES) eq "1"}]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc plain {name} {string map {\\ {}} $name}
proc unit_of {name} {lindex [split $name .] 0}

# ================================================================
# Netlist
# ================================================================
if {[catch {
  foreach lef $::env(GATING_LEFS) {
    read_lef $lef
  }
  read_def $::env(GATING_DEF)
  set block [ord::get_db_block]
} message]} {
  puts "FAIL netlist not read: $message"
  exit 1
}

# ================================================================
# Clock sources
# ================================================================
# A clock net is followed back through buffers, inverters and delay
# cells to a gate output or an input port. Any other driver ends the
# trace and is given as the source.
proc clock_source {net} {
  if {$net eq "NULL"} {
    return {none unconnected}
  }
  set source [list none "undriven net [plain [$net getName]]"]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set source [list gate [plain [$inst getName]]]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    } else {
      set source [list none "[plain [$inst getName]] ($master)"]
    }
  }
  return $source
}

# Port behind a source, through any gates in series
proc clock_port {source} {
  while {[lindex $source 0] eq "gate"} {
    set source [dict get $::gate_sources [lindex $source 1]]
  }
  lindex $source 1
}

# ================================================================
# Flops, gates and memory clock pins
# ================================================================
# The register name is the instance name less its bit index and cell
# suffix, with the generate indices below the unit made [*]. The copies
# of a generate loop then count as one register, so that sixteen 7-bit
# copies do not pass as small registers.
foreach table {gate_sources flops memory_pins tally gate_sinks gated_registers free untraced memory_counts
               used small_flops small_registers} {
  set $table {}
}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [plain [$inst getName]]
  if {[string match sg13g2_slgcp_* [$master getName]]} {
    dict set gate_sources $name [clock_source [[$inst findITerm CLK] getNet]]
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {[string match $spare_pattern $name] && [regexp {\(sg13g2_tie(hi|lo)\)$} [lindex $source 1]]} {
      incr spare_flops
      continue
    }
    regsub {\$.*$} $name {} register
    regsub {\[[0-9]+\]$} $register {} register
    set unit [unit_of $register]
    set path [regsub -all {\[[0-9]+\]} [string range $register [string length $unit] end] {[*]}]
    lappend flops $unit$path $source
  } elseif {[$master isBlock]} {
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend memory_pins "$name/$pin" [clock_source [$iterm getNet]]
      }
    }
  }
}

if {![llength $flops] || ![dict size $gate_sources]} {
  puts "FAIL $::env(GATING_DEF) holds [expr {[llength $flops] / 2}] flops and [dict size $gate_sources] clock gates"
  exit 1
}

# ================================================================
# Gates
# ================================================================
# Flop counts per unit go to tally, keyed by unit and column.
foreach {register source} $flops {
  lassign $source kind from
  if {$kind eq "gate"} {
    dict incr gate_sinks $from
    dict incr tally [list [unit_of $register] gated]
    dict set gated_registers $register 1
  } elseif {$kind eq "port"} {
    dict incr free [list $register $from]
    dict incr tally [list [unit_of $register] free]
  } else {
    dict incr untraced [list $register $from]
  }
}
foreach {pin source} $memory_pins {
  lassign $source kind from
  dict incr memory_counts [list [clock_port $source] [expr {$kind eq "gate" ? "gated" : "free"}]]
  if {$kind eq "gate"} {
    dict incr gate_sinks $from
  } elseif {$kind eq "none"} {
    fail "memory clock pin $pin traced to $from"
  }
}

foreach name [lsort [dict keys $gate_sources]] {
  dict incr tally [list [unit_of $name] gates]
  set sinks [expr {[dict exists $gate_sinks $name] ? [dict get $gate_sinks $name] : 0}]
  puts [format "gate  %-40s %5d  %-8s  sinks" $name $sinks [clock_port [dict get $gate_sources $name]]]
  if {!$sinks} {
    fail "gate $name drives no flop and no memory clock pin"
  }
  if {[lindex [dict get $gate_sources $name] 0] eq "none"} {
    fail "gate $name clocked from [lindex [dict get $gate_sources $name] 1]"
  }
}
foreach key [lsort [dict keys $memory_counts]] {
  puts [format "memory clock pins on %-8s %-5s %3d" {*}$key [dict get $memory_counts $key]]
}
puts "spares: $spare_flops flops excluded ($spare_pattern)"
if {$expect_spares && !$spare_flops} {
  fail "no spare flops ($spare_pattern) with a tied clock, and EXPECT_SPARES is set"
}
puts ""

# ================================================================
# Free registers
# ================================================================
# Small registers are summed per unit to keep the list short.
foreach key [lsort -index 0 [dict keys $free]] {
  lassign $key register port
  set count [dict get $free $key]
  set unit  [unit_of $register]
  set reason ""
  foreach {pattern text} $reasons {
    if {[string match $pattern $register]} {
      set reason $text
      dict set used $pattern 1
      break
    }
  }
  if {$reason eq "" && $count < $small_register && ![dict exists $gated_registers $register]} {
    dict incr small_flops [list $unit $port] $count
    dict incr small_registers [list $unit $port]
    dict incr tally [list $unit excused] $count
  } elseif {$reason ne ""} {
    puts [format "free  %-40s %5d  %-8s  %s" $register $count $port $reason]
    dict incr tally [list $unit excused] $count
  } else {
    puts [format "FAIL  %-40s %5d  %-8s  no reason to stay free" $register $count $port]
    incr failures
  }
}
foreach key [lsort [dict keys $small_flops]] {
  lassign $key unit port
  puts [format "free  %-40s %5d  %-8s  %d registers of fewer than %d flops" "$unit small registers" \
          [dict get $small_flops $key] $port [dict get $small_registers $key] $small_register]
}
foreach key [lsort [dict keys $untraced]] {
  fail "[lindex $key 0]: [dict get $untraced $key] flops clocked from [lindex $key 1]"
}
foreach {pattern text} $reasons {
  if {![dict exists $used $pattern]} {
    fail "stale reason $pattern matches no free flop"
  }
}
puts ""

# ================================================================
# Units and result
# ================================================================
puts [format "%-22s %5s %7s %7s %8s %9s" unit gates gated free excused "no reason"]
set totals {0 0 0 0}
foreach unit [lsort -unique [lmap key [dict keys $tally] {lindex $key 0}]] {
  set row [lmap column {gates gated free excused} {
    expr {[dict exists $tally [list $unit $column]] ? [dict get $tally [list $unit $column]] : 0}
  }]
  puts [format "%-22s %5d %7d %7d %8d %9d" $unit {*}$row [expr {[lindex $row 2] - [lindex $row 3]}]]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
lassign $totals gates gated_flops free_flops excused_flops
puts [format "%-22s %5d %7d %7d %8d %9d" total {*}$totals [expr {$free_flops - $excused_flops}]]
puts ""

puts [format "clock gating: %d of %d flops behind %d gates, %d free without a reason" \
        $gated_flops [expr {$gated_flops + $free_flops}] $gates [expr {$free_flops - $excused_flops}]]
if {$failures} {
  puts "clock gating: $failures failures"
  exit 1
}
exit 0
