.. ---------------------------------------------------------------
.. flow.rst  Build flow and make targets of the macros
.. ---------------------------------------------------------------

==========================================
TT&R monitor build flow and make targets
==========================================

1. Levels
=========

The TT&R monitor macros are built from RTL to GDS, checked and packaged
by make from the project's root. Every target works on one level, the
block ``ttr_monitor`` by default. ``LEVEL=ttr_monitor_t4`` builds and
checks the derivative, ``LEVEL=ttr_monitor_f160`` the speed grade and
``LEVEL=ttr_monitor_eco`` revision 2, each in build folders of its own.
The levels and their folders are given in the following table.

====================  =======================  ====================  =================  ==================  ======================
Level                 Macro                    Layout                CI                 Simulation          Hand-off
====================  =======================  ====================  =================  ==================  ======================
``ttr_monitor``       the block (default)      ``build/flow``        ``build/ci``       ``build/sim``       ``build/handoff``
``ttr_monitor_t4``    four-tone derivative     ``build/flow_t4``     ``build/ci_t4``    ``build/sim_t4``    ``build/handoff_t4``
``ttr_monitor_f160``  160 MHz speed grade      ``build/flow_f160``   ``build/ci_f160``  ``build/sim_f160``  ``build/handoff_f160``
``ttr_monitor_eco``   revision 2 of the block  ``build/flow_eco``    ``build/ci_eco``   ``build/sim_eco``   ``build/handoff_eco``
====================  =======================  ====================  =================  ==================  ======================

At ``LEVEL=ttr_monitor_eco``, ``make final`` applies the patches of
``eco/`` to a copy and runs the block's flow on it, as described in "ECO
scripts". The layout's constraints are the functional ones with
``scan_en`` and ``test_mode`` left free and the additions of
``constraints/ttr_monitor.layout.sdc``, so that the shift paths and the
test mode's reset paths are repaired too.

2. Make targets
===============

The make targets of the flow beyond its stages are given in the following
table. The folders named are the block's, and the other levels write into
their own folders of section 1.

=================================  ==========================================================  ==============================
Target                             What it does                                                Writes to
=================================  ==========================================================  ==============================
``make ci``                        the test command, section 3                                 ``build/ci``, ``build/flow``
``make signoff``                   rebuilds and signs off the four macros, section 4           ``build/signoff``,
                                                                                               ``build/flow``
``make views``                     writes GDS, LEF, slow and fast Liberty, netlist, SPEF and,  ``build/flow/views``
                                   for each mode (``func``, ``shift``, ``test``) and
                                   corner, an SDC with every value resolved, and the
                                   footprint that the sign-off compares
                                   with ``views/ttr_monitor.lef``
``make handoff``                   collects the package for the chip's top-level owner,        ``build/handoff``
                                   section 5
``make power-equivalence``         compares the RTL with release 1.2's (from git) with only    ``build/equivalence_power``
                                   ``scan_en`` held
``make power-equivalence-fault``   shows that comparison failing on a planted change           ``build/equivalence_power``
``make handoff-trace``             runs the hand-off case in the four-state simulator and in   ``build/sim/trace``
                                   Verilator, replays each one's pin record into the other on
                                   the RTL and the netlist view, and passes only when the
                                   block's outputs are equal
``make handoff-trace-fault``       shows that comparison failing on a planted bug              ``build/sim/trace``
``make endpoint-classes``          sorts a stage's setup endpoints under a slack               ``build/ci``
                                   (``ENDPOINT_BELOW``, ``ENDPOINT_STAGE``) by unit, start,
                                   logic depth and clock skew, for the records of closure
                                   work
``make power-analysis``            splits the power of one sign-off run, section 6             ``build/power``
=================================  ==========================================================  ==============================

``make power-equivalence`` holds for the RTL of releases 1.3 to 1.7. The
repairs of design review R52 to R54 in release 1.8 change the function of
the loop filter and the shadow hold, which the comparison does not allow
for, so it was not run at release 1.8 and is made at commit f89c31f.
Neither ``make ci`` nor ``make signoff`` runs it.

3. Continuous integration
=========================

``make ci`` is the test command. It checks the derived copies and the
cases once, and then runs the checks of each level. The steps are given
in the following table, in the order in which they run.

================  ==========================  ========================================================================
Step              Levels                      Check
================  ==========================  ========================================================================
copies            derivative, speed grade     the copies of the top, benches and constraints differ from their sources
                                              only in the lines named (module names, and each 7.14 ns value at 6.25 ns
                                              in the speed grade's constraints)
cases             once                        the model's self-test at three and four tones, and every case folder
                                              written again with the generator and compared byte for byte
source checks     every level                 the sign-off command's lock, design, bench, mutants and coverage, at the
                                              block with the planted faults that undo seven review fixes, at revision 2
                                              on the patched copy with the fault that reverts the FIFO rule
flow              every level                 the flow through placement, at revision 2 synthesis of the patched copy
reset             every level                 the structural check of the samplers of the core reset's fabric copy and
                                              of the fabric reset's core copy on the netlist, and except at revision 2
                                              the slave's decision proof
layout            block, derivative, speed    the project's own layout checks, at the block the pins at release 1.2's
                  grade                       places, at the derivative and the speed grade the derived outline and
                                              its wider-ring fault
equivalence       block, derivative, speed    the placed netlist against the RTL
                  grade
early sign-off    every level                 the constraints on the placed layout, at revision 2 on the synthesized
                                              netlist
================  ==========================  ========================================================================

At the speed grade the bench, mutants and coverage run with the core
clock at 6.25 ns. Revision 2's level runs beside the other levels with
its source checks and the early sign-off of its synthesized netlist,
because its flow settings are the block's, which the block's level
places. Revision 2's layout and own layout checks run only in ``make
signoff``.

4. Sign-off
===========

``make signoff`` rebuilds the four macros from a clean checkout to GDS
with their views, pictures and IR feed points, runs the sign-off command
on each in the modes ``func``, ``shift`` and ``test``, and runs the
project's own checks at each level. The levels are independent and run
``SIGNOFF_JOBS`` at a time (2 by default), each with ``SIGNOFF_THREADS``
flow threads (4) and its output in ``build/signoff_logs/LEVEL.log``, and
the summary lists each level's verdict. A level named in
``RELEASED_LEVELS`` must also rebuild its released final DEF exactly
(``make released-def``). The own checks are given in the following
table.

============================  ============================================================  ========================
Target                        Check                                                         Levels
============================  ============================================================  ========================
``make insertion-delay``      insertion delay with each SRAM pin's lead                     every level
``make equivalence-routed``   equivalence of the routed netlist with the RTL                every level
``make reset-structure``      structural check of both cross-domain reset copies on the     every level
                              synthesized and routed netlists
``make reset-decisions``      decision proof                                                every level
``make check-placed``         placed-layout targets                                         every level
``make scan-shift``           scan shift                                                    every level
``make reset-x``              four-state reset                                              every level
``make view-timing``          Liberty views against the routed layout                       every level
``make check-abstract``       abstract LEF                                                  every level
``make worst-paths``          worst paths                                                   every level
``make scan-enable-window``   lead of ``scan_en``'s fall before a capture and its delay     every level
                              after the last shift edge
``make overflow-map``         places of the global-route overflow                           every level
``make clock-gating``         clock gating report, which fails on a free register that has  every level
                              no reason to stay free
``make bench-tones``          testbench at 4 and 5 tones                                    block
``make derivative-check``     copies                                                        derivative, speed grade
``make cases-check``          four-tone cases                                               derivative
``make log-events``           power-log events                                              derivative
``make sram-advance``         each SRAM clock pin's lead against its slacks                 speed grade
============================  ============================================================  ========================

Each own check is shown rejecting its bad input.

5. Hand-off package
===================

``make handoff`` builds the level's views and collects the package for
the chip's top-level owner in the level's hand-off folder of section 1
(``build/handoff`` for the block). The package holds the items of the
following table.

========================  ========================================================================
Item                      Content
========================  ========================================================================
views                     the views of ``make views``, and the places of the spare cells
simulation                the testbench's hand-off run on the netlist view, with its log, cycle
                          and check counts, case files and how to run it again
sign-off                  the record and sign-off excerpt of the signing run
documents                 the documents in ``doc/``
manifest                  ``MANIFEST.sha256`` with the checksum of each file
========================  ========================================================================

The packages of releases 1.1 to 1.5 are built from their commits. The
integration notes describe the views and how their constraints count
port delays.

6. Power analysis
=================

``make power-analysis`` splits the power of one sign-off run by class,
unit, clock-tree level and clock gate, and bounds how often each gated
register loads a new value. It reads the run's folder given in
``POWER_SIGNOFF_DIR`` (the block's by default) and writes a report and two
CSV tables into ``build/power``. ``make power-analysis-loads`` adds the
loads counted in the testbench's workload run, and
``make power-analysis-fault`` shows the script rejecting a cut power table
and a missing activity file.
