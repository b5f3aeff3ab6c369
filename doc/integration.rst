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
Constraints              ``ttr_monitor.MODE.CORNER.sdc``               ``func`` and ``shift``, ``slow`` and ``fast``
=======================  ============================================  ==========================================

The Liberty views are written from a copy of the functional SDC without
``set_driving_cell``, so the port driver is not counted into every arc.

1.1 Constraints
---------------

Each mode has one constraint file for each corner of the Liberty views.
The files are generated from the routed database and hold every value
resolved: clocks, uncertainties, derates, case analysis, loads, drivers,
port delays and the bounds of the crossings, object by object. They read
no other file.

Port delays count from the clock edge at the block's own clock pin
(``core_clk`` or ``fab_clk``). The budgets of the TT&R monitor block
specification, section 11, count from the
mean clock arrival at the block's registers. Each delay in the files is
therefore the budget plus the clock arrival, at that corner, of the
register nearest the mean: the late arrival for ``-max`` and the early
arrival for ``-min``. Because that arrival differs by up to 1.25 ns
between the corners, each corner has its own file, to be used with the
Liberty view of the same corner. The arrivals of run 11 are given in the
following table, and each file lists its own in its header.

==============  ==========  =====================  =====================
Clock           Corner      Early, ``-min`` (ns)   Late, ``-max`` (ns)
==============  ==========  =====================  =====================
``core_clk``    slow        1.953                  2.158
``core_clk``    fast        0.819                  0.905
``fab_clk``     slow        0.875                  0.967
``fab_clk``     fast        0.381                  0.421
==============  ==========  =====================  =====================

On the routed layout of run 10 the files gave every port the slack that
the project's own constraints give it, within 12 ps at the slow corner
and 1.4 ps at the fast one. The difference comes from the choice of the
reference register, whose arrival lay 11 ps from that of the register
that sign-off picks. This comparison was not repeated on run 11.

1.2 Timing views
----------------

``make view-timing`` places each Liberty view as the one instance of a
small top, times it with the functional constraints of its corner, and
compares the setup and hold slack of every budgeted port with that of
the routed layout with its SPEF. The check fails on a difference above
20 ps or on a check that only one side times. The largest differences
of run 11 are given in the following table, in ps. None is above 20 ps,
and all 264 checks of each corner agree.

=========================================  ======  ==========  ==========  ==========  ==========
Ports                                      Timed   Setup slow  Hold slow   Setup fast  Hold fast
=========================================  ======  ==========  ==========  ==========  ==========
``dc_i``, ``dc_q``, ``dc_valid``           33      2.4         2.6         1.5         1.5
``dec_ready``                              1       0.5         0.3         0.1         0.1
``dec_data``, ``dec_valid``, ``irq``       10      3.7         0.9         2.0         1.4
AHB inputs                                 53      5.9         4.8         5.2         4.7
AHB outputs                                34      2.2         1.4         1.0         0.5
``fab_rst_n``                              1       0.8         1.0         0.3         0.4
=========================================  ======  ==========  ==========  ==========  ==========

``ahb_htrans[0]`` is read by no register and is timed on neither side.
The views hold no arc for ``core_rst_n`` and the scan pins, which only a
``set_max_delay`` bounds in the functional mode, and the model leaves
such exceptions out. The views model the functional mode only, so the
shift mode is timed on the netlist with its SPEF.

1.3 Abstract
------------

``make check-abstract`` checks the LEF against the pin edges of section
2 and the layers of section 4. In run 11 every signal
pin lies on its edge on Metal2 or Metal3, the supply pins lie on
TopMetal1 only, an obstruction covers the whole outline on each of
Metal1 to Metal5 (and on TopMetal1), and nothing lies on TopMetal2.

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

7. Hand-off package
===================

``make handoff`` builds the views and collects in ``build/handoff`` the
views of section 1, the testbench's hand-off run on the netlist view
with its log, case and a note on how to run it again, the record and
sign-off excerpt of the signing run, the documents, and
``MANIFEST.sha256`` with the checksum of every file. In run 11 the
hand-off run (``make handoff-sim``) passed on the netlist view in 35,838
core cycles with 2,047 checks.
