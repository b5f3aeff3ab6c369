# ---------------------------------------------------------------
# placed_bad.func.sdc  Clocks only, with a name that matches nothing
# ---------------------------------------------------------------

create_clock -name core_clk -period  7.14 [get_ports core_clk]
create_clock -name fab_clk  -period 20.00 [get_ports fab_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The request flop exists, the second register does not
set_false_path -hold -from [get_cells {u_bridge.request$* u_bridge.request_copy*}]
