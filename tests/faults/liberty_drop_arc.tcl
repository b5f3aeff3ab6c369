# ---------------------------------------------------------------
# liberty_drop_arc.tcl  Liberty view copy with one setup arc removed
# ---------------------------------------------------------------
# tclsh tests/faults/liberty_drop_arc.tcl LIBERTY COPY [PIN]
#
# Deliberate test bug: the setup check of one input pin (dc_valid by
# default) is taken out of the block's timing view.

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh liberty_drop_arc.tcl LIBERTY COPY \[PIN\]"
  exit 2
}
lassign $argv liberty_file copy_file pin
if {$pin eq ""} {
  set pin dc_valid
}

set channel [open $liberty_file r]
set lines [split [read $channel] "\n"]
close $channel

# Timing groups are collected whole inside the pin, and a group whose
# type is setup_rising is dropped.
set copy {}
set in_pin 0
set group {}
set depth 0
set dropped 0
foreach line $lines {
  if {![llength $group] && [regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set in_pin [expr {$name eq $pin}]
  }
  if {$in_pin && ![llength $group] && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {[llength $group]} {
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0} {
      if {[regexp {timing_type\s*:\s*setup_rising} [join $group "\n"]]} {
        incr dropped
      } else {
        lappend copy {*}$group
      }
      set group {}
    }
    continue
  }
  lappend copy $line
}

if {!$dropped} {
  puts stderr "liberty_drop_arc: no setup arc of $pin in $liberty_file"
  exit 1
}
set channel [open $copy_file w]
puts -nonewline $channel [join $copy "\n"]
close $channel
