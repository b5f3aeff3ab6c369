# ---------------------------------------------------------------
# place.tcl  Placement of new cells on filler sites
# ---------------------------------------------------------------

# New cells take sites that hold fillers or nothing, nearest to where
# they are wanted, and only the fillers under them are removed. Every
# other cell stays where it is, so the detailed placer afterwards only
# has to confirm the result.

proc is_filler {inst} {
  return [string match "sg13g2_fill_*" [[$inst getMaster] getName]]
}

# ================================================================
# Site map
# ================================================================
# Each row holds its origin, extent, site width, orientation, the
# occupied spans of cells other than fillers, and the fillers.
proc build_site_map {} {
  set block [ord::get_db_block]
  set ::site_rows {}
  set ::row_at_y [dict create]
  set index 0
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [$row getSite]
    lappend ::site_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                          [$site getWidth] [$row getOrient]]
    dict lappend ::row_at_y [$box yMin] $index
    set ::row_used($index)    {}
    set ::row_fillers($index) {}
    incr index
  }
  set ::row_ys [lsort -integer [dict keys $::row_at_y]]
  set ::row_height [expr {[lindex $::site_rows 0 3] - [lindex $::site_rows 0 1]}]

  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[is_filler $inst]} {
      foreach index [rows_under [$box yMin] [$box yMax]] {
        lappend ::row_fillers($index) [list [$box xMin] [$box xMax] $inst]
      }
    } else {
      mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Rows stand at a pitch of one row height from the lowest.
proc rows_under {y0 y1} {
  set first [lindex $::row_ys 0]
  set k0 [expr {max(0, ($y0 - $first) / $::row_height)}]
  set k1 [expr {($y1 - 1 - $first) / $::row_height}]
  set found {}
  for {set k $k0} {$k <= $k1} {incr k} {
    set y [expr {$first + $k * $::row_height}]
    if {[dict exists $::row_at_y $y]} {
      lappend found {*}[dict get $::row_at_y $y]
    }
  }
  return $found
}

proc mark_used {x0 y0 x1 y1} {
  foreach index [rows_under $y0 $y1] {
    lassign [lindex $::site_rows $index] rx0 ry0 rx1
    if {$x1 <= $rx0 || $x0 >= $rx1} {
      continue
    }
    lappend ::row_used($index) [list $x0 $x1]
    set ::row_sorted($index) 0
  }
}

# ================================================================
# Nearest free span
# ================================================================
proc free_gaps {index} {
  lassign [lindex $::site_rows $index] rx0 ry0 rx1
  if {![info exists ::row_sorted($index)] || !$::row_sorted($index)} {
    set ::row_used($index) [lsort -integer -index 0 $::row_used($index)]
    set ::row_sorted($index) 1
  }
  set gaps {}
  set start $rx0
  foreach span $::row_used($index) {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend gaps [list $start [expr {min($x0, $rx1)}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $rx1} {
    lappend gaps [list $start $rx1]
  }
  return $gaps
}

# Lower left corner and row of the nearest span of free sites for a
# cell of width w centred at (x, y), or an error if none is within reach
proc find_spot {width x y {reach 400000}} {
  set best {}
  set best_cost [expr {2 * $reach}]
  set target_y [expr {$y - $::row_height / 2}]
  set order {}
  foreach row_y $::row_ys {
    lappend order [list [expr {abs($row_y - $target_y)}] $row_y]
  }
  foreach pair [lsort -integer -index 0 $order] {
    lassign $pair dy row_y
    if {$dy >= $best_cost || $dy > $reach} {
      break
    }
    foreach index [dict get $::row_at_y $row_y] {
      lassign [lindex $::site_rows $index] rx0 ry0 rx1 ry1 site
      foreach gap [free_gaps $index] {
        lassign $gap g0 g1
        set s0 [expr {$rx0 + (($g0 - $rx0 + $site - 1) / $site) * $site}]
        set s1 [expr {$rx0 + (($g1 - $rx0) / $site) * $site - $width}]
        if {$s1 < $s0} {
          continue
        }
        set want [expr {$x - $width / 2}]
        set sx [expr {$rx0 + round(double($want - $rx0) / $site) * $site}]
        set sx [expr {min(max($sx, $s0), $s1)}]
        set cost [expr {abs($sx + $width / 2 - $x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $sx $row_y $index]
        }
      }
    }
  }
  if {![llength $best]} {
    error "ECO: no free span of $width near $x $y"
  }
  return $best
}

# ================================================================
# Placing
# ================================================================
# Fillers under the new cell are removed and counted.
set ::fillers_removed 0

proc place_on_free_sites {inst x y} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  lassign [find_spot $width $x $y] sx sy index
  set x1 [expr {$sx + $width}]

  set kept {}
  foreach filler $::row_fillers($index) {
    lassign $filler f0 f1 filler_inst
    if {$f1 > $sx && $f0 < $x1} {
      odb::dbInst_destroy $filler_inst
      incr ::fillers_removed
    } else {
      lappend kept $filler
    }
  }
  set ::row_fillers($index) $kept

  $inst setOrient [lindex $::site_rows $index 5]
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  lappend ::row_used($index) [list $sx $x1]
  set ::row_sorted($index) 0
  return [list $sx $sy]
}

# ================================================================
# Wanted positions
# ================================================================
# A new cell is wanted at the mean of the pins it reaches: for a net
# of its own all other pins, for an existing net only the driver. The
# means of cells that reach only other new cells settle over a few
# rounds.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wanted_positions {cells new_net_names} {
  set fixed_x 0.0
  set fixed_y 0.0
  set fixed_count 0
  foreach inst $cells {
    set new([$inst getName]) 1
  }
  foreach inst $cells {
    set name [$inst getName]
    set anchors($name) {}
    set partners($name) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set own [dict exists $new_net_names [$net getName]]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {!$own && [$other getIoType] ne "OUTPUT"} {
          continue
        }
        if {[info exists new($other_name)]} {
          lappend partners($name) $other_name
        } else {
          lappend anchors($name) [inst_centre $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        if {$own || [$bterm getIoType] eq "INPUT"} {
          set box [$bterm getBBox]
          lappend anchors($name) [list [$box xMin] [$box yMin]]
        }
      }
    }
    foreach point $anchors($name) {
      set fixed_x [expr {$fixed_x + [lindex $point 0]}]
      set fixed_y [expr {$fixed_y + [lindex $point 1]}]
      incr fixed_count
    }
  }
  set start [list [expr {$fixed_x / max(1, $fixed_count)}] [expr {$fixed_y / max(1, $fixed_count)}]]
  foreach inst $cells {
    set position([$inst getName]) $start
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set name [$inst getName]
      set points $anchors($name)
      foreach partner $partners($name) {
        lappend points $position($partner)
      }
      if {![llength $points]} {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      set position($name) [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
  }
  set result {}
  foreach inst $cells {
    lassign $position([$inst getName]) x y
    lappend result $inst [expr {round($x)}] [expr {round($y)}]
  }
  return $result
}
