# ---------------------------------------------------------------
# ttr_monitor.common.toml  Budgets and exceptions of every level
# ---------------------------------------------------------------

# Four times the default time-outs, since the deck check with the kit's
# extra rules took 22 minutes on this die in run 05.
patience = 4

# ================================================================
# Shift mode port budgets
# ================================================================
# The functional ports keep their functional budgets in shift, against
# the 40 ns tester clock. The tester drives and strobes the scan pins
# with a quarter of the shift period outside on each side.
[[timing.port]]
name     = "dc_*"
modes    = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ================================================================
# Test mode port budgets
# ================================================================
# Test mode runs on the functional clocks, so the data ports keep their
# functional budgets. Each reset pin has the same budget against both
# clocks, and the core reset's is short because it reaches every core
# flop through the bypass.
[[timing.port]]
name     = "dc_*"
modes    = ["test"]
input_ns = [0.0, 3.2]

[[timing.port]]
name      = "dec_*"
modes     = ["test"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "irq"
modes     = ["test"]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "ahb_*"
modes     = ["test"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name     = "core_rst_n"
modes    = ["test"]
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "fab_rst_n"
modes    = ["test"]
input_ns = [0.0, 2.0]

# ================================================================
# Memories
# ================================================================
# Survivor bits (u_surv0, u_surv1)
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Doppler and power logs (u_dlog0, u_dlog1, u_plog0, u_plog1)
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ================================================================
# Clock domain crossings
# ================================================================
# Resets in functional mode
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous; a reset synchronizer in each domain asserts at once and releases after two edges"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_q"]
modes  = ["func"]
reason = "fab_clk register of the AHB reset; it clears only the core's reset synchronizer of the fabric reset, whose output clears only the bridge acknowledge and reaches the shadow hold through a two-flop synchronizer"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request"]
reason = "four-phase request from the fabric half, taken by a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge"]
reason = "four-phase acknowledge from the core half, taken by a two-flop synchronizer in the fabric domain"

# Data held by the handshake
[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_address", "u_bridge.held_write", "u_bridge.held_write_data"]
reason = "loaded before the request rises and held until the next access is accepted; the core captures them once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_read_data", "u_bridge.held_error"]
reason = "loaded before the acknowledge rises and held while it is high; the fabric captures them once its synchronized acknowledge is high"

# ================================================================
# Allowed structures
# ================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the slave treats each pair alike"

[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch between the fabric-domain head and the core flops of one scan chain, transparent while fab_clk is low"

# ================================================================
# Decks
# ================================================================
# The kit's extra rules run too, although a release leaves them out above
# 10,000 cells. In run 05 they found no marker.
[decks]
extra_rules = true
