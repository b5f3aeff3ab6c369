# ---------------------------------------------------------------
# ttr_monitor.test.sdc  Test mode constraints, reset bypass
# ---------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================
create_clock -name core_clk -period  7.14 [get_ports core_clk]
create_clock -name fab_clk  -period 20.00 [get_ports fab_clk]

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
# Test mode holds test_mode high and scan_en low. The flops take their
# functional data inputs on the functional clocks, and every reset
# synchronizer passes its reset pin straight through, so the tester
# clears and releases both domains from core_rst_n and fab_rst_n.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Sample input, west edge
set sample_inputs [get_ports {dc_i* dc_q* dc_valid}]
set_input_delay  {*}$core_outside -max 3.2 $sample_inputs
set_input_delay  {*}$core_outside -min 0.0 $sample_inputs

# Decoded stream and interrupt, east edge
set stream_outputs [get_ports {dec_data* dec_valid irq}]
set_input_delay  {*}$core_outside -max 2.9 [get_ports dec_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 2.9 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# AHB-Lite slave, north edge
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fab_outside  -max 10.0 $ahb_inputs
set_input_delay  {*}$fab_outside  -min  0.0 $ahb_inputs
set_output_delay {*}$fab_outside  -max  9.0 $ahb_outputs
set_output_delay {*}$fab_outside  -min  0.0 $ahb_outputs

# ================================================================
# Resets
# ================================================================
# Each reset pin clears flops of both domains through the bypass, so
# it gets a budget against each clock. The core reset reaches every
# core flop, and its tree takes most of the core period, so it is
# given only half a nanosecond. The fabric reset reaches few core
# flops, and its budget of 2 ns leaves its paths into the fabric
# domain within the crossing bound below at 6.25 ns as well.
set core_reset [get_ports core_rst_n]
set fab_reset  [get_ports fab_rst_n]
set_input_delay  {*}$core_outside -max 0.5            $core_reset
set_input_delay  {*}$core_outside -min 0.0            $core_reset
set_input_delay  {*}$fab_outside  -max 0.5 -add_delay $core_reset
set_input_delay  {*}$fab_outside  -min 0.0 -add_delay $core_reset
set_input_delay  {*}$core_outside -max 2.0            $fab_reset
set_input_delay  {*}$core_outside -min 0.0            $fab_reset
set_input_delay  {*}$fab_outside  -max 2.0 -add_delay $fab_reset
set_input_delay  {*}$fab_outside  -min 0.0 -add_delay $fab_reset

# A budget against one clock is asynchronous to the flops of the
# other, so those paths are bounded like a crossing, to one core
# period with the budget and the clock's mean arrival counted in, and
# have no hold check. That is why each pin has the same budget against
# both clocks.
set reset_pins [get_ports {core_rst_n fab_rst_n}]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks core_clk] -through $reset_pins -to [get_clocks fab_clk]
set_false_path -hold                     -from [get_clocks core_clk] -through $reset_pins -to [get_clocks fab_clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks fab_clk]  -through $reset_pins -to [get_clocks core_clk]
set_false_path -hold                     -from [get_clocks fab_clk]  -through $reset_pins -to [get_clocks core_clk]

# ================================================================
# Bridge crossings
# ================================================================
# Request, fabric to core. The first synchronizer stage takes it
# asynchronously, so only its wire and cell delay is bounded, to one
# core period, and it has no hold check.
set request            [get_cells {u_bridge.request$*}]
set request_sync       [get_pins  {u_bridge.u_request_sync.stage0*/D}]
set_max_delay 7.14 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold                     -from $request -to $request_sync

# Acknowledge, core to fabric, bounded like the request.
set acknowledge        [get_cells {u_bridge.acknowledge$*}]
set acknowledge_sync   [get_pins  {u_bridge.u_acknowledge_sync.stage0*/D}]
set_max_delay 7.14 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold                     -from $acknowledge -to $acknowledge_sync

# Address, write flag and write data, fabric to core. They are held
# from before the request rises until the next access is accepted, and
# the core captures them two or more core cycles after the request. A
# bound of one core period keeps them settled before that capture.
set held_access        [get_cells {u_bridge.held_address* u_bridge.held_write*}]
set access_capture     [get_pins  {u_bridge.access_address*/D u_bridge.access_write*/D}]
set_max_delay 7.14 -ignore_clock_latency -from $held_access -to $access_capture
set_false_path -hold                     -from $held_access -to $access_capture

# Read data and error, core to fabric. They are held from before the
# acknowledge rises while it stays high, and the fabric captures them
# two or more fabric cycles after it. They are bounded like the access.
set held_read          [get_cells {u_bridge.held_read_data* u_bridge.held_error*}]
set read_capture       [get_pins  {u_bridge.fab_read_data*/D u_bridge.fab_error*/D}]
set_max_delay 7.14 -ignore_clock_latency -from $held_read -to $read_capture
set_false_path -hold                     -from $held_read -to $read_capture

# ================================================================
# Scan pins
# ================================================================
# The scan pins carry nothing in test mode, where scan_en = 0 deselects
# every scan data input, and nothing reads the scan outputs. Each is
# bounded to one core period without a hold check, once the scan swap
# has connected them.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
  set_max_delay 7.14 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold                     -from [get_ports scan_in*]
  set_max_delay 7.14 -ignore_clock_latency -to   [get_ports scan_out*]
  set_false_path -hold                     -to   [get_ports scan_out*]
}

# The lockup latch after the fabric head of one chain drives only the
# scan data input of a core flop, which scan_en = 0 deselects. That
# path crosses from fab_clk to core_clk and is bounded like a crossing.
set lockup [get_cells -quiet -filter "ref_name =~ sg13g2_dll*" *]
if {[llength $lockup]} {
  set_max_delay 7.14 -ignore_clock_latency -from $lockup
  set_false_path -hold                     -from $lockup
}
