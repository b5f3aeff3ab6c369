# ---------------------------------------------------------------
# abstract_bad.tcl  Abstract LEF copy with wrong pins and obstructions
# ---------------------------------------------------------------
# tclsh tests/faults/abstract_bad.tcl LEF COPY
#
# Deliberate test bug: core_clk moves to the east edge, irq to
# TopMetal2, and the Metal4 obstruction is left out.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh abstract_bad.tcl LEF COPY"
  exit 2
}
lassign $argv lef_file copy_file

set channel [open $lef_file r]
set lines [split [read $channel] "\n"]
close $channel

set width ""
set pin ""
set in_obstruction 0
set skip_layer 0
set damaged {}
set copy {}
foreach line $lines {
  regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }

  # Metal4 obstruction left out
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip_layer [expr {$layer eq "Metal4"}]
    if {$skip_layer} {
      dict set damaged obstruction 1
    }
  }
  if {$in_obstruction && $skip_layer} {
    if {[regexp {^\s*END\M} $line]} {
      set skip_layer 0
    } else {
      continue
    }
  }

  # core_clk on the east edge
  if {$pin eq "core_clk" && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> lead x0 y0 x1 y1 tail]} {
    set line [format "%s%.3f %s %s %s%s" $lead [expr {$width - ($x1 - $x0)}] $y0 $width $y1 $tail]
    dict set damaged core_clk 1
  }

  # irq on TopMetal2
  if {$pin eq "irq" && [regexp {^(\s*LAYER\s+)\S+(\s*;.*)$} $line -> lead tail]} {
    set line "${lead}TopMetal2$tail"
    dict set damaged irq 1
  }
  lappend copy $line
}

if {[dict size $damaged] != 3} {
  puts stderr "abstract_bad: damaged only [dict keys $damaged] in $lef_file"
  exit 1
}
set channel [open $copy_file w]
puts -nonewline $channel [join $copy "\n"]
close $channel
