.. ---------------------------------------------------------------
.. 15_release.rst  Clean sign-off of the first 1.1 layout
.. ---------------------------------------------------------------

=================================================
Run 15: clean sign-off of the first 1.1 layout
=================================================

Run 15 signed off the first layout of release 1.1, in which the SRAM
clock pins were still advanced by 1.0 ns. That advance padded the clock
trunk (record of run 14), so it was reduced to 0.8 ns (run 16), and run 17
signed off release 1.1 with it. This record stays as that of the first
layout and of its hand-off package.

Run 15 took a new clone of commit f7ae8b8 into an empty build folder,
with the locked limits beside the checkout, and ran ``make signoff`` with
eight threads in 33 minutes. The commit holds the outline derived again
from the gated netlist, the centred power grid, the scan-input hold
budget in the layout's constraints, and the figures and feed points
recorded from run 14. The final DEF equals run 14's byte for byte, and
the feed points and layout picture that the run writes equal the
committed ones. The verdict line was:

::

    SIGNOFF PASS ttr_monitor: 31 passed; not applicable: frozen, rebuilt, levels

The ``lock`` check passed (3 of 3), so the die-area goal of the locked
limits was judged: 2,373,740 um2 against at most 2,375,000 um2. Every
figure recorded from run 14 was met. Every own check passed, with no
pending row: the placed-layout check found the starting utilization at
51.9%, within one point of 52%. Each own check failed on its bad input.
The lines of the run are in ``15_signoff_excerpt.txt``, with paths
relative to the checkout.

1. Before and after
===================

The following table compares the release run of 1.0 (run 13) with this
one. Slacks are the sign-off command's, and the insertion delays those of
``make insertion-delay``. Power and IR drop are the sign-off figures at
the typical corner with the bench's workload.

================================  ===========================  ===========================
Figure                            Run 13 (release 1.0)         Run 15 (first 1.1 layout)
================================  ===========================  ===========================
die                               1,916.64 x 1,285.20 um,      1,880.16 x 1,262.52 um,
                                  2,463,266 um2                2,373,740 um2
core                              1,892.64 x 1,262.52 um,      1,856.16 x 1,239.84 um,
                                  2,389,496 um2                2,301,341 um2
starting utilization              50.0%                        51.9%
final utilization (cells and      55.5% (761,467 um2 of        57.9% (766,961 um2 of
SRAMs over the core)              cells)                       cells)
placed cells                      49,660                       50,472
WNS / TNS, func slow              +0.729 ns / 0                +0.184 ns / 0
hold, func slow / fast            +0.308 / +0.070 ns           +0.224 / +0.076 ns
hold, shift slow / fast           +0.230 / +0.036 ns           +0.223 / +0.076 ns
hold from the scan inputs, fast   +0.036 ns                    +0.111 ns
overflowed global-route edges     4                            6
insertion, core, slow / fast      2.202 / 0.945 ns             1.845 / 0.806 ns
insertion, fabric, slow / fast    0.984 / 0.432 ns             0.800 / 0.348 ns
SRAM clock pins, slow             1.059 to 1.129 ns            0.780 to 0.824 ns
SRAM clock pins, fast             0.463 to 0.494 ns            0.349 to 0.362 ns
power, typical                    17.45 mW                     18.53 mW
clock power, typical              4.56 mW                      5.73 mW
IR drop, VDD / VSS                0.040% / 0.045%              0.095% / 0.042%
wire length                       2,472,690 um                 2,476,570 um
DRC markers (main and extra)      0                            0
================================  ===========================  ===========================

The die shrank by 3.6% and the core by 3.7%, and the placed cells fill
57.9% of the new core against 55.5%. The wire length is the same within
0.2%. The tree is shorter in the smaller die, so every insertion delay
fell, and the tree builder padded the ungated ``core_clk`` trunk to keep
the SRAM clock pins about 1 ns ahead of the registers. That padding
costs 1.2 mW of clock power, and run 14's record gives the count. The
worst VDD drop lies on the west core edge, 77 um from the first VDD strap
of the centred grid, and is still 30 times under the 3% limit.

2. Worst paths
==============

``make worst-paths`` timed the routed layout with the sign-off command's
own parasitics, one corner per session. The worst paths are given in the
following table.

=====================  ======================================  =======================================  ======  ============
Check                  Startpoint                              Endpoint                                 Levels  Clock skew
=====================  ======================================  =======================================  ======  ============
setup, func, slow      ``u_demod.timing_error[2]``             ``u_demod.u_symbol_loop.product_1[29]``  35      -0.144 ns
+0.184 ns                                                      (D)
hold, func and shift,  ``u_surv0.read_data[16]``               ``u_viterbi.g_group[2]``                 0       +0.126 ns
fast, +0.076 ns                                                ``.group_decision[1]`` (SCD)
hold, shift, fast,     port ``scan_in[3]``                     ``u_demod.u_symbol_loop.product_2[8]``   1       port
from scan inputs,                                              (SCD)
+0.111 ns
=====================  ======================================  =======================================  ======  ============

What changed in them against release 1.0 is as follows.

- Setup. The worst path is still a loop-filter product of the
  demodulator, now in the symbol loop (it was the subcarrier loop), and
  all ten worst endpoints are such products, +0.184 to +0.310 ns. The same
  endpoint read +0.756 ns on release 1.0's layout. Its capture clock now
  arrives 0.35 ns earlier and its 35-cell data path is 0.21 ns longer. The
  next change, if margin is wanted, is to build the product registers'
  gated subtree to the depth of the launching error register's.
- Hold. The worst hold path of both modes is a scan hop from a survivor
  read-data register into the decoder, +0.076 ns, where release 1.0 had a
  scan hop from the broadcast copy into the carrier PLL (+0.070 ns). Both
  come from stitching across two gates' subtrees. The next change is to
  stitch each chain within one gate's group where placement allows.
- Hold from the scan inputs. Release 1.0 left the scan inputs without a
  hold check in the layout, and its margin of +0.036 ns came from where
  placement put the input buffer. The layout's constraints now give them
  the shift-mode minimum input delay of 0 ns against ``core_clk``, so the
  flow repairs hold into every chain head with its 0.1 ns margin. The
  worst path from the scan inputs reads +0.111 ns, and it is no longer the
  worst hold path of the shift mode.

3. Release bars
===============

The sign-off command's release bars were run on the same build with
``signoff run signoff/ttr_monitor.toml --release``, into a folder of their
own, in 17 minutes. The verdict line was:

::

    SIGNOFF PASS ttr_monitor: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed as in the signing run. A release of more than 10,000
cells leaves the kit's extra DRC rules out, so that run checked only the
main rules:

::

    PASS  drc          3 of 3 items passed, 624 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

The extra rules passed in the signing run itself (``make signoff``, which
runs them).

4. Hand-off package
===================

The clone was then brought to commit 412abc8, which changes only
documents, records, the names of the signing record in the Makefile and
the hand-off trace targets, and ``make handoff`` was run in it. The
package holds this record as it stood at that commit, before this
paragraph named it. Every
layout stage and the views were found up to date by their input hashes,
so the package holds run 15's views. It holds 30 files and their
manifest, and ``sha256sum -c`` on the manifest passed for all 30. The four
hand-off constraint files read no other file and name no path of this
machine. The hand-off simulation on the netlist view passed:

::

    FIGURE cycles 35838
    handoff: 2047 checks passed
    BENCH PASS

It ends 31 cycles later with four more checks than the sign-off
command's Verilator runs of the same case (35,807 cycles, 2,043 checks),
because the two simulators draw different random traffic. The
integration notes, section 11, give the trace of that difference.

5. Release 1.0 still builds
===========================

``make final`` on a new clone of commit 48ee621, the release 1.0 commit,
gave a final DEF whose checksum (5d447ede...) equals that of runs 11 to 13,
and its floorplan reported the release 1.0 outline at 50.0%.

6. Not covered
==============

The kit's density rules were not run, because the block carries no metal
fill. The surviving mutants rest on the arguments of the bench README,
not on a run. The compare points that the sign-off command's own
comparison of the RTL with the netlist left to random cycles (473 of
18,018 in this run) are covered by the full proof of the routed netlist
in ``make equivalence-routed``.
