.. ---------------------------------------------------------------
.. 36_release.rst  Release 1.6 run of the four macros
.. ---------------------------------------------------------------

===============================================
Run 36: release 1.6
===============================================

Run 36 took a new clone of commit 1c4319a into an empty build folder,
with the locked limits beside the checkout, and ran ``make signoff`` with
six flow threads (172 minutes, with the ``--release`` runs of the finished
levels running beside it). The make built ``ttr_monitor`` from synthesis
to GDS with its views, picture and feed points, ran the sign-off command
and the project's own checks on it and compared its final DEF with
release 1.3's. It then made revision 2 (``ttr_monitor_eco``) from that
final DEF by the metal-only change and signed it off with its own checks,
and built and signed off ``ttr_monitor_t4`` and ``ttr_monitor_f160``,
each compared with its released final DEF. The verdict lines were:

::

    SIGNOFF PASS ttr_monitor: 32 passed; not applicable: frozen, levels
    released-def: final DEF md5 8f7dc30bd87ca4e656a3451b27d57b23, release 1.3's
    SIGNOFF PASS ttr_monitor_eco: 33 passed; not applicable: levels
    SIGNOFF PASS ttr_monitor_t4: 32 passed; not applicable: frozen, levels
    released-def: final DEF md5 45fc4551eb97e57f9080943e01ee82d7, release 1.4's
    SIGNOFF PASS ttr_monitor_f160: 32 passed; not applicable: frozen, levels
    released-def: final DEF md5 cdf5a1e7fa6026195112cad04f8d1e52, release 1.5's

At every level ``lock`` compared the project with the locked limits,
benches and cases (the speed grade's bench copy and die goal among them),
``rebuilt`` found the abstract's footprint equal to the committed view,
revision 2's equal to release 1.2's view of the block, and ``record``
passed against the figures of runs 23, 35, 27 and 32. At revision 2
``frozen`` passed its 15 items against release 1.3's final DEF, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
at 0 and ``nets_rerouted`` at 21, and ``faults`` caught the copy with
only the FIFO rule reverted. Revision 2's final DEF has the md5 checksum
bf8b8633f6b55cf1f760e3ea344ceb45, that of run 35, and its patched DEF
before the flow's final step equals run 35's as well. Every own check
passed at each level and each rejected its bad input. The release bars
of the sign-off command (``signoff run --release``) on the same build,
in output folders of their own, gave:

::

    SIGNOFF PASS ttr_monitor: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS ttr_monitor_eco: 33 passed; not applicable: levels
    SIGNOFF PASS ttr_monitor_t4: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS ttr_monitor_f160: 32 passed; not applicable: frozen, levels

The lines of the run are in ``36_signoff_excerpt.txt``,
``36_eco_signoff_excerpt.txt``, ``36_t4_signoff_excerpt.txt`` and
``36_f160_signoff_excerpt.txt``, written by ``scripts/signoff_excerpt.py``
from the run's log.

1. Revision 2 against release 1.3
=================================

The following table compares revision 2 with release 1.3, both from
this run's sign-off reports (``ttr_monitor`` and ``ttr_monitor_eco``).
Slacks are with 5% OCV and the specification's uncertainties; the
typical corner is shown as the sign-off command gives it, and judged
there only for hold.

=============================  ==============  ==============
Figure                         Release 1.3     Revision 2
=============================  ==============  ==============
cells placed                   52,698          52,698
cells added, removed, moved    n/a             0, 0, 0
cells resized                  n/a             0
spare groups untouched         117             115
logic spares left              936             927
nets rerouted                  n/a             21
masks changed                  n/a             Metal1, Via1, Metal2, Via2,
                                               Metal3
wire length                    2,612,511 um    2,613,983 um
wire on Metal4 and Metal5      974,800 um      974,800 um
vias                           372,471         372,528
setup, func slow               +0.370 ns       +0.370 ns
setup, func typical            +2.522 ns       +1.962 ns
setup, func fast               +3.072 ns       +2.759 ns
setup, shift slow              +5.698 ns       +5.698 ns
hold, func slow                +0.306 ns       +0.306 ns
hold, func fast                +0.084 ns       +0.084 ns
hold, shift fast               +0.084 ns       +0.084 ns
changed paths, setup slow      +1.079 ns       +0.559 ns
changed paths, hold fast       +0.216 ns       +0.254 ns
core clock arrival, slow       1.746 ns        1.746 ns
clock skew                     0.247 ns        0.247 ns
power, workload                15.534 mW       15.535 mW
clock power                    3.488 mW        3.489 mW
IR drop, VDD                   0.090%          0.090%
router violations, DRC         0, 0            0, 0
LVS                            pass            pass
=============================  ==============  ==============

The setup slack at the typical and fast corners falls because the
changed paths, which now pass the FIFO's move term into the drop and
push terms, are the worst there (``make eco-paths``: +2.759 ns at the
fast corner through ``_00796_``, the move term). At the slow corner, which the specification judges,
the worst path stays the core reset term into a register-file gate
enable. The changed paths' slacks, each mode and corner, are in
``changed_paths.rpt`` of the level's ``eco/paths`` build folder and in
the integration notes, section 15.3. The worst paths of revision 2
(``make worst-paths``) were:

::

    SUMMARY func slow setup slack +0.370 ns
      startpoint       u_core_reset_sync.stage1$_DFF_PN0_
      endpoint         u_regs.g_main[14].g_gate.u_clock_gate.u_cell/GATE
    SUMMARY func fast hold slack +0.084 ns
      startpoint       u_viterbi.g_group[2].group_decision[6]$_DFF_PP0_
      endpoint         u_surv0.read_data[20]$_DFF_PP0_/SCD
    FROM scan_in* shift fast hold slack +0.101 ns
      startpoint       scan_in[5]
      endpoint         u_dlog0.read_data[23]$_DFF_PP0_/SCD

2. Hand-off
===========

``make handoff`` ran at each level on the same build after commit
d6755d9, which added this record, was pulled into the clone (a record and
documents only). Each package holds 32 files, and ``sha256sum -c`` on
each manifest passed. Revision 2's package was made again at commit
8830e07, which adds the spare summary (``spares.rpt``) beside the spare
list, with 33 files; every stage was up to date, and its manifest
passed. The hand-off case on the netlist views in the
four-state simulator gave the following results.

==================  ===========  ======  =======================
Level               Cycles       Checks  Result
==================  ===========  ======  =======================
ttr_monitor         35,847       2,048   pass
ttr_monitor_eco     35,847       2,048   pass
ttr_monitor_t4      37,947       2,071   pass
ttr_monitor_f160    38,023       1,903   pass, at 6.25 ns
==================  ===========  ======  =======================

Revision 2's package carries ``spares.csv`` with the change that used
each of its 9 spare cells, and ``spares.rpt`` with the groups used and
the logic spares left by cell type.

3. Not run or open
==================

The kit's density rules were not run, since no macro carries metal fill.
The typical-corner setup slack is given but not judged. Revision 2's
power windows and peak current of the integration notes' sections 5 and
6 were not computed again. ``make ci`` passed from a new clone
of 8a49412 with an empty HOME in 21 min 45 s for the four levels, its
first 15 minutes or so beside the speed grade's own checks and release
bars of this run.
