.. ---------------------------------------------------------------
.. 24_release.rst  Release 1.3, clean rebuild and sign-off
.. ---------------------------------------------------------------

===============================================
Run 24: release 1.3
===============================================

Run 24 took a new clone of commit c26e6d6 into an empty build folder,
with the locked limits beside the checkout, and ran ``make signoff`` with
six threads (30 minutes). The make built the block from synthesis to GDS
with its views, picture and feed points, ran the sign-off command and
then the project's own checks. The final DEF has the md5 checksum
8f7dc30bd87ca4e656a3451b27d57b23, that of run 23, so the recorded layout
is rebuilt byte for byte. The verdict line was:

::

    SIGNOFF PASS ttr_monitor: 32 passed; not applicable: frozen, levels

``lock`` compared the project with the locked limits, bench and cases,
``rebuilt`` found the abstract's footprint equal to release 1.2's view,
``goals`` passed with 15.534 mW against the goal of at most 16.1 mW,
and ``record`` passed against run 23's figures. Every own check passed
and each rejected its bad input. The sign-off command with ``--release``
on the same build also gave SIGNOFF PASS (section 4). The lines of the
run are in ``24_signoff_excerpt.txt``.

1. Before and after
===================

The following table compares release 1.2 (run 20) with release 1.3.
Slacks are the sign-off command's with 5% OCV and the specification's
uncertainties, power the sign-off figure at the typical corner with the
bench's workload, and insertion delays those of ``make insertion-delay``.
The split by unit comes from ``make power-analysis`` on each run's
sign-off folder and sums to ``power_mw``.

=================================  =====================  =====================
Figure                             Release 1.2 (run 20)   Release 1.3 (run 24)
=================================  =====================  =====================
power, workload                    17.945 mW              15.534 mW
clock / sequential                 5.097 / 8.237 mW       3.488 / 7.410 mW
combinational / macro              4.436 / 0.175 mW       4.461 / 0.175 mW
free ``core_clk`` tree             187 cells, 3.220 mW    78 cells, 1.680 mW
gates and gated trees              1.812 mW               1.730 mW
``u_mixer`` / ``u_demod``          2.322 / 2.214 mW       2.298 / 2.141 mW
``u_viterbi`` / tones              1.529 / 4.143 mW       1.386 / 4.133 mW
``u_carrier_pll``                  0.852 mW               0.706 mW
``workload_ns``                    382,044.173            382,044.173
clock gates                        110                    131
tree cells, free/gates/gated       187 / 104 / 1,062      78 / 125 / 1,002
SRAM clock lead, slow / fast       0.8 ns asked; 0.78 to  0.89 to 1.02 ns /
                                   0.83 ns in run 16      0.37 to 0.42 ns
setup, func slow / typ / fast      +0.447 / +2.351 /      +0.370 / +2.522 /
                                   +2.964 ns              +3.072 ns
setup, shift slow                  +5.861 ns              +5.698 ns
hold, func slow / typ / fast       +0.206 / +0.159 /      +0.306 / +0.180 /
                                   +0.084 ns              +0.084 ns
hold, shift slow / typ / fast      +0.206 / +0.159 /      +0.306 / +0.180 /
                                   +0.084 ns              +0.084 ns
insertion, core, slow / fast       1.888 / 0.813 ns       1.833 / 0.793 ns
insertion, fabric, slow / fast     0.902 / 0.401 ns       1.136 / 0.489 ns
port-register skew, slow           51.1 ps core           75.8 ps core
clock slew at registers, typical   58.1 ps                109.1 ps
IR drop, worst rail                0.056% (0.67 mV)       0.090% (1.08 mV)
wire length                        2,497,193 um           2,612,511 um
vias                               365,783                372,471
overflowed global-route edges      1 (release 1.1)        124 in 52 gcells
DRC markers (main and extra)       0                      0
placed cells                       51,291                 52,698
cell area                          779,818 um2            787,794 um2
final utilization                  58.4%                  58.8%
=================================  =====================  =====================

The tree cells are those of ``core_clk``: ahead of the gates, the gates
(fabric gates apart), and behind them. The SRAM lead of release 1.2 in the table is the advance against the
register nearest the mean, as run 16 measured it; release 1.3's is taken
against the mean register latency. Each change's own saving and
slack cost are in the record of run 22. Against release 1.2 the block
draws 2.411 mW (13.4%) less. Setup lost 0.077 ns at the slow corner in
the functional mode and hold at the fast corner kept its +0.084 ns.

2. Worst paths
==============

``make worst-paths`` gave the following paths.

=====================  ========================================  ========================================  ======
Check                  Startpoint                                Endpoint                                  Levels
=====================  ========================================  ========================================  ======
setup, func, slow      ``u_core_reset_sync.stage1``              enable of ``u_regs.g_main[14]``'s clock   27
+0.370 ns                                                        gate
hold, func and shift,  ``u_viterbi.g_group[2]``                  ``u_surv0.read_data[20]`` (SCD)           1
fast, +0.084 ns        ``.group_decision[6]``
hold, shift, fast,     port ``scan_in[5]``                       ``u_dlog0.read_data[23]`` (SCD)           1
from scan inputs,
+0.101 ns
=====================  ========================================  ========================================  ======

The worst setup path now ends at the enable of a register file gate: the
wrapper opens every gate while the synchronized core reset is low, and
that term joins the write decode at the gate. The worst hold paths are
scan paths into the survivor read data and the log read data, held by
hold repair at its margin.

3. Global route overflow
========================

``make overflow-map`` found 124 overflowed edges in 52 gcells, against one
in release 1.1. 95 of them lie in the 12 um pin ring east of
``u_surv1``, on Metal2, where 32 nets (20 signal nets of the top level,
five of the decoder's, five clock nets) pass the SRAM between the cells
above and below it. Every edge still has free tracks, and detailed
routing ended with no violation, so it was not pursued further. The
count follows the placement: the layout of run 22's step 3 had one such
edge and that of step 1 twenty. It is listed as open.

4. Release bars
===============

The sign-off command with ``--release`` on the same build, into a folder
of its own, passed every check again under the release bars:

::

    SIGNOFF PASS ttr_monitor: 32 passed; not applicable: frozen, levels

Under the release bars the deck check leaves out the kit's extra rules
above 10,000 cells; the run of ``make signoff`` ran them and found no
marker.

5. Not covered
==============

Metal fill and density were not run, as in every release.

6. Hand-off package
===================

After the records were committed (a538be9), the clone was brought to that
commit and ``make handoff`` ran on the same build, whose views were up to
date. The hand-off case on the netlist view in the four-state simulator
passed in 35,847 core cycles with 2,048 checks, and the package in
``build/handoff`` holds 32 files whose ``MANIFEST.sha256`` checks
(``sha256sum -c``). The sign-off command's runs of the same case in
Verilator on the RTL and both netlists took 35,852 cycles.
