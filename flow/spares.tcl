# ---------------------------------------------------------------
# spares.tcl  Spare-cell groups after detailed placement
# ---------------------------------------------------------------
# The groups of release 1.2, placed by the flow on free sites once the
# logic is legal. They are fixed (FIRM) so that later legalisation
# leaves them, and their tie nets are kept from repair, since a tied
# input needs no buffer.

set eco_dir [file join [file dirname [file dirname [info script]]] eco]
source [file join $eco_dir place.tcl]
source [file join $eco_dir spares.tcl]

build_site_map
set groups [add_spare_groups $spare_columns $spare_rows $spare_cells $::env(REPORTS_DIR)/spares.csv]

foreach inst $::spare_instances {
  $inst setPlacementStatus FIRM
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    set_dont_touch [$net getName]
  }
}
global_connect
puts "Spare groups: $groups, [llength $::spare_instances] cells"
