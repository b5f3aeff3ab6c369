.. ---------------------------------------------------------------
.. README.rst  Metal-only change on the block's routed layout
.. ---------------------------------------------------------------

ECO scripts
===========

A logic change after hand-off is made on the routed layout that
``make final`` builds at the block, which is release 1.3's (final DEF
md5 8f7dc30b). The frozen RTL and flow are not edited. The change is
made from the spare-cell groups that release 1.3 placed, so only metal
and via masks change. Revision 2 of ``ttr_monitor`` is the level
``ttr_monitor_eco`` (``make final LEVEL=ttr_monitor_eco``), with the
settings of ``level.mk``.

1. Steps
--------

The steps of a change are given in the following table.

=================  =======================================================
Step               What it does
=================  =======================================================
patch              The RTL and test changes are ``eco/*.patch``
                   (``patch -p1``), which ``make eco-source`` applies to a
                   copy of ``rtl/``, ``tb/`` and ``tests/reset/`` in
                   ``build/eco/src``.
synthesis          ``make synth LEVEL=ttr_monitor_eco`` synthesizes the
                   copy with the frozen script and settings.
endpoints          ``make eco-endpoints LEVEL=ttr_monitor_eco`` compares
                   the block's netlist with the copy's, registers paired
                   by name, and requires the differing endpoints to be
                   those of ``changed_endpoints.txt``.
mapping            ``revision2_change.tcl`` gives, for each changed cone,
                   the spare cells by role, their inputs and the load pins
                   that move to their outputs, in the routed netlist's
                   names. It is written by hand from the cones of the
                   changed endpoints, and the equivalence checks prove it.
spares and route   ``metal_only.tcl`` picks for each change the spare
                   group nearest to the drivers and loads that it joins,
                   makes the connections, and stops if any instance is
                   added, removed, moved or resized. The touched nets lose
                   their wiring. In a scratch copy every other net is made
                   special with its shapes, so that the router neither
                   moves nor crosses it, and the touched nets are routed on
                   Metal1 to Metal3. ``splice_nets.py`` puts their wiring
                   into the patched DEF after checking that every other
                   line equals release 1.3's.
final              The patched DEF becomes the flow's last database, and
                   the flow's report and GDS steps write the final views.
changed paths      ``make eco-paths LEVEL=ttr_monitor_eco`` times every
                   path through a touched net and to a changed endpoint
                   on release 1.3's and revision 2's layouts, each with
                   its sign-off extraction, in both modes at both corners.
=================  =======================================================

2. Rules of a metal-only change
-------------------------------

No cell is added, so the script has no repair of its own. A net that
needs a buffer takes the group's spare buffer, and an antenna is
repaired by a jump to a free higher layer at the gate or by a nearer
group. The script fails when the router leaves a violation or when
the antenna check finds one, and the change is then mapped again.
Logic that a change leaves without loads stays in place.

The spare list of the hand-off (``spares.csv`` beside the views) gives
the change that used each spare cell, and ``spares.rpt`` in the level's
``eco`` build folder the groups used and the cells left.

3. Revision 2's tests
---------------------

``revision2_tests.patch`` changes the expected ``ID`` of the testbench
copy and of the four-state reset bench, and adds a phase to the
backpressure run of the testbench copy, which takes that run from 23,690
to 45,886 cycles. With the stream held, the phase finds the first byte of
a traceback's burst from the overflow interrupt, raises ``dec_ready`` in
the cycle of the next burst's first byte only, and requires that byte in
the stream with no drop counted. It prints how often it reached that case
and fails when it never did. ``tests/faults/eco_fifo_rule.patch`` reverts
only the FIFO rule in the copy, and the sign-off command's faults check
requires the bench to fail on it with "FAIL stream full-and-take".
