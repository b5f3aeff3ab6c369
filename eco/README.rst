.. ---------------------------------------------------------------
.. README.rst  ECO scripts for a change on the routed layout
.. ---------------------------------------------------------------

ECO scripts
===========

A logic change after hand-off is made on the routed database that
``make final`` builds, which is release 1.3's. The scripts here served
release 1.2, whose change was applied to release 1.1's layout, and are
kept for the next change. No change is pending, so this folder holds no
patch and ``make eco-source`` fails.

1. Steps
--------

The steps of a change are given in the following table.

===================  =====================================================
Step                 What it does
===================  =====================================================
patch                The RTL and test changes go into ``eco/*.patch``
                     (``patch -p1`` from the project's root), which
                     ``make eco-source`` applies to a copy in
                     ``build/eco/src``.
endpoints            ``make eco-endpoints`` compares the block's netlist
                     with the patched copy's, registers paired by name,
                     and the differing endpoints are written to
                     ``eco/changed_endpoints.txt``.
cones                ``make eco-cone`` (``cone_copy.py``) writes the edits
                     that copy the changed registers' fan-in cones.
layout               ``make eco-route`` (``eco.tcl`` with ``cone.tcl``
                     and ``place.tcl``) applies them to the routed
                     database, sweeps dead gates, places the new cells on
                     free sites with every other cell locked, and routes
                     the touched nets incrementally.
final                ``make eco-final`` writes the report, DEF, SPEF and
                     GDS in the flow variant ``eco``.
timing               ``make eco-timing`` times the changed paths in each
                     mode and corner (``timing.tcl``, ``spef_corner.py``).
===================  =====================================================

Release 1.3's flow places the spare-cell groups (``spares.tcl``, sourced
by ``flow/spares.tcl``), so ``eco.tcl`` adds none to a layout that holds
them. A metal-only change takes its gates from those groups.

A change gets a sign-off configuration of its own with a ``[frozen]``
table against the block's final DEF, as release 1.2's had, and the
block's own checks are run on its layout.
