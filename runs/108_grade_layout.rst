..
   ===========================================================================
   108_grade_layout.rst  layouts of both levels at the 1.2 GHz grade
   ===========================================================================

==================================================================
Runs 108 to 112: the layouts of release 1.5 and their sign-off
==================================================================

Both levels were laid out again from the RTL with REPEAT (commit a3012ec)
under the constraints of the 1.2 GHz grade (``SNAP_PERIOD`` 833), with the
flow of the plan's section 13, in this checkout with an empty build folder
and 8 threads. Run 108 is the layout, with three attempts at the top; run
109 the whole sign-off of the four configurations with ``--record``; run
110 the own checks at both grades; run 111 the mutant draws 1 and 2 of both
levels; run 112 the DRC draws. The outline, pin sides, macro placement and
power grid are release 1.3's. Every figure below was read from the logs of
these runs on 2026-12-22.

1 Layout attempts (run 108)
===========================

The table gives each attempt's flow figures after routing, by the flow's
own extraction, and the spare check.

=======  ===============================  ==========  ==========  ==========  ===========
Attempt  Change                           Lane SS     Top SS      Top FF      Spare
                                          setup       setup       hold        tracks
=======  ===============================  ==========  ==========  ==========  ===========
a        flow of commit 953a1b5           +4.5 ps     -5.7 ps     +7.0 ps     not run
b        ``scan_out[3]`` budget half a    +17.0 ps    +29.6 ps    +6.4 ps     8 (FAIL)
         period + 225 ps (b1178c8)
c        spare routing cut 0.6            +17.0 ps    +31.1 ps    +7.3 ps     7 (FAIL)
d        M4 kept out over the spare       +17.0 ps    +30.6 ps    +6.4 ps     55
         clusters in detailed routing
         (dbf9a73)
=======  ===============================  ==========  ==========  ==========  ===========

Attempt a missed one endpoint at the top:

.. code-block:: text

     1.1   31.3 ^ u_lane3/rx_clk (snap_lane)
   261.8  293.0 v u_lane3/scan_out[3] (snap_lane)
    24.2  317.3 v rebuffer2230/Y (BUFx12f_ASAP7_75t_SL)
     ...
     3.3  392.2 v scan_out[15] (out)
  -416.5  386.5   output external delay
           -5.7   slack (VIOLATED)

The partition's budget of ``scan_out[3]`` counted from the lane's mean
``rx_clk`` arrival, about 95 ps after the pin, and so did not bind this path
(design review, row G1). With the lane's insertion and the top's clock to
the pin added, the lane's flow made the arc faster and the top met with
30 ps to spare. Attempt b then failed the spare check: two top clusters in
the band, ``spare_x11_y09`` beside lane 2's fabric pins and ``spare_x09_y05``
over the channel between lanes 1 and 2, kept 8 and 9 free M3 and M4 tracks
(M4 at 2), against 10. A deeper cut of global routing's capacity there
(attempt c) changed nothing, since detailed routing takes the tracks over a
cluster whatever global routing planned. Attempt d keeps detailed routing off
M4 over each cluster and 1 um round it, with the obstruction lifted before
the hold repair, and every cluster kept at least 55 tracks. The lane was the
same in attempts b to d (DEF 47861e1b).

The final layouts are below.

==================================  ===================  ===================
Figure                              snap_lane            snap_top
==================================  ===================  ===================
DEF checksum                        47861e1b             22d4a317
GDS checksum                        35a49582             f97383b6
logic cells                         9,334                20,922
logic cell area                     2,067.5 um2          3,411.7 um2
spare cells                         544 (55.1 um2)       884 (89.5 um2)
hold buffers                        648, 2.9%            1,531, 3.7%
SLVT cells                          493, 5.3%            see run 110
global route overflow               none                 41 gcell edges,
                                                         48 tracks
router violations                   0                    0
==================================  ===================  ===================

The top's global route overflow after repair (runs/snap_top_congestion.png)
is 48 tracks on 41 gcell edges, against 45 in release 1.3, and detailed
routing ends clean. The pictures are runs/snap_lane_routed.png and
runs/snap_top_routed.png.

2 Sign-off (run 109)
====================

Each configuration ran whole with ``--record`` on these layouts, one run at a
time, in the order lane and top at 1.0 GHz, then at 1.2 GHz. The 1.2 GHz
configurations ran with the bench at the 1.0 GHz clocks (commit 5a1adcb) and
the rows of signoff/pending for power and ir (commit fb77ae7).

==================  =============  ==========  =========  ============  ==========
Configuration       Verdict        Setup SS    Hold FF    Port skew     Open
==================  =============  ==========  =========  ============  ==========
snap_lane           SIGNOFF PASS   +156.6 ps   +8.4 ps    4.2 ps        none
snap_top            SIGNOFF PASS   +143.7 ps   +6.1 ps    7.0 ps        none
snap_lane-1200      SIGNOFF OPEN   +18.1 ps    +8.4 ps    4.2 ps        power, ir
snap_top-1200       SIGNOFF OPEN   +35.4 ps    +6.1 ps    7.0 ps        power, ir,
                                                                        levels
==================  =============  ==========  =========  ============  ==========

At 1.0 GHz the top draws 59.73 mW at TT on the workload (leakage 1.12 mW,
macros 54.38 mW) and drops 1.19%; the lane draws 1.46 mW and drops 0.17%.
The top at 1.2 GHz reports ``levels`` open because the lane's run at its
grade is open. The period goals (at most 0.8334 ns for ``clk_core`` and
each receive clock) pass, and ``rebuilt`` finds the committed design files
equal to the ones that the build writes.

The first run of ``snap_lane-1200`` (bench at 0.833 ns) failed every bench
run, and a run with ``--only design,sdc,bench`` at 0.832 ns failed ten of
twelve (runs/bench_at_833_snap_lane.txt). With the bench at 1.0 ns, the
power check then refused the workload's period; a run with ``power.workload``
at 0.832 ns refused a failing workload. These three attempts are why power
and ir stay open at the grade.

3 Own checks (run 110)
======================

``make check-own`` ran at each grade on the sign-off folders of run 109, and
every check passed at both. The figures that depend on the grade are below;
the others (hold buffers 2.91% and 3.65%, SLVT 5.28% and 10.10%,
utilization 62.1% and 56.1% flat, insertion 151.4 and 268.1 ps at SS, skew
through the hierarchy 32.3 ps, bank offsets within 8.2 ps of plan, scan
shift of all 20 chains, the four-state checks) are the same at both.

=======================  ==============  ==============
Check                    1.0 GHz         1.2 GHz
=======================  ==============  ==============
flat setup, SS           +142.5 ps       +25.7 ps
flat setup, FF           +288.3 ps       +124.0 ps
flat hold, SS / FF       +21.8 / +6.1    +21.8 / +6.1
restore stage setup, SS  275.2 ps        108.2 ps
halt stage setup, SS     315.6 ps        148.6 ps
capture stage setup, SS  315.8 ps        148.8 ps
thinnest sign-off item   none under      lane func SS
                         20 ps           setup 18.1 ps
=======================  ==============  ==============

The grade's survey of the new layouts (``make grade-survey``,
runs/grade_survey_1_5.txt) finds no failing endpoint; the worst flat setup
is the fabric ready into lane 2's skid gate at +25.7 ps. The top's share of
the fabric paths (``make grade-port-share``, runs/grade_port_share_1_5.txt)
is 62.2 ps in, 30.2 ps on the ready and 68.0 ps out, within the 80 ps that
the partition's budget allows (design review, row G4). The port report at
each grade gives the interface slack of the integration notes, section 12.

Against release 1.4, every target moved as below. Setup at 1.0 GHz grew
(lane +97.3 to +156.6 ps, top +80.1 to +143.7 ps), since the layout was
closed at the faster grade. Hold at FF is +6.1 ps at the top against +5.6 ps,
and +8.4 ps in the lane against +9.1 ps, 0.7 ps thinner. No figure of the
1.0 GHz grade is more than 5 ps thinner than release 1.4's. Hold buffers
fell (lane 2.97% to 2.91%, top 4.84% to 3.65%).

At 1.2 GHz every setup figure is thinner than release 1.4's at 1.0 GHz, by
the 167 ps of the period less what the layout gained. The worst paths, read
from the grade's survey, are the fabric ready into a lane's skid gate
(+18.3 ps in the lane alone, +25.7 ps flat), a lane's fabric receive data
out to the top's port (+29.4 ps at the top alone, ``u_lane2/fab_rx_data[8]``
to ``fab_rx2_data[8]``) and the lane control's cycle view into the deskew
age compare (+50.1 ps flat). Sign-off's own worst figures are +18.1 ps in
the lane and +35.4 ps at the top. SLVT rose from 0.87% and
3.32% to 5.28% and 10.10%, from the repair at 833 ps. The top's IR drop at
1.0 GHz is 1.19% against 1.20%.

4 Mutants and coverage (run 111)
================================

Draws 1 and 2 of both levels ran on the RTL of a3012ec (``--only
mutants,coverage --seed N``); draw 0 is that of run 109. Every draw passes.

=========  ======  ===========  ===========  =======================
Level      Draw    All          Control      Survivors
=========  ======  ===========  ===========  =======================
snap_lane  0       96.7%        95%          5, 98
snap_lane  1       93.3%        100%         15, 30
snap_lane  2       96.7%        95%          3, 96
snap_top   0       93.3%        100%         10, 28
snap_top   1       96.7%        90%          9, 101, 107
snap_top   2       100%         95%          99
=========  ======  ===========  ===========  =======================

No survivor lies in the REPEAT logic; each lies in logic of earlier
releases, and the testbench is locked in this release, so none gets a new
test here. Coverage is 100% of lines and branches in the lane, and 100% of
lines and 99.3% of branches at the top.

5 DRC draws (run 112)
=====================

Sign-off's DRC runs the kit's deck on a sample of the die's 10 um windows.
Beside the default draw of each whole run, seeds 1 to 5 of the top and seed
1 of the lane ran with ``--only drc`` (``make drc-draws-LEVEL``). No draw
found a marker. The top's draws checked 151 of its 325 windows and the
lane's all 42 (runs/drc_windows_snap_top.txt and
runs/drc_windows_snap_lane.txt). The seeds were taken in order, not chosen
for coverage as in release 1.3, and the other windows of the top were not
checked on this layout.

6 Release (run 113) and CI (run 114)
====================================

``make release THREADS=8 RELEASE_RUN=113`` ran from a clean clone of commit
c110ee5, with build/ a fresh link to an empty folder and the specification's
lock beside it, in 42.8 minutes on 15 cores, while the DRC draws of run 112
shared the machine. Its layouts equal runs 108 and 109 (lane DEF 47861e1b
and GDS 35a49582, top DEF 22d4a317 and GDS f97383b6). ``snap_lane`` and
``snap_top`` gave SIGNOFF PASS under the release bars, ``snap_lane-1200``
and ``snap_top-1200`` SIGNOFF OPEN on power and ir (and levels at the top),
the floorplan, reset-stage and spare checks passed, all 22 own checks
passed at each grade, and the hand-off views of both levels passed the view
check (worst -1.99 ps against routed timing, within 3 ps), with
``LEVEL_func_1000.sdc`` and ``LEVEL_func_833.sdc`` beside the constraints
and a manifest of 43 files naming run 113 and commit c110ee5.

``.ci/run`` ran on another fresh clone of c110ee5 with the lock beside it and
an environment holding only PATH: 16 steps passed, among them the early
sign-off of both levels at 1.2 GHz and the lane placed at 833 ps, and
``make ci`` took 500 s.
