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

# ================================================================
# Test mode reset paths
# ================================================================
# test_mode is free here as well, so the bypass of each reset
# synchronizer also passes its pin, and the layout repairs those paths
# for the test mode's budgets (ttr_monitor.test.sdc). The core reset
# reaches every clear through the bypass within one core period less
# its 0.5 ns budget, the setup uncertainty, 0.3 ns for the spread of
# clock arrivals and 1.2 ns, since the bound also counts the clears'
# recovery time (up to 1.07 ns at the slow corner) and the clock's own
# arrival at the flops is not counted. The fabric reset reaches the core's clears within
# one core period less its 2 ns budget and the same margins. Its
# functional input delay of 10 ns counts in that bound.
set_max_delay [expr {7.14 - 2.2}]        -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay [expr {10.0 + 7.14 - 2.5}] -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks core_clk]
set_false_path -hold                                     -from [get_ports fab_rst_n] -to [get_clocks core_clk]

# With test_mode free, the fabric reset register also reaches the
# acknowledge through both bypasses, which no mode selects together. It
# keeps the bound of its path to the core synchronizer.
set_max_delay 7.14 -ignore_clock_latency -from [get_cells {fab_rst_q*}] -to [get_clocks core_clk]
set_false_path -hold                     -from [get_cells {fab_rst_q*}] -to [get_clocks core_clk]
