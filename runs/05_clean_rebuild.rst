.. ---------------------------------------------------------------
.. 05_clean_rebuild.rst  Clean rebuild and the extra DRC rules
.. ---------------------------------------------------------------

==================================================
Run 05: clean rebuild, and the kit's extra rules
==================================================

Run 05 took a new clone of commit 6fc6902 into an empty build folder and
ran ``make signoff`` with the flow's default of six threads. The rebuild
went from synthesis to the merged GDS in about 70 seconds, then wrote the
hand-off views and the picture. The sign-off command took 552 seconds and
the project's own checks about a minute, 12 minutes in all.

The verdict line was:

::

    SIGNOFF PASS ttr_monitor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every recorded figure equalled that of run 04, as the following table
shows, so the flow repeats exactly from committed files.

=======================  ==============  ==============
Figure                   Run 04          Run 05
=======================  ==============  ==============
setup slack              +0.45826 ns     +0.45826 ns
hold slack               +0.054435 ns    +0.054435 ns
synthesis cells          49,113          49,113
cell area                800,468 um2     800,470 um2
wire length              2.66137 m       2.6614 m
power                    35.0403 mW      35.04 mW
=======================  ==============  ==============

Run 05 prints fewer digits, and the record check found all 17 figures
within its bounds. The insertion delay (core 1.729 ns, fabric 0.577 ns,
SRAM clock pins 0.697 to 0.723 ns), the placed-layout check (0 faults, 0
targets missed), the scan flush (8 chains, 676 and 675 flops) and the
four-state reset check passed, and each own check failed on its bad
input.

The lock check had nothing to compare, because the clone stood where no
locked folder lies beside it. It passed in the development checkout on the
same commit.

1. Extra DRC rules
==================

The same GDS was then checked by ``signoff run --only drc`` with the kit's
extra rules switched on and four times the default time-outs. The deck
check took 1,295 seconds against 537 without them. Every report was empty,
and the extra deck's log ended:

::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 1295 s

The configuration now runs the extra rules in every sign-off run (commit
935b2ce), which closes the point left open by runs 03 and 04. The density
rules still do not run, since the block carries no metal fill of its own.
