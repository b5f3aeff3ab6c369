# ttr_monitor

`ttr_monitor` is the tracking, telemetry and ranging monitor of a satellite
ground-station receiver, built as a flat hard macro in IHP SG13G2 at 140 MHz.
It removes the residual carrier from the down-converter's samples, tracks the
beacon with a third-order PLL, correlates three ranging tones, demodulates the
telemetry subcarrier and decodes the CCSDS K=7 rate-1/2 code, with six SRAMs
for the survivor memory and the Doppler and power logs. The host reads it over
a 32-bit AHB-Lite slave on a 50 MHz fabric clock. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Layout of ttr_monitor](runs/ttr_monitor_layout.png)

The layout of release 1.2 (run 19); the yellow squares mark the 117
spare-cell groups.

## Status

**Release 1.2: `make signoff` from a clean checkout of commit 104c362,
with the locked limits beside it, gave SIGNOFF PASS on both levels**
(run 20): on `ttr_monitor`, release 1.1's layout rebuilt byte for byte,
and on `ttr_monitor_eco`, release 1.2, an ECO on that layout. Every own
check of both levels passed, and the release bars of the sign-off
command (`--release`) on the ECO's level, run on the same build, also
gave SIGNOFF PASS. Release 1.2 fixes how the AHB slave sees a core reset:
in test mode a reset pulse between two `fab_clk` edges hung an access or
ended it OKAY with cleared data (run 18), and in both modes the slave's
state register took inputs that the reset clears at once in a way that
could leave an illegal state. The RTL and test changes are the patches in
`eco/`, and the ECO (`make eco-layout`) applies them to release 1.1's
routed database without moving any placed cell. All figures below come
from run 20, whose ECO level gives the same final DEF as run 19, from
which `runs/signoff.csv` was recorded. The proof of the slave's one-bit decisions
(`make reset-decisions`) was added after run 20 and run on its build.
Release 1.1 is commit 4ce6f8c (run 17) and release 1.0 commit 48ee621
(run 13). The table of runs and their
records are in [runs/README.rst](runs/README.rst), and the release notes
in [doc/release_notes.rst](doc/release_notes.rst).

| Target | Specification | Measured, release 1.2 | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 7.14 ns, 0.2 ns uncertainty | +0.447 ns worst | sign-off slack, run 20 |
| Fabric clock | 20 ns, 0.5 ns uncertainty | met, within the worst slack above | sign-off slack, run 20 |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.084 ns worst (func and shift, fast); scan inputs +0.108 ns | sign-off slack and `make worst-paths`, run 20 |
| Insertion delay, every sink | at most 2.7 ns | core 1.89 ns slow, 0.81 ns fast; fabric 0.90 ns slow; SRAM clock pins 0.97 to 1.02 ns slow | `make insertion-delay` on the ECO, run 20 |
| Clock gating | throughout | 110 gates, 5,223 of 5,410 flops gated, every free flop with a reason; 117 spare flops apart | `make clock-gating` on the ECO, run 20 |
| Sample input, west | 3.2 ns input delay | met | sign-off slack, run 20 |
| Stream and interrupt, east | 2.9 ns output delay | met | sign-off slack, run 20 |
| AHB-Lite, north | 10 ns in, 9 ns out | met | sign-off slack, run 20 |
| Outline | 1.5:1 at 52% starting utilization | core 1856.16 x 1239.84 um (1.497:1) at 51.9%; die 2,373,740 um2 (goal at most 2,375,000) | sign-off goals and `make eco-check-placed`, run 20 |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | sign-off routing, run 20 |
| Static IR drop | 3% per rail | 0.056% (0.67 mV) at 17.9 mW, fed at the chip's TopMetal2 crossings | sign-off ir, run 20 |
| Scan | 8 chains within 5% | 677 / 676 flops (0.15%), all flush | `make scan-shift` on the ECO, run 20 |
| Size (estimate) | about 31,000 cells | 41,074 logic cells at `TONE_COUNT` = 3, 41,854 with the ECO's cells and spares | synthesis and sign-off size, run 20 |
| Throughput | 1 sample per cycle | 1.0000 | bench `FIGURE samples_per_cycle`, run 20 |
| Hand-off simulation | at most 50,000 cycles, bit exact | 35,852 cycles, pass, on the RTL and both netlists (Verilator); 35,847 cycles on the netlist view in the four-state simulator | bench `handoff` run, run 20 |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | sign-off, run 20 |
| ECO kept release 1.1 | every placed cell, pin and clock-tree sink | 0 cells moved or resized, 18 removed, 1,097 added, 606 nets rerouted; frozen passed | sign-off frozen and goals, run 20 |

Power at the typical corner with the bench's workload is 17.9 mW, of
which 5.10 mW is in the clock, as in release 1.1. The slacks of each
mode and corner, the paths through the changed cells, the worst paths
and the spare cells are in the record of run 20.

The routed ECO netlist is proved equal to the patched RTL by the
equivalence checker with only `scan_en` held, so the test-mode logic is
compared too (`make eco-equivalence-routed`), and the patched RTL equal
to release 1.1's with `test_mode` and `scan_en` at 0
(`make eco-equivalence-function`). The sign-off command's own comparison
of the RTL with the netlist is bounded in time and leaves some compare
points, multiplier outputs of the tone correlators, to 20,000 random
cycles; their count varies with the machine and its load (470 of
18,018 on the block level and 469 on the ECO level in run 20).

The RTL of release 1.1 is frozen at commit a958966. Release 1.2 changes
it only through `eco/rtl.patch`, for the failing run 18 and the
structural argument of design review finding R22, and `make` applies the
patch to a copy in `build/eco/src`.

Open points, none of which fails a sign-off check:

- The bench's sweep reaches the slave's REQUEST state only with
  `core_clk` slowed to 60 ns for one pair of accesses, and places one
  pulse in the middle of each `fab_clk` cycle.
- The structural check excuses state bits 0 and 2, the read data and the
  response error by argument (design review, section 6.1).
- Release 1.1's frozen bench keeps its seed fault (`signoff/pending`,
  `bench_seed`); the ECO's bench is fixed.
- Two mutants of the full draw and one of the control draw survive; the
  bench README argues that none can change a port.
- The symbol loop cannot follow a beacon faster than four samples per
  symbol, the limit of `SYM_FREQ`.
- The kit's density rules were not run, because the block carries no metal
  fill; the chip's fill step must cover it (see the integration notes).
- The block holds 41,074 logic cells against the estimate of about
  31,000; three tones is the count nearest the estimate.
- At 4 and 5 tones only the hand-off, overflow and short-dump runs are
  simulated (`make bench-tones`), and only the four-tone block was
  synthesized and placed (runs 01 and 02, before the clock gates).
- The clock power is 0.5 mW above release 1.0 because of the trunk
  buffers that the SRAM clock advance needs; a smaller advance than
  0.8 ns was not tried.

## Build and test

The test command is `make ci`. It runs the sign-off command's source checks
(lock, design, bench, mutants, coverage, and the planted faults that undo
three review fixes), the same source checks of the ECO level on the
patched copy (lock, design, bench), the flow through placement with the
project's own layout checks, the equivalence of the placed netlist with
the RTL and the early sign-off of the constraints. `.ci/run` installs what
it needs and calls it.

`make signoff` rebuilds both levels from a clean checkout: release 1.1's
layout to GDS with its views, and release 1.2's ECO on it with its views
and picture. It runs the sign-off command on each level and the
project's own checks of each. Those of the block are insertion delay,
equivalence of the routed netlist with the RTL, the placed-layout
targets, scan shift, the four-state reset, the testbench at 4 and 5
tones, the clock gating report (`make clock-gating`, which fails on a
free register that has no reason to stay free), the Liberty views against
the routed layout, the abstract LEF, the worst paths (`make worst-paths`)
and the places of the global-route overflow (`make overflow-map`). Those
of the ECO (`make eco-own-checks`) are the changed endpoints, the same
layout, view and simulation checks on the ECO's layout and bench, the
routed and functional-mode equivalence, the structural check of the core
reset's clears (`make reset-structure`), the proof of the slave's
one-bit decisions (`make reset-decisions`), and the timing of every
changed path (`make eco-paths`). Each own check is shown rejecting its bad
input.
`make handoff-trace` runs the hand-off case in the four-state simulator
and in Verilator, replays each one's pin record into the other on the RTL
and the netlist view, and passes only when the block's outputs are equal;
`make handoff-trace-fault` shows that comparison failing on a planted bug.
`make views` writes GDS, LEF, slow and fast Liberty, netlist, SPEF and,
for each mode and corner, an SDC with every value resolved into
`build/flow/views`.

`make power-analysis` splits the power of one sign-off level by class,
unit, clock-tree level and clock gate, and bounds how often each gated
register loads a new value. It reads the level's folder given in
`POWER_SIGNOFF_DIR` (the block's by default) and writes a report and
two CSV tables into `build/power`. `make power-analysis-loads` adds the
loads counted in the testbench's workload run, and
`make power-analysis-fault` shows the script rejecting a cut power table
and a missing activity file.

`make handoff` builds release 1.2's views from the ECO's layout and
collects the package for the chip's top-level owner in `build/handoff`:
the views, the places of the spare cells, the testbench's hand-off run
on the netlist view (log, cycle and check counts, case files and how to
run it again), the record and sign-off excerpt of the signing run, the
documents in `doc/`, and `MANIFEST.sha256` with the checksum of each
file. `make handoff-1.1` builds release 1.1's package in
`build/handoff_1_1`. The integration
notes describe the views and how their constraints count port delays.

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
| `eco/` | release 1.2: RTL and test patches, changed endpoints, ECO scripts |
