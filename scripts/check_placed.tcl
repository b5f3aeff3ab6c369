# ---------------------------------------------------------------
# check_placed.tcl  Placed layout against floorplan and scan targets
# ---------------------------------------------------------------
# Exit 1 on a fault that stops the flow (unconstrained endpoint,
# unmatched constraint, illegal macro, unconnected supply, a check that
# can't run), 3 when only floorplan or scan targets are missed. Given
# CHECK_ABSTRACT, it checks the pins, obstructions and layers of the
# abstract LEF instead, where every miss is a fault.

set faults 0
set misses 0

proc fault {message} {
  puts "FAULT  $message"
  incr ::faults
}

proc miss {message} {
  puts "MISS   $message"
  incr ::misses
}

proc pass {message} {
  puts "ok     $message"
}

# Spare cells are seeded for metal-only changes, with inputs tied and
# outputs open, so their flops have no clock and are on no scan chain by
# design. Flops named spare_* are left out of both checks and counted
# apart. EXPECT_SPARES=1 makes a count of 0 a fault.
set spare_pattern spare_*
set expect_spares [expr {[info exists ::env(EXPECT_SPARES)] && $::env(EXPECT_SPARES) eq "1"}]

proc count_spares {count what} {
  if {!$count && $::expect_spares} {
    fault "spares: 0 flops excluded $what ($::spare_pattern), and EXPECT_SPARES is set"
  } else {
    pass "spares: $count flops excluded $what ($::spare_pattern)"
  }
}

proc finish {} {
  puts "check_placed: $::faults faults, $::misses targets missed"
  if {$::faults} {
    exit 1
  }
  if {$::misses} {
    exit 3
  }
  exit 0
}

# ================================================================
# Pin edges and layers
# ================================================================
set sides {
  core_clk west  core_rst_n west  dc_* west
  dec_* east  irq east
  fab_clk north  fab_rst_n north  ahb_* north
  scan_* south  test_mode south
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc expected_side {name} {
  foreach {pattern side} $::sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

# Edge of the outline {x0 y0 x1 y1} that a pin box touches
proc edge_of {box outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline left bottom right top
  if {$y1 >= $top} {
    return north
  } elseif {$y0 <= $bottom} {
    return south
  } elseif {$x0 <= $left} {
    return west
  } elseif {$x1 >= $right} {
    return east
  }
  return inside
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# ================================================================
# Abstract view
# ================================================================
if {[info exists ::env(CHECK_ABSTRACT)]} {
  read_lef $::env(CHECK_ABSTRACT)
  set tech [[ord::get_db] getTech]
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks $master
      }
    }
  }
  if {[llength $blocks] != 1} {
    fault "[llength $blocks] blocks in $::env(CHECK_ABSTRACT), one expected"
    finish
  }
  set master [lindex $blocks 0]
  set outline [list 0 0 [$master getWidth] [$master getHeight]]

  # Pins on their edges and layers
  set wrong 0
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$type in {POWER GROUND}} {
          dict set supply_layers $type $layer 1
          continue
        }
        set side [edge_of [corners $box] $outline]
        if {$side ne [expected_side $name]} {
          fault "pin $name on the $side edge, [expected_side $name] expected"
          incr wrong
        }
        if {$layer ni $signal_layers} {
          fault "pin $name on $layer"
          incr wrong
        }
      }
    }
  }
  if {!$wrong} {
    pass "abstract: every signal pin on its edge and on Metal1 to Metal5"
  }
  foreach type {POWER GROUND} {
    set layers [expr {[dict exists $supply_layers $type] ? [dict keys [dict get $supply_layers $type]] : {}}]
    if {$layers ne "TopMetal1"} {
      fault "abstract: [string tolower $type] pins on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}], TopMetal1 expected"
    } else {
      pass "abstract: [string tolower $type] pins on TopMetal1"
    }
  }

  # Obstructions over every routing layer that the block uses. A grid of
  # points over the outline must each lie in an obstruction.
  set lowest  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [corners $box]
  }
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} {
      continue
    }
    set name [$layer getName]
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set open 0
    for {set i 0} {$i <= 40} {incr i} {
      for {set j 0} {$j <= 40} {incr j} {
        set x [expr {[$master getWidth] * $i / 40}]
        set y [expr {[$master getHeight] * $j / 40}]
        set covered 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr open
        }
      }
    }
    if {$open} {
      fault "abstract: $name obstruction leaves $open of 1681 points of the outline open"
    } else {
      pass "abstract: $name obstructed over the outline"
    }
  }

  # TopMetal2 belongs to the chip
  set chip_shapes 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] in {TopMetal2 TopVia2}} {
      incr chip_shapes
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] in {TopMetal2 TopVia2}} {
          incr chip_shapes
        }
      }
    }
  }
  if {$chip_shapes} {
    fault "abstract: $chip_shapes shapes on TopMetal2 or TopVia2"
  } else {
    pass "abstract: nothing on TopMetal2"
  }
  finish
}

# ================================================================
# Design
# ================================================================
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

# ================================================================
# Constraints
# ================================================================
# Every name that a constraint looks up must match. A lookup with
# -quiet is a deliberate optional one and is not counted.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::original_COMMAND {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args} {
      return $found
    }
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::original_COMMAND -quiet {*}$options $pattern]]} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return $found
  }]
}

set sdc  $::env(CHECK_SDC)
set mode [lindex [split [file tail $sdc] .] end-1]
set stopped [catch {read_sdc $sdc} message]
if {[llength $::unmatched]} {
  fault "$mode constraints match nothing: [join $::unmatched {, }]"
} elseif {!$stopped} {
  pass "$mode constraints all match"
}
if {$stopped} {
  fault "$mode constraints stop: $message"
} else {
  # An endpoint that check_setup lists but a set_max_delay times has a
  # finite slack and counts as constrained.
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
  }
  set open_endpoints {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[catch {get_property $object slack_max} slack] || ![string is double -strict $slack] || $slack > 1e29} {
      lappend open_endpoints $name
    }
  }
  if {[llength $open_endpoints]} {
    fault "$mode has [llength $open_endpoints] unconstrained endpoints: [join [lrange $open_endpoints 0 19] {, }]"
  } else {
    pass "$mode has no unconstrained endpoint"
  }

  # Unclocked register pins, less the spares
  set clock_faults $faults
  with_output_to_variable text {
    check_setup -verbose -no_clock
  }
  set listed 0
  set spare_pins 0
  set unclocked {}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) unclocked register/latch pins?\.$} $line -> listed]} {
      continue
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      if {[string match $spare_pattern $pin]} {
        incr spare_pins
      } else {
        lappend unclocked $pin
      }
    } elseif {$line ne ""} {
      fault "$mode check_setup -no_clock: unexpected line: $line"
    }
  }
  if {$listed != $spare_pins + [llength $unclocked]} {
    fault "$mode check_setup -no_clock counts $listed pins and lists [expr {$spare_pins + [llength $unclocked]}]"
  }
  if {[llength $unclocked]} {
    fault "$mode has [llength $unclocked] unclocked register pins: [join [lrange $unclocked 0 19] {, }]"
  }

  with_output_to_variable text {
    check_setup -verbose -multiple_clock -loops -generated_clocks
  }
  set text [string trim $text]
  if {$text ne ""} {
    fault "$mode check_setup:\n$text"
  } elseif {$faults == $clock_faults} {
    pass "$mode check_setup clean"
  }
  count_spares $spare_pins "from the $mode clock check"
}

# Each further mode checks its constraints alone, on the same layout.
if {[info exists ::env(CHECK_CONSTRAINTS_ONLY)]} {
  finish
}

# ================================================================
# Outline
# ================================================================
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set site_um [um [[lindex [$block getRows] 0] getSpacing]]
set row_um  [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Given CHECK_RING (x and y in um), the outline is derived: the core is
# 1.5:1 within one row and one site, and the die is the core with the
# ring on every side. Otherwise the die's aspect is held to 1.5.
if {[info exists ::env(CHECK_RING)]} {
  set aspect [expr {$core_width / $core_height}]
  set off [expr {abs($core_width - 1.5 * $core_height)}]
  if {$off > $site_um + 1.5 * $row_um + 1e-6} {
    miss [format "core %.2f x %.2f um, aspect %.4f, %.2f um off 1.5 in width, more than one row and one site" \
            $core_width $core_height $aspect $off]
  } else {
    pass [format "core %.2f x %.2f um, aspect %.4f" $core_width $core_height $aspect]
  }
  lassign $::env(CHECK_RING) ring_x ring_y
  set ring [format "%.3f %.3f %.3f %.3f" [expr {[um [$core xMin]] - $ring_x}] [expr {[um [$core yMin]] - $ring_y}] \
              [expr {[um [$core xMax]] + $ring_x}] [expr {[um [$core yMax]] + $ring_y}]]
  set outline [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  if {$outline ne $ring} {
    miss "die $outline is not the core with the pin ring ($ring)"
  } else {
    pass "die $outline is the core with the pin ring of $ring_x x $ring_y um"
  }
} else {
  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect - 1.5) > 0.03} {
    miss [format "die %.1f x %.1f um, aspect %.3f against 1.5" $die_width $die_height $aspect]
  } else {
    pass [format "die %.1f x %.1f um, aspect %.3f" $die_width $die_height $aspect]
  }
}

# The outline is frozen in the flow settings, so the layout must carry
# exactly that die and core.
set outline [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set frozen  [eval format {"%.3f %.3f %.3f %.3f"} $::env(CHECK_DIE_AREA)]
if {$outline ne $frozen} {
  miss "die $outline against the frozen $frozen"
} else {
  pass "die $outline as frozen"
}
set outline [format "%.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set frozen  [eval format {"%.3f %.3f %.3f %.3f"} $::env(CHECK_CORE_AREA)]
if {$outline ne $frozen} {
  miss "core $outline against the frozen $frozen"
} else {
  pass "core $outline as frozen"
}

# Starting utilization counts the current netlist's synthesized cells
# and the macros over the frozen core. It must stay within one point
# of 52%.
set cell_area  0.0
set macro_area 0.0
set netlist [open $::env(CHECK_SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> name instance]} {
    continue
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $netlist
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {[info exists ::env(CHECK_UTILIZATION)]} {
  lassign $::env(CHECK_UTILIZATION) low high
} else {
  set low 51.0
  set high 53.0
}
if {$utilization < $low || $utilization > $high} {
  miss [format "starting utilization %.2f%% outside %.1f%% to %.1f%% (cells %.0f um2, macros %.0f um2)" \
          $utilization $low $high $cell_area $macro_area]
} else {
  pass [format "starting utilization %.2f%% within %.1f%% to %.1f%% (cells %.0f um2, macros %.0f um2)" \
          $utilization $low $high $cell_area $macro_area]
}

# ================================================================
# Macros
# ================================================================
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Units by master and instance name
set units {
  u_surv0 RM_IHPSG13_2P_256x32_c2_bm_bist
  u_surv1 RM_IHPSG13_2P_256x32_c2_bm_bist
  u_dlog0 RM_IHPSG13_1P_256x64_c2_bm_bist
  u_dlog1 RM_IHPSG13_1P_256x64_c2_bm_bist
  u_plog0 RM_IHPSG13_1P_256x64_c2_bm_bist
  u_plog1 RM_IHPSG13_1P_256x64_c2_bm_bist
}
set found {}
dict for {unit master} $units {
  set matches {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match "*$unit*" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fault "$unit: [llength $matches] macros of $master"
  } else {
    dict set found $unit [lindex $matches 0]
  }
}
if {[llength $macros] != 6} {
  fault "[llength $macros] macros, six expected"
}

# Legal: placed and fixed, inside the core, on the manufacturing grid,
# and clear of one another
set macro_faults $faults
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set site_width [expr {[[lindex [$block getRows] 0] getSpacing]}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set x    [$box xMin]
  set y    [$box yMin]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fault "$name is off the manufacturing grid"
  }
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    miss "$name is off the site and row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$inst getName] < [$other getName]
        && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fault "$name overlaps [$other getName]"
    }
  }
}
if {$faults == $macro_faults} {
  pass "macros placed, fixed and inside the core"
}

# Keep-out: no standard cell within 20 um of a macro
set halo [expr {round(20.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
  if {$intruders} {
    miss "[$inst getName]: $intruders cells inside its 20 um keep-out"
  } else {
    pass "[$inst getName]: keep-out clear"
  }
}

# Position and pin edge of each unit
# The pin edge is the side of the macro that its signal pins lie on.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
      incr low
    } else {
      incr high
    }
  }
  expr {$low > $high ? "south" : "north"}
}

proc center_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

if {[dict size $found] == 6} {
  set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set edge_reach    [expr {round(60.0 * $dbu)}]

  foreach unit {u_plog0 u_plog1} {
    set inst [dict get $found $unit]
    if {[$core yMax] - [[$inst getBBox] yMax] > $edge_reach} {
      miss "$unit is not on the north edge"
    }
    if {[pin_edge $inst] ne "south"} {
      miss "$unit pins face [pin_edge $inst], south expected"
    }
  }
  foreach unit {u_dlog0 u_dlog1} {
    set inst [dict get $found $unit]
    if {[[$inst getBBox] yMin] - [$core yMin] > $edge_reach} {
      miss "$unit is not on the south edge"
    }
    if {[pin_edge $inst] ne "north"} {
      miss "$unit pins face [pin_edge $inst], north expected"
    }
  }

  set survivors [lsort -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} \
                   [list [dict get $found u_surv0] [dict get $found u_surv1]]]
  lassign $survivors lower upper
  foreach inst $survivors {
    if {[[$inst getBBox] xMin] < $core_middle_x} {
      miss "[$inst getName] is not in the east half"
    }
  }
  if {[pin_edge $upper] ne "south" || [pin_edge $lower] ne "north"} {
    miss "survivor memories' pin edges do not face each other"
  }
  pass "macro positions and pin edges checked"
}

# ================================================================
# Supplies
# ================================================================
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {$open_supplies < 10} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower [$iterm getSigType]] net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 10} {
  fault "$open_supplies supply pins unconnected in all"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fault "[$net getName] grid: $message"
  } else {
    pass "[$net getName] grid connected"
  }
}

# ================================================================
# Pins
# ================================================================
set wrong_side 0
set north_span {}
set south_span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set expected [expected_side $name]
  set box [$bterm getBBox]
  set side [edge_of [corners $box] [corners $die]]
  if {$side ne $expected} {
    if {$wrong_side < 10} {
      miss "$name on the $side edge, $expected expected"
    }
    incr wrong_side
  }
  if {$side eq "north"} {
    lappend north_span [$box xMin] [$box xMax]
  } elseif {$side eq "south"} {
    lappend south_span [$box xMin] [$box xMax]
  }
}
if {!$wrong_side} {
  pass "every pin on its edge"
}

# Drop-in pins
# Given CHECK_PIN_SHAPES (flow/pin_shapes.tcl), every signal pin must
# have exactly the layer and rectangle listed there.
if {[info exists ::env(CHECK_PIN_SHAPES)]} {
  set ::wanted_pins {}
  proc pin_shape {name layer x0 y0 x1 y1} {
    dict set ::wanted_pins $name [list $layer $x0 $y0 $x1 $y1]
  }
  source $::env(CHECK_PIN_SHAPES)
  set moved_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]] \
          [format %.3f [um [$box xMax]]] [format %.3f [um [$box yMax]]]]
      }
    }
    set wanted {}
    if {[dict exists $::wanted_pins $name]} {
      lassign [dict get $::wanted_pins $name] layer x0 y0 x1 y1
      set wanted [list [list $layer [format %.3f $x0] [format %.3f $y0] [format %.3f $x1] [format %.3f $y1]]]
    }
    if {$shapes ne $wanted} {
      if {$moved_pins < 10} {
        fault "pin $name at [join $shapes {, }], [expr {[llength $wanted] ? [join $wanted] : {no place}}] expected"
      }
      incr moved_pins
    }
  }
  if {[dict size $::wanted_pins] == 0} {
    fault "no pin shapes in $::env(CHECK_PIN_SHAPES)"
  } elseif {$moved_pins} {
    fault "$moved_pins pins away from their places in $::env(CHECK_PIN_SHAPES)"
  } else {
    pass "every signal pin at its place in $::env(CHECK_PIN_SHAPES) ([dict size $::wanted_pins] pins)"
  }
}

# North pins between the power log banks, south pins between the
# Doppler log banks
foreach {span first second edge} [list $north_span u_plog0 u_plog1 north $south_span u_dlog0 u_dlog1 south] {
  if {![llength $span] || ![dict exists $found $first] || ![dict exists $found $second]} {
    continue
  }
  set left_box  [[dict get $found $first] getBBox]
  set right_box [[dict get $found $second] getBBox]
  set gap_from [expr {min([$left_box xMax], [$right_box xMax])}]
  set gap_to   [expr {max([$left_box xMin], [$right_box xMin])}]
  set pins_from [tcl::mathfunc::min {*}$span]
  set pins_to   [tcl::mathfunc::max {*}$span]
  if {$pins_from < $gap_from || $pins_to > $gap_to} {
    miss [format "%s pins span %.1f to %.1f um, outside the gap %.1f to %.1f um" $edge \
            [um $pins_from] [um $pins_to] [um $gap_from] [um $gap_to]]
  } else {
    pass "$edge pins in the gap between $first and $second"
  }
}

# ================================================================
# Layers
# ================================================================
set tech [[ord::get_db] getTech]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($variable)] || $::env($variable) ni $signal_layers} {
    miss "$variable is [expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}], not one of Metal1 to Metal5"
  }
}

set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [$bterm getSigType] [[$box getTechLayer] getName] 1
    }
  }
}
foreach type {SIGNAL CLOCK} {
  if {[dict exists $pin_layers $type]} {
    foreach layer [dict keys [dict get $pin_layers $type]] {
      if {$layer ni $signal_layers} {
        miss "signal pins on $layer"
      }
    }
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $pin_layers $type] || [dict keys [dict get $pin_layers $type]] ne "TopMetal1"} {
    miss "supply pins on [expr {[dict exists $pin_layers $type] ? [dict keys [dict get $pin_layers $type]] : {no layer}}], TopMetal1 expected"
  }
}

# The grid uses Metal1 rails, Metal5 and TopMetal1 straps and the vias
# between them. TopMetal2 belongs to the chip.
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      dict set grid_layers [[$wire getTechLayer] getName] 1
    }
  }
}
set stray {}
foreach layer [dict keys $grid_layers] {
  if {$layer ni {Metal1 Metal5 TopMetal1}} {
    lappend stray $layer
  }
}
if {[llength $stray]} {
  miss "supply straps on [join $stray {, }]"
} elseif {![dict size $grid_layers]} {
  fault "no power grid"
} else {
  pass "power grid on [join [lsort [dict keys $grid_layers]] {, }]"
}

# ================================================================
# Scan chains
# ================================================================
# A chain runs from scan_in[k] through the scan data input (SCD) of
# each flop, the lockup latch of the fabric segment and any buffers or
# delay cells to scan_out[k].
proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL"}
}

proc is_latch {master} {
  expr {[$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

# Hold repair puts delay cells on scan paths, which a routed layout
# holds.
proc is_buffer {master} {
  expr {[string match {sg13g2_[bi][un][fv]_*} [$master getName]] ||
        [string match {sg13g2_dlygate*} [$master getName]]}
}

# Next stop of the chain behind a net: a scan flop, a latch or a scan
# output, searched through buffers and inverters. Timing-driven
# placement buffers a flop's output for its functional loads, and the
# scan data input can sit behind nine such cells, so the search goes
# 16 deep. The bound only stops a loop.
proc next_stops {net depth} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [is_scan_flop $master]} {
      lappend stops [list flop $inst]
    } elseif {$pin eq "D" && [is_latch $master]} {
      lappend stops [list latch $inst]
    } elseif {[is_buffer $master] && $depth < 16} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_stops [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $stops
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    lappend scan_flops [$inst getName]
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  miss "$plain_flops flops are not scan flops"
}

set lengths {}
set on_chain {}
for {set k 0} {$k < 8} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan_in\[$k\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  set seen {}
  while {$ended eq ""} {
    set stops [next_stops $net 0]
    if {[llength $stops] != 1} {
      set ended "breaks after $length flops with [llength $stops] next stops"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      set ended [$object getName]
      break
    }
    if {[dict exists $seen [$object getName]]} {
      set ended "loops at [$object getName]"
      break
    }
    dict set seen [$object getName] 1
    if {$kind eq "flop"} {
      incr length
      dict set on_chain [$object getName] 1
    }
    set output [$object findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set ended "ends at [$object getName] with no Q net"
      break
    }
    set net [$output getNet]
  }
  if {$ended ne "scan_out\[$k\]"} {
    miss "chain $k from scan_in\[$k\] $ended"
  }
  lappend lengths $length
}

if {[llength $lengths] == 8 && [tcl::mathfunc::min {*}$lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set spread   [expr {100.0 * ($longest - $shortest) / $shortest}]
  if {$spread > 5.0} {
    miss [format "chains of %s flops, longest %.1f%% over shortest" [join $lengths /] $spread]
  } else {
    pass [format "8 chains of %s flops, longest %.1f%% over shortest" [join $lengths /] $spread]
  }
} else {
  miss "chains of [join $lengths /] flops, eight stitched chains expected"
}
# Every scan flop but the spares on a chain
set spares 0
set off_chain {}
foreach name $scan_flops {
  if {[dict exists $on_chain $name]} {
    continue
  }
  if {[string match $spare_pattern $name]} {
    incr spares
  } else {
    lappend off_chain $name
  }
}
count_spares $spares "from the chains"
if {[llength $off_chain]} {
  miss "[llength $off_chain] of [llength $scan_flops] scan flops off the chains: [join [lrange $off_chain 0 19] {, }]"
}

# ================================================================
# Result
# ================================================================
finish
