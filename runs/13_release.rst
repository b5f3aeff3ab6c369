.. ---------------------------------------------------------------
.. 13_release.rst  Release 1.0 sign-off run
.. ---------------------------------------------------------------

===========================================
Run 13: release 1.0
===========================================

Run 13 took a new clone of commit 48ee621 into an empty build folder,
with the locked limits beside the checkout, and ran ``make signoff`` with
eight threads in 33 minutes. Against run 12 the commit adds the
testbench's reset-value reads after each test-mode core reset pulse, the
integration notes and the records. The final DEF equals that of runs 11
and 12 byte for byte. The verdict line was:

::

    SIGNOFF PASS ttr_monitor: 31 passed; not applicable: frozen, rebuilt, levels

Every figure of the sign-off report equals run 12's but two. The longest
bench run (``core_reset``) grew from 257,597 to 271,342 cycles with the
new reads, and the mutant draw caught 28 of 30 where it caught 27, since
the reads now show the lost reset of ``u_regs.g_tone[2].aid``. The lines
of the run are in ``13_signoff_excerpt.txt``.

1. Figures
==========

The main figures of the sign-off report are given in the following
table.

==============================  =========================================
Figure                          Value
==============================  =========================================
setup slack, func slow          +0.729 ns
setup slack, func fast          +3.077 ns
setup slack, shift slow         +5.979 ns
hold slack, func slow / fast    +0.308 ns / +0.070 ns
hold slack, shift slow / fast   +0.230 ns / +0.036 ns
clock arrival, core, slow/fast  2.171 ns / 0.893 ns (mean at registers)
clock arrival, fab, slow/fast   0.948 ns / 0.416 ns
core, die                       1892.64 x 1262.52 um, 1916.64 x 1285.20 um
die area                        2,463,266 um2 (goal at most 2,465,000)
placed cells, cell area         49,660, 761,467 um2
logic cells (synthesis)         41,074 of 43,500, 5,410 registers
power, typical corner           17.45 mW (4.56 mW in the clock)
IR drop                         0.045% (0.55 mV)
DRC markers, router markers     0 (main and extra rules), 0
mutants                         28 of 30 (all), 19 of 20 (control)
faults                          3 of 3 caught by the bench
coverage                        97.2% lines, 96.6% branches
==============================  =========================================

The project's own checks gave the same results as in run 11: insertion
delay within 2.7 ns at both corners (core 2.202 ns slow and 0.945 ns
fast), 110 clock gates with every free flop explained, the routed netlist
equal to the RTL, the eight chains flushed, no control output unknown
after reset, the bench at 4 and 5 tones, the Liberty views within 20 ps of
the layout on all 264 port checks at each corner, and the abstract LEF as
specified. Each own check failed on its bad input. The placed-layout
check reported the starting utilization of 50.0% as missed, which is
listed in ``signoff/pending``. The worst paths and the overflow places
equal those of run 12 and are discussed in its record.

2. Release bars
===============

The sign-off command's release bars were run on the same build with
``signoff run signoff/ttr_monitor.toml --release``, into a folder of their
own, in 19 minutes. The verdict line was:

::

    SIGNOFF PASS ttr_monitor: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed as in the signing run. A release of more than 10,000
cells leaves the kit's extra DRC rules out, so that run checked only the
main rules:

::

    PASS  drc          3 of 3 items passed, 727 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

The extra rules passed in the signing run itself (``make signoff``, which
runs them).

3. Hand-off package
===================

The clone was then brought to commit 107d350, which changes only
documents and records, and ``make handoff`` was run in it. Every layout
stage and the views were found up to date by their input hashes, so the
package holds run 13's views. It holds 30 files, and ``sha256sum -c`` on
its manifest passed. The four hand-off constraint files read no other
file and name no path of this machine. The hand-off simulation on the
netlist view passed:

::

    FIGURE cycles 35838
    handoff: 2047 checks passed
    BENCH PASS

The four-state run ends 31 cycles later and makes four more checks than
the sign-off command's two-state runs of the same case (35,807 cycles,
2,043 checks), with the same traffic and outputs. The cause of that
difference was not traced.

4. Not covered
==============

The kit's density rules were not run, because the block carries no metal
fill. The surviving mutants rest on the arguments of the bench README,
not on a run.
