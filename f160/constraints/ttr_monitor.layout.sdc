# ---------------------------------------------------------------
# ttr_monitor.layout.sdc  Layout additions to the functional constraints
# ---------------------------------------------------------------
# Appended to the layout's copy of the functional constraints, in which
# scan_en is free and the scan inputs keep no hold waiver.

# ================================================================
# Scan inputs
# ================================================================
# In shift the tester may change a scan input at the mean clock arrival
# (a minimum input delay of 0.0 against core_clk, also for the chain
# that starts in the fabric domain), so hold into the head of every
# chain is repaired here against that budget at both corners. Setup
# keeps the bound of one core period from the scan pins section.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max 0.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
