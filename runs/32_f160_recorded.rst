.. ---------------------------------------------------------------
.. 32_f160_recorded.rst  Layout of the speed grade, recorded
.. ---------------------------------------------------------------

=====================================================
Run 32: layout of ``ttr_monitor_f160``, recorded
=====================================================

Run 32 built the speed grade in the working build folder from synthesis
to GDS with six threads, with the floorplan of run 31, at commit 40ac4e7,
and ran the sign-off command on it with ``--record``, which wrote its 15
figures:

::

    SIGNOFF PASS ttr_monitor_f160: 31 passed; not applicable: frozen, levels, record

``rebuilt`` compared the abstract's footprint with
``views/ttr_monitor_f160.lef``, written from this layout. The testbench's
twelve runs passed with the core clock at 6.25 ns, the workload with one
sample per cycle in 57,565 cycles. ``make own-checks
LEVEL=ttr_monitor_f160`` then ran every own check on the same build. It
stopped once at the overflow map, which read the trial's stale
congestion report beside a global route without overflow; the router
writes no report then, and the map now takes a missing report as empty
when the log agrees. The overflow map and every fault run then passed,
and the clock gating report counted 5,333 of 5,412 flops behind 131
gates.

1. Before and after
===================

The following table compares release 1.3's block at 140 MHz (run 24,
whose final DEF runs 29 and 33 rebuilt) with the speed grade. Slacks are
the sign-off command's with 5% OCV and the specification's
uncertainties, power the sign-off figure at the typical corner on each
level's own workload, and insertion delays and leads those of ``make
insertion-delay`` on the flow's extraction. The split by unit comes from
``make power-analysis`` and sums to ``power_mw``. Energy per sample is
the workload's energy over its 18,000 samples.

=================================  =====================  =====================
Figure                             ``ttr_monitor``        ``ttr_monitor_f160``
                                   at 7.14 ns (run 24)    at 6.25 ns (run 32)
=================================  =====================  =====================
die                                1,880.16 x 1,262.52    1,884.00 x 1,262.52
                                   um, 2.374 mm2          um, 2.379 mm2
core, starting utilization         1,856.16 x 1,239.84    1,860.00 x 1,239.84
                                   um, 51.9%              um, 51.87%
logic cells, registers, gates      41,622, 5,412, 131     41,074, 5,412, 131
placed cells, cell area            52,698, 787,794 um2    51,396, 781,150 um2
final utilization                  58.8%                  58.4%
power, workload                    15.534 mW              16.798 mW
workload                           53,508 cycles,         57,565 cycles,
                                   382.0 us               359.8 us
energy per sample                  329.7 pJ               335.8 pJ
clock / sequential                 3.488 / 7.410 mW       3.880 / 7.980 mW
combinational / macro              4.461 / 0.175 mW       4.763 / 0.176 mW
``u_mixer`` / ``u_demod``          2.298 / 2.141 mW       2.485 / 2.330 mW
``u_viterbi`` / ``u_carrier_pll``  1.386 / 0.706 mW       1.490 / 0.763 mW
tone correlators                   4.133 mW, 26.6%        4.408 mW, 26.2%
setup, func slow / typ / fast      +0.370 / +2.522 /      +0.163 / +1.651 /
                                   +3.072 ns              +2.193 ns
setup, shift slow                  +5.698 ns              +4.669 ns
hold, func slow / typ / fast       +0.306 / +0.180 /      +0.235 / +0.130 /
                                   +0.084 ns              +0.062 ns
hold, shift slow / typ / fast      +0.306 / +0.180 /      +0.235 / +0.130 /
                                   +0.084 ns              +0.062 ns
insertion, core, slow / fast       1.833 / 0.793 ns       1.949 / 0.857 ns
insertion, fabric, slow / fast     1.136 / 0.489 ns       1.020 / 0.438 ns
SRAM clock lead, slow / fast       0.89 to 1.02 ns /      1.16 to 1.18 ns /
                                   0.37 to 0.42 ns        0.49 to 0.50 ns
port-register skew, slow           75.8 ps core           140.8 ps
clock slew at registers, typical   109.1 ps               108.6 ps
IR drop, worst rail                0.090% (1.08 mV)       0.091% (1.09 mV)
wire length, vias                  2,612,511 um, 372,471  2,700,649 um, 360,113
overflowed global-route edges      124 in 52 gcells       0
DRC markers (main and extra)       0                      0
scan chains                        677 / 676 flops        677 / 676 flops
=================================  =====================  =====================

The workload runs 7.6% more core cycles at 6.25 ns, because the host's
reads on the 50 MHz fabric clock take more core cycles, and 5.8% less
time. Power rises 8.1%, so each sample costs 1.8% more energy, which is
the cost of the larger clock tree and the repair buffers of the faster
netlist: the clock class rose by 0.39 mW and the registers by 0.57 mW.
The SRAM leads of ``make sram-advance``, on the sign-off command's
extraction, are 1.22 to 1.24 ns at the slow corner and 0.48 to 0.50 ns
at the fast one (specification, section 13.6). The port-register skew
is the sign-off command's figure over both clocks, within the 500 ps
that the limits allow with macros.

2. Worst paths
==============

``make worst-paths`` on this layout, on the sign-off command's own
extraction of each corner, gave the following worst paths.

::

    SUMMARY func slow setup slack +0.163 ns
      startpoint       u_bridge.access_address[0]$_DFF_PP0_
      endpoint         u_bridge.held_read_data[13]$_DFF_PP0_/D
      logic levels     14
      clock latency    launch 1.945 ns, capture 1.813 ns, skew -0.132 ns, reconvergence 0.072 ns

    SUMMARY func fast hold slack +0.062 ns
      startpoint       u_dlog1.read_done$_DFF_PP0_
      endpoint         u_dlog1.read_data[10]$_DFF_PP0_/SCD
      logic levels     0

    FROM scan_in* shift fast hold slack +0.062 ns
      startpoint       scan_in[6]
      endpoint         u_core_reset_sync.stage1$_DFF_PN0_/SCD

The setup path is the register file's read, from the bridge's captured
address through the read multiplexer to the held read data, 14 levels
deep. Its capture register sits 0.13 ns earlier in the tree than the
launch register. The next endpoints are the demodulator's loop products
(+0.255 ns) and the Viterbi decoder's slot keys (+0.271 ns). The
hold path is a scan path into the Doppler log's read data, with the
repair margin of 0.1 ns less the 5% derates left.

3. Not done
===========

The speed grade's final DEF was not compared with an earlier one, since
it has no released layout. ``make handoff LEVEL=ttr_monitor_f160`` ran
on the release run's build (run 33), not on this one.
