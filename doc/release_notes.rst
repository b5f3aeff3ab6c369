.. ---------------------------------------------------------------
.. release_notes.rst  Release 1.0 of the TT&R monitor block
.. ---------------------------------------------------------------

======================================
TT&R monitor release notes
======================================

1. Release 1.0
==============

Release 1.0 delivers ``ttr_monitor`` at ``TONE_COUNT`` = 3 as a flat hard
macro in IHP SG13G2, signed off at 140 MHz on the core clock and 50 MHz on
the fabric clock, with clock gating throughout and the outline frozen at
1,916.64 x 1,285.20 um. The signing run is run 13 of the table of runs, a
new clone of the release commit built with ``make signoff`` into an empty
build folder with the locked limits beside it.

2. Delivered
============

The chip's top-level owner receives the items of the following table,
collected by ``make handoff``.

=========================  ====================================================
Item                       Content
=========================  ====================================================
Layout                     GDS merged with the kit's cells and SRAMs
Abstract                   LEF with pins on Metal2 and Metal3, supply pins on
                           TopMetal1, obstructions over Metal1 to TopMetal1
Timing views               Liberty at the slow and fast corners, each written
                           in a session of its own
Netlist and parasitics     routed netlist with scan chains, SPEF
Constraints                one SDC for each mode and corner, every value
                           resolved
Hand-off simulation        the testbench's hand-off run on the netlist view,
                           with log, case files and how to rerun it
Records                    record and sign-off excerpt of the signing run
Documents                  specification, interface, integration notes,
                           design review and these notes
=========================  ====================================================

3. Sign-off
===========

The signing run gave SIGNOFF PASS with the lock compared and the kit's
main and extra DRC rules. The project's own checks passed, and the
placed-layout check reported one target missed, the starting utilization
(section 4). The release bars of the sign-off command, run on the same
build (``signoff run ... --release``), also gave SIGNOFF PASS. The run
record of run 13 gives the figures, and the integration notes those that
the top level needs.

4. Open points
==============

The following points are open in this release. None fails a check.

- Two mutants of the full draw and one of the control draw survive (a
  reset left out of ``u_demod.mid7`` and of the first acknowledge
  synchronizer flop, and the pair load of the decoder's sync unit made
  unconditional). The bench README argues that none can change a port
  within the specification.
- In test mode, a core reset pulse that spans no ``fab_clk`` edge during
  an access leaves that access hanging. The functional mode is not
  affected.
- The symbol loop cannot follow a beacon faster than four samples per
  symbol.
- The kit's density rules were not run, because the block carries no
  metal fill. The chip's fill step must cover it.
- The block holds 41,074 logic cells against the estimate of about
  31,000. Three tones is the count nearest the estimate.
- The starting utilization of the gated netlist in the frozen core is
  50.0%, two points under 52%. The outline stays frozen.
- At 4 and 5 tones only three bench runs are made, and only the 3-tone
  block is laid out.
