# ---------------------------------------------------------------
# sram_advance.tcl  SRAM clock lead and its slack on each side
# ---------------------------------------------------------------

set corner $::env(ADVANCE_CORNER)

foreach name {ADVANCE_DEF ADVANCE_SPEF ADVANCE_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL $name $::env($name) cannot be read"
    exit 1
  }
}

# ================================================================
# Design
# ================================================================
foreach lef $::env(ADVANCE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ADVANCE_LIBS) {
  read_liberty $lib
}
read_def $::env(ADVANCE_DEF)

# Parasitics before and after the constraints, as in worst_paths.tcl,
# since the port budgets need the wires and the constraints' loads
# need them read again.
read_spef $::env(ADVANCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ADVANCE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ADVANCE_SPEF)

# ================================================================
# Register latency
# ================================================================
# Mean core_clk arrival at the clock pins of the registers, clock
# gates and spare flops left out, against which each SRAM pin leads.
set sum 0.0
set registers 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell] || [get_property $cell is_memory]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [lsearch -exact [get_name $clocks] core_clk] < 0} {
    continue
  }
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr registers
}
if {!$registers} {
  puts "FAIL no core_clk register found"
  exit 1
}
set register_mean [expr {$sum / $registers}]
puts [format "advance: %s corner, register mean %.3f ns over %d sinks" $corner $register_mean $registers]

# ================================================================
# SRAM clock pins
# ================================================================
# For each clocked port of each SRAM: the lead of its clock pin, the
# worst setup slack of the read paths from it and of the paths into
# the port's inputs (address, data, enables), and the worst hold slack
# into those inputs. A larger lead gives the read and hold paths its
# increase and takes it from the input paths, so the lead can move
# down by the smaller of the read and hold slacks and up by the input
# setup slack. The survivor SRAMs' port A only writes, and its read
# data pins drive nothing, so it has no read path.
proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set measured 0
set failed 0
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  set name [get_full_name $cell]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    if {![llength $clock_pin] || ![llength [get_property $clock_pin clocks]]} {
      continue
    }
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {[string match ${port}_* $pin_name] && ![string match *BIST* $pin_name] && \
          $pin_name ni [list ${port}_CLK ${port}_DLY]} {
        lappend inputs $pin
      }
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set lead [expr {$register_mean - $arrival}]
    set outputs {}
    foreach pin [get_pins -quiet $name/${port}_DOUT*] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend outputs $pin
      }
    }
    set read  [worst [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
    set input [worst [find_timing_paths -to $inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
    set hold  [worst [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
    if {($read eq "" && [llength $outputs]) || $input eq "" || $hold eq ""} {
      puts "FAIL $name/${port}_CLK: a path is missing (read \"$read\" input \"$input\" hold \"$hold\", [llength $inputs] inputs)"
      incr failed
      continue
    }
    incr measured
    set down $hold
    set read_text "  none"
    if {$read ne ""} {
      set down [expr {min($read, $hold)}]
      set read_text [format "%6.3f" $read]
    }
    puts [format "PIN %-22s lead %6.3f  read setup %s  input setup %6.3f  hold %6.3f  lead from %6.3f to %6.3f" \
            $name/${port}_CLK $lead $read_text $input $hold [expr {$lead - $down}] [expr {$lead + $input}]]
  }
}

if {$measured != 8 || $failed} {
  puts "FAIL $measured SRAM clock pins measured, 8 expected"
  exit 1
}
puts "SUMMARY $corner: 8 SRAM clock pins measured"
