..
   ===========================================================================
   100_repeat_halt.rst  repeat halt change on the routed top of 1.3
   ===========================================================================

==================================================
Runs 100 to 106: the repeat halt change (1.4)
==================================================

HALT_CYCLE.REPEAT (interface specification, sections 5.1, 7.3 and 8) was
added to the routed top of release 1.3 as a metal-only change with the top's
spare cells. The RTL, constraints and layout scripts of release 1.3 are
unchanged. The change is a patch to the RTL and one to the testbench in
eco/repeat_halt/, which the build applies to copies under build/, and four
scripted stages on the routed database (connect, route, database and final).
The specification and the halt model came first (commit 284936a), then the
patch and its proofs (8895060), then the change plan with the sign-off goals
(0018298), and then the stage scripts (7ae77ac), before the first layout
run. Run 100 built the change and ran its bench, proofs and model, run 101
signed it off with ``--record``, run 102 ran the own checks, run 103 the
mutant draws 1 and 2, run 104 the DRC draws, run 105 the release from a clean
checkout and run 106 CI. Every figure below was read from the logs of these
runs on one machine on 2026-12-22, with the build folder empty at the start.

1 Function, model and proofs (run 100)
======================================

REPEAT is bit 48 of HALT_CYCLE. With it set, a halt in RUN and a match
outside RUN leave the arm set, so that one CTRL.arm serves a debug loop at
the same H. The patch (eco/repeat_halt/rtl.patch) stores the bit in
``snap_regs`` from the write data's bit 48 at HALT_CYCLE's write strobe,
reads it back as bit 48, and lets ``snap_seq`` clear the arm on a match only
with REPEAT clear; ``snap_top`` wires the bit between them.

The halt model (model/snap_halt.m), with a counter that pauses and loads,
checks the arm rule and reaches the second pass of the loop without an arm
write. ``make -C model model`` ran the three models in 2 min 10 s: the halt
model 1,951,680 states in 13 s with no error. Its three switches that undo a
part of the rule (FIX_REPEAT_KEEP_ARM, FIX_REPEAT_OUTSIDE_RUN,
PASSES_PER_ARM) each give a counterexample, and ``make -C model
counterexamples`` gave all 16 counterexamples of the three models (1 min
18 s). A
variant of the model found row R7 of the design review: a write that clears
REPEAT in HALTED lets the next match, outside RUN, clear the arm with no
further halt. Section 8 of the specification states it, and the directed case
``repeat_cleared`` runs it.

``make eco-equivalence`` proved the patched ``snap_seq`` and ``snap_regs``
with REPEAT held at zero equal to those of release 1.3, each in both
directions (four proofs, EQUIVALENT, 19.6 s). ``make eco-equivalence-bad``
ran six bad copies (a sequencer with REPEAT set as candidate and as golden,
REPEAT on bit 49 as candidate and as golden, REPEAT reset to one, REPEAT read
inverted), and every one failed as it must (27.5 s).

2 Bench (run 100)
=================

The testbench patch (eco/repeat_halt/tb.patch) adds REPEAT to the reference
model's registers and halt compare, and nine directed cases, named in the
change's design file beside the cases of releases 1.1 to 1.3:

==========================  ==================================================
Case                        What it runs
==========================  ==================================================
``repeat_loop``             two passes of the debug loop with one arm, each
                            halt acting at E_H+3 in every lane, ended by
                            CTRL.disarm after the second load-back
``repeat_cleared``          REPEAT cleared after a load-back (one more halt,
                            then the arm is clear) and in HALTED (the next
                            match, outside RUN, clears the arm, row R7)
``repeat_disarm``           CTRL.disarm in HALTED and in the cycle of a match
``repeat_missed``           matches in HALTED and RESTORED with REPEAT clear
                            and set, STATUS.halt_missed and the kept arm
``repeat_write_match``      a HALT_CYCLE write that flips REPEAT, started at
                            each ring clock edge of a window around the match
                            edge: the match acts on the value before the edge
``repeat_load_h``           a counter load of H in RUN, armed, REPEAT set
``repeat_core_reset``       a core reset clears REPEAT and the arm
``repeat_mask``             the loop with RESTORE_MASK set
``repeat_register``         read-back of bit 48, and no other address or bit
                            storing it
==========================  ==================================================

``make eco-bench`` ran the 12 runs, every case of releases 1.1 to 1.3 among
them, on the patched RTL, and all passed, 26.2 s of simulation together.
``make eco-bench-checks`` ran them again with the internal assertions bound
in, and all passed. ``make eco-bench-bad`` built 13 bad copies of the
patched RTL (tests/cases/eco_repeat_*.patch): the arm cleared anyway, the
bit stored but read as zero, read at bit 49 and at PRELOAD, stored by the
LATENCY and PRELOAD strobes, kept through a core reset, halt_missed left
clear, the match taking the written REPEAT, disarm ignored or overridden, and
the arm kept with REPEAT clear. Each failed in at least one of its named
cases, 22 case failures in all, with none missed. The one-time compile of
the two-state bench took 34 minutes beside the other builds.

The sign-off bench (run 101) ran the same 12 runs on the patched RTL, and
its gate-level check ran them on the patched netlist and on the changed
top's netlist from three random starts and from all ones: 24 of 24 passed.

3 Layout of the change (run 100)
================================

``make route-lane route-top route-eco THREADS=8`` rebuilt both levels of
release 1.3 from the RTL and then the change, in 3 min 43 s. The top's DEF
came out as release 1.3's (5160f326, the start that
eco/repeat_halt/start.md5 holds), and the changed top as that of the trial
before the sign-off configuration (DEF 0dc24bd0, GDS 7d74a875). The connect
stage found each net by query, as the change plan gives, and wrote::

   ECO: 16 nets changed

The route stage held every other net's wiring as fixed shapes (34,102
patches), routed the 16 nets on M2 to M7 and spliced them into the DEF::

   [INFO DRT-0199]   Number of violations = 0.
   eco_splice: 16 nets spliced

The spare cells used, all of cluster ``spare_x10_y08`` at (123.7, 101.3) um,
are those of the change plan, section 2, and flow/spares_used.txt lists
them: ``spare_x10_y08_flop`` (REPEAT, QN ``eco_repeat_n``),
``spare_x10_y08_inv_0`` (``eco_repeat``), ``spare_x10_y08_ao22_0`` (the
register's input), ``spare_x10_y08_ao21`` (the arm's hold term) and
``spare_x10_y08_oa21`` (the read term of bit 48). Cells added, removed,
resized and moved: 0, 0, 0, 0.

The nets changed, their wire layers and their lengths before and after,
read from the two DEF files. Each also has V1 vias onto its pins, whose M1
pads lie inside the pins' own M1.

=============================  ============  ========  =================  ========
Net                            Role          1.3 um    1.4 wire layers    1.4 um
=============================  ============  ========  =================  ========
``eco_repeat_d``               new           ..        M2 M3              0.3
``eco_repeat_n``               new           ..        M2 M3              3.4
``eco_repeat``                 new           ..        M2 M3              1.9
``eco_arm_term``               new           ..        M2 to M5           22.8
``eco_read_term``              new           ..        M2 to M6           16.7
``_09039_`` (armed)            pin added     0.7       M2 to M5           26.2
``_13440_`` (arm term)         load moved    0.2       M2 M3              22.8
``_07582_`` (read term)        load moved    3.1       M2 to M6           18.5
``_10292_`` (data 48)          pin added     1.9       M2 to M7           23.7
``net4310`` (hold)             pin added     20.1      M2 to M4           31.3
``net7866`` (write)            pin added     22.3      M2 to M5           33.5
``net1499`` (select3')         pin added     26.5      M2 to M5           28.6
``_00527_`` (scan in)          load moved    16.5      M2 to M4           17.2
``clknet_leaf_89_clk_core``    pin added     33.6      M2 to M5           32.6
``scan_enable_branch186``      pin added     23.8      M2 to M4           23.4
``spare_x10_y08_lo``           pins removed  5.7       M2 M3              3.6
=============================  ============  ========  =================  ========

Sixteen nets were rerouted against the change plan's bound of 16, and the
router moved no neighbour. ``make eco-mask-list`` compared the merged layers
of the two GDS files, cells included, and found 12 layers changed, M2 V1 V2
M3 V3 M4 V4 M5 V5 M6 V6 M7, with M1 and every layer above M7 unchanged::

   layer      GDS        added       um2  removed       um2
   M2         20/0          66     0.460       40     0.280
   M3         30/0          64     1.437       35     0.639
   M4         40/0          25     1.635       19     0.954
   M7         70/0           2     0.479        0     0.000
   12 layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The flow's report of the changed top gave the same timing as release 1.3's
(func SS setup +82.3 ps, FF hold +6.1 ps). runs/snap_top-repeat_halt_change.png
shows the used cluster in red, the other clusters in orange and the 16 nets'
wires, and runs/snap_top-repeat_halt_routed.png the whole routed top.

4 Sign-off (run 101)
====================

``signoff run signoff/snap_top-repeat_halt.toml --record -j 8`` gave SIGNOFF
PASS in 14.8 minutes, 31 checks passed, with frozen and goals judged
(runs/signoff_snap_top-repeat_halt.txt). The frozen check held ports, pins,
pin order, outline, placement, base layers and the clock tree, and the layers
M1, V7, M8, V8 and M9, with no change beyond the exceptions that the
configuration gives and their reasons: the new flop as a sink of the clock
tree, and the V1 pads of the 16 nets as M1 shapes. Its goals:

==================  =====  ======
Goal                Bound  Run 101
==================  =====  ======
cells_added         0      0
cells_removed       0      0
cells_resized       0      0
cells_moved         0      0
nets_rerouted       16     16
==================  =====  ======

The main figures against release 1.3's top (run 095):

===============================  ==================  ==================
Figure                           1.3 (095)           1.4 (101)
===============================  ==================  ==================
setup slack, SS                  +80.1 ps            +80.1 ps
hold slack, FF                   +5.6 ps             +5.6 ps
static IR drop, VDD / VSS        0.98 / 1.20%        0.98 / 1.20%
power, workload at TT            60.27 mW            60.28 mW
wire length                      238,112 um          238,264 um
timed endpoints                  23,552              23,556
synthesized cells                13,040              13,059
cell area                        3,479.3 um2         3,479.3 um2
mutants, draw 0                  93.3%, 100%         93.3%, 100%
===============================  ==================  ==================

The wire length includes the fill's and the spares' ties, so it grew by 152
um where the 16 nets grew by 213 um and the tie net shrank.

The new paths, from the change's path report on sign-off's netlist and
parasitics (``make eco-paths``, runs/eco_paths_repeat_halt.txt), against the
change plan's estimates (section 3):

==============================  =========  ==========  =========  =========
Path                            Estimate   SS setup    FF hold    1.3 SS
==============================  =========  ==========  =========  =========
into ``u_seq.armed`` (AO21)     236 ps     258.9 ps    28.7 ps    316.1 ps
into ``ack_read_data[48]``      247 ps     301.0 ps    31.0 ps    301.0 ps
through the read term (OA21)    > 600 ps   586.2 ps    68.3 ps    ..
into REPEAT, worst              458 ps     518.3 ps    37.6 ps    ..
REPEAT data from held_data[48]  ..         781.6 ps    41.9 ps    ..
from REPEAT                     > 600 ps   696.7 ps    17.3 ps    ..
into the halt register          ..         196.3 ps    54.3 ps    196.7 ps
into ``count[24]``              ..         392.6 ps    51.4 ps    ..
==============================  =========  ==========  =========  =========

The FF hold of REPEAT's data path is 41.9 ps against the plan's estimate of
43.8 ps, and of the flop's own loop 37.6 ps against 37.7 ps. The read term
path keeps 586.2 ps, under the plan's "more than 600 ps" for REPEAT into bit
48; its worst path starts at ``read_select[18]`` and not at REPEAT (696.7
ps from REPEAT). The worst hold from REPEAT, 17.3 ps at FF, is its scan
output into ``count[24]``'s scan input, 0.6 um away. The insertion at
``clknet_leaf_89_clk_core``, which took the new sink, is 252.2 to 253.8 ps
at SS (skew 1.5 ps over 20 sinks) and 156.5 to 158.1 ps at FF.

Every target of the change's sign-off and own checks lies within 1 ps of
release 1.3's. Of the paths above, one is more than 5 ps thinner: the arm's
path, 258.9 ps against 316.1 ps, 57.2 ps thinner. Read from its path at SS,
it runs from ``u_cycle.count[18]`` through the count compare to the OAI21
``_21801_``, whose output ``_13440_`` now runs 22.8 um to the spare AO21
(19.8 ps, against its short wire to the AND3 in 1.3), then the AO21 (42.0
ps) and 1.3 ps of wire into ``_21802_`` C. The change plan estimated 236 ps
for it; the difference is the AO21's delay at its real load. The path into
``ack_read_data[48]`` is the same path from ``core_rst_q2`` in both
releases, at 301.0 ps; read on release 1.3's sign-off parasitics of the
first attempt of run 105 it gives 301.0 ps too, so the change plan's 309.8
ps was the slack of another path into that endpoint, and the plan's margin
of 54 ps over its estimate still stands.

5 Own checks (run 102)
======================

``make check-own-eco`` ran every own check on the changed top read flat with
the lane (run 101's parasitics and the lane's sign-off run of run 100), then
the port report. ``make eco-floorplan``, ``make eco-spare-check`` and
``make eco-checks-bad`` ran on the changed layout.

==============================  ==================  ==================
Check                           1.3 (096, 105)      1.4 (102)
==============================  ==================  ==================
flat timing, SS setup, FF hold  +115.2, +5.6 ps     +116.0, +5.6 ps
shift, SS setup, FF hold        +344.2, +5.6 ps     +344.2, +5.6 ps
skew through the hierarchy      31.2 / 26.2 ps      31.2 / 26.2 ps
bank clock offsets, slow        72.6 to 79.9 ps     72.6 to 79.9 ps
largest offset from plan        7.4 ps              7.4 ps
hold buffers, top               4.84%               4.84%
SLVT, top                       3.32%               3.32%
utilization, top flat           56.1%, 57.2% with   56.1%, 57.2% with
                                spares              spares
risk paths, SS: restore,        214.7, 196.7,       214.7, 196.3,
halt, capture setup             308.1 ps            308.1 ps
risk paths, FF hold             12.9, 35.1, 13.2    12.9, 35.1, 13.2 ps
scan chains 16 to 19            1518 1518 1519 215  1518 1519 1519 215
four-state checks, RTL and      pass                pass
netlist
slack table                     no row under 20 ps  no row under 20 ps
                                setup or 5 ps hold  setup or 5 ps hold
spare check, top                55 full, 14.80 um   54 of 55 full,
                                                    16.85 um, limit 17.0
fewest free M3 and M4 tracks    11                  11
==============================  ==================  ==================

The scan shift check found chain 17 1,519 flops long with its output
inverted, as the change plan states, and left 54 spare flops out. The
floorplan check passed with the used flop chained once::

   pass  top scan chain 17: 1519 flops on clk_core, last slice_latency[37]$_SDFF_PP0_
   pass  top scan: used spare flops chained once: spare_x10_y08_flop

The spare check lists the five cells as used. Six control registers near
the cluster, ``u_regs.lane_count[33]``, ``u_regs.halt_cycle[42]``,
``[35]`` and ``[28]``, ``u_regs.preload[42]`` and ``u_cycle.count[25]``,
are now 17.06 to 18.20 um from the nearest full cluster, over the 17.0 um of
the implementation specification's section 11, and 4.2 to 8.3 um from the
used one, which keeps twelve free cells, its hold delay cell, NAND2, NOR2 and
XOR2 among them. The check reports them as coverage lost to the change, as
it is built to, and does not fail; the worst distance of the other 3,168
registers is 16.85 um from ``u_cycle.count[33]``. A later change at one of
the six should take the cells left in ``spare_x10_y08`` or be timed on its
own path.

The port report (build/own-repeat_halt/port_report.txt) gives the same
register arrivals by clock port and the same interface slack as release
1.3's, the top's ``clk_core`` registers now 4,558. The skew schedule and the
slack table of the changed top are runs/skew_schedule_repeat_halt.txt and
runs/slack_table_repeat_halt.rst. ``make eco-checks-bad`` ran the change's
bad inputs: the floorplan check fails a used flop left out of the chains, and
the spare check fails a wired spare that flow/spares_used.txt does not list.

6 Mutants (runs 101 and 103)
============================

==== ====== ========== ========== =====================================
Draw Run    All        Control    Survivors
==== ====== ========== ========== =====================================
0    101    93.3%      100%       10, 28
1    103    96.7%      90.0%      9, 101, 107
2    103    100%       95.0%      99
==== ====== ========== ========== =====================================

Draws 1 and 2 took 573 s and 595 s, three jobs each. Every survivor is one
of release 1.3's. Draw 1's survivor 9 is 1.3's mutant
8 (bit 20 of the held request data cleared in the ring node, line 267),
renumbered because the patch added expressions ahead of it. None lies in
the changed logic, and the bars of sign-off's mutants check are met in each
draw. The mutants that the draws put in the change (the arm's clear with
``halt_take && !halt_repeat`` stuck at one, the read of REPEAT) were caught.

7 DRC (run 104)
===============

Sign-off's DRC in run 101 drew 65 of the die's 325 windows and found no
marker that it judges. The change's nets cross eleven windows (212, 237, 261
to 264, 287 to 289, 312 and 313). ``make eco-drc-draws`` drew seeds 1 and
64 on the changed GDS, four jobs each, and ``make eco-drc-coverage`` read
back the windows of each draw from its clipped GDS
(runs/drc_windows_snap_top-repeat_halt.txt)::

   drc_windows_snap_top-repeat_halt FAIL  3 draws, 118 of 325 windows checked; 207 windows never checked

The report fails because it counts the die's windows, and the draws do not
hold the release. The three draws checked all eleven windows that the
change crosses, with no marker. Outside them the changed GDS holds the
same shapes as release 1.3's, whose draws had checked 220 windows (run
097); those draws were not repeated on the changed GDS.

8 Release (run 105) and CI (run 106)
====================================

``make release RELEASE_RUN=105 THREADS=8`` ran from a clean clone of commit
7495257, with an empty build folder, the specification's lock beside it and
an environment of PATH, HOME and TERM alone, in 36.1 minutes. It rebuilt
the lane and release 1.3's top from RTL to GDS and then the change, and
every layout came out as in runs 094, 095 and 100::

   snap_lane             final.def 8eff88ad
   snap_top              final.def 5160f326
   snap_top-repeat_halt  final.def 0dc24bd0  final.gds 7d74a875
   SIGNOFF PASS snap_lane: 28 passed (release bars)
   SIGNOFF PASS snap_top: 31 passed (release bars)
   SIGNOFF PASS snap_top-repeat_halt: 32 passed (release bars)
   check_floorplan: every floorplan and scan target met (both tops)
   spare_check_snap_top  PASS ... 54 of 55 clusters full, worst distance 16.85 um ... 6 registers lost to used spares
   check_views_snap_lane PASS ... within 3 ps, worst -1.99 ps
   check_views_snap_top  PASS ... within 3 ps
   build/handoff-repeat_halt/manifest.txt: 39 files, run 105, commit 7495257
   12 layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Release 1.3's own checks and the changed top's both passed, and the changed
top's spare list marks the five cells of ``spare_x10_y08`` as used with
their nets. The release bars count the record check as judged, so the
change's configuration gives 32 passed where run 101 gave 31. The mask list
is written beside the views after the manifest, so the manifest does not
list it. The first attempt of this run failed (section 9).

CI ran ``.ci/run`` on a fresh clone of commit 7495257 with the lock beside
it and an empty environment (run 106): 19 steps passed, ``make ci`` in 958
s, within the 20 minutes that CI aims at. The change's quick part ran after
the lane's on four threads: bench-eco 375 s, coverage-eco 364 s and
mutants-eco 658 s. The later commits change documents and runs/ only.

9 What failed and what was not run
==================================

- The first run of ``make eco-paths`` stopped on a method name that this
  timing engine does not have (``start_path``); the report now takes the
  path end's start point.
- The first parallel build of the bad copies stopped when it and the bench
  with assertions wrote the same source stamp at once; it was run again on
  its own.
- ``make -C model model`` stopped at first because the model checker was
  not installed on this machine; it was installed from the distribution's
  package and the models ran.
- The change plan's FF hold estimate of REPEAT's data path (43.8 ps) came
  from an extraction of the changed layout before sign-off, after the plan's
  first version; the first version had an SS figure of another path.
- The first attempt of run 105, from a clean clone of commit 92869b3,
  passed all three sign-offs and the floorplan and spare checks, then failed
  release 1.3's own scan check: the used-spare list of the change made the
  check expect the used flop in release 1.3's chains, and the scan bad input
  then failed with another message. The list is now given to the change's
  own checks alone (commit 7495257), both own check sets passed on that
  attempt's layouts, and the release was run again from a new clone.
- The own checks of utilization, hold buffers and SLVT count every cell
  with the spare prefix as a spare, so the five used cells (about 0.5 um2)
  stay out of the changed top's logic counts.
- The lane was not changed and not laid out again beyond make's rebuild; its
  sign-off in run 100 passed without ``--record``.
