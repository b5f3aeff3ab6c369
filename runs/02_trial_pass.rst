.. ---------------------------------------------------------------
.. 02_trial_pass.rst  Trial pass to GDS at four tones
.. ---------------------------------------------------------------

=======================================
Run 02: trial pass to GDS at four tones
=======================================

The four-tone netlist of run 01 was placed on the derived floorplan, taken
through the clock tree, routing and GDS, and signed off once, before the
testbench was complete. The purpose was to find layout and constraint
faults early.

The placed and routed figures are given in the following table.

==============================  ===========================================
Item                            Result
==============================  ===========================================
core (die)                      1929.6 x 1289.0 um (1953.6 x 1311.7 um)
utilization, floorplan          51.9%
utilization, placed             56.8%
placed WNS, core_clk            +0.30 ns, ideal clocks
detailed routing                0 violations
sign-off setup, func slow       -0.004 ns, one endpoint
sign-off recovery, func slow    -4.02 ns, fab_rst_n to the core synchronizer
sign-off slew                   2 pins over 2.507 ns
LVS, routing, placement, grid   pass
DRC                             stopped before the end
==============================  ===========================================

The sign-off report's failing lines were:

::

    fail setup/func/slow_1p08V_125C: -0.003968 ns, u_viterbi.u_traceback.state[0]
    fail recovery/func/slow_1p08V_125C: -4.0164 ns, fab_rst_n to u_fab_reset_core_sync.stage1
    fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer8266/A 2.77 ns (at most 2.507)
    fail crossings reset/fab_rst_n: fab_rst_n to u_ahb_slave.ahb_hrdata[0] ...
    fail rtl sync/fab_rst_n: the design's JSON says "sync": true

Diagnosis and fixes:

- The recovery miss is the fabric reset crossing of run 01. The fabric-clock
  register in front of the core synchronizer removed it.
- The crossing check took ``fab_rst_n`` for an asynchronous reset of the
  fabric domain. It is released synchronously and timed against
  ``fab_clk``, so the crossing entry now names the fabric-clock register,
  and the design description gives the reset as asynchronous in assertion.
- The slew and the setup miss sit in the traceback's state-select mux,
  whose inputs come from both survivor SRAMs. Both went away in run 03
  without a change to that logic.

The bench and every check that runs it failed in this run, because the
bench was still being written. Those failures were not diagnosed here.
