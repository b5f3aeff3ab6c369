.. ---------------------------------------------------------------
.. 23_recorded.rst  Release 1.3 layout, signed and recorded
.. ---------------------------------------------------------------

===============================================
Run 23: release 1.3 recorded
===============================================

Run 23 built the form of the changes kept in run 22 (commit ca36ae9,
merged in 47e1c60) in the working build folder with ``make final views
picture power-sources`` and six threads, at commit 5fb15c4. Its final DEF
has the md5 checksum 8f7dc30bd87ca4e656a3451b27d57b23, equal to that of
the separate build of ca36ae9 in run 22, so the layout repeats. The feed
points written from it equal the committed ones. The sign-off command was
then run with ``--record``, and commit c26e6d6 holds the figures it wrote
to ``signoff.csv``. Its verdict line was:

::

    SIGNOFF PASS ttr_monitor: 31 passed; not applicable: frozen, levels, record

``rebuilt`` passed, so the footprint of the new abstract, pins and
obstructions included, equals release 1.2's view ``views/ttr_monitor.lef``.
``goals`` passed with ``power_mw`` at 15.534 mW against the goal of at
most 16.1 mW, and the die area goal. ``faults`` passed with the two new
entries: the bench fails on the test-mode reset fault, and the
structural check names state bit 1 on release 1.1's state codes.

The figures it recorded are given in the following table with release
1.2's of run 19.

======================  ===============  ===============
Figure                  Release 1.2      Run 23
======================  ===============  ===============
power_mw                17.945           15.534
setup_slack_ns          +0.447           +0.370
hold_slack_ns           +0.084           +0.084
synth_cells             44,374           44,240
cell_area_um2           779,818          787,794
wire_length_um          2,497,193        2,612,511
timed_endpoints         28,079           28,133
excepted_endpoints      378              382
======================  ===============  ===============

The project's own checks were run on this build afterwards and passed;
their figures are given in the record of run 24, whose layout is the same.
