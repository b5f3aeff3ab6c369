.. ---------------------------------------------------------------
.. 10_final_signoff.rst  Sign-off of the clean rebuild
.. ---------------------------------------------------------------

==============================================
Runs 06 to 10: sign-off of the clean rebuild
==============================================

Runs 06 to 10 each took a new clone of their commit into an empty build
folder and ran ``make signoff``. Each gave SIGNOFF PASS with nothing
pending, 29 checks passed in runs 06 to 09 and 30 in run 10, which adds
the faults, and each wrote the same final DEF, byte for byte, as run 05. They differ in what the commits added around the layout,
as the following table shows.

=====  ========  ==========================================================
Run    Commit    Change
=====  ========  ==========================================================
06     c1fedf1   the ``slip`` case also loses a symbol in mid-stream
07     935b2ce   the kit's extra DRC rules run in every sign-off run
08     a0278ab   routed equivalence and the bench at 4 and 5 tones join
                 the own checks of ``make signoff``
09     eb7b808   the equivalence jobs moved to a folder of their own
10     50bb8a3   the fabric reset sweep checks the request timing, and the
                 undone fixes of C1, C2 and C4 are sign-off faults
=====  ========  ==========================================================

In run 06 the ``slip`` run decoded a stream that starts on the second
symbol of a pair and loses symbol 700. The model slips at steps 127 and
511. The block's SLIP_COUNT read 2, every decoded byte matched the model,
and all 1,762 checks passed.

1. Figures of run 10
====================

The verdict line was:

::

    SIGNOFF PASS ttr_monitor: 30 passed; not applicable: lock, frozen, rebuilt, levels

The main figures of the sign-off report are given in the following table.

==============================  =========================================
Figure                          Value
==============================  =========================================
setup slack, func slow          +0.458 ns
setup slack, func typ / fast    +2.542 ns / +3.056 ns
setup slack, shift slow         +5.369 ns
hold slack, func slow / fast    +0.320 ns / +0.076 ns
hold slack, shift slow / fast   +0.266 ns / +0.054 ns
clock latency, core, slow       1.713 ns (mean at the registers)
clock skew / clock slew         0.087 ns / 60 ps
core, die                       1892.6 x 1262.5 um, 1916.6 x 1285.2 um
placed cells, cell area         55,035, 800,468 um2 (57.2%)
logic cells (synthesis)         45,643 of 49,113, 5,403 registers
power, typical corner           35.0 mW (8.97 mW in the clock)
IR drop                         0.063% (0.76 mV)
DRC markers, router markers     0 (main and extra rules), 0
mutants                         28 of 30 (all), 20 of 20 (control)
faults                          3 of 3 caught by the bench
coverage                        96.9% lines, 96.6% branches
==============================  =========================================

The project's own checks gave the lines in ``10_signoff_excerpt.txt``.
Insertion delay was 1.729 ns on ``core_clk`` (SRAM clock pins 0.697 to
0.723 ns) and 0.577 ns on ``fab_clk``. The routed netlist was proved equal
to the RTL, the placed layout met every floorplan and scan target, the
eight chains flushed, no control output was unknown after reset, and the
hand-off, overflow and short-dump runs passed at 4 and 5 tones. Each own
check then failed on its bad input.

The hand-off simulation ran 35,807 ``core_clk`` cycles with the strobe
one cycle in three and then in random bursts, and every output matched
the model (2,043 checks). The sign-off command ran it on the RTL, on the
synthesized netlist and on the routed netlist, with the same cycle count,
check count and verdict. Its lines are at the end of the excerpt.

2. Not covered
==============

- The lock check had nothing to compare in a clone without the locked
  folder beside it. It passed in the development checkout.
- The kit's density rules did not run, since the block has no metal fill.
- The sign-off command's own RTL comparison leaves 463 of 17,997 compare
  points to 20,000 random cycles. The routed equivalence proof covers the
  whole netlist in functional mode, but not the scan outputs.
- Mutants 11 and 24 survive (see the bench README).
