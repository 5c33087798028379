..
   ===========================================================================
   080_restore_mask.rst  restore mask change on the routed top of 1.1
   ===========================================================================

==================================================
Runs 080 to 086: the restore mask change (1.2)
==================================================

RESTORE_MASK (interface specification, sections 6 and 7.3) was added to the
routed top of release 1.1 as a functional ECO. The RTL, constraints and
layout scripts of release 1.1 are unchanged. The change is a patch to the RTL
and one to the testbench in eco/restore_mask/, which the build applies to
copies under build/, and a scripted change of the routed database. Run 080
built the change, run 081 signed it off with ``--record``, run 082 ran the
own checks, run 083 the mutant draws, run 084 the DRC draws, run 085 the
release from a clean checkout and run 086 CI.

1 Start and cones (run 080)
===========================

The change starts from the routed top of release 1.1 as make rebuilds it.
``make eco-start`` checks that its DEF is that of runs 074 and 077 before it
copies the database::

   ECO start: 110777b9, the DEF of release 1.1

The patched RTL was synthesized with the release's synthesis script (13,040
cells against 13,018 for release 1.1). ``flow/scripts/eco_cones.py`` then
compared the two netlists. A structural comparison of every register's
fan-in cone found 1,365 registers whose cones differ in structure, because
synthesis restructures shared logic, so the changed registers are listed by
hand in eco/restore_mask/changed_registers.txt from the RTL change, and the
sign-off equivalence check of the final netlist against the resynthesized
one is what shows the list complete. The cone report, written before the
change was first laid out:

==============================  =======  ================================
Registers                       Count    Cells of the new cones
==============================  =======  ================================
u_regs.register_valid           1        9
u_regs.ack_read_data[3:0]       4        31 each
u_replay.g_lane[N].read_more    4        53, 60, 57, 56
u_regs.read_select[11]          1 (new)  16
u_regs.register_select[11]      1 (new)  14
u_regs.restore_mask[3:0]        4 (new)  9 each
all, shared cells counted once  15       289 cells, 289 nets, 202 nets
                                         at the cones' edges
==============================  =======  ================================

The old cones of the nine changed registers held 279 cells in the netlist of
release 1.1. The two decode flops of 0x000B are new because release 1.1's
synthesis had removed them as constant.

2 Layout of the change (run 080)
================================

``make eco`` ran the stages of eco/restore_mask/eco_edit.tcl and
eco_route.tcl on the database, each saved, then the flow's fill, final report
and GDS merge in a flow variant of its own. The edit stage removed the fill,
started an incremental global route, copied the cones (295 cells, the six new
registers as scan flops among them) and swept 109 gates and buffers of the
old cones that then drove nothing. The new cells were placed at the mean
place of the cells that they connect to and legalized with the 20,396 cells
of release 1.1 locked::

   [WARNING DPL-9537] On the routed layout 133 cell(s) moved over 12 rows,
   eco_cell_198 by 24.9 um, since no place was free nearer.
   ECO: 295 new cells legalized, 20396 cells held in place

The control gap between the pairs of lanes 1 and 2 is full, so part of each
cone stands up to 25 um from its seed. The new registers take the clock net
of the nearest ungated register of their unit (``clknet_leaf_43_clk_core``
and ``clknet_leaf_56_clk_core``) and join the nearest of the shortest
``clk_core`` chains. A first placement of all six in chain 17 made it five
flops longer than its neighbours, which the floorplan and scan check failed
(``top scan chain 17: 1522 flops against an even share of 1518``), so the
chains are now chosen shortest first and end at 1,518, 1,518 and 1,519. The
670 nets whose pins changed lost their wires. The incremental global route
left one gcell edge one track over its adjusted capacity, and detailed
routing ended clean::

   [INFO GRT-0752] Incremental routing of 670 nets left an overflow of 38.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks
   [INFO DRT-0199]   Number of violations = 0.

The edit stage took 3 s, detailed routing 4 s and the final steps with the
GDS 13 s. The first tries of the edit stage stopped on script faults (escaped
register names, the fence group's method), each fixed before the first whole
run. runs/snap_top-restore_mask_cells.png shows the added cells in red and
the places of the removed ones in blue: all lie between x 84 and 174 um in
the band, around the register block and the replay slices of lanes 1 and 2.

==============================  ==========  ==========
Figure                          1.1 (074)   1.2 (081)
==============================  ==========  ==========
placed cells                    20,505      20,691
cell area                       3,353.3     3,368.8 um2
cells added, removed            ..          295, 109
cells resized, moved            ..          0, 0
nets rerouted                   ..          950
wire length                     234,352     238,718 um
M2 / M3 / M4                    28,521 /    28,970 /
                                49,362 /    50,171 /
                                40,414      41,181 um
M5 / M6 / M7                    47,159 /    47,614 /
                                45,686 /    47,061 /
                                23,210      23,721 um
vias                            214,133     218,517
==============================  ==========  ==========

Every routing layer from M2 to M7 was touched, M6 most (+1,376 um).

3 Sign-off (run 081)
====================

``signoff run signoff/snap_top-restore_mask.toml --record -j 8`` at commit
c428336 gave SIGNOFF PASS in 13.5 minutes (runs/signoff_snap_top-restore_mask.txt).
The frozen table held ports, pins, pin order, outline, placement and clock
tree against the DEF of release 1.1, with the 109 removed cells and the six
new clock sinks listed by name. The equivalence check proved all 4,774
registers, 661 outputs and 1,632 macro inputs of the final netlist equal to
the resynthesized one. The change's goals, written before it was first laid
out apart from the bound on rerouted nets, were met:

==============================  ===============================  =======
Goal                            Bound                            Run 081
==============================  ===============================  =======
cells_moved - cells_resized     0                                0
cells_added                     2 x 289 cone cells = 578         295
nets_rerouted                   1.5 x (289 + 202 + 279 + 4 x 6)  950
                                = 1,191
==============================  ===============================  =======

The bound on rerouted nets counts the nets whose pins can change (the new
cones' nets, the nets at their edges, one output net for each cell of the old
cones, and the clock, scan enable and two scan nets of each new register), and
half as many again for neighbours that the router moves. It was written after
the first complete run of the change had rerouted 947 nets, so it is no blind
estimate.

The table compares the top before and after. The 1.1 figures are those of run
074, whose layout make rebuilt unchanged as the change's start.

==============================  ==========  ==========
Figure                          1.1 (074)   1.2 (081)
==============================  ==========  ==========
setup, func, SS / TT / FF       71.3 /      71.5 /
                                177.5 /     177.7 /
                                237.6 ps    237.7 ps
setup, shift, SS                806.1 ps    806.0 ps
hold, func, SS / FF             20.9 /      20.9 /
                                5.8 ps      5.6 ps
clock skew, port skew           29.5 /      28.3 /
                                8.2 ps      8.3 ps
power, workload, TT             59.81 mW    59.82 mW
IR drop, VDD / VSS              0.98% /     0.98% /
                                1.19%       1.19%
mutants, all / control          93.3% /     93.3% /
                                95.0%       100%
==============================  ==========  ==========

No figure of the level is more than 5 ps thinner. The paths through the
changed registers were read on their own (``make eco-paths`` and, on the
layout of release 1.1, ``make eco-paths-start``). Three came out more than
5 ps thinner:

- Setup into ``read_more`` fell from 429.9 to 324.3 ps at SS. The worst path
  runs from ``read_address[0]`` of lane 1 through the 9-bit compare of the
  next read address with CAPTURE_COUNT, now eleven gates of the
  resynthesized cone at the sizes that synthesis gave them, where the flow
  had sized the old cone in release 1.1. The mask itself is not on it.
- Setup from ``read_more`` fell from 338.4 to 325.5 ps, to a different end
  (``u_replay.g_lane[3].replay_cycle[12]``), because each ``read_more`` now
  also drives its new cone, which adds load to its output.
- Hold into ``read_more`` fell from 53.9 to 41.0 ps at FF.

Setup into ``ack_read_data[3:0]`` rose from about 350 to about 490 ps, and
every path into or out of the new registers has 588 ps of setup or more and
16.5 ps of hold or more.

4 Own checks (run 082)
======================

``make check-own-eco`` ran every own check on the changed top with sign-off's
netlists and parasitics of runs 069 and 081, and all pass. ``make
eco-floorplan`` held the routed DEF to the floorplan and scan targets, and
``make port-report`` with the change's variables wrote the port report.

==============================  ==================  ==================
Check                           1.1 (075)           1.2 (082)
==============================  ==================  ==================
flat setup SS, hold FF, func    117.3, 5.8 ps       117.7, 5.6 ps
flat setup SS, hold FF, shift   340.7, 5.8 ps       340.7, 5.6 ps
insertion, port to sink, SS     273.8 ps            273.8 ps
skew through the hierarchy      32.4 ps             32.4 ps
bank offsets from plan          within 8.1 ps       within 8.1 ps
hold buffers, top               3.60%               3.58%
SLVT, top                       3.77%               3.76%
utilization, top, flat          56.1%               56.1%
scan chains 16 to 18            1516, 1516, 1517    1518, 1518, 1519
restore setup / hold, SS        226.4 / 59.1 ps     228.9 / 59.1 ps
fabric in, ring out setup       117.3, 4670.2 ps    117.7, 4670.2 ps
==============================  ==================  ==================

The scan shift simulation shifted all 20 chains of the routed netlists. The
risk-path check reads the congestion of the last full global route, that of
release 1.1 (60 tracks over capacity), since the change routes incrementally.

5 Verification
==============

The interface specification and the plan stated the function first (commit
6fc2b80). The RTL patch followed (100b63b) and the replay model gained the
mask after it (648e37d), so the model did not come before the patch. The
replay model checks every mask value of its two lanes, and a switch that lets
a masked lane read shows its invariant failing; both models ran in 113 s.

The review of the change worked ten cases through the patch and found no
fault in the RTL. Its four faults in the text are rows M1 to M4 of the
design review. The testbench patch adds twelve directed cases, each joined to
a run of release 1.1 (``mask_oldest``, ``mask_younger``, ``mask_all``,
``mask_empty``, ``mask_write_restore``, ``mask_core_reset``,
``mask_ring_banks``, ``mask_then_full``, ``mask_parity``,
``mask_halt_again``, ``mask_register``, ``mask_restore_end``), the bound
assertion that a masked lane raises no re-inject valid in RESTORE, and a
bound check that an empty restore ends two edges after it starts. Twelve bad
copies of the patched RTL (tests/cases/eco_mask_*.patch) each fail the cases
they aim at, and the assertion fired on the two that re-inject from a masked
lane (``eco_mask_ignored``, in all nine of its cases, and
``eco_mask_empty_lane``), as ``make eco-bench-bad`` shows. The case ``mask_restore_end`` first
expected RESTORED four edges after the last restored flit, as the text then
said, and failed, reading three edges on the patched RTL and on release
1.1's. The text was corrected to three and the case expects three.

All twelve runs pass on the patched RTL with the patched bench, with and
without the bound assertions, in 18 s of simulation (``make eco-bench``,
``make eco-bench-checks``), and in run 081 on the RTL and on the final
netlist. ``make bench-checks`` on release 1.1's RTL still passes. The
patched replay with the mask at zero and the patched registers for every
request but those to 0x000B were proven equal to release 1.1's units from a
reset (``make eco-equivalence``, 11 s), with the recipe's golden registers
free where reset leaves them unset, because reset mode could not prove
release 1.1's register unit equal to itself. Three bad copies fail
(``make eco-equivalence-bad``). The proofs go one way, patched to 1.1, and
snap_top was not proven at RTL.

Mutants of the change's configuration, with the run that made each draw:

=====  ====  =============  =============  ==========
Draw   Run   All (%)        Control (%)    Survivors
=====  ====  =============  =============  ==========
0      081   93.3           100            10, 28
1      083   96.7           90.0           8, 101, 107
2      083   100            95.0           99
=====  ====  =============  =============  ==========

Each draw leaves the survivors that the same draw left in release 1.1 (run
065, section 5), and none lies in the changed logic. Survivors 10
(``capture_mode`` reset value) and 28 (``ring_write_q`` in the ring read data
of bank 0) are caught by the bound checks of commits f43d58d and f28e3aa, 107
(a lane's credits not reloaded at replay start) holds the credit check over
every replay start, and 8, 101 and 99 are mutants 8, 98 and 99 of release
1.0, covered by the assertions of run 042 (run 052 record, section 2). They
have that evidence only. Each draw was ``signoff run
signoff/snap_top-restore_mask.toml --only mutants --seed N -j 4``, two at a
time, in 434 and 356 s.

6 DRC (run 084)
===============

Sign-off's default draw in run 081 checked 65 of the die's 325 windows with
no marker. The 24 windows that hold the new cells were drawn first: the
default draw reached 17 of them, and seeds 22 and 1, chosen from the draws of
release 1.1, the other seven (``make eco-drc-draws``, four jobs each, beside
other runs). Seeds 2, 7, 10, 11, 18, 19, 27 and 32 followed at three jobs,
one at a time. No draw found a marker. ``make eco-drc-coverage`` read the
windows back from each draw's clipped GDS
(runs/drc_windows_snap_top-restore_mask.txt)::

   drc_windows_snap_top-restore_mask FAIL  11 draws, 196 of 325 windows
   checked; 129 windows never checked

The coverage check fails while any window is unchecked, as it must. The same
seeds covered 198 windows on the GDS of release 1.1, since a draw depends on
the layout. Of the 129 windows left, 16 lie in the band and 113 below it,
mostly over the partitions, none of them holding a new cell. The draws do not
hold the release.

7 Release (run 085)
===================

``make release RELEASE_RUN=085 THREADS=8`` ran from a fresh clone of commit
1468059, with an empty build folder and the specification's lock beside it,
in 30.7 minutes, beside the last DRC draws and the bad-copy runs. It rebuilt
both levels and the change from the RTL: the DEFs of the partition
(ddbe0ccb), of release 1.1's top (110777b9) and of the changed top (80dd6dd9)
and the changed top's GDS (9e87ba76) are those of runs 069, 074 and 081. The
sign-off command passed under its release bars for the partition, for release
1.1's top and for the change::

   SIGNOFF PASS snap_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS snap_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS snap_top-restore_mask: 32 passed; not applicable: antenna, faults

The record check held the change's 20 figures within 2% of run 081. The
floorplan checks, every own check of both tops and their bad inputs passed,
and the hand-off views of release 1.2 were built into
build/handoff-restore_mask/ (37 files) and checked: the worst port value was
-1.99 ps in the partition and -1.75 ps at the top, within 3 ps. The
partition's views equal those of release 1.1 (run 077) but for the date line
of the parasitics files.

8 CI (run 086)
==============

``.ci/run`` ran on a fresh clone of commit c7e4689 with the lock beside it and
an empty environment: 19 steps passed in 604 s. The change's group (its
sources patched, then ``signoff run signoff/snap_top-restore_mask.toml --only
lock,design,bench,coverage,mutants -j 4``) runs after the lane's on the
lane's four threads::

   bench-eco          pass    217 s
   coverage-eco       pass    223 s
   mutants-eco        pass    421 s
   19 passed, 0 failed
   make ci took 604 s and exited 0

9 What failed or was not run
============================

- The first statement of the restore's last edge was wrong, and the case
  that checks it failed until the text was corrected (section 5).
- The two-edge end of an empty restore is checked by a bound check only,
  because no port or register shows it, so sign-off's bench does not see it.
- The equivalence proofs go one way and leave out address 0x000B, the reset
  cycles and any non-zero mask. The top was not proven at RTL; its change is
  wiring.
- The bound on rerouted nets was written after the first complete run.
- The cones were not sized or repaired after placement, so the read enable's
  compare is slower than in release 1.1, with 324 ps to spare.
- The model came after the RTL patch, not before it.
- DRC: 129 of the changed top's 325 windows are unchecked (section 6).
- The bad copies were run again after the last edge's text was corrected
  (``make eco-bench-bad``, 28 minutes at two threads beside the release): all
  twelve were caught again.
