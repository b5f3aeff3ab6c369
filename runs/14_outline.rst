.. ---------------------------------------------------------------
.. 14_outline.rst  Layout of the re-derived outline, recorded
.. ---------------------------------------------------------------

===============================================
Run 14: layout of the re-derived outline
===============================================

Release 1.0 kept the outline frozen from the netlist before the clock
gates, so the gated netlist started at 50.0% in it. Run 14 built the block
in the outline derived again from the gated netlist (specification,
section 7): a core of 1,856.16 x 1,239.84 um and a die of 1,880.16 x
1,262.52 um. It ran in the working build folder of commit 100b2dd from
synthesis on, with eight threads. The floorplan was judged at placement
and global route before detailed routing, and the sign-off command was
then run with ``--record`` on the finished build. Its verdict line was:

::

    SIGNOFF PASS ttr_monitor: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures it wrote to ``signoff.csv`` are held by every later run, and
the feed points were written again from its routed layout (168 on VDD and
144 on VSS, none outside the die).

1. Two grid failures on the way
===============================

The first floorplan stopped in the power grid:

::

    [WARNING PDN-0178] Remaining channel (12.0000, 910.7600) - (1868.1600, 926.3200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The grid script had centred the Metal5 straps on the row grid, so each
strap lay right above a Metal1 rail and blocked that rail's via stack to
TopMetal1. The release 1.0 offset (17.01 um) was half a row off the rail
grid for this reason, which the script had not stated. The script now
snaps the Metal5 offset to half a row, and says why.

The second floorplan built, but its TopMetal1 straps counted 25 on VSS
and 24 on VDD: the grid generator draws a strap whose left edge still
lies inside the core, and the 25th VSS strap ended 0.08 um past the core
edge. ``-number_of_straps`` now limits each layer to its whole pairs, and
a count on the floorplan database gave 24 TopMetal1 straps of each net
(VSS from x = 51.84 um, VDD to x = 1,828.44 um) and 20 Metal5 straps of
each net.

2. Placement and global route
=============================

The placement picture (``ttr_monitor_placed.png``) shows the data-flow
arrangement of release 1.0 in the narrower gaps. Global routing ended
with 5 overflowed edges, each one track over, and a worst setup slack of
+0.20 ns after its repair, which the next steps were allowed on. The
detailed router then finished with no violation. ``make overflow-map``
placed the 6 edges of the final congestion report, each one track over,
as given in the following table. Distances are to the nearest macro.

=====================================  =====  ============================  ==========
Place (um)                             Edges  Layer by guide                To macro
=====================================  =====  ============================  ==========
(965, 554) to (1037, 569), west of     2      Metal2 and Metal4, vertical   155 to 210
``u_surv1``
(994, 713), west of ``u_surv0``        1      Metal2 and Metal4, vertical   178
(115, 382), above ``u_dlog0``          1      Metal3, horizontal            255
(1102, 1051), below ``u_plog1``        1      Metal3, horizontal            75
(1109, 202), above ``u_dlog1``         1      Metal2 and Metal4, vertical   75
=====================================  =====  ============================  ==========

Release 1.0 ended with 4 such edges, all in logic. Two of the new edges
lie 75 um from a log bank's pin edge, where the narrower gaps bring logic
nearer to the SRAM pins, and the others lie in dense logic as before. The
map lists the nets of each edge. The two edges west of ``u_surv1`` carry
26 nets, mostly local, with one ``scan_en`` branch, and those above
``u_dlog0`` and below ``u_plog1`` carry only local nets of the top level.
They were not examined further.

3. Timing
=========

The sign-off slacks are +0.184 ns for setup and +0.076 ns for hold, both
positive in both modes. ``make worst-paths`` on the sign-off command's
own parasitics gave the following paths.

=====================  ======================================  =======================================  ======  ============
Check                  Startpoint                              Endpoint                                 Levels  Clock skew
=====================  ======================================  =======================================  ======  ============
setup, func, slow      ``u_demod.timing_error[2]``             ``u_demod.u_symbol_loop.product_1[29]``  35      -0.144 ns
+0.184 ns                                                      (D)
hold, func and shift,  ``u_surv0.read_data[16]``               ``u_viterbi.g_group[2]``                 0       +0.126 ns
fast, +0.076 ns                                                ``.group_decision[1]`` (SCD)
hold, shift, fast,     port ``scan_in[3]``                     ``u_demod.u_symbol_loop.product_2[8]``   1       port
from scan inputs                                               (SCD)
+0.111 ns
=====================  ======================================  =======================================  ======  ============

The ten worst setup endpoints are all loop-filter products of the
demodulator (``u_symbol_loop`` and ``u_sub_loop``, +0.184 to +0.310 ns).
The same endpoint had +0.756 ns on release 1.0's layout, timed the same
way. Its capture clock arrives 0.35 ns earlier in the smaller die, and its
data path, 6.39 ns over 35 cells, is 0.21 ns longer. Both come from
placement and the new tree. The next change, if margin is wanted, is to
build the product registers' gated subtree to the depth of the launching
error register's.

The hold path is a scan hop from a survivor read-data register into the
decoder, whose gated clock arrives 0.126 ns later. The scan-input hold,
which release 1.0 left to placement (+0.036 ns), is now repaired by the
flow against the shift budget and reads +0.111 ns.

4. Power and IR drop
====================

The sign-off power rose from 17.45 mW to 18.53 mW, all of it in the clock
(4.56 to 5.73 mW). A sum of the sign-off command's power per instance
shows that the ungated ``core_clk`` trunk holds 141 buffers against 41 in
release 1.0, drawing 2.22 mW against 0.97 mW, while the flops, gates and
leaf buffers draw what they did. The tree in the smaller die is shorter
(latest register 1.845 ns against 2.202 ns at the slow corner), and the
tree builder pads the register branches to keep the SRAM clock pins
1.0 ns ahead (0.780 to 0.824 ns). The next change was therefore a
smaller advance, which run 16 made (0.8 ns, 82 trunk buffers).

The worst static drop rose from 0.045% to 0.095% (1.13 mV, VDD) at the
sign-off feed. It lies at the sample input buffers on the west core edge,
77 um from the first VDD strap, since the centred pairs put VSS first on
the west edge and VDD first on the east one. The windows of the
integration notes were computed on this layout with copies of the
configuration that set the power window or the 200 um feed points.

5. Not covered
==============

The nets of the overflowed edges were listed but not examined. The power windows rest on
the workload's activity without glitches, as the sign-off figure does.
