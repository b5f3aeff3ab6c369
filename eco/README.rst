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
``changed_paths.tcl`` and ``.py``           slack of every changed path before and after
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

Revision 2's figures come from run 40, a clean ``make signoff`` of
release 1.8, which rebuilt the final DEF of run 39 (md5 52ecb523). Its
targets against its measured results are given in the following table.

===============================================  ==========================  ========================================  ========================================
Target                                           Specification               Measured, revision 2                      Source
===============================================  ==========================  ========================================  ========================================
Core clock, setup at slow 1.08 V 125 C, 5% OCV   7.14 ns, 0.2 ns             +0.628 ns worst (func and test),          sign-off slack, run 40
                                                 uncertainty                 +6.019 ns (shift)
Hold, slow and fast corners, every mode          0.05 ns uncertainty         +0.071 ns worst (fast)                    sign-off slack, run 40
Test mode resets                                 budgets of the integration  recovery and removal met in mode          sign-off slack, run 40
                                                 notes, section 8            ``test``
Insertion delay, every sink                      at most 2.7 ns              core 1.96 ns slow, fabric 1.04 ns slow,   ``make insertion-delay``, run 40
                                                                             SRAM clock pins 0.71 to 0.72 ns
Equivalence                                      routed netlist equal to     proved against the patched copy's RTL     sign-off equiv and
                                                 the RTL                     and netlist                               ``make equivalence-routed``, run 40
Power                                            at most 16.1 mW, release    15.791 mW on the workload                 sign-off power, run 40
                                                 1.3's goal
Static IR drop                                   3% per rail                 0.084% (1.00 mV)                          sign-off ir, run 40
Outline, pins, layers, scan, gating, throughput  as the block                release 1.2's footprint rebuilt, 8        sign-off rebuilt, ``make scan-shift``,
                                                                             chains of 681 / 680 flops, 5,365 of       ``make clock-gating`` and bench, run 40
                                                                             5,446 flops behind 131 gates, 1.0000
                                                                             sample per cycle
DRC and LVS                                      clean                       0 markers, LVS pass                       sign-off, run 40
===============================================  ==========================  ========================================  ========================================

Global routing left 42 overflowed edges in 23 gcells, and detailed
routing ended with no violation.
