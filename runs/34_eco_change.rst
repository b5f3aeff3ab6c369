.. ---------------------------------------------------------------
.. 34_eco_change.rst  Revision 2 mapped onto spare cells
.. ---------------------------------------------------------------

=====================================================
Run 34: revision 2 mapped onto spare cells and routed
=====================================================

Run 34 made revision 2's layout in the working build folder at commit
50f9c4c: ``make final LEVEL=ttr_monitor_eco`` on release 1.3's routed
layout, which ``make final`` at the block rebuilt to its final DEF
(md5 8f7dc30b). The patched copy was synthesized with the frozen script
and settings (43,371 cells), and ``make eco-endpoints`` found the 22
endpoints of ``eco/changed_endpoints.txt``: ``held_read_data[0]`` and
``[1]`` of the bridge, STATUS bit 5, the status and drop-count gates,
the 15 FIFO place gates, the write gate and ``stored[0]``.

1. Mapping
==========

The cones of those endpoints were read in release 1.3's routed netlist,
and the change was expressed at the fewest nets that carry it. The
FIFO's inverted push (``_01307_``, byte_event and not full) and
inverted drop (``_01740_``) are single nets, so revision 2's rule is a
correction behind each of them. The ID's constant bits are folded into
the register file's read decode: bit 0 of index 0 and 1 comes from one
term (``_23934_``), and bit 1 of index 1 from another (``_24064_``),
which holds address bit 0. The spare cells used and the nets that they
join are given in the following table.

==========  ===============  ==============================================  ============================
Change      Spare cell       Function                                        Loads moved to its output
==========  ===============  ==============================================  ============================
FIFO rule   spare_102_inv0   not byte_event                                  none
FIFO rule   spare_102_mux2   push_n = move ? not byte_event : ``_01307_``    6 pins of ``_01307_``
FIFO rule   spare_102_inv1   drop of release 1.3                             none
FIFO rule   spare_102_nand2  drop_n = not (drop and not move)                ``rebuffer4236/A``
ID          spare_57_nand2   address bits 1:0 not zero                       none
ID          spare_57_inv0    address bits 1:0 zero                           none
ID          spare_57_inv1    not ``_23934_``                                 none
ID          spare_57_nor2    bit 0 term without index 0                      ``_62641_/A``
ID          spare_57_mux2    bit 1 term with index 0                         ``_62764_/A``
==========  ===============  ==============================================  ============================

``metal_only.tcl`` chose each group by the summed distance to the
drivers and loads that its cells join: group 102 (1,026 um, against
1,030 um for group 89) and group 57 (892 um, against 920 um for group
58). The 21 touched nets are the 9 new ones, the 2 tie nets of the
groups, and the 10 nets that gained or lost a pin. No instance was
added, removed, moved or resized, and no logic was left without loads.

2. Attempts
===========

Two mappings came before this one. Only the second was routed.

The first mapping read address bit 0 from ``net1946`` and ``net1949``
and moved ``_62753_/B`` off ``net1946``. Both nets have wiring on
Metal4, and ``net1946`` also on Metal5, which carries the power grid, so
routing them again would change those masks. That mapping was dropped
before routing, and each signal was taken from another net that carries
it on Metal1 to Metal3 only (``net8181`` for not a1, ``net7906`` for not
a0, ``_01654_`` for a3:a2 zero).

The second mapping corrected bit 0 with an A21O into ``_62623_/A``. Its
route ended on one short on Metal2 at (891.74, 557.20) um against
``net1990``, a held net whose Metal2 wire covers that pin's access, and
the router's 28 rounds did not clear it. The correction moved one gate
further, to ``_62641_/A`` (the bit 0 term itself), and the third
mapping, in the table above, routed without violation.

3. Route
========

The scratch copy held 52,106 nets as special wires. Global route of the
21 nets on Metal1 to Metal3 gave 2,431 um and no overflow, and the
detailed route ended with no violation in under a minute on eight
threads; the antenna check found none. The splice found every line of
the patched DEF outside the touched nets equal to release 1.3's. The
new wiring uses Metal1, Metal2 and Metal3 on 21, 21 and 19 nets, and
Via1 and Via2.

Comparing release 1.3's GDS with revision 2's (``make eco-masks``) gave
the following changed layers, with the shapes that only one of them
holds. The router's vias are cells of their own in the GDS.

::

    layer                                gds  only before  only after
    instances of VIA_Via1_XY                           27          29
    instances of VIA_Via1_YX                            0           1
    instances of VIA_Via1_YY                            9          15
    instances of VIA_Via2_YX                           49          97
    Metal2 NET,SPNET,PIN,LEFPIN,VIA    10/0            96         189
    Metal3 NET,SPNET,PIN,LEFPIN,VIA    30/0            40          97
    Metal1 NET,SPNET,PIN,LEFPIN,VIA     8/0            23           7
    masks changed 5: Metal1 Metal2 Metal3 Via1 Via2

Every other layer, base layers included, is unchanged.
