# ---------------------------------------------------------------
# reset_structure.tcl  Samplers of a reset copied across domains
# ---------------------------------------------------------------

# STRUCTURE_SYNC names the reset synchronizer whose output is checked:
# u_core_reset_fab_sync (the fabric copy of the core reset) or
# u_fab_reset_core_sync (the core copy of the fabric reset).
set sync_name [expr {[info exists ::env(STRUCTURE_SYNC)] ? $::env(STRUCTURE_SYNC) : "u_core_reset_fab_sync"}]
set reset_labels {
  u_core_reset_fab_sync core_reset_fab_n
  u_fab_reset_core_sync fab_reset_core_n
}
if {![dict exists $reset_labels $sync_name]} {
  puts "FAIL unknown reset synchronizer $sync_name"
  exit 1
}

# ================================================================
# Exceptions
# ================================================================
# A flop outside the cleared set that samples a cleared flop or the
# reset net, and is not the first stage of a synchronizer, needs an
# entry. The pattern is matched against the register bit (instance
# name less its cell suffix), and every source in its data cone must
# match one of the entry's source patterns.
set exceptions_by_sync {
u_fab_reset_core_sync {}
u_core_reset_fab_sync {
  {u_ahb_slave.ahb_hrdata\[*\]}  {u_bridge.fab_read_data}
    "loaded only at the first settling edge, and a clear inside that edge's setup window also reaches core_ready before the settle check three edges later, so the access ends with ERROR and HRDATA is never taken with OKAY"
  {u_ahb_slave.response_error}   {u_bridge.fab_error}
    "loaded only at the first settling edge, and a clear inside that edge's setup window also reaches core_ready before the settle check three edges later, so the access ends with ERROR"
  {u_ahb_slave.state\[[02]\]}    {u_bridge.request u_bridge.u_acknowledge_sync.stage1}
    "each decision on bridge_idle or bridge_done moves only this bit between two legal codes (REQUEST and WAIT in bit 0, WAIT and SETTLE in bit 2), so either resolved value is a legal next state"
}
}
set exceptions [dict get $exceptions_by_sync $sync_name]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc plain {name} {string map {\\ {}} $name}
proc bit_of {name} {regsub {\$.*$} [plain $name] {}}
proc register_of {name} {regsub {\[[0-9]+\]$} [bit_of $name] {}}

# ================================================================
# Netlist
# ================================================================
if {[catch {
  foreach lef $::env(STRUCTURE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(STRUCTURE_LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(STRUCTURE_DEF)]} {
    read_def $::env(STRUCTURE_DEF)
  } else {
    read_verilog $::env(STRUCTURE_NETLIST)
    link_design $::env(STRUCTURE_TOP)
  }
  set block [ord::get_db_block]
} message]} {
  puts "FAIL netlist not read: $message"
  exit 1
}
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  puts "FAIL netlist holds no instance"
  exit 1
}

# ================================================================
# Cell models
# ================================================================
# Each master is logic (every output a function of its inputs), storage
# (an output on a state variable or without a function: flops, latches,
# clock gates and memories) or other (no output). Functions are turned
# into Tcl expressions over the array v.
set models {}

proc model {master} {
  set name [$master getName]
  if {[dict exists $::models $name]} {
    return [dict get $::models $name]
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} {
    set kind other
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] ne "INPUT"} {
        set kind unknown
      }
    }
    dict set ::models $name [dict create kind $kind buffer 0 inverter 0 inputs {} outputs {} binate {}]
    return [dict get $::models $name]
  }

  set inputs {}
  set outputs {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      lappend inputs [$port bus_name]
    } elseif {$direction in {output inout}} {
      dict set outputs [$port bus_name] [$port function]
    }
  }
  $iterator finish

  set kind [expr {[dict size $outputs] ? "logic" : "other"}]
  dict for {output function} $outputs {
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
    if {$function eq "" || [llength [lmap n $names {if {$n in $inputs} continue; set n}]]} {
      set kind storage
    }
  }
  set binate {}
  if {$kind eq "logic"} {
    dict for {output function} $outputs {
      lappend binate {*}[binate_pins $function]
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} code
      dict set outputs $output [string map {* & + |} $code]
    }
  }
  dict set ::models $name [dict create kind $kind buffer [$cell is_buffer] inverter [$cell is_inverter] \
                             inputs $inputs outputs $outputs \
                             binate [lsort -unique $binate]]
  return [dict get $::models $name]
}

# Inputs that a function takes in both polarities (the select of a
# multiplexer, every input of an exclusive or)
proc binate_pins {function} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!()^]} $function]
  if {"^" in $tokens} {
    return [lmap token $tokens {if {![regexp {^[A-Za-z_]} $token]} continue; set token}]
  }
  set parity {0}
  set invert 0
  set seen {}
  foreach token $tokens {
    switch -- $token {
      ! {set invert [expr {!$invert}]}
      ( {lappend parity [expr {[lindex $parity end] ^ $invert}]; set invert 0}
      ) {set parity [lrange $parity 0 end-1]}
      default {
        dict lappend seen $token [expr {[lindex $parity end] ^ $invert}]
        set invert 0
      }
    }
  }
  set pins {}
  dict for {pin polarities} $seen {
    if {[llength [lsort -unique $polarities]] > 1} {
      lappend pins $pin
    }
  }
  return $pins
}

proc kind_of {inst} {dict get [model [$inst getMaster]] kind}

# Value that an output takes for every value of the inputs not given,
# or "" when it depends on them. An unknown binate input always gives
# "", because the cell can glitch on it even where its function holds.
proc forced_output {code inputs binate given} {
  set free [lmap pin $inputs {if {[dict exists $given $pin]} continue; set pin}]
  foreach pin $free {
    if {$pin in $binate} {
      return ""
    }
  }
  set result ""
  for {set pattern 0} {$pattern < (1 << [llength $free])} {incr pattern} {
    dict for {pin value} $given {
      set v($pin) $value
    }
    set index 0
    foreach pin $free {
      set v($pin) [expr {($pattern >> $index) & 1}]
      incr index
    }
    set value [expr "!!($code)"]
    if {$result eq ""} {
      set result $value
    } elseif {$result != $value} {
      return ""
    }
  }
  return $result
}

# ================================================================
# Net helpers
# ================================================================
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc drives_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {dict get [model [$inst getMaster]] buffer}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Net behind a chain of buffers
proc buffer_root {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [pin_net [$driver getInst] [lindex [dict get [model [[$driver getInst] getMaster]] inputs] 0]]
  }
  return $net
}

# Loads of a net and of the buffers behind it. Inverters pass too
# when asked, for the clock of a gate.
proc buffered_loads {net {inverters 0}} {
  set loads {}
  set ports 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[drives_port $net]} {
      incr ports
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || ($inverters && [dict get [model [$inst getMaster]] inverter])} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $ports
}

# ================================================================
# Storage cells
# ================================================================
set unknown {}
set storage {}
foreach inst [$block getInsts] {
  switch [kind_of $inst] {
    storage {lappend storage $inst}
    unknown {dict incr unknown [[$inst getMaster] getName]}
  }
}
foreach master [dict keys $unknown] {
  fail "no Liberty model for $master ([dict get $unknown $master] instances)"
}
if {![llength $storage]} {
  puts "FAIL netlist holds no flop"
  exit 1
}

# ================================================================
# Reset net
# ================================================================
# The reset copy is the output of the one logic cell that takes both a
# stage of the synchronizer and the net that clears the stages, each
# through buffers alone.
set sync_flops [lmap inst $storage {
  if {![string match $sync_name.* [plain [$inst getName]]]} continue
  set inst
}]
if {![llength $sync_flops]} {
  puts "FAIL no flop of $sync_name"
  exit 1
}

set pin_roots [lsort -unique [lmap inst $sync_flops {buffer_root [pin_net $inst RESET_B]}]]
if {[llength $pin_roots] != 1 || [lindex $pin_roots 0] eq "NULL"} {
  puts "FAIL stages of $sync_name cleared from [llength $pin_roots] nets"
  exit 1
}
set pin_root [lindex $pin_roots 0]

set candidates {}
foreach inst $sync_flops {
  foreach iterm [lindex [buffered_loads [pin_net $inst Q]] 0] {
    set cell [$iterm getInst]
    if {[kind_of $cell] ne "logic"} {
      continue
    }
    foreach input [dict get [model [$cell getMaster]] inputs] {
      if {[buffer_root [pin_net $cell $input]] eq $pin_root} {
        dict set candidates $cell 1
      }
    }
  }
}
if {[dict size $candidates] != 1} {
  puts "FAIL [dict size $candidates] cells take both the stage and the clear of $sync_name"
  exit 1
}
set reset_cell [lindex [dict keys $candidates] 0]
set reset_net [output_net $reset_cell]
if {$reset_net eq "NULL"} {
  puts "FAIL reset cell [plain [$reset_cell getName]] drives no net"
  exit 1
}
puts [format "reset net %s, output of %s (%s), pin %s" [plain [$reset_net getName]] \
        [plain [$reset_cell getName]] [[$reset_cell getMaster] getName] [plain [$pin_root getName]]]

# ================================================================
# Cleared set
# ================================================================
# The asserted reset (0) is carried through every logic cell whose
# output it decides alone. A flop is cleared when its RESET_B is then
# 0. A clock gate is held open when its GATE is then 1, and counts as
# cleared only when every flop it clocks is cleared, because a runt
# pulse from its latch then reaches only flops held in reset.
set forced [dict create $reset_net 0]
set nets [list $reset_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[kind_of $inst] ne "logic"} {
      continue
    }
    set cell [model [$inst getMaster]]
    set given {}
    foreach input [dict get $cell inputs] {
      set input_net [pin_net $inst $input]
      if {$input_net ne "NULL" && [dict exists $forced $input_net]} {
        dict set given $input [dict get $forced $input_net]
      }
    }
    dict for {output code} [dict get $cell outputs] {
      set output_net [pin_net $inst $output]
      if {$output_net eq "NULL" || [dict exists $forced $output_net]} {
        continue
      }
      set value [forced_output $code [dict get $cell inputs] [dict get $cell binate] $given]
      if {$value ne ""} {
        dict set forced $output_net $value
        lappend nets $output_net
      }
    }
  }
}

set cleared {}
set open_gates {}
foreach inst $storage {
  set clear [pin_net $inst RESET_B]
  set gate  [pin_net $inst GATE]
  if {$clear ne "NULL" && [dict exists $forced $clear] && [dict get $forced $clear] == 0} {
    dict set cleared $inst flop
  } elseif {[$inst findITerm D] eq "NULL" && $gate ne "NULL" && [dict exists $forced $gate] \
              && [dict get $forced $gate] == 1} {
    lappend open_gates $inst
  }
}
if {![dict size $cleared]} {
  puts "FAIL no flop is cleared from [plain [$reset_net getName]]"
  exit 1
}

set cleared_gates 0
foreach inst $open_gates {
  lassign [buffered_loads [pin_net $inst GCLK] 1] loads ports
  set others [lmap iterm $loads {
    if {[dict exists $cleared [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} continue
    set iterm
  }]
  if {[llength $loads] && ![llength $others] && !$ports} {
    dict set cleared $inst gate
    incr cleared_gates
  } else {
    puts [format "gate  %-40s held open, clocks %d flops outside the cleared set" \
            [bit_of [$inst getName]] [expr {[llength $others] + $ports}]]
  }
}

set cleared_registers {}
dict for {inst kind} $cleared {
  dict incr cleared_registers [list [register_of [$inst getName]] $kind]
}
foreach key [lsort [dict keys $cleared_registers]] {
  puts [format "cleared %-5s %-40s %4d" [lindex $key 1] [lindex $key 0] [dict get $cleared_registers $key]]
}
foreach inst $sync_flops {
  puts [format "cleared %-5s %-40s %4s  from the pin" stage [bit_of [$inst getName]] 1]
}
puts ""

# ================================================================
# Samplers
# ================================================================
# Sources are the reset net and the outputs of cleared flops and of the
# synchronizer's stages. Their labels are carried forward through logic
# up to the next storage cell. Only the data pin of a storage cell is
# a sampler (D, or GATE of a clock gate): scan data and scan enable are
# shift-mode paths, and clears are the cleared set.
set reset_label [dict get $reset_labels $sync_name]
set labels [dict create $reset_net [list $reset_label]]
set source_nets [dict create $reset_net $reset_label]
foreach inst [concat [dict keys $cleared] $sync_flops] {
  if {[dict exists $cleared $inst] && [dict get $cleared $inst] eq "gate"} {
    continue
  }
  set q [pin_net $inst Q]
  if {$q ne "NULL"} {
    set label [register_of [$inst getName]]
    dict lappend labels $q $label
    dict set source_nets $q $label
  }
}

set samplers {}
set stray_pins {}
set memory_pins 0
set nets [dict keys $labels]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set carried [dict get $labels $net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    switch [kind_of $inst] {
      logic {
        foreach output [dict keys [dict get [model [$inst getMaster]] outputs]] {
          set output_net [pin_net $inst $output]
          if {$output_net eq "NULL"} {
            continue
          }
          set before [expr {[dict exists $labels $output_net] ? [dict get $labels $output_net] : {}}]
          set after [lsort -unique [concat $before $carried]]
          if {[llength $after] > [llength $before]} {
            dict set labels $output_net $after
            lappend nets $output_net
          }
        }
      }
      storage {
        if {[dict exists $cleared $inst] || $inst in $sync_flops} {
          continue
        }
        set data [expr {[$inst findITerm D] ne "NULL" ? "D" : "GATE"}]
        if {$pin eq $data} {
          set before [expr {[dict exists $samplers $inst] ? [dict get $samplers $inst] : {}}]
          dict set samplers $inst [lsort -unique [concat $before $carried]]
        } elseif {[[$inst getMaster] isBlock]} {
          incr memory_pins
        } elseif {$pin ni {SCD SCE}} {
          dict set stray_pins "[bit_of [$inst getName]]/$pin" $carried
        }
      }
    }
  }
}
if {$memory_pins} {
  puts "note: $memory_pins memory input pins lie in the cone, not checked"
}

# A clear that the reset does not force, or a clock, in the cone
dict for {pin sources} $stray_pins {
  fail "$pin lies in the cone of [join $sources {, }]"
}

# ================================================================
# Classes
# ================================================================
# A first stage takes the source through buffers alone, and its output
# reaches, apart from scan data, only the D pin of one further flop.
proc first_stage {inst} {
  set d [pin_net $inst D]
  if {$d eq "NULL" || ![dict exists $::source_nets [buffer_root $d]]} {
    return 0
  }
  lassign [buffered_loads [pin_net $inst Q]] loads ports
  set loads [lmap iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    set iterm
  }]
  if {$ports || [llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  expr {[[$load getMTerm] getName] eq "D" && [$load getInst] ne $inst && [kind_of [$load getInst]] eq "storage"}
}

# A sampler is masked when, in ternary simulation with every source
# unknown, its data pin is known for each value of the other inputs of
# its cone. It can then neither change nor glitch on a clear. Cones
# with more than mask_inputs other inputs are not tried.
set mask_inputs 16

proc cone_walk {net} {
  if {[dict exists $::cone_seen $net]} {
    return
  }
  dict set ::cone_seen $net 1
  if {[dict exists $::source_nets $net]} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq "" || [kind_of [$driver getInst]] ne "logic"} {
    lappend ::cone_leaves $net
    return
  }
  set inst [$driver getInst]
  set cell [model [$inst getMaster]]
  set pins {}
  foreach input [dict get $cell inputs] {
    set input_net [pin_net $inst $input]
    if {$input_net ne "NULL"} {
      cone_walk $input_net
      lappend pins $input $input_net
    }
  }
  lappend ::cone_gates [list $net [dict get [dict get $cell outputs] [[$driver getMTerm] getName]] \
                          [dict get $cell inputs] [dict get $cell binate] $pins]
}

proc masked {net} {
  set ::cone_seen {}
  set ::cone_leaves {}
  set ::cone_gates {}
  cone_walk $net
  set inputs [llength $::cone_leaves]
  if {$inputs > $::mask_inputs} {
    return [list 0 "a cone of $inputs inputs, too wide to simulate"]
  }
  for {set pattern 0} {$pattern < (1 << $inputs)} {incr pattern} {
    set values {}
    set index 0
    foreach leaf $::cone_leaves {
      dict set values $leaf [expr {($pattern >> $index) & 1}]
      incr index
    }
    foreach gate $::cone_gates {
      lassign $gate output code pins binate connections
      set given {}
      foreach {pin input_net} $connections {
        if {[dict exists $values $input_net]} {
          dict set given $pin [dict get $values $input_net]
        }
      }
      set value [forced_output $code $pins $binate $given]
      if {$value ne ""} {
        dict set values $output $value
      }
    }
    if {![dict exists $values $net]} {
      return [list 0 "a cone of $inputs inputs that passes a source"]
    }
  }
  return [list 1 "blocked for each value of $inputs inputs and [llength $::cone_gates] cells"]
}

set used {}
set counts {synchronizer 0 excused 0 masked 0}
set rows {}
dict for {inst sources} $samplers {
  lappend rows [list [bit_of [$inst getName]] $inst $sources]
}
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name inst sources
  if {[first_stage $inst]} {
    puts [format "%-12s %-34s from %s" synchronizer $name [join $sources ", "]]
    dict incr counts synchronizer
    continue
  }
  set entry ""
  foreach {pattern allowed reason} $exceptions {
    if {[string match $pattern $name]} {
      set entry [list $pattern $allowed $reason]
      break
    }
  }
  if {$entry eq ""} {
    set data [expr {[$inst findITerm D] ne "NULL" ? "D" : "GATE"}]
    lassign [masked [pin_net $inst $data]] proved detail
    if {$proved} {
      puts [format "%-12s %-34s from %s: %s" masked $name [join $sources ", "] $detail]
      dict incr counts masked
    } else {
      fail [format "%-34s samples %s, no first stage, exception or mask (%s)" $name [join $sources ", "] $detail]
    }
    continue
  }
  lassign $entry pattern allowed reason
  dict set used $pattern 1
  set others [lmap source $sources {
    if {[llength [lmap a $allowed {if {![string match $a $source]} continue; set a}]]} continue
    set source
  }]
  if {[llength $others]} {
    fail [format "%-34s samples %s, beyond its exception" $name [join $others ", "]]
    continue
  }
  puts [format "%-12s %-34s from %s: %s" excused $name [join $sources ", "] $reason]
  dict incr counts excused
}
foreach {pattern allowed reason} $exceptions {
  if {![dict exists $used $pattern]} {
    fail "stale exception $pattern matches no sampler"
  }
}
puts ""

# ================================================================
# Result
# ================================================================
set flops [expr {[dict size $cleared] - $cleared_gates}]
puts [format "reset structure: %d flops and %d gates cleared, %d samplers, %d synchronizers, %d excused, %d masked, %d failures" \
        $flops $cleared_gates [dict size $samplers] [dict get $counts synchronizer] [dict get $counts excused] \
        [dict get $counts masked] $failures]
if {$failures} {
  exit 1
}
exit 0
