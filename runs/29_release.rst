.. ---------------------------------------------------------------
.. 29_release.rst  Release 1.4 run of both macros
.. ---------------------------------------------------------------

===============================================
Runs 28 and 29: release 1.4
===============================================

Run 29 took a new clone of commit 390aaea into an empty build folder,
with the locked limits beside the checkout, and ran ``make signoff`` with
six flow threads (70 minutes). The make built ``ttr_monitor`` from
synthesis to GDS with its views, picture and feed points, ran the
sign-off command and the project's own checks on it and compared its
final DEF with release 1.3's, and then did the same for
``ttr_monitor_t4`` in its own build folders. The verdict lines were:

::

    SIGNOFF PASS ttr_monitor: 32 passed; not applicable: frozen, levels
    released-def: final DEF md5 8f7dc30bd87ca4e656a3451b27d57b23, release 1.3's
    SIGNOFF PASS ttr_monitor_t4: 32 passed; not applicable: frozen, levels

At both levels ``lock`` compared the project with the locked limits,
bench and cases, ``rebuilt`` found the abstract's footprint equal to the
committed view (``views/ttr_monitor.lef`` and
``views/ttr_monitor_t4.lef``), and ``record`` passed against the figures
of runs 23 and 27. The derivative's final DEF has the md5 checksum
45fc4551eb97e57f9080943e01ee82d7, that of run 27, and its sign-off
figures equal run 27's. Every own check passed at both levels and each
rejected its bad input. The lines of the run are in
``29_signoff_excerpt.txt`` and ``29_t4_signoff_excerpt.txt``.

1. Run 28
=========

Run 28 was the same from commit 4c48c43. The block signed off as above,
with its final DEF equal to release 1.3's, but the derivative was built
in the block's flow folder, because the top level exports ``FLOW_DIR``
for the layout flow and the derivative's level set its own folder with
``?=``. Its sign-off found no layout in ``build/flow_t4``:

::

    SIGNOFF FAIL ttr_monitor_t4 (not signed off): 7 passed; failed: gatesim, size, equiv, rtl, ...

``make ci`` calls the levels the same way, so its run on b234bd9 placed
the derivative in the block's folder too, where its checks read it
consistently and passed. The level now sets its folder outright
(commit 390aaea), and run 29 built it in ``build/flow_t4``.

2. Before and after
===================

The following table compares release 1.3's block (run 24, rebuilt in
run 29) with the derivative in run 29. Slacks are the sign-off command's
with 5% OCV and the specification's uncertainties, power the sign-off
figure at the typical corner on each level's own workload, and insertion
delays and leads those of ``make insertion-delay``. The split by unit
comes from ``make power-analysis`` and sums to ``power_mw``.

=================================  =====================  =====================
Figure                             ``ttr_monitor``        ``ttr_monitor_t4``
=================================  =====================  =====================
die                                1,880.16 x 1,262.52    1,929.12 x 1,292.76
                                   um, 2.374 mm2          um, 2.494 mm2
core, starting utilization         1,856.16 x 1,239.84    1,905.12 x 1,270.08
                                   um, 51.9%              um, 51.76%
logic cells, registers, gates      41,622, 5,412, 131     44,921, 5,883, 137
placed cells, cell area            52,698, 787,794 um2    55,961, 846,341 um2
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
IR drop, worst rail                0.090% (1.08 mV)       0.063% (0.76 mV)
wire length, vias                  2,612,511 um, 372,471  2,705,595 um, 398,494
overflowed global-route edges      124 in 52 gcells       1
DRC markers (main and extra)       0                      0
scan chains                        677 / 676 flops        736 / 735 flops
=================================  =====================  =====================

The four-tone workload runs 10% longer than the three-tone one, so the
same work gives a lower mean power: over its workload one correlator
uses 530 nJ in the derivative and 526 nJ in the block. Run 27's record
gives the reasons for the other differences.

3. Worst paths
==============

``make worst-paths`` on the derivative gave the paths of run 27 again.

=====================  ========================================  ========================================  ======
Check                  Startpoint                                Endpoint                                  Levels
=====================  ========================================  ========================================  ======
setup, func, slow      ``u_regs.g_tone[3].frequency[2]``         ``g_tone[3].u_tone.u_nco.phase[31]``      28
+0.598 ns
hold, func, fast,      ``u_viterbi.g_group[7]``                  ``u_viterbi.g_group[6]``                  0
+0.090 ns              ``.group_metric[26]``                     ``.group_metric[24]`` (SCD)
hold, shift, fast,     port ``scan_in[5]``                       ``u_dlog0.read_data[43]`` (SCD)           2
from scan inputs,
+0.083 ns
=====================  ========================================  ========================================  ======

The block's paths are those of run 24.

4. Four tones
=============

The derivative's own runs at four tones passed, and each printed the tone
count that its design reports:

::

    SCAN SHIFT PASS: 8 chains, 1476 cycles of 40.0 ns
    scan_shift.log: INFO tone count 4, level 4
    RESET X PASS
    reset_x.log: INFO tone count 4, level 4
    workload: power bank fills 1
    collisions: read in its write cycle 1

The workload fills one 64-dump power bank and the collisions run reads
entry 255 in the cycle that writes it, the two behaviours new at four
tones, and both runs pass.

5. Release bars
===============

The sign-off command with ``--release`` on the same build, one folder for
each level, passed every check again under the release bars. Under those bars the
deck check leaves out the kit's extra rules above 10,000 cells; the runs
of ``make signoff`` ran them and found no marker.

::

    SIGNOFF PASS ttr_monitor: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS ttr_monitor_t4: 32 passed; not applicable: frozen, levels

6. Not covered
==============

Metal fill and density were not run on either macro, as in every release.
The derivative's global route ends on one overflowed edge (run 26).

7. Hand-off packages
====================

After the records were committed (d3b9dfa), the clone was brought to that
commit and ``make handoff`` and ``make handoff LEVEL=ttr_monitor_t4`` ran
on the same build, whose views were up to date. Each package holds 32
files whose ``MANIFEST.sha256`` checks (``sha256sum -c``). The hand-off
case on each netlist view in the four-state simulator passed as given in
the following table, beside the sign-off command's runs of the same case
in Verilator on the RTL and both netlists.

==================  ======================================  =====================
Macro               Four-state simulator, netlist view      Verilator
==================  ======================================  =====================
``ttr_monitor``     35,847 cycles, 2,048 checks, pass       35,852 cycles
``ttr_monitor_t4``  37,947 cycles, 2,071 checks, pass       38,003 cycles
==================  ======================================  =====================
