.. ---------------------------------------------------------------
.. 33_release.rst  Release 1.5 run of the three macros
.. ---------------------------------------------------------------

===============================================
Run 33: release 1.5
===============================================

Run 33 took a new clone of commit 5042626 into an empty build folder,
with the locked limits beside the checkout, and ran ``make signoff`` with
six flow threads (114 minutes, with the ``--release`` runs of the first
two levels running beside it). The make built ``ttr_monitor``
from synthesis to GDS with its views, picture and feed points, ran the
sign-off command and the project's own checks on it and compared its
final DEF with release 1.3's, did the same for ``ttr_monitor_t4`` against
release 1.4's, and then built and signed off ``ttr_monitor_f160`` in its
own build folders. The verdict lines were:

::

    SIGNOFF PASS ttr_monitor: 32 passed; not applicable: frozen, levels
    released-def: final DEF md5 8f7dc30bd87ca4e656a3451b27d57b23, release 1.3's
    SIGNOFF PASS ttr_monitor_t4: 32 passed; not applicable: frozen, levels
    released-def: final DEF md5 45fc4551eb97e57f9080943e01ee82d7, release 1.4's
    SIGNOFF PASS ttr_monitor_f160: 32 passed; not applicable: frozen, levels

At every level ``lock`` compared the project with the locked limits,
benches and cases (the derivative's bench copy and four-tone cases among
them, and its die goal of at most 2,495,000 um2 met at 2,493,889 um2),
``rebuilt`` found the abstract's footprint equal to the committed view,
and ``record`` passed against the figures of runs 23, 27 and 32. The
speed grade's final DEF has the md5 checksum
cdf5a1e7fa6026195112cad04f8d1e52, that of run 32, and its figures equal
run 32's. The testbench's twelve runs at the speed grade ran with the
core clock at 6.25 ns. Every own check passed at each level and each
rejected its bad input. The release bars of the sign-off command
(``signoff run --release``) on the same build, in output folders of
their own, gave:

::

    SIGNOFF PASS ttr_monitor: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS ttr_monitor_t4: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS ttr_monitor_f160: 32 passed; not applicable: frozen, levels

The lines of the run are in ``33_signoff_excerpt.txt``,
``33_t4_signoff_excerpt.txt`` and ``33_f160_signoff_excerpt.txt``,
written by ``scripts/signoff_excerpt.py`` from the run's log.

1. The speed grade against the block
====================================

The comparison of the speed grade at 6.25 ns with the block at 7.14 ns,
with the split of power by class and unit, energy per sample, slacks of
each mode and corner, insertion delays, SRAM leads, IR drop, wire length,
overflow and DRC, is the table of run 32, whose final DEF this run
rebuilt and whose figures it met again. The SRAM advance of each pin is
in specification section 13.6, and the worst paths are those of run 32:

::

    SUMMARY func slow setup slack +0.163 ns
      startpoint       u_bridge.access_address[0]$_DFF_PP0_
      endpoint         u_bridge.held_read_data[13]$_DFF_PP0_/D
    SUMMARY func fast hold slack +0.062 ns
    SUMMARY shift fast hold slack +0.062 ns
    FROM scan_in* shift fast hold slack +0.062 ns

The block's and the derivative's figures equal those of runs 24 and 27:
setup +0.370 and +0.598 ns, hold +0.084 and +0.083 ns, power 15.534
and 15.916 mW.

2. Hand-off
===========

``make handoff-sim`` at each level on the same build ran the testbench's
hand-off case on the netlist view in the four-state simulator with the
kit's cell and SRAM models. The results are given in the following
table.

====================  ==========  ==========  ============  ===========
Level                 Case        Core clock  Cycles        Checks
====================  ==========  ==========  ============  ===========
``ttr_monitor``       handoff     7.14 ns     35,847        2,048
``ttr_monitor_t4``    handoff_t4  7.14 ns     37,947        2,071
``ttr_monitor_f160``  handoff     6.25 ns     38,023        1,903
====================  ==========  ==========  ============  ===========

Each run passed and named its case's tone count and its clock period,
which the target compared with the level's. At the speed grade the same
case ran 6% more core cycles than at the block, within the 50,000 that
the specification allows. The bench made fewer checks there; why was not
traced. ``make handoff`` then
collected each level's package from this build, last at commit 8bdca26,
which adds this record and the excerpts: 32 files each, with manifests
that check, and the hand-off case passed again with the cycle counts
above. At the speed
grade it first rebuilt the layout from synthesis, because the comment of
the strap-column hook changed after 5042626 (commit 6c026c5), and the
rebuilt final DEF equals run 33's (cdf5a1e7); the views and the hand-off
case (38,023 cycles again) come from it.

3. Not done
===========

The kit's density rules were not run, since no macro carries metal fill.
Release 1.3's commit c26e6d6 was not built again in this release;
release 1.4's commit 390aaea was, from a new clone with ``make final``
at both levels, and gave both final DEFs byte for byte
(8f7dc30b and 45fc4551).
