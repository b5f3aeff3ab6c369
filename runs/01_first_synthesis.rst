.. ---------------------------------------------------------------
.. 01_first_synthesis.rst  First synthesis and the tone count
.. ---------------------------------------------------------------

=========================================
Run 01: first synthesis at four tones
=========================================

The whole block was synthesized at ``TONE_COUNT`` = 4 from the first full
RTL (the working tree that became commit c208ea4), with the six SRAM
macros, at the slow corner and 7.14 ns.

The synthesis report gave the following counts.

=========================  ============  ===============
Item                       Count         Area (um2)
=========================  ============  ===============
all cells                  52,339        1,290,189
SRAM macros                6             565,255
buffers and ties           2,766         about 36,600
logic cells                49,567        about 688,300
registers                  5,871
=========================  ============  ===============

The logic count is 1.6 times the 31,000-cell estimate. The largest units
were the carrier PLL (about 8,100 cells with its three-product loop filter),
the subcarrier demodulator (about 10,600 with two loop filters), the mixer
(5,300) and each tone correlator (3,400). A tone correlator is the only unit
that the accepted range of 3 to 5 scales, so three tones come nearest to the
estimate. The next synthesis at three tones gave 49,119 cells, of which
45,643 are logic (run 03).

The synthesis estimate showed two kinds of late paths:

::

    Endpoint u_fab_reset_core_sync.stage1$_DFF_PN0_/RESET_B, slack -4.2314
    Startpoint fab_rst_n, rising edge of fab_clk
    Endpoint u_demod.u_sub_loop.product_2[30]$_DFFE_PP0P_/D, slack -1.2545
    Endpoint g_tone[0].u_tone.product_i[22]$_DFF_PP0_/D, slack -1.2044

The first is the fabric reset pin going straight to the clear pins of the
core's synchronizer. Its 10 ns AHB input budget counts inside the 7.14 ns
crossing bound, so no constraint can meet it. The RTL now takes that
synchronizer's input from a ``fab_clk`` register of the pin (commit
c208ea4), and the path became a register-to-register crossing. The others
are single-cycle 12 x 12 and 16 x 16 products judged without repair. The
placed and routed runs met them after sizing (runs 02 and 03), so the RTL
was left as it is.
