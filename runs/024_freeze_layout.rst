..
   ===========================================================================
   024_freeze_layout.rst  outline at RTL freeze, hold and bank clocks
   ===========================================================================

=====================================================
Runs 024 to 029: the outline at freeze, hold and skew
=====================================================

1 Outline from measured area
============================

At RTL freeze the partition's core was first sized for the routed cell area
of run 018 (2,123.7 um2) at 62%, in the first cut's height-to-width ratio of
1.37, and the die for 56% flat as 242.46 x 121.23 um. The partition grew to
52.11 x 70.74 um and the band above the partitions shrank to 45.1 um, which
left 3.1 um under the macros. The top's global routing failed (run 024)::

   M6   230044   109759   47.71%   3 / 0 / 3949
   Total                  26.42%   8 / 10 / 6206
   [INFO GRT-9011] Tightest area (167.6, 73.0) (169.9, 75.2) um: 150% of what
   detailed routing can fill

Every wire from the band into a partition's north pins turns along that
strip. A ratio of 1.285 brought the band back to 47.25 um with 5.25 um under
the macros, as in run 020, and the top routed without a violation (run 025).

2 Hold buffers at the top
=========================

Run 025 met timing, but its hold buffers came to 3,915 (318.0 um2, 9.5% of
the top's cell area) against the limit of 8%. Of these, 1,687 were added in
the repair on global routes, 736 of them on the capture inputs from the
partitions, which had needed none after the clock tree. On global routes
the tree's estimate put the top's latest register at 322.7 ps, where
extraction later read 286.3 ps. The global-route stage now repairs setup
alone, and hold is repaired on extracted wires by the scripted stage that the
lane already used. That stage still added 1,647 buffers (run 026, 9.2%), so
most of the padding was real.

The buffers of run 026 were then sorted by the endpoint they pad, by a
short script over the routed DEF. Its areas are approximate and add up to
300.9 um2, against 308.5 um2 in the flow's report.

================================================  ============  ========
Endpoint                                          Buffers       um2
================================================  ============  ========
scan inputs of the top's flops (shift mode)       about 1,500   115.8
partition PHY receive inputs                      647           57.3
capture registers from the partitions             605           45.5
bank macro write data                             396           29.3
other                                             about 730     53.0
================================================  ============  ========

The largest share was in shift mode. The chains were stitched by location
alone, and the entries of a FIFO sit side by side on branches of separate
clock gates, which the tree balances only coarsely. A chain therefore crossed
between branches at nearly every flop, as in this path of run 025 at the fast
corner::

   launch  ...g_entry_gates[1].u_entry_gate.u_icg/GCLK   130.4   CLK at 148.8
   capture ...g_entry_gates[2].u_entry_gate.u_icg/GCLK   151.6   CLK at 173.6

The stitcher now keeps the flops behind each clock gate together, placed
among the others at their centroid (run 027). The shift-mode padding fell in
both levels:

=====================  ==============  ==============
Hold buffers           Run 026         Run 027
=====================  ==============  ==============
snap_lane              1,575 (5.7%)    627 (2.7%)
snap_top               3,877 (9.2%)    2,677 (6.4%)
=====================  ==============  ==============

The partitions' PHY receive inputs still take about 57 um2 at the top, as
noted in run 020, and the capture inputs about 45 um2. Neither was moved into
the partition.

3 Outline again, and the channels
=================================

The cell areas of run 027 were smaller than those of run 018, so both levels
were sized again from them: the partition's 2,062.4 um2 at 62% in a ratio of
1.30, and the flat 15,879.8 um2 at 56%, giving a die of 241.38 x 120.69 um.
Global routing then overflowed at the corners of the channel mouths, mostly
between ``u_lane1`` and ``u_lane2`` (run 028)::

   Total                  26.11%   9 / 11 / 558
   [INFO GRT-9011] Tightest area (117.4, 70.7) (119.7, 73.0) um: 128% of what
   detailed routing can fill

The placer had put 1,387 cells of the band's logic (188.6 um2, 34% of the
area) into that channel, and every net of theirs leaves north through its
mouth. Soft placement blockages over the three channels keep global placement
out and still let repair buffers in. The top then routed without a violation
(run 029).

4 Bank clock offsets
====================

Before these runs the bank clock branches were set for the slow corner
alone, and lane 0's pair missed the fast corner's bound (31.9 and 32.7 ps
against 50 +/- 15 ps). On these branches the fast offset runs about 38 ps
below the slow one, whatever the tree net. After the branches are hung, each
is now tried on the five tree nets nearest in arrival within 60 um and in
four buffer sizes, and kept where the larger of its two errors is least.

=====================  ==============  ==============  ==============
Bank clock offset      Run 020         Run 029         Plan
=====================  ==============  ==============  ==============
slow corner            76.4 to 92.3    71.8 to 89.2    80 +/- 15 ps
fast corner            36.6 to 52.6    49.4 to 57.6    50 +/- 15 ps
=====================  ==============  ==============  ==============

These figures are the flow's own extraction. The schedule that the project's
check writes from sign-off's parasitics is in runs/skew_schedule.txt.

5 Results
=========

The routed figures of the lane of run 028 and the top of run 029 at the slow
(SS) and fast (FF) corners, from the flow's reports, are below.

=============================  =====================  =====================
Figure                         snap_lane              snap_top
=============================  =====================  =====================
cell area                      2,072.0 um2            3,278.3 um2
utilization                    62.2%                  55.7% flat
setup slack, SS                +94.0 ps               +50.5 ps
hold slack, FF                 +9.7 ps                +5.5 ps
hold buffers                   662 (2.9%)             1,980 (4.9%)
router violations              0                      0
insertion, SS                                         277.6 ps
skew through the hierarchy                            46.0 ps
=============================  =====================  =====================

The whole sign-off of the lane first failed only its record check (run 030),
because the cell area, power and wire length had moved from the figures of
run 018. It was run again with ``--record`` (run 031). A first top sign-off
was stopped within a minute, because the committed bump sites were still
those of the first cut and its rebuilt check would have failed. With the new
sites committed, the top passed (run 032, with ``--record``). The project's
own checks all pass on these layouts (run 033), the skew schedule among them.

=============================  =====================  =====================
Sign-off figure                snap_lane (run 031)    snap_top (run 032)
=============================  =====================  =====================
verdict                        SIGNOFF PASS           SIGNOFF PASS
setup slack, SS, func          +96.1 ps               +49.7 ps
hold slack, FF, func           +9.6 ps                +5.2 ps
setup slack, SS, shift         +382.8 ps              +696.3 ps
clock skew                     16.1 ps                31.0 ps
static IR drop                 0.24%                  1.10%
DRC violations                 0                      0
die                            52.704 x 68.040 um     241.380 x 120.690 um
=============================  =====================  =====================

Excerpts of both runs are in runs/signoff_snap_lane.txt and
runs/signoff_snap_top.txt, and the schedule in runs/skew_schedule.txt.

6 Sign-off from a clean checkout
================================

``make signoff`` was run in a fresh clone with the specification's limits
beside it. In the first run (run 034) both levels were rebuilt and passed
their sign-off with the record check passing, but the scan shift check could
not run::

   own_scan_shift  FAIL  cannot run: cannot read chain list
   build/snap_top/scan_chains.txt: No such file or directory

The top's chain list had been written only by its placement report, which
``make signoff`` does not run. The routed views now carry it too. In the
second run (run 035) every step passed in 31 minutes on 15 cores, and the
routed DEF of both levels was equal to that of runs 028 and 029.
