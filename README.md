# ttr_monitor

`ttr_monitor` is the tracking, telemetry and ranging monitor of a satellite
ground-station receiver, built as a flat hard macro in IHP SG13G2 at 140 MHz.
It removes the residual carrier from the down-converter's samples, tracks the
beacon with a third-order PLL, correlates three ranging tones, demodulates the
telemetry subcarrier and decodes the CCSDS K=7 rate-1/2 code, with six SRAMs
for the survivor memory and the Doppler and power logs. The host reads it over
a 32-bit AHB-Lite slave on a 50 MHz fabric clock. `ttr_monitor_t4` is the same
design with four ranging tones, and `ttr_monitor_f160` the same design with the
core clock at 160 MHz; each is a hard macro of its own with the block's ports
and its own outline. Release 1.6 replaces `ttr_monitor` by its revision 2, a
metal-only change of release 1.3's layout built as the level
`ttr_monitor_eco`. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![Layout of ttr_monitor, revision 2](runs/ttr_monitor_eco_layout.png)

The layout of `ttr_monitor` revision 2, release 1.6 (runs 34 to 36): release
1.3's layout with 9 spare cells joined and 21 nets routed again on Metal1 to
Metal3. The red squares mark the two spare groups used (57 beside the
register file's read decode, 102 beside the stream FIFO), the yellow ones
the 115 left. Release 1.3's picture is `runs/ttr_monitor_layout.png`.

![Layout of ttr_monitor_t4](runs/ttr_monitor_t4_layout.png)

The layout of `ttr_monitor_t4`, release 1.4 (runs 27, 29 and 33), with its 117
spare-cell groups and the free channels east of the two survivor SRAMs.

![Layout of ttr_monitor_f160](runs/ttr_monitor_f160_layout.png)

The layout of `ttr_monitor_f160`, release 1.5 (runs 32 and 33), with its 117
spare-cell groups; the vertical stripes are the columns under the TopMetal1
straps, where the cell density is held to 40%.

## Status

**Release 1.6: `make signoff` from a clean checkout of commit 1c4319a,
with the locked limits beside it, gave SIGNOFF PASS on `ttr_monitor`,
`ttr_monitor_eco`, `ttr_monitor_t4` and `ttr_monitor_f160`** (run 36),
with `lock` passing at every level and `frozen` holding revision 2 to
release 1.3's base layers, every own check passing at each level, and
the final DEFs of the block, the derivative and the speed grade equal to
releases 1.3, 1.4 and 1.5 (md5 8f7dc30b, 45fc4551, cdf5a1e7).
The release bars of the sign-off command (`--release`) on the same build
also gave SIGNOFF PASS on all four, and `make handoff` at each level
gave one package for each macro (32 files, 33 at revision 2 with its
spare summary), whose manifests check;
the hand-off case passed on revision 2's netlist view in 35,847 cycles
with 2,048 checks (run 36's record).

Revision 2 (`ID` 0x54545202) stores a decoded byte that arrives in the
cycle in which the consumer takes a byte from the full stream FIFO, which
revision 1 dropped and counted (design review R46). It was made as a
metal-only change of release 1.3's routed layout: 9 spare cells of
groups 57 and 102 joined, no cell added, removed, moved or resized, and
the 21 touched nets routed again on Metal1 to Metal3 with every other
wire held, so the masks of Metal1, Via1, Metal2, Via2 and Metal3 change
and every other layer is release 1.3's (run 34). The footprint and pins
are release 1.2's abstract view, which the chip keeps. The directed check
of the ECO's testbench copy reached the case 4 times, passes on revision
2 and fails on a copy with only the FIFO rule reverted. Revision 2's
figures come from run 35 (commit 50f9c4c), which recorded them, and run
36 met them again. The derivative and the speed grade stay revision 1
with the documented drop.

Release 1.5 (run 33, commit 5042626) gave SIGNOFF PASS on `ttr_monitor`,
`ttr_monitor_t4` and `ttr_monitor_f160`, with `lock`,
`rebuilt` and `record` passing at every level, every own check passed at
each, the block's final DEF equal to release 1.3's (md5 8f7dc30b) and the
derivative's equal to release 1.4's (md5 45fc4551). The release bars of
the sign-off command (`--release`) on the same build also gave SIGNOFF
PASS on all three. `make handoff` at each level on the same build gave
one package of 32 files for each macro, whose manifests check (run 33's
record).

Release 1.5 adds the 160 MHz speed grade. Its top is written by make from
the block's with only the module name changed, and its functional, shift
and layout constraints from the block's with every 7.14 ns value at
6.25 ns. Synthesis at 6.25 ns met the period with the block's RTL, which
timed at 6.25 ns as synthesized for 7.14 ns fails 224 endpoints by up to
0.694 ns (run 30), so no unit is replaced and the RTL is unchanged. Its
outline is derived from its own gated netlist (specification, section
13), its floorplan is the derivative's with a placement density of 0.58
and the cell density under each TopMetal1 strap held to 40%, which ends
the global route without overflow (run 31), and each SRAM clock pin's
lead is judged against its read and input setup and input hold
(`make sram-advance`). The testbench and the own benches run with the
core clock at 6.25 ns. The speed grade's figures come from run 32
(commit 40ac4e7), which recorded them, and run 33 (commit 5042626) met
them again on the same final DEF. Run 32's record compares them with the
block's at 140 MHz.

`ttr_monitor_t4` is release 1.4 (commit 390aaea, run 29), unchanged,
with four tones (runs 27, 29 and 33). A new clone of 390aaea built both
release 1.4 DEFs again byte for byte in this release with `make final`;
its `lock` check was not run against release 1.5's lock, whose derivative
limits gained the die goal and which that commit's copy therefore does
not match.

`ttr_monitor` is release 1.3, a new implementation of release 1.2's
function for lower power and a drop-in for release 1.2: the outline, every
pin's layer and rectangle, the macro places, the power grid and the feed
points are release 1.2's, and release 1.2's abstract view
(`views/ttr_monitor.lef`) is rebuilt unchanged. Power on the testbench's
workload is 15.53 mW against 17.95 mW in release 1.2 (goal at most
16.1 mW), from four changes measured in run 22. Release 1.3 is commit
c26e6d6 (run 24), release 1.2 commit c46e356 (run 20), release 1.1 commit
4ce6f8c (run 17) and release 1.0 commit 48ee621 (run 13). A sign-off of
those commits now meets a lock that holds release 1.2's bench, so their
`lock` check fails there; they were signed off by the runs named. The
table of runs and their records are in [runs/README.rst](runs/README.rst),
and the release notes in [doc/release_notes.rst](doc/release_notes.rst).

Revision 2's targets against its measured results are given below. Every
target of the specification holds as at release 1.3.

| Target | Specification | Measured, revision 2 | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 7.14 ns, 0.2 ns uncertainty | +0.370 ns worst (func); shift +5.698 ns; changed paths +0.559 ns worst, against +1.079 ns before | sign-off slack, run 35; `make eco-paths`, run 35 |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.084 ns worst (fast); changed paths +0.254 ns worst, against +0.216 ns before | sign-off slack and `make eco-paths`, run 35 |
| Insertion delay, every sink | at most 2.7 ns | core 1.83 ns slow, fabric 1.14 ns slow; SRAM clock pins 0.70 to 0.83 ns | `make insertion-delay`, run 35 |
| Metal-only change | base layers and every layer not needed unchanged | 0 cells added, removed, resized or moved; 21 nets rerouted, all touched; masks changed Metal1, Via1, Metal2, Via2, Metal3 | sign-off frozen and goals, run 35; `make eco-masks`, run 34 |
| Equivalence | routed netlist equal to the changed RTL | 5,412 registers proved against the patched copy's netlist; own proof against the patched RTL | sign-off equiv, `make equivalence-routed`, run 35 |
| Power | no target at revision 2 (16.1 mW goal of release 1.3) | 15.535 mW on the workload | sign-off power, run 35 |
| Static IR drop | 3% per rail | 0.090% (1.08 mV) | sign-off ir, run 35 |
| Outline, pins, layers, scan, gating, throughput | as release 1.3 | release 1.2's footprint rebuilt; 8 chains of 677 / 676 flops, flush; 1.0000 sample per cycle | sign-off rebuilt, `make scan-shift`, bench, run 35 |
| Hand-off simulation | at most 50,000 cycles, bit exact | 35,847 cycles, 2,048 checks, pass, on revision 2's netlist view | `make handoff LEVEL=ttr_monitor_eco`, run 36 |
| DRC and LVS | clean | 0 markers, LVS pass | sign-off, run 35 |

The block's targets against its measured results are given below, from
run 24 (commit c26e6d6), whose layout runs 23, 29, 33 and 36 share. They
are release 1.3's, which revision 2 replaces in the chip.

| Target | Specification | Measured, release 1.3 | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 7.14 ns, 0.2 ns uncertainty | +0.370 ns worst (func); shift +5.698 ns | sign-off slack, run 24 |
| Fabric clock | 20 ns, 0.5 ns uncertainty | met, within the worst slack above | sign-off slack, run 24 |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.084 ns worst (func and shift, fast); +0.306 ns slow; scan inputs +0.101 ns | sign-off slack and `make worst-paths`, run 24 |
| Insertion delay, every sink | at most 2.7 ns | core 1.83 ns slow, 0.79 ns fast; fabric 1.14 ns slow; SRAM clock pins 0.70 to 0.83 ns slow, 0.89 to 1.02 ns ahead of the mean register | `make insertion-delay`, run 24 |
| Clock gating | throughout | 131 gates, 5,333 of 5,412 flops gated, every free flop with a reason; 117 spare flops apart | `make clock-gating`, run 24 |
| Power | at most 16.1 mW (goal) | 15.534 mW on the workload, 3.49 mW of it in the clock | sign-off power and goals, run 24 |
| Sample input, west | 3.2 ns input delay | met | sign-off slack, run 24 |
| Stream and interrupt, east | 2.9 ns output delay | met | sign-off slack, run 24 |
| AHB-Lite, north | 10 ns in, 9 ns out | met | sign-off slack, run 24 |
| Outline and pins | 1.5:1 at 52% starting utilization; release 1.2's footprint | core 1856.16 x 1239.84 um, die 2,373,740 um2 (goal at most 2,375,000); footprint and every pin equal to release 1.2's | sign-off goals and rebuilt, `make check-placed`, run 24 |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | sign-off routing, run 24 |
| Static IR drop | 3% per rail | 0.090% (1.08 mV) at 15.5 mW, fed at the chip's TopMetal2 crossings | sign-off ir, run 24 |
| Scan | 8 chains within 5% | 677 / 676 flops (0.15%), all flush | `make scan-shift`, run 24 |
| Size (estimate) | about 31,000 cells | 41,622 logic cells at `TONE_COUNT` = 3 | sign-off size, run 24 |
| Throughput | 1 sample per cycle | 1.0000 | bench `FIGURE samples_per_cycle`, run 24 |
| Hand-off simulation | at most 50,000 cycles, bit exact | 35,852 cycles, pass, on the RTL and both netlists (Verilator); 35,847 cycles on the netlist view in the four-state simulator | bench `handoff` run and `make handoff`, run 24 |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | sign-off, run 24 |

The split of the power by class and unit, each change's saving and slack
cost, and the worst paths are in the records of runs 21, 22 and 24.

The derivative's targets against its measured results are given below.

| Target | Specification | Measured, `ttr_monitor_t4` | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 7.14 ns, 0.2 ns uncertainty | +0.598 ns worst (func); shift +5.819 ns | sign-off slack, run 27 |
| Fabric clock | 20 ns, 0.5 ns uncertainty | met, within the worst slack above | sign-off slack, run 27 |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.083 ns worst (shift, fast, from `scan_in[5]`); func fast +0.090 ns; slow +0.323 ns | sign-off slack and `make worst-paths`, run 27 |
| Insertion delay, every sink | at most 2.7 ns | core 2.05 ns slow, 0.88 ns fast; fabric 1.00 ns slow; SRAM clock pins 0.71 to 0.74 ns slow, 1.24 to 1.26 ns ahead of the mean register | `make insertion-delay`, run 27 |
| Clock gating | throughout | 137 gates, 5,803 of 5,883 flops gated, every free flop with a reason; 117 spare flops apart | `make clock-gating`, run 27 |
| Power | no target | 15.916 mW on its workload, 3.51 mW of it in the clock; a tone correlator 1.22 to 1.33 mW (7.6% to 8.4%) against 1.35 to 1.42 mW (8.7% to 9.1%) in release 1.3 | sign-off power and `make power-analysis`, run 27 |
| Sample input, stream, AHB-Lite | port budgets as the block's | met | sign-off slack, run 27 |
| Outline and pins | 1.5:1 core at 52% starting utilization of its netlist, 12 um pin ring | core 1905.12 x 1270.08 um (1.5000), 51.76%; die 1929.12 x 1292.76 um (2,493,889 um2), the core with the ring; pins within their edge regions | `make check-placed`, run 27 |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | sign-off routing, run 27 |
| Static IR drop | 3% per rail | 0.063% (0.76 mV), fed at the chip's TopMetal2 crossings | sign-off ir, run 27 |
| Scan | 8 chains within 5% | 736 / 735 flops (0.14%), all flush | `make scan-shift LEVEL=ttr_monitor_t4`, run 27 |
| Size | cells ceiling 62,000 | 44,921 logic cells | sign-off size, run 27 |
| Throughput | 1 sample per cycle | 1.0000 | bench `FIGURE samples_per_cycle`, run 27 |
| Hand-off simulation | at most 50,000 cycles, bit exact | 38,003 cycles, pass, on the RTL and both netlists (Verilator); 37,947 cycles on the netlist view in the four-state simulator | bench `handoff` run on `handoff_t4`, run 27, and `make handoff LEVEL=ttr_monitor_t4`, run 29 |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | sign-off, run 27 |

The speed grade's targets against its measured results are given below.
Every target of the specification holds with the core clock at 6.25 ns.

| Target | Specification | Measured, `ttr_monitor_f160` | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 6.25 ns, 0.2 ns uncertainty | +0.163 ns worst (func, the register file's read into the bridge); shift +4.669 ns | sign-off slack and `make worst-paths`, run 32 |
| Fabric clock | 20 ns, 0.5 ns uncertainty | met, within the worst slack above | sign-off slack, run 32 |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.062 ns worst (func and shift, fast, a scan path); slow +0.235 ns; scan inputs +0.062 ns | sign-off slack and `make worst-paths`, run 32 |
| Insertion delay, every sink | at most 2.7 ns | core 1.95 ns slow, 0.86 ns fast; fabric 1.02 ns slow; SRAM clock pins 0.69 to 0.71 ns slow, 1.16 to 1.18 ns ahead of the mean register | `make insertion-delay`, run 32 |
| SRAM clock advance | derived per pin for 6.25 ns | leads of 1.22 to 1.24 ns at the slow corner inside the range of 0.84 to 1.78 ns that the read and input setup and the input hold of all eight pins allow | `make sram-advance`, run 32 (specification, section 13.6) |
| Clock gating | throughout | 131 gates, 5,333 of 5,412 flops gated, every free flop with a reason; 117 spare flops apart | `make clock-gating`, run 32 |
| Power | no target | 16.798 mW on its workload (3.88 mW clock, 7.98 mW registers, 4.76 mW logic, 0.18 mW SRAMs), 335.8 pJ per sample against 329.7 pJ in the block at 140 MHz | sign-off power and `make power-analysis`, run 32 |
| Sample input, west | 3.2 ns input delay, 2.85 ns left inside | met | sign-off slack, run 32 |
| Stream and interrupt, east | 2.9 ns output delay, 3.15 ns left inside | met | sign-off slack, run 32 |
| AHB-Lite, north | 10 ns in, 9 ns out | met | sign-off slack, run 32 |
| Crossing, reset and scan bounds | longest `set_max_delay` at most 6.25 ns | 6.25 ns in both modes, constraints written from the block's with every 7.14 ns at 6.25 ns | sign-off sdc, run 32; `make derivative-check` |
| Outline and pins | 1.5:1 core at 52% starting utilization of its netlist, 12 um pin ring | core 1860.00 x 1239.84 um (1.5002, within one site of 1.5:1), 51.87%; die 1884.00 x 1262.52 um (2,378,588 um2); pins within their edge regions | `make check-placed`, run 32 |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | sign-off routing, run 32 |
| Static IR drop | 3% per rail | 0.091% (1.09 mV), fed at the chip's TopMetal2 crossings | sign-off ir, run 32 |
| Scan | 8 chains within 5% | 677 / 676 flops (0.15%), all flush | `make scan-shift LEVEL=ttr_monitor_f160`, run 32 |
| Size | cells ceiling 62,000 | 41,074 logic cells | sign-off size, run 32 |
| Throughput | 1 sample per cycle | 1.0000 | bench `FIGURE samples_per_cycle`, run 32 |
| Hand-off simulation | at most 50,000 cycles at 6.25 ns, bit exact | 37,959 cycles, pass, on the RTL and both netlists (Verilator) | bench `handoff` run, run 32 |
| Global route | no overflow | 0 overflowed edges | `make overflow-map`, run 32 |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | sign-off, run 32 |

The new RTL is proved equal to release 1.2's with only `scan_en` held
(`make power-equivalence`), with three changes taken back in the proof's
copy: the carrier loop's shifted sum now loads once per loop period, and
the tone-aid product and the symbol increment load only after an operand
moved, behind two new flag registers. The testbench and the argument in
"TT&R monitor clock gating changes" carry those three. The sign-off
command's own comparison of the RTL with the netlist is bounded in time and
leaves 468 of 18,024 compare points, multiplier outputs of the tone
correlators, to 20,000 random cycles.

Open points, none of which fails a sign-off check:

- Revision 2's changed paths keep +0.559 ns of setup slack at the slow
  corner, through the FIFO's move term into the status gate's enable,
  where release 1.3 had +2.141 ns; the FIFO place gates keep +0.93 ns
  and more (run 35).
- The directed check times a byte's arrival from the traceback's bursts,
  256 cycles apart in its run; a changed cadence would turn its attempts
  into misses, and the run then fails as never reached.
- The derivative and the speed grade keep revision 1's drop of a byte
  that arrives as one leaves the full FIFO; it is counted and documented.

- Global routing of the block leaves 124 overflowed edges in 52 gcells
  (`make overflow-map`), 95 of them in the pin ring east of `u_surv1`,
  all with free tracks; detailed routing ends with no violation. The
  block's layout is release 1.3's, so this stands.
- Global routing of the derivative leaves one overflowed edge, one track
  of Metal2 above the adjusted capacity with free tracks, in a cluster of
  the mixer's adders (run 26). A trial without the survivor channels also
  ended on one edge, none beside an SRAM, so the channels are not what
  decides the derivative's route.
- The worst hold slacks, +0.084 ns in the block, +0.083 ns in the
  derivative and +0.062 ns in the speed grade at the fast corner, are
  thin; they are what hold repair left with its margin of 0.1 ns.
- The speed grade's worst setup slack is +0.163 ns. Its worst paths
  launch from registers behind a clock gate, 0.1 to 0.25 ns later in the
  tree than their capture registers; useful skew was not applied, since
  the flow met the period (run 30).
- The speed grade's floorplan holds the cell density under each TopMetal1
  strap to 40% at a placement density of 0.58. Either change alone left
  overflow, and with the strap columns at the block's density of 0.62 the
  placer pushed logic into the survivor channel and 175 edges overflowed
  (run 31), so the route's margin there is narrow.
- The speed grade uses 1.8% more energy per sample than the block at
  140 MHz (335.8 pJ against 329.7 pJ), from its clock tree and repair
  buffers.
- Shared gates of the logger and decoder flags keep each flag's own hold
  condition, so a mutant that forces such an enable to 1 changes no
  register; one such mutant was drawn and proved equivalent.
- The bench's sweep reaches the slave's REQUEST state only with
  `core_clk` slowed to 60 ns for one pair of accesses, and places one
  pulse in the middle of each `fab_clk` cycle.
- The structural check excuses state bits 0 and 2, the read data and the
  response error by argument (design review, section 6.1).
- Two mutants of the full draw survive at all four levels (`u_demod.mid7` and
  the acknowledge synchronizer's first stage, never reset); the bench
  README argues that neither can change a port.
- The symbol loop cannot follow a beacon faster than four samples per
  symbol, the limit of `SYM_FREQ`.
- The kit's density rules were not run, because no macro carries
  metal fill; the chip's fill step must cover them (see the integration
  notes).
- The block holds 41,622 logic cells, the speed grade 41,074 and the
  derivative 44,921 against the estimate of about 31,000; three tones is
  the count nearest the estimate.
- The speed grade's constraint copies are held by the project's own check
  (`make derivative-check`), not by the lock; its bench copy and die goal
  (at most 2,380,000 um2, met at 2,378,588 um2) are locked since release
  1.6, the derivative's bench copy and four-tone cases since release 1.5.
- At 5 tones only the hand-off, overflow and short-dump runs are
  simulated (`make bench-tones`), and no five-tone design was synthesized.

## Build and test

The test command is `make ci`. It checks that the derivative's and the
speed grade's copies of the top, benches and constraints differ from their
sources only in the lines named (module names, and each 7.14 ns value at
6.25 ns in the speed grade's constraints),
runs the model's self-test at three and four tones and writes every case
folder again with the generator to compare it byte for byte. Then, at each
level, it runs the sign-off command's source checks (lock, design, bench,
mutants, coverage, and at the block the planted faults that undo five
review fixes), the flow through placement, the structural check of the
core reset's samplers and the slave's decision proof on the netlist, the
project's own layout checks (at the block, pins at release 1.2's places;
at the derivative and the speed grade, the derived outline and its
wider-ring fault), the
equivalence of the placed netlist with the RTL and the early sign-off of
the constraints. At the speed grade the bench, mutants and coverage run
with the core clock at 6.25 ns. `.ci/run` installs what it needs and calls
it; from a new clone of 8a49412 with an empty HOME it passed in 21 min
45 s for the four levels, of which about the first 15 minutes ran beside
the speed grade's own checks and release bars of run 36. At revision 2's level (`ttr_monitor_eco`) it runs,
beside the other levels, the sign-off command's source checks on the
patched copy (lock, design, bench, mutants, coverage and the fault that
reverts the FIFO rule), synthesis of the copy, the structural reset check
and the early sign-off on the synthesized netlist; its layout is made
from the block's routed one and is not placed in CI. Every check of the
other levels runs as before, so none was moved to `make signoff` for
time; revision 2's layout, frozen check and own layout checks run only in
`make signoff`.

Every target takes `LEVEL=ttr_monitor_t4` to build and check the
derivative, `LEVEL=ttr_monitor_f160` the speed grade and
`LEVEL=ttr_monitor_eco` revision 2, each in build folders of its own
(`build/flow_t4`, `build/ci_t4`, `build/sim_t4`, and `_f160` and `_eco`
alike); the block is the default level. At `LEVEL=ttr_monitor_eco`,
`make final` applies the patches of `eco/` to a copy, synthesizes it and
makes the metal-only layout from the block's final DEF
([eco/README.rst](eco/README.rst)).

`make signoff` rebuilds the four macros from a clean checkout to GDS
with their views, pictures and IR feed points, runs the sign-off command
on each, checks that the final DEFs of the block, the derivative and the
speed grade are those of releases 1.3, 1.4 and 1.5, and runs the
project's own checks at each level: insertion delay with each SRAM pin's lead,
equivalence of the routed netlist with the RTL, the structural reset check
on the synthesized and routed netlists (`make reset-structure`), the
decision proof (`make reset-decisions`), the placed-layout targets, scan
shift, the four-state reset, at the block the testbench at 4 and 5 tones,
at the derivative its copies, cases and power-log events, at the speed
grade its copies, the core period of every own run and each SRAM clock
pin's lead against its slacks (`make sram-advance`), the Liberty
views against the routed layout, the abstract LEF, the worst paths
(`make worst-paths`), the places of the global-route overflow
(`make overflow-map`) and the clock gating report (`make clock-gating`,
which fails on a free register that has no reason to stay free), and at
revision 2 the changed endpoints (`make eco-endpoints`), the slack of
every changed path before and after (`make eco-paths`) and the masks that
differ from release 1.3's (`make eco-masks`). Each own check is shown
rejecting its bad input. `make power-equivalence` compares
the RTL with release 1.2's (from git) with only `scan_en` held, and
`make power-equivalence-fault` shows it failing on a planted change.
`make handoff-trace` runs the hand-off case in the four-state simulator
and in Verilator, replays each one's pin record into the other on the RTL
and the netlist view, and passes only when the block's outputs are equal;
`make handoff-trace-fault` shows that comparison failing on a planted bug.
`make views` writes GDS, LEF, slow and fast Liberty, netlist, SPEF and,
for each mode and corner, an SDC with every value resolved into
`build/flow/views`, and the footprint that the sign-off compares with
`views/ttr_monitor.lef`.

`make endpoint-classes` sorts a stage's setup endpoints under a slack
(`ENDPOINT_BELOW`, `ENDPOINT_STAGE`) by unit, start, logic depth and clock
skew, for the records of closure work.

`make power-analysis` splits the power of one sign-off run by class,
unit, clock-tree level and clock gate, and bounds how often each gated
register loads a new value. It reads the run's folder given in
`POWER_SIGNOFF_DIR` (the block's by default) and writes a report and
two CSV tables into `build/power`. `make power-analysis-loads` adds the
loads counted in the testbench's workload run, and
`make power-analysis-fault` shows the script rejecting a cut power table
and a missing activity file.

`make handoff` builds the block's views and collects the package for the
chip's top-level owner in `build/handoff`, `make handoff
LEVEL=ttr_monitor_t4` the derivative's in `build/handoff_t4` and `make
handoff LEVEL=ttr_monitor_f160` the speed grade's in `build/handoff_f160`
and `make handoff LEVEL=ttr_monitor_eco` revision 2's in
`build/handoff_eco`, whose spare list gives the change that used each
spare cell:
the views, the places of the
spare cells, the testbench's hand-off run on the netlist view (log, cycle
and check counts, case files and how to run it again), the record and
sign-off excerpt of the signing run, the documents in `doc/`, and
`MANIFEST.sha256` with the checksum of each file. The packages of
releases 1.1 to 1.5 are built from their commits. The integration notes
describe the views and how their constraints count port delays.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ihp-sg13g2 platform, OpenROAD, Yosys, KLayout, Verilator and Python 3. The
synthesis, layout, simulation and equivalence tools and their versions are
named in [tools/README.rst](tools/README.rst). `build/` is a scratch folder
and is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `model/` | bit-exact reference model, stimulus and case generator |
| `tb/` | self-checking top-level testbench ([tb/README.rst](tb/README.rst)) |
| `tests/` | generated cases, scan and reset benches, bad inputs of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes, and the layout's additions |
| `flow/` | floorplan, macro, pin, power grid, scan, clock and route scripts |
| `scripts/` | the project's own layout and view checks and the IR feed points |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records, layout picture, recorded figures |
| `tools/` | tool include, synthesis script, simulator and equivalence jobs |
| `eco/` | revision 2's patches, spare-cell mapping and metal-only scripts ([eco/README.rst](eco/README.rst)) |
| `t4/` | the derivative's top, bench copies and flow settings ([t4/README.rst](t4/README.rst)) |
| `f160/` | the speed grade's top, bench and constraint copies and flow settings ([f160/README.rst](f160/README.rst)) |
| `views/` | the chip's views of the macros: release 1.2's abstract footprint of the block, release 1.4's of the derivative, release 1.5's of the speed grade |
