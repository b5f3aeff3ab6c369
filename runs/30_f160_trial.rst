.. ---------------------------------------------------------------
.. 30_f160_trial.rst  Trial of the speed grade at 6.25 ns
.. ---------------------------------------------------------------

=================================================
Run 30: trial of ``ttr_monitor_f160`` at 6.25 ns
=================================================

Run 30 synthesized the block's RTL with the speed grade's top at a core
period of 6.25 ns, placed it on the first outline with the block's
floorplan and the derivative's survivor channels, and ran the flow to GDS
at commit 9e96830 with six threads. The sign-off command then ran on the
layout without ``--record`` (30 of 31 checks passed, ``record`` failed for
want of a row). The failing endpoints were counted with ``make
endpoint-classes`` at the slow corner with the placement's wire estimate,
after placement (ideal clocks) and after the tree and its repair
(propagated clocks).

1. Synthesis and outline
========================

The following table compares the two netlists. Cell counts include the
SRAMs, ties and clock gates, and the area is that of the cells' LEF
sizes as the floorplan hook counts it.

===========================  =====================  =====================
Figure                       block at 7.14 ns       speed grade at 6.25 ns
===========================  =====================  =====================
cells                        44,246                 43,604
standard-cell area           635,876 um2            630,956 um2
core at 52%                  1,856.16 x 1,239.84    1,860.00 x 1,239.84
                             um (frozen)            um, 51.87%
===========================  =====================  =====================

The tighter target did not grow the netlist. The outline follows from it
as in specification section 13.2.

2. Failing endpoints
====================

No setup endpoint of the speed grade failed at placement. The worst
endpoints, each unit's under 0.5 ns at placement, were the SRAM read
paths, which have no clock lead before the tree:

::

    ttr_monitor_f160 3_place: 374 endpoints under 0.500 ns, worst 0.149 ns
    end unit          count    worst  levels            skew  worst path start
    u_dlog0              64    0.149   0-1             ideal  u_dlog0.u_ram
    u_plog1              64    0.154   0-1             ideal  u_plog1.u_ram
    u_plog0              64    0.155   0-1             ideal  u_plog0.u_ram
    u_dlog1              64    0.155   0-1             ideal  u_dlog1.u_ram
    u_surv0              32    0.167   0-0             ideal  u_surv0.u_ram
    u_surv1              32    0.168   0-0             ideal  u_surv1.u_ram
    u_demod              21    0.299  26-38            ideal  u_demod.symbol_i[23]$_DFF_PP0_
    g_tone[0]             5    0.329  29-31            ideal  g_tone[0].u_tone.stage7_q[2]$_DFF_PP0_
    u_carrier_pll         8    0.333  29-34            ideal  u_carrier_pll.u_loop_filter.correction[2]$_DFF_PP0_

After the tree the SRAM clock branch takes the read paths out of the
list, and 56 endpoints in logic 26 to 37 levels deep stay under 0.5 ns,
worst +0.318 ns. Their capture registers are clocked 0.12 to 0.22 ns
before the launch registers, which sit behind a clock gate.

For the same figures at 7.14 ns, the block's layout (release 1.3) has
224 endpoints under 0.89 ns of slack at placement, the margin that a
period 0.89 ns shorter takes, and 175 after the tree. Timed at 6.25 ns,
the block's placed netlist fails all 224, with a TNS of -46.33 ns:

::

    ttr_monitor 3_place: 224 endpoints under 0.000 ns, worst -0.694 ns
    end unit          count    worst  levels  worst path start
    u_carrier_pll        57   -0.694  26-36   u_carrier_pll.loop_error[6]$_DFF_PP0_
    u_demod              55   -0.583  27-36   u_demod.costas_error[1]$_DFF_PP0_
    u_surv1              16   -0.553   0-1    u_surv1.u_ram
    g_tone[1]             6   -0.340  28-33   g_tone[1].u_tone.stage7_q[1]$_DFF_PP0_
    u_plog0              33   -0.330   0-1    u_plog0.u_ram
    u_mixer              16   -0.293  25-31   u_mixer.u_carrier_nco.cosine[9]$_DFF_PP0_

So the failures that the plan expected are those of a netlist synthesized
for 7.14 ns, and the synthesis target of 6.25 ns removed them: the same
units and depths, each with its slack raised by 0.8 to 0.9 ns.

3. Sign-off
===========

The sign-off command's slacks on the trial layout, with extracted
parasitics, 5% OCV and the specification's uncertainties:

::

    figures: period_ns=6.25 setup_slack_ns=0.17178 hold_slack_ns=0.068215

The worst setup path runs inside the Viterbi decoder from
``u_viterbi.result_metric[103]`` to ``u_viterbi.slot_key[0]``, and the
worst hold is into the survivor SRAMs' write port at the fast corner.
Every other check passed, among them the testbench's twelve runs at
6.25 ns, mutants (28 of 30), equivalence, DRC and LVS. The global route
ended on five overflowed Metal2 edges, which run 31 removed.

4. SRAM clock advance
=====================

``make sram-advance`` on the trial layout gave each SRAM clock pin's lead
on the mean register and the slacks that bound it. At the slow corner the
leads were 1.04 to 1.07 ns, with 1.03 to 1.17 ns of read setup, 0.85 to
3.44 ns of input setup and 0.24 to 1.20 ns of input hold. The lead of
every pin could therefore move from 0.80 ns to 1.91 ns without a
failing path. At the fast corner the worst input hold was +0.068 ns,
into the survivor SRAMs' port A. The read path, which bounds the period
from below, keeps about 1.0 ns at this lead, so the branch of release
1.3 stays. Specification section 13.6 gives the derivation and the
released figures.

5. What was not done
====================

No unit was replaced and no useful skew was applied, since the flow met
the period. The trial layout's figures were not recorded.
