# ---------------------------------------------------------------
# deep_clock_tree.sdc  Clock of the deep clock tree case
# ---------------------------------------------------------------

create_clock -name core_clk -period 7.14 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_timing_derate -late 1.05
