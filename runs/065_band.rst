..
   ===========================================================================
   065_band.rst  the band without global route overflow and release 1.1
   ===========================================================================

==========================================================
Runs 065 to 079: the band without overflow and release 1.1
==========================================================

Release 1.0 routed the top from a global route with 3,754 tracks over
capacity (run 059), over the bank pairs of lanes 1 and 2. Detailed routing
ended clean, but a band that global-routes over capacity leaves no tracks for
a repair or a metal ECO, and its routed timing follows detours that placement
never saw. The cause was counted, candidates were judged at the top's global
route, and the fix was laid out, signed off and released as 1.1. The
outline, the partitions, the pins, the specification's limits and the
router's settings are those of 1.0.

======  =========  ================================================  =======
Run     Level      What                                              Commit
======  =========  ================================================  =======
065     snap_top   ``make band-count`` on the global route of 1.0    faa2a00
066     snap_top   candidates to the global route, one at a time     note 1
067     snap_top   ``make equivalence-replay`` and its bad case      106e74b
068     both       bench with bound assertions, all runs and cases   89e3bf5
069     snap_lane  ``signoff run signoff/snap_lane.toml --record``   2c7788c
070     snap_top   ``signoff run signoff/snap_top.toml --record``    2c7788c
071     snap_top   ``signoff run signoff/snap_top.toml --record``    c12025d
072     both       ``make check-own`` on runs 069 and 071            c12025d
073     snap_top   mutant draws 1 and 2                              note 2
074     snap_top   ``signoff run signoff/snap_top.toml --record``    6384e3f
075     both       ``make check-own`` and ``make port-report``       6384e3f
076     both       bench with bound assertions, all runs and cases   f28e3aa
077     both       ``make release`` from a clean checkout            1dfa83e
078     snap_top   DRC draws of the new GDS                          note 4
079     both       ``.ci/run`` on a fresh clone, empty HOME          6066ce4
======  =========  ================================================  =======

Note 1: each candidate ran in a clone of the working tree with its change,
at 8 threads, from synthesis to the top's global route.

Note 2: draw 1 ran at commit 2c7788c and again at 89e3bf5 with the new case
and assertion, draw 2 at 2c7788c.

Note 4: the draws read the GDS of run 074, which run 077 rebuilt equal.

1 The cause, measured
=====================

``make band-count`` (flow/scripts/band_count.tcl) reads the router's gcell
map and route guides of the top's last global route. For each stretch of the
band (its ends, each bank pair and the gaps between) it sums over the band's
84 gcell rows, at one gcell column, the tracks that the router offers on each
layer, the tracks that its routes use, and the rest of the usage, which
obstructions, straps and the router's reserve take. It counts the nets whose
guides cross that column on a horizontal layer by the unit that drives them,
and gives M6 over each macro. It failed on a database without a route
(``make band-count-bad``).

On the route of release 1.0 the pairs of lanes 1 and 2 held 3,472 of the
3,902 tracks over capacity that the gcell map shows in the band (the router
counts against its capacity after the reserve and gave 3,754 for the die).
Over a macro M1 to M4 are blocked, so M6 is the only free horizontal layer.
The table gives the worst column of the pair of lane 1, over its stamp macro
at x = 103.74 um:

=======  ==========  =========  =======  ======  ======
Layer    Direction   Capacity   Taken    Routes  Over
=======  ==========  =========  =======  ======  ======
M2       horizontal  1,252      1,122    143     13
M4       horizontal  1,006      924      98      16
M6       horizontal  755        316      513     74
M5       vertical    1,008      825      17      1
M7       vertical    756        235      270     0
=======  ==========  =========  =======  ======  ======

The 316 M6 tracks taken there are the router's reserve and the core grid's M6
straps, a pair every 5.4 um, 15 straps over each macro. The pair of lane 2
reads the same at x = 127.68 um with 77 M6 tracks over. The nets across the
worst column of each pair are listed below by the unit that drives them.

=======================  ======  ======  ======  ======
Unit that drives         Pair 0  Pair 1  Pair 2  Pair 3
=======================  ======  ======  ======  ======
ring bank access         2       200     205     123
registers                9       159     101     0
counter and sequencer    21      103     246     36
restore and re-inject    72      102     91      131
ring node and resets     370     4       4       1
bank ports               138     22      16      0
capture                  0       30      11      15
other                    70      91      48      32
total                    682     711     722     338
=======================  ======  ======  ======  ======

The placement explains the crossings. The core_control region of 1.0 kept
the gap between the pairs of lanes 1 and 2 for the 97 registers of the
counter and sequencer, and the placer keeps every other cell out of a region,
so that gap held about 60 um2 of cells in 750 um2. The register block, the
counter's adders and comparators and the replay's cross-lane logic went over
the pairs beside it. The replay's match of every head stamp with its one
replay cycle drew the head stamps of lanes 0 to 2 to x = 149 to 181 um and the
re-inject output gate of lane 1 to x = 161 um, while their prefetch entries
stood beside their own banks (lane 1's at x = 64 um). The ring bank access
brought four 64-bit read buses to the registers at once, and the ring node at
the west end of the band crossed about 150 wires to the registers. Traced
through their repeaters, 679 nets crossed the worst column of the pair of
lane 1: 173 had only synthesized logic at both ends, and of the rest 162 ended
at the register block, 133 at the banks and 48 at the counter.

2 Candidates at the global route
================================

The candidates below changed the grid, the RTL or the floorplan. The table
gives the tracks over the router's adjusted capacity after repair (its last
global route) and the setup slack that it reported there, in ps.

====  ===========================================================  ========  =====
Row   Change from release 1.0                                      Tracks    Setup
====  ===========================================================  ========  =====
A     M6 over the macros at one pair every 10.8 um                 1,732     +24
B     as A at 21.6 um (note 3)                                     1,124     +25
C     B with a placement density of 0.70 (0.60)                    1,396     +11
D     B with each lane's band logic fenced beside its banks        no route
E     B with only each lane's registers fenced, no control region  395       -27
F     B with the replay sliced by lane                             514       +17
G     F with the ring read chain                                   594       +31
H     G with each lane's registers fenced                          910       +25
I     B with the control gap widened, RTL of 1.0, four settings    141-518   +24-43
J     as I with the RTL of G, four settings                        90-144    +18-22
K     J with the region short of the band's ends                   19-34     +26-39
L     K with no rows under the macros, three settings              13-22     +26-40
M     L with the core's M6 grid of 1.0 over the macros             15        +29
N     M with the fabric pins of 1.0                                60        +40
O     N with 11 um between the outer pairs (8)                     48        +37
====  ===========================================================  ========  =====

Note 3: row B's partition was laid out at 4 threads, not 8, so its views
differ slightly from the others'.

Rows A and B read the supply. Rows C to H read the demand without a new
floorplan: fences pulled each lane's registers home but packed their logic
beside them, and a fence that held logic too (row D) left too little room
elsewhere, so the route did not converge. Rows I and J widened the gap
between lanes 1 and 2 by moving the pairs to the core's ends and 8 um apart,
and put the ring node, the register block, the counter, the sequencer and
the replay's cross-lane order into it. With the RTL of 1.0 the four settings
of the region gave 141 to 518 tracks, with the sliced replay and the read
chain 90 to 144, so the RTL change is kept. What was left stood at the edges
of the region (row K) and in the strip under the macros, where cells took the
M2 and M4 tracks on which each lane's capture and re-inject buses run to its
slice gap (row L).

3 The fix
=========

RTL (commits 106e74b and ac29e4d):

- The replay is sliced by lane. Each slice holds its prefetch entries, head
  stamp, match, credits, re-inject output and a copy of the replay cycle that
  loads from the lane flags that every slice sees, so only those flags, the
  head stamps for the oldest-head order and the oldest stamp cross the band.
  ``make equivalence-replay`` proved it equal to the replay of 156a5c3 from a
  reset of two cycles, with registers free (run 067), and failed on a copy
  whose replay cycle counts by two.
- Ring read data reaches the registers through the bank pairs, one pair a
  cycle with its done flag, from each end of the band, so one 64-bit bus runs
  along each side. A bank read is answered one or two core cycles later.

Floorplan (commits e5ddaba, c12025d and 6384e3f): the pairs stand 0.5 um from the
core's west end, 2 um from its east end and 8 um from each other, which
leaves 40.4 um between the pairs of lanes 1 and 2. A region in its middle
holds the registers of the control units, 7 um short of its sides and 6 um
short of the band's ends, and the strip has no rows under a macro. A first
layout with 0.5 um at the east end left 56 V6 spacing faults in the supply
grid there, so that end keeps 2 um.

The first whole sign-off of the top (run 070, row L with M6 over the macros
every 21.6 um) failed only its IR check, at 3.31% on VDD at lane 2's payload
macro and 6.29% on VSS at lane 3's stamp macro, against 2.5%. The banks' own
M6 straps end at each macro's edge, so a narrow macro that no M7 strap
crosses reached the mesh only through its M5 straps. With the wider gap the
core's M6 grid of 1.0 routes with 15 tracks over capacity (row M), so that
grid is kept.

The second (run 071) passed, but the pin script had placed each lane's
fabric pins over the new gap between its macros, so all 656 fabric pins had
moved, and this work keeps the pins of release 1.0. The pins were put back
straight above the partition pins that they reach, where 1.0 had them
(commit 6384e3f), and every one of the 1,378 pins of the new DEF stands at
its position in 1.0. Runs 071 and 072 are superseded by runs 074 and 075.
Lane 1's fabric pins then stand partly over its stamp macro, and the global
route has 60 tracks over capacity (row N). Moving the outer pairs 3 um
towards the gap gave 48 (row O), within the spread of rows I to L, and
narrower gaps failed the script's 30 um floor for the control gap, so the
layout of row N was kept.

The band count of the layout of run 074 gives 60 edges and 62 tracks over
capacity (router: 57 and 60), against 3,902 and 3,754 in 1.0. The reports are
runs/band_count_snap_top_1_0.txt and runs/band_count_snap_top.txt, and
runs/snap_top_congestion_1_0.png and runs/snap_top_congestion.png draw them:

===============  ============  ============
Stretch          1.0 (tracks)  1.1 (tracks)
===============  ============  ============
west end         14            0
bank pair 0      59            1
gap 0-1          71            1
bank pair 1      1,855         47
gap 1-2          286           3
bank pair 2      1,617         10
gap 2-3 to end   0             0
===============  ============  ============

Of the router's 57 edges, 56 are one track over and one is four. They stand
in the gcell columns at the pin edges of lane 1's stamp macro (x = 90.6 to
91.2 um, from y = 84 um up) and lane 2's payload macro. The router's report
names lane 1's fabric nets among those there. They are local, not a stream
of wires across the band. The detailed router finished with no violation. M6 over the
busiest macro column (lane 1's stamp macro, at its pin edge) carries 431
routes and a usage of 683 of 675 tracks, against 476 and 750 in 1.0, and
every other macro column is under capacity. The aim of no edge over capacity
was not reached: 60 tracks stay open, and section 5 lists them.

4 Sign-off and figures
======================

The partition is unchanged, and its layout came out equal to release 1.0's
(DEF checksum ddbe0ccb). Its whole sign-off passed (run 069)::

   SIGNOFF PASS snap_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's whole sign-off on the layout of commit 6384e3f passed (run 074),
and every own check passed on runs 069 and 074 (run 075)::

   SIGNOFF PASS snap_top: 30 passed; not applicable: frozen, antenna, faults, record
   own_bad_inputs PASS  every bad input failed with its expected message
   risk_paths_slow PASS  every stage met, restore setup 226.4 ps, restore hold 59.1 ps, halt setup 301.9 ps,
     halt hold 102.7 ps, capture setup 339.6 ps, capture hold 33.1 ps, 60 tracks over capacity at the last global route

The table gives the main figures of the top against release 1.0, in ps
unless named. Interface slack is read flat, setup at SS and hold at FF.

===============================  ==========  ==========  =======
Figure                           1.0 (059)   1.1 (074)   Change
===============================  ==========  ==========  =======
top setup, func SS               59.8        71.3        +11.5
top setup, shift SS              686.6       806.1       +119.5
top hold, SS                     23.4        20.9        -2.5
top hold, FF                     8.1         5.8         -2.3
flat setup, func SS              92.7        117.3       +24.6
flat setup, func FF              255.2       248.9       -6.3
flat hold, FF                    8.0         5.8         -2.2
fabric in, setup                 129.7       117.3       -12.4
ring out, setup                  4,770.9     4,670.2     -100.7
PHY transmit, setup              313.4       304.9       -8.5
PHY transmit, hold               38.4        30.7        -7.7
cell area, top (um2)             3,244.6     3,353.3     +108.7
synthesized cells, top           12,307      13,018      +711
hold buffers, top (%)            4.06        3.60
SLVT share, top (%)              2.0         3.8
wire length, top (um)            264,112     234,350     -11.3%
power, top (mW)                  59.81       59.81       0
static IR drop, VDD, VSS (%)     1.10        0.98, 1.19
global route overflow (tracks)   3,754       60
skew through the hierarchy, SS   20.9        32.4        +11.5
===============================  ==========  ==========  =======

Two figures came out more than 10 ps thinner, and both were read from their
paths in the same flat sessions. The worst fabric input runs, as in 1.0,
from ``fab_rx0_ready`` to the enable of lane 0's skid buffer gate. It now
passes a hold buffer (``hold8623``, 23.7 ps) that hold repair put on the
port's path, and the capture clock arrives 7.2 ps later, so 117.3 ps of the
interface budget are left. The worst ring output runs from
``u_ring.out_data[6]`` to ``ring_out_data[6]``. The ring node now stands in
the control gap, so the path crosses the band to the west pins through five
repeaters (284.6 ps from the register's clock pin to the port, against
189.2 ps from ``u_ring.out_frame`` in 1.0), and the node's clock arrives
42.5 ps later at the end of a longer ``ring_clk`` tree. It keeps 4,670.2 ps of its 5 ns
budget. Skew through the hierarchy rose to 32.4 ps of its 100 ps limit with
the top's registers gathered in the gap.

The top's cells grew by 109 um2: the read chain adds 65 registers and a clock
gate to each bank pair and the slices add three copies of the replay cycle
(711 more synthesized cells), and timing repair used more SLVT cells, 773 or
3.8% of the cells against 2.0%. The hold buffers fell from 4.06% of the top's
cell area (run 060) to 3.60% (1,485 buffers, 120.6 um2); their split by
endpoint was not read. The wire length fell by 29,762 um with the control
logic gathered in the gap, and the power is unchanged at 59.81 mW. Flat hold
at FF and the top's hold are 2.2 to 2.5 ps thinner. In both releases the
worst is a scan link between two registers of the ring node
(runs/slack_table.rst).

5 Tests, mutants and what stays open
====================================

The bench passed all twelve runs with the bound assertions at commit
89e3bf5 (run 068, 104 s) and again at f28e3aa (run 076, 89 s), with
``restore_cycles`` 261 and every rate 1.0. The directed cases
``restore_uneven``, ``restore_parity``, ``ring_banks``, ``ring_refused``,
``overflow_restore``, ``restore_single`` and ``restore_behind`` joined the
deskew-3, backpressure-5 and ring-7 runs. The first five were run on the RTL
before and after the change, and each of the seven failed on a bad copy of
the RTL. Working the
restructured units through the cases of a restore with uneven and empty
lanes, a parity error mid-restore, ring reads and writes of every lane's
banks, ring accesses refused in CAPTURE and RESTORE and a restore straight
after an overflow found no fault, so the design review gains no row.

The bound assertions of release 1.0 are bound to the partition, the ring
node and the top's halt path, which the change did not touch, so each stays
as it was.
Four were added: capture mode agrees with the sequencer state (commit
f43d58d), every lane holds 8 credits whenever a replay starts (89e3bf5), the
four copies of the replay cycle and its valid flag agree at every edge, and a
bank's read data is zero when a ring write completes (both f28e3aa). Each
holds in every run and fired on a bad copy of the RTL.

=====  ====  ===  ===========  ===========  ==========
Level  Draw  Run  All (%)      Control (%)  Survivors
=====  ====  ===  ===========  ===========  ==========
top    0     074  93.3         95.0         10, 28, 95
top    1     073  96.7         90.0         8, 101, 107
top    2     073  100          95.0         99
=====  ====  ===  ===========  ===========  ==========

Draw 1 at 2c7788c also left survivor 28 of that draw (bit 0 of lane 2's
capture count inverted at replay start), which ``restore_single`` kills; the
table gives the draw at 89e3bf5. Survivors 8 and 101 of draw 1 and 99 of draw
2 are mutants 8, 98 and 99 of release 1.0 (run 052 record, section 2).
Survivor 10 of draw 0, the reset value of ``capture_mode`` inverted, is the
mutant of release 1.0 that was reasoned only. The bound check of commit
f43d58d fires on it at the first edge after reset in all twelve runs::

   [4000] %Error: snap_checks.sv:196: Assertion failed in snap_tb.dut.u_seq.u_checks:
   snap_tb.dut.u_seq.u_checks: capture mode 1 in state 0

Survivor 107 of draw 1 leaves lane 3's credits unloaded at a replay start.
The credit assertion holds in every run on that mutant, in 31 replay starts,
21 of them after an earlier replay, and fires on a copy whose lane 3 resets
to 7 credits, so the mutant changes nothing that a run reaches. It stays a
weakness.

Draw 0 ran at commit 6384e3f, before the last case. Its survivor 95, lane 2's
copy of the replay cycle jumping while a lane matches, is killed by
``restore_behind`` (commit f28e3aa): a ring write in HALTED gives lane 0 a
head older than the replay cycle and a fabric stall leaves the matching lanes
without credit, so the mutant's copy leaves the others and the bench's
replay-group check fails at the ports::

   ERROR edge 4629 (4629000): restore: lanes 1010 presented at one edge, replay group of stamp 0800 is lanes 1110

Its survivor 28 loads lane 0's ring read data from the macro on a ring write,
which the register block never returns, so no port shows it. It stays a
weakness. Evidence: the bound check that a bank's read data is zero when a
ring write completes holds in every run and fires on that mutant in ring-7
and ``restore_behind``::

   [42554000] %Error: snap_checks.sv:275: Assertion failed in snap_tb.dut.u_bank0.u_checks:
   snap_tb.dut.u_bank0.u_checks: ring write completed with read data 96c35a0ff0a53c69

Items that stay open:

- The top's last global route has 60 tracks over capacity on 57 gcell edges
  (run 074). The candidates of section 2 are the attempts: the best reached
  13 with the fabric pins moved over the gaps, and 48 to 60 with the pins of
  1.0. What limits it is local: the gcell columns at the pin edges of lane 1's
  stamp macro and lane 2's payload macro, where the fabric wires of 1.0's pins
  come down beside the macro pins. The detailed router ends with no violation.
- DRC coverage of the new top GDS: 198 of the die's 325 windows (section 7),
  against 192 on the layout of 1.0. Windows 199, 200, 206, 215, 229, 256,
  262, 270, 276, 281, 299, 300, 306, 320 and 323 of the band and 112 below it
  are unchecked.
- The checks of this record that were not run: the replay's equivalence
  covers the replay alone, from reset, with scan enable low; the read chain
  has no proof, since it moves answers by one or two core cycles, and rests
  on the bench. The bench runs the ring and core clocks at one phase only.

6 Release and CI
================

``make release RELEASE_RUN=077`` ran from a fresh clone of commit 1dfa83e
with the specification's lock beside it and an empty build folder, beside
DRC draws and a CI run. It rebuilt both levels equal to the layouts of runs
069 and 074 (DEF checksums ddbe0ccb for the partition and 110777b9 for the
top), passed the whole sign-off of each under the release bars, every own
check and the check of the hand-off views, in 25 minutes::

   SIGNOFF PASS snap_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS snap_top: 31 passed; not applicable: frozen, antenna, faults
   own_bad_inputs PASS  every bad input failed with its expected message
   build/handoff/manifest.txt: 37 files, run 077, commit 1dfa83eb3f179911c4b57489d1232ccd4c91a0bc
   check_views_snap_lane      PASS  snap_lane LEF pins on the DEF and Liberty within 3 ps of routed timing in func_SS func_TT func_FF shift_SS shift_FF
   check_views_snap_top       PASS  snap_top LEF pins on the DEF and Liberty within 3 ps of routed timing in func_SS func_TT func_FF shift_SS shift_FF
   release built from 1dfa83e

The record check held every main figure within 2% of runs/signoff.csv as
runs 069 and 074 wrote it. The view check's worst port value was -1.99 ps in
the partition and -1.74 ps at the top, and the output wires add up to 8.2 ps
of clock-to-output in the partition (``status[0]``) and 8.7 ps at the top
(``fab_rx3_data[26]``) at SS. Release 1.1 is declared on this run. Commits
after 1dfa83e change records, documents and the tool list only.

``env -i PATH=$PATH HOME=... bash .ci/run`` ran in a fresh clone of 6066ce4
with the specification's lock beside it (run 079). All 16 steps passed and
``make ci`` took 253 s. A first try without the lock beside the clone failed
the bench steps of both levels on the lock check, as it must.

7 DRC draws
===========

The windows that a seed draws depend on the GDS, so the probes of release
1.0 did not carry over, and a probe of seed 2 on an intermediate layout drew
18 of its 65 windows elsewhere. Seeds 1 to 33 were probed on the GDS of run
074 (flow/scripts/drc_probe.py), and ten were drawn, greedily by the unchecked
windows that they add in the band, the strip and the channels, two to six at
a time at two jobs each, in 18 to 20 minutes each (run 078). Every draw's
probe matched its draw, and no draw found a marker::

   drc_windows_snap_top FAIL  11 draws, 198 of 325 windows checked; 127 windows never checked

The check fails by design while a window is unchecked. The windows are listed
in runs/drc_windows_snap_top.txt. The band has 135 of its 150 windows
checked, the south strip 24 of 25, the channels and die edges 16 of 42 and
the partitions' interiors 23 of 108.
