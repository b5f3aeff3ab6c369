.. ---------------------------------------------------------------
.. 12_closure_signoff.rst  Clean rebuild of the gated block
.. ---------------------------------------------------------------

==============================================
Run 12: clean rebuild of the gated block
==============================================

Run 12 took a new clone of commit 9da9a41 into an empty build folder, with
the locked limits beside the checkout, and ran ``make signoff`` with eight
threads in 30 minutes. Its final DEF equals run 11's byte for byte. The
verdict line was:

::

    SIGNOFF PASS ttr_monitor: 31 passed; not applicable: frozen, rebuilt, levels

The ``lock`` check passed (2 of 2), so the die-area goal of the locked
limits was judged: 2,463,266 um2 against at most 2,465,000 um2. The
figures recorded from run 11 were met, and every own check passed, with
the placed check's starting utilization (50.0%) listed in
``signoff/pending``. The routed netlist was proved equal to the RTL.

1. Worst paths
==============

``make worst-paths`` timed the routed layout with the sign-off command's
own parasitics, one corner per session, and gave the sign-off slacks. The
three worst paths are given in the following table.

=====================  ====================================  ====================================  ======  =========================  ==============
Check                  Startpoint                            Endpoint                              Levels  Main cells (ns)            Clock skew
=====================  ====================================  ====================================  ======  =========================  ==============
setup, func, slow      ``u_demod.u_sub_loop.product_2[0]``   ``u_demod.u_sub_loop.frequency[25]``  30      nor2_1 0.387, a21o_2       -0.248 ns
+0.729 ns                                                    (D)                                           0.298, a21o_1 0.277
hold, func, fast       ``u_broadcast.copy_q[11]``            ``u_carrier_pll.stage7_q[11]`` (SCD)  0       none (scan hop)            +0.141 ns
+0.070 ns
hold, shift, fast      port ``scan_in[5]``                   ``u_dlog0.read_data[53]`` (SCD)       1       input buffer buf_1 0.076   capture at
+0.036 ns                                                                                                                             0.947 ns
=====================  ====================================  ====================================  ======  =========================  ==============

The diagnosis and the next change for each are as follows.

- Setup. The subcarrier loop filter's frequency word sums its two products
  through a 30-cell carry chain, and its gate's subtree captures 0.248 ns
  before the launching product register. The next change is to register
  the product sum one update earlier, which the update rate leaves room
  for, or to build the filter's gated subtrees to the depth of its product
  registers.
- Hold, func. A scan hop runs from the broadcast copy straight into the
  scan data pin of the carrier PLL's first register, whose gated clock
  arrives 0.141 ns later. The SCD hold check has no condition on the scan
  enable, so it is timed in func mode too. The next change is to stitch
  each chain within one gate's group where placement allows.
- Hold, shift. The layout's constraints leave the scan inputs free, so no
  hold repair acts on them, and the margin is what placement left between
  the pin buffer and a log read-data register behind its read gate. The
  next change is to repair hold against the shift-mode scan-input budget,
  or to place a delay cell after each scan input buffer.

The ten worst setup endpoints of ``func`` at the slow corner lie in three
units, as the following table shows.

=================  =======  =====================================================
Unit               Count    Slack (ns)
=================  =======  =====================================================
``u_demod``        8        +0.729 to +0.777, loop filter products and words
``u_mixer``        1        +0.756, ``ic_low[21]``
``g_tone[2]``      1        +0.781, ``product_i[22]``
=================  =======  =====================================================

Before the gating, in run 10, the ten worst were five in the decoder's
sync compare, two each in the demodulator and carrier PLL and one in a
tone. The decoder's sync compare, whose launching register ``best_key``
now sits behind a gate, is no longer among them. The cause of that gain
was not analysed further.

2. Global-route overflow
========================

The global route ended with 4 overflowed edges, all vertical on Metal2 and
each one track over (22 in run 10). ``make overflow-map`` placed them as
follows.

================================  ============================  ===========================================
Place                             Edges                         Cause
================================  ============================  ===========================================
(785, 410) to (828, 482) um,      2, usage 8 of 7 and 6 of 5    dense unnamed logic of the register file,
285 um above ``u_dlog0``                                        12 of 14 nets local, one ``scan_en`` branch
(331, 662) to (338, 871) um,      2, usage 6 of 5               dense logic of the broadcast and carrier
between the west pins and                                       PLL, 12 local nets
``u_plog0``
================================  ============================  ===========================================

No edge lies at a macro or a pin gap. The 19 edges of run 10 in the east
pin ring beside ``u_surv1``, which carried decoder nets from cells placed
below that SRAM, are gone. The gated decoder is smaller (synthesis gave
2,218 fewer cells for its change alone), but whether that moved its cells
was not examined. The overflow is
local pin density in logic, where the global router leaves five vertical
Metal2 tracks per gcell edge after its adjustment of 0.65. The detailed
router cleared every edge with no marker. The next change is cell padding
on those two regions, or an adjustment of 0.6 on Metal2, judged at global
route.

3. Not covered
==============

The paths were timed with the sign-off command's parasitics and the
project's own script. The reasons given for the overflow rest on the cell
positions of the DEF and the nets of the congestion report, and were not
tested by a further run.
