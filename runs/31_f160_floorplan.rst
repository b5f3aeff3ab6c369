.. ---------------------------------------------------------------
.. 31_f160_floorplan.rst  Global-route overflow of the speed grade
.. ---------------------------------------------------------------

=====================================================
Run 31: global-route overflow of ``ttr_monitor_f160``
=====================================================

The trial layout (run 30) met timing, but its global route ended on five
overflowed Metal2 edges, each one track above the adjusted capacity.
Three layouts were judged at global route against it, each from
synthesis with six threads in a build folder of its own, at commit
f44531e with the settings named below. Detailed routing of all four
ended with no violation, but the plan starts detailed routing only from
a global route without overflow.

1. Cause
========

``make overflow-map`` on the trial layout placed the edges north of
``u_dlog1``'s pin halo (two), west of ``u_surv1``, north of ``u_dlog0``
and south of ``u_plog0``. Four of the five lie in global-routing cells
whose vertical Metal2 capacity is 7 tracks, against 17 beside them:

::

    (  957.60,   259.20) to (  964.80,   266.40)  vertical   Metal2   usage   9 of   7
    (  828.00,   504.00) to (  835.20,   511.20)  vertical   Metal2   usage  18 of  17

These cells lie under TopMetal1 straps (x = 961.0 um is a strap's
centre), whose via stacks down to the Metal1 rails take the rest of the
tracks. The nets through them are short local nets of the logic there.

2. Layouts
==========

The following table gives the four layouts at the final global route,
after the repair of design and timing. The worst slack is the flow's own
estimate at its last stage, not the sign-off figure.

====================================  ============  =========  ==========  ==============
Layout                                Overflowed    Metal2     Wire        Worst slack
                                      edges         usage      length      (flow)
====================================  ============  =========  ==========  ==============
trial: density 0.62                   5             44.82%     3,446,353   +0.19 ns
density 0.58                          3             n/a        3,444,748   +0.32 ns
strap columns at 40%, density 0.62    175           46.60%     3,550,530   +0.34 ns
strap columns at 40%, density 0.58    0             47.17%     3,591,563   +0.34 ns
====================================  ============  =========  ==========  ==============

Lowering the placement density spread the logic and left three edges,
all under TopMetal1 straps (x = 923.2, 961.0 and 91.6 um), at 8 of 7
tracks. A partial placement blockage of 40% over each TopMetal1 strap,
the share of the Metal2 tracks that the via stacks leave there
(``f160/flow/strap_columns.tcl``), took about 6% of the free area out of
the placement. At a density of 0.62 that pushed the logic into the
survivor channel east of ``u_surv0`` and its pin ring, where 171 of the
175 edges stood. At 0.58 the placer had the room, and the global route
ended with none:

::

    Total          1477818        371559           25.14%             0 /  0 /  0

The last layout was kept, for 4% more global-route wire than the trial.
Its sign-off is run 32.
