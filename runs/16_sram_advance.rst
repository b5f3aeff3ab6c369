.. ---------------------------------------------------------------
.. 16_sram_advance.rst  SRAM clock advance of 0.8 ns, recorded
.. ---------------------------------------------------------------

===============================================
Run 16: SRAM clock advance of 0.8 ns
===============================================

Run 14 found the free ``core_clk`` trunk padded with 141 buffers, against
41 in release 1.0, which cost 1.2 mW of clock power. The tree in the new
core reaches the registers in about 1.5 ns, and the tree builder delayed
them to keep the SRAM clock pins the requested 1.0 ns ahead. Run 16 asks
for an advance of 0.8 ns (``SRAM_CLOCK_ADVANCE_NS``), which still covers
most of the SRAMs' input hold, and leaves the rest to hold repair. The
change was tried first in a scratch clone with the sign-off command's
slack and power checks only, and it improved every figure that they
report, so it was committed (1cd127b) and built in the working build
folder from synthesis on with eight threads. Floorplan, placement and
pins are those of run 14. The sign-off command was then run with
``--record``, and its verdict line was:

::

    SIGNOFF PASS ttr_monitor: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures it wrote to ``signoff.csv`` are held by every later run. The
feed points written from the routed layout equal run 14's.

1. Before and after
===================

The following table compares run 14 (advance 1.0 ns) with run 16
(advance 0.8 ns). The trunk count is that of the buffers on the free
``core_clk`` nets, read from the sign-off command's power per instance.

=================================  ==================  ==================
Figure                             Run 14              Run 16
=================================  ==================  ==================
free ``core_clk`` trunk buffers    141                 82
power, typical                     18.53 mW            17.94 mW
clock power, typical               5.73 mW             5.10 mW
setup slack, func slow             +0.184 ns           +0.448 ns
hold slack, worst (fast)           +0.076 ns           +0.084 ns
hold from the scan inputs, fast    +0.111 ns           +0.108 ns
hold buffers                       176                 167
insertion, core, slow / fast       1.845 / 0.806 ns    1.879 / 0.809 ns
SRAM clock pins, slow              0.780 to 0.824 ns   0.969 to 1.014 ns
SRAM clock pins, fast              0.349 to 0.362 ns   0.429 to 0.445 ns
overflowed global-route edges      6                   1
placed cells                       50,472              50,095
cell area                          766,961 um2         762,393 um2
wire length                        2,476,570 um        2,488,650 um
IR drop, VDD / VSS                 0.095% / 0.042%     0.056% / 0.039%
=================================  ==================  ==================

The registers keep their latency, and the SRAM clock pins move later
instead, so the tree needs fewer delay buffers between its root and the
registers. The advance against the register nearest the mean is now
0.78 to 0.83 ns at the slow corner. Hold repair placed 9 fewer buffers,
although the SRAM inputs lost 0.2 ns of advance. Where the repair's
buffers went was not compared between the two runs.

2. Worst paths
==============

``make worst-paths`` gave the following paths.

=====================  ========================================  ====================================  ======  ============
Check                  Startpoint                                Endpoint                              Levels  Clock skew
=====================  ========================================  ====================================  ======  ============
setup, func, slow      ``u_demod.costas_error[15]``              ``u_demod.u_sub_loop.product_1[30]``  24      -0.166 ns
+0.448 ns                                                        (D)
hold, func and shift,  ``u_viterbi.g_group[3]``                  ``u_surv0.u_ram/A_DIN[26]``           1       -0.276 ns
fast, +0.084 ns        ``.group_decision[2]``
hold, shift, fast,     port ``scan_in[6]``                       ``u_bridge.access_address[4]`` (SCD)  1       port
from scan inputs,
+0.108 ns
=====================  ========================================  ====================================  ======  ============

The worst setup path is again a loop-filter product of the demodulator.
The worst hold path now ends at a survivor SRAM's data input, 0.276 ns
after the decision register's clock, as the advance intends, and the
repair holds it at +0.084 ns.

3. Not covered
==============

The smaller advance was not tried at other values: 0.8 ns was taken
because it still covers most of the 1.4 ns input hold, and it was kept
because every figure of the table improved.
