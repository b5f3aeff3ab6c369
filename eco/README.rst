.. ---------------------------------------------------------------
.. README.rst  Metal-only change on the block's routed layout
.. ---------------------------------------------------------------

ECO scripts
===========

Revision 2 of ``ttr_monitor`` (``ID`` 0x54545202) stores a decoded byte
that arrives in the cycle in which the consumer takes a byte from the full
stream FIFO, which revision 1 drops and counts (design review R46). Its
RTL and test changes are ``eco/revision2_rtl.patch`` and
``eco/revision2_tests.patch`` (``patch -p1``), which ``make eco-source``
applies to a copy of ``rtl/``, ``tb/`` and ``tests/reset/`` in
``build/eco/src``. The level ``ttr_monitor_eco`` (``level.mk``) runs the
block's flow, with the block's outline, pins and settings, on that copy
(``make final LEVEL=ttr_monitor_eco``). The derivative and the speed grade
stay at revision 1 with the documented drop.

1. Earlier metal-only change
----------------------------

Releases 1.6 and 1.7 made revision 2 as a metal-only change of release
1.3's routed layout: nine spare cells of groups 57 and 102 joined, no cell
added, removed, moved or resized, and the 21 touched nets routed again on
Metal1 to Metal3 with every other wire held (design review R47 and R51).
The repairs of design review R52 to R54 add flops to units that every
macro shares, which no spare group can give, so revision 2 is laid out
afresh from release 1.8 on. The scripts of the metal-only change stay in
the tree, outside the build and CI, and run at commit f89c31f (release
1.7), where ``make final LEVEL=ttr_monitor_eco`` builds revision 2 by
them. They are given in the following table.

==========================================  ===========================================================
File                                        Step
==========================================  ===========================================================
``layout.mk``                               make steps of the change on the block's final layout
``revision2_change.tcl``                    spare cells by role, their inputs and the load pins that
                                            move to their outputs, for each changed cone
``metal_only.tcl``                          connections on the nearest spare group, route of the
                                            touched nets on Metal1 to Metal3 with every other net held
``splice_nets.py``                          wiring of the touched nets spliced into release 1.3's DEF
``spare_list.py``                           spare list of the hand-off with the groups used and left
``changed_endpoints.txt``                   endpoints that differ between revision 1's and revision
                                            2's netlists
``changed_paths.tcl``, ``changed_paths.py``  slack of every changed path before and after
==========================================  ===========================================================

The equivalence step of the changed endpoints (``endpoints.mk`` among the
tools' make includes) and the mask comparison (``scripts/gds_layers.py``)
belong to the same change.

2. Revision 2's tests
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

3. Measured results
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
