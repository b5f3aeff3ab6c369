.. ---------------------------------------------------------------
.. 04_recorded_signoff.rst  Recorded sign-off of the frozen RTL
.. ---------------------------------------------------------------

=============================================
Run 04: sign-off of the frozen RTL, recorded
=============================================

Run 04 took the design of commit 9d13161 (RTL frozen at 1c9395c, the bench
with the tests of run 03, the scan stitch that powers its added cells) to
GDS and ran ``signoff run signoff/ttr_monitor.toml --record``. The layout
equals that of run 03 but for the supply connections of the scan cells,
and the kit's extra DRC rules were left out as at a release.

The verdict line was:

::

    SIGNOFF PASS ttr_monitor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are given in the following table. They are recorded in
``runs/signoff.csv``.

==============================  =========================================
Figure                          Value
==============================  =========================================
setup slack, func slow          +0.458 ns
setup slack, func typ / fast    +2.542 ns / +3.056 ns
setup slack, shift slow         +5.369 ns
hold slack, func slow / fast    +0.320 ns / +0.076 ns
hold slack, shift slow / fast   +0.266 ns / +0.054 ns
clock latency, core, slow       1.713 ns (mean at the registers)
clock skew / clock slew         0.087 ns / 60 ps
core, die                       1892.6 x 1262.5 um, 1916.6 x 1285.2 um
placed cells, cell area         55,035, 800,468 um2 (57.2%)
logic cells (synthesis)         45,643
power, typical corner           35.0 mW (8.97 mW in the clock)
IR drop                         0.063% (0.76 mV)
DRC markers, router markers     0, 0
mutants                         28 of 30 (all), 20 of 20 (control)
coverage                        96.9% lines, 96.6% branches
==============================  =========================================

The project's own checks on the same layout gave:

::

    core_clk  sinks   5234  insertion 1.729 ns at u_carrier_pll.stage7_q[2]$_DFF_PP0_/CLK
    core_clk  memory pins  8  0.697 to 0.723 ns
    fab_clk   sinks    178  insertion 0.577 ns
    insertion delay: every sink within 2.7 ns
    SCAN SHIFT PASS: 8 chains, 1356 cycles of 40.0 ns
    RESET X PASS
    check_placed: 0 faults, 0 targets missed

Not covered by this run:

- It ran from the development build folder. A clean checkout through
  ``make signoff`` had not been run when this record was written.
- The kit's extra DRC rules and the density rules did not run.
- Mutants 11 and 24 survive (see the bench README).
