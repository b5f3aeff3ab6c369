.. ---------------------------------------------------------------
.. 17_release.rst  Release 1.1 sign-off run
.. ---------------------------------------------------------------

===========================================
Run 17: release 1.1
===========================================

Run 17 took a new clone of commit 4ce6f8c into an empty build folder,
with the locked limits beside the checkout, and ran ``make signoff`` with
eight threads in 34 minutes. The commit holds the outline derived
again from the gated netlist, the centred power grid, the scan-input hold
budget in the layout's constraints, the SRAM clock advance of 0.8 ns, and
the figures recorded from run 16. The final DEF equals run 16's byte for
byte, and the feed points and layout picture that the run writes equal
the committed ones. The verdict line was:

::

    SIGNOFF PASS ttr_monitor: 31 passed; not applicable: frozen, rebuilt, levels

The ``lock`` check passed (3 of 3), so the die-area goal of the locked
limits was judged: 2,373,740 um2 against at most 2,375,000 um2. Every
figure recorded from run 16 was met. Every own check passed, with no
pending row of a check: the placed-layout check found the starting
utilization at 51.9%, within one point of 52%. Each own check failed on
its bad input. The lines of the run are in ``17_signoff_excerpt.txt``,
with paths relative to the checkout.

1. Before and after
===================

The following table compares the release run of 1.0 (run 13) with this
one. Slacks are the sign-off command's, and the insertion delays those of
``make insertion-delay``. Power and IR drop are the sign-off figures at
the typical corner with the bench's workload.

================================  ===========================  ===========================
Figure                            Run 13 (release 1.0)         Run 17 (release 1.1)
================================  ===========================  ===========================
die                               1,916.64 x 1,285.20 um,      1,880.16 x 1,262.52 um,
                                  2,463,266 um2                2,373,740 um2
core                              1,892.64 x 1,262.52 um,      1,856.16 x 1,239.84 um,
                                  2,389,496 um2                2,301,341 um2
starting utilization              50.0%                        51.9%
final utilization (cells and      55.5% (761,467 um2 of        57.7% (762,393 um2 of
SRAMs over the core)              cells)                       cells)
placed cells                      49,660                       50,095
WNS / TNS, func slow              +0.729 ns / 0                +0.448 ns / 0
hold, func slow / fast            +0.308 / +0.070 ns           +0.206 / +0.084 ns
hold, shift slow / fast           +0.230 / +0.036 ns           +0.206 / +0.084 ns
hold from the scan inputs, fast   +0.036 ns                    +0.108 ns
overflowed global-route edges     4                            1
insertion, core, slow / fast      2.202 / 0.945 ns             1.879 / 0.809 ns
insertion, fabric, slow / fast    0.984 / 0.432 ns             0.900 / 0.400 ns
SRAM clock pins, slow             1.059 to 1.129 ns            0.969 to 1.014 ns
SRAM clock pins, fast             0.463 to 0.494 ns            0.429 to 0.445 ns
SRAM clock advance asked          1.0 ns                       0.8 ns
power, typical                    17.45 mW                     17.94 mW
clock power, typical              4.56 mW                      5.10 mW
IR drop, VDD / VSS                0.040% / 0.045%              0.056% / 0.039%
wire length                       2,472,690 um                 2,488,650 um
DRC markers (main and extra)      0                            0
================================  ===========================  ===========================

The die shrank by 3.6% and the core by 3.7%, and the placed cells fill
57.7% of the new core against 55.5%. The wire length grew by 0.6%. The
tree is shorter in the smaller core, so the tree builder delays the
registers behind the SRAM clock pins with 82 buffers on the free
``core_clk`` trunk, against 41 in release 1.0, and the clock power is
0.54 mW higher. With the advance of 1.0 ns that release 1.0 used, the
trunk held 141 buffers (runs 14 and 15, 1.17 mW more), which is why the
advance was reduced (record of run 16). The worst VDD drop lies near the
west core edge, where the first VDD strap of the centred grid stands
77 um inside the core, and is still 50 times under the 3% limit.

2. Worst paths
==============

``make worst-paths`` timed the routed layout with the sign-off command's
own parasitics, one corner per session. The worst paths are given in the
following table.

=====================  ========================================  ====================================  ======  ============
Check                  Startpoint                                Endpoint                              Levels  Clock skew
=====================  ========================================  ====================================  ======  ============
setup, func, slow      ``u_demod.costas_error[15]``              ``u_demod.u_sub_loop.product_1[30]``  24      -0.166 ns
+0.448 ns                                                        (D)
hold, func and shift,  ``u_viterbi.g_group[3]``                  ``u_surv0.u_ram/A_DIN[26]``           1       -0.276 ns
fast, +0.084 ns        ``.group_decision[2]``
hold, shift, fast,     port ``scan_in[6]``                       ``u_bridge.access_address[4]`` (SCD)  1       port
from scan inputs,
+0.108 ns
=====================  ========================================  ====================================  ======  ============

What changed in them against release 1.0 is as follows.

- Setup. The worst path is still a loop-filter product of the
  demodulator's subcarrier loop, now ``product_1`` from the Costas error
  (it was ``frequency`` from ``product_2``), with 24 cells against 30. The
  slack is 0.28 ns lower. Nine of the ten worst setup endpoints lie in
  the demodulator's loop products (+0.448 to +0.686 ns) and one in the
  mixer (``qs_high[20]``, +0.650 ns). The next change, if margin is
  wanted, is to build the product registers' gated subtree to the depth
  of the launching error register's, whose clock arrives 0.166 ns later.
- Hold. The worst hold path of both modes now ends at a survivor SRAM's
  data input, whose clock runs 0.276 ns ahead of the decision register's,
  as the advance intends, and the flow's hold repair holds it at
  +0.084 ns. Release 1.0's worst was a scan hop from the broadcast copy
  into the carrier PLL (+0.070 ns).
- Hold from the scan inputs. Release 1.0 left the scan inputs without a
  hold check in the layout, and its margin of +0.036 ns came from where
  placement put the input buffer. The layout's constraints now give them
  the shift-mode minimum input delay of 0 ns against ``core_clk``, so the
  flow repairs hold into every chain head with its 0.1 ns margin. The
  worst path from the scan inputs reads +0.108 ns, and it is no longer the
  worst hold path of the shift mode.

3. Release bars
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

    PASS  drc          3 of 3 items passed, 756 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

The extra rules passed in the signing run itself (``make signoff``, which
runs them).

4. Hand-off package
===================

The clone was then brought to commit 62a057e, which changes only
documents, records and the names of the signing record in the Makefile,
and ``make handoff`` was run in it. Every layout stage and the views were
found up to date by their input hashes, so the package holds run 17's
views. The package holds this record as it stood at that commit, before
this section named it. It holds 30 files and their manifest, and
``sha256sum -c`` on the manifest passed for all 30. The four hand-off
constraint files read no other file and name no path of this machine.
The hand-off simulation on the netlist view passed:

::

    FIGURE cycles 35838
    handoff: 2047 checks passed
    BENCH PASS

It ends 31 cycles later with four more checks than the sign-off
command's Verilator runs of the same case (35,807 cycles, 2,043 checks),
because the two simulators draw different random traffic. In the same
clone ``make handoff-trace`` passed: the traces part at ``dec_ready`` in
core cycle 2,959, and every replay gave the recording run's outputs
(48,590 and 48,632 edges, ``scan_out`` left out on the netlist). ``make
handoff-trace-fault`` failed the comparison on its planted bug, as it
must.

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
comparison of the RTL with the netlist left to random cycles (470 of
18,018 in this run) are covered by the full proof of the routed netlist
in ``make equivalence-routed``. An SRAM clock advance other than 1.0 and
0.8 ns was not tried.
