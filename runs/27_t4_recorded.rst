.. ---------------------------------------------------------------
.. 27_t4_recorded.rst  Layout of the derivative, recorded
.. ---------------------------------------------------------------

===================================================
Run 27: layout of ``ttr_monitor_t4``, recorded
===================================================

Run 27 built the derivative in the working build folder from synthesis to
GDS with six threads, with the floorplan of run 26, and ran the sign-off
command on it at commit 59feaa0. The first run of the command passed
every check but ``record``, since ``signoff.csv`` held no row of the
derivative, and the second run, with ``--record``, wrote its 15 figures:

::

    SIGNOFF PASS ttr_monitor_t4: 31 passed; not applicable: frozen, levels, record

The derivative has no frozen outline of its own to compare with, so
``frozen`` has nothing to judge. ``rebuilt`` compared the abstract's
footprint with ``views/ttr_monitor_t4.lef``, written from this layout.
The workload of the bench's twelve runs at four tones passed with one
sample per cycle in 58,642 cycles.

1. Before and after
===================

The following table compares release 1.3's block (run 24) with the
derivative. Slacks are the sign-off command's with 5% OCV and the
specification's uncertainties, power the sign-off figure at the typical
corner on each level's own workload, and insertion delays and leads
those of ``make insertion-delay``. The split by unit comes from ``make
power-analysis`` and sums to ``power_mw``.

=================================  =====================  =====================
Figure                             ``ttr_monitor``        ``ttr_monitor_t4``
                                   (run 24)               (run 27)
=================================  =====================  =====================
die                                1,880.16 x 1,262.52    1,929.12 x 1,292.76
                                   um, 2.374 mm2          um, 2.494 mm2
core, starting utilization         1,856.16 x 1,239.84    1,905.12 x 1,270.08
                                   um, 51.9%              um, 51.76%
logic cells, registers, gates      41,622, 5,412, 131     44,921, 5,883, 137
placed cells, cell area            52,698, 787,794 um2    55,961, 846,341 um2
final utilization                  58.8%                  58.3%
power, workload                    15.534 mW              15.916 mW
workload                           53,508 cycles          58,642 cycles
clock / sequential                 3.488 / 7.410 mW       3.509 / 7.565 mW
combinational / macro              4.461 / 0.175 mW       4.690 / 0.152 mW
``u_mixer`` / ``u_demod``          2.298 / 2.141 mW       2.127 / 1.966 mW
``u_viterbi`` / ``u_carrier_pll``  1.386 / 0.706 mW       1.262 / 0.679 mW
tone correlators                   4.133 mW, 26.6%        5.062 mW, 31.8%
one correlator                     1.352 to 1.417 mW,     1.216 to 1.330 mW,
                                   8.7% to 9.1%           7.6% to 8.4%
setup, func slow / typ / fast      +0.370 / +2.522 /      +0.598 / +2.626 /
                                   +3.072 ns              +3.143 ns
setup, shift slow                  +5.698 ns              +5.819 ns
hold, func slow / typ / fast       +0.306 / +0.180 /      +0.327 / +0.184 /
                                   +0.084 ns              +0.090 ns
hold, shift slow / typ / fast      +0.306 / +0.180 /      +0.323 / +0.173 /
                                   +0.084 ns              +0.083 ns
insertion, core, slow / fast       1.833 / 0.793 ns       2.048 / 0.884 ns
insertion, fabric, slow / fast     1.136 / 0.489 ns       0.999 / 0.423 ns
SRAM clock lead, slow / fast       0.89 to 1.02 ns /      1.24 to 1.26 ns /
                                   0.37 to 0.42 ns        0.52 ns
port-register skew, slow           75.8 ps core           76.7 ps core
clock slew at registers, typical   109.1 ps               119.5 ps
IR drop, worst rail                0.090% (1.08 mV)       0.063% (0.76 mV)
wire length, vias                  2,612,511 um, 372,471  2,705,595 um, 398,494
overflowed global-route edges      124 in 52 gcells       1
DRC markers (main and extra)       0                      0
scan chains                        677 / 676 flops        736 / 735 flops
=================================  =====================  =====================

The four-tone workload runs 10% longer than the three-tone one, so the
same work gives a lower mean power. Over its workload one correlator uses
530 nJ in the derivative and 526 nJ in the block, and the mixer 890 nJ
against 878 nJ. The SRAM clock lead is the register tree's depth less
the branch's, so it grew with the larger core, by about 0.35 ns at the
slow corner. It costs setup on the paths into the SRAMs, of which the
worst, into ``u_dlog1``'s memory enable, keeps +1.422 ns at the slow
corner against +0.598 ns on the worst path.

2. Worst paths
==============

``make worst-paths`` on this layout, on the sign-off command's own
extraction of each corner, gave the following worst paths.

::

    SUMMARY func slow setup slack +0.598 ns
      startpoint       u_regs.g_tone[3].frequency[2]$_DFF_PP0_
      endpoint         g_tone[3].u_tone.u_nco.phase[31]$_DFF_PP0_/D
      logic levels     28
      clock latency    launch 2.101 ns, capture 1.917 ns, skew -0.184 ns, reconvergence 0.077 ns

    SUMMARY func fast hold slack +0.090 ns
      startpoint       u_viterbi.g_group[7].group_metric[26]$_DFF_PP0_
      endpoint         u_viterbi.g_group[6].group_metric[24]$_DFF_PP0_/SCD
      logic levels     0

    SUMMARY shift fast hold slack +0.083 ns
      startpoint       scan_in[5]
      endpoint         u_dlog0.read_data[43]$_DFF_PP0_/SCD
      logic levels     2

The setup path is the fourth tone's phase accumulator, added to its
frequency word in one cycle; its launch register in the register file
sits late in the tree. Both hold paths are scan paths with the repair
margin of 0.1 ns nearly kept.

3. Own checks
=============

``make own-checks LEVEL=ttr_monitor_t4`` ran every own check on this
layout. Its first run stopped at the routed netlist's equivalence,
because the equivalence job named the block's top; the job now takes the
level's. Its second run stopped at the damaged-layout fault, which looked
for the block's frozen pin shape; at a level without frozen pins it now
looks for the east pins that the wider die leaves inside the edge, and
its third stopped at the overflow map's fault, which used a report whose
count differed from the log's only at the block; it now adds one edge to
the final report. The remaining fault runs and the clock gating report
then passed at the derivative (5,803 of 5,883 flops behind 137 gates).
