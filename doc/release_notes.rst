.. ---------------------------------------------------------------
.. release_notes.rst  Releases of the TT&R monitor block
.. ---------------------------------------------------------------

======================================
TT&R monitor release notes
======================================

1. Release 1.8
==============

Release 1.8 repairs three defects of units that every macro shares and
times test mode (design review R52 to R55), and lays the four levels out
again. ``CARRIER_STATE_F`` and ``CARRIER_STATE_R`` now change at one
edge and always hold one loop update. The dump shadow set sees a fabric
reset through a synchronizer, so its hold changes only at ``core_clk``
edges, and a short fabric reset in test mode that cuts a count-word read
no longer leaves the set held. Test mode is the sign-off mode ``test``
at every level, with budgets for the reset pins against both clocks.
Revision 2 of ``ttr_monitor`` is laid out afresh instead of by a
metal-only change. Every macro keeps its first release's outline, pins,
macro places and power grid, so each abstract view is unchanged. The
signing run is run 40, a clean ``make signoff`` of commit 5300ae7 with
the locked limits beside it.

1.1 Changes
-----------

The changes against release 1.7 are given in the following table.

=========================  ====================================================
Item                       Change
=========================  ====================================================
Loop filter                the rate output is a copy of the rate integrator,
                           loaded with the frequency (R52)
Shadow hold                reset by the core reset, cleared synchronously
                           through a two-flop synchronizer of the core's fabric
                           reset level (R53, R54)
Testbench                  ``carrier_state`` and ``test_mode_fab_reset``, run
                           as the last parts of ``freeze`` and ``fab_reset``
Faults                     ``carrier_state_pair`` and ``hold_fabric_reset_clear``
                           for the bench at every level, and the structural
                           check of the fabric reset's core copy with its fault
Constraints                mode ``test`` (``constraints/ttr_monitor.test.sdc``)
                           in every level's sign-off and views; the layout
                           leaves ``test_mode`` free and bounds the reset pins'
                           paths through the bypass
Scan enable                ``make scan-enable-window`` gives the window of
                           ``scan_en``'s fall before a capture
Layouts                    every level laid out again; the derivative's and the
                           speed grade's pins fixed at releases 1.4's and 1.5's
                           places; revision 2 by the block's flow
``make signoff``           levels side by side, two at a time
Documents                  the specification, interface and integration notes
                           state the repaired behaviour and the points that a
                           reader had to guess (event edges, reset edges,
                           meeting requests, the speed grade's access length)
=========================  ====================================================

1.2 Sign-off
------------

Run 40 gave SIGNOFF PASS on ``ttr_monitor``, ``ttr_monitor_eco``,
``ttr_monitor_t4`` and ``ttr_monitor_f160``, 32 checks passed at each with
``lock`` and ``record`` among them, every own check passing, and each own
check's fault rejecting its bad input. Its final DEFs equal run 39's
(5040eb42, 52ecb523, 8650a7a7, 1f854ad7), and ``make signoff`` now
compares them. On release 1.7's RTL the new runs failed as the findings
state, and the structural check failed on release 1.7's netlist on the
hold's four samplers (run 39). ``make handoff-sim`` passed at each level
on run 40's build with the cycle and check counts of release 1.7, and
``make handoff`` at each level at commit 99f5138 gave one package of 35
files per macro, whose manifests check. ``signoff run --release`` was
not run on this build.

1.3 Open points
---------------

- The speed grade's setup slack fell from +0.163 to +0.038 ns and its
  power rose by 3.6% to 17.399 mW, and its global route ends with 567
  overflowed edges in 109 gcells where release 1.5's had none; detailed
  routing is clean. The cause was not analysed (run 40).
- The derivative's setup slack fell from +0.598 to +0.291 ns (run 40).
- The power windows, the peak current of each rail and the IR drop in the
  highest window are release 1.7's (run 37), not computed on release
  1.8's layouts.
- ``scan_en`` is held in every sign-off mode. Timed in mode ``test`` as an
  input, it failed on fabric-domain scan selects (run 39), so the window of
  its fall comes from ``make scan-enable-window`` alone.
- The core reset's test-mode budget is 0.5 ns after the mean clock
  arrival against both clocks.
- The edges of spec section 4's event table were measured once on the
  repaired RTL by a probe bench, which the project does not keep; the
  ``carrier_state`` run holds the carrier state words' edge.
- ``make power-equivalence`` was not run at release 1.8.
- ``make ci`` took 20 min 14 s from a new clone of 5cdc065 on an otherwise
  idle machine, 14 s above its aim of 20 minutes.
- The hold's view of a fabric reset now begins at the third ``core_clk``
  edge, so a dump in the two cycles before is still missed and counted.
- The open points of release 1.7 (section 2.3) stand, except those on
  revision 2's metal-only change.

2. Release 1.7
==============

Release 1.7 changes no macro. The RTL, patches, constraints, flow
settings and final DEFs of ``ttr_monitor`` (8f7dc30b), revision 2
(bf8b8633), ``ttr_monitor_t4`` (45fc4551) and ``ttr_monitor_f160``
(cdf5a1e7) are those of release 1.6, and ``make signoff`` now compares
all four. The integration notes give the power windows, the peak current
of each rail and the IR drop in the highest window of the three macros
that the chip takes (run 37), and the count of the speed grade's
hand-off checks by class. The signing run is run 38, a clean ``make
signoff`` of commit f89c31f with the locked limits beside it.

2.1 Changes
-----------

The changes against release 1.6 are given in the following table.

=========================  ====================================================
Item                       Change
=========================  ====================================================
Power windows              ``make power-window-sim`` and ``make
                           power-windows`` rank windows of 56 core cycles by
                           switched capacitance; ``make power-window-runs``
                           computes spans and windows with the sign-off
                           command's power and IR checks at two corners
Integration notes          sections 5.1 and 6.1 replace release 1.1's windows
                           of run 16; section 14.6 explains the speed grade's
                           1,903 hand-off checks
``make signoff``           revision 2's final DEF is compared with release
                           1.6's; the ranking and its fault run at every level
README                     one picture and one target table; level detail in
                           the level READMEs, make targets in the build flow
                           document
=========================  ====================================================

2.2 Sign-off
------------

Run 38 gave SIGNOFF PASS on the four levels with ``lock`` passing at
each, every own check passing (the ranking's fault among them) and the
four final DEFs equal to the released ones. ``signoff run --release`` on
the same build gave SIGNOFF PASS on all four, and ``make handoff`` at
each level gave one package per macro, whose manifests check.
``make ci`` passed from a new clone of badae88 with an empty HOME on an
otherwise idle machine in 16 min 53 s; the commits after it change no
step of ``make ci``.

2.3 Open points
---------------

- The ranking by switched capacitance does not see the SRAMs' access
  energy, which decides the order among the top windows, so the highest
  window is the highest of ten computed and a window with more SRAM
  accesses may draw more (run 37).
- The current within a cycle and glitch power were not computed.
- The open points of release 1.6 (section 3.3) stand.

3. Release 1.6
==============

Release 1.6 replaces ``ttr_monitor`` by its revision 2, a metal-only
change of release 1.3's routed layout, and keeps ``ttr_monitor_t4`` and
``ttr_monitor_f160`` as releases 1.4 and 1.5 released them. Revision 2
stores a decoded byte that arrives in the cycle in which the consumer
takes a byte from the full stream FIFO, which revision 1 dropped and
counted (design review R46), and its ``ID`` reads 0x54545202. It keeps
release 1.3's footprint, pins, base masks and every mask from Via3 up,
so the chip replaces its GDS, netlist, Liberty and parasitics and keeps
its abstract view. The signing run is run 36, a new clone built with
``make signoff`` into an empty build folder with the locked limits
beside it, which signs off the four levels.

3.1 Changes
-----------

The changes against release 1.5 are given in the following table.

=========================  ====================================================
Item                       Change
=========================  ====================================================
Revision 2                 level ``ttr_monitor_eco``: the RTL and test patches
                           of ``eco/`` applied to a copy, synthesized with the
                           frozen script, and its layout made from release
                           1.3's final DEF by ``make final
                           LEVEL=ttr_monitor_eco``; top module, GDS and LEF
                           cell ``ttr_monitor``
Stream FIFO                a byte that arrives while a byte leaves the full
                           FIFO is stored (interface specification, section 3)
``ID``                     0x54545202; the low byte is the revision
Spare cells                9 cells of groups 57 and 102 joined, no cell added,
                           removed, moved or resized; 115 groups untouched
Wiring                     21 touched nets routed again on Metal1 to Metal3,
                           every other net's wiring held; masks changed:
                           Metal1, Via1, Metal2, Via2, Metal3
Tests                      the ECO's testbench copy expects the new ``ID`` and
                           its backpressure run checks a transfer from the
                           full FIFO in a byte's arrival cycle; the four-state
                           reset bench expects the new ``ID``; a fault reverts
                           only the FIFO rule
Checks                     the ECO level's sign-off with a ``[frozen]`` table
                           against release 1.3's final DEF; own checks of the
                           changed endpoints, the changed paths' slack before
                           and after and the changed masks; the placed-layout
                           check follows hold delay cells on scan paths; the
                           footprint lists pins in one order
``make signoff``           four levels; the speed grade's final DEF is compared
                           with release 1.5's (md5 cdf5a1e7)
``make ci``                the ECO level's source checks and early sign-off on
                           its synthesized netlist run beside the other levels
Lock                       the speed grade's die goal (at most 2,380,000 um2)
                           and its bench copy are locked
Released macros            ``ttr_monitor`` release 1.3, ``ttr_monitor_t4`` and
                           ``ttr_monitor_f160`` unchanged: RTL, constraints,
                           flow settings and final DEF (md5 8f7dc30b, 45fc4551
                           and cdf5a1e7)
=========================  ====================================================

3.2 Sign-off
------------

Run 36 gave SIGNOFF PASS on the four levels, with ``lock`` passing at
each and ``frozen`` holding revision 2 to release 1.3's final DEF: no
cell added, removed, resized or moved, 21 nets rerouted, and every base
layer and every layer from Via3 up unchanged. Every own check passed at
each level, and the final DEFs of the block, the derivative and the
speed grade equal those of releases 1.3, 1.4 and 1.5. Revision 2's final
DEF equals that of run 35, which recorded its figures. The release bars
of the sign-off command (``--release``) on the same build gave SIGNOFF
PASS on all four. The directed check of the ECO's backpressure run
reached its case 4 times and passed, and the fault that reverts only the
FIFO rule failed the bench with "FAIL stream full-and-take: byte arriving
in core cycle N, in which the full FIFO gave a byte, was dropped and set
STREAM_OVERFLOW". ``make handoff`` at each level on the same build gave one
package for each macro (32 files, 33 at revision 2), whose manifests
check, and revision 2's spare list gives the change that used each spare
cell, with a summary of the groups and cells left.

3.3 Open points
---------------

The following points are open in release 1.6, among them those of
releases 1.3 to 1.5 that stand for their macros. None fails a sign-off
check.

- Revision 2's worst changed path has +0.559 ns of setup slack at the slow
  corner, through the FIFO's move term into the status gate's enable,
  against +2.141 ns in release 1.3. The FIFO place gates keep +0.93 ns
  and more (run 35).
- The directed check finds a byte's arrival from the traceback's bursts,
  256 cycles apart in its run. A changed cadence turns its attempts into
  misses, and the run then fails as never reached. It adds 22,196 cycles
  to the backpressure run (45,886 against 23,690).
- The derivative and the speed grade keep revision 1's drop of a byte
  that arrives as one leaves the full FIFO. The drop is counted and
  documented.
- Global routing of the block leaves 124 overflowed edges in 52 gcells
  (``make overflow-map``), 95 of them in the pin ring east of
  ``u_surv1``, all with free tracks, and detailed routing ends with no
  violation. The block's layout is release 1.3's, so this stands.
- Global routing of the derivative leaves one overflowed edge, one track
  of Metal2 above the adjusted capacity with free tracks, in a cluster of
  the mixer's adders (run 26). A trial without the survivor channels also
  ended on one edge, none beside an SRAM, so the channels are not what
  decides the derivative's route.
- The worst hold slacks, +0.084 ns in the block, +0.083 ns in the
  derivative and +0.062 ns in the speed grade at the fast corner, are
  thin. They are what hold repair left with its margin of 0.1 ns.
- The speed grade's worst setup slack is +0.163 ns. Its worst paths
  launch from registers behind a clock gate, 0.1 to 0.25 ns later in the
  tree than their capture registers. Useful skew was not applied, since
  the flow met the period (run 30).
- The speed grade's floorplan holds the cell density under each TopMetal1
  strap to 40% at a placement density of 0.58. Either change alone left
  overflow, and with the strap columns at the block's density of 0.62 the
  placer pushed logic into the survivor channel and 175 edges overflowed
  (run 31), so the route's margin there is narrow.
- The speed grade uses 1.8% more energy per sample than the block at
  140 MHz (335.8 pJ against 329.7 pJ), from its clock tree and repair
  buffers.
- Shared gates of the logger and decoder flags keep each flag's own hold
  condition, so a mutant that forces such an enable to 1 changes no
  register. One such mutant was drawn and proved equivalent.
- The bench's sweep reaches the slave's REQUEST state only with
  ``core_clk`` slowed to 60 ns for one pair of accesses, and places one
  pulse in the middle of each ``fab_clk`` cycle.
- The structural check excuses state bits 0 and 2, the read data and the
  response error by argument (design review, section 6.1).
- Two mutants of the full draw survive at all four levels
  (``u_demod.mid7`` and the acknowledge synchronizer's first stage, never
  reset), and the bench README argues that neither can change a port.
- The symbol loop cannot follow a beacon faster than four samples per
  symbol, the limit of ``SYM_FREQ``.
- The kit's density rules were not run, because no macro carries metal
  fill. The chip's fill step must cover them (integration notes,
  section 7).
- The block holds 41,622 logic cells, the speed grade 41,074 and the
  derivative 44,921 against the estimate of about 31,000. Three tones is
  the count nearest the estimate.
- The speed grade's constraint copies are held by the project's own check
  (``make derivative-check``), not by the lock. Its bench copy and die
  goal (at most 2,380,000 um2, met at 2,378,588 um2) are locked since
  release 1.6, the derivative's bench copy and four-tone cases since
  release 1.5.
- At 5 tones only the hand-off, overflow and short-dump runs are
  simulated (``make bench-tones``), and no five-tone design was
  synthesized.

4. Release 1.5
==============

Release 1.5 adds ``ttr_monitor_f160``, the monitor at three tones with the
core clock at 160 MHz (6.25 ns), as a third hard macro with the block's
ports and its own outline, and keeps ``ttr_monitor`` and
``ttr_monitor_t4`` as releases 1.3 and 1.4 released them. The speed grade
met 6.25 ns with the block's RTL synthesized for that period, so no unit
is replaced and the RTL is unchanged. The signing run is run 33, a new
clone of commit 5042626 built with ``make signoff`` into an empty build
folder with the locked limits beside it, which signs off the three levels.

4.1 Changes
-----------

The changes against release 1.4 are given in the following table.

=========================  ====================================================
Item                       Change
=========================  ====================================================
Speed grade                ``ttr_monitor_f160`` with the core clock at 6.25 ns,
                           its top written by ``make derivative-files`` from
                           the block's with only its name changed; own flow
                           settings, sign-off configuration, build folders and
                           hand-off package (``LEVEL=ttr_monitor_f160``)
Constraints                the speed grade's functional, shift and layout
                           constraints written from the block's with every
                           7.14 ns value at 6.25 ns; each level's sign-off
                           configuration names its own modes
Outline                    1,884.00 x 1,262.52 um, a 1.5:1 core at 51.87% of
                           the speed grade's gated netlist (specification,
                           section 13.2)
Floorplan                  the derivative's arrangement and survivor channels,
                           a placement density of 0.58 and the cell density
                           under each TopMetal1 strap held to 40%, so that the
                           global route ends without overflow
SRAM clock advance         derived per pin for 6.25 ns from the read and input
                           setup and the input hold at both corners (``make
                           sram-advance``, specification, section 13.6)
Abstract view              ``views/ttr_monitor_f160.lef``, which later releases
                           of the speed grade must rebuild
Benches                    the reset and replay benches read the core period
                           at run time; every own run and the hand-off case at
                           the speed grade run at 6.25 ns and fail at any
                           other period
Checks                     ``make signoff`` signs off the three levels and
                           compares the block's final DEF with release 1.3's
                           and the derivative's with release 1.4's; ``make
                           ci`` adds the speed grade; the overflow map accepts
                           a route that wrote no congestion report when its
                           log gives no overflow
Lock                       the derivative's die goal (at most 2,495,000 um2),
                           bench copy and four-tone cases are locked
``ttr_monitor``,           unchanged: RTL, constraints, flow settings and
``ttr_monitor_t4``         final DEF (md5 8f7dc30b and 45fc4551)
=========================  ====================================================

4.2 Sign-off
------------

Run 33 gave SIGNOFF PASS on the three levels, with ``lock``, ``rebuilt``
and ``record`` passing, every own check passing at each level, the
block's final DEF equal to release 1.3's and the derivative's equal to
release 1.4's. The release bars of the sign-off command (``--release``)
on the same build also gave SIGNOFF PASS on all three. The speed grade's
final DEF equals that of run 32, which recorded its figures, and the
integration notes give those that the chip needs (section 14). The
hand-off case passed on each level's netlist view, at the speed grade in
38,023 core cycles of 6.25 ns. ``make handoff`` at each level on the same
build gave one package of 32 files for each macro, whose manifests check
(run 33's record).

A new clone of commit 390aaea built both final DEFs of release 1.4 again
byte for byte in this release with ``make final``. Its ``lock`` check was
not run against release 1.5's lock, whose derivative limits gained the die
goal and which that commit's copy therefore does not match.

4.3 Open points
---------------

- The speed grade's worst setup slack is +0.163 ns and its worst hold
  slack +0.062 ns at the fast corner (run 32).
- The speed grade's route has no overflow only with both floorplan changes;
  the strap columns at the block's placement density overflowed 175 edges
  in the survivor channel (run 31).
- The speed grade's limits hold no outline goal, and its bench and
  constraint copies are held by the project's own check, not by the lock.
- The open points of releases 1.3 and 1.4 stand for their macros.

5. Release 1.4
==============

Release 1.4 adds ``ttr_monitor_t4``, the monitor with four ranging tones,
as a second hard macro with the block's ports and its own outline, and
keeps ``ttr_monitor`` as release 1.3 released it. Both macros come from
one RTL commit, whose units are release 1.3's. No bench run failed at
four tones, so the RTL is unchanged and the block's final DEF equals that
of runs 23 and 24. The signing run is run 29, a new clone built with
``make signoff`` into an empty build folder with the locked limits
beside it, which signs off both levels.

5.1 Changes
-----------

The changes against release 1.3 are given in the following table.

=========================  ====================================================
Item                       Change
=========================  ====================================================
Derivative                 ``ttr_monitor_t4`` at ``TONE_COUNT`` = 4, its top
                           written by ``make derivative-files`` from the
                           block's with only its name and tone count changed;
                           own flow settings, sign-off configuration, build
                           folders and hand-off package (``LEVEL=ttr_monitor_t4``)
Outline                    1,929.12 x 1,292.76 um, a 1.5:1 core at 51.76% of
                           the derivative's gated netlist (specification,
                           section 12)
Floorplan                  the block's arrangement, with a channel of 19.20 um
                           east of each survivor SRAM kept free of cells, and
                           pins placed within edge regions
Abstract view              ``views/ttr_monitor_t4.lef``, which later releases
                           of the derivative must rebuild
Verification               four-tone cases from the reference model, checked
                           with the locked ones against the generator; copies
                           of the benches checked against their sources; every
                           own run checks the tone count that the design
                           reports; bank fills and entry-255 collisions counted
Checks                     the placed-layout check holds the derived outline;
                           ``make signoff`` signs off both levels and compares
                           the block's final DEF with release 1.3's
``ttr_monitor``            unchanged: RTL, constraints, flow settings and final
                           DEF (md5 8f7dc30b) are release 1.3's
=========================  ====================================================

5.2 Sign-off
------------

Run 29 gave SIGNOFF PASS on both levels, with ``lock``, ``rebuilt`` and
``record`` passing, every own check passing at both levels, and the
block's final DEF equal to release 1.3's. The release bars of the
sign-off command (``--release``) on the same build also gave SIGNOFF PASS
on both. The derivative's final DEF equals that of run 27, which
recorded its figures, and the integration notes give those that the chip
needs (section 13). Run 28, the first clean run, built the derivative in
the block's flow folder, so its sign-off found no layout; the level now
sets its own folder.

5.3 Open points
---------------

- Global routing of the derivative leaves one edge of Metal2 one track
  above its adjusted capacity, with free tracks, in a dense cluster of the
  mixer's adders (run 26); detailed routing ends with no violation.
- The derivative's survivor channels did not decide its overflow: a trial
  without them also ended with one edge, none beside an SRAM (run 26).
- The derivative's bench copy and four-tone cases are held by the
  project's own checks, not by the lock.
- The open points of release 1.3 stand for both macros.

6. Release 1.3
==============

Release 1.3 is a new implementation of release 1.2's function that draws
15.53 mW on the testbench's workload against 17.95 mW (goal at most 16.1
mW), from four changes measured in run 22, with every target of the
specification still met. It is a drop-in for release 1.2: the outline,
every pin's layer and rectangle, the macro places, the power grid and its
feed points are release 1.2's, and release 1.2's abstract view
(``views/ttr_monitor.lef``) is rebuilt unchanged. Placement, clock trees
and routing are new. The signing run is run 24, a new clone of commit
c26e6d6 built with ``make signoff`` into an empty build folder with the
locked limits beside it.

6.1 Changes
-----------

The changes against release 1.2 are given in the following table. Each
saving was measured on a layout of its own in run 22.

=========================  ====================================================
Item                       Change
=========================  ====================================================
Sources                    release 1.2's RTL and bench patches folded into
                           ``rtl/`` and ``tb/``; the bench is the locked one
SRAM clock                 the eight SRAM clock pins leave the register tree
                           and get a branch of their own from the
                           ``core_clk`` pin, about 0.9 ns ahead of the mean
                           register at the slow corner (1.22 mW saved)
Clock gates                21 gates enabled by the load condition of rarely
                           loading registers, 131 in all; hold multiplexers
                           removed where a gate replaces them (1.21 mW)
Clock tree                 aims at 180 ps of slew at register clock pins at
                           the slow corner, 109 ps at the typical one against
                           the limit of 150 ps (0.79 mW)
Pins and outline           taken from release 1.2's layout; the pin placer
                           places none; the sign-off's ``rebuilt`` check
                           compares the abstract's footprint with
                           ``views/ttr_monitor.lef``
Spare cells                the same 117 groups, placed by the flow after
                           detailed placement
ECO level                  ``ttr_monitor_eco`` retired; its structural reset
                           check and decision proof run on the block
=========================  ====================================================

No port changes. Two registers are added, ``u_carrier_pll.operand_moved``
and ``u_demod.increment_due``, and three registers load in other cycles
than before or only after an operand moved, with every port's behaviour
kept ("TT&R monitor clock gating changes").

The new RTL is proved equal to release 1.2's with only ``scan_en`` held
(``make power-equivalence``), with three changes taken back in the
proof's copy. The carrier loop's shifted sum now loads once per loop
period, and the tone-aid product and the symbol increment load only after
an operand moved, behind two new flag registers. The testbench and the
argument in "TT&R monitor clock gating changes" carry those three. The
sign-off command's own comparison of the RTL with the netlist is bounded
in time and leaves 468 of 18,024 compare points, multiplier outputs of the
tone correlators, to 20,000 random cycles.

6.2 Sign-off
------------

Run 24 gave SIGNOFF PASS with ``lock``, ``rebuilt`` and ``goals``
passing, every own check passing, and ``--release`` passing on the same
build. Its final DEF equals run 23's, from which the figures were
recorded. The main figures against release 1.2 are given in the
following table.

=======================  ==================  ==================
Figure                   Release 1.2         Release 1.3
=======================  ==================  ==================
power, workload          17.945 mW           15.534 mW
clock power              5.097 mW            3.488 mW
setup, func slow         +0.447 ns           +0.370 ns
hold, worst (fast)       +0.084 ns           +0.084 ns
core insertion, slow     1.888 ns            1.833 ns
IR drop, worst rail      0.056%              0.090%
cell area                779,818 um2         787,794 um2
=======================  ==================  ==================

Releases 1.0 to 1.3 are commits 48ee621, 4ce6f8c, c46e356 and c26e6d6,
signed off by runs 13, 17, 20 and 24. A sign-off of those commits now
meets a lock that holds release 1.2's bench, so their ``lock`` check fails
there. They were signed off by the runs named.

6.3 Measured results
--------------------

The layout of release 1.3 is shown below.

.. image:: ../runs/ttr_monitor_layout.png
   :alt: Layout of ttr_monitor, release 1.3

The block's targets against its measured results are given in the
following table, from run 24 (commit c26e6d6), whose layout runs 23, 29,
33 and 36 share. They are release 1.3's, which revision 2 replaces in the
chip.

===============================================  ==========================  ========================================  ================================================
Target                                           Specification               Measured, release 1.3                     Source
===============================================  ==========================  ========================================  ================================================
Core clock, setup at slow 1.08 V 125 C, 5% OCV   7.14 ns, 0.2 ns             +0.370 ns worst (func), +5.698 ns         sign-off slack, run 24
                                                 uncertainty                 (shift)
Fabric clock                                     20 ns, 0.5 ns uncertainty   met, within the worst slack above         sign-off slack, run 24
Hold, slow and fast corners, both modes          0.05 ns uncertainty         +0.084 ns worst (func and shift, fast),   sign-off slack and ``make worst-paths``, run 24
                                                                             +0.306 ns slow, scan inputs +0.101 ns
Insertion delay, every sink                      at most 2.7 ns              core 1.83 ns slow, 0.79 ns fast, fabric   ``make insertion-delay``, run 24
                                                                             1.14 ns slow, SRAM clock pins 0.70 to
                                                                             0.83 ns slow, 0.89 to 1.02 ns ahead of
                                                                             the mean register
Clock gating                                     throughout                  131 gates, 5,333 of 5,412 flops gated,    ``make clock-gating``, run 24
                                                                             every free flop with a reason, 117 spare
                                                                             flops apart
Power                                            at most 16.1 mW (goal)      15.534 mW on the workload, 3.49 mW of it  sign-off power and goals, run 24
                                                                             in the clock
Sample input, west                               3.2 ns input delay          met                                       sign-off slack, run 24
Stream and interrupt, east                       2.9 ns output delay         met                                       sign-off slack, run 24
AHB-Lite, north                                  10 ns in, 9 ns out          met                                       sign-off slack, run 24
Outline and pins                                 1.5:1 at 52% starting       core 1856.16 x 1239.84 um, die            sign-off goals and rebuilt,
                                                 utilization, release 1.2's  2,373,740 um2 (goal at most 2,375,000),   ``make check-placed``, run 24
                                                 footprint                   footprint and every pin equal to
                                                                             release 1.2's
Layers                                           signals Metal1-5, grid      as specified, nothing on TopMetal2        sign-off routing, run 24
                                                 Metal5 and TopMetal1
Static IR drop                                   3% per rail                 0.090% (1.08 mV) at 15.5 mW, fed at the   sign-off ir, run 24
                                                                             chip's TopMetal2 crossings
Scan                                             8 chains within 5%          677 / 676 flops (0.15%), all flush        ``make scan-shift``, run 24
Size (estimate)                                  about 31,000 cells          41,622 logic cells at ``TONE_COUNT`` = 3  sign-off size, run 24
Throughput                                       1 sample per cycle          1.0000                                    bench ``FIGURE samples_per_cycle``, run 24
Hand-off simulation                              at most 50,000 cycles, bit  35,852 cycles, pass, on the RTL and both  bench ``handoff`` run and ``make handoff``,
                                                 exact                       netlists (Verilator), 35,847 cycles on    run 24
                                                                             the netlist view in the four-state
                                                                             simulator
DRC and LVS                                      clean                       0 markers (main and extra rules), LVS     sign-off, run 24
                                                                             pass
===============================================  ==========================  ========================================  ================================================

The split of the power by class and unit, each change's saving and slack
cost, and the worst paths are in the records of runs 21, 22 and 24.

6.4 Open points
---------------

Global routing leaves 124 overflowed edges in 52 gcells (one in release
1.1), most of them in the pin ring east of ``u_surv1``, all with free
tracks, and detailed routing ends clean. The worst hold slack is +0.084 ns. The other open
points of release 1.2 stand, except the seed fault of release 1.1's frozen
bench, which is no longer at the head of the project.

7. Release 1.2
==============

Release 1.2 fixes how the AHB slave sees a core reset, as a block is fixed
after hand-off: an ECO on release 1.1's routed layout that keeps every
placed cell, pin and clock-tree sink. The frozen RTL, bench and flow of
release 1.1 are unchanged. The RTL change and the test change are the
patches ``eco/rtl.patch`` and ``eco/test.patch``, and ``make eco-layout``
applies the change to the database that ``make final`` rebuilds. The
signing run is run 20 of the table of runs, a new clone of commit 104c362
built with ``make signoff`` into an empty build folder with the locked
limits beside it, which signed off both levels.

7.1 Changes
-----------

The changes against release 1.1 are given in the following table.

=========================  ====================================================
Item                       Change
=========================  ====================================================
Test-mode core reset       the slave takes the fabric synchronizer's second
                           stage in every mode, and the bridge starts no
                           request while it is low; a core reset pulse
                           between two ``fab_clk`` edges in test mode no
                           longer hangs an access or ends it OKAY with
                           cleared data (design review R21, run 18)
State codes                the slave's states are recoded so that each
                           decision on a bridge input that the core reset
                           clears at once changes one bit, and ``HREADYOUT``
                           and ``HRESP`` are decoded from synchronous inputs
                           (R22); the functional cycle behaviour is proved
                           unchanged
Testbench                  the ``core_reset`` run sweeps a core reset over
                           every cycle of a read and a write in both modes;
                           every random process takes its seed from
                           ``+seed``
Layout                     42 cells of copied cones and 2 fanout buffers
                           added, 18 dead gates removed, no start cell moved,
                           606 nets rerouted
Spare cells                117 groups, 1,170 cells, 17,195 um2, for later
                           metal-only changes (integration notes, section 12)
=========================  ====================================================

No register or port is added by the change. The RTL change adds one gate
(the request's condition) and moves one flop's input, and the recoded
state machine keeps its three bits.

7.2 Sign-off
------------

Run 20 gave SIGNOFF PASS on both levels with the lock compared:
``ttr_monitor``, release 1.1's layout, rebuilt byte for byte, and
``ttr_monitor_eco``, release 1.2, whose ``frozen`` check kept ports, pins,
pin order, outline, placement and clock tree against release 1.1's final
DEF. Every own check of both levels passed, among them the routed netlist's
equivalence with the patched RTL with only ``scan_en`` held, the proof
that the functional mode is unchanged, and the structural check of the
core reset's asynchronous clears. The release bars of the sign-off
command, run on the ECO's level on the same build, also gave SIGNOFF
PASS. The main figures are given in the following table.

=================================  ==================  ==================
Figure                             1.1 (run 17)        1.2 (run 20)
=================================  ==================  ==================
setup slack, func slow             +0.448 ns           +0.447 ns
hold slack, worst (fast)           +0.084 ns           +0.084 ns
insertion, core, slow              1.879 ns            1.888 ns
power, typical (clock)             17.94 (5.10) mW     17.95 (5.10) mW
IR drop, worst rail                0.056%              0.056%
placed cells                       50,095              51,291
=================================  ==================  ==================

7.3 Open points
---------------

The following points are open in release 1.2. None fails a check.

- The bench's sweep reaches the slave's REQUEST state only with
  ``core_clk`` slowed to 60 ns for one pair of accesses, because at the
  specified clocks the previous acknowledge falls first. It places one
  pulse in the middle of each ``fab_clk`` cycle, at one clock phase.
- The structural check excuses state bits 0 and 2, the read data and the
  response error by argument (design review, section 6.1). The one-bit
  part is proved by ``make reset-decisions``, which was added after run
  20 and run on its build. The masked class rests on a three-valued
  simulation of each cone, not on a proof of glitch freedom at the
  transistor level.
- The functional-mode proof compares gate versions of the two RTLs, each
  proved against its own RTL, because the equivalence checker refuses RTL
  as its candidate. It holds ``test_mode`` and ``scan_en`` at 0.
- Release 1.1's frozen bench keeps its seed fault, listed in
  ``signoff/pending``; the ECO's bench is fixed.
- The clock tree delays the registers behind the SRAM clock pins with
  82 buffers on the free ``core_clk`` trunk, as in release 1.1.
- Two mutants of the full draw and one of the control draw survive, and
  the bench README argues that none can change a port.
- The symbol loop cannot follow a beacon faster than four samples per
  symbol.
- The kit's density rules were not run, because the block carries no
  metal fill.
- The block holds 41,074 logic cells of release 1.1 (41,854 with the ECO's
  cells and spares, as the sign-off command counts them) against the
  estimate of about 31,000.
- At 4 and 5 tones only three bench runs are made, and only the 3-tone
  block is laid out.

Release 1.1 stays buildable from commit 4ce6f8c, and ``make final`` at
any later commit still gives its final DEF.

8. Release 1.1
==============

Release 1.1 delivers ``ttr_monitor`` at ``TONE_COUNT`` = 3 with the same
RTL as release 1.0 (frozen at commit a958966) in an outline derived again
from the gated netlist. It is signed off at commit 4ce6f8c. The signing
run is run 17 of the table of runs, a new clone of that commit built with
``make signoff`` into an empty build folder with the locked limits beside
it.

8.1 Changes
-----------

The changes against release 1.0 are given in the following table.

=========================  ====================================================
Item                       Change
=========================  ====================================================
Outline                    core 1,856.16 x 1,239.84 um (3,867 sites by 328
                           rows, 51.9% starting utilization) and die
                           1,880.16 x 1,262.52 um (2,373,740 um2), in place
                           of 1,892.64 x 1,262.52 um and 1,916.64 x
                           1,285.20 um (50.0%)
Power grid                 24 TopMetal1 and 20 Metal5 strap pairs centred in
                           the core, equal counts on VDD and VSS; feed points
                           written again from the routed layout (168 VDD,
                           144 VSS)
Pins                       same edges and order, positions moved with the
                           narrower gaps (integration notes, section 2)
SRAM clock advance         0.8 ns in place of 1.0 ns, since in the smaller
                           core 1.0 ns made the tree builder pad the clock
                           trunk (1.2 mW, run 14)
Scan-input hold            repaired in the layout against the shift-mode
                           budget: +0.036 ns before, +0.108 ns after
Hand-off run               the difference between the four-state and
                           two-state runs traced to the simulators' random
                           sequences (integration notes, section 11), and
                           ``make handoff-trace`` added to repeat the trace
Records                    paths in the sign-off excerpt relative to the
                           checkout
=========================  ====================================================

The outline of release 1.0 was derived from the netlist before the clock
gates (675,957 um2 of cells). The gates removed 47,413 um2 of load-enable
logic, so that outline held the gated netlist at 50.0%, two points under
the specification's 52%. The derivation is in the specification, section
7.

8.2 Sign-off
------------

The signing run gave SIGNOFF PASS with the lock compared and the kit's
main and extra DRC rules, and every own check of the project passed. The
release bars of the sign-off command (``signoff run ... --release``), run
on the same build, also gave SIGNOFF PASS. The main figures against
release 1.0 are given in the following table.

=================================  ==================  ==================
Figure                             1.0 (run 13)        1.1 (run 17)
=================================  ==================  ==================
die area                           2,463,266 um2       2,373,740 um2
starting utilization               50.0%               51.9%
setup slack, func slow             +0.729 ns           +0.448 ns
hold slack, worst (fast)           +0.036 ns           +0.084 ns
power, typical (clock)             17.45 (4.56) mW     17.94 (5.10) mW
IR drop, worst rail                0.045%              0.056%
=================================  ==================  ==================

Run 15 had signed off the first layout of release 1.1 at commit f7ae8b8,
with the SRAM clock advance of 1.0 ns (setup +0.184 ns, 18.53 mW). Its
record stays in the table of runs.

8.3 Open points
---------------

The following points are open in release 1.1. None fails a check.

- The testbench seeds only its main process, so in the four-state
  simulator ``+seed`` does not change the random traffic of a run. The
  bench was locked for this release, so the fault is listed, not fixed.
- The clock tree delays the registers behind the SRAM clock pins with
  82 buffers on the free ``core_clk`` trunk, against 41 in release 1.0,
  which costs 0.5 mW. A smaller advance than 0.8 ns was not tried.
- Two mutants of the full draw and one of the control draw survive, as in
  release 1.0, and the bench README argues that none can change a port.
- In test mode, a core reset pulse that spans no ``fab_clk`` edge during
  an access leaves that access hanging.
- The symbol loop cannot follow a beacon faster than four samples per
  symbol.
- The kit's density rules were not run, because the block carries no
  metal fill.
- The block holds 41,074 logic cells against the estimate of about
  31,000.
- At 4 and 5 tones only three bench runs are made, and only the 3-tone
  block is laid out.

9. Release 1.0
==============

Release 1.0 delivers ``ttr_monitor`` at ``TONE_COUNT`` = 3 as a flat hard
macro in IHP SG13G2, signed off at 140 MHz on the core clock and 50 MHz on
the fabric clock, with clock gating throughout and the outline frozen at
1,916.64 x 1,285.20 um. It is commit 48ee621, and ``make final`` on a new
clone of that commit still gives run 13's final DEF byte for byte (record
of run 17). The signing run is run 13 of the table of runs, a new clone of
that commit built with ``make signoff`` into an empty build folder with
the locked limits of that release beside it.

9.1 Delivered
-------------

The chip's top-level owner receives the items of the following table,
collected by ``make handoff``. Release 1.1 delivers the same items.

=========================  ====================================================
Item                       Content
=========================  ====================================================
Layout                     GDS merged with the kit's cells and SRAMs
Abstract                   LEF with pins on Metal2 and Metal3, supply pins on
                           TopMetal1, obstructions over Metal1 to TopMetal1
Timing views               Liberty at the slow and fast corners, each written
                           in a session of its own
Netlist and parasitics     routed netlist with scan chains, SPEF
Constraints                one SDC for each mode and corner, every value
                           resolved
Hand-off simulation        the testbench's hand-off run on the netlist view,
                           with log, case files and how to rerun it
Records                    record and sign-off excerpt of the signing run
Documents                  specification, interface, integration notes,
                           design review and these notes
=========================  ====================================================

9.2 Sign-off
------------

The signing run gave SIGNOFF PASS with the lock compared and the kit's
main and extra DRC rules. The project's own checks passed, and the
placed-layout check reported one target missed, the starting utilization
(section 5.3). The release bars of the sign-off command, run on the same
build (``signoff run ... --release``), also gave SIGNOFF PASS. The run
record of run 13 gives the figures, and the integration notes those that
the top level needs.

9.3 Open points
---------------

The following points are open in this release. None fails a check.

- Two mutants of the full draw and one of the control draw survive (a
  reset left out of ``u_demod.mid7`` and of the first acknowledge
  synchronizer flop, and the pair load of the decoder's sync unit made
  unconditional). The bench README argues that none can change a port
  within the specification.
- In test mode, a core reset pulse that spans no ``fab_clk`` edge during
  an access leaves that access hanging. The functional mode is not
  affected.
- The symbol loop cannot follow a beacon faster than four samples per
  symbol.
- The kit's density rules were not run, because the block carries no
  metal fill. The chip's fill step must cover it.
- The block holds 41,074 logic cells against the estimate of about
  31,000. Three tones is the count nearest the estimate.
- The starting utilization of the gated netlist in the frozen core is
  50.0%, two points under 52%. The outline stays frozen.
- At 4 and 5 tones only three bench runs are made, and only the 3-tone
  block is laid out.
