.. ---------------------------------------------------------------
.. README.rst  Table of runs of ttr_monitor
.. ---------------------------------------------------------------

============================
Runs of the macros
============================

1. Table of runs
================

Each run that decided something is listed in the following tables, one
for each level, with a record of its own. Slacks are at the slow corner (1.08 V, 125 C) in the
functional mode, with 5% OCV and the specification's uncertainties. Hold is
the worst of the slow and fast corners. Overflow is the count of
overflowed global-route edges, and DRC the count of markers. Area is the
standard-cell area without the six SRAMs (565,255 um2).

=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================
Run    Commit    Stage          WNS (ns)    TNS (ns)  Hold (ns)   Overflow  DRC        Area (um2)      Record
=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================
01     c208ea4   synthesis      -4.23 est.  -363.7    n/a         n/a       n/a        724,934         ``01_first_synthesis.rst``
02     c208ea4   sign-off       -4.02       -8.03     pass        7 to 62   not run    848,170 placed  ``02_trial_pass.rst``
03     1c9395c   sign-off       +0.458      0         +0.054      22        not ended  800,468         ``03_first_signoff.rst``
04     9d13161   sign-off pass  +0.458      0         +0.054      22        0          800,468         ``04_recorded_signoff.rst``
05     6fc6902   sign-off pass  +0.458      0         +0.054      22        0          800,470         ``05_clean_rebuild.rst``
06     c1fedf1   sign-off pass  +0.458      0         +0.054      22        0          800,470         ``10_final_signoff.rst``
07     935b2ce   sign-off pass  +0.458      0         +0.054      22        0          800,470         ``10_final_signoff.rst``
08     a0278ab   sign-off pass  +0.458      0         +0.054      22        0          800,470         ``10_final_signoff.rst``
09     eb7b808   sign-off pass  +0.458      0         +0.054      22        0          800,470         ``10_final_signoff.rst``
10     50bb8a3   sign-off pass  +0.458      0         +0.054      22        0          800,470         ``10_final_signoff.rst``
11     44b9e16   sign-off       +0.729      0         +0.036      4         0          761,467         ``11_clock_gating.rst``
12     9da9a41   sign-off pass  +0.729      0         +0.036      4         0          761,467         ``12_closure_signoff.rst``
13     48ee621   sign-off pass  +0.729      0         +0.036      4         0          761,467         ``13_release.rst``
14     100b2dd   sign-off pass  +0.184      0         +0.076      6         0          766,961         ``14_outline.rst``
15     f7ae8b8   sign-off pass  +0.184      0         +0.076      6         0          766,961         ``15_release.rst``
16     1cd127b   sign-off pass  +0.448      0         +0.084      1         0          762,393         ``16_sram_advance.rst``
17     4ce6f8c   sign-off pass  +0.448      0         +0.084      1         0          762,393         ``17_release.rst``
18     e06a3e8   bench          n/a         n/a       n/a         n/a       n/a        n/a             ``18_core_reset_test.rst``
19     179f827   ECO sign-off   +0.447      0         +0.084      0 (ECO)   0          779,818         ``19_eco.rst``
20     104c362   sign-off pass  +0.447      0         +0.084      0 (ECO)   0          779,818         ``20_release.rst``
21     1175a49   power check    +0.514      0         +0.081      n/a       not run    n/a             ``21_power_base.rst``
22     ca36ae9   power checks   +0.370      0         +0.084      n/a       not run    n/a             ``22_power_changes.rst``
23     5fb15c4   sign-off pass  +0.370      0         +0.084      124       0          787,794         ``23_recorded.rst``
24     c26e6d6   sign-off pass  +0.370      0         +0.084      124       0          787,794         ``24_release.rst``
28     4c48c43   sign-off pass  +0.370      0         +0.084      124       0          787,794         ``29_release.rst``
29     390aaea   sign-off pass  +0.370      0         +0.084      124       0          787,794         ``29_release.rst``
33     5042626   sign-off pass  +0.370      0         +0.084      124       0          787,794         ``33_release.rst``
36     1c4319a   sign-off pass  +0.370      0         +0.084      124       0          787,794         ``36_release.rst``
38     f89c31f   sign-off pass  +0.370      0         +0.084      124       0          787,794         ``38_release.rst``
39     5300ae7   timing, power  +0.607      0         +0.061      6         not run    785,789         ``39_repairs_trials.rst``
40     5300ae7   sign-off pass  +0.607      0         +0.061      6         0          785,789         ``40_release.rst``
=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================

The runs of the four-tone derivative ``ttr_monitor_t4`` are given in the
following table, with the same columns.

=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================
Run    Commit    Stage          WNS (ns)    TNS (ns)  Hold (ns)   Overflow  DRC        Area (um2)      Record
=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================
25     2aecda2   synthesis      -1.68 est.  -425.3    n/a         n/a       n/a        687,026         ``25_t4_synthesis.rst``
26     30cc07e   global route   n/a         n/a       n/a         1         not run    n/a             ``26_t4_floorplan.rst``
27     59feaa0   sign-off pass  +0.598      0         +0.083      1         0          846,341         ``27_t4_recorded.rst``
28     4c48c43   sign-off fail  n/a         n/a       n/a         n/a       not run    n/a             ``29_release.rst``
29     390aaea   sign-off pass  +0.598      0         +0.083      1         0          846,341         ``29_release.rst``
33     5042626   sign-off pass  +0.598      0         +0.083      1         0          846,341         ``33_release.rst``
36     1c4319a   sign-off pass  +0.598      0         +0.083      1         0          846,341         ``36_release.rst``
37     1c4319a   power windows  n/a         n/a       n/a         n/a       n/a        n/a             ``37_power_windows.rst``
38     f89c31f   sign-off pass  +0.598      0         +0.083      1         0          846,341         ``38_release.rst``
39     5300ae7   timing, power  +0.291      0         +0.077      13        not run    844,950         ``39_repairs_trials.rst``
40     5300ae7   sign-off pass  +0.291      0         +0.077      13        0          844,950         ``40_release.rst``
=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================

The runs of the 160 MHz speed grade ``ttr_monitor_f160`` are given in the
following table, with the same columns, at a core period of 6.25 ns.

=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================
Run    Commit    Stage          WNS (ns)    TNS (ns)  Hold (ns)   Overflow  DRC        Area (um2)      Record
=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================
30     9e96830   sign-off       +0.172      0         +0.068      5         0          n/a             ``30_f160_trial.rst``
31     f44531e   global route   n/a         n/a       n/a         5 to 0    not run    n/a             ``31_f160_floorplan.rst``
32     40ac4e7   sign-off pass  +0.163      0         +0.062      0         0          781,150         ``32_f160_recorded.rst``
33     5042626   sign-off pass  +0.163      0         +0.062      0         0          781,150         ``33_release.rst``
36     1c4319a   sign-off pass  +0.163      0         +0.062      0         0          781,150         ``36_release.rst``
37     1c4319a   power windows  n/a         n/a       n/a         n/a       n/a        n/a             ``37_power_windows.rst``
38     f89c31f   sign-off pass  +0.163      0         +0.062      0         0          781,150         ``38_release.rst``
39     5300ae7   timing, power  +0.038      0         +0.075      567       not run    783,440         ``39_repairs_trials.rst``
40     5300ae7   sign-off pass  +0.038      0         +0.075      567       0          783,440         ``40_release.rst``
=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================

The runs of revision 2 of ``ttr_monitor``, the level ``ttr_monitor_eco``,
are given in the following table, with the same columns. Up to run 38
overflow is that of the global route of the touched nets of the
metal-only change, and from run 39 that of the whole layout. Area
includes the spare cells, as the block's does.

=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================
Run    Commit    Stage          WNS (ns)    TNS (ns)  Hold (ns)   Overflow  DRC        Area (um2)      Record
=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================
34     50f9c4c   ECO route      n/a         n/a       n/a         0         0 router   n/a             ``34_eco_change.rst``
35     50f9c4c   sign-off pass  +0.370      0         +0.084      0 (ECO)   0          787,794         ``35_eco_recorded.rst``
36     1c4319a   sign-off pass  +0.370      0         +0.084      0 (ECO)   0          787,794         ``36_release.rst``
37     1c4319a   power windows  n/a         n/a       n/a         n/a       n/a        n/a             ``37_power_windows.rst``
38     f89c31f   sign-off pass  +0.370      0         +0.084      0 (ECO)   0          787,794         ``38_release.rst``
39     5300ae7   timing, power  +0.628      0         +0.071      42        not run    787,021         ``39_repairs_trials.rst``
40     5300ae7   sign-off pass  +0.628      0         +0.071      42        0          787,021         ``40_release.rst``
=====  ========  =============  ==========  ========  ==========  ========  =========  ==============  ==========================================

Run 01 was synthesized at ``TONE_COUNT`` = 4 and its slack is the synthesis
estimate without wires or repair. Run 02 is the same four-tone design laid
out, and its worst slack is the recovery of the fabric reset into the core.
Runs 01 and 02 used the working tree that commit c208ea4 took in, before the
fabric reset fix. Runs 03 to 10 are at ``TONE_COUNT`` = 3. Runs 05 to 10
rebuilt the block from a new clone of their commit with ``make signoff``.
Their final DEF files are equal byte for byte, and every recorded figure
equals that of run 04. Run 05 also ran the kit's extra DRC
rules on its GDS, and runs 07 to 10 include them. The area of runs 05 to
10 is printed with fewer digits.

Runs 11 to 13 carry clock gating throughout and the frozen outline. Run 11
failed only the comparison with the figures recorded before the gates,
which were then recorded from it. Runs 12 and 13 rebuilt the block from
new clones with the locked limits beside them, so the lock was compared,
and their final DEF files equal run 11's byte for byte. Run 13 is the
release run of release 1.0.

Runs 14 to 17 use the outline derived again from the gated netlist.
Runs 14 and 16 ran in the working build folder, and their figures were
recorded with ``--record``. Runs 15 and 17 rebuilt the block from new
clones with the locked limits beside them, and their final DEF files
equal those of runs 14 and 16 byte for byte. Run 16 reduced the SRAM
clock advance from 1.0 ns to 0.8 ns, which took the padding off the clock
trunk. Run 17 is the release run of release 1.1.

Runs 18 to 20 are release 1.2, an ECO on release 1.1's layout. Run 18
ran the testbench's new core reset sweep on release 1.1's RTL, where its
test-mode part failed, and on the patched RTL, where it passed. Run 19
built the ECO in the working build folder and recorded its figures.
Run 20 rebuilt both levels from a new clone with the locked limits
beside it. Its figures in the table are those of the ECO level, whose
area includes the spare cells and whose global route was incremental;
its block level gave release 1.1's figures of run 17 again.

Runs 21 to 24 are release 1.3, a new layout of release 1.2's function
for lower power. Run 21 rebuilt release 1.2 from its commit, folded its
patches and analysed the power of a base layout with release 1.2's
settings. Run 22 made the power changes one at a time, each on a layout
of its own with the sign-off command's power, slack and clocks checks;
the row gives the form kept. Run 23 built that form in the working build
folder and recorded its figures, and run 24 rebuilt it from a new clone
with the locked limits beside it. Their final DEF files are equal byte
for byte.

Runs 25 to 28 are release 1.4. Run 25 synthesized the derivative, whose
netlist set its outline, and run 26 judged its floorplan at global route
with and without the channels beside the survivor SRAMs. Run 27 laid it
out in the working build folder and recorded its figures. Runs 28 and 29
rebuilt both macros from new clones with the locked limits beside them.
Run 28 built the derivative in the block's flow folder, so its sign-off
found no layout; run 29 is the release run. In both the block's final
DEF equals that of runs 23 and 24, and in run 29 the derivative's equals
that of run 27.

Runs 30 to 33 are release 1.5. Run 30 synthesized the block's RTL at
6.25 ns and laid it out on the speed grade's first outline; the sign-off
command passed every check but ``record``. Run 31 judged three
floorplans against it at global route for its overflow. Run 32 laid out
the kept floorplan in the working build folder and recorded its figures.
Run 33 rebuilt the three macros from a new clone with the locked limits
beside them and is the release run.

Runs 34 to 36 are release 1.6, revision 2 of the block by a metal-only
change of release 1.3's layout. Run 34 mapped the change onto spare cells
and routed the touched nets, after one mapping that would have changed
Metal4 and Metal5 and one whose route ended on a short. Run 35 signed off
its layout in the working build folder and recorded its figures, and run
36 rebuilt the four macros from a new clone with the locked limits beside
them.

Run 39 covers the repairs of release 1.8 (design review R52 to R55), the
test mode's constraints and the trial layouts of the four levels, whose
figures it recorded with the groups bench, size, placement, routing,
power and timing. Run 40 rebuilt the four levels from a new clone with
the locked limits beside them, to the same final DEFs, and signed them
off.

2. Recorded figures
===================

``signoff.csv`` holds the main figures of the four levels as run 39
recorded them with ``--record`` on release 1.8's layouts, since the new
layouts and the mode ``test`` moved slack, power and the counts of
exceptions and timed endpoints by more than 2%. Run 40 rebuilt the same
final DEFs from a clean checkout, and later runs are held to these
figures within 2%. Earlier figures are in the git history of the file.

3. Pictures
===========

``ttr_monitor_layout.png``, ``ttr_monitor_eco_layout.png``,
``ttr_monitor_t4_layout.png`` and ``ttr_monitor_f160_layout.png`` are the
final layouts of release 1.8 (runs 39 and 40) of the block at revision 1,
revision 2, the derivative and the speed grade, each drawn by ``make
picture`` at its level with the spare groups marked in yellow.
``ttr_monitor_1_1_layout.png`` is the final layout of release 1.1, and
``ttr_monitor_placed.png`` the placed layout of run 14, which runs 16 and
17 share.
