.. ---------------------------------------------------------------
.. 40_release.rst  Run 40, release 1.8 from a clean checkout
.. ---------------------------------------------------------------

=============================================
Run 40: release 1.8 from a clean checkout
=============================================

Run 40 is ``make signoff`` on a new clone of commit 5300ae7, built into
an empty build folder with the locked limits beside the checkout, two
levels at a time with four flow threads each. It ran from 00:59 to 03:05
(126 minutes) and exited 0. The commit holds the repairs of design review
R52 to R54, the mode ``test`` (R55) and the layout settings of run 39.

The results per level are given in the following table. Each level's
sign-off excerpt is ``40_signoff_excerpt.txt``, ``40_eco_signoff_excerpt.txt``,
``40_t4_signoff_excerpt.txt`` and ``40_f160_signoff_excerpt.txt``.

====================  ==============================  ==========================================
Level                 ``make signoff``                Final DEF md5
====================  ==============================  ==========================================
``ttr_monitor``       SIGNOFF PASS, 32 passed         5040eb42, equal to run 39's
``ttr_monitor_eco``   SIGNOFF PASS, 32 passed         52ecb523, equal to run 39's
``ttr_monitor_t4``    SIGNOFF PASS, 32 passed         8650a7a7, equal to run 39's
``ttr_monitor_f160``  SIGNOFF PASS, 32 passed         1f854ad7, equal to run 39's
====================  ==============================  ==========================================

``lock`` passed at each level, and ``record`` held every figure within 2%
of run 39's. The faults check caught every planted fault, among them
``carrier_state_pair`` ("are not one update's pair") and
``hold_fabric_reset_clear`` ("test mode: DUMP_READY not set") at the
block, the derivative and the speed grade. Every own check passed at each
level and each fault run rejected its bad input, among them the new
``reset-structure-hold-fault`` (four failures on the hold's samplers) and
``scan-enable-window-fault``. ``signoff run --release`` was not run on
this build.

The main figures are given in the following table, each at the slow
corner unless named.

==========================  ============  ============  ============  ============
Figure                      Block, rev 1  Revision 2    Derivative    Speed grade
==========================  ============  ============  ============  ============
setup, func and test        +0.607 ns     +0.628 ns     +0.291 ns     +0.038 ns
setup, shift                +5.696 ns     +6.019 ns     +5.597 ns     +4.130 ns
hold, worst (fast)          +0.061 ns     +0.071 ns     +0.077 ns     +0.075 ns
core insertion, latest      1.91 ns       1.96 ns       1.85 ns       1.99 ns
power, workload             15.702 mW     15.791 mW     16.037 mW     17.399 mW
IR drop, VDD                0.089%        0.084%        0.144%        0.070%
logic cells                 41,604        41,631        44,914        40,995
registers                   5,446         5,446         5,917         5,446
global route overflow       6 edges       42 edges      13 edges      567 edges
DRC markers, LVS            0, pass       0, pass       0, pass       0, pass
mutants caught              29 of 30      29 of 30      29 of 30      29 of 30
==========================  ============  ============  ============  ============

Against release 1.7 the speed grade lost setup slack (+0.163 to +0.038
ns) and drew 3.6% more power (16.798 to 17.399 mW), and its global route
ended with 567 overflowed edges in 109 gcells where run 31's floorplan
had none; detailed routing ended with no violation. The derivative's
setup slack went from +0.598 to +0.291 ns. Both layouts now also repair
the test mode's reset paths, whose bounds were not in the earlier
layouts; the cause of the overflow was not analysed in this run.

``make handoff-sim`` at each level on the same build ran the hand-off
case on the netlist view in the four-state simulator: 35,847 cycles and
2,048 checks at the block and at revision 2, 37,947 and 2,071 at the
derivative, 38,023 and 1,903 at the speed grade, each ending with
``BENCH PASS``. ``make handoff`` at each level on the same build, at
commit 99f5138 with release 1.8's documents and run 40's record and
excerpts, gave one package per macro of 35 files (the views now with
the mode ``test``'s two constraint files), whose manifests check with
``sha256sum -c``. Revision 2's layout was built again there, since its
level settings changed, to the same final DEF (52ecb523).
