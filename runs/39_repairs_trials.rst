.. ---------------------------------------------------------------
.. 39_repairs_trials.rst  Run 39, repaired RTL, test mode and new layouts
.. ---------------------------------------------------------------

===================================================
Run 39: repaired RTL, test mode and new layouts
===================================================

Run 39 covers the work between release 1.7 and the clean run of release
1.8 (run 40): the testbench runs that show design review R52 and R53
failing on release 1.7's RTL, the repairs, the structural check of the
fabric reset's core copy (R54), the constraints of mode ``test`` (R55),
and the trial layouts of the four levels in the working build folder.
Every layout was made with four flow threads, as ``make signoff`` makes
them.

1. Testbench and structural check on release 1.7
================================================

The new runs were first run in Verilator on release 1.7's RTL (commit
0825994). ``carrier_state`` failed at 14 samples after both loop
periods::

  FAIL frozen 14 samples after loop period 4: CARRIER_STATE_F 0xff47e58d and CARRIER_STATE_R 0xffffa745 are not one update's pair (mixed, F of k-1, R of k)
  FAIL frozen 14 samples after loop period 12: CARRIER_STATE_F 0xf93badfb and CARRIER_STATE_R 0xfffc858d are not one update's pair (mixed, F of k-1, R of k)

``test_mode_fab_reset`` failed at each of its three reset phases in test
mode and passed in functional mode::

  FAIL test mode: DUMP_READY not set by the 11 dumps after a fabric reset in a set read
  FAIL test mode: DUMP_COUNT 0x000d0005 (dump 5, 13 missed) after a fabric reset in a set read, expected dump 16, 2 missed

On the repaired RTL the fourteen runs passed, 14 being two more than the
sign-off command takes (design: "14 runs (at most 12)"), so the two new
runs became the last parts of ``freeze`` and ``fab_reset``. Those passed
with 964 and 4,764 checks in 35,051 and 108,244 cycles.

The structural reset check on the core copy of the fabric reset, run on
release 1.7's synthesized netlist, failed on the hold's four samplers::

  FAIL u_regs.status[0]                   samples u_regs.hold, no first stage, exception or mask (a cone of 19 inputs, too wide to simulate)
  FAIL u_regs.u_copy_gate.u_cell          samples u_regs.hold, no first stage, exception or mask (a cone of 20 inputs, too wide to simulate)
  FAIL u_regs.u_missed_gate.u_cell        samples u_regs.hold, no first stage, exception or mask (a cone of 36 inputs, too wide to simulate)
  FAIL u_regs.u_status_gate.u_cell        samples u_regs.hold, no first stage, exception or mask (a cone of 30 inputs, too wide to simulate)
  reset structure: 2 flops and 0 gates cleared, 5 samplers, 1 synchronizers, 0 excused, 0 masked, 4 failures

On the repaired netlist it found the acknowledge cleared and two
synchronizers, ``u_bridge.u_acknowledge_sync.stage0`` and
``u_fab_reset_hold_sync.stage0``, and no failure.

2. Test mode
============

The first layouts of the repaired RTL were made with the layout's
constraints of release 1.7, which hold ``test_mode`` at 0, so no step saw
the reset pins' paths through the bypass. The steps that followed are
given in the following table, each judged by the sign-off command's
timing groups on the layout named.

========================================  ========================================================================
Layout and constraints                    Result in mode ``test`` (slow corner)
========================================  ========================================================================
block and speed grade, release 1.7's      block: recovery -0.057 ns, ``core_rst_n`` to ``u_power.carrier_power[19]``;
layout constraints, fabric reset budget   speed grade: recovery -0.597 ns, ``fab_rst_n`` to ``u_ahb_slave.ahb_hrdata[0]``
3.2 ns                                    (302 endpoints), setup -0.661 ns, ``fab_rst_n`` to ``fab_rst_q``, both on the
                                          crossing bound of the core_clk budget into fabric flops
``test_mode`` free in the layout, pins    speed grade: recovery -0.596 ns, ``core_rst_n`` to ``u_power.carrier_power[9]``
bounded to the period less 1.0 ns         (135 endpoints), setup -0.183 ns to a clock gate; func setup -0.109 ns
(``core_rst_n``), fabric budget 2.0 ns    (mixer); block: every slack met
``core_rst_n`` bounded to the period      speed grade: every slack met in func, shift and test
less 2.2 ns
as above, setup margin 0.1 ns             speed grade: func setup -1.298 ns (Viterbi), 2 pins over the slew limit;
                                          not kept
========================================  ========================================================================

On the speed grade's first layouts ``core_rst_n`` reached the bypass
through ten wire buffers (1.6 ns), followed by the reset tree (3 ns), and
the clears' recovery time at the slow corner is 1.07 ns; the layout's
bound ignores clock arrivals and recovery, hence the margin of 2.2 ns.
``fab_rst_n``'s budget came down from 3.2 to 2.0 ns, since its paths
into the fabric flops are held to one core period with the budget and
the core clock's mean arrival (2.06 ns) counted in.

``scan_en`` was also timed in mode ``test`` with 2.0 ns against both
clocks. On the block's trial layout it met every slack, but its crossing
bounds matched no path for the exceptions check (4 of 55 exceptions), and
without them revision 2 and the speed grade failed setup into fabric
scan selects by -5.94 ns and -5.55 ns, and hold on 232 scan selects by up
to -0.081 ns at the fast corner. Mode ``test`` holds ``scan_en`` at 0
again, and ``make scan-enable-window`` gives the window of its fall from
the routed layout. On the block's trial layout: at least 1.439 ns before
a ``core_clk`` capture edge and 2.239 ns before a ``fab_clk`` one, and at
least 0.850 ns (slow) and 0.410 ns (fast) after the last ``core_clk``
shift edge.

3. Pins of the derivative and the speed grade
=============================================

The speed grade's trial layout failed ``rebuilt``
(``views/ttr_monitor_f160.lef: differs from
build/flow_f160/views/ttr_monitor_f160.footprint.lef``), because its pin
placer placed the pins anew for the new netlist. Releases 1.4 and 1.5
were rebuilt at commit 0825994 with six threads (final DEF md5 45fc4551
and cdf5a1e7, the released ones), and their pins were written into
``t4/flow/pin_shapes.tcl`` and ``f160/flow/pin_shapes.tcl``, which the
flow now fixes before pin placement, as the block's.

4. Recorded figures
===================

With the settings that run 40 builds, each level's figures were recorded
by ``signoff run --record`` with the groups bench, size, placement,
routing, power and timing, and these passed. The block's trial run of
the whole configuration (on a layout of the bound at the period less
1.0 ns) passed every group it reached, LVS among them, before it was
stopped in DRC to make room. The recorded figures are given in the
following table.

====================  ==========  ==========  ==========  ==============  ==========
Level                 Setup (ns)  Hold (ns)   Power (mW)  Cell area       Wire (m)
====================  ==========  ==========  ==========  ==============  ==========
block, revision 1     +0.607      +0.061      15.702      785,789 um2     2.520
revision 2            +0.628      +0.071      15.791      787,021 um2     2.578
``ttr_monitor_t4``    +0.291      +0.077      16.037      844,950 um2     2.838
``ttr_monitor_f160``  +0.038      +0.075      17.399      783,440 um2     2.971
====================  ==========  ==========  ==========  ==============  ==========
