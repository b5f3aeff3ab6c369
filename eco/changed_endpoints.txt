# Endpoints whose next-state function or clock-gate enable differs between
# release 1.3's synthesized netlist and revision 2's, with registers paired
# by name (equivalence comparison of the two netlists, make eco-endpoints
# LEVEL=ttr_monitor_eco).
# instance                                      pin
u_bridge.held_read_data[0]$_DFF_PP0_            D
u_bridge.held_read_data[1]$_DFF_PP0_            D
u_regs.status[5]$_DFF_PP0_                      D
u_regs.u_status_gate.u_cell                     GATE
u_regs.u_stream_drop_gate.u_cell                GATE
u_stream_out.g_place[0].u_place_gate.u_cell     GATE
u_stream_out.g_place[10].u_place_gate.u_cell    GATE
u_stream_out.g_place[11].u_place_gate.u_cell    GATE
u_stream_out.g_place[12].u_place_gate.u_cell    GATE
u_stream_out.g_place[13].u_place_gate.u_cell    GATE
u_stream_out.g_place[14].u_place_gate.u_cell    GATE
u_stream_out.g_place[1].u_place_gate.u_cell     GATE
u_stream_out.g_place[2].u_place_gate.u_cell     GATE
u_stream_out.g_place[3].u_place_gate.u_cell     GATE
u_stream_out.g_place[4].u_place_gate.u_cell     GATE
u_stream_out.g_place[5].u_place_gate.u_cell     GATE
u_stream_out.g_place[6].u_place_gate.u_cell     GATE
u_stream_out.g_place[7].u_place_gate.u_cell     GATE
u_stream_out.g_place[8].u_place_gate.u_cell     GATE
u_stream_out.g_place[9].u_place_gate.u_cell     GATE
u_stream_out.stored[0]$_DFF_PP0_                D
u_stream_out.u_write_gate.u_cell                GATE
