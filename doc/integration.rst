.. ---------------------------------------------------------------
.. integration.rst  Notes for the chip's top-level owner
.. ---------------------------------------------------------------

======================================
TT&R monitor integration notes
======================================

1. Views
========

The block is delivered as a flat hard macro. The views are built by
``make views`` from the routed database and are given in the following
table.

=======================  ============================================  ==========================================
View                     File in ``build/flow/views``                  Note
=======================  ============================================  ==========================================
GDS                      ``ttr_monitor.gds``                           merged with the kit's cells and SRAMs
LEF                      ``ttr_monitor.lef``                           abstract, signal pins on Metal2, Metal3
Liberty, slow corner     ``ttr_monitor_slow.lib``                      slow_1p08V_125C, written in its own session
Liberty, fast corner     ``ttr_monitor_fast.lib``                      fast_1p32V_m40C, written in its own session
Netlist                  ``ttr_monitor.v``                             final netlist with scan chains
Parasitics               ``ttr_monitor.spef``                          extracted from the routed database
Constraints              ``ttr_monitor.func.sdc``, ``.shift.sdc``      the block's own modes
=======================  ============================================  ==========================================

The Liberty views are written from a copy of the functional SDC without
``set_driving_cell``, so the port driver is not counted into every arc.

2. Pins
=======

The sample input enters on the west edge, the decoded stream and the
interrupt leave on the east edge, the AHB-Lite slave and ``fab_clk`` sit in
the gap between the power-log banks on the north edge, and the scan pins
sit in the gap between the Doppler-log banks on the south edge. The external
budgets that the block was closed against are those of the TT&R monitor
block specification, section 11. The top level must meet the complement of
each budget on its side.

3. Clocks
=========

``core_clk`` and ``fab_clk`` are asynchronous in functional mode. In scan
shift both must come from one tester clock in phase, at 25 MHz. The
insertion delay of each clock, SRAM clock pins included, is at most 2.7 ns
at the slow corner, to match the down-converter's and fabric's trees. The
SRAM clock pins are clocked about 1 ns ahead of their interface registers
on purpose.

4. Power
========

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS).
TopMetal2 belongs to the chip, and the block has nothing on it. The block
was analysed with the chip's horizontal TopMetal2 straps alternating VDD
and VSS at a 100 um pitch, so that each net is fed every 200 um along every
TopMetal1 strap of that net. A coarser chip grid raises the block's drop.

The static IR drop limit of 3% on each rail is the block's own share. The
chip's drop from its pads to the TopMetal2 straps adds to it, so the chip
budget must leave room for both.

5. Fill
=======

The rows are filled with the kit's filler cells, without decap. The block
carries no metal or active fill, and the kit's density rules were not run on
it, so the chip's fill step must cover the block's area and its density check
must include it. The main and extra DRC rules ran on the block's GDS without
fill and found no marker.

6. Resets and test
==================

``core_rst_n`` may assert asynchronously and is released inside through a
two-flop synchronizer. ``fab_rst_n`` is AHB HRESETn and must be released
synchronously to ``fab_clk``. In scan shift ``scan_en`` and ``test_mode``
are 1 and both resets are held high. There are eight scan chains from
``scan_in[i]`` to ``scan_out[i]``, balanced within 5%.
