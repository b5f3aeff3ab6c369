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

## Status

**Release 1.1: `make signoff` from a clean checkout of commit 4ce6f8c,
with the locked limits beside it, gave SIGNOFF PASS** (run 17: 31 checks
passed, the lock compared, the kit's main and extra DRC rules included),
and every own check of the project passed. The release bars of the
sign-off command (`--release`), run on the same build, also gave SIGNOFF
PASS. Release 1.1 derives the outline again from the gated netlist, so
the starting utilization is now 51.9%, and advances the SRAM clock pins
by 0.8 ns in place of 1.0 ns. All figures below come from run 17, whose
final layout equals that of run 16, from which `runs/signoff.csv` was
recorded. Release 1.0 is commit 48ee621 (run 13). The table of runs
and their records are in [runs/README.rst](runs/README.rst), and the
release notes in [doc/release_notes.rst](doc/release_notes.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 7.14 ns, 0.2 ns uncertainty | +0.448 ns worst | sign-off slack, run 17 |
| Fabric clock | 20 ns, 0.5 ns uncertainty | met, within the worst slack above | sign-off slack, run 17 |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.084 ns worst (func and shift, fast); scan inputs +0.108 ns | sign-off slack and `make worst-paths`, run 17 |
| Insertion delay, every sink | at most 2.7 ns | core 1.88 ns slow, 0.81 ns fast; fabric 0.90 ns slow; SRAM clock pins 0.97 to 1.01 ns slow | `make insertion-delay`, run 17 |
| Clock gating | throughout | 110 gates, 5,223 of 5,410 flops gated, every free flop with a reason | `make clock-gating`, run 17 |
| Sample input, west | 3.2 ns input delay | met | sign-off slack, run 17 |
| Stream and interrupt, east | 2.9 ns output delay | met | sign-off slack, run 17 |
| AHB-Lite, north | 10 ns in, 9 ns out | met | sign-off slack, run 17 |
| Outline | 1.5:1 at 52% starting utilization | core 1856.16 x 1239.84 um (1.497:1) at 51.9%; die 2,373,740 um2 (goal at most 2,375,000) | `make check-placed` and sign-off goals, run 17 |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | sign-off routing, run 17 |
| Static IR drop | 3% per rail | 0.056% (0.68 mV) at 17.9 mW, fed at the chip's TopMetal2 crossings | sign-off ir, run 17 |
| Scan | 8 chains within 5% | 677 / 676 flops (0.15%), all flush | `make scan-shift`, run 17 |
| Size (estimate) | about 31,000 cells | 41,074 logic cells at `TONE_COUNT` = 3 | synthesis, run 17 |
| Throughput | 1 sample per cycle | 1.0000 | bench `FIGURE samples_per_cycle`, run 17 |
| Hand-off simulation | at most 50,000 cycles, bit exact | 35,807 cycles, pass, on the RTL and on both netlists | bench `handoff` run, run 17 |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | sign-off, run 17 |

Power at the typical corner with the bench's workload is 17.9 mW, of
which 5.10 mW is in the clock (17.5 mW and 4.56 mW in release 1.0). In
the smaller core the tree builder delays the registers behind the SRAM
clock pins with more trunk buffers; with the first advance of 1.0 ns that
cost 1.2 mW (run 14), and with 0.8 ns it costs 0.5 mW (run 16). The slacks
of each mode and corner, the worst paths, the global-route overflow,
coverage and the mutant scores are in the records of runs 14 to 17.

The routed netlist is proved equal to the RTL by the equivalence checker
(`make equivalence-routed`), a full proof that does not depend on the
machine. The sign-off command's own comparison of the RTL with the netlist
is bounded in time, and leaves some compare points, multiplier outputs of
the tone correlators, to 20,000 random cycles. Their count varies with the
machine and its load: 470 of 18,018 in run 13, 473 in runs 14 and 15,
470 in run 16 and 470 in run 17.

The RTL is frozen at commit a958966, the last change to `rtl/`, which
added the clock gates that the implementation review asked for. Later
RTL changes need a reason from a report, a review or a failing test.

Open points, none of which fails a sign-off check:

- The testbench seeds only its main process, so in the four-state
  simulator `+seed` does not change the hand-off run's random traffic.
  The bench is locked for release 1.1, so this fault is listed in
  `signoff/pending` and not fixed. The two simulators draw different
  random traffic, so the four-state hand-off run ends at 35,838 cycles
  with 2,047 checks; the block's outputs were equal in both simulators
  for the same pin stimulus (integration notes, section 11).
- Two mutants of the full draw and one of the control draw survive (a
  reset left out of `u_demod.mid7` and of the first acknowledge
  synchronizer flop, and the decoder's symbol pair loaded in every cycle).
  The bench README argues that none can change a port.
- In test mode, a core reset pulse that spans no `fab_clk` edge during an
  access leaves that access hanging; functional mode is not affected.
- The symbol loop cannot follow a beacon faster than four samples per
  symbol, the limit of `SYM_FREQ`.
- The kit's density rules were not run, because the block carries no metal
  fill; the chip's fill step must cover it (see the integration notes).
- The block holds 41,074 logic cells against the estimate of about 31,000;
  three tones is the count nearest the estimate.
- At 4 and 5 tones only the hand-off, overflow and short-dump runs are
  simulated (`make bench-tones`), and only the four-tone block was
  synthesized and placed (runs 01 and 02, before the clock gates).
- The clock power is 0.5 mW above release 1.0 because of the trunk
  buffers above; a smaller SRAM clock advance than 0.8 ns was not tried.

## Build and test

The test command is `make ci`. It runs the sign-off command's source checks
(lock, design, bench, mutants, coverage, and the planted faults that undo
three review fixes), the flow through placement with the project's own
layout checks, the equivalence of the placed netlist with the RTL and the
early sign-off of the constraints. `.ci/run` installs what it
needs and calls it.

`make signoff` rebuilds the level from a clean checkout to GDS and the
hand-off views, runs the sign-off command and the project's own checks:
insertion delay, equivalence of the routed netlist with the RTL, the
placed-layout targets, scan shift, the four-state reset, the testbench
at 4 and 5 tones, the clock gating report (`make clock-gating`, which
fails on a free register that has no reason to stay free), the Liberty
views against the routed layout, the abstract LEF, the worst paths
(`make worst-paths`) and the places of the global-route overflow
(`make overflow-map`), and shows that each own check rejects its bad
input.
`make handoff-trace` runs the hand-off case in the four-state simulator
and in Verilator, replays each one's pin record into the other on the RTL
and the netlist view, and passes only when the block's outputs are equal;
`make handoff-trace-fault` shows that comparison failing on a planted bug.
`make views` writes GDS, LEF, slow and fast Liberty, netlist, SPEF and,
for each mode and corner, an SDC with every value resolved into
`build/flow/views`.

`make handoff` builds the views and collects the package for the chip's
top-level owner in `build/handoff`: the views, the testbench's hand-off
run on the netlist view (log, cycle and check counts, case files and how
to run it again), the record and sign-off excerpt of the signing run
(`SIGNOFF_RECORD` and `SIGNOFF_EXCERPT`), the documents in `doc/`, and
`MANIFEST.sha256` with the checksum of each file. The integration notes
describe the views and how their constraints count port delays.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ihp-sg13g2 platform, OpenROAD, KLayout, Verilator and Python 3. The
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
