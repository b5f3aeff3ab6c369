# ---------------------------------------------------------------
# spares.tcl  Spare-cell groups for metal-only changes
# ---------------------------------------------------------------

# One group for each point of a grid over the core. A point on an SRAM
# or its halo takes the nearest free sites instead, so that the rows
# along the macros keep their share. Every input of a group is tied to
# its own tie-low cell; outputs stay open.

set spare_columns 13
set spare_rows    9
set spare_cells {
  inv0   sg13g2_inv_1
  inv1   sg13g2_inv_1
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  a21o   sg13g2_a21o_1
  mux2   sg13g2_mux2_1
  buf    sg13g2_buf_1
  flop   sg13g2_sdfrbp_1
  tiehi  sg13g2_tiehi
  tielo  sg13g2_tielo
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Grid points and their groups
proc add_spare_groups {columns rows cells csv} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set core   [$block getCoreArea]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $rows}]
  set units  [$block getDefUnits]
  set ::spare_instances {}

  set out [open $csv w]
  puts $out "group,instance,cell,x_um,y_um,area_um2,grid_x_um,grid_y_um"
  set group 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
      set tie_net [odb::dbNet_create $block "spare_${group}_tie_lo"]
      set members {}
      foreach {role master_name} $cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "spare_${group}_$role"]
        place_on_free_sites $inst $x $y
        lappend members $inst
        lappend ::spare_instances $inst
        if {$role eq "tielo"} {
          [$inst findITerm L_LO] connect $tie_net
        }
      }
      foreach inst $members {
        foreach iterm [signal_inputs $inst] {
          $iterm connect $tie_net
        }
        if {![string match "*sdfrbp*" [[$inst getMaster] getName]]} {
          set_dont_touch [$inst getName]
        }
        set box [$inst getBBox]
        puts $out [format "%d,%s,%s,%.3f,%.3f,%.4f,%.3f,%.3f" $group [$inst getName] \
          [[$inst getMaster] getName] [expr {double([$box xMin]) / $units}] \
          [expr {double([$box yMin]) / $units}] \
          [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}] \
          [expr {double($x) / $units}] [expr {double($y) / $units}]]
      }
      incr group
    }
  }
  close $out
  return $group
}
