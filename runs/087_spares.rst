..
   ===========================================================================
   087_spares.rst  spare cells and new layouts of release 1.3
   ===========================================================================

==================================================
Runs 087 to 099: spare cells and release 1.3
==================================================

Release 1.3 takes the restore mask change of release 1.2 into the RTL and
lays out both levels again with spare cells (implementation specification,
section 11). Run 087 checked the RTL and its tests, run 088 derived the
spares' budget, run 089 built the layouts, runs 090 to 092 signed off and
checked a first pair of layouts, runs 094 to 096 the final pair, run 093 ran
the top's mutant draws, run 097 the DRC draws, run 098 the release from a
clean checkout and run 099 CI.

1 RTL and tests (run 087)
=========================

At commit 178eee4 rtl/ holds release 1.1's RTL with the restore mask patch
applied, equal to the specification's lock, and the testbench patch is part
of tb/. ``make bench`` passed all 12 runs, ``make bench-checks`` all 12 runs
with the bound assertions, and ``make bench-bad`` caught every one of the 12
bad copies of the RTL in tests/cases/mask_*.patch, the assertion firing where
a copy asks for it. ``make equivalence`` proved the replay with the mask at
zero and the registers away from 0x000B equal to those of release 1.1 (commit
ac29e4d) from reset in 8.4 s, and ``make equivalence-bad`` found a proven
difference on each of its three bad copies.

2 Spare budget (run 088)
========================

``flow/scripts/spare_wire_cost.tcl`` timed a register, one spare cell and a
second register at SS with both wires loaded at 0.173 fF/um, for every cell
of the cluster. ``flow/scripts/unit_slack.tcl`` read sign-off's DEF and SS
parasitics of release 1.2 (runs 069 and 081) and gave the worst endpoint of
each unit::

   snap_lane  u_rx_out  1990 endpoints  worst 109.5 ps
   snap_top   u_cycle    104 endpoints  worst 156.8 ps

A third of each gives the distances of 10.5 and 17.0 um in the plan's
section 11.3. A first trial of the spare stage right after global placement,
on release 1.2's database, left the clusters of the control gap up to 9 um
from their points after legalization, so the stage runs at the end of
placement.

3 Layouts (run 089)
===================

Each layout attempt below was judged at global route and by the spare check
of the routed levels. Placement and routing of both levels take about four
minutes, so every attempt was built whole.

==  ====================================  ========  ==============  ======  ============
#   Change                                Overflow  Bank offset,    Hold    Spare check
                                                    slow (ps)       bufs.
==  ====================================  ========  ==============  ======  ============
1   15-cell clusters in two rows          59        63.2 to 78.5    1,788   not yet
2   17 cells in three rows, lane repair   90        63.2 to 78.5    1,999   not yet
    margin 110 ps
3   chain lengths chosen again on the     90        70.5 to 78.9    1,977   not yet
    registers' final mean
4   anchors 3 um from the bank macros     97        72.0 to 76.8    2,521   not yet
5   chains stop within 5 ps of plan       92        68.7 to 91.5    2,629   not yet
6   lane repair margin back to 10 ps      57        69.3 to 92.0    1,997   top fails:
                                                                            17.23 um,
                                                                            3 tracks
7   anchors to the nearest placeable      45        78.2 to 93.6    1,862   top fails:
    spot, routing room over clusters                                        17.17 um
8   a cluster for each register left out  85        74.6 to 90.6    2,025   passes
    of reach
9   anchors 5 um from the macros          ..        ..              ..      stage stops
10  routing room only 5 um or more from   72        73.7 to 89.3    2,014   passes
    a macro
11  blocked points back to their          65        64.6 to 81.8    2,397   passes
    registers' mean
12  chains kept nearest the plan          66        75.9 to 82.5    2,327   passes
13  anchors 6 um from the macros' pin     64        73.1 to 80.9    1,989   top fails:
    sides                                                                   9 tracks
14  routing room over every cluster       45        73.4 to 80.6    2,001   passes
==  ====================================  ========  ==============  ======  ============

The bank offsets came out of plan in attempts 1 and 2 because grown chains
load the root net less, so the registers' mean moved 15 ps earlier after the
chains' lengths were chosen. The lengths are now chosen again on the new
mean. The lane's setup repair margin of 110 ps kept the lane's worst control
slack at 126 ps, but sped up its input paths, so that the top needed about
600 more hold buffers and overflowed more in the slice gaps (attempts 2 to
5). It was set back, and a repair of setup on the routed lane alone gained
0.9 ps and was dropped. In attempt 9 the 8 um gap between lane 0's stamp
macro and lane 1's payload macro had no free spot left for its registers'
cluster. The overflow stands at the pin edges of lane 1's stamp macro and
lane 2's payload macro, as in release 1.1, and moved by up to 40 tracks with
small changes of placement. Clusters pressed against those edges (attempts 7
and 8) raised it. On attempt 10's placement global route gave 74 tracks
without any routing room and 72 with it, and on attempt 13's placement 64
with room over the clusters away from the macros and 45 with room over every
cluster. Attempt 14 is the layout of release 1.3::

   [INFO FLW-9413] spare cells: 3 clusters added for registers out of reach
   [INFO FLW-9407] spare cells: 55 clusters at a pitch of 12.5 um
   [INFO FLW-9412] spare routing: capacity of M3 M4 cut by 0.5 over 55 clusters
   [INFO GRT-9010] 45 gcell edges exceed the adjusted capacity by 45 tracks

``make spare-check`` on the routed levels::

   spare_check_snap_lane PASS  4041 control registers, 32 of 32 clusters full,
     worst distance 9.94 um (limit 10.5), fewest free M3 and M4 tracks 12
   spare_check_snap_top  PASS  3174 control registers, 55 of 55 clusters full,
     worst distance 14.80 um (limit 17.0), fewest free M3 and M4 tracks 11

Spare flops lie a median of 8.9 um (lane) and 1.8 um (top) from the nearest
ungated ``clk_core`` leaf, at most 24.9 and 10.5 um. Both levels are rebuilt
equal from their files: a whole rebuild gave the same DEFs (lane 8eff88ad,
top 5160f326).

4 Sign-off (runs 090 to 095)
============================

Runs 090 and 091 passed on attempt 5's lane and an earlier top, and run 092
ran the own checks on them. The lane was built again after the spare stage's
last changes, so runs 094 and 095 (``--record``, commits 8473bac and
665ff3e) are those of release 1.3: SIGNOFF PASS for the lane (27 checks) in
10 minutes and for the top (30 checks) in 15. The lane's setup slack at SS is
13.0 ps thinner than in release 1.2. Its worst path runs from
``fab_rx_ready`` into the enable of the receive skid buffer's clock gate::

   0.1615  ^ u_deskew.g_entry[14].stored[9]$_DFF_P_/CLK  (port budget's reference)
   0.8656  ^ u_rx_out.u_skid_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
   1.0813  ^ u_rx_out.u_skid_gate.u_icg/CLK
  -0.0884    library setup time
   0.0973    slack (MET)

The port's budget counts from a register behind a clock gate, 80 ps later
than the gate's own clock, and repair left the gate in LVT at 88.4 ps of
setup, where release 1.2 had an SLVT gate at 74.8 ps. This is the lane's
only control endpoint under the 109.5 ps on which the spare distance is
based (``unit_slack``: 97.0 ps). The top's worst control endpoint is
``u_cycle`` at 162.3 ps, above its basis of 156.8 ps.

5 Own checks (runs 092 and 096)
===============================

``make check-own`` passed every check on runs 094 and 095 (run 096), in
1.6 minutes, and ``make port-report`` then read the clock arrivals and the
interface slack flat for the integration notes. The spare flops are left out of the scan shift (32 in the lane,
55 at the top), and every chain shifts. Utilization, hold buffers and SLVT
count the logic without spares. No slack table row is under 20 ps of setup
or 5 ps of hold.

6 Release 1.3 against release 1.2
=================================

The table compares every target with release 1.2 (runs 069, 081 and 082).
Figures of the flat top and the clock come from the own checks.

==================================  ==================  ==================
Figure                              1.2                 1.3
==================================  ==================  ==================
setup slack, SS, lane / top         +110.3 / +71.5 ps   +97.3 / +80.1 ps
hold slack, FF, lane / top          +8.3 / +5.6 ps      +9.1 / +5.6 ps
hold slack, SS, lane / top          +23.4 / +20.9 ps    +23.5 / +24.4 ps
flat setup SS / hold FF             +117.7 / +5.6 ps    +115.2 / +5.6 ps
insertion, partition                154.2 ps            139.9 ps
insertion, port to sink             273.8 ps            262.4 ps
skew, partition / hierarchy         16.0 / 32.4 ps      17.3 / 31.2 ps
bank offsets, slow                  71.9 to 81.2 ps     72.6 to 79.9 ps
bank offsets, fast                  42.9 to 53.6 ps     44.9 to 50.4 ps
hold buffers, lane / top            3.07 / 3.58%        2.97 / 4.84%
SLVT, lane / top                    0.7 / 3.8%          0.87 / 3.32%
utilization, lane, no spares        62.5%               62.4% (64.0% with)
utilization, top flat, no spares    56.1%               56.1% (57.2% with)
static IR drop, lane / top          0.23 / 1.19%        0.17 / 1.20%
power, top, workload at TT          59.82 mW            60.27 mW
spares' leakage, TT, all levels     ..                  about 1.5 uW
global route overflow, top          60 (release 1.1)    45 tracks
wire length, lane / top             72,815 / 238,718    73,660 / 238,112 um
==================================  ==================  ==================

The spares' leakage is the mean of each cell's state leakage in the TT
library, 8.2 nW a cluster, so it is an estimate. The top's hold buffers grew
by 516 cells, most in the south strip and the slice gaps, on the lanes'
receive inputs and the slices' capture registers, whose hold the lane's new
layout changed.

7 Mutants (runs 093 to 095)
===========================

Draw 0 in the whole sign-off left survivors 10 and 28 at the top and 5 and
98 at the lane, those of releases 1.2 and 1.0. Draws 1 and 2 of the top (run
093, 448 s and 367 s) caught 96.7% and 100% over all modules and 90% and 95%
in control, with survivors 8, 101 and 107, and 99, as in release 1.2. The
bound assertions still fire on mutants 8, 99 and 101, and mutant 107 keeps
the evidence of an assertion that holds in every run. The lane's draws 1 and
2 are those of release 1.0.

8 DRC (run 097)
===============

Sign-off's DRC checks a sample of each die's 10 um windows, and further
draws by seed (``make drc-draws-LEVEL``, four jobs each) were chosen from the
windows that earlier draws of the same seeds had taken, so that windows
holding spare cells came first. A seed's windows moved by up to four of 65
between layouts, so every draw's windows were read back from its clipped GDS
(``make drc-coverage-LEVEL``). Seeds 37 to 84 of the top were probed first
(``flow/scripts/drc_probe.py``), which found the seeds that draw the last
three windows with spare cells::

   drc_windows_snap_lane PASS  2 draws, 42 of 42 windows checked, no marker
   drc_windows_snap_top  FAIL  15 draws, 220 of 325 windows checked; 105 windows never checked

The lane's spares reach all 42 of its windows, and the default draw and seed
1 checked them all. At the top the default draw and seeds 1, 32, 7, 22, 36,
38, 43, 64, 54, 69, 62, 76, 50 and 84 (653 to 705 s each, up to three side
by side) checked all 62 windows that hold spare cells and 220 windows in
all. Of the 105 left, 94 lie below the band, over the partitions and the
channels, and 11 in the band. No draw found a marker that sign-off judges.
Draws made on earlier GDS files of the same day were discarded. One draw
stopped when the disk filled, leaving an empty report that its rule kept; it
was drawn again.

9 Release (run 098) and CI (run 099)
====================================

``make release RELEASE_RUN=098 THREADS=8`` ran from a clean clone of commit
65e900e, with an empty build folder, the specification's lock beside it and
an empty environment, in 24.0 minutes beside DRC draws. Both levels came out
equal to runs 094 and 095::

   snap_lane  final.def 8eff88ad  final.gds 10bbba72
   snap_top   final.def 5160f326  final.gds 2380db25
   SIGNOFF PASS snap_lane: 28 passed (release bars)
   SIGNOFF PASS snap_top: 31 passed (release bars)
   check_floorplan: every floorplan and scan target met
   spare_check_snap_lane PASS ... worst distance 9.94 um ... tracks 12
   spare_check_snap_top  PASS ... worst distance 14.80 um ... tracks 11
   check_views_snap_lane PASS ... within 3 ps (worst -1.99 ps)
   check_views_snap_top  PASS ... within 3 ps (worst -1.74 ps)
   build/handoff/manifest.txt: 39 files, run 098, commit 65e900e

Every own check passed again, and the hand-off holds each level's spare list.

CI ran ``.ci/run`` on a fresh clone of commit 65e900e with the lock beside it
and an empty environment (run 099): 16 steps passed, ``make ci`` in 391 s.
The CI steps of release 1.2's patch build left with it, and the floorplan
check's bad cases include the spare cases, the used spare among them::

   floorplan          pass      0 s
   floorplan-bad      pass      4 s
   mutants-top        pass    363 s
   mutants-lane       pass    365 s
   16 passed, 0 failed
   make ci took 391 s and exited 0

10 What failed or was not run
=============================

- Runs 090 to 092 were superseded by runs 094 to 096 and are not release
  figures.
- The lane's worst control endpoint (97.0 ps) lies under the 109.5 ps on
  which its spare distance is based. A change through that clock gate's
  enable must be timed on its own path.
- Global route overflow moved between 45 and 97 tracks over the attempts of
  section 3. The layout of release 1.3 has 45, but the figure is sensitive to
  small changes of placement at the banks' pin edges.
- No metal-only change was made with the spares. The checks of a used spare
  ran on hand-edited DEFs only.
- The spares' leakage is an estimate from the library's state tables, not a
  power run of the spares alone.
