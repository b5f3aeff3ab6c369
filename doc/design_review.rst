.. ---------------------------------------------------------------
.. design_review.rst  Review findings, fixes and their cover
.. ---------------------------------------------------------------

==========================================
TT&R monitor design review
==========================================

1. Scope
========

The plan was reviewed before design work against the requirements alone.
Each finding was worked as a concrete failing case. A second set of cases
came from a later reading of the plan (C1 to C4). The testbench runs named
below are those of the TT&R monitor testbench (``+test=NAME``), and the
layout runs are those of the run table in ``runs/``.

2. Findings
===========

The findings are given in the following table, each with its severity, the
fix that the specification now carries, and the run or check that covers
it.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
R1    input register loaded one cycle after its strobe, so at    serious   the sample pins load every cycle and the enable gates stage 1    ``handoff`` (one strobe in three, then random
      one strobe in three the valid samples were never taken               onward                                                           bursts, random pin data between strobes)
R2    events leaving the gated datapath repeated during strobe   serious   every event is a one-cycle pulse, the flag ANDed with the        ``handoff``: decoded bytes and both logs
      gaps                                                                 enable                                                           against the model
R3    a host read set could straddle a dump and mix two dumps    serious   shadow set with a dump count, held from the count-word read to   ``short_dumps``: every read set against one
                                                                           the last-word read, missed dumps counted                         model dump, and the missed count
R4    a throughput figure taken at the input could not fail      serious   the figure is computed from dumps between two dump-ready events  ``workload`` (FIGURE samples_per_cycle)
R5    power log entries lost their tone alignment at a bank      serious   a power bank holds whole dumps only, drops and releases act on   ``log_overflow`` and ``handoff`` at 3 tones,
      swap or a release                                                    whole dumps, the bank-full state gives the entry count           and with ``short_dumps`` at 4 and 5 tones
                                                                                                                                            (``make bench-tones``)
R6    the fabric learned of a core reset too late and could end  serious   the core reset reaches the fabric through a reset synchronizer   ``core_reset`` (reset swept over an access in
      a read OKAY with cleared data                                        that asserts at once; an incomplete access ends ERROR            flight)
R7    first transfers after a fabric reset were dropped          serious   ``fab_rst_n`` is released synchronously and used directly        ``fab_reset`` (write and read in the first
                                                                                                                                            cycle after the reset ends)
R8    SRAM input hold of up to 1.4 ns at the slow corner         serious   SRAM clock pins are clocked about 1 ns early, hold repair does   sign-off slack, hold in both modes at both
                                                                           the rest                                                         corners
R9    the cell limit is looser than the estimate                 none      31,000 cells is an estimate, the limit is a ceiling;             first synthesis in ``runs/``
                                                                           ``TONE_COUNT`` brings the count nearest to it
R10   the insertion delay is not in the limits                   none      the project's script measures every sink, SRAM clock pins        ``scripts/insertion_delay.tcl`` in
                                                                           included, and fails above 2.7 ns                                 ``make signoff``
R11   saturating NCO phases would stop a carrier NCO             minor     phases wrap modulo 2^32                                          ``handoff`` (carrier and tone phases wrap)
R12   lockup latch phase and fabric chain ends                   minor     latch transparent while ``fab_clk`` is low, no segment ends on   scan shift simulation and the crossings check
                                                                           a synchronizer's first stage
R13   the single clock-gate size cannot drive eight flops        minor     each gate drives a buffer                                        clock slew check and insertion-delay script
R14   IR drop fed over every TopMetal1 pin hides the drop        minor     power sources only at the chip's expected TopMetal2 crossings    sign-off ir with stated sources
R15   SRAM read margin taken from the wrong macro                minor     stated from the two-port figure, 5.34 ns                         sign-off slack on the survivor read path
R16   traceback read meeting the survivor write                  minor     traceback starts only from completed steps                       assertion in ``ttr_survivor_ram``, every run
R17   hand-off run could exceed 50,000 cycles                    minor     the run has its own watchdog                                     ``handoff``
C1    nothing finds which soft symbol starts a code pair, so     serious   window test on the metric growth slips the pairing by one        ``slip`` (stream starting on the second symbol
      about half of acquisitions decode garbage                            symbol                                                           of a pair, and a symbol lost in mid-stream),
                                                                                                                                            ``sync_margin`` (paired from the first symbol,
                                                                                                                                            no slip)
C2    a fabric reset during a bridge write can corrupt a core    serious   the fabric reset clears only the request; held address, data     ``fab_reset`` (reset swept over a write; the
      register                                                             and write flag have no reset                                     write takes effect once the core has sampled
                                                                                                                                            its request)
C3    a core reset can change logic that the AHB slave samples   serious   the fabric copy of the core reset passes two more flops and is   ``core_reset`` (offset sweep over a read)
                                                                           used as a synchronous level, responses wait for it
C4    a fabric reset during a dump read leaves the set held and  serious   the hold is released while the core sees the fabric in reset     ``short_dumps`` (fabric reset between the
      dumps stop                                                                                                                            count word and the last word)
====  =========================================================  ========  ===============================================================  ==============================================

The fixes of C1, C2 and C4 are each undone in turn by a fault of the
sign-off configuration, and the bench fails on each (``slip`` for C1,
``fab_reset`` for C2 and C4).

3. Review of the implementation
===============================

The signed-off block of run 10 was reviewed once more by reading its RTL,
constraints, flow scripts, run records and layout picture, with no flow
run. Its findings are given in the following table with their fixes and
the runs that cover them.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
I1    the outline was derived again from every netlist, so a     serious   die and core fixed in the flow settings at the frozen            placed-layout check (die and core as frozen,
      netlist change moved the die that the chip plans around              netlist's 1,892.64 x 1,262.52 um core; the locked limits hold    starting utilization), sign-off goal
                                                                           the die area to 2,465,000 um2                                    ``die_area_um2``, runs 11 and 12
I2    only six datapath units were gated; the decoder, register  serious   every group of eight or more flops that shares an enable has a   clock gating report of the routed layout,
      file, loggers, stream and host interface ran on the free             gate (110 gates, 5,223 of 5,410 flops), the decoder results on   sign-off power (35.0 to 17.5 mW), insertion
      clock, and 128 decoder result flops loaded every cycle               the step enable                                                  and hold at both corners, runs 11 and 12
I3    the run records gave slacks without paths, and the         minor     worst setup and hold paths, the ten worst endpoints by unit      ``make worst-paths`` and ``make overflow-map``
      overflowed global-route edges were not located                       and the overflow places are reported by own scripts in every     in ``make signoff``, record of run 12
                                                                           sign-off run
I4    the block had to return to SIGNOFF PASS after I1 and I2,   serious   clean rebuild with the locked limits beside the checkout         run 12
      with the lock compared
I5    the delivered SDC sourced the sign-off command's helper    serious   each mode and corner gets an SDC with every value resolved,      ``make views``, Liberty views against the
      by a path of this machine                                            written from the routed database                                 routed layout (``make view-timing``)
====  =========================================================  ========  ===============================================================  ==============================================

The gated netlist holds 628,544 um2 of cells, so its starting utilization
in the core frozen at I1 was 50.0%, two points under 52%. Release 1.1
derives the outline again from that netlist (section 4).

4. Review of the outline at the moved RTL freeze
================================================

The RTL freeze moved with the clock gates, so the outline was derived
again from the gated netlist: a core of 3,867 sites by 328 rows
(1,856.16 x 1,239.84 um, 51.9%) and a die of 2,373,740 um2. The plan was
reviewed against the requirements for this outline, working it through
the macro, pin, grid and record budgets. The derivation, the macro
guards, the pin regions and the placed density were found to hold. The
findings are given in the following table.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
R18   the recorded figures hold the old core and die areas, and  serious   the new layout is built, its figures are recorded by the         runs 14 and 16 (recorded), runs
      the new ones are 3.7% and 3.6% smaller, beyond the record            sign-off command and committed with the feed points, and only    15 and 17 (clean ``make signoff``,
      check's 2%, so the first clean sign-off would fail                   then the clean ``make signoff`` is taken                         SIGNOFF PASS)
R19   at the TopMetal1 pitch of 75.6 um the new core holds 24    minor     the grid script centres a whole number of strap pairs in the     sign-off grid and ir, placed-layout check,
      VDD straps and 25 VSS straps, and the committed feed                 core by query (24 on TopMetal1, 20 on Metal5), and the feed      runs 14 to 17
      points lie outside the new die                                       points are written again from the routed layout
R20   the grid's sizing comment took the 17.45 mW workload       minor     the grid is sized for the streaming window of the integration    none needed, no figure changes
      average as its load, 2.45 times under the streaming                  notes (43.2 mW, 36.0 mA per rail in release 1.1), and the
      window                                                               average is named as such
====  =========================================================  ========  ===============================================================  ==============================================

In the new core the advance of R8 (1.0 ns) made the tree builder pad the
free ``core_clk`` trunk, so release 1.1 asks for 0.8 ns (run 16). The
SRAM input hold is then covered by the advance and by hold repair, and
hold stayed positive in both modes at both corners (+0.084 ns worst at a
survivor SRAM's data input, run 17).

5. Review of release 1.0
========================

What landed for release 1.0 was reviewed by reading it, with no flow
run. Its findings are given in the following table with their fixes and
the runs that cover them.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
I6    shift hold at the scan inputs (+0.036 ns at the fast       minor     the layout's constraints give the scan inputs the shift-mode     ``make worst-paths`` (worst path from
      corner, ``scan_in[5]`` into ``u_dlog0.read_data[53]``)               minimum input delay of 0.0 ns against ``core_clk`` in place of   ``scan_in*``): +0.036 ns on run 13's layout,
      rested on where placement left the input buffer, because             the hold waiver, so the flow repairs hold into every chain head  +0.111 ns in runs 14 and 15, +0.108 ns in
      the layout's constraints waived hold from the scan pins              with its 0.1 ns margin at both corners                           runs 16 and 17
I7    the four-state hand-off run ends 31 cycles later and with  minor     traced: the two simulators draw different ``$urandom``           ``make handoff-trace`` on the release 1.1
      4 more checks than the two-state runs, and the cause was             sequences, so ``dec_ready`` first differs at core cycle 2,959;   netlist view; the bench fault is listed in
      not traced                                                           with one simulator's pin stimulus replayed in the other, the     ``signoff/pending`` (``bench_seed``)
                                                                           block's outputs were equal at every edge, on the RTL and the
                                                                           routed netlist; ``+seed`` does not reach the bench's driver
                                                                           processes in the four-state simulator, a bench fault, listed
I8    the README gave 470 of 18,018 compare points left to       minor     the count is given as a figure of its run that varies with the   README, runs 14 to 17
      random cycles as a fixed figure, but that proof is                   machine, and the full proof of the routed netlist by the
      bounded in time, and another machine left 666                        equivalence checker is named as the proof that does not
I9    committed sign-off excerpts name folders of the build      minor     records and excerpts of release 1.1 and later give paths         excerpts of runs 15 and 17
      machine                                                              relative to the checkout
====  =========================================================  ========  ===============================================================  ==============================================

6. Review of the release 1.2 plan
=================================

The plan for release 1.2 was reviewed by reading the requirements, the
plan, the release 1.1 RTL, the bench notes and the sign-off
configuration, with no run. The first form of the plan cleared the
slave's core-ready flops at once in test mode, and it was corrected for
each finding. The findings are given in the following table with their
fixes and the runs that cover them.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
R21   test mode: a core reset pulse between two fab_clk edges    serious   the slave's first core-ready flop takes the fabric               bench core_reset, offset sweep in test mode:
      clears the bridge request, acknowledge synchronizer and              synchronizer's second stage, which the pin clears at once in     fails on release 1.1, passes on 1.2's RTL and
      capture, which the slave's core-ready flops never see; a             both modes and which releases two edges later, and the bridge    routed netlist (runs 18 and 20)
      read in the wait hangs with HREADYOUT low, and in the                starts no request while that stage is low (one gate);
      first settling cycle ends OKAY with HRDATA 0; clearing               functional mode is unchanged
      the core-ready flops at once instead gives two edges
      where the settle count needs four
R22   both modes: the slave's state register takes bridge_idle   serious   the states are recoded so that REQUEST (011) and WAIT (010)      make reset-structure on the ECO's netlists
      and bridge_done in the same cycle from flops that the                differ in bit 0 and WAIT and SETTLE (110) in bit 2, and          (fails on release 1.1's), make
      fabric copy of the core reset clears at once; a clear                HREADYOUT and HRESP are decoded from synchronous inputs only;    eco-equivalence-function, bench core_reset in
      inside the setup window of the edge that moves WAIT (011)            the cycle behaviour is unchanged (section 6.1)                   functional mode
      to SETTLE (100) lets the three bits resolve apart, and
      HREADYOUT and HRESP shared the decode
R23   an equivalence with test_mode held at 0 cannot see the     serious   the ECO's comparisons hold only scan_en at 0 and name the        the ECO's equiv and rtl checks, make
      test-mode fix, and a design that still named rtl/ would              patched copy                                                     eco-equivalence-routed, which fails on release
      be compared with release 1.1                                                                                                          1.1's routed netlist
R24   spare scan flops fail the project's scan-chain,            serious   the three scripts name the spare_* cells as an exception with    the three scripts on the ECO layout, each
      placed-layout and clock-gating checks                                their reason and report them apart                               still failing on a real unchained or unclocked
                                                                                                                                            flop
R25   a bound on rerouted nets set from the touched nets alone   serious   the bound comes from a measured ECO run, and insertion delay     the ECO's goals, make insertion-delay on the
      cannot pass, because the router also moves neighbouring              and port-register skew are measured again on the ECO layout      ECO layout (run 19)
      wires and clock trunks
R26   a [frozen] exception that matches nothing fails, and       minor     the exceptions follow the chosen fix: displaced fillers and the  the frozen check (runs 19 and 20)
      displaced fillers need a pattern and a count                         cells of the old cone
R27   the test-mode rule of a 20 ns core reset pulse in the      minor     the rule is restated from the fix: no minimum width, the fabric  the offset sweep
      integration notes would stand after the fix                          side sees the core out of reset at the fourth fab_clk edge
R28   the plan's scan section stated one rule twice              minor     fixed in the plan                                                none needed
====  =========================================================  ========  ===============================================================  ==============================================

6.1 Core reset decisions in the AHB slave
-----------------------------------------

The fabric copy of the core reset clears the bridge request, the
acknowledge synchronizer and the read-data capture at once, so
``bridge_idle``, ``bridge_done``, the read data and the error flag can
change at any point of a ``fab_clk`` cycle. A flop that samples one of
them, and that the same reset does not clear, can take either value or
go metastable when the change falls inside its setup window. Release 1.2
handles each such flop as follows.

- State register. ADDRESS and REQUEST go to REQUEST (011) or WAIT (010)
  on ``bridge_idle``, and WAIT goes to WAIT or SETTLE (110) on
  ``bridge_done``. Each pair differs in one bit, and every other bit of
  the next state follows from synchronous inputs alone, so a flop that
  resolves late still leaves one of the two legal states. Both outcomes
  are allowed by the specification, section 5.1: the reset that moved
  the input also reaches ``core_ready`` two edges later, and the access
  then ends with ERROR from either state. All other transitions depend
  on the state, ``core_ready``, the settle count, the response error and
  the bus inputs, which are synchronous to ``fab_clk``.
- ``HREADYOUT`` and ``HRESP``. Their next values are decoded from the
  state, ``core_ready``, the settle count, the response error and the
  transfer flag, and never from the bridge inputs.
- ``HRDATA`` and the response error. They load once, at the first
  settling edge. A reset that clears the capture inside that edge's
  setup window has also cleared the synchronizer's second stage, which
  reaches ``core_ready`` no later than the third settling edge, so the
  settle check answers ERROR whatever these flops took. They have three
  ``fab_clk`` cycles to resolve before the response, and AHB-Lite reads
  ``HRDATA`` only while ``HREADY`` is high.
- The slave's first core-ready flop and the core's request synchronizer
  are synchronizer first stages.

The bridge request itself is cleared by the same reset, so its own
inputs need no argument. ``make reset-structure`` lists every flop
whose data input depends on a signal that the fabric copy of the core
reset clears and that the same reset does not clear, and fails unless
each is a synchronizer's first stage or is one of the flops above. A
flop whose cone passes such a signal only in structure is not counted
when a three-valued simulation of the cone, with the signal unknown,
gives a known value for every value of its other inputs. The enable of
``u_bridge.u_address_gate`` is such a case, because synthesis shares it
with the state decode. On release 1.2's synthesized netlist the check
passes with 2 synchronizer stages, 35 listed flops (``HRDATA``, the
response error, state bits 0 and 2) and that one gate. On release 1.1's
it fails on state bit 1, ``HREADYOUT`` and ``HRESP``.

The one-bit argument itself is proved by ``make reset-decisions``. It
turns the patched slave's flops into inputs and outputs, sets two copies
side by side with equal flop outputs and inputs but free bridge inputs
each, and proves with the SAT solver of the open synthesis suite that
from every legal state the two next states differ in at most one bit,
both are legal, and the next ``HREADYOUT`` and ``HRESP`` are equal. The
proof succeeds on release 1.2's slave. On release 1.1's it fails, and
the counterexample is WAIT (011) with ``bridge_done`` 1 against 0, which
gives SETTLE (100) against WAIT, three bits apart.

7. Review of the release 1.3 plan
=================================

The plan for release 1.3, power recovery in a new layout of release 1.2's
function, was reviewed by reading the requirements and the whole plan,
with no run. The plan was corrected for each finding except where the
table says otherwise.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
R29   with the ECO level retired nothing holds the outline and   serious   the outline, macro places and grid are kept, every signal pin    the rebuilt check in the release run (run 23),
      pins: the pin placer sets places from the cells, so a new            takes release 1.2's layer and rectangle from                     make check-placed in CI, which fails on a pin
      placement moves and reorders pins, and a new outline                 flow/pin_shapes.tcl and the pin placer places none; release      moved by one track
      moves everything the chip connects to                                1.2's abstract LEF is committed as the chip's view and
                                                                           compared with release 1.3's by the rebuilt check
R30   the power figure must be measured alike before and after   minor     rejected in part: the sign-off command's power check does run    the before-and-after table of run 23, with
                                                                           the workload on the final netlist; the bench is locked, the      workload_ns equal to run 20's
                                                                           goal is on its power_mw, and the split by unit is summed from
                                                                           its per-instance figures to power_mw
R31   the SRAM clock lead is on eight pins, not six, and the     serious   all eight pins (port A and B of each survivor SRAM) leave the    sign-off hold at both corners in both modes,
      delay that meets their input hold at the slow corner is              register tree and get a branch of their own from the core_clk    make insertion-delay with each pin's lead
      not slack to recover                                                 pin, with one lead for all; hold repair keeps the delay the      (runs 22 and 23)
                                                                           SRAM inputs need
R32   an equivalence with test_mode held, or a new enable from   minor     make power-equivalence compares rtl/ with release 1.2's RTL      make power-equivalence and its fault, make
      a signal that the core reset clears at once, could undo              with only scan_en held; no new enable comes from the fabric      reset-structure on release 1.3's netlists,
      release 1.2's fix unseen                                             half; make reset-structure runs on release 1.3's netlists        bench core_reset on the routed netlist
R33   logic that only saves power can make mutants equivalent    minor     where a gate is added the hold multiplexer goes, so its enable   the mutant check on release 1.3's RTL with the
                                                                           is functional; a mutant that a gate makes equivalent is listed   locked bench (section 7.1)
                                                                           with its reason
====  =========================================================  ========  ===============================================================  ==============================================

7.1 Registers that the power changes touch
------------------------------------------

Most new clock gates replace a hold multiplexer, and ``make
power-equivalence`` proves those registers equal to release 1.2's with
only ``scan_en`` held. Three changes move a load or add a register: the
carrier loop's shifted sum now loads once per loop period, and the
tone-aid product and the symbol increment load only after an operand
moved, flagged by ``operand_moved`` and ``increment_due``. The document
"TT&R monitor clock gating changes" gives the argument for each, in both
modes, and names the bench runs that exercise them. The proof compares a
copy in which these three are taken back.

The logger flags and the decoder's pairing and slip flags share a gate
opened by the union of their load conditions, so each keeps its own hold
condition, and a mutant that forces such an enable to 1 changes no
register and would survive. In the mutant check on the form kept, one
drawn mutant of a new gate (the reset term of the traceback's fetch gate
inverted) was proved equivalent for that reason, and the two survivors
are release 1.2's (run 22).

8. Review of the release 1.4 plan
=================================

The plan for release 1.4, the four-tone derivative ``ttr_monitor_t4``
beside the unchanged block, was reviewed by reading the requirements and
the whole plan, with no run. The plan was corrected for each finding
except where the table says otherwise.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
R34   a wrapper's extra hierarchy level would make the block's   serious   the derivative's top is written by make from ttr_monitor.v with  make derivative-check in make ci; the
      named constraints, crossing rows, structural check,                  only its module name, banner and TONE_COUNT changed (make        derivative's placed-layout check and sign-off
      gating exceptions and planted faults match nothing                   derivative-files), so every instance name equals the block's;    crossings with every constraint matched (runs
                                                                           make derivative-check fails on any other difference              27 and 29)
R35   the project's own benches would test the three-tone block  serious   one make rule writes every bench copy under t4/ with only the    make derivative-check and its fault (a copy
      at the derivative's level, and the hand-off run would                instance's module name changed, checked in make ci; every run    with one more line changed); the tone-count
      load the three-tone case                                             at the derivative names its _t4 case and checks the tone count   check in each derivative run, and make info-
                                                                           that the design reports                                          tones-fault
R36   the derivative's bench copy and four-tone cases are        minor     accepted in part: the committed generator writes the locked      make cases-check in make ci and its fault
      outside the lock                                                     case folders again byte for byte, and the four-tone cases come
                                                                           from it with only the tone count changed; the copy is checked
                                                                           as in R35
R37   the channel rule counted layers that cannot carry nets     serious   each survivor SRAM stands 19.20 um from the core edge, sized     the derivative's global route and make
      past an SRAM: 12 um of Metal2 and Metal4 at the adjusted             from Metal2 and Metal4 at the adjusted capacity with half again  overflow-map (runs 26 and 27)
      capacity give 30 tracks for 32 nets                                  for pin access, and a placement blockage keeps cells out
                                                                           (specification, section 12.2)
R38   a four-tone fix of the logger would change the three-tone  serious   the derivative's files stay out of the block's synthesis input;  make log-events: 1 power bank filled in
      block, whose DEF must stay release 1.3's                             make signoff compares the block's final DEF with release 1.3's   workload_t4, entry 255 read in its write cycle
                                                                           md5; no run failed at four tones, so the RTL is unchanged        once in collisions_t4, both runs passing; make
                                                                                                                                            released-def in the release run (run 29)
R39   the outline was held only by a die aspect and a one-point  minor     the placed-layout check holds the die to the core plus the ring  make outline-fault (a ring two sites wider)
      utilization window, so a wider pin ring would pass                   and the utilization between 51.5% and 52.0% at the derivative
R40   an aspect check on the die within one row cannot pass an   minor     the ratio is checked on the core, within one row and one site;   make check-placed at the derivative
      outline derived on the core                                          the outline is derived from the first synthesis, recorded in
                                                                           run 25
====  =========================================================  ========  ===============================================================  ==============================================

9. Review of the release 1.5 plan
=================================

The plan for release 1.5, the 160 MHz speed grade ``ttr_monitor_f160``
beside the two released macros, was reviewed by reading the requirements,
the whole plan, the speed grade's limits, the released project and the
SRAM Liberty files, with no run. The plan was corrected for each finding.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
R41   nine set_max_delay 7.14 of the functional constraints and  serious   make derivative-files writes the speed grade's functional,       make derivative-check in make ci and its fault
      four of the shift constraints would stay at 7.14, failing            shift and layout constraints from the block's with every 7.14    (a copy with the hold uncertainty changed);
      the longest-bound limit of 6.25 ns, and the common sign-             at 6.25 and nothing else; f160/design.json names them for the    the speed grade's early sign-off in make ci
      off modes would time the speed grade with the block's                flow, and each level's sign-off configuration names its own      and its sign-off (runs 32 and 33)
      files                                                                modes
R42   the project's reset and replay benches fix the core clock  serious   both benches read +period_ns (default 7.14) and print it; make   the speed grade's reset, hand-off and replay
      at 7.14 ns, so at the speed grade the reset run keeps the            passes CORE_PERIOD to every own run and the hand-off case and    runs at 6.25 ns, and make info-period-fault
      2.8 clock ratio                                                      fails where the log names another period
R43   a speed-grade parameter would edit the released macros'    serious   no unit needed replacing: the flow closed 6.25 ns with the       make released-def for both released levels in
      sources and add mutants that the block cannot kill                   block's units, so the speed grade's top is the block's with its  the release run (run 33); the speed grade's
                                                                           module name changed and its own files stand in f160/, outside    mutants drawn at its own level
                                                                           the other levels' file lists
R44   the port budgets were stated without the uncertainty       minor     the plan gives 2.85 ns for the sample input and 3.15 ns for the  the sign-off port budgets at the speed grade
                                                                           stream after the 0.2 ns uncertainty, and 2.35 ns for a port      (runs 32 and 33)
                                                                           register 500 ps early
R45   the SRAM advance was to be derived from the fast corner's  minor     the lead is judged per pin against the read and input setup at   make sram-advance and its fault (runs 30, 32
      hold alone, while the slow corner's input hold is larger             the slow corner and the input hold at both corners               and 33)
====  =========================================================  ========  ===============================================================  ==============================================

10. Review of the release 1.6 plan
==================================

The plan for release 1.6, revision 2 of ``ttr_monitor`` as a metal-only
change of release 1.3's routed layout, was reviewed in its first form
against the requirements, the stream FIFO and register file RTL, the ECO
scripts and spare groups, the sign-off configuration, the locked
testbench and the sign-off command's help on frozen layouts and ECOs.
Nothing was run. The review found the new FIFO rule correct at every fill
level, in reset, shift and freeze, and the change within one spare group.
R46 is the behaviour that revision 2 changes, and the other findings
concern the plan, which was corrected for each. The findings are given in
the following table with their fixes and the runs that cover them.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
R46   a decoded byte that arrives in the cycle in which the      moderate  revision 2 of ttr_monitor, a metal-only change of release 1.3's  the directed check of revision 2's
      consumer takes a byte from the full stream FIFO is                   layout: the byte is pushed unless the FIFO is full and no byte   backpressure run (stream full-and-take,
      dropped and counted, although a place frees at that edge             moves out, and dropped only then; ID reads 0x54545202            reached 4 times), which fails on the fault of
                                                                           (specification, sections 3.12 and 14)                            R49 and on revision 1 (runs 35 and 36)
R47   release 1.2's ECO route, an incremental global route and   serious   every other net is held as special wiring with its shapes in a   revision 2's sign-off: frozen with Via3 to
      a detailed route of the changed nets, also moves wires of            scratch copy, the touched nets are routed there on Metal1 to     TopMetal2 in its layers, nets_rerouted exactly
      other nets and cannot keep a layer, so the masks from                Metal3, and their wiring is spliced into the patched DEF, whose  21 (runs 35 and 36)
      Via3 up would change                                                 other lines must equal release 1.3's
R48   the four-state reset bench reads ID against 0x54545201,    serious   revision 2's test patch sets 0x54545202 in the testbench and in  the four-state reset run at revision 2's level
      so the reset run would fail on revision 2                            the reset bench alike                                            (make reset-x, run 36)
R49   a directed check that fails on revision 1 shows nothing    moderate  a fault reverts only the FIFO rule and leaves ID at 0x54545202;  the fault in revision 2's sign-off
      about the FIFO rule, since revision 1 also reads another             the bench must fail on it with the directed check's message      configuration (runs 35 and 36)
      ID, which the bench checks                                           (FAIL stream full-and-take)
R50   a fourth level that synthesizes, places and checks as the  moderate  the ECO level runs lock, design, bench, mutants, coverage and    the time of make ci for four levels in the
      other three do would take make ci past its time                      faults, the structural reset check and the early sign-off on     README (21 min 45 s, run 36)
                                                                           its synthesized netlist, beside the other levels and without
                                                                           placement
R51   release 1.2's ECO script repairs fanout with new buffers   moderate  the metal-only script adds no cell and fails instead: a net      revision 2's sign-off: frozen base_layers,
      and antennas with new diodes, which adds cells and                   that needs a buffer takes its group's spare buffer, an antenna   cells_added 0 (runs 35 and 36)
      changes the base layers                                              takes a jump to a free higher layer or a nearer group
====  =========================================================  ========  ===============================================================  ==============================================

The directed check of R46 brings the FIFO to 16 bytes with ``dec_ready``
held low, finds the arrival cycle of a byte from the overflow interrupt,
raises ``dec_ready`` in that cycle only, and requires that byte in the
stream with no drop counted for it. In its run it reached that case 4
times. On the fault of R49 it fails with "FAIL stream full-and-take: byte
arriving in core cycle N, in which the full FIFO gave a byte, was dropped
and set STREAM_OVERFLOW", with N the cycle of the transfer.

11. Reading of release 1.7 at the ports and in the constraints
==============================================================

Release 1.7 was read against the specification, the interface
specification and the constraint sets, and each finding was worked as a
case at the ports. R52 to R54 lie in units that every macro shares, so
each was repaired in the shared RTL, and each macro was laid out again.
R55 is a promise of the documents that no mode timed. The findings are
given in the following table with their fixes and the runs that cover
them.

====  =========================================================  ========  ===============================================================  ==============================================
Ref   Failing case                                               Severity  Fix or reason for none                                           Cover
====  =========================================================  ========  ===============================================================  ==============================================
R52   with the strobe stopped 14 samples after a loop period,    moderate  the loop filter's rate output is a copy of the rate integrator   ``carrier_state`` (freeze at 1, 10 to 18 and
      CARRIER_STATE_F holds freq(k-1) and CARRIER_STATE_R                  loaded at the frequency edge, so both words change at one edge   40 samples after loop periods 4 and 12); the
      rate(k), and FREEZE keeps the mix                                    (specification, section 4)                                       fault ``carrier_state_pair`` fails it
R53   in test mode a fabric reset of one core cycle between the  serious   the hold takes the fabric reset through a two-flop synchronizer  ``test_mode_fab_reset`` (three reset phases,
      request's sampling and the count-word read leaves the set            of the stretched level of the core's fabric reset synchronizer,  test and functional mode); the fault
      held, so no later dump sets DUMP_READY                               which stays low until every cut access is performed              ``hold_fabric_reset_clear`` fails it
R54   the core copy of the fabric reset clears the hold at any   serious   the hold is cleared synchronously (R53), so the fabric reset     ``make reset-structure`` on the core copy of
      phase of ``core_clk``, and the hold opens the copy gate              reaches the copy, missed and status gates only through           the fabric reset, which fails on release 1.7's
      of 256 shadow flops that this reset does not clear                   ``core_clk`` flops; the crossing's reason now says so            netlist on the hold's four samplers
R55   recovery and removal from the reset pins through the       moderate  a mode ``test`` (``test_mode`` 1, ``scan_en`` 0, functional      sign-off slack in mode ``test`` at every level;
      bypass of the reset synchronizers are timed in no mode,              clocks) gives each reset pin a budget against both clocks; the   the layout repairs those paths with
      although the documents promise cycle-exact test mode                 layout frees ``test_mode`` and bounds those paths; the fall of   ``test_mode`` free; ``make scan-enable-window``
                                                                           ``scan_en`` gets a window from the routed layout
====  =========================================================  ========  ===============================================================  ==============================================

In release 1.7, R53 was seen at the ports: after the cut read,
``DUMP_COUNT`` read 0x000d0005 (dump 5, 13 missed) where dump 16 with 2
missed was due, and ``DUMP_READY`` stayed clear. In functional mode the
same sequence passed, because the core sees the fabric in reset until two
``core_clk`` edges after the first ``fab_clk`` edge after the release,
which covers the access.
