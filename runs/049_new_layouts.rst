..
   ===========================================================================
   049_new_layouts.rst  both levels rebuilt from the changed RTL
   ===========================================================================

=====================================================
Runs 049 to 053: new layouts, sign-off and own checks
=====================================================

Both levels were rebuilt from the RTL of commit 3dda5b3 (run 048) with the
frozen floorplan, pins, grid, outline and flow settings. The top's bank clock
scheme had to change, as section 2 gives. The runs below were made in a build
folder of their own, on the 15 cores that other work shared.

======  =========  ================================================  =======
Run     Level      What                                              Commit
======  =========  ================================================  =======
049     snap_lane  ``signoff run signoff/snap_lane.toml --record``   3dda5b3
050     snap_top   ``signoff run signoff/snap_top.toml --record``    0a71e04
051     both       ``make check-own`` on runs 049 and 050            7377181
052     both       DRC draws of the new GDS                          7377181
053     both       mutant draws 1 and 2 on the changed RTL           7377181
======  =========  ================================================  =======

Both sign-off runs ended in SIGNOFF PASS, with sign-off's equivalence of the
new netlists with their RTL, and every own check passed::

   SIGNOFF PASS snap_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snap_top: 30 passed; not applicable: frozen, antenna, faults, record
   own_skew_schedule          PASS  largest distance from plan 10.2 ps, schedule in runs/skew_schedule.txt
   slack_table PASS  16 rows; under 20 ps setup or 5 ps hold: none

Runs 049 and 050 used the bench of commit 3dda5b3. The release run (run 055)
passed the whole sign-off again with the cases of the review in the bench.

1 Figures against the frozen layouts
====================================

The table gives every figure of the slack table and the own checks that
moved, against runs 036 to 038, in ps unless named.

==============================  ============  ============  ======
Figure                          Frozen        New           Change
==============================  ============  ============  ======
lane setup, func SS             96.1          62.8          -33.3
lane setup, func TT             165.2         145.0         -20.2
lane setup, func FF             202.9         185.3         -17.6
lane setup, shift SS            382.8         372.3         -10.5
lane hold, SS                   28.8          23.1          -5.7
lane hold, FF                   9.6           8.6           -1.0
top setup, func SS              49.7          39.7          -10.0
top hold, FF                    5.2           7.9           +2.7
flat setup, func SS             115.9         82.5          -33.4
flat setup, func FF             248.8         231.6         -17.2
flat setup, shift SS            382.1         364.5         -17.6
hold buffers, lane (%)          2.90          3.03
hold buffers, top (%)           4.85          5.19
bank offset, slow               70.2 to 88.4  69.8 to 82.8
bank offset, fast               48.4 to 57.3  43.7 to 53.2
static IR drop, lane (%)        0.24          0.28
static IR drop, top (%)         1.10          1.10
==============================  ============  ============  ======

Each figure more than 10 ps thinner was read from its path.

- Lane and flat func setup. The worst path is still ``fab_rx_ready`` to the
  enable of the skid entry's clock gate (``u_rx_out.u_skid_gate``), against
  the port budget of 630 ps and the gate's setup of 76 ps. The mark of the
  output register enters ``cap_from_out`` and so the choice of the output
  step that ``fab_rx_ready`` makes, and synthesis rebuilt that cone with
  one gate more: 119.9 ps from the port to the enable, against 93.4 ps on
  the frozen layout, with the clock arrivals within 1 ps of each other. In
  the flat top the same path of lane 2 is the worst, 82.5 ps.
- Lane and flat shift setup. The worst is the path from a receive FIFO
  entry on ``rx_clk`` to ``u_deskew.age_reached``, timed by its crossing's
  maximum delay. It lost about 10 ps to placement alone.
- Top func setup, exactly 10 ps thinner. The worst path is still lane 3's
  ``scan_out[3]`` to the top's ``scan_out[15]``, timed in func mode.

Nothing else is under 20 ps of setup or 5 ps of hold at any mode and corner.

2 The bank clocks
=================

The first rebuild of the top with the changed partition put no upper net of
the clock tree near banks 2 and 3, and hanging each bank clock pin on a
nearby tree net, the frozen scheme, left the routed offsets at 38.7 to 63.8
ps at the slow corner against the planned 80 ± 15 ps. Widening that search
to 150 um did not help, since the nets that arrive early enough lie too far
from those banks. Each bank clock pin is now driven from the tree's root net
through a chain of its own (implementation specification, section 5.2). The
chains took three to five stages, and bank pairs 1 to 3 use the most that
the flow allows, so a longer allowance would bring ``u_bank3_payload``
(69.8 ps, 10.2 ps off plan) nearer. The first rebuild with the frozen
scheme also needed 6.7% of the top's cell area in hold buffers, against 5.2%
now.

3 Congestion
============

The top's last global route (after repair) has 3,124 gcell edges over
capacity, 3,746 tracks in all, against 5,408 tracks in run 044. Most edges are
one track over. The picture (runs/snap_top_congestion.png, drawn by ``make
picture-top-congestion`` with flow/scripts/congestion_image.py) shows them
over bank pairs 1 and 2 and in the strip of the band between those banks and
the partitions, as in run 044. Detailed routing ended clean at both levels.
The fix of that congestion is left for later work.

.. image:: snap_top_congestion.png
   :width: 600

4 DRC coverage
==============

The partition's 42 windows were all checked: run 049's draw covered 36, seed
1 five more and seed 5, chosen by a probe, the last one. No draw gave a
marker. At the top, seeds 1 to 30 were probed first for their windows (flow
script drc_probe.py), and the draws were run in order of the unchecked
windows that each adds, beside the other runs. The coverage reached is in
runs/drc_windows_snap_top.txt and in section 1 of the record of runs 052 to
056.

5 Mutants
=========

Draw 0 of each level ran in runs 049 and 050 with the bench of 3dda5b3 and
again in the release run with the review's cases. Draws 1 and 2 ran with the
final bench. The survivors are given in section 2 of the record of runs 052
to 056.
