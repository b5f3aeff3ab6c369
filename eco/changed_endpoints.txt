# Endpoints whose next-state function differs between release 1.1's
# synthesized netlist and the patched copy's, with registers paired by
# name (equivalence comparison of the two netlists, make eco-endpoints).
# instance                                   pin
u_ahb_slave.state[0]$_DFF_PN0_               D
u_ahb_slave.state[1]$_DFF_PN0_               D
u_ahb_slave.state[2]$_DFF_PN0_               D
u_ahb_slave.settle_count[0]$_DFF_PN0_        D
u_ahb_slave.settle_count[1]$_DFF_PN0_        D
u_ahb_slave.ahb_hreadyout$_DFF_PN1_          D
u_ahb_slave.ahb_hresp$_DFF_PN0_              D
u_ahb_slave.core_ready_0$_DFF_P_             D
u_ahb_slave.u_response_gate.u_cell           GATE
u_bridge.request$_DFF_PN0_                   D
