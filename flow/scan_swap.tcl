# ---------------------------------------------------------------
# scan_swap.tcl  Flops swapped for their scan twins
# ---------------------------------------------------------------
# Runs right after the floorplan, before the power grid, because the
# stock scan_replace crashes on this kit once the grid exists. The scan
# data pins stay open until the chains are stitched after the first
# global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net == "NULL"} {
  utl::error FLW 10 "Port scan_en has no net."
}

# Swap
# The twin has two more pins, which swapMaster refuses, so each flop is
# built again under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $name]]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}

# Flops left without a twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] == "NULL"
      && ![string match "sg13g2_*lgcp*" [$master getName]]} {
    puts "Flop without scan: [$inst getName] ([$master getName])"
    incr plain
  }
}

puts "Scan swap: $swapped flops swapped, $plain sequential cells without scan."

# Constraints again
# Destroying a flop drops the exceptions that name it, so the
# constraints are read once more onto the scan flops.
read_sdc $::env(FUNC_SDC_FILE)
