# ttr_monitor

`ttr_monitor` is the tracking, telemetry and ranging monitor of a satellite
ground-station receiver, built as a flat hard macro in IHP SG13G2 at 140 MHz.
It removes the residual carrier from the down-converter's samples, tracks the
beacon with a third-order PLL, correlates three ranging tones, demodulates the
telemetry subcarrier and decodes the CCSDS K=7 rate-1/2 code, with six SRAMs
for the survivor memory and the Doppler and power logs. The host reads it over
a 32-bit AHB-Lite slave on a 50 MHz fabric clock. `ttr_monitor_t4` is the same
design with four ranging tones, and `ttr_monitor_f160` the same design with the
core clock at 160 MHz. Each is a hard macro of its own with the block's ports
and its own outline. The chip takes revision 2 of `ttr_monitor` (the level
`ttr_monitor_eco`), which stores a stream byte that revision 1 drops, and the
derivative and the speed grade at revision 1; the level `ttr_monitor` builds
the block at revision 1. The specification is [doc/spec.rst](doc/spec.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst).

![Layout of ttr_monitor, revision 2](runs/ttr_monitor_eco_layout.png)

The layout of `ttr_monitor` revision 2, release 1.8 (run 40), with release
1.2's outline, pins and macro places. The yellow squares mark the 117 spare
groups, none of them used.

## Targets and results

The specification's targets against the measured results of the three
macros that the chip takes are given in the following table, each figure
with the run that measured it. Each macro's full table is in
[eco/README.rst](eco/README.rst), [t4/README.rst](t4/README.rst) and
[f160/README.rst](f160/README.rst).

| Target | Specification | Revision 2 (`ttr_monitor_eco`) | `ttr_monitor_t4` | `ttr_monitor_f160` |
|---|---|---|---|---|
| Setup, slow 1.08 V 125 C, 5% OCV | core 7.14 ns (6.25 ns at 160 MHz), fabric 20 ns | +0.628 ns (run 40) | +0.291 ns (run 40) | +0.038 ns (run 40) |
| Hold, both corners, every mode | 0.05 ns uncertainty | +0.071 ns (run 40) | +0.077 ns (run 40) | +0.075 ns (run 40) |
| Test mode reset pins | budgets of the integration notes, section 8 | recovery and removal met (run 40) | met (run 40) | met (run 40) |
| Insertion delay, every sink | at most 2.7 ns | 1.96 ns worst (run 40) | 1.85 ns worst (run 40) | 1.99 ns worst (run 40) |
| Port budgets | sample 3.2 ns, stream 2.9 ns, AHB-Lite 10 ns in, 9 ns out | met (run 40) | met (run 40) | met (run 40) |
| Outline and pins | 1.5:1 core at 52% starting utilization | release 1.2's footprint (run 40) | release 1.4's footprint, die 1929.12 x 1292.76 um (run 40) | release 1.5's footprint, die 1884.00 x 1262.52 um (run 40) |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | as specified (run 40) | as specified (run 40) | as specified (run 40) |
| Static IR drop | 3% per rail | 0.084% (run 40) | 0.144% (run 40) | 0.070% (run 40) |
| Scan balance | 8 chains within 5% | 681 / 680 flops (run 40) | 740 / 739 flops (run 40) | 681 / 680 flops (run 40) |
| Clock gating | throughout | 5,365 of 5,446 flops (run 40) | 5,835 of 5,917 flops (run 40) | 5,365 of 5,446 flops (run 40) |
| Power, workload | no target (revision 2: at most 16.1 mW) | 15.791 mW (run 40) | 16.037 mW (run 40) | 17.399 mW (run 40) |
| Peak current per rail, highest window, fast corner | no target | 45.0 mA on release 1.7's layout (run 37) | 47.0 mA on release 1.7's layout (run 37) | 49.7 mA on release 1.7's layout (run 37) |
| Size estimate | about 31,000 cells | 41,631 cells (run 40) | 44,914 cells (run 40) | 40,995 cells (run 40) |
| Throughput | 1 sample per cycle | 1.0000 (run 40) | 1.0000 (run 40) | 1.0000 (run 40) |
| Hand-off simulation | at most 50,000 cycles, bit exact | 35,847 cycles, 2,048 checks (run 40) | 37,947 cycles, 2,071 checks (run 40) | 38,023 cycles, 1,903 checks (run 40) |
| DRC and LVS | clean | 0 markers, LVS pass (run 40) | 0 markers, LVS pass (run 40) | 0 markers, LVS pass (run 40) |

## Release and status

Release 1.8 is the current release, signed off by run 40, a clean `make
signoff` of commit 5300ae7 with the locked limits beside it. It repairs three
defects of the units that every macro shares: `CARRIER_STATE_F` and
`CARRIER_STATE_R` now come from one loop update, the dump shadow set's hold
sees a fabric reset only through a synchronizer on `core_clk`, and a short
fabric reset in test mode that cuts a count-word read no longer leaves the set
held. Test mode is timed as the sign-off mode `test` at every level. Every
macro was laid out again with its first release's footprint, and revision 2
by the block's flow in place of the earlier metal-only change. Run 40 gave
SIGNOFF PASS on `ttr_monitor`, `ttr_monitor_eco`, `ttr_monitor_t4` and
`ttr_monitor_f160` (32 passed each), with every own check and its fault
passing, and rebuilt run 39's final DEFs (md5 5040eb42, 52ecb523, 8650a7a7,
1f854ad7), which `make signoff` now compares.

The main open points are listed below. None of them fails a sign-off check.

- The speed grade keeps only +0.038 ns of setup slack, and its global route
  ends with 567 overflowed edges in 109 gcells (detailed routing is clean);
  release 1.5's layout had +0.163 ns and none. The derivative keeps +0.291 ns.
- The power windows and the peak current of each rail were computed on
  release 1.7's layouts (run 37) and not again on release 1.8's, and the
  ranking behind them does not see the SRAMs' access energy.
- `scan_en` is held in every sign-off mode; the window of its fall before a
  capture comes from the project's own timing of the routed layout
  (`make scan-enable-window`).
- The core reset's test-mode budget is 0.5 ns after the mean clock arrival,
  a narrow window for a tester.
- The worst hold slacks, +0.061 to +0.077 ns, are what hold repair left with
  its margin of 0.1 ns.
- The derivative and the speed grade keep revision 1's drop of a byte that
  arrives as one leaves the full stream FIFO.
- One mutant of the full draw survives at every level (the reset of
  `u_demod.mid7`), which the bench README argues cannot change a port.
- The kit's density rules were not run, because no macro carries metal fill.
- Every macro holds more logic cells than the estimate of about 31,000.
- `signoff run --release` was not run on release 1.8's build.
- `make ci` took 20 min 14 s, 14 s above its aim of 20 minutes.

The full list of open points is in the
[release notes](doc/release_notes.rst), section 1.3, with the history of
every release, and the table of runs with their records is in
[runs/README.rst](runs/README.rst).

## Build and test

The test command is `make ci`, which checks the derived copies and the
generated cases, and at each level runs the sign-off command's source
checks, the flow through placement (synthesis at revision 2), the reset
and equivalence checks and the early sign-off. `.ci/run` installs what it
needs and calls it. From a new clone of 5cdc065 with an empty HOME, on
an otherwise idle machine, it passed in 20 min 14 s for the four levels,
14 s above the aim of 20 minutes; the later commits change only documents.

`make signoff` rebuilds the four levels from a clean checkout to GDS, two
at a time, and runs the sign-off command and the project's own checks on
each.
`make handoff LEVEL=...` collects one macro's package for the chip's
top-level owner in the hand-off folder of its level. Every make target,
the levels and the folders they write are described in
[TT&R monitor build flow and make targets](doc/flow.rst).

## Tools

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
| `constraints/` | SDC of the `func`, `shift` and `test` modes, and the layout's additions |
| `flow/` | floorplan, macro, pin, power grid, scan, clock and route scripts |
| `scripts/` | the project's own layout and view checks and the IR feed points |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes and build flow |
| `runs/` | table of runs, run records, layout picture, recorded figures |
| `tools/` | tool include, synthesis script, simulator and equivalence jobs |
| `eco/` | revision 2's patches, and the scripts of its earlier metal-only change, outside the build, which run at commit f89c31f ([eco/README.rst](eco/README.rst)) |
| `t4/` | the derivative's top, bench copies, pins and flow settings ([t4/README.rst](t4/README.rst)) |
| `f160/` | the speed grade's top, bench and constraint copies, pins and flow settings ([f160/README.rst](f160/README.rst)) |
| `views/` | the chip's views of the macros: release 1.2's abstract footprint of the block, release 1.4's of the derivative, release 1.5's of the speed grade |
