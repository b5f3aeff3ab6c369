.. ---------------------------------------------------------------
.. 37_power_windows.rst  Run 37, power windows of the three macros
.. ---------------------------------------------------------------

=============================================
Run 37: power windows and peak current
=============================================

Run 37 computed the power windows, the peak current of each rail and the
IR drop in the highest window of revision 2 (``ttr_monitor_eco``), the
derivative and the speed grade, on the routed layouts and sign-off
extractions of run 36 (a clean build of commit 1c4319a, final DEFs
bf8b8633, 45fc4551 and cdf5a1e7). The integration notes' power windows
before this run were release 1.1's of run 16, which no macro now carries.
The scripts are those of commit e97617c.

1. Ranking
==========

``make power-window-sim`` ran the testbench's workload run of each level
twice in the four-state simulator, on the RTL with an event probe
(``tests/power/ttr_window_events.sv``) and on the netlist view with a
dump of its top-level nets. Both runs ended in the cycle of the
sign-off's activity run (53,508, 58,642 and 57,565 cycles). ``make
power-windows`` then summed the switched capacitance of every toggle
(extracted net capacitance at the typical corner plus the Liberty
capacitance of each load pin) into windows of 56 core cycles started
every 7 cycles. The dump named every extracted net, and the mean
switching power that it implies matches the sign-off's switching power
within 0.6%, as the following table shows.

=====================  ===========  ===============  =====================  ======================
Level                  Nets         Toggles          Switching, ranking     Switching, sign-off
=====================  ===========  ===============  =====================  ======================
revision 2             52,062       182,613,032      5.377 mW               5.404 mW
``ttr_monitor_t4``     55,305       206,910,059      5.584 mW               5.616 mW
``ttr_monitor_f160``   50,755       180,437,543      5.889 mW               5.921 mW
=====================  ===========  ===============  =====================  ======================

Every window of each level's top ten lies in the streaming span and
holds 56 samples, a loop update and a Doppler log write; most hold a
dump, three or four power log writes and a traceback start. The bank
swaps (one Doppler swap in each workload, one power swap at four tones)
and the host-reading span rank far lower. The lines of revision 2's
ranking are::

  rank  1    26639.34 to   27039.18 ns  8027.638 pF   14.456 mW  doppler_log_write=1 dump=1 host_read=1 host_write=1 loop_update=1 power_log_write=3 sample=56 traceback=1
  rank  4    69122.34 to   69522.18 ns  7968.406 pF   14.349 mW  doppler_log_write=1 host_read=2 loop_update=1 sample=56
  rank  9    34286.28 to   34686.12 ns  7937.056 pF   14.292 mW  doppler_log_write=1 host_read=1 host_write=1 loop_update=1 sample=56

``make power-windows-fault`` cuts the dump at half its size on a line
boundary. On the block's dump in run 38 the script failed with "FAIL the
dump ends at 88221.84 ns, the workload at 382044.17 ns", as it must.

2. Computed windows
===================

``make power-window-runs`` wrote a copy of each level's configuration
for each span and window, with ``power.from_ns``, ``power.to_ns`` and,
for the fast corner, ``power.corner`` set, and ran ``signoff run
--only power,ir`` on each copy. The work ran in three batches: the
spans and ranks 1 to 5 at the typical corner with the streaming span and
ranks 1 to 3 at the fast corner, then ranks 6 to 10 at the typical
corner with ranks 4 and 5 at the fast corner, and last the highest
typical window of each level at the fast corner. Every run passed its
power and IR checks. The typical-corner results are given in the
following table, in mW.

======  ================================  ================================  ================================
Rank    Revision 2 (total, SRAMs)         ``ttr_monitor_t4``                ``ttr_monitor_f160``
======  ================================  ================================  ================================
1       44.342, 3.820                     49.308, 3.892                     51.801, 4.995
2       44.846, 4.189                     49.448, 4.070                     51.752, 5.020
3       44.490, 3.841                     49.490, 4.236                     52.031, 5.450
4       47.060, 6.447                     49.297, 4.069                     50.792, 4.174
5       45.004, 4.392                     49.641, 4.257                     50.717, 4.383
6       44.436, 4.030                     48.734, 3.528                     51.677, 5.252
7       44.917, 4.593                     50.320, 5.036                     53.172, 6.568
8       44.741, 4.388                     49.620, 4.431                     51.183, 4.998
9       48.077, 7.555                     49.878, 4.626                     51.263, 4.800
10      45.714, 5.414                     49.975, 4.648                     51.948, 5.692
======  ================================  ================================  ================================

The ranking did not order the computed total. The standard cells' part
(clock, registers and logic) varies over the ten windows by 0.9%, 0.5%
and 1.3%, and its rank correlation with the ranking is 0.79, 0.44 and
0.77, but the SRAMs' part varies from 3.5 to 7.6 mW and decides the
order. The SRAMs' access energy is internal power of the macros, which
the switched capacitance does not contain. The rank correlation of the
ranking with the computed total is -0.54, -0.64 and 0.04, and the highest
computed window is ninth, seventh and seventh. The fast-corner results
and the spans are given in the following table.

==================================  ===========  ===========  ===========
Run, power in mW                    Revision 2   t4           f160
==================================  ===========  ===========  ===========
streaming, typical                  39.510       44.256       45.473
host reading, typical               2.898        2.823        3.229
streaming, fast                     48.438       54.249       55.722
rank 1, fast                        54.581       60.686       63.781
rank 2, fast                        55.229       60.880       63.741
rank 3, fast                        54.778       60.928       64.106
rank 4, fast                        58.090       60.687       62.487
rank 5, fast                        55.442       61.126       62.419
highest typical window, fast        59.427       62.020       65.567
==================================  ===========  ===========  ===========

The highest typical window is also the highest of the windows computed
at the fast corner, so
the peak currents are 45.0, 47.0 and 49.7 mA on each rail (power over
1.32 V). The IR drop of that window is 1.76 mV on VDD and 0.79 mV on VSS
in revision 2, 1.79 and 1.05 mV in the derivative and 1.82 and 0.97 mV in
the speed grade at the fast corner. The worst VDD drop of any run was
1.95 mV (0.148%), in the speed grade's first window at the fast corner.

3. Not computed
===============

- Windows below the tenth of the ranking. Since the ranking misses the
  SRAMs' access energy, a window with more SRAM accesses may draw more
  than the figure, and that was not bounded.
- Ranks 6 to 10 at the fast corner, other than the highest typical
  window. ``make power-window-runs`` now computes all ten at both
  corners.
- The current within a cycle, and glitch power.
- The host-reading span and the whole workload at the fast corner.
