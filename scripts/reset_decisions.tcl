# ---------------------------------------------------------------
# reset_decisions.tcl  Proof that each slave decision changes one bit
# ---------------------------------------------------------------

# Slave, with its flops turned into inputs (Q) and outputs (D)
# The clock gate cell is modelled as a plain AND; only the flops on the
# free fabric clock take part in the proof.
yosys read_verilog $::env(DECISIONS_SLAVE) $::env(DECISIONS_GATE) $::env(DECISIONS_CELL)
yosys hierarchy -top ttr_ahb_slave
yosys proc
yosys flatten
yosys opt_clean
yosys expose -evert-dff -sep __
yosys opt_clean

# Two copies against each other
yosys read_verilog $::env(DECISIONS_MITER)
yosys hierarchy -top ttr_slave_decisions
yosys flatten
yosys opt_clean
yosys sat -prove ok 1 -verify -show-inputs -show-outputs
