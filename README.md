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
and its own outline. Release 1.6 replaces `ttr_monitor` by its revision 2, a
metal-only change of release 1.3's layout built as the level
`ttr_monitor_eco`. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![Layout of ttr_monitor, revision 2](runs/ttr_monitor_eco_layout.png)

The layout of `ttr_monitor` revision 2, release 1.6 (runs 34 to 36): release
1.3's layout with 9 spare cells joined and 21 nets routed again on Metal1 to
Metal3. The red squares mark the two spare groups used (57 beside the
register file's read decode, 102 beside the stream FIFO), the yellow ones
the 115 left.

## Targets and results

The specification's targets against the measured results of the three
released macros are given in the following table, each figure with the run
that measured it. Revision 2 keeps every target as at release 1.3, and where
its column names run 24 the figure is release 1.3's. Each macro's full table
is in [eco/README.rst](eco/README.rst), [t4/README.rst](t4/README.rst) and
[f160/README.rst](f160/README.rst).

| Target | Specification | Revision 2 (`ttr_monitor_eco`) | `ttr_monitor_t4` | `ttr_monitor_f160` |
|---|---|---|---|---|
| Setup, slow 1.08 V 125 C, 5% OCV | core 7.14 ns (6.25 ns at 160 MHz), fabric 20 ns | +0.370 ns (run 35) | +0.598 ns (run 27) | +0.163 ns (run 32) |
| Hold, both corners and modes | 0.05 ns uncertainty | +0.084 ns (run 35) | +0.083 ns (run 27) | +0.062 ns (run 32) |
| Insertion delay, every sink | at most 2.7 ns | 1.83 ns worst (run 35) | 2.05 ns worst (run 27) | 1.95 ns worst (run 32) |
| Port budgets | sample 3.2 ns, stream 2.9 ns, AHB-Lite 10 ns in, 9 ns out | met (run 24) | met (run 27) | met (run 32) |
| Outline and pins | 1.5:1 core at 52% starting utilization | release 1.2's footprint (run 35) | die 1929.12 x 1292.76 um (run 27) | die 1884.00 x 1262.52 um (run 32) |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | as specified (run 24) | as specified (run 27) | as specified (run 32) |
| Static IR drop | 3% per rail | 0.090% (run 35) | 0.063% (run 27) | 0.091% (run 32) |
| Scan balance | 8 chains within 5% | 677 / 676 flops (run 35) | 736 / 735 flops (run 27) | 677 / 676 flops (run 32) |
| Clock gating | throughout | 5,333 of 5,412 flops (run 24) | 5,803 of 5,883 flops (run 27) | 5,333 of 5,412 flops (run 32) |
| Power, workload | no target | 15.535 mW (run 35) | 15.916 mW (run 27) | 16.798 mW (run 32) |
| Peak current per rail, highest window, fast corner | no target | 45.0 mA, 59.4 mW (run 37) | 47.0 mA, 62.0 mW (run 37) | 49.7 mA, 65.6 mW (run 37) |
| Size estimate | about 31,000 cells | 41,622 cells (run 24) | 44,921 cells (run 27) | 41,074 cells (run 32) |
| Throughput | 1 sample per cycle | 1.0000 (run 35) | 1.0000 (run 27) | 1.0000 (run 32) |
| Hand-off simulation | at most 50,000 cycles, bit exact | 35,847 cycles, 2,048 checks (run 36) | 37,947 cycles, 2,071 checks (run 36) | 38,023 cycles, 1,903 checks (run 36) |
| DRC and LVS | clean | 0 markers, LVS pass (run 35) | 0 markers, LVS pass (run 27) | 0 markers, LVS pass (run 32) |
| Metal-only change | base layers and every layer not needed unchanged | no cell added, removed, moved or resized, 21 nets rerouted (run 35) | not applicable | not applicable |

## Release and status

Release 1.7 is the current release, commit f89c31f, signed off by run 38.
It changes no macro: the four final DEFs are release 1.6's. `make signoff`
from a clean checkout of that commit, with the locked limits beside it,
gave SIGNOFF PASS on `ttr_monitor`, `ttr_monitor_eco`, `ttr_monitor_t4`
and `ttr_monitor_f160`, with `lock` passing at every level, `frozen`
holding revision 2 to release 1.3's base layers, every own check passing
at each level, and the final DEFs equal to the released ones (md5
8f7dc30b, bf8b8633, 45fc4551, cdf5a1e7). The release bars
(`signoff run --release`) on the same build also gave SIGNOFF PASS on all
four, and `make handoff` at each level gave one package per macro whose
manifest checks. The
power windows, peak current and IR drop in the highest window of the
three macros that the chip takes are in the integration notes, sections
5.1 and 6.1 (run 37), and the count of the speed grade's hand-off checks
in section 14.6.

The main open points are listed below. None of them fails a sign-off check.

- The highest power window is the highest of ten computed; the ranking by
  switched capacitance does not see the SRAMs' access energy, so a window
  with more SRAM accesses may draw more (run 37).
- Revision 2's worst changed path keeps +0.559 ns of setup slack at the slow
  corner, against +2.141 ns in release 1.3 (run 35).
- The derivative and the speed grade keep revision 1's drop of a byte that
  arrives as one leaves the full stream FIFO.
- The worst hold slacks at the fast corner, +0.084 ns in the block,
  +0.083 ns in the derivative and +0.062 ns in the speed grade, are what
  hold repair left with its margin of 0.1 ns.
- The speed grade's worst setup slack is +0.163 ns, and its route is free
  of overflow only with both of its floorplan changes (run 31).
- Global routing of the block leaves 124 overflowed edges, all with free
  tracks, and detailed routing ends with no violation.
- Two mutants of the full draw survive at all four levels, and the bench
  README argues that neither can change a port.
- The kit's density rules were not run, because no macro carries metal fill.
- Every macro holds more logic cells than the estimate of about 31,000.

The full list of open points is in the
[release notes](doc/release_notes.rst), section 2.3, with the history of
every release, and the table of runs with their records is in
[runs/README.rst](runs/README.rst).

## Build and test

The test command is `make ci`, which checks the derived copies and the
generated cases, and at each level runs the sign-off command's source
checks, the flow through placement (synthesis at revision 2), the reset
and equivalence checks and the early sign-off. `.ci/run` installs what it
needs and calls it; from a new clone of badae88 with an empty HOME, on an
otherwise idle machine, it passed in 16 min 53 s for the four levels, so
no check was moved to `make signoff`. The later commits change no step of
`make ci`.

`make signoff` rebuilds the four macros from a clean checkout to GDS and
runs the sign-off command and the project's own checks on each.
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
| `constraints/` | SDC of the `func` and `shift` modes, and the layout's additions |
| `flow/` | floorplan, macro, pin, power grid, scan, clock and route scripts |
| `scripts/` | the project's own layout and view checks and the IR feed points |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes and build flow |
| `runs/` | table of runs, run records, layout picture, recorded figures |
| `tools/` | tool include, synthesis script, simulator and equivalence jobs |
| `eco/` | revision 2's patches, spare-cell mapping and metal-only scripts ([eco/README.rst](eco/README.rst)) |
| `t4/` | the derivative's top, bench copies and flow settings ([t4/README.rst](t4/README.rst)) |
| `f160/` | the speed grade's top, bench and constraint copies and flow settings ([f160/README.rst](f160/README.rst)) |
| `views/` | the chip's views of the macros: release 1.2's abstract footprint of the block, release 1.4's of the derivative, release 1.5's of the speed grade |
