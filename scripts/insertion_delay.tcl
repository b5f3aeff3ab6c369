# ---------------------------------------------------------------
# insertion_delay.tcl  Clock insertion delay at every sink
# ---------------------------------------------------------------

set limit_ns 2.7

# ================================================================
# Design
# ================================================================
foreach lef $::env(INSERTION_LEFS) {
  read_lef $lef
}
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}

# A routed layout comes with its parasitics. A bare netlist is timed
# with ideal wires.
if {[info exists ::env(INSERTION_DEF)]} {
  if {![info exists ::env(INSERTION_SPEF)] || ![file exists $::env(INSERTION_SPEF)]} {
    puts "FAIL no parasitics for $::env(INSERTION_DEF)"
    exit 1
  }
  read_def $::env(INSERTION_DEF)
} else {
  read_verilog $::env(INSERTION_NETLIST)
  link_design $::env(INSERTION_TOP)
}

set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(INSERTION_SPEF)]} {
  read_spef $::env(INSERTION_SPEF)
}

# ================================================================
# Sinks
# ================================================================
# Clock pins of flops, latches and memories. A clock gate is part of
# the tree, not a sink, and is known by the clock on its output.
# Spare flops (spare_*) have their clock pins tied low until a
# metal-only change takes them into use, so they are counted apart. Any
# other register without a clock fails.
set sinks {}
set spares 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set gate 0
  foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  if {![llength [get_property $pin clocks]]} {
    if {[string match spare_* [get_full_name $pin]]} {
      incr spares
    } else {
      puts "FAIL [get_full_name $pin] has no clock"
      incr unclocked
    }
    continue
  }
  lappend sinks $pin
}
puts "spares: $spares clock pins without a clock excluded (spare_*)"

# ================================================================
# Insertion delay of each clock
# ================================================================
# The delay of a sink is the later of its rising and falling edge
# arrivals, each counted from its edge at the clock pin.
set failed 0
set measured 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  set rise [sta::time_sta_ui $rise]
  set fall [sta::time_sta_ui $fall]

  set delays {}
  set memory_delays {}
  foreach pin $sinks {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
      continue
    }
    set late [expr {max([get_property $pin arrival_max_rise] - $rise, [get_property $pin arrival_max_fall] - $fall)}]
    lappend delays [list $late [get_full_name $pin]]
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend memory_delays [list $late [get_full_name $pin]]
    }
  }
  if {![llength $delays]} {
    puts "FAIL $name reaches no sink"
    incr failed
    continue
  }
  incr measured

  set delays [lsort -real -index 0 $delays]
  lassign [lindex $delays end] worst worst_pin
  lassign [lindex $delays 0] least least_pin
  puts [format "%-9s sinks %6d  insertion %.3f ns at %s" $name [llength $delays] $worst $worst_pin]
  puts [format "%-9s earliest        %.3f ns at %s" $name $least $least_pin]
  puts [format "%-9s skew            %.3f ns" $name [expr {$worst - $least}]]
  if {[llength $memory_delays]} {
    set memory_delays [lsort -real -index 0 $memory_delays]
    puts [format "%-9s memory pins %2d  %.3f to %.3f ns" $name [llength $memory_delays] \
            [lindex $memory_delays 0 0] [lindex $memory_delays end 0]]

    # Lead of each SRAM clock pin on the mean register latency. A pin
    # that is not ahead has lost its branch.
    set register_sum 0.0
    set registers 0
    foreach sink $delays {
      if {[lsearch -exact -index 1 $memory_delays [lindex $sink 1]] < 0} {
        set register_sum [expr {$register_sum + [lindex $sink 0]}]
        incr registers
      }
    }
    set register_mean [expr {$register_sum / $registers}]
    puts [format "%-9s register mean   %.3f ns over %d sinks" $name $register_mean $registers]
    foreach sink $memory_delays {
      lassign $sink late pin
      set lead [expr {$register_mean - $late}]
      puts [format "%-9s lead %.3f ns at %s (%.3f ns)" $name $lead $pin $late]
      if {$lead <= 0.0} {
        puts [format "FAIL %s memory pin %s is not ahead of the registers" $name $pin]
        incr failed
      }
    }
  }

  foreach sink $delays {
    lassign $sink late pin
    if {$late > $limit_ns} {
      puts [format "FAIL %s %.3f ns at %s, over %.1f ns" $name $late $pin $limit_ns]
      incr failed
    }
  }
}

if {!$measured} {
  puts "FAIL no clock measured"
  exit 1
}
if {$unclocked} {
  puts "insertion delay: $unclocked register clock pins without a clock"
  exit 1
}
if {$failed} {
  puts "insertion delay: $failed sinks over $limit_ns ns"
  exit 1
}
puts "insertion delay: every sink within $limit_ns ns"
exit 0
