# ---------------------------------------------------------------
# spare_cells.tcl  Layout with spare-cell groups seeded in
# ---------------------------------------------------------------

foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_BASE_DEF)

set block  [ord::get_db_block]
set db     [ord::get_db]
set groups [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : 4}]

# Cells of a group, in their order along the row
set group_cells {
  tiehi sg13g2_tiehi
  tielo sg13g2_tielo
  inv   sg13g2_inv_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  a21o  sg13g2_a21o_1
  mux2  sg13g2_mux2_1
  buf   sg13g2_buf_1
  flop  sg13g2_sdfrbp_1
}

# Supply nets
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND} && ![info exists supply($type)]} {
    set supply($type) $net
  }
}

# ================================================================
# Rows clear of the macro keep-out
# ================================================================
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set margin [expr {round(25.0 * [$block getDbUnitsPerMicron])}]

proc clear_of_macros {x0 y0 x1 y1} {
  foreach box $::macros {
    if {$x1 > [$box xMin] - $::margin && $x0 < [$box xMax] + $::margin
        && $y1 > [$box yMin] - $::margin && $y0 < [$box yMax] + $::margin} {
      return 0
    }
  }
  return 1
}

set group_width 0
foreach {suffix cell} $group_cells {
  incr group_width [[$db findMaster $cell] getWidth]
}

# One group per row, rows spread evenly over the core, each group at
# the first site of its row that lies clear of every macro. Twice the
# group's width is kept clear, to leave room for the extra flop.
set rows  [$block getRows]
set step  [expr {max(1, [llength $rows] / ($groups + 1))}]
set spots {}
for {set i 1} {[llength $spots] < $groups && $i * $step < [llength $rows]} {incr i} {
  set row  [lindex $rows [expr {$i * $step}]]
  set box  [$row getBBox]
  set site [$row getSpacing]
  for {set x [$box xMin]} {$x + 2 * $group_width <= [$box xMax]} {incr x [expr {$site * 40}]} {
    if {[clear_of_macros $x [$box yMin] [expr {$x + 2 * $group_width}] [$box yMax]]} {
      lappend spots [list $x [$box yMin] [$row getOrient]]
      break
    }
  }
}
if {[llength $spots] < $groups} {
  puts "only [llength $spots] rows clear for $groups spare groups"
  exit 1
}

# ================================================================
# Groups
# ================================================================
# Every input is tied low, so the flop is held in reset with its clock
# low. Outputs, the tie-high output among them, are left open.
proc add_cell {name cell x y orient} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect $::supply($type)
    }
  }
  return $inst
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# Numbered on from any groups that the layout holds already
set group 0
while {[$block findInst spare_${group}_flop] ne "NULL"} {
  incr group
}
foreach spot $spots {
  lassign $spot x y orient
  set low [odb::dbNet_create $block spare_${group}_lo]
  foreach {suffix cell} $group_cells {
    set inst [add_cell spare_${group}_$suffix $cell $x $y $orient]
    if {$suffix eq "tielo"} {
      [$inst findITerm L_LO] connect $low
    } else {
      tie_inputs $inst $low
    }
    incr x [[$inst getMaster] getWidth]
  }
  incr group
}
puts "spare groups: [llength $spots]"

# ================================================================
# Flop off the chains
# ================================================================
# The bad input: a spare flop in all but its name, which every check
# must reject.
if {[info exists ::env(SPARE_EXTRA_FLOP)] && $::env(SPARE_EXTRA_FLOP)} {
  lassign [lindex $spots end] x y orient
  set low  [odb::dbNet_create $block u_extra_lo]
  set tie  [add_cell u_extra_tie sg13g2_tielo [expr {$x + $group_width}] $y $orient]
  [$tie findITerm L_LO] connect $low
  set flop [add_cell u_extra_flop sg13g2_sdfrbp_1 [expr {$x + $group_width + [[$tie getMaster] getWidth]}] $y $orient]
  tie_inputs $flop $low
  puts "extra flop: u_extra_flop"
}

write_def $::env(SPARE_DEF)

# Netlist without fill, decap and antenna cells, as the flow writes it
if {[info exists ::env(SPARE_NETLIST)]} {
  set physical {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set outputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
          incr outputs
        }
      }
      if {!$outputs} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(SPARE_NETLIST)
}
