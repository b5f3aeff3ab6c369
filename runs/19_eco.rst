.. ---------------------------------------------------------------
.. 19_eco.rst  Release 1.2 ECO on release 1.1's layout, recorded
.. ---------------------------------------------------------------

===============================================
Run 19: the ECO of release 1.2, recorded
===============================================

Run 19 built release 1.2 in the working build folder: ``make final``
rebuilt release 1.1's layout from the frozen RTL and flow, whose final DEF
has the md5 checksum 0e15965b... of run 17, ``make eco-synth`` synthesized
the patched copy with the frozen script, and ``make eco-layout`` applied the
ECO to release 1.1's routed database, all at commit 179f827. The sign-off
command was then run on ``signoff/ttr_monitor_eco.toml`` with ``--record``,
and commit 1af9b43 holds the figures it wrote. Its verdict line was:

::

    SIGNOFF PASS ttr_monitor_eco: 31 passed; not applicable: rebuilt, levels, record

1. The ECO
==========

The equivalence checker compared release 1.1's synthesized netlist with
the patched copy's, registers paired by name, and found the ten endpoints
of ``eco/changed_endpoints.txt`` changed: the three state bits, the two
settle-count bits, ``HREADYOUT``, ``HRESP``, the first core-ready flop, the
bridge request and the enable of the response clock gate. The patched
copy's netlist differs from release 1.1's in 874 other cells where
synthesis restructured unchanged logic, and none of those was copied.
The steps and their results are given in the following table.

==============================  ====================================================
Step                            Result
==============================  ====================================================
cones copied                    42 cells and 42 nets, bounded by 16 register
                                outputs and 4 ports; the first core-ready flop
                                needs no cell, it moves to the net of the
                                synchronizer's second stage
fanout                          2 buffers (``eco_fanout_0``, ``_1``) take the new
                                loads of ``u_ahb_slave.core_ready`` (9 loads) and
                                ``u_ahb_slave.state[0]`` (13), against the limit of 8
dead gates swept                18 cells that fed only the replaced cones
spare groups                    117 groups, 1,170 cells, 17,195 um2
placement                       every start cell locked; 1,753 fillers under new
                                cells removed and 950 placed in the gaps; no start
                                cell moved
routing                         194 nets touched, wires destroyed on 33; global
                                route without overflow; 0 router violations,
                                0 antenna violations
run time                        41 s for the whole ECO (global route 1.0 s,
                                detailed route 1.6 s), 8 router threads
repeat                          the same final DEF (md5 49353192...) from a second
                                run of the route step
==============================  ====================================================

The sign-off command's ``frozen`` check counted 1,097 cells added (the 44
logic cells and 1,053 spare gates and ties), 18 removed, none resized or
moved, and 606 nets rerouted. The rerouted nets are the 194 touched ones
and their neighbours, clock trunks among them, which the detailed router
moved (design review R25). The bound on the goal is 620.

2. What failed on the way
=========================

- The first full sign-off of the ECO failed ``electrical`` on fanout:
  ``u_ahb_slave.state[0]`` drove 13 loads and ``u_ahb_slave.core_ready`` 9,
  because the copied cones come from a netlist that the layout's repair
  never saw. The ECO now puts the new loads of such a net behind buffers
  of their own and leaves release 1.1's loads on the register.
- The first ``[frozen]`` exceptions named the fillers, which the check does
  not count, so they matched nothing and failed it, while the spare flops,
  which it counts as added clock-tree sinks, were missing. The exceptions
  are now the spare flops and the 18 swept gates.
- The planted test-mode fault was not caught while the copy still held the
  frozen bench, whose test-mode pulses meet no access. With the test patch
  in the copy the bench fails on it.
- The insertion-delay script stopped on the spare flops' tied clock pins
  (STA-2204), and the worst-path script on 1,235 drivers without
  parasitics, 1,170 of them open spare outputs. Both now count the spares
  apart and still fail on a real register without a clock and on the
  parasitics of another layout.
- ``make eco-layout`` first ran release 1.1's whole flow again, because the
  ECO's stages set their own stamp folder, which make also gave their
  prerequisites. The base layout came out the same (md5 0e15965b...), and
  it is now made by a make of its own.

3. Figures
==========

The figures of the ECO against release 1.1 are given in the record of
run 20, the clean rebuild of both levels. Run 19's final DEF is the one
that run 20 rebuilt. The changed paths were timed per mode and corner on
the sign-off command's extraction by ``make eco-paths``: the worst setup
on them is +6.293 ns (a crossing into the core's request synchronizer),
and the worst hold +0.160 ns (a scan hop into ``u_ahb_slave.hwdata_q[29]``,
whose launching net took new loads).
