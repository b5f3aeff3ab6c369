.. ---------------------------------------------------------------
.. 26_t4_floorplan.rst  Floorplan trials of the four-tone derivative
.. ---------------------------------------------------------------

===================================================
Run 26: floorplan trials of ``ttr_monitor_t4``
===================================================

The derivative's floorplan was judged at placement and global route before
detailed routing. Both trials below ran the flow of commit 30cc07e from
synthesis to global route with six threads (four for the second), in
build folders of their own. The first is the committed floorplan, with a
channel of 19.20 um east of each survivor SRAM kept free of cells
(specification, section 12.2). The second moved both survivor SRAMs onto
the core's east edge, as at the block, in a copy of the macro script with
the channel width set to zero. Nothing else differed.

1. Global route
===============

The following table compares the two at global route. The first route
is the router's own, the final one follows the repair of design and
timing on its parasitics.

=====================================  =====================  =====================
Figure                                 Channel of 19.20 um    No channel
=====================================  =====================  =====================
overflowed edges before extra rounds   836, 1 short of        1,001, 27 short of
                                       tracks                 tracks
overflowed edges, first route          1                      4
overflowed edges, final route          1                      1
extra rounds of the router             6 of 30                6 of 30
Metal2 usage                           42.86%                 41.75%
wire length, global route              3,639,465 um           3,687,387 um
=====================================  =====================  =====================

In both, every remaining edge lies one track above the adjusted capacity
of Metal2 and the router stopped because all of them still had free
tracks:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

None of them lies beside a survivor SRAM. Without the channel the first
route's four edges stand in the logic above ``u_dlog0``'s pin halo (two
at x = 640.8 um), in the Viterbi logic west of ``u_surv1`` and in the
AHB pin gap below the power logs. With it, the first route ends on one edge in the
mixer and the final route on one edge in the Doppler log's read logic,
17 um above ``u_dlog1``'s pin halo. In the derivative the survivor
channel therefore does not decide the overflow, which comes from single
dense clusters of logic. The channel was kept, because the router had
27 edges short of tracks before its extra rounds without it against 1 with
it, and it cut 1.3% of the wire length.

2. Overflow map
===============

``make overflow-map`` on the committed floorplan's layout (run 27) reads
the router's report and names the nets through the edge:

::

    PLACE south of u_plog0.u_ram (pin edge): 1 edges in (151.2, 914.4) to (158.4, 921.6)
      (  151.20,   914.40) to (  158.40,   921.60)  vertical   Metal2           usage   9 of   8  macro 242.5 um  pin dc_valid 203.3 um  nets by guide Metal2 2 of 5
      nets (9): top 8, u_mixer 1

All nine are short nets of the mixer's adders within about 60 um of the
edge. Detailed routing ended with no violation.
