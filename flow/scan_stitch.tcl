# ---------------------------------------------------------------
# scan_stitch.tcl  Eight scan chains stitched by location
# ---------------------------------------------------------------
# Runs after the first global placement, when every flop has a place.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Hooks run inside a procedure, so what the procedures below share is
# global.
global sync_first_stage
set chain_count 8
set sync_first_stage {*_sync?stage0*}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm SCD] != "NULL"} {
    lappend flops $inst
  }
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fabric domain
set fabric_flops {}
foreach reg [all_registers -clock fab_clk -edge_triggered] {
  dict set fabric_flops [sta::sta_to_db_inst $reg] 1
}
set fabric {}
set core {}
foreach inst $flops {
  if {[dict exists $fabric_flops $inst]} {
    lappend fabric $inst
  } else {
    lappend core $inst
  }
}

set total [llength $flops]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
for {set c 0} {$c < $chain_count} {incr c} {
  lappend quota [expr {$base + ($c < $extra ? 1 : 0)}]
}
if {[llength $fabric] >= [lindex $quota 0]} {
  utl::error FLW 30 "[llength $fabric] fabric flops do not fit in one chain of [lindex $quota 0]."
}

# Serpentine order
# Columns of about sqrt(3 * area / count) keep the path short. An even
# number of columns ends the path on the side where it began.
proc serpentine {insts} {
  if {[llength $insts] == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width  [expr {max(1.0, double($x1 - $x0))}]
  set height [expr {max(1.0, double($y1 - $y0))}]
  set pitch  [expr {sqrt(3.0 * $width * $height / [llength $insts])}]
  set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]

  set keyed {}
  foreach inst $insts x $xs y $ys {
    set column [expr {min($columns - 1, int(($x - $x0) * $columns / $width))}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Cut a list of insts into groups of the given counts along x
proc cut_by_x {insts counts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [center_of $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set groups {}
  set start 0
  foreach count $counts {
    lappend groups [lrange $sorted $start [expr {$start + $count - 1}]]
    incr start $count
  }
  return $groups
}

# Core flops into two bands of four groups
# Chain 0 begins with the fabric-domain flops and a lockup latch, and
# then takes the top-band column nearest to them (they sit below the
# north pin gap).
set fabric_x 0.0
foreach inst $fabric {
  set fabric_x [expr {$fabric_x + [lindex [center_of $inst] 0]}]
}
set die [$block getDieArea]
if {[llength $fabric] > 0} {
  set fabric_x [expr {$fabric_x / [llength $fabric]}]
} else {
  set fabric_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
}
set column_of_fabric [expr {min(3, max(0, int(4 * ($fabric_x - [$die xMin]) / [$die dx])))}]
set top_chains [linsert {1 2 3} $column_of_fabric 0]
set bottom_chains {4 5 6 7}

set top_counts {}
foreach c $top_chains {
  if {$c == 0} {
    lappend top_counts [expr {[lindex $quota 0] - [llength $fabric]}]
  } else {
    lappend top_counts [lindex $quota $c]
  }
}
set bottom_counts {}
foreach c $bottom_chains {
  lappend bottom_counts [lindex $quota $c]
}

set keyed {}
foreach inst $core {
  lappend keyed [list [lindex [center_of $inst] 1] $inst]
}
set by_height {}
foreach item [lsort -real -decreasing -index 0 $keyed] {
  lappend by_height [lindex $item 1]
}
set top_size [tcl::mathop::+ {*}$top_counts]
set top_band    [lrange $by_height 0 [expr {$top_size - 1}]]
set bottom_band [lrange $by_height $top_size end]

foreach c $top_chains group [cut_by_x $top_band $top_counts] {
  set groups($c) $group
}
foreach c $bottom_chains group [cut_by_x $bottom_band $bottom_counts] {
  set groups($c) $group
}

# Synchronizer ends
# A segment must not end on the first stage of a synchronizer: the last
# such element trades places with the nearest earlier flop that is not.
proc fix_tail {order} {
  upvar #0 sync_first_stage patterns
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    set sync 0
    foreach pattern $patterns {
      if {[string match $pattern [[lindex $order $i] getName]]} {
        set sync 1
      }
    }
    if {!$sync} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 31 "Every flop of a scan segment is a synchronizer first stage."
  }
  if {$i != $last} {
    set keep [lindex $order $i]
    set order [lreplace $order $i $i [lindex $order $last]]
    set order [lreplace $order $last $last $keep]
  }
  return $order
}

# Nets
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 32 "Port $name is missing."
  }
  return $bterm
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Lockup latch
# Transparent while fab_clk is low, so it holds the last fabric bit for
# the first core flop, which the tester clock reaches in phase.
proc add_lockup {last_fabric} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup]
  set tie   [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
  set high  [odb::dbNet_create $block scan_lockup_reset_b]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$last_fabric findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $last_fabric Q]
  lassign [center_of $last_fabric] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# Stitch
for {set c 0} {$c < $chain_count} {incr c} {
  set order [fix_tail [serpentine $groups($c)]]
  set source_net [[port_net "scan_in\[$c\]"] getNet]
  if {$source_net == "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$c\]"]
    [port_net "scan_in\[$c\]"] connect $source_net
  }

  if {$c == 0 && [llength $fabric] > 0} {
    set fabric_order [fix_tail [serpentine $fabric]]
    foreach inst $fabric_order {
      connect_input $inst SCD $source_net
      set source_net [output_net $inst Q]
    }
    set latch [add_lockup [lindex $fabric_order end]]
    set source_net [output_net $latch Q]
  }

  foreach inst $order {
    connect_input $inst SCD $source_net
    set source_net [output_net $inst Q]
  }

  # The scan output leaves its tie cell for the last flop of the chain.
  set out [port_net "scan_out\[$c\]"]
  set tied [$out getNet]
  if {$tied != "NULL"} {
    $out disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $source_net

  set length [llength $order]
  if {$c == 0} {
    incr length [llength $fabric]
  }
  lappend lengths $length
}

# Scan enable tree
# scan_en reaches every scan flop and clock gate. Its tree is built from
# the placed sinks in groups of eight by recursive bisection, with one
# buffer at each group's centre, level by level up to the port. The
# buffers are dont_touch, so that the buffer removal ahead of timing-
# driven placement and the later repairs keep the tree.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {$size * (($groups + 1) / 2)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

proc pin_place {iterm} {
  set inst [$iterm getInst]
  return [concat [list $iterm] [center_of $inst]]
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [pin_place $iterm]
  }
}
set sink_count [llength $sinks]
set level 0
set tree_buffers 0
set tree_parts {}
while {[llength $sinks] > 8} {
  set cell [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
  set next {}
  set group_index 0
  foreach group [split_groups $sinks 8] {
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_en_net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tree_parts $buffer $net
    lappend next [pin_place [$buffer findITerm A]]
    incr group_index
    incr tree_buffers
  }
  set sinks $next
  incr level
}
foreach part $tree_parts {
  $part setDoNotTouch 1
}
puts "Scan enable tree: $sink_count sinks, $tree_buffers buffers in $level levels"

# Balance
# The shift time follows the longest chain (Design for Testability (DFT):
# Scan, section Multiple Scan Registers), so the chains differ by one flop at
# most and must stay within 5%.
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "Scan chains: %d flops (%d fabric), lengths %s, longest %.2f%% over shortest" \
        $total [llength $fabric] $lengths [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > 1.05 * $shortest} {
  utl::error FLW 33 "Scan chains are not balanced within 5%."
}

# Supplies of the added cells
# The lockup latch, its tie and the scan enable buffers come after the
# flow's last global_connect.
global_connect
