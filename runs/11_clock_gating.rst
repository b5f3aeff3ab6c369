.. ---------------------------------------------------------------
.. 11_clock_gating.rst  First layout with clock gating throughout
.. ---------------------------------------------------------------

=================================================
Run 11: clock gating throughout, frozen outline
=================================================

Run 11 laid out commit 44b9e16 with ``make signoff`` in the working build
folder, with eight threads. It is the first layout after two changes of the
implementation review (design review, section 3). The outline is now
fixed in the flow settings at the die and core of the frozen netlist,
and every register group of eight or more flops that shares an enable
has its own clock gate, where 12 gates served six datapath units before.

1. Clock gating
===============

The netlist holds 110 gates. The clock gating report of the routed
layout (``make clock-gating``) gave the following counts per unit.

==========================  =====  =====  ====  ====================================
Unit                        Gates  Gated  Free  Reason for the free flops
==========================  =====  =====  ====  ====================================
``g_tone[0..2]``, each      3      281    0
``u_carrier_pll``           13     716    0
``u_demod``                 11     666    0
``u_mixer``                 1      418    0
``u_broadcast``             1      72     0
``u_power``                 3      171    0
``u_viterbi``               12     870    33    17 registers of fewer than 8 flops
``u_surv0``, ``u_surv1``    1      32     1     read flag, each
``u_regs``                  26     732    37    9 registers of fewer than 8 flops
two loggers, each           2      24     13    11 registers of fewer than 8 flops
four log wrappers, each     1      64     1     read flag, each
``u_stream_out``            16     128    13    pointers, count and ``dec_valid``
``u_bridge``                5      156    9     synchronizers, handshake state
``u_ahb_slave``             3      83     10    state and response flops
``u_sample_in``             0      0      46    loads in every core cycle
synchronizers, reset        0      0      7     synchronizers and ``fab_rst_q``
total                       110    5,223  187   every free flop has a reason
==========================  =====  =====  ====  ====================================

The report failed on run 10's layout (2,320 free flops without a reason),
and on a copy of this layout with one gate bypassed.

2. Power, clock and hold before and after
=========================================

Power is the sign-off figure at the typical corner with the same workload
(the bench's ``workload`` run, 382 us). The following table compares run 10
with run 11.

==================================  ===================  ===================
Figure                              Run 10 (12 gates)    Run 11 (110 gates)
==================================  ===================  ===================
total power                         35.04 mW             17.45 mW
clock power                         8.97 mW              4.56 mW
sequential power                    21.25 mW             8.25 mW
combinational power                 4.64 mW              4.47 mW
``u_viterbi`` (all its cells)       5.20 mW              1.21 mW
``u_regs`` (all its cells)          4.44 mW              0.31 mW
insertion, core, slow / fast        1.729 / 0.765 ns     2.202 / 0.945 ns
insertion, SRAM pins, slow          0.697 to 0.723 ns    1.059 to 1.129 ns
insertion, SRAM pins, fast          0.307 to 0.338 ns    0.463 to 0.494 ns
insertion, fabric, slow / fast      0.577 / 0.260 ns     0.984 / 0.432 ns
hold, func slow / fast              +0.320 / +0.076 ns   +0.308 / +0.070 ns
hold, shift slow / fast             +0.266 / +0.054 ns   +0.230 / +0.036 ns
setup, func slow                    +0.458 ns            +0.729 ns
logic cells (synthesis)             45,643               41,074
placed cells, cell area             55,035, 800,468 um2  49,660, 761,467 um2
==================================  ===================  ===================

The insertion delay rose by 0.47 ns on the core tree and 0.41 ns on the
fabric tree, which now carries gates too, and every sink stays within the
2.7 ns limit at both corners (``make insertion-delay``, which measures
each corner in a session of its own). The SRAM clock pins stay about
1.1 ns ahead of the latest register. Hold closed at both corners in both
modes, with 36 ps left on a scan input into a log read-data register.

3. Outline
==========

The floorplan took the frozen die of 1,916.64 x 1,285.20 um and core of
1,892.64 x 1,262.52 um, and the placed-layout check confirmed both. The
gated netlist holds 628,544 um2 of cells against 675,957 um2 for the
frozen netlist, because the load-enable multiplexers left with the gates.
Its starting utilization in the frozen core is therefore 50.0%, two points
under 52% against a tolerance of one point:

::

    MISS   starting utilization 50.0% against 52% +- 1 (cells 628544 um2, macros 565255 um2)

The outline stays frozen, as a chip floorplan expects, and the miss is
listed in ``signoff/pending`` under ``check_placed``. The die area of
2,463,266 um2 meets the locked goal of at most 2,465,000 um2.

4. Sign-off
===========

Every check of the sign-off command passed except ``record``, whose
figures still held run 10's (power 35.04 mW against 17.45 mW, setup slack,
synthesis cells, cell area, wire length and excepted endpoints). The
figures were then written with ``--record`` from this layout. The verdict
line was:

::

    SIGNOFF FAIL ttr_monitor (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The mutant draw changed with the RTL and caught 27 of 30 (all) and 19 of 20
(control). Two survivors are new: the reset of ``u_regs.g_tone[2].aid``
and the load condition of ``u_viterbi.u_sync.first_symbol`` held at 1. The
bench README gives their cover. Every own check passed, with the placed
check's utilization miss listed.
