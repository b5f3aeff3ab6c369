.. ---------------------------------------------------------------
.. 25_t4_synthesis.rst  First synthesis of the four-tone derivative
.. ---------------------------------------------------------------

===================================================
Run 25: first synthesis of ``ttr_monitor_t4``
===================================================

The derivative was synthesized from the level of commit 2aecda2 (units of
release 1.3 with the top written by ``make derivative-files``), with its
clock gates and the six SRAM macros, at the slow corner and 7.14 ns. The
units' RTL, the constraints and the synthesis script are the block's, so
later commits rebuild the same netlist. The synthesis report and the
sign-off command's size check gave the following counts, against the
block of release 1.3 counted the same way.

=========================  ==================  ==================
Item                       ``ttr_monitor``     ``ttr_monitor_t4``
=========================  ==================  ==================
all cells                  44,246              47,697
SRAM macros                6                   6
buffers                    2,608               2,760
tie cells                  10                  10
logic cells                41,622              44,921
registers                  5,412               5,883
clock gates                131                 137
cell area, Liberty         628,544 um2         687,026 um2
=========================  ==================  ==================

The fourth tone adds 3,299 logic cells against the plan's estimate of
about 3,400, and 471 registers: 281 in the correlator itself, 128 in the
register file (80 in the dump shadow set, 32 in the tone's frequency and
16 in its aiding ratio), 48 in the carrier loop's aiding of the fourth
tone, 12 in the sample broadcast and 2 in the sample input. Six clock
gates are new, three in the correlator, two in the register file and one
in the carrier loop. The cells ceiling of the derivative's limits is
62,000. The sign-off command counts 47,691 cells in the same netlist,
without the six SRAMs.

The outline of the derivative is derived from this netlist (specification,
section 12.1). The placed-layout check counts its cell area from the
cells' LEF sizes as 687,195 um2, which with the SRAMs' 565,255 um2 gives a
core of 2,408,558 um2 at 52%, rounded up to 3,969 sites by 336 rows
(1,905.12 x 1,270.08 um, 51.76%).

The synthesis estimate, with ideal clocks, wires by fan-out and no
repair, shows the block's late paths, the demodulator's timing rounding
and the correlators' products:

::

    worst slack -1.6848
    total negative slack -425.2562
    Endpoint u_demod.timing_round[24]$_DFF_PP0_/D, slack -1.6848
    Endpoint g_tone[3].u_tone.product_q[22]$_DFF_PP0_/D, slack -1.5602

The block's synthesis gives -1.2891 ns by the same estimate. Sizing and
repair in the layout meet them, as at the block (run 27).
