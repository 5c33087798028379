..
   ===========================================================================
   020_top_layout.rst  top placement, clock tree and routing
   ===========================================================================

=============================================
Runs 020 and 021: the top to GDS and sign-off
=============================================

1 Placement
===========

The first placement of the top stopped with the region overfilled::

   [ERROR GPL-0301] Utilization 104.4 % exceeds 100%.

The macro placer's default halo of 10 um put soft blockages round the fixed
partitions and bank macros, which closed the south strip and the channels
(2,294 um2 of rows left for 2,396 um2 of cells). The halo is set to zero in
the top's settings, and the rows keep their own 0.5 um keep-out. The top then
placed at 54.7% flat utilization with +114.7 ps of setup slack in ``func`` and
+737.7 ps in ``shift`` at the slow corner.

2 Clock tree
============

The bank clock pins are taken off ``clk_core`` before the tree is built. The
register tree's last stage is only about 50 ps at the slow corner, so hanging
the macros on it, as planned, cannot reach the 80 ps offset. Three ways were
tried on the placed design:

=====================================  ============================
Bank clock pins                        Offset at the slow corner
=====================================  ============================
on level-2 tree nets directly          40 to 73 ps, top skew 125 ps
one branch buffer per bank pair        60 to 75 ps
one branch buffer per macro pin        70 to 91 ps, mean 80.6 ps
=====================================  ============================

The last is kept. More of the macros' clock path is then unshared than the
plan assumed, so variation on the offset is larger than its estimate of 3 ps.
The routed figures are within the plan's tolerance.

=================================  ==============  ==============  ==========
Figure (routed, extracted)         Slow            Fast            Limit
=================================  ==============  ==============  ==========
top registers                      259 to 286 ps   145 to 166 ps
partition clock pins               101 to 113 ps   60 to 71 ps     240 ps
insertion, port to any sink        286.0 ps        172.1 ps        590 ps
skew through the hierarchy         50.2 ps         33.0 ps         100 ps
bank offset                        76.4 to 92.3    36.6 to 52.6    plan ±15
bank offset, mean                  84.3 ps         44.2 ps         80 / 50
=================================  ==============  ==============  ==========

3 Global route and hold
=======================

Repair of slew and load after global routing added 4,079 buffers on nets into
and over the partitions, though no limit was broken, and the incremental route
then stopped on congestion at the channel mouth between ``u_lane1`` and
``u_lane2``. Repair there is timing repair alone, and no slew, capacitance or
fanout violator is left.

With BUFx2 alone, hold repair took 4,274 buffers, 10.1% of the top's cell area
against the limit of 8%. About a third padded the partitions' PHY receive
inputs, where the lane's view asks for about 38 ps of hold at the fast corner
and the top's input has a minimum delay of zero. HB4xp67 is allowed for hold
repair at the top, which gives 28 ps in 0.102 um2 against 11 ps in 0.073 um2:
3,146 hold buffers, 263.1 um2, or 7.9%. That figure is close to the limit,
and 1.8 points of it pad the PHY receive inputs. Moving that hold into the
lane would take them off the top.

4 Routing and sign-off
======================

The router left no violation. The routed top meets timing in both modes:

=============  ===========  ===========
Mode, corner   Setup WNS    Hold WNS
=============  ===========  ===========
func, slow     40.9 ps      21.6 ps
func, fast     209.5 ps     6.2 ps
shift, slow    705.0 ps     21.6 ps
shift, fast    847.1 ps     6.2 ps
=============  ===========  ===========

The first whole sign-off of the top (run 021) passed every check but three::

   FAIL  lvs   fail gds/cells: 1 cells differ between the GDS and the
               database: snap_lane is not drawn as in its library
   FAIL  drc   fail gds/cells: (the same)
   ERROR record  runs/signoff.csv has no row for snap_top

Sixteen lane pins (``fab_tx_data[79:64]``, read by nothing) had pin shapes but
no drawn metal in the lane's GDS, so the top's wires ended on nothing. The
first fix drew them in the top's copy of the lane cell, which then differed
from the lane's own GDS. The pin shapes are now drawn in the lane's GDS, and
the top merges the lane unchanged. Its other figures: setup +41.3 ps and hold
+6.4 ps, static drop 1.02% of the supply (limit 2.5%) at 59.2 mW, mutants 29
of 30, coverage 100% of lines and 98.9% of branches.

5 Second sign-off (022)
=======================

With the pins drawn in the lane's own GDS, the lane signed off again (run
018), and the top, merged with that GDS unchanged, passed every check::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS snap_top: 30 passed; not applicable: frozen, antenna,
   faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``). Sign-off
timed the top by the lane's Liberty views, not flat, so paths inside the lane
are judged only by the lane's own run.
