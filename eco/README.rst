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

3. Revision 2
-------------

Revision 2 of ``ttr_monitor`` (``ID`` 0x54545202) stores a decoded byte
that arrives in the cycle in which the consumer takes a byte from the full
stream FIFO, which revision 1 dropped and counted (design review R46). It
was made as a metal-only change of release 1.3's routed layout. Nine spare
cells of groups 57 and 102 are joined, no cell is added, removed, moved or
resized, and the 21 touched nets are routed again on Metal1 to Metal3 with
every other wire held. The masks of Metal1, Via1, Metal2, Via2 and Metal3
therefore change, and every other layer is release 1.3's (run 34). The
footprint and pins are release 1.2's abstract view, which the chip keeps.
The derivative and the speed grade stay at revision 1 with the documented
drop.

4. Revision 2's tests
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
The directed check reached the case 4 times, passes on revision 2 and
fails on the copy with only the FIFO rule reverted.

5. Measured results
-------------------

Revision 2's figures come from run 35 (commit 50f9c4c), which recorded
them, and run 36 met them again. Its targets against its measured results
are given in the following table.

===============================================  ==========================  ========================================  ========================================
Target                                           Specification               Measured, revision 2                      Source
===============================================  ==========================  ========================================  ========================================
Core clock, setup at slow 1.08 V 125 C, 5% OCV   7.14 ns, 0.2 ns             +0.370 ns worst (func), +5.698 ns         sign-off slack and ``make eco-paths``,
                                                 uncertainty                 (shift), +0.559 ns on the changed paths   run 35
                                                                             against +1.079 ns before
Hold, slow and fast corners, both modes          0.05 ns uncertainty         +0.084 ns worst (fast), +0.254 ns on the  sign-off slack and ``make eco-paths``,
                                                                             changed paths against +0.216 ns before    run 35
Insertion delay, every sink                      at most 2.7 ns              core 1.83 ns slow, fabric 1.14 ns slow,   ``make insertion-delay``, run 35
                                                                             SRAM clock pins 0.70 to 0.83 ns
Metal-only change                                base layers and every       0 cells added, removed, resized or        sign-off frozen and goals (run 35),
                                                 layer not needed unchanged  moved, 21 nets rerouted (all touched),    ``make eco-masks`` (run 34)
                                                                             masks of Metal1, Via1, Metal2, Via2 and
                                                                             Metal3 changed
Equivalence                                      routed netlist equal to     5,412 registers proved against the        sign-off equiv and
                                                 the changed RTL             patched copy's netlist, and the own       ``make equivalence-routed``, run 35
                                                                             proof against the patched RTL
Power                                            no target at revision 2     15.535 mW on the workload                 sign-off power, run 35
                                                 (16.1 mW goal of
                                                 release 1.3)
Static IR drop                                   3% per rail                 0.090% (1.08 mV)                          sign-off ir, run 35
Outline, pins, layers, scan, gating, throughput  as release 1.3              release 1.2's footprint rebuilt, 8        sign-off rebuilt, ``make scan-shift``
                                                                             chains of 677 / 676 flops (flush),        and bench, run 35
                                                                             1.0000 sample per cycle
Hand-off simulation                              at most 50,000 cycles, bit  35,847 cycles, 2,048 checks, pass, on     ``make handoff LEVEL=ttr_monitor_eco``,
                                                 exact                       revision 2's netlist view                 run 36
DRC and LVS                                      clean                       0 markers, LVS pass                       sign-off, run 35
===============================================  ==========================  ========================================  ========================================
