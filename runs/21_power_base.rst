.. ---------------------------------------------------------------
.. 21_power_base.rst  Release 1.3 base and its power analysis
.. ---------------------------------------------------------------

===============================================
Run 21: the base of release 1.3 and its power
===============================================

Run 21 starts release 1.3. It rebuilt release 1.2 from its commit, folded
release 1.2's patches into the sources, built the folded design with
release 1.2's flow settings, and analysed the power of that layout with
the sign-off command's power check.

1. Release 1.2 rebuilt
======================

A new clone of commit c46e356 ran ``make eco-layout`` and ``make
eco-views`` with four threads into an empty build folder. The ECO's final
DEF has the md5 checksum 49353192457da54e0573f57304b445a0, and its
abstract LEF 144d6cf68368b04cdd91597eb4e4e5e1, both equal to run 20's.
Release 1.1's final DEF in the same build is 0e15965b... as in run 17.
The pin shapes of ``flow/pin_shapes.tcl`` and the chip's view
``views/ttr_monitor.lef`` were written from these two files.

2. Fold
=======

Commit fc7a5f9 applies ``eco/rtl.patch`` to ``rtl/`` and ``eco/test.patch``
to ``tb/``. A copy of release 1.1's RTL (``git archive 4ce6f8c rtl``) with
the patch applied equals the new ``rtl/`` (``diff -r`` finds nothing), and
the bench equals the locked one. On the folded sources the sign-off command
gave:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 28 s
    figures: bench_samples_per_cycle=1 bench_cycles=53508

3. The base layout
==================

Commit 1175a49 builds the folded design with release 1.2's flow settings:
the same outline, macros, grid and feed points, a 0.8 ns latency target
on the SRAM clock pins that the tree builder turns into skew, the spare
groups placed by the flow after detailed placement, and every signal pin
fixed at release 1.2's shape before the pin placer runs (it placed none).
The sign-off command's power, slack and clocks checks passed on it:

::

    figures: power_mw=18.751 period_ns=7.14 setup_slack_ns=0.51409 hold_slack_ns=0.081392

``power_mw`` is 4.5% above release 1.2's 17.945 mW, not within 1%. The
split by class gives the cause.

======================  ==================  ==================
Class                   Release 1.2 (run    Run 21 base
                        20)
======================  ==================  ==================
clock                   5.097 mW            5.843 mW
sequential              8.237 mW            8.233 mW
combinational           4.436 mW            4.500 mW
macro                   0.175 mW            0.176 mW
total                   17.945 mW           18.751 mW
free ``core_clk`` tree  187 cells, 3.220    296 cells, 3.931
                        mW                  mW
======================  ==================  ==================

Everything but the clock is within 1.5%. The free part of the ``core_clk``
tree holds 294 buffers against 174 in release 1.2, counted the same way.
The latency target on the SRAM pins is met by delaying the registers, and
how many buffers that takes follows the placement, which is new here.
The base therefore differs from release 1.2 in the one setting that the
first change below removes. The workload is the same
(``workload_ns`` 382,044.173 in both).

4. Analysis
===========

``make power-analysis-loads`` read the sign-off command's output folder of
this run (power per instance, the workload's activity and the routed
netlist) and simulated the locked bench's workload on the RTL to count the
loads of every gated register. Its report is committed as
``21_power_analysis.txt``. Every instance is given one row, and the rows
sum to 18.751 mW, the figure of the report. Unnamed logic counts with the
unit of the registers that it feeds.

The split by unit is given in the following table.

=================================  ======  ======
Unit                               Cells   mW
=================================  ======  ======
clock tree, free ``core_clk``      296     3.931
``u_mixer``                        5,710   2.319
``u_demod``                        11,102  2.180
clock gates and gated trees        1,423   1.835
``u_viterbi``                      3,837   1.538
``g_tone[0]`` to ``[2]``           11,080  4.208
``u_carrier_pll``                  7,674   0.832
``u_sample_in``                    90      0.398
``u_broadcast``                    96      0.288
``u_regs``                         1,318   0.255
survivor SRAMs and their logic     240     0.280
every other row                    78,034  0.687
=================================  ======  ======

The free tree is the largest consumer. It runs in every cycle, while the
strobe gates, which feed most of the datapath, are open in 33.9% of the
workload's cycles (the strobe is high for 18,110 samples of 53,508
cycles). It holds 294 buffers for 104 clock gates, 171 flops and 8 SRAM
pins, against the 40 or so that a tree of fanout 8 needs, and has 14
levels. Its depth table (``21_power_analysis.txt``, section 3) shows the
padding in levels 6 to 14.

The 171 flops on the free clock draw 1.09 mW, about 6 uW each even when
they hold. A flop behind a strobe gate draws about 2 uW. The sample input
registers (46 flops) must load in every cycle, and the synchronizers
stay free. Most of the others load in under 1% of the cycles: the
interrupt enable, status and shift registers of ``u_regs`` (38 flops), the
freeze copies of ``u_sample_in`` (7), the FIFO pointers of ``u_stream_out``
(12), the Viterbi decoder's pairing and traceback control (25) and the
loggers' flags (26).

The gates' enabled fractions range from 0.0002 to 0.3387 (0.131 weighted
by flops). Behind the strobe gates, ``u_carrier_pll.aid_product`` (40
bits) loads in 14% of its clocked cycles and ``u_demod.increment`` (31
bits) in 3.6%; every other register behind a strobe gate loads in over
98%, because the datapath takes a new sample in every enabled cycle.

The logic feeding each register was summed as well. Its largest parts are
the NCO sine tables and the products of the tones, the demodulator and the
mixer (0.08 to 0.15 mW each), all loaded in every enabled cycle. The loop
filter products, loaded once per update, draw 0.035 mW or less each.

The ten largest instances are the two survivor SRAMs (0.080 mW each) and
eight 16x buffers of the free tree (0.045 to 0.065 mW each). The largest
register groups are ``u_broadcast.copy_q`` (0.220 mW),
``u_viterbi.result_metric`` (0.197) and the sample input registers (0.14
each).

5. Changes planned
==================

Each change below rests on a line of the analysis. Its saving was
estimated before it was made, and each was measured afterwards (run 22).

==  ====================================================  ===============  ==============================
#   Change                                                Expected saving  Line of the analysis
==  ====================================================  ===============  ==============================
1   SRAM clock pins on a branch of their own, no latency  0.7 to 1.2 mW    294 free-tree buffers against
    target, so the registers keep their natural latency                    about 40 needed
2   Gates enabled by the load condition for the rarely    about 0.6 mW     171 free flops at 6 uW, loads
    loading registers on the free clock and behind the                     under 1%; aid_product 14%,
    strobe gates, hold multiplexers removed                                increment 3.6%
3   Operand holding ahead of registers loaded at events   under 0.05 mW    loop-filter product logic at
                                                                           0.035 mW or less each
4   Downsizing on paths with slack to spare               unknown, small   repair already sizes cells for
                                                                           area
==  ====================================================  ===============  ==============================

Change 3 was not made on its own: the only such register with toggling
operands, ``aid_product``, is held by change 2, whose gate opens only
after an operand moved.

6. Not covered
==============

The base layout was not taken through the full sign-off, since it only
serves as the reference of the changes. The load simulation runs on the
RTL from an unknown state, so a register's first change out of the
unknown state is not counted; one of 275 simulated fractions
(``u_ahb_slave.hsize_q``) lies outside the bounds from the activity for
that reason.
