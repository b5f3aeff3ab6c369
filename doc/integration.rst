.. ---------------------------------------------------------------
.. integration.rst  Notes for the chip's top-level owner
.. ---------------------------------------------------------------

======================================
TT&R monitor integration notes
======================================

``ttr_monitor`` is a flat hard macro in IHP SG13G2 with a die of
1,880.16 x 1,262.52 um and six SRAMs. Its core runs on ``core_clk`` at
140 MHz and its AHB-Lite slave on ``fab_clk`` at 50 MHz, and the two
clocks are asynchronous. The block has a functional mode (``func``), a
scan shift mode (``shift``) and a test mode (``test``) on the functional
clocks. Signals use Metal1 to Metal5, the supply pins are TopMetal1
straps, and TopMetal2 belongs to the chip.

This is release 1.8. It repairs three defects of units that every macro
shares, in the carrier state pair and in the dump shadow set's view of a
fabric reset, and times test mode (design review R52 to R55). The chip
takes three macros: revision 2 of ``ttr_monitor`` (section 15), the
four-tone derivative ``ttr_monitor_t4`` (section 13) and the 160 MHz speed
grade ``ttr_monitor_f160`` (section 14). Each was laid out again with its
first release's outline, signal pins, macro places and power grid, so its
abstract view is unchanged and it is a drop-in for the release before.
Sections 1 to 12 describe ``ttr_monitor``, and revision 2 keeps it except
where section 15 says otherwise.

Each figure names its run. Run 40, a clean ``make signoff`` of release
1.8, measured the figures of the macros that this release delivers.
Figures of earlier runs were measured on the layouts of releases 1.1 to
1.7, which release 1.8 replaces, and are given as those releases'
figures where no later run measured them again; section 10 lists them.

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
Constraints              ``ttr_monitor.MODE.CORNER.sdc``               ``func``, ``shift``, ``test``; ``slow``, ``fast``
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
(``core_clk`` or ``fab_clk``). The budgets of section 2 count from the
mean clock arrival at the block's registers. Each delay in the files is
therefore the budget plus the clock arrival, at that corner, of the
register nearest the mean: the late arrival for ``-max`` and the early
arrival for ``-min``. Because that arrival differs by about 1 ns
between the corners, each corner has its own file, to be used with the
Liberty view of the same corner. The arrivals of run 24 are given in the
following table, and each file lists its own in its header.

==============  ==========  =====================  =====================
Clock           Corner      Early, ``-min`` (ns)   Late, ``-max`` (ns)
==============  ==========  =====================  =====================
``core_clk``    slow        1.538                  1.700
``core_clk``    fast        0.675                  0.746
``fab_clk``     slow        1.003                  1.108
``fab_clk``     fast        0.428                  0.473
==============  ==========  =====================  =====================

On the routed layout of run 10 the files gave every port the slack that
the project's own constraints give it, within 12 ps at the slow corner
and 1.4 ps at the fast one. The difference comes from the choice of the
reference register, whose arrival lay 11 ps from that of the register
that sign-off picks. This comparison was not repeated on later layouts.

1.2 Timing views
----------------

``make view-timing`` places each Liberty view as the one instance of a
small top, times it with the functional constraints of its corner, and
compares the setup and hold slack of every budgeted port with that of
the routed layout with its SPEF. The check fails on a difference above
20 ps or on a check that only one side times. The largest differences
of run 24 are given in the following table, in ps. None is above 20 ps,
and all 264 checks of each corner agree.

=========================================  ======  ==========  ==========  ==========  ==========
Ports                                      Timed   Setup slow  Hold slow   Setup fast  Hold fast
=========================================  ======  ==========  ==========  ==========  ==========
``dc_i``, ``dc_q``, ``dc_valid``           33      1.0         1.1         0.8         0.9
``dec_ready``                              1       5.8         5.1         4.4         3.8
``dec_data``, ``dec_valid``, ``irq``       10      2.1         1.3         1.2         0.7
AHB inputs                                 53      18.4        17.0        17.0        16.7
AHB outputs                                34      2.2         1.3         1.0         0.5
``fab_rst_n``                              1       1.0         1.5         0.4         0.6
=========================================  ======  ==========  ==========  ==========  ==========

The AHB inputs come closest to the limit. On ``ahb_hwdata[8]`` the view
gives 18.4 ps less setup slack and 17.0 ps more hold slack than the
layout at the slow corner, against 8.06 ns of setup and 0.88 ns of hold
slack. Eleven other write-data inputs differ by 9.7 to 14.8 ps, and the
AHB inputs other than the write data by less than 2 ps.
``ahb_htrans[0]`` is read by no register and is timed on neither side.
The views hold no arc for ``core_rst_n`` and the scan pins, which only a
``set_max_delay`` bounds in the functional mode, and the model leaves
such exceptions out. The views model the functional mode only, so the
shift mode is timed on the netlist with its SPEF.

1.3 Abstract
------------

``make check-abstract`` checks the LEF against the pin edges and layers
of section 2 and the supply layer of section 6. In run 24 every signal
pin lies on its edge on Metal2 or Metal3, the supply pins lie on
TopMetal1 only, an obstruction covers the whole outline on each of
Metal1 to Metal5 (and on TopMetal1), and nothing lies on TopMetal2.

The abstract that the chip places is ``views/ttr_monitor.lef``, release
1.2's abstract without its antenna figures. ``make views`` writes the
same footprint (outline, pins with their layers and rectangles, and
obstructions) from each release's own abstract, and the sign-off command
compares the two, so a moved pin or a changed outline fails sign-off.
In runs 23 and 24 the footprint of release 1.3 equals the committed
view. The antenna figures follow the routing inside the block and come
with the hand-off views of each release.

2. Pins
=======

The sample input enters on the west edge, the decoded stream and the
interrupt leave on the east edge, the AHB-Lite slave and ``fab_clk`` sit in
the gap between the power-log banks on the north edge, and the scan pins
sit in the gap between the Doppler-log banks on the south edge. The
signal pins are Metal3 pins on the west and east edges and Metal2 pins on
the north and south edges. The position is the pin's centre along its
edge, in um from the die's lower left corner. The flow fixes every signal
pin at release 1.2's layer and rectangle before the pin placer runs, so
the positions are those of runs 14 to 20, and in run 24 the placed-layout
check found all 154 signal pins at their places. The north pins lie
between x = 816.48 and 1063.36 um, and the south pins in the same span,
which is the gap between the log banks less their 20 um halos.

Each budget is the delay outside the block, counted from the clock edge
at the block's registers, that is from the mean arrival of section 3. It
is the maximum input delay of an input or the maximum output delay of an
output, and every minimum is 0 ns. The block was closed against these
budgets (TT&R monitor block specification, section 11), so the top level
must meet the complement of each budget on its side. The pins are given
in the following table.

======================  ===  =====  =========  ===================  ============  ============
Pin                     Dir  Edge   Layer      Position (um)        Budget (ns)   Clock
======================  ===  =====  =========  ===================  ============  ============
``core_clk``            in   west   Metal3     y 511.14             clock         7.14 ns
``core_rst_n``          in   west   Metal3     y 150.78             see below     async
``dc_i[15:0]``          in   west   Metal3     y 719.46 to 868.98   3.2           ``core_clk``
``dc_q[15:0]``          in   west   Metal3     y 594.30 to 775.74   3.2           ``core_clk``
``dc_valid``            in   west   Metal3     y 774.90             3.2           ``core_clk``
``dec_data[7:0]``       out  east   Metal3     y 505.26 to 511.14   2.9           ``core_clk``
``dec_ready``           in   east   Metal3     y 511.98             2.9           ``core_clk``
``dec_valid``           out  east   Metal3     y 512.82             2.9           ``core_clk``
``irq``                 out  east   Metal3     y 513.66             2.9           ``core_clk``
``fab_clk``             in   north  Metal2     x 919.20             clock         20 ns
``fab_rst_n``           in   north  Metal2     x 877.92             10.0          ``fab_clk``
``ahb_hsel``            in   north  Metal2     x 909.60             10.0          ``fab_clk``
``ahb_haddr[13:0]``     in   north  Metal2     x 850.08 to 899.04   10.0          ``fab_clk``
``ahb_htrans[1]``       in   north  Metal2     x 910.56             10.0          ``fab_clk``
``ahb_htrans[0]``       in   north  Metal2     x 1062.24            not read      none
``ahb_hwrite``          in   north  Metal2     x 868.32             10.0          ``fab_clk``
``ahb_hsize[2:0]``      in   north  Metal2     x 895.20 to 900.96   10.0          ``fab_clk``
``ahb_hwdata[31:0]``    in   north  Metal2     x 828.96 to 945.12   10.0          ``fab_clk``
``ahb_hready``          in   north  Metal2     x 911.52             10.0          ``fab_clk``
``ahb_hrdata[31:0]``    out  north  Metal2     x 817.44 to 891.36   9.0           ``fab_clk``
``ahb_hreadyout``       out  north  Metal2     x 923.04             9.0           ``fab_clk``
``ahb_hresp``           out  north  Metal2     x 933.60             9.0           ``fab_clk``
``scan_en``             in   south  Metal2     x 1059.36            section 9     none
``test_mode``           in   south  Metal2     x 926.88             static        none
``scan_in[7:0]``        in   south  Metal2     x 816.48 to 1061.28  10.0 (shift)  tester clock
``scan_out[7:0]``       out  south  Metal2     x 818.40 to 1063.20  10.0 (shift)  tester clock
``VDD``                 io   none   TopMetal1  24 straps            supply        none
``VSS``                 io   none   TopMetal1  24 straps            ground        none
======================  ===  =====  =========  ===================  ============  ============

In the functional mode ``core_rst_n`` has no budget. It is asynchronous,
and its path to the reset synchronizers is bounded to 7.14 ns by
``set_max_delay``. ``scan_en`` and ``test_mode`` must then be 0, and the
scan pins are bounded to 7.14 ns in the same way, since nothing uses
them. Test mode gives both reset pins budgets of their own (section 8).
In the shift mode the scan pins have a budget of 10 ns against the 40 ns
tester clock, and the functional pins keep their functional budgets.
Every input is driven by ``sg13g2_buf_2`` and every output sees 20 fF in
the constraints. The supply straps are described in section 6.

3. Clocks
=========

``core_clk`` and ``fab_clk`` are asynchronous in functional mode. In scan
shift both must come from one tester clock in phase, at 25 MHz. The
insertion delay of each clock, SRAM clock pins included, is at most 2.7 ns
at the slow corner, to match the down-converter's and fabric's trees.
The 131 clock gates (``sg13g2_slgcp_1``, 125 on ``core_clk`` and 6 on
``fab_clk``) are part of the trees, not sinks. In run 40 they clock
5,365 of revision 2's 5,446 flops, and every free flop has a recorded
reason. The figures of this section are revision 2's of run 40.

The ``core_clk`` tree has two parts. The eight SRAM clock pins (port A
and B of each survivor SRAM, port A of each log SRAM) are taken off the
register tree before it is built. A root buffer beside the ``core_clk``
pin (``sram_clock_root``) drives them through a short branch of their
own, so they are clocked ahead of the registers, and the register tree
is balanced at its natural latency. The tree builder aims at 180 ps of
slew at the slow corner. The sign-off command reads 117 ps at the
typical corner, against the limit of 150 ps.

``make insertion-delay`` times the routed layout with its SPEF and the
functional constraints, and measures the late arrival of every sink at
the slow and at the fast corner. The results are given in the
following table, in ns. The mean is taken over the register clock pins
of ``core_clk``.

=============  ======  =====  ===========  =============  ==========  ===============
Clock          Corner  Sinks  Latest sink  Earliest sink  Mean        SRAM clock pins
=============  ======  =====  ===========  =============  ==========  ===============
``core_clk``   slow    5,277  1.960        0.707          1.837       0.707 to 0.719
``core_clk``   fast    5,277  0.875        0.315          0.808       0.315 to 0.327
``fab_clk``    slow    178    1.037        0.967          none        none
``fab_clk``    fast    178    0.440        0.407          none        none
=============  ======  =====  ===========  =============  ==========  ===============

Every sink lies within 2.7 ns, the latest 0.74 ns below the limit. The
latest ``fab_clk`` sink is the scan lockup latch at both corners. The 117
spare flops have their clock pins tied and are not sinks. The sign-off
command's skew at the port registers in functional mode is 88 ps on
``core_clk`` and 25 ps on ``fab_clk`` at the slow corner, against 500 and
600 ps allowed. In mode ``test`` every core register is a port register
of the reset pins, and their skew is 144 ps.

The SRAM clock pins lead the registers on purpose. The SRAMs' address
input needs up to 1.38 ns of hold at the slow corner, the lead covers
most of it, and hold repair covers the rest. The read path needs no lead
(TT&R monitor block specification, section 6). The lead of each pin, the
mean register arrival less the pin's own, is given in the following
table, in ns.

======================  ==========  ==========
SRAM clock pin          Slow        Fast
======================  ==========  ==========
``u_surv0``, port A     1.118       0.480
``u_surv0``, port B     1.118       0.480
``u_surv1``, port A     1.120       0.482
``u_surv1``, port B     1.120       0.482
``u_dlog0``, port A     1.128       0.492
``u_dlog1``, port A     1.131       0.484
``u_plog0``, port A     1.125       0.491
``u_plog1``, port A     1.128       0.483
======================  ==========  ==========

Release 1.2 clocked the SRAM pins about 0.8 ns ahead of the register
nearest the mean through a latency target, which the tree builder met
by delaying the registers. A top-level tree that is balanced at the
block's clock pins must count the arrivals of the first table as the
block's own insertion delay.

4. Sample latency
=================

The station calibrates its range measurement against a constant latency
from the sample pins to the correlators. A sample on ``dc_i``, ``dc_q``
and ``dc_valid`` is captured in the input register (stage 0) at a rising
edge of ``core_clk``. It reaches the input registers of every tone
correlator, of the subcarrier demodulator and of the carrier loop
(stage 7) exactly 7 accepted samples later, the same for every tone. With
a strobe in every cycle that is 7 core cycles, or 50.0 ns, after the
capturing edge.

The latency is counted in accepted samples, not in cycles, because every
register after stage 0 advances only with an accepted sample. Gaps in
the strobe delay a sample in time but never change the count. The count
is set by the stage table of the TT&R monitor block specification,
section 4, and is within the limit of 8 that the station's calibration
requires. Because the dump boundaries are counted at stage 1, a change of
this latency would show in every accumulated value, and every dump of
every bench run matched the reference model bit for bit on the routed
netlist of run 23.

5. Power
========

The sign-off power is computed at the typical corner (typ_1p20V_25C,
1.2 V), because the power configuration names no corner. The power check
simulates the workload run of the testbench on the routed netlist, takes
the toggle count and high time of every net (100% of the 182,165 pins
annotated in run 23), and times the routed layout with the typical SPEF
of the sign-off extraction. Glitches are not counted, because the
simulation has no cell delays. The workload lasts 382.04 us. Its samples
stream at one per core cycle from about 21 us to about 150 us, and after
them the host reads the logs while the datapath clocks are gated off.

The power of the whole workload is given in the following table by
class, as the sign-off report of run 23 gives it, with release 1.2's
figures of run 20 beside it. The current is the power over 1.2 V, and it
flows in VDD and back in VSS alike.

====================  ====================  ====================
Class                 Release 1.3 (mW)      Release 1.2 (mW)
====================  ====================  ====================
clock                 3.488                 5.097
sequential            7.410                 8.237
combinational         4.461                 4.436
SRAMs                 0.175                 0.175
total                 15.534                17.945
current, each rail    12.9 mA               15.0 mA
====================  ====================  ====================

Of release 1.3's total, 10.119 mW is internal power of the cells,
5.404 mW switching power of the nets and 0.011 mW leakage. The saving of
2.41 mW (13.4%) lies in the clock and the registers. In the power
analysis of run 23 the free part of the ``core_clk`` tree, ahead of the
clock gates, holds 78 buffers and draws 1.68 mW, against 187 cells and
3.22 mW in release 1.2, because the
registers are no longer delayed to let the SRAM clock pins lead them and
the tree uses smaller buffers at its slew aim. The 21 added gates close
the clock of register groups in the cycles in which they would only hold
their value.

5.1 Power windows and peak current
----------------------------------

The sign-off figure is an average that includes the long idle tail of the
workload, so the chip sizes its grid and decoupling from the windows
below. They were computed in run 37 on the routed layout and workload of
each macro that the chip takes: revision 2 of ``ttr_monitor`` (section
15), the derivative and the speed grade. Each figure comes from the
sign-off command's own power and IR checks on a copy of the macro's
configuration with ``power.from_ns`` and ``power.to_ns`` set to the span,
and with ``power.corner`` set for the fast corner (fast_1p32V_m40C,
1.32 V). The whole workload is the macro's sign-off figure.

The streaming span runs from the first sample to the last, and the
host-reading span from one window after the last datapath event to the
end of the workload, while the datapath clocks are gated off. The highest
window was searched over the whole workload. ``make power-windows`` ranks
every window of 56 core cycles, started every 7 cycles, by the switched
capacitance of the routed netlist's toggles in the workload run (each
net's extracted capacitance and its load pins), and the power check then
computed the first ten windows of that ranking at the typical corner. The
highest of them is the figure, and it was computed again at the fast
corner. The current of each rail is the power over the corner's supply
voltage, and it flows in VDD and back in VSS alike. The figures are given
in the following table.

==================================  ====================  ====================  ====================
Figure (run 37)                     Revision 2            ``ttr_monitor_t4``    ``ttr_monitor_f160``
==================================  ====================  ====================  ====================
whole workload, typical             15.535 mW             15.916 mW             16.798 mW
streaming span (us)                 21.13 to 150.44       22.57 to 151.88       20.53 to 133.72
streaming, typical                  39.510 mW             44.256 mW             45.473 mW
host reading span (us)              150.84 to 382.04      152.28 to 418.70      134.07 to 359.78
host reading, typical               2.898 mW              2.823 mW              3.229 mW
highest window (us)                 34.29 to 34.69        35.44 to 35.84        62.56 to 62.91
highest window, typical             48.077 mW             50.320 mW             53.172 mW
streaming, fast                     48.438 mW             54.249 mW             55.722 mW
highest window, fast                59.427 mW             62.020 mW             65.567 mW
current each rail, streaming fast   36.7 mA               41.1 mA               42.2 mA
current each rail, highest typical  40.1 mA               41.9 mA               44.3 mA
current each rail, highest fast     45.0 mA               47.0 mA               49.7 mA
==================================  ====================  ====================  ====================

The chip should size each macro's supply from the last row, the highest
window's current at the fast corner: 45.0 mA for revision 2, 47.0 mA for
the derivative and 49.7 mA for the speed grade. Every window of the top
ten lies in the streaming span and holds a loop update and a Doppler log
write, and most hold a dump, three or four power log writes and the start
of a traceback. The host-reading span draws less than a tenth of the
streaming power, two thirds or more of it in the clock.

The ranking ordered the cells' power well, but not the total. Over the
ten windows the power of the standard cells varies by less than 1.5%
(40.30 to 40.66 mW in revision 2), while the SRAMs draw 3.8 to 7.6 mW, and
the access energy of an SRAM is internal to the macro and is not seen as
switched capacitance. The highest window was therefore ninth, seventh and
seventh in the ranking of the three macros, and the rank correlation of
the ranking with the computed total is -0.54, -0.64 and 0.04, against
0.79, 0.44 and 0.77 with the cells' power alone. A window with more SRAM
accesses than any of the ten may draw more than the figure, and that was
not bounded.

The figures stay estimates in four ways. Each is the mean over its
window, at least 56 core cycles, so the current within a cycle, which
peaks at the clock edges, is higher and was not computed. Glitch power is
left out, because the workload runs without cell delays. The SRAM power
rests on the kit's Liberty models of each corner, and the search may miss
a window with more SRAM accesses, as said above. Release 1.1's windows of
run 16 (42.7 mW streaming, 36.0 mA in its highest window) are
superseded and are kept only in the release notes' history.

6. Power grid
=============

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide,
24 for VDD and 24 for VSS, alternating at 37.8 um over the full core
height (y = 11.34 to 1251.18 um). The VSS straps are centred at
x = 51.84 + 75.6 k um and the VDD straps at x = 89.64 + 75.6 k um
(k = 0 to 23), so the outer straps lie 39.84 um and 39.72 um inside the
west and east core edges. TopMetal2 belongs to the chip, and the block
has nothing on it.

The block was analysed with the chip's horizontal TopMetal2 straps
alternating VDD and VSS at a 100 um pitch, so that each net is fed every
200 um along every TopMetal1 strap of that net (168 feed points for VDD at
y = 50 + 200 k um and 144 for VSS at y = 150 + 200 k um). The sign-off
command's IR check computed the static drop of each rail with only these
points as ideal supplies. The results of release 1.3 (run 23) are given
in the following table with the release 1.1 figures on record. To show
what a coarser chip grid does, the same check ran on release 1.1 with the
feed points of a 200 um strap pitch (72 points on each net), and on its
streaming window of run 16. These release 1.1 rows are history; the
windows of the macros that the chip takes are in section 6.1.

==============================  ==========  ======================  ======================
Power                           Pitch (um)  Worst drop, VDD         Worst drop, VSS
==============================  ==========  ======================  ======================
15.53 mW, workload (run 23)     100         0.090% (1.08 mV)        0.053% (0.63 mV)
17.94 mW, workload (run 17)     100         0.056% (0.68 mV)        0.039% (0.47 mV)
17.94 mW, workload (run 16)     200         0.065% (0.78 mV)        0.047% (0.56 mV)
42.72 mW, streaming (run 16)    100         0.093% (1.12 mV)        0.057% (0.69 mV)
42.72 mW, streaming (run 16)    200         0.116% (1.39 mV)        0.071% (0.85 mV)
==============================  ==========  ======================  ======================

The worst drops lie at the west core edge, where the first VDD strap
stands 77 um inside the core and the Metal1 rails are fed from one side
only. In release 1.3 the worst drop of both rails lies in the row of the
SRAM clock branch's root buffer (``sram_clock_root``, an
``sg13g2_buf_16`` beside the ``core_clk`` pin at y = 514 um), which
switches in every cycle. The next worst VDD drop, 1.07 mV, lies at the
same edge at y = 862 um. East of x = 100 um the worst drop is 0.47 mV on
VDD and 0.37 mV on VSS. In release 1.1 doubling the pitch raised the
worst drop by 16% to 25%, and at 200 um it stayed below 0.12%, because
the TopMetal1 straps carry the current along the block. The static drop limit of 3% on each rail is the
block's own share. The chip's drop from its pads to the TopMetal2 straps
adds to it, so the chip budget must leave room for both.

6.1 IR drop at the highest window
---------------------------------

The static drop of each rail in the highest window of section 5.1 is
given in the following table for the three macros that the chip takes,
at the typical and the fast corner, each fed only at the chip's TopMetal2
crossings of its own layout (168 points for VDD and 144 for VSS in
revision 2 and the derivative, 170 and 145 in the speed grade). The figures come from
the same runs of run 37 as the power, and each percentage is of that
corner's supply. They are figures for the chip's budget. The limit of 3%
on each rail is judged by each macro's sign-off on its whole workload, as
configured, and is not changed by them.

==============================  ==================  ==================  ==================
Rail and corner (run 37)        Revision 2          ``ttr_monitor_t4``  ``ttr_monitor_f160``
==============================  ==================  ==================  ==================
VDD, typical, 1.2 V             1.59 mV (0.133%)    1.60 mV (0.133%)    1.63 mV (0.136%)
VSS, typical, 1.2 V             0.73 mV (0.061%)    0.95 mV (0.079%)    0.87 mV (0.072%)
VDD, fast, 1.32 V               1.76 mV (0.133%)    1.79 mV (0.136%)    1.82 mV (0.138%)
VSS, fast, 1.32 V               0.79 mV (0.060%)    1.05 mV (0.080%)    0.97 mV (0.074%)
==============================  ==================  ==================  ==================

The drop depends on where the window's activity lies as much as on its
power, so another window can give a higher drop at a lower power. The
worst drop of any computed window was 1.81 mV (0.151%) on VDD at the
typical corner and 1.95 mV (0.148%) at the fast corner. The chip's drop from its pads to the TopMetal2 straps adds to
these.

7. Fill
=======

The rows are filled with the kit's filler cells, without decap. The block
carries no metal or active fill, and the kit's density rules were not run on
it, so the chip's fill step must cover the block's area and its density check
must include it. The kit's DRC rules ran on the block's GDS without fill and
found no marker in run 23.

8. Resets
=========

Each domain has its own reset, and each reset reaches the other domain
through a reset synchronizer of that domain, which asserts at once and
releases after two edges. The behaviour of each domain is given in the
following table.

=====================  ===========================================  ===========================================
Event                  Core domain (``core_clk``)                   Fabric domain (``fab_clk``)
=====================  ===========================================  ===========================================
``core_rst_n`` falls   the datapath, decoder, stream, loggers and   the bridge request, acknowledge synchronizer
                       registers are cleared at once,               and read-data capture are cleared at once,
                       ``dec_valid`` is low and samples are         every access answers ERROR, and an access
                       ignored                                      in flight ends with ERROR
``core_rst_n`` rises   leaves reset at the second ``core_clk``      sees the core out of reset at the fourth
                       edge; the capture at the third edge is the   ``fab_clk`` edge, and an access whose
                       first that can be accepted (in test mode     address phase is sampled at that edge or
                       the capture at the first), and samples are   later completes normally
                       numbered from 0 again
``fab_rst_n`` falls    the bridge acknowledge is held low, a held   the AHB slave and the bridge request are
                       dump shadow set is released at the third     cleared
                       ``core_clk`` edge after the core sees the
                       reset, and the datapath keeps running
``fab_rst_n`` rises    sees the fabric out of reset two             the first transfer in the cycle after the
                       ``core_clk`` edges after the next            rise is accepted
                       ``fab_clk`` edge
=====================  ===========================================  ===========================================

``core_rst_n`` may assert at any time and is released inside the block,
so it needs no timing at the top level beyond its 7.14 ns bound.
``fab_rst_n`` is the AHB HRESETn and must be released synchronously to
``fab_clk``, within the 10 ns input budget of section 2. The core domain
takes the fabric reset from a ``fab_clk`` register of the pin, so it sees
a fabric reset from the first ``fab_clk`` edge after the pin falls. A
write whose request the core has already sampled when the fabric reset
asserts still takes effect. The TT&R monitor interface specification,
section 4, gives the exact edges of an access.

In test mode (``test_mode`` 1, ``scan_en`` 0, functional clocks) the reset
synchronizers are bypassed for the clears, so each reset acts on both
domains without delay and the core leaves reset as soon as ``core_rst_n``
rises. The AHB slave and the bridge request still take the second stage of
the fabric synchronizer, so the fabric side sees a core reset of any width
as in functional mode, and sees the core out of reset at the fourth
``fab_clk`` edge after ``core_rst_n`` rises. A core reset in test mode
needs no minimum width. Its edges and those of ``fab_rst_n`` must lie
within the budgets of the following table, counted like every port budget
from the mean clock arrival at the registers. The sign-off mode ``test`` times them
(``constraints/ttr_monitor.test.sdc``, and the views' ``test`` files) at
every level, at 6.25 ns for the speed grade.

================  ============  ==========================  ==========================
Pin               Clock         Latest change (max)         Earliest change (min)
================  ============  ==========================  ==========================
``core_rst_n``    ``core_clk``  0.5 ns after                0.0 ns after
``core_rst_n``    ``fab_clk``   0.5 ns after                0.0 ns after
``fab_rst_n``     ``core_clk``  2.0 ns after                0.0 ns after
``fab_rst_n``     ``fab_clk``   2.0 ns after                0.0 ns after
================  ============  ==========================  ==========================

The core reset's window is short because in test mode it reaches every
core flop through the bypass and the reset tree, which take most of a
core period. Each pin has the same budget against both clocks, because
its paths into the other clock's flops are bounded as crossings to one
core period with the budget and the clock's mean arrival counted in. The
layout is repaired for these paths with ``test_mode`` left free. In scan
shift both resets must be held high.

9. Scan
=======

Every flop is a scan flop, stitched into eight chains from
``scan_in[i]`` to ``scan_out[i]``. The chains of revision 2, as traced in
the routed netlist by ``make scan-shift`` in run 40, are given in the
following table. The block at revision 1 has the same lengths.

=======  ======  ============  =================================================
Chain    Flops   Lockup latch  Content
=======  ======  ============  =================================================
0        681     1             the fabric-domain flops, then core flops
1 to 5   681     0             core flops
6 and 7  680     0             core flops
=======  ======  ============  =================================================

The chains hold all 5,446 flops of the logic, and the longest holds 0.1%
more than the shortest. The 117 spare flops (section 12) are on no chain.
In chain 0 the fabric-domain flops are followed by a lockup latch,
transparent while ``fab_clk`` is low, and then by the core flops.
No chain inverts, so ``scan_out[i]`` gives back the data shifted into
``scan_in[i]``.

The tester applies the following shift protocol.

- ``scan_en`` and ``test_mode`` are 1 for the whole shift.
- ``core_rst_n`` and ``fab_rst_n`` are held high.
- ``core_clk`` and ``fab_clk`` both carry the one tester clock, in phase,
  with a 40 ns period.
- The scan inputs change and the scan outputs are strobed away from the
  rising edge, within the 10 ns budgets of section 2. The block's shift
  test changes the inputs and reads the outputs at the falling edge.
- A full load or unload takes 681 shift cycles.
- Before a capture ``scan_en`` falls within the window of the following
  table, counted at the block's clock pins.

Every sign-off mode holds ``scan_en``, so its fall is timed by ``make
scan-enable-window`` on the routed layout, with test mode's constraints
and ``scan_en`` free, each capture at its own clock's functional period.
The windows of run 40 are given in the following table, in ns after the
last shift edge (slow and fast corner) and before the capture edge (slow
corner). A ``fab_clk`` capture allows the fall at any time after the last
shift edge at every macro.

====================  ====================  ======================  ======================
Macro                 Clock                 After last shift edge   Before capture edge
====================  ====================  ======================  ======================
revision 2            ``core_clk``          0.873, 0.468            1.415
revision 2            ``fab_clk``           0                       2.030
``ttr_monitor_t4``    ``core_clk``          0.619, 0.349            1.460
``ttr_monitor_t4``    ``fab_clk``           0                       2.292
``ttr_monitor_f160``  ``core_clk``          0.628, 0.358            2.089
``ttr_monitor_f160``  ``fab_clk``           0                       2.828
====================  ====================  ======================  ======================

``scan_en`` is also the test enable of every clock gate, so every gate
passes the clock during shift. In run 40 every chain passed the flush
test on the routed netlist, the sequence 0011... of 685 or 684 bits at
25 MHz.

10. Known limitations
=====================

None of the following fails a check of run 40. Each is given with the
figure that bounds it.

- These figures were measured on the layouts of releases 1.1 to 1.7 and
  not again on release 1.8's: the clock arrivals of section 1.1 and the
  view differences of section 1.2 (run 24), the power split of section 5
  (run 23), the power windows, peak current and IR drop in the highest
  window of sections 5.1 and 6.1 (run 37), the IR rows of section 6
  (runs 16, 17 and 23), the spare groups' reach of section 12 (run 23), and the figures of sections 13
  and 14 that name runs 25 to 33.
- ``scan_en`` is held in every sign-off mode, so the fall before a
  capture is timed only by ``make scan-enable-window`` on the routed
  layout, whose window section 9 gives (run 40).

- One of the 30 mutants of the block's full draw survives in run 40 (29
  caught, 96.7%, two others proved equivalent), and all 20 of the control
  draw are caught. The survivor leaves out the reset of
  ``u_demod.mid7``. Earlier draws also left the reset of the first
  acknowledge synchronizer flop out (run 23). The bench README argues
  that neither can change a port within the specification. The four-tone derivative
  ``ttr_monitor_t4``, with its twelve runs on the ``_t4`` cases, leaves
  the same two survivors of its full draw (28 of 30 caught) and catches
  all 20 of its control draw. Both flops lie in units that the
  derivative shares unchanged, and the argument does not depend on the
  tone count, so no further test was written for them.
- The macros at revision 1 (``ID`` low byte 0x01), which are the
  derivative, the speed grade and ``ttr_monitor`` up to release 1.5, drop
  a decoded byte that arrives in the cycle in which the consumer takes a
  byte from the full stream FIFO, although a place frees at that edge.
  The drop is counted in ``STREAM_DROP_COUNT`` and sets
  ``STREAM_OVERFLOW``, so no byte is lost unseen, and it can occur only
  while the FIFO holds 16 bytes. A consumer that takes a byte whenever
  ``dec_valid`` is high never meets it. Revision 2 of ``ttr_monitor``
  stores such a byte (section 15).
- The symbol loop cannot follow a beacon with fewer than four samples per
  symbol, the limit of ``SYM_FREQ`` (0x40000000). At one sample per core
  cycle that is at most 35 Msymbol/s.
- The kit's density rules were not run and the block carries no metal
  fill. The chip's fill step must cover the whole die of 2.37 mm2.
- At 5 tones only three bench runs are simulated (hand-off, overflow
  and short dumps), against twelve at 3 tones and at 4 tones, where the
  derivative ``ttr_monitor_t4`` runs them on its own cases. The 3-tone
  block and the 4-tone derivative are signed off, and no 5-tone design
  was synthesized.
- The block holds 41,622 logic cells and 5,412 registers after synthesis
  (run 23), 34% more than the estimate of about 31,000 cells. Placed,
  without fill, release 1.3 holds 52,698 cells of 787,794 um2 with the
  spares, against 51,291 cells of 779,818 um2 in release 1.2 (run 20).
- The highest window of section 5.1 is the highest of ten computed
  windows, ranked by switched capacitance, which does not see the SRAMs'
  access energy. A window with more SRAM accesses may draw more, and the
  current within a cycle was not computed (run 37).
- The IR drop at a 200 um strap pitch in section 6 is release 1.1's
  figure and was not computed on a later layout.
- The testbench's core reset sweep reaches the slave's REQUEST state only
  with ``core_clk`` slowed to 60 ns for one pair of accesses, and places
  one pulse in the middle of each ``fab_clk`` cycle at one clock phase.

11. Hand-off package
====================

``make handoff`` builds the block's views from its own layout
and collects in ``build/handoff`` the views of section 1, the places of
the spare cells (``views/spares.csv``), the testbench's hand-off run on
the netlist view with its log, case and a note on how to run it again,
the record and sign-off excerpt of the signing run, the documents, and
``MANIFEST.sha256`` with the checksum of every file. On run 40's build
the hand-off case passed on the netlist view of revision 2 in 35,847
core cycles with 2,048 checks, as on the block at revision 1, and each
macro's package held 35 files. The
packages of releases 1.1, 1.2 and 1.3 are built by ``make handoff`` at
their commits, 4ce6f8c, c46e356 and c26e6d6. In release 1.4 (run 29) the block's
package again held 32 files and its hand-off case passed in 35,847 core
cycles with 2,048 checks; section 13.5 gives the derivative's. For release 1.3 the sign-off command's runs of the
hand-off case in Verilator, on the RTL and on both netlists, passed in
35,852 cycles with 2,048 checks (runs 23 and 24). ``make handoff`` on
run 24's build ran the hand-off case on release 1.3's netlist view in the
four-state simulator with the kit's cell models, which passed in 35,847
core cycles with 2,048 checks, and collected 32 files whose manifest
checks.

The cycle counts of the two simulators differ because of the
testbench's stimulus, not the block, as was shown on release 1.1. The
bench draws its strobe bursts, its pin data between strobes and
``dec_ready`` from ``$urandom``, and the two simulators give different
sequences. The first pin to differ is ``dec_ready`` at core cycle 2,959,
the first cycle of random ready, and the first random strobe burst holds
56 strobes in Verilator and 45 in the four-state simulator. Each
simulator's pin stimulus was recorded and replayed into a bare
``ttr_monitor`` in the other simulator, on the RTL and on the routed
netlist, and the block's outputs were equal at every clock edge (48,590
and 48,632 edges, ``scan_out`` left out on the netlist). Both runs
therefore check the same design against the same model, each with its
own random traffic. ``make handoff-trace`` repeats these runs, replays
and comparisons on the netlist view and passes only when every replay
gives the recording run's outputs, and ``make handoff-trace-fault`` shows
the comparison failing on a copy of the RTL with one decoded bit
inverted. Both passed on the release 1.1 netlist view, and were not run
again on release 1.2's or 1.3's.

12. Spare cells
===============

Release 1.3 keeps release 1.2's spare-cell groups for later changes in
metal alone, in new places. The flow places them on free sites after
detailed placement and fixes them there, so the later steps leave them
where they are. The groups are given in the following table.

==============================  ==================================================
Item                            Value
==============================  ==================================================
groups                          117, one for each point of a 13 x 9 grid over the
                                core (pitch 142.78 x 137.76 um, first point at
                                x 83.39, y 80.22 um)
cells of a group                two ``sg13g2_inv_1``, ``sg13g2_nand2_1``,
                                ``sg13g2_nor2_1``, ``sg13g2_a21o_1``,
                                ``sg13g2_mux2_1``, ``sg13g2_buf_1``,
                                ``sg13g2_sdfrbp_1``, ``sg13g2_tiehi``,
                                ``sg13g2_tielo``
cells and area                  1,170 cells, 17,195 um2 (0.75% of the core)
names                           ``spare_G_ROLE``, G the group, ROLE ``inv0``,
                                ``inv1``, ``nand2``, ``nor2``, ``a21o``, ``mux2``,
                                ``buf``, ``flop``, ``tiehi``, ``tielo``
reach                           every point of the core outside the SRAMs and
                                their halos lies within 100 um of the mean place
                                of a group's cells (run 23)
==============================  ==================================================

Every input of a group, the flop's clock and reset included, is tied to
the group's ``tielo`` cell on the net ``spare_G_tie_lo``. Outputs are
open, and the ``tiehi`` output is free for a change that needs a 1. The
flop is therefore held in reset and has no clock, and it is on no scan
chain. The gates carry a don't-touch attribute and the tie nets are kept
from repair, so that no repair step removes or buffers them. In run 23
the mean place of the cells of each of the 73 groups whose grid point
lies on free core is within 8 um of that point. The 44 groups whose
point fell on an SRAM or its halo took the nearest free sites, 20 to
105 um away, so the rows along the macros keep their share. The place of every cell is in ``views/spares.csv`` of the
hand-off package, which replaces release 1.2's list. The spares are
reported apart from the logic, and the project's scan, placed-layout and
clock-gating checks name them as an exception.

A metal-only change uses them on the routed database as follows.

- Choose the group nearest the logic to be changed, and the cells that
  the change needs.
- Disconnect the needed inputs from ``spare_G_tie_lo`` and connect them
  and the outputs to their nets. A flop taken into use needs its clock
  from the nearest leaf net of its domain and its reset from the
  domain's reset, and stays off the scan chains.
- Add no cell. A net that needs a buffer takes the group's spare buffer,
  and an antenna is repaired by a jump to a free higher layer at the gate
  or by a nearer group.
- Route only the touched nets again, on Metal1 to Metal3, with every
  other net held as special wiring with its shapes, and splice their
  wiring into the routed layout. The base layers and every layer from
  Via3 up are unchanged.
- Run the sign-off command with a ``[frozen]`` table that keeps, against
  this release, the ports, pins, pin order, outline, placement, base
  layers, clock tree and the layers Via3 to TopMetal2, with goals of no
  added, removed, moved or resized cell and of the touched nets as the
  rerouted nets, and the timing and equivalence checks of the changed
  function.

Releases 1.6 and 1.7 made revision 2 (section 15) in this way, with 9
cells of groups 57 and 102. Release 1.8 lays revision 2 out afresh, so
every group of every macro is unused.

13. Four-tone derivative
========================

``ttr_monitor_t4`` is the block with four ranging tones, delivered in
release 1.4 as a hard macro of its own beside ``ttr_monitor``. Its ports,
pin layers, clocks, modes, constraints and budgets are the block's, and
its views are built by ``make views LEVEL=ttr_monitor_t4`` into
``build/flow_t4/views`` under the cell name ``ttr_monitor_t4``, so both
macros can stand in one library. The register map is the block's, with a
fourth tone's registers and ``INFO`` reading 4 (interface description).
The derivative's abstract view is ``views/ttr_monitor_t4.lef``, which its
later releases must rebuild. The figures below come from release 1.4's
layout of run 27, unless another run is named. Release 1.8's layout of
run 40 keeps its outline, pins, SRAM places and power grid, and its
figures are in the derivative's README: setup +0.291 ns, hold +0.077 ns,
core insertion 1.85 ns, 16.037 mW on its workload, IR drop 0.144%.

13.1 Outline and pins
---------------------

The die is 1,929.12 x 1,292.76 um (2,493,889 um2) and the core
(12.00, 11.34) to (1917.12, 1281.42) um. The pins are on the block's
edges and layers but not at its places. Release 1.4's pin placer placed
them within the regions of the following table, and every later release
keeps each pin at release 1.4's layer and rectangle
(``t4/flow/pin_shapes.tcl``), so the abstract view stays the same.

==========  ===========================================  ======================  ========
Edge        Ports                                        Pins within (um)        Layer
==========  ===========================================  ======================  ========
north       ``fab_clk``, ``fab_rst_n``, ``ahb_*``        x 817.44 to 1105.44     Metal2
south       ``scan_en``, ``test_mode``, ``scan_*``       x 816.48 to 1112.16     Metal2
west        ``core_clk`` (y 610.26), ``core_rst_n``,     y 150.78 to 785.82      Metal3
            ``dc_*``
east        ``dec_*``, ``irq``                           y 512.82 to 773.22      Metal3
==========  ===========================================  ======================  ========

13.2 Power grid and feed points
-------------------------------

The grid is the block's plan in the derivative's core: 24 VSS and 24 VDD
TopMetal1 straps of 4.0 um at 75.6 um per pair over the full core height,
the VSS straps centred at x = 76.32 + 75.6 k um and the VDD straps at
x = 114.12 + 75.6 k um (k = 0 to 23), and 20 pairs of Metal5 straps. It was analysed as the block was, with the chip's horizontal
TopMetal2 straps alternating VDD and VSS at a 100 um pitch, which gives
168 feed points on VDD at y = 50 + 200 k um and 144 on VSS at
y = 150 + 200 k um (``signoff/ttr_monitor_t4.power.toml``). The static
drop on the workload is 0.063% (0.758 mV) on VDD and 0.046% (0.549 mV)
on VSS, both at the west core edge.

13.3 Clocks
-----------

The clock plan is the block's (section 3). The register tree is deeper
in the larger core, so the SRAM clock pins lead the mean register by
more than in the block. The insertion delays and leads measured by
``make insertion-delay`` are given in the following table.

====================================  ==========  ==========
Figure                                Slow        Fast
====================================  ==========  ==========
``core_clk``, latest sink             2.048 ns    0.884 ns
``core_clk``, mean register           1.975 ns    0.847 ns
``fab_clk``, latest sink              0.999 ns    0.423 ns
SRAM clock pins                       0.714 to    0.323 to
                                      0.735 ns    0.331 ns
lead, ``u_dlog0``, port A             1.261 ns    0.523 ns
lead, ``u_dlog1``, port A             1.258 ns    0.523 ns
lead, ``u_plog0``, port A             1.260 ns    0.523 ns
lead, ``u_plog1``, port A             1.254 ns    0.519 ns
lead, ``u_surv0``, port A and B       1.240 ns    0.516 ns
lead, ``u_surv1``, port A and B       1.242 ns    0.518 ns
====================================  ==========  ==========

The skew at the port registers is 77 ps on ``core_clk`` and 49 ps on
``fab_clk`` at the slow corner.

13.4 Power
----------

The specification gives no power target for the derivative. On its own
workload, the four-tone case of the testbench's workload run (58,642 core
cycles, 418.7 us), the sign-off command gives 15.916 mW at the typical
corner: 3.509 mW in the clock, 7.565 mW in the registers, 4.690 mW in
combinational logic and 0.152 mW in the SRAMs. The split by unit from
``make power-analysis`` sums to that figure. A tone correlator draws
1.216 to 1.330 mW, 7.6% to 8.4% of the total, and the four together
5.062 mW (31.8%). In release 1.3's block each of the three draws 1.352 to
1.417 mW (8.7% to 9.1%) on the three-tone workload (53,508 cycles,
382.0 us). The four-tone workload runs 10% longer, so the same work per
tone gives a lower mean power: over its workload a correlator uses
530 nJ in the derivative and 526 nJ in the block. The derivative's power
windows, peak current and IR drop in its highest window are given in
sections 5.1 and 6.1 (run 37): 44.256 mW while samples stream, 50.320 mW
in its highest window at the typical corner and 62.020 mW (47.0 mA on
each rail) in that window at the fast corner.

13.5 Views and hand-off
-----------------------

``make handoff LEVEL=ttr_monitor_t4`` builds the derivative's views and
collects its package in ``build/handoff_t4``, with the testbench's
hand-off run on the netlist view reading the four-tone case
``handoff_t4``. On run 29's build it passed in 37,947 core cycles with
2,071 checks, and the package holds 32 files whose manifest checks. The
spare-cell groups follow section 12 in the
derivative's core, 117 groups on a 13 x 9 grid. The timing views are
written and checked as in section 1, one corner per session.

14. 160 MHz speed grade
=======================

``ttr_monitor_f160`` is the block with the core clock at 160 MHz
(6.25 ns), delivered in release 1.5 as a hard macro of its own beside
``ttr_monitor`` and ``ttr_monitor_t4``. Its ports, pin layers, register
map, fabric clock, modes and port budgets in nanoseconds are the
block's, and ``INFO`` reads 3 tones. Its views are built by ``make views
LEVEL=ttr_monitor_f160`` into ``build/flow_f160/views`` under the cell
name ``ttr_monitor_f160``, so the three macros can stand in one library.
Its abstract view is ``views/ttr_monitor_f160.lef``, which its later
releases must rebuild. The figures below come from release 1.5's layout
of run 32, unless another run is named. Release 1.8's layout of run 40
keeps its outline, pins, SRAM places and power grid, and its figures are
in the speed grade's README: setup +0.038 ns, hold +0.075 ns, core
insertion 1.99 ns, 17.399 mW on its workload, IR drop 0.070%.

14.1 What the chip provides at 160 MHz
--------------------------------------

The chip drives ``core_clk`` at 6.25 ns with the down-converter's tree
matched to the macro's insertion delay (section 14.4). The port budgets
are the block's in nanoseconds, which leaves the macro a smaller share
of the period, as given in the following table. The chip must meet the
outside share at its own corners.

=========================  ====================  =====================================
Ports                      Outside the macro     Inside the macro at 6.25 ns
=========================  ====================  =====================================
``dc_*``                   3.2 ns input delay    2.85 ns after the 0.2 ns uncertainty
``dec_ready``              2.9 ns input delay    3.15 ns
``dec_*``, ``irq``         2.9 ns output delay   3.15 ns
``ahb_*``, ``fab_rst_n``   10 ns in, 9 ns out    9.5 ns and 10.5 ns of the 20 ns fabric period
=========================  ====================  =====================================

The fabric clock stays at 50 MHz, so the bridge takes 3.2 core cycles to
a fabric cycle, against 2.8 at 140 MHz. An access takes 10 to 12
``fab_clk`` cycles from its address edge to its last edge, against 11 to
12 at 7.14 ns, because the core's part of the handshake is shorter. The
speed grade's SDC for each mode and corner is in its views.

14.2 Outline and pins
---------------------

The die is 1,884.00 x 1,262.52 um (2,378,588 um2) and the core
(12.00, 11.34) to (1872.00, 1251.18) um, 3.84 um wider than the block's.
The pins are on the block's edges and layers, not at the block's places.
Release 1.5's pin placer placed them within the regions of the following
table, and every later release keeps each pin at release 1.5's layer and
rectangle (``f160/flow/pin_shapes.tcl``).

==========  ===========================================  ======================  ========
Edge        Ports                                        Pins within (um)        Layer
==========  ===========================================  ======================  ========
north       ``fab_clk``, ``fab_rst_n``, ``ahb_*``        x 817.44 to 1066.08     Metal2
south       ``scan_en``, ``test_mode``, ``scan_*``       x 816.48 to 1067.04     Metal2
west        ``core_clk`` (y 669.06), ``core_rst_n``,     y 150.78 to 1042.02     Metal3
            ``dc_*``
east        ``dec_*``, ``irq``                           y 505.26 to 754.74      Metal3
==========  ===========================================  ======================  ========

14.3 Power grid and feed points
-------------------------------

The grid is the block's plan in the speed grade's core: 24 VSS and 24
VDD TopMetal1 straps of 4.0 um at 75.6 um per pair over the full core
height, the VSS straps centred at x = 53.76 + 75.6 k um and the VDD
straps at x = 91.56 + 75.6 k um (k = 0 to 23), and 20 pairs of Metal5
straps. The grid generator also drew short TopMetal1 segments of both
nets east of the survivor SRAMs, at x = 1857.38 um and 1864.22 um, which
are part of the supply pins. It was analysed with the chip's horizontal
TopMetal2 straps alternating VDD and VSS at a 100 um pitch, which gives
170 feed points on VDD at y = 50 + 200 k um and 145 on VSS at
y = 150 + 200 k um, three of them on those segments
(``signoff/ttr_monitor_f160.power.toml``). The static drop on the
workload is 0.091% (1.09 mV) on VDD and 0.052% (0.62 mV) on VSS.

14.4 Clocks
-----------

The clock plan is the block's (section 3). The insertion delays and leads
measured by ``make insertion-delay`` are given in the following table.

====================================  ==========  ==========
Figure                                Slow        Fast
====================================  ==========  ==========
``core_clk``, latest sink             1.949 ns    0.857 ns
``core_clk``, mean register           1.864 ns    0.815 ns
``fab_clk``, latest sink              1.020 ns    0.438 ns
SRAM clock pins                       0.685 to    0.313 to
                                      0.705 ns    0.326 ns
lead, ``u_dlog0``, port A             1.169 ns    0.503 ns
lead, ``u_dlog1``, port A             1.180 ns    0.500 ns
lead, ``u_plog0``, port A             1.168 ns    0.502 ns
lead, ``u_plog1``, port A             1.170 ns    0.491 ns
lead, ``u_surv0``, port A and B       1.159 ns    0.489 ns
lead, ``u_surv1``, port A and B       1.162 ns    0.492 ns
====================================  ==========  ==========

The specification (section 13.6) gives each SRAM pin's lead against the
slacks that bound it. The skew at the port registers is 141 ps at the
slow corner.

14.5 Power
----------

The specification gives no power target for the speed grade. On its
workload, the testbench's workload run at 6.25 ns (57,565 core cycles,
359.8 us, 18,000 samples), the sign-off command gives 16.798 mW at the
typical corner: 3.880 mW in the clock, 7.980 mW in the registers,
4.763 mW in combinational logic and 0.176 mW in the SRAMs. That is
335.8 pJ per sample, against 329.7 pJ in the block at 140 MHz on the
same samples (15.534 mW over 382.0 us). The split by unit is in run 32's
record. Its power windows, peak current and IR drop in its highest window
are given in sections 5.1 and 6.1 (run 37): 45.473 mW while samples
stream, 53.172 mW in its highest window at the typical corner and
65.567 mW (49.7 mA on each rail) in that window at the fast corner, the
highest of the three macros, since its cycles are 12% shorter.

14.6 Views and hand-off
-----------------------

``make handoff LEVEL=ttr_monitor_f160`` builds the speed grade's views
and collects its package in ``build/handoff_f160``, with the testbench's
hand-off run on the netlist view at ``+period_ns=6.25``. The spare-cell
groups follow section 12 in the speed grade's core, 117 groups. The
timing views are written and checked as in section 1, one corner per
session.

The hand-off run makes 1,903 checks at the speed grade against 2,048 at
the block and 2,071 at the derivative, and every output class of the
case is still compared with the model. The bench drives the samples on
``core_clk`` and serves the host on ``fab_clk``. Its host service reads
STATUS whenever ``irq`` is high and at every fourth pass, with four
checks for each read, and a pass without a transfer waits one
``fab_clk`` cycle. At 6.25 ns the same samples pass in less time, so the
service makes fewer idle passes and fewer STATUS reads. Up to the pause
in the middle of the case the run takes about 19,100 core cycles at both
periods, 136.0 us at 7.14 ns and 119.6 us at 6.25 ns, with 188 and 151
STATUS reads. A byte, log word or dump word that matches the model adds
no check of its own, so the 108 bytes, 234 Doppler log entries, 14 power
log units and 14 dump sets of the case are compared at every level
without changing the count. The checks of the hand-off run on the netlist
view in the four-state simulator are given by class in the following
table, from a recording copy of each level's bench that reproduced the
recorded cycle and check counts exactly.

==========================================  =========  ==========  ===========
Class                                       Block      Derivative  Speed grade
==========================================  =========  ==========  ===========
Case and configuration                      138        148         138
Decoded bytes, drop and slip counts         7          7           7
Doppler log                                 709        709         709
Power log                                   102        130         102
Log drop total                              1          1           1
Dump sets                                   226        282         226
Carrier and tone corrections at the pause   15         18          15
STATUS and ``irq`` during traffic           827        753         682
STATUS clearing writes                      14         14          14
Final STATUS, status history and pause      9          9           9
Total                                       2,048      2,071       1,903
STATUS reads during traffic                 201        183         165
==========================================  =========  ==========  ===========

Only the STATUS and ``irq`` checks during traffic differ between the
block and the speed grade. With the core periods exchanged in Verilator,
the block's bench gave 1,898 checks at 6.25 ns and the speed grade's
gave 2,048 at 7.14 ns, so the count follows the period and not the
level's files. The speed grade's bench copy differs from the block's only
in its module name. The derivative reads more power log and dump words at
four tones, so its service also has fewer idle passes. Verilator draws
other random strobes and gives 2,048, 2,075 and 1,898 checks.

15. Revision 2
==============

Revision 2 of ``ttr_monitor`` stores a decoded byte that arrives in the
cycle in which a byte is transferred from the full stream FIFO, where
revision 1 drops and counts it, and ``ID`` reads 0x54545202 (TT&R monitor
interface specification, sections 3 and 5). No other behaviour differs
from the block's. The derivative and the speed grade stay at revision 1
and read 0x54545201. Releases 1.6 and 1.7 made revision 2 as a metal-only
change of release 1.3's layout. Release 1.8 lays it out afresh from its
RTL with the block's flow and settings, since the repairs of design
review R52 to R54 add flops that no spare group can give. The figures
below come from run 40.

15.1 What changes for the chip
------------------------------

The top module, the GDS cell and the LEF cell stay ``ttr_monitor``. The
outline, the signal pins with their layers and rectangles, the macro
places, the power grid and the feed points are release 1.2's, as in every
release of the block, so the chip keeps the abstract view
``views/ttr_monitor.lef`` and the macro's place. The sign-off command
compares revision 2's footprint with that view. Its views are built by
``make views LEVEL=ttr_monitor_eco`` into ``build/flow_eco/views``, and
the chip replaces them as given in the following table.

=======================  ============================================  ==========================================
View                     File in ``build/flow_eco/views``              Change for the chip
=======================  ============================================  ==========================================
GDS                      ``ttr_monitor.gds``                           replaced, every mask
Netlist                  ``ttr_monitor.v``                             replaced
Liberty, slow corner     ``ttr_monitor_slow.lib``                      replaced
Liberty, fast corner     ``ttr_monitor_fast.lib``                      replaced
Parasitics               ``ttr_monitor.spef``                          replaced
Constraints              ``ttr_monitor.MODE.CORNER.sdc``               replaced, with the new mode ``test``
LEF                      ``ttr_monitor.lef``                           none, the committed abstract stays
=======================  ============================================  ==========================================

A consumer that keeps ``dec_ready`` high whenever ``dec_valid`` is high
sees the same stream from both revisions. A consumer that lets the FIFO
fill loses no byte in a cycle in which it takes one, so for the same
traffic ``STREAM_DROP_COUNT`` can read lower on revision 2. Software that
depends on this reads the revision from ``ID[7:0]``.

15.2 Spare cells
----------------

Revision 2's layout places the 117 spare groups of section 12 as the
block's does, and uses none of them.

15.3 Timing, power and IR drop
------------------------------

The main figures of revision 2 are given in the following table beside
those of the block at revision 1, both of run 40.

=========================  ==================  ==================
Figure                     Revision 1          Revision 2
=========================  ==================  ==================
setup, func slow           +0.607 ns           +0.628 ns
hold, worst (fast)         +0.061 ns           +0.071 ns
power, workload            15.702 mW           15.791 mW
IR drop, VDD               0.089% (1.07 mV)    0.084% (1.00 mV)
=========================  ==================  ==================

Revision 2's test changes leave the workload run as it was, so its power
figure is taken on the block's workload. Its power windows, peak current
and IR drop in the highest window in sections 5.1 and 6.1 are those of
run 37, on release 1.7's layout of revision 2, and were not computed
again on release 1.8's.
