.. ---------------------------------------------------------------
.. 20_release.rst  Release 1.2, clean rebuild of both levels
.. ---------------------------------------------------------------

===============================================
Run 20: release 1.2
===============================================

Run 20 took a new clone of commit 104c362 into an empty build folder,
with the locked limits beside the checkout, and ran ``make signoff`` with
eight threads. The make built release 1.1's layout from the frozen RTL
and flow, the patched copy and its netlist, and the ECO on release 1.1's
routed database, with the views and pictures of both. It then ran the
sign-off command on each level and the project's own checks of each.
Release 1.1's final DEF has the md5 checksum 0e15965b... of run 17, and
the ECO's final DEF 49353192... of run 19, so both layouts are rebuilt
byte for byte. The verdict lines were:

::

    SIGNOFF PASS ttr_monitor: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ttr_monitor_eco: 32 passed; not applicable: rebuilt, levels

The ``lock`` check passed on both levels, so each level's locked limits
were compared, and ``record`` passed on both against ``signoff.csv``. On
the ECO level ``frozen`` passed: ports, pins, pin order, outline,
placement and clock tree equal release 1.1's final DEF, apart from the 18
swept gates and the 117 spare flops named in its exceptions. Every own
check of both levels passed and each rejected its bad input. The lines of
the run are in ``20_signoff_excerpt.txt``.

1. Before and after
===================

The following table compares release 1.1 with release 1.2. Both columns
come from run 20, whose release 1.1 layout equals run 17's, so the first
column gives run 17's figures. Slacks are the sign-off command's, the
insertion delays those of ``make insertion-delay``, and power and IR drop
the sign-off figures at the typical corner with the bench's workload.

=================================  =====================  =====================
Figure                             Release 1.1 (run 17)   Release 1.2 (run 20)
=================================  =====================  =====================
cells added / removed              n/a                    1,097 / 18
cells resized / moved              n/a                    0 / 0
nets rerouted                      n/a                    606
setup, func slow / typ / fast      +0.448 / +2.352 /      +0.447 / +2.351 /
                                   +2.964 ns              +2.964 ns
setup, shift slow / typ / fast     +5.861 / +6.393 /      +5.861 / +6.393 /
                                   +6.681 ns              +6.681 ns
hold, func slow / typ / fast       +0.206 / +0.156 /      +0.206 / +0.159 /
                                   +0.084 ns              +0.084 ns
hold, shift slow / typ / fast      +0.206 / +0.156 /      +0.206 / +0.159 /
                                   +0.084 ns              +0.084 ns
insertion, core, slow / fast       1.879 / 0.809 ns       1.888 / 0.813 ns
insertion, fabric, slow / fast     0.900 / 0.400 ns       0.902 / 0.401 ns
SRAM clock pins, slow              0.969 to 1.014 ns      0.969 to 1.015 ns
port-register skew, slow           51.2 ps core,          51.1 ps core,
                                   10.6 ps fabric         11.1 ps fabric
power, typical                     17.939 mW              17.945 mW
clock power, typical               5.096 mW               5.097 mW
IR drop, VDD / VSS                 0.056% / 0.039%        0.056% / 0.039%
wire length                        2,488,645 um           2,497,193 um
vias                               361,808                365,783
DRC markers (main and extra)       0                      0
placed cells                       50,095                 51,291
cell area                          762,393 um2            779,818 um2
spare cells                        none                   117 groups, 1,170
                                                          cells, 17,195 um2
starting utilization               51.9%                  51.9%
final utilization (cells and       57.7%                  58.4%
SRAMs over the core)
=================================  =====================  =====================

The ECO added 44 logic cells and 1,053 spare gates and ties (the 117 spare
flops stand as exceptions) and swept 18 gates. It moved no start cell and
resized none. Of the 606 rerouted nets, 161 are new (the cones, the two
fanout buffers and the spares' tie nets), 18 went with the swept gates,
and 427 existing nets have other wiring than in release 1.1: the 33 whose
pins changed and 394 neighbours that the detailed router moved, 15 of
them leaf nets of gated clocks. That moved the latest ``core_clk`` sink
by 9 ps and the port-register skew by less than 1 ps. The worst setup slack lost 0.8 ps, on a path that
the ECO did not touch, through the extraction of rerouted neighbours. The
starting utilization is that of release 1.1's netlist, from which the
outline was derived; the final one counts the ECO's cells and the spares.

2. Worst paths
==============

``make worst-paths`` on the ECO's layout, with the sign-off command's
parasitics of run 20, found the worst paths of release 1.1 unchanged:
setup in the functional mode at the slow corner +0.447 ns from
``u_demod.costas_error[15]`` to ``u_demod.u_sub_loop.product_1[30]`` (24
levels), hold in both modes at the fast corner +0.084 ns from
``u_viterbi.g_group[3].group_decision[2]`` to ``u_surv0.u_ram/A_DIN[26]``,
and the worst hold from the scan inputs +0.108 ns, ``scan_in[6]`` to
``u_bridge.access_address[4]`` (SCD).

3. Paths through the changed cells
==================================

``make eco-paths`` timed every path into the ten changed endpoints, and
out of the registers and ports whose nets took new loads, in each mode and
corner on the same parasitics. The endpoints' worst slacks are given in
the following table, in ns.

=============================================  ======  ======  ======  ======
Endpoint                                       setup   setup   hold    hold
                                               slow    fast    slow    fast
=============================================  ======  ======  ======  ======
``u_ahb_slave.state[0]``                       17.510  18.718  0.865   0.314
``u_ahb_slave.state[1]``                       17.501  18.734  0.971   0.356
``u_ahb_slave.state[2]``                       17.262  18.628  0.940   0.345
``u_ahb_slave.settle_count[0]``                17.523  18.735  0.775   0.279
``u_ahb_slave.settle_count[1]``                17.535  18.738  0.912   0.332
``u_ahb_slave.ahb_hreadyout``                  7.755   8.881   0.831   0.268
``u_ahb_slave.ahb_hresp``                      17.347  18.662  0.789   0.289
``u_ahb_slave.core_ready_0``                   18.676  19.176  0.623   0.217
``u_ahb_slave.u_response_gate`` (GATE)         8.016   8.927   1.084   0.381
``u_bridge.request``                           16.991  18.529  0.832   0.300
=============================================  ======  ======  ======  ======

These are functional-mode figures; in shift mode the setup slacks are
20 ns larger and the hold slacks equal. The worst path out of a register
whose net took new loads is the request crossing into the core's
synchronizer, +6.293 ns against its 7.14 ns bound at the slow corner,
and the worst hold one a scan hop into ``u_ahb_slave.hwdata_q[29]``,
+0.160 ns at the fast corner. ``HREADYOUT``'s setup slack is the smallest
of the endpoints because its cone starts at the AHB inputs, which arrive
10 ns into the cycle.

4. Own checks
=============

The own checks of both levels passed, in one ``make signoff``. Those of
release 1.2 are given in the following table with their results.

=======================================  ======================================================
Check                                    Result on release 1.2
=======================================  ======================================================
changed endpoints (eco-endpoints)        10, as listed
insertion delay                          every sink within 2.7 ns; 117 spare clock pins apart
routed equivalence, only ``scan_en``     EQUIVALENT, 27 s
held (eco-equivalence-routed)
functional-mode equivalence with         EQUIVALENT: each RTL against its gates (41 and
release 1.1 (eco-equivalence-function)   40 s), the two gate sets in mode reset (129 s)
structural check (reset-structure)       0 failures on the patched netlist and on the
                                         ECO's routed layout: 2 synchronizer stages,
                                         35 flops excused by argument, 1 gate masked
placed-layout check on the final DEF     0 faults, 0 targets missed, 117 spare flops apart
scan shift                               8 chains, 1,358 cycles at 40 ns, all pass
four-state reset                         pass
testbench at 4 and 5 tones               hand-off, overflow and short dumps pass
Liberty views against the layout         264 checks within 20 ps at each corner
abstract LEF                             0 faults
worst paths                              as in section 2
changed paths (eco-paths)                as in section 3
clock gating                             5,223 of 5,410 flops behind 110 gates, 0 free
                                         without a reason, 117 spare flops apart
=======================================  ======================================================

Each was seen to reject its bad input in the same run: release 1.1's
netlist failed the structural check on state bit 1, ``HREADYOUT`` and
``HRESP``; release 1.1's routed netlist failed the routed equivalence
against the patched RTL (NOT-EQUIVALENT, first difference at
``ahb_hresp``); the planted settle count of 2 failed the functional-mode
proof; a netlist with an extra flop off the chains failed the chain
trace, and a cut chain the shift; an extra flop with a tied clock failed
the clock-gating report and the insertion-delay script; and the
worst-path script rejected parasitics of another layout. The sign-off
command's ``faults`` check caught both planted undoings of the fix: the
bench failed on the test-mode reset view, and the structural check, run
as its command, on release 1.1's state codes.

The proof of the slave's one-bit decisions (``make reset-decisions``)
was added after this run, at commit 30abe63, and run in the same clone
on run 20's build: SUCCESS on release 1.2's slave, and the fault target
showed release 1.1's slave failing with WAIT and ``bridge_done`` 1
against 0 as the counterexample.

The new sweep of the ``core_reset`` run passed on the patched RTL and,
in the sign-off command's gate simulation, on the patched copy's
netlist and on the ECO's routed netlist from each of its four starts.
The block level's own checks gave release 1.1's figures of run 17 again
(insertion 1.879 ns, worst setup +0.448 ns, scan and clock gating as
before). The overflow map was run on release 1.1's layout only, since
the ECO's global route was incremental and wrote no congestion report of
its own.

5. Release bars
===============

The sign-off command's release bars were run on the ECO's level of the
same build with ``signoff run signoff/ttr_monitor_eco.toml --release``,
into a folder of their own, in 17 minutes. The verdict line was:

::

    SIGNOFF PASS ttr_monitor_eco: 32 passed; not applicable: rebuilt, levels

Every check passed as in the signing run. A release of more than 10,000
cells leaves the kit's extra DRC rules out, so that run checked only the
main rules; the extra rules passed in the signing run itself:

::

    PASS  drc          3 of 3 items passed, 675 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

6. Hand-off package
===================

The clone was then brought to commit b5c6d4e, which adds this record and
its excerpt and changes only documents and the simulation note of the
package, and ``make eco-handoff`` was run in it. Every layout stage, the
ECO's stages and the views were found up to date by their input hashes,
so the package holds run 20's views of release 1.2. The hand-off run
passed on the ECO's netlist view in the four-state simulator in 35,847
core cycles with 2,048 checks (netlist sha256 5ef0122b...). The package
holds this record as it stood at that commit, before this section named
it. It holds 31 files and their manifest, among them the places of the
spare cells, and ``sha256sum -c`` on the manifest passed for all 31.
After this run, ``make handoff`` was set to build this package (it calls
``make eco-handoff``, and writes ``build/handoff``), and release 1.1's is
``make handoff-1.1``.
