.. ---------------------------------------------------------------
.. 35_eco_recorded.rst  Sign-off of revision 2, recorded
.. ---------------------------------------------------------------

=====================================================
Run 35: sign-off of revision 2, recorded
=====================================================

Run 35 ran the sign-off command on run 34's layout of revision 2 in the
working build folder, first without and then with ``--record``, and then
every own check at ``LEVEL=ttr_monitor_eco``. The layout, configuration
and checks are those of commit 50f9c4c; the own-check faults were
completed at commit dad08f5, which mended their patch folder, and commit
1c4319a holds the recorded figures.

The first run passed 31 checks and failed two. ``record`` compared the
figures with the ECO level's row of ``runs/signoff.csv``, which still
held release 1.2's ECO (17.945 mW). ``rebuilt`` found the footprint
different from ``views/ttr_monitor.lef`` although every pin and shape
was equal: the layout read back from the patched DEF lists the supply
pins first, where the flow's database lists them last, and the abstract
writer keeps the database's order. ``scripts/lef_footprint.py`` now
writes signal pins by name and then supply pins by name, which is the
order of every committed view, so each of the three committed
footprints is reproduced unchanged. The second run, with ``--record``,
gave:

::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21
    SIGNOFF PASS ttr_monitor_eco: 32 passed; not applicable: levels, record

1. Before and after
===================

The following table compares revision 2 with release 1.3's recorded
figures (run 23, whose final DEF is revision 2's start).

======================  ============  ============
Figure                  Release 1.3   Revision 2
======================  ============  ============
setup_slack_ns          +0.370        +0.370
hold_slack_ns           +0.084        +0.084
power_mw                15.534        15.535
wire_length_um          2,612,511     2,613,983
cell_area_um2           787,794       787,794
die_area_um2            2,373,740     2,373,740
timed_endpoints         28,133        28,133
synth_cells             44,240        43,371
======================  ============  ============

``synth_cells`` counts the patched copy's own synthesis, which the
equivalence check compares with the routed netlist; the routed netlist
is release 1.3's with 9 spare cells joined. The new wiring adds 1,472 um
(0.06%).

2. Own checks
=============

Every own check passed at the ECO level on the same build. The
placed-layout check reads the final layout, since revision 2 has no
placement of its own, and failed at first on two scan chains that begin
with a hold delay cell, which its tracer did not follow; it now follows
delay cells as it follows buffers, and gave 0 faults and 0 misses (the
block's own check on its final layout missed the same two chains before
the change). The state-code and four-state reset faults failed to apply
their patches to the copy under ``build/eco/src`` until the patch folder
was made a setting of the level (``RTL_PATCH_ROOT``); each then rejected
its bad input. The results are given in the following table.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
changed endpoints           22, as listed in ``eco/changed_endpoints.txt``
changed paths               172 rows, no negative slack; worst setup +0.559 ns (func,
                            slow), worst hold +0.254 ns (fast)
equivalence, routed         revision 2's routed netlist equal to the patched RTL
insertion delay             core 1.833 ns slow, fabric 1.136 ns slow; SRAM pins 0.704
                            to 0.829 ns, as release 1.3
scan shift                  8 chains of 677 and 676 flops, all flush
four-state reset            pass, ID reads 0x54545202
structure and decisions     0 failures; the decision proof passed
overflow map                no overflowed edge in the touched nets' global route
clock gating, views,        pass
abstract, worst paths
faults                      every own-check fault and the splice and changed-path
                            faults rejected their bad input
==========================  ==========================================================

The slack of each changed path before and after is in the integration
notes, section 15.3, and in ``changed_paths.rpt`` of the level's
``eco/paths`` build folder.
