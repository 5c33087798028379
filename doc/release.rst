..
   ===========================================================================
   release.rst  Tojil-SNAP releases 1.6 down to 1.0
   ===========================================================================

========================
Tojil-SNAP release 1.6
========================

Release 1.6 is the seventh hand-off of Tojil-SNAP as a routed ASAP7 block. It
mends three faults of release 1.5's RTL that were seen at the block's ports,
and is a new layout of both levels from the mended RTL, serving the 1.0 GHz
and 1.2 GHz grades on one GDS. It is declared on the sign-off runs of run 117
and the clean rebuild of run 119. The outline, pins, ports, macro placement,
power grid, constraints and every limit are release 1.5's.

1 Contents
==========

The release holds the items below.

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL                        rtl/ at commit 5c0db64
testbench                  tb/ at commit a7a8d8c, with a directed case for
                           each repair
constraints                constraints/, with the receive FIFO's handshake
                           synchronizers bounded (commit a6e4796)
sign-off configurations    signoff/snap_lane.toml and snap_top.toml (1.0 GHz),
                           signoff/snap_lane-1200.toml and snap_top-1200.toml
                           (1.2 GHz), signoff/pending
hand-off views             build/handoff/, built by ``make handoff``
run records                runs/115_release_1_6.rst, runs 115 to 120
=========================  ====================================================

2 Changes from release 1.5
==========================

The table lists the RTL changes, each with the behaviour that the interface
specification now states.

==========================================  ===========================================
Change                                      Behaviour
==========================================  ===========================================
the lanes take ``sync_run`` and             a flit is taken only when the view
``sync_load`` as registered at the port,    advances at the next edge, so a halt at
and ``fab_txN_ready`` is set two edges      which the emulation stops reaches HALTED
ahead of the view's advance                 while the fabric sends (section 4.2)
a request and acknowledge between the       both pointers come to rest at zero for
receive FIFO's sides in every core reset    every overlap of the core and receive
                                            resets; no flit is delivered twice and
                                            none is counted lost (section 3.2)
OVERRUN decided when the command byte       a frame dropped up to the edge before
leaves                                      the response starts counts for that
                                            response (section 7.1)
==========================================  ===========================================

3 Results
=========

The table gives the main figures (runs 117 and 118).

===============================  =================  ==================  ========================
Figure                           Limit              1.0 GHz             1.2 GHz
===============================  =================  ==================  ========================
sign-off, lane                   PASS               PASS                OPEN: power, ir
sign-off, top                    PASS               PASS                OPEN: power, ir, levels
setup slack, SS, lane / top      0 ps               +138.3 / +135.6     +14.1 / +20.4
setup slack, SS, flat            0 ps               +144.6 ps           +15.9 ps
hold slack, FF, lane / top       0 ps               +6.9 / +4.6         +6.9 / +4.6
hold buffers, lane / top         8%                 3.18% / 3.80%       as 1.0 GHz
SLVT, lane / top                 35%                6.13% / 8.21%       as 1.0 GHz
utilization, lane / top flat     62% / 56%          63.2% / 56.1%       as 1.0 GHz
static IR drop, top              2.5%               1.19%               1.43% (est.)
power, TT, top                   none               59.85 mW            71.6 mW (est.)
===============================  =================  ==================  ========================

4 Open items
============

The grade's workload power and IR drop stay open as in release 1.5. Three
mutants of the repaired logic survive the lane's draw 0, and the sign-off DRC
covered its default windows only (README, section 4).

5 Release 1.5
=============


Release 1.5 is the sixth hand-off of Tojil-SNAP, the four-lane link snapshot
and restore engine, as a routed ASAP7 block. It is a new layout of both
levels that serves two grades of the same die, 1.0 GHz and 1.2 GHz, with
HALT_CYCLE.REPEAT in the RTL. It is declared on the release run of section 5.3
(run 113), made from a clean checkout of commit c110ee5. The outline,
pins, ports, macro placement, power grid and every limit are release 1.3's.

5.1 Contents
------------

The release holds the items below. The views are built by ``make handoff``
and listed, with their checksums, in the manifest that it writes.

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL                        rtl/ at commit a3012ec: release 1.3's with REPEAT
testbench                  tb/, as the specification's lock holds it
constraints                constraints/, one set for both grades, with the
                           functional period in ``SNAP_PERIOD``
grade plan                 implementation specification, section 13, and the
                           survey of release 1.4 (runs/107_grade_survey.rst)
sign-off configurations    signoff/snap_lane.toml and snap_top.toml (1.0 GHz),
                           signoff/snap_lane-1200.toml and snap_top-1200.toml
                           (1.2 GHz), signoff/pending
hand-off views             build/handoff/, with a functional constraint file
                           for each grade and the spare lists
run records                runs/, runs 107 to 113 for this release
=========================  ====================================================

5.2 Changes from release 1.4
----------------------------

The clocks ``clk_core`` and ``rx_clk0`` to ``rx_clk3`` run at 1.0 ns in the
first grade and 0.833 ns in the second; ``ring_clk`` and scan shift keep
10 ns. Port delays keep their values in ns, so the fabric leaves 253 ps
inside the block at the faster grade. The changes and their reasons are
listed below.

==========================================  ===========================================
Change                                      Reason
==========================================  ===========================================
REPEAT in the RTL, its cases in the         release 1.4's patch, proven equal to
design file's runs, its proofs and bad      release 1.3 with REPEAT at zero in both
copies in the project's own targets         directions
functional period as ``SNAP_PERIOD``;       one set of constraints for both grades
crossings bounded at 833 ps in both
the flow times the free ``scan_en`` and     at 833 ps a core edge falls 4 ps before
``test_mode`` into the ring node from       a ring_clk edge, and repair chased a
``ring_clk``                                -651 ps path (run 107)
partition budgets: fabric ready and         the top's share read on release 1.4 at
valid 600 ps, ``scan_out[3]`` half a        the grade, and the lane's mean rx_clk
period + 225 ps                             arrival (runs 107 and 108)
the four clock gates behind fabric          their LVT enable setup of about 85 ps
inputs in SLVT; lane setup margin 25 ps     left the fabric ready short (run 107)
a register's own spare cluster searched     the grade's repair filled the band
within 6 um
M4 kept out of detailed routing over the    two clusters kept 8 and 9 free tracks
top's spare clusters                        against 10 (run 108)
the grade's bench runs at 1.0 GHz clocks    the locked testbench does not run at
                                            0.833 ns (section 5.4)
==========================================  ===========================================

No other RTL change was made: every path that failed the survey closed in
the layout.

5.3 Results
-----------

The release run (run 113) rebuilt both levels from a clean checkout of
commit c110ee5, with build/ a fresh link and the specification's lock
beside it, in 42.8 minutes on 15 cores. Its layouts equal those of
runs 108 and 109 (lane DEF 47861e1b, top DEF 22d4a317), and it ran the four
sign-off configurations, the 1.0 GHz ones under the release bars, the
floorplan, spare and own checks at both grades, and the hand-off views with
their check. The table gives the main figures (runs 109 and 110).

===============================  =================  ==================  ========================
Figure                           Limit              1.0 GHz             1.2 GHz
===============================  =================  ==================  ========================
sign-off, lane                   PASS               PASS                OPEN: power, ir
sign-off, top                    PASS               PASS                OPEN: power, ir, levels
setup slack, SS, lane / top      0 ps               +156.6 / +143.7     +18.1 / +35.4
setup slack, SS, flat            0 ps               +142.5 ps           +25.7 ps
hold slack, FF, lane / top       0 ps               +8.4 / +6.1         +8.4 / +6.1
port registers from the mean     5% of the period   7.0 ps              7.0 ps
hold buffers, lane / top         8%                 2.91% / 3.65%       as 1.0 GHz
SLVT, lane / top                 35%                5.28% / 10.10%      as 1.0 GHz
utilization, lane / top flat     62% / 56%          62.1% / 56.1%       as 1.0 GHz
static IR drop, top              2.5%               1.19%               1.43% (est.)
power, TT, top                   none               59.73 mW            71.5 mW (est.)
===============================  =================  ==================  ========================

The 1.2 GHz estimates scale the 1.0 GHz switching power by 1.2 and keep its
leakage. Release 1.4 was rebuilt from 9126dc9 with layouts equal to run
105's (run 107); its sign-off stands on run 105, since the lock has moved.

5.4 Open items
--------------

The grade's workload power and IR drop are not signed off: sign-off needs a
passing workload at the signed-off period, and the locked testbench passes
at neither 0.833 ns nor 0.832 ns (README, section 4). Both grade
configurations end SIGNOFF OPEN on ``power`` and ``ir`` alone, and their
figures in the README are estimates. The other open items and limits are
those of the README's section 4.

A reading of release 1.4 found two faults in its records, which stay as
they were written: the change plan (eco/repeat_halt/change_plan.rst at
9126dc9) says that it was written before the change was first laid out, but
its FF hold figures for REPEAT's data path (43.8 ps) and the flop's own loop
(37.7 ps) came from an extraction of the changed layout; and the mask list
of section 6.1 is written after the hand-off manifest, so the manifest does
not list it.

6 Release 1.4
=============

Release 1.4 was the fifth hand-off of Tojil-SNAP, the four-lane link snapshot
and restore engine, as a routed ASAP7 block at 1.0 GHz. It adds
HALT_CYCLE.REPEAT to the routed top of release 1.3 as a metal-only change
with the top's spare cells. It was declared on the release run of section 5.3
(run 105), made from a clean checkout of commit 7495257. The lane
partition and its views, the outline, the pins, the ports, the clocks, the
constraints, the placement of every cell, the clock tree but for one sink,
the power grid and every limit are those of release 1.3.

6.1 Contents
------------

The release holds the items below. The changed top's views are rebuilt by
``make handoff-eco`` and listed, with their checksums, in the manifest that
it writes; the lane's views are release 1.3's, built by ``make handoff``.

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL                        rtl/ at commit 178eee4, as in release 1.3, with the
                           patch eco/repeat_halt/rtl.patch
testbench                  tb/ with the patch eco/repeat_halt/tb.patch, and
                           the bad copies in tests/cases/eco_repeat_*.patch
change plan                eco/repeat_halt/change_plan.rst, and the
                           implementation specification, section 12
layout change              the stage scripts and make include in
                           eco/repeat_halt/, starting from release 1.3's
                           routed top (eco/repeat_halt/start.md5)
hand-off views             build/handoff-repeat_halt/snap_top/, with the spare
                           list and the mask list, and build/handoff/snap_lane/
integration notes          section 11 for REPEAT and the debug loop
sign-off configuration     signoff/snap_top-repeat_halt.toml
run records                runs/, runs 100 to 106 for this release
=========================  ====================================================

6.2 Changes from release 1.3
----------------------------

REPEAT, bit 48 of HALT_CYCLE, keeps the arm set through a halt, so that one
CTRL.arm serves a debug loop that halts the emulation at the same cycle H
again and again, with the counter loaded back below H between passes
(interface specification, sections 5.1, 7.3 and 8). Release 1.3 cleared the
arm at every halt, and a match while the emulation stood still at H, outside
RUN, cleared it too, so a loop needed a new arm write in every pass. With
REPEAT at zero the block behaves as release 1.3, except that bit 48 is
stored and read back; the patched sequencer and registers are proven equal
to release 1.3's in both directions under that condition (run 100).

The change uses five cells of the top's spare cluster ``spare_x10_y08``,
between the arm logic, the read-back and the HALT_CYCLE enables: the scan
flop holds REPEAT, and an inverter, an AO22, an AO21 and an OA21 make its
input, the arm's hold term and the read term of bit 48. Sixteen nets were
routed again on M2 to M7 with every other net's wiring held, and no cell was
added, removed, resized or moved. The new flop takes its clock from an
ungated ``clk_core`` leaf and joins scan chain 17 beside the counter's
flops, so chain 17 is 1,519 flops long with its output inverted.

The masks changed are M2 to M7 and V1 to V6 (12 layers, ``make
eco-mask-list``). M1, V7 to M9, the base layers and every mask of the
partition are those of release 1.3. The change starts from release 1.3's
routed top as make rebuilds it (DEF 5160f326, runs 095 and 098).

===============================  ==================  ==================
Figure                           1.3 (095, 096)      1.4 (101, 102)
===============================  ==================  ==================
setup slack, SS, top             +80.1 ps            +80.1 ps
hold slack, FF, top              +5.6 ps             +5.6 ps
flat setup SS, hold FF           +115.2, +5.6 ps     +116.0, +5.6 ps
halt path setup, SS              +196.7 ps           +196.3 ps
static IR drop, top              1.20%               1.20%
power, top, workload at TT       60.27 mW            60.28 mW
wire length, top                 238,112 um          238,264 um
scan chain 17                    1,518, as input     1,519, inverted
spare clusters full, top         55 of 55            54 of 55
===============================  ==================  ==================

6.3 Results
-----------

``make release`` was run from a clean checkout of commit 7495257 (run 105),
with an empty build folder and the specification's lock beside it. It built
the lane and release 1.3's top from RTL to GDS, equal to the layouts of runs
094 and 095 (DEF 8eff88ad and 5160f326), then the change on that top, equal
to run 100's (DEF 0dc24bd0, GDS 7d74a875). It passed the sign-off command
under its release bars for the lane, release 1.3's top and the changed top,
the floorplan and spare checks of both tops, every own check of both, and
built and checked the changed top's hand-off views with the spare list and
the mask list, in 36.1 minutes on 15 cores. Release 1.3 is thereby rebuilt
from the same checkout. The table gives its main figures, and the record of
runs 100 to 106 the rest.

===============================  =================  ==================
Figure                           Limit              Run 105
===============================  =================  ==================
sign-off, snap_lane              SIGNOFF PASS       SIGNOFF PASS
sign-off, snap_top (1.3)         SIGNOFF PASS       SIGNOFF PASS
sign-off, snap_top-repeat_halt   SIGNOFF PASS       SIGNOFF PASS
cells added, removed, resized,   0 each             0 each
moved
nets rerouted                    16                 16
setup slack, SS, changed top     0 ps               +80.1 ps
hold slack, FF, changed top      0 ps               +5.6 ps
new paths, SS setup (worst)      0 ps               +258.9 ps, arm
new paths, FF hold (worst)       0 ps               +17.3 ps, scan
static IR drop, top              2.5%               1.20%
spare distance, top              17.0 um            16.85 um, 6 over
                                                    near the used
                                                    cluster
view check, lane and top         3 ps               pass, pass
masks kept: M1, V7 to M9         unchanged          unchanged
masks changed                    ..                 M2 to M7, V1 to V6
===============================  =================  ==================

6.4 Open items
--------------

No sign-off item is open. The items below carry a limit that the chip must
know, or a check that was not made.

- Scan chain 17's test patterns must be generated again for its new length
  and polarity (integration notes, sections 4 and 11).
- Six control registers of the top are now 17.06 to 18.20 um from the
  nearest full spare cluster, over the 17.0 um of the top's spare distance,
  and 4 to 8 um from the used cluster's twelve free cells (run 102).
- The proofs against release 1.3 hold REPEAT at zero; with REPEAT set the
  function rests on the halt model and the directed cases (run 100).
- DRC coverage of the changed top: the default draw and seeds 1 and 64
  checked 118 of the 325 windows, all eleven that the changed nets cross
  among them, with no marker (runs 101 and 104). The other windows hold
  release 1.3's shapes, of which 220 were checked (run 097).
- The items of release 1.3 (section 6.4) stand, but for the one on
  metal-only changes, which this release made.

7 Release 1.3
=============

Release 1.3 was the fourth hand-off of Tojil-SNAP, the four-lane link snapshot
and restore engine, as a routed ASAP7 block at 1.0 GHz. It takes release
1.2's restore mask into the RTL and is a new base layout of both levels with
spare cells, so that a later change of the logic needs new metal masks only.
It was declared on the release run of section 6.3 (run 098), made from a clean
checkout of commit 65e900e. The outline, the partitions, the pins, the
ports, the clocks, the constraints, the floorplan, the power grid, the clock
plan and every limit are those of release 1.1.

7.1 Contents
------------

The release holds the items below. The views are rebuilt by ``make handoff``
and listed, with their checksums, in the manifest that it writes.

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL, frozen                rtl/, at commit 178eee4
testbench                  tb/, with the restore mask cases, and the bad
                           copies in tests/cases/mask_*.patch
constraints                constraints/, as in release 1.1
layout flow                flow/ and tools/, with the spare stage
spare cells                flow/scripts/spare_cells.tcl, the spare sections
                           of flow/snap_lane/config.mk and
                           flow/snap_top/config.mk, the checks in
                           flow/spares.mk
hand-off views             build/handoff/snap_lane/ and build/handoff/snap_top/,
                           with a spare list for each level
integration notes          doc/integration.rst, section 10 for the spares
implementation spec        doc/plan.rst, section 11 for the spares
sign-off configuration     signoff/snap_lane.toml, signoff/snap_top.toml
run records                runs/, run 087 for this release
=========================  ====================================================

7.2 Changes from release 1.2
----------------------------

Release 1.2 added RESTORE_MASK to the routed top of release 1.1 as an ECO
that needed new base layers, because neither level held a spare cell. This
release takes the change into the RTL (commit 178eee4, whose replay and
registers are proven equal to release 1.1's away from the mask) and lays out
both levels again with spare cells designed for the changes that this block
is likely to take (implementation specification, section 11): a register
field or decode, a condition of the sequencer or the halt path, an enable of
capture, replay, deskew release or transmit, a new pipeline stage, and a
hold or slew fix. Each cluster holds seventeen cells, 1.72 um2: NAND2, NOR2,
inverters, AND-OR and OR-AND gates, two AO22, an XOR2, a buffer, a hold delay
cell, a scan flop and a tie cell of each level. Gates and ties may not be
touched, inputs are tied, outputs are open, and the flops keep a tied clock
and stay out of the scan chains.

The clusters go in at the end of placement, before the clock tree. The lane
fills an 8.5 um lattice over its core (32 clusters, 2.6% of its cell area)
and the top the points of a 12.5 um lattice nearest its control registers,
3 um from the bank macros and 6 um from their pin sides, with a cluster of
its own for any register left out of reach (55 clusters, 2.8%). Global
routing of the top keeps half the M3 and M4 capacity over each cluster. The
bank clock chains' lengths are now chosen again once all chains stand, since
the chains move the registers' mean. The table gives the top and the lane
before and after (runs 069, 081 and 082 against 094, 095 and 096).

===============================  ==================  ==================
Figure                           1.2                 1.3
===============================  ==================  ==================
setup slack, SS, lane / top      +110.3 / +71.5 ps   +97.3 / +80.1 ps
hold slack, FF, lane / top       +8.3 / +5.6 ps      +9.1 / +5.6 ps
flat setup SS, hold FF           +117.7, +5.6 ps     +115.2, +5.6 ps
bank clock offset, slow          71.9 to 81.2 ps     72.6 to 79.9 ps
hold buffers, lane / top         3.07 / 3.58%        2.97 / 4.84%
utilization, lane / top flat     62.5 / 56.1%        62.4 / 56.1%,
                                                     64.0 / 57.2% with
                                                     spares
static IR drop, lane / top       0.23 / 1.19%        0.17 / 1.20%
power, top, workload at TT       59.82 mW            60.27 mW
global route overflow, top       60 (1.1)            45 tracks
spare clusters, lane / top       none                32 / 55
===============================  ==================  ==================

Releases 1.1 and 1.2 are rebuilt from commit 96dcf8a, the last that builds
them, and release 1.0 from commit 3e0d23e. Their records stay in runs/.

7.3 Results
-----------

``make release`` was run from a clean checkout of commit 65e900e (run 098),
with an empty build folder and the specification's lock beside it. It built
both levels from RTL to GDS, equal to the layouts of runs 094 and 095 (DEF
8eff88ad and 5160f326), passed the sign-off command under its release bars
at both levels, passed the floorplan check of both placed levels with their
spares, the spare check of both routed levels and every own check, and built
and checked the hand-off views with a spare list for each level, in 24.0
minutes on 15 cores beside DRC draws. The table gives its main figures.

===============================  =================  ==================
Figure                           Limit              Run 098
===============================  =================  ==================
sign-off, snap_lane              SIGNOFF PASS       SIGNOFF PASS
sign-off, snap_top               SIGNOFF PASS       SIGNOFF PASS
setup slack, SS, lane and top    0 ps               +97.3 ps, +80.1 ps
hold slack, FF, lane and top     0 ps               +9.1 ps, +5.6 ps
static IR drop, top              2.5%               1.20%
hold buffers, lane and top       8%                 2.97%, 4.84%
bank clock offset, slow          80 ± 15 ps         72.6 to 79.9 ps
flat timing, SS setup, FF hold   0 ps               +115.2 ps, +5.6 ps
spare distance, lane and top     10.5 um, 17.0 um   9.94 um, 14.80 um
free M3 and M4 tracks, fewest    10                 12, 11
view check, lane and top         3 ps               -1.99 ps, -1.74 ps
===============================  =================  ==================

7.4 Open items
--------------

No sign-off item is open. The items below carry a limit that the chip must
know, or a check that was not made.

- The lane's worst control endpoint, the enable of the receive skid buffer's
  clock gate, keeps 97.0 ps of setup slack, under the 109.5 ps on which the
  lane's spare distance is based, so a change through it must be timed on
  its own path.
- No metal-only change had been made with the spares, and the checks of a
  used spare were tried on hand-edited layouts only (release 1.4 made one).
- The top's global route has 45 tracks over capacity at the pin edges of
  lane 1's stamp macro and lane 2's payload macro, and the figure moved
  between 45 and 97 over the layout attempts of run 089. Detailed routing
  ends clean.
- DRC coverage: every window of the partition and 220 of the top's 325
  windows, every one that holds a spare cell among them, have been checked
  with no marker (run 097). Of the 105 left, 94 lie below the band.
- The restore mask's end of an empty restore is checked by a bound check
  only, and its proofs against release 1.1 go one way.
- Mutant survivors with assertion evidence only, those of earlier releases.
- The bank macros have typical timing views only, and the top's IR drop
  counts their Liberty power on top of the requirements' figure.
- Power-up needs all resets asserted together for at least eight ring_clk
  periods.

8 Release 1.2
=============

Release 1.2 was the third hand-off of Tojil-SNAP, the four-lane link snapshot
and restore engine, as a routed ASAP7 block at 1.0 GHz. It adds RESTORE_MASK,
a register that leaves chosen lanes out of a restore, to the routed top of
release 1.1 as a functional ECO. It was declared on the release run of section
8.3 (run 085), made from a clean checkout of commit 1468059. The lane
partition, the outline, the pins, the ports, the clocks, the constraints and
every limit are those of release 1.1, and so is the placement of every cell
of release 1.1's top that the change kept.

8.1 Contents
------------

The release held the items below, all at commit 96dcf8a, from which release
1.2 is rebuilt. Its views are rebuilt there by ``make handoff-eco`` and
listed, with their checksums, in the manifest that it writes.

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL, frozen                rtl/, at commit ac29e4d, as in release 1.1
RTL change                 eco/restore_mask/rtl.patch
testbench change           eco/restore_mask/tb.patch, cases and bad copies
                           in tests/cases/eco_mask_*
constraints                constraints/, as in release 1.1
layout flow                flow/ and tools/, as in release 1.1
layout change              eco/restore_mask/: cones, edit and route stages
hand-off views             build/handoff-restore_mask/snap_lane/ and
                           build/handoff-restore_mask/snap_top/
integration notes          doc/integration.rst, section 9 for the register
interface specification    doc/interface.rst, sections 6, 7.3 and 8
sign-off configuration     signoff/snap_top-restore_mask.toml
run records                runs/, run 080 for this release
=========================  ====================================================

8.2 Changes from release 1.1
----------------------------

The chip needs to restore only some of a block's lanes, for example when the
board at the far end of one lane has been reset and the flits saved for it
must not be injected again, and it needs this without a new layout of the
top. RESTORE_MASK at address 0x000B leaves lane N out of a restore when bit N
is set (interface specification, sections 6 and 7.3). A masked lane is
restored as one that saved no flits, and its banks and CAPTURE_COUNT field
keep their values. With the register at zero every port behaves as in
release 1.1, except that address 0x000B answers OK.

The change starts from the routed database of release 1.1, rebuilt by make
from the release's unchanged files, whose DEF make checks against that of
runs 074 and 077 (110777b9). The patched RTL is synthesized with the
release's script. The fan-in cones of the nine registers with new inputs and
of the six new registers (289 cells) are copied into the database, the 109
gates of the old cones that then drive nothing are removed, and the 295 new
cells are placed beside their logic with every other cell locked. The six
new registers are scan flops on existing ``clk_core`` leaf nets and join the
top's ``clk_core`` chains, which grow from 1,516, 1,516 and 1,517 flops to
1,518, 1,518 and 1,519. The 670 nets whose pins changed are routed again.
The table gives the top before and after.

===============================  ============  ============
Figure                           1.1 (074)     1.2 (081)
===============================  ============  ============
placed cells                     20,505        20,691
cells added, removed, moved      ..            295, 109, 0
nets rerouted                    ..            950
top setup, SS                    +71.3 ps      +71.5 ps
top hold, FF                     +5.8 ps       +5.6 ps
flat setup SS, hold FF (082)     +117.3,       +117.7,
                                 +5.8 ps       +5.6 ps
power, workload, TT              59.81 mW      59.82 mW
static IR drop, top              1.19%         1.19%
wire length                      234,352 um    238,718 um
===============================  ============  ============

Release 1.1 was built by the same checkout (``make route-top``), since none
of its files changed, and was declared on run 077 at commit 1dfa83e. Its
records, and those of release 1.0, which is rebuilt from commit 3e0d23e, stay
in runs/.

8.3 Results
-----------

``make release`` was run from a clean checkout of commit 1468059 (run 085),
with an empty build folder and the specification's lock beside it. It built
both levels from RTL to GDS, equal to the layouts of runs 069 and 074, checked
that the top's DEF is that of release 1.1, applied the change and built the
changed top equal to that of run 081, passed the sign-off command under its
release bars for the partition, for release 1.1's top and for the change,
passed the floorplan checks and every own check of both tops, and built and
checked the hand-off views of release 1.2, in 30.7 minutes on 15 cores beside
DRC draws. The record check held the change's main figures within 2% of
runs/signoff.csv as run 081 wrote it. The table gives its main figures.

===============================  =================  ==================
Figure                           Limit              Run 085
===============================  =================  ==================
sign-off, snap_lane              SIGNOFF PASS       SIGNOFF PASS
sign-off, snap_top of 1.1        SIGNOFF PASS       SIGNOFF PASS
sign-off, snap_top-restore_mask  SIGNOFF PASS       SIGNOFF PASS
cells moved beyond resized       0                  0
cells added                      578                295
nets rerouted                    1,191              950
setup slack, SS, lane and top    0 ps               +110.3 ps, +71.5 ps
hold slack, FF, lane and top     0 ps               +8.3 ps, +5.6 ps
static IR drop, top              2.5%               1.19%
hold buffers, lane and top       8%                 3.07%, 3.58%
bank clock offset, slow          80 ± 15 ps         71.9 to 81.2 ps
flat timing, SS setup, FF hold   0 ps               +117.7 ps, +5.6 ps
view check, lane and top         3 ps               -1.99 ps, -1.75 ps
===============================  =================  ==================

8.4 Open items
--------------

No sign-off item is open. The items below carry a limit that the chip must
know. The integration notes, section 7, give them in full.

- The change's tests: the end of a restore with nothing to re-inject is
  checked by a bound check only, since no port shows it, and the proofs of
  the patched units against release 1.1 go one way and leave out address
  0x000B and any non-zero mask (run 080, section 9).
- The read enable's compare in the copied cones is not sized as the flow
  sized release 1.1's, and has 324 ps of setup slack at SS where it had 430.
- The top's last full global route, that of release 1.1, has 60 tracks over
  capacity on 57 gcell edges (run 074). The change's incremental route left
  one gcell edge one track over its adjusted capacity, and detailed routing
  ends clean.
- DRC coverage of the changed top: 196 of the die's 325 windows have been
  checked (runs 081 and 084), every window that holds a new cell among them,
  with no marker. Of the 129 left, 16 lie in the band and the rest below it.
- Mutant survivors of the change's draws are those of release 1.1's draws,
  with assertion evidence only (run 080, section 5).
- The bank macros have typical timing views only, and the top's IR drop
  counts their Liberty power on top of the requirements' figure.
- Power-up needs all resets asserted together for at least eight ring_clk
  periods.

9 Release 1.1
=============

Release 1.1 is the second hand-off of Tojil-SNAP, the four-lane link snapshot
and restore engine, as a routed ASAP7 block at 1.0 GHz: the lane partition
``snap_lane``, placed four times, and the top ``snap_top`` with its eight
bank macros. It was declared on the release run of section 8.3 (run 077), made
from a clean checkout of commit 1dfa83e. Its outline, partitions, pins,
interfaces, register map and timing limits are those of release 1.0, and
every pin stands where it stood in 1.0.

9.1 Contents
------------

The release holds the items below. The views are rebuilt by ``make handoff``
and listed, with their checksums, in the manifest that it writes.

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL, frozen                rtl/, at commit ac29e4d
constraints                constraints/, func and shift modes of each level
layout flow                flow/ and tools/
hand-off views             build/handoff/snap_lane/ and build/handoff/snap_top/,
                           listed in the integration notes, section 8
integration notes          doc/integration.rst
interface specification    doc/interface.rst
sign-off configuration     signoff/
run records                runs/
=========================  ====================================================

9.2 Changes from release 1.0
----------------------------

Release 1.0 routed the top from a global route with 3,754 tracks over
capacity, over the bank pairs of lanes 1 and 2, where M6 is the only free
horizontal layer over the macros. The count of the band's routing supply and
demand (run 065) found the counter and sequencer fenced into a gap that their
logic and the register block did not fit, the replay's head stamps and
output gates of three lanes drawn to its one replay cycle, four 64-bit ring
read buses meeting at the registers, and the ring node at the west end wired
to the registers across two pairs. Release 1.1 changes:

- The replay is sliced by lane, with a copy of the replay cycle in each
  slice, and is proven equal from reset to the replay of release 1.0 (run
  067).
- Ring read data reaches the registers through the bank pairs, one pair a
  cycle, from each end of the band. A bank access is answered one or two core
  cycles later (interface specification, section 8.1).
- The pairs stand at the core's ends and 8 um apart, which leaves 40.4 um
  between the pairs of lanes 1 and 2 for the ring node, the register block,
  the counter, the sequencer and the replay's cross-lane order, and the strip
  under the macros has no rows. The pins stay where they were, so each
  lane's fabric pins now stand partly over one of its macros.

The table gives the congestion before and after, at the top's last global
route (runs/snap_top_congestion_1_0.png and runs/snap_top_congestion.png).

===========================  ============  ============
Figure                       1.0 (059)     1.1 (074)
===========================  ============  ============
tracks over capacity         3,754         60
gcell edges over capacity    3,565         57
over the pairs of lanes 1-2  3,472 [#]_    57
top setup, SS                +59.8 ps      +71.3 ps
top hold, FF                 +8.1 ps       +5.8 ps
wire length                  264,112 um    234,350 um
===========================  ============  ============

.. [#] Counted by the band count on the router's gcell map, which does not
   subtract the router's reserve (runs 065 and 074).

Release 1.0 is rebuilt from commit 3e0d23e with ``make release``, and its
records (runs 048 to 064) stay in runs/.

9.3 Results
-----------

``make release`` was run from a clean checkout of commit 1dfa83e (run
077), with every directed case of the review in sign-off's bench. It built
both levels from RTL to GDS, equal to the layouts of runs 069 and 074, passed
the sign-off command under its release bars at both levels, passed every own
check and built and checked the hand-off views, in 25 minutes on 15 cores,
beside DRC draws and a CI run. The record check held every main figure within
2% of runs/signoff.csv as runs 069 and 074 wrote it, and the view check's
worst port value was -1.99 ps in the partition and -1.74 ps at the top.
The table gives its main figures.

===============================  =================  ==================
Figure                           Limit              Run 077
===============================  =================  ==================
sign-off, snap_lane              SIGNOFF PASS       SIGNOFF PASS
sign-off, snap_top               SIGNOFF PASS       SIGNOFF PASS
setup slack, SS, lane and top    0 ps               +110.3 ps, +71.3 ps
hold slack, FF, lane and top     0 ps               +8.3 ps, +5.8 ps
die area, top                    29,132.2 um2       29,132 um2
die area, partition              3,586.0 um2        3,586 um2
static IR drop, top              2.5%               1.19%
hold buffers, lane and top       8%                 3.07%, 3.60%
bank clock offset, slow          80 ± 15 ps         71.9 to 81.1 ps
flat timing, SS setup, FF hold   0 ps               +117.3 ps, +5.8 ps
view check, lane and top         3 ps               pass, pass
===============================  =================  ==================

9.4 Open items
--------------

No sign-off item is open. The items below carry a limit that the chip must
know. The integration notes, section 7, give them in full.

- The top's last global route has 60 tracks over capacity on 57 gcell edges,
  at the pin edges of lane 1's stamp macro and lane 2's payload macro, where
  the fabric pins of 1.0 now stand over the pairs (run 074). Detailed routing
  ends clean.
- DRC coverage of the top started again on the layout of release 1.1: 198 of
  the die's 325 windows have been checked (runs 074 and 078), with no
  marker. Of the 127 left, 15 lie in the band and the rest below it, mostly
  over the partitions. Every window of the
  partition has been checked on its layout, unchanged since release 1.0.
- The bank macros have typical timing views only, and the top's IR drop
  counts their Liberty power on top of the requirements' figure.
- Power-up needs all resets asserted together for at least eight ring_clk
  periods.
- Mutant survivors with assertion evidence only, listed in the record of run
  065, section 5.
