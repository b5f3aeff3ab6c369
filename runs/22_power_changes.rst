.. ---------------------------------------------------------------
.. 22_power_changes.rst  Release 1.3 power changes, one by one
.. ---------------------------------------------------------------

===============================================
Run 22: the power changes of release 1.3
===============================================

Run 22 made the changes planned in run 21, one at a time, and measured
each on the routed layout with the sign-off command's power, slack and
clocks checks (``--only power,slack,clocks``). Every layout was built
from synthesis with six threads in a build folder of its own, from the
commit named. The power analysis of each was made by ``make
power-analysis`` on that run's folder.

1. Results
==========

The following table gives each step against the one before it. Power is
the sign-off figure on the workload at the typical corner. Slacks are in
ns with 5% OCV and the specification's uncertainties: setup at the slow
corner, hold at the slow and the fast corner. Both modes gave the same
hold at the fast corner in every step but step 3, where shift gave
+0.084 ns. The free tree is the part of the ``core_clk`` tree ahead of
the clock gates, and the slew the sign-off figure at the typical corner
(limit 150 ps).

==========================  ========  ======  ======  ======  ======  =========  ===========  =========  =====  ======
Step                        Commit    Power   Clock   Seq.    Comb.   Setup      Setup shift  Hold slow  Free   Slew
                                      (mW)    (mW)    (mW)    (mW)    func       (ns)         / fast     tree   (ps)
                                                                      (ns)                    (ns)       cells
==========================  ========  ======  ======  ======  ======  =========  ===========  =========  =====  ======
release 1.2 (run 20)        c46e356   17.945  5.097   8.237   4.436   +0.447     +5.861       +0.206 /   187    58.1
                                                                                              +0.084
run 21 base                 1175a49   18.751  5.843   8.233   4.500   +0.514     +5.981       +0.223 /   296    64.4
                                                                                              +0.081
1 SRAM clock branch         771c1fd   17.529  4.614   8.217   4.522   +0.345     +5.997       +0.235 /   156    63.7
                                                                                              +0.090
2 gates, first round        33b4a8d   16.511  4.285   7.628   4.422   +0.527     +5.991       +0.206 /   153    66.2
                                                                                              +0.055
3 tree slew aim 180 ps      ffa9fba   15.721  3.588   7.572   4.385   +0.194     +6.000       +0.339 /   85     127.5
                                                                                              +0.111
4 gates, second round       9f3c8f5   15.303  3.275   7.402   4.451   +0.335     +5.751       +0.168 /   72     108.9
                                                                                              +0.022
4a without the FIFO's       d536681   15.336  3.246   7.449   4.466   +0.557     +5.831       +0.342 /   68     113.3
   parent gate                                                                                +0.098
4b without the decoder's    ca36ae9   15.534  3.488   7.410   4.461   +0.370     +5.698       +0.306 /   78     109.1
   flags on the step gate                                                                     +0.084
==========================  ========  ======  ======  ======  ======  =========  ===========  =========  =====  ======

Step 4b is the form kept. Against the run 21 base the four changes save
3.217 mW, and against release 1.2 2.411 mW (13.4%).

2. The changes
==============

**1. SRAM clock branch (expected 0.7 to 1.2 mW, measured 1.222 mW).**
The eight SRAM clock pins leave ``core_clk`` before the tree is built
and a root buffer beside the ``core_clk`` pin feeds them through a short
tree of their own after it (``flow/sram_clock.tcl``, ``flow/cts.tcl``).
The registers keep their natural latency, and the free tree falls from
296 to 156 cells. Setup lost 0.169 ns, hold gained 0.009 ns at the fast
corner. The lead of the SRAM pins on the mean register latency is one
figure for all eight pins, 1.045 to 1.061 ns at the slow corner and
0.445 to 0.454 ns at the fast one (``make insertion-delay``). It is
derived as follows. The SRAMs' address input needs up to 1.38 ns of hold
at the slow corner and the flops give about 0.3 ns of clock to output,
so a lead of about 1.1 ns leaves no hold delay to add, and any lead less
than that leaves the rest to hold repair, which keeps it. The read path
sets no lower bound: the clock to output of 5.57 ns (5.85 ns derated),
wire, the register's setup of 0.32 ns and the uncertainty leave +0.47 ns
at no lead. The input setup of the SRAMs (at most 0.97 ns on the
enables) leaves several ns at any lead the tree can give. The branch
gives 1.05 ns, inside that window.

**2. Clock gates, first round (expected about 0.6 mW, measured
1.018 mW).** Eighteen gates enabled by the load condition: the interrupt
enable, shift and status registers of ``u_regs``, the freeze copies, the
FIFO pointers, the decoder's step and traceback control, the carrier
loop's shifted sum and tone-aid product and the symbol increment. Their
hold multiplexers went. Sequential power fell by 0.589 mW and the clock
by 0.329 mW, more than expected because 78 sinks left the free tree.
Setup gained 0.182 ns, hold lost 0.035 ns at the fast corner.

**3. Clock tree slew aim (not planned; measured 0.790 mW).** The
analysis of step 2 showed the free tree still at 2.46 mW, 1.30 mW of it in
32 16x buffers driving fanouts of seven or fewer, while the clock slew at
the typical corner was 66 ps against the limit of 150 ps. The tree
builder now aims at 180 ps at the slow corner (``-max_slew 0.18``), which
gave 127.5 ps at the typical one. The free tree fell to 85 cells and
1.80 mW. Setup lost 0.333 ns; hold gained 0.056 ns at the fast corner.

**4. Clock gates, second round (expected about 0.35 mW, measured 0.187
mW in the form kept).** Each logger's 13 flags on the free clock go
behind one gate opened by the union of their load conditions, and the
decoder's pairing and slip flags behind another. Two further parts of
the round were taken out again. A gate in front of the output FIFO's 18
gates (step 4) saved 0.033 mW more, but the equivalence checker found no
partner for the gates behind it and gave no answer. Putting the decoder's
``select``, ``surv_write`` and ``traceback_on`` on its step gate holds
only through a property of the reachable states, which the comparison
with release 1.2 could not decide either (step 4a to 4b). The power of
4b is 0.198 mW above 4a although it adds only three flops to the free
clock: the tree built for 4b spends 0.242 mW more in the clock, which
shows how far one tree can differ from the next for a small change.
Setup gained 0.176 ns and hold lost 0.027 ns at the fast corner against
step 3.

**Operand holding.** Not made on its own: the only register loaded at
events with toggling operands, ``aid_product``, is held by step 2.

**Downsizing.** On the layout of step 1, ``repair_timing -recover_power
100`` with a setup margin of 0.3 ns after the tree resized no cell, and
was not kept. The repair before it had already resized 4,081 cells, 1,804
of them down, for slack and area. The hold buffers that the SRAM inputs
need stay (hold repair placed 56 after the tree in step 1).

3. Checks on the form kept
==========================

On commit ca36ae9 ``make power-equivalence`` passed: the RTL, with the
three loads that move taken back by ``power_kept.patch``, equals release
1.2's with only ``scan_en`` held. The sign-off command's lock, design,
bench and mutant checks passed (28 of 30 mutants caught, 20 of 20 in the
control draw). Mutant 19, '``~rst_n``' inverted in the enable of the
new fetch gate of the traceback, was proved equivalent: it holds the gate
open during reset, and the registers behind it are cleared by their own
reset. The two survivors are those of release 1.2 (``u_demod.mid7`` and
the acknowledge synchronizer's first stage, never reset).

4. Not covered
==============

Step 4 was measured on its own layout only once per form, so the spread
of the tree from one build to the next (0.2 mW in 4a to 4b) is known
from that pair alone. The steps were judged on the sign-off command's
power, slack and clocks checks; the full sign-off ran on step 3 (all but
``record`` passed) and on the form kept (run 23).
