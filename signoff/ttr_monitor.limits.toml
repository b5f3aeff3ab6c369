# TT&R monitor block limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.14

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# test mode (test_mode 1, scan_en 0) runs on the functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["test"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = "fab_clk"
modes = ["test"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]
optional = true

# drivers and loads, every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# sample input, west edge
[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 3.2]

# decoded stream and interrupt, east edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.9]

# AHB-Lite slave, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# AHB reset, released synchronously to fab_clk
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 10.0]

# sustained throughput of the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 1.5:1 core at 52% starting utilization
# of the frozen gated netlist (628,544 um2 cells + 565,255 um2 SRAMs),
# 1,856.16 x 1,239.84 um inside a 12 um pin ring; 1,880.16 x 1,262.52 um die
[[goal]]
figure = "die_area_um2"
max = 2375000
