# ---------------------------------------------------------------
# ttr_monitor.shift.sdc  Scan shift mode constraints
# ---------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================
# Both clocks come from one tester clock in phase, so every path
# between them is timed as a synchronous path.
create_clock -name core_clk -period 40.00 -waveform {0 20} [get_ports core_clk]
create_clock -name fab_clk  -period 40.00 -waveform {0 20} [get_ports fab_clk]

set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -setup 0.50 [get_clocks fab_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ================================================================
# Mode
# ================================================================
# Shift mode holds scan_en and test_mode high. Every flop then loads
# its scan data input, every clock gate is open and test_mode takes
# the reset synchronizers out of the reset paths.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

# ================================================================
# Drivers and loads
# ================================================================
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load         0.020                         [all_outputs]
set_max_fanout   8                             [current_design]

# ================================================================
# Port budgets
# ================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Scan chains, south edge
# The tester drives and strobes the scan pins on the tester clock. A
# quarter of the shift period is left outside on each side, which
# covers the chip's route to its test pads and leaves 20 ns for the
# path between the pin and the end of the chain.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_outside -max 10.0 $scan_inputs
set_input_delay  {*}$core_outside -min  0.0 $scan_inputs
set_output_delay {*}$core_outside -max 10.0 $scan_outputs
set_output_delay {*}$core_outside -min  0.0 $scan_outputs

# Functional ports
# They keep their functional budgets. Each still reaches a functional
# data input or leaves a register, so a budget keeps it constrained.
set sample_inputs  [get_ports {dc_i* dc_q* dc_valid}]
set stream_outputs [get_ports {dec_data* dec_valid irq}]
set_input_delay  {*}$core_outside -max 3.2 $sample_inputs
set_input_delay  {*}$core_outside -min 0.0 $sample_inputs
set_input_delay  {*}$core_outside -max 2.9 [get_ports dec_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 2.9 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fab_outside  -max 10.0 $ahb_inputs
set_input_delay  {*}$fab_outside  -min  0.0 $ahb_inputs
set_output_delay {*}$fab_outside  -max  9.0 $ahb_outputs
set_output_delay {*}$fab_outside  -min  0.0 $ahb_outputs

# ================================================================
# Bridge crossings
# ================================================================
# In shift, scan_en = 1 deselects the functional data input of every
# capture register below, so these paths carry nothing. The two clock
# trees are built apart for the functional mode, where the clocks are
# asynchronous, so hold across them is not repaired. Each path keeps
# the functional bound of one core period and has no hold check.
set request            [get_cells {u_bridge.request$*}]
set request_sync       [get_pins  {u_bridge.u_request_sync.stage0*/D}]
set_max_delay 6.25 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold                     -from $request -to $request_sync

# Acknowledge, core to fabric
set acknowledge        [get_cells {u_bridge.acknowledge$*}]
set acknowledge_sync   [get_pins  {u_bridge.u_acknowledge_sync.stage0*/D}]
set_max_delay 6.25 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold                     -from $acknowledge -to $acknowledge_sync

# Held address, write flag and write data, fabric to core
set held_access        [get_cells {u_bridge.held_address* u_bridge.held_write*}]
set access_capture     [get_pins  {u_bridge.access_address*/D u_bridge.access_write*/D}]
set_max_delay 6.25 -ignore_clock_latency -from $held_access -to $access_capture
set_false_path -hold                     -from $held_access -to $access_capture

# Held read data and error, core to fabric
set held_read          [get_cells {u_bridge.held_read_data* u_bridge.held_error*}]
set read_capture       [get_pins  {u_bridge.fab_read_data*/D u_bridge.fab_error*/D}]
set_max_delay 6.25 -ignore_clock_latency -from $held_read -to $read_capture
set_false_path -hold                     -from $held_read -to $read_capture
