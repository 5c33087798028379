..
   ===========================================================================
   release.rst  Tojil-SNAP release 1.0
   ===========================================================================

========================
Tojil-SNAP release 1.0
========================

Release 1.0 is to be the first hand-off of Tojil-SNAP, the four-lane link
snapshot and restore engine, as a routed ASAP7 block at 1.0 GHz: the lane
partition ``snap_lane``, placed four times, and the top ``snap_top`` with its
eight bank macros. It is not declared yet. The build and every check pass,
but one directed case of the testbench fails on the frozen RTL (section 3).

1 Contents
==========

The release holds the items below. The views are rebuilt by ``make handoff``
and listed, with their checksums, in the manifest that it writes.

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL, frozen                rtl/, at commit 2cee48c
constraints                constraints/, func and shift modes of each level
layout flow                flow/ and tools/
hand-off views             build/handoff/snap_lane/ and build/handoff/snap_top/,
                           listed in the integration notes, section 8
integration notes          doc/integration.rst
interface specification    doc/interface.rst
sign-off configuration     signoff/
run records                runs/
=========================  ====================================================

2 Results
=========

``make release`` was run from a clean checkout of commit 0869993 (run 047),
with the directed cases of run 042 in the bench. It built both levels from
RTL to GDS, equal to the layouts of runs 028 and 029, passed the sign-off
command under its release bars at both levels, passed every own check and
built and checked the hand-off views, in 48 minutes. An earlier run at commit
78aea1f, before the directed cases, passed in the same way (run 046). The
table gives the main figures of run 047.

===============================  =================  ==================
Figure                           Limit              Run 047
===============================  =================  ==================
sign-off, snap_lane              SIGNOFF PASS       SIGNOFF PASS
sign-off, snap_top               SIGNOFF PASS       SIGNOFF PASS
setup slack, SS, lane and top    0 ps               +96.1 ps, +49.7 ps
hold slack, FF, lane and top     0 ps               +9.6 ps, +5.2 ps
die area, top                    29,132.2 um2       29,132 um2
die area, partition              3,586.0 um2        3,586 um2
static IR drop, top              2.5%               1.10%
hold buffers, lane and top       8%                 2.90%, 4.85%
flat timing, SS setup, FF hold   0 ps               +115.9 ps, +5.2 ps
view check, lane and top         3 ps               pass, pass
===============================  =================  ==================

3 Open items
============

No sign-off item is open. The items below hold the release or carry a limit
that the chip must know. The integration notes, section 7, give them in full.

- The directed case ``release_edge`` fails on the frozen RTL. PHY flits that
  arrive through the edge at which CTRL.release takes a lane out of HALTED
  reach the fabric up to six cycles before their release time (interface
  specification, section 4.3; run 042). Release 1.0 waits for an RTL change,
  a new layout of both levels and ``make release`` run again.
- DRC coverage of the top: 187 of the die's 325 windows have been checked,
  with no marker (run 040). Every window of the partition has been checked
  (run 039).
- The timing models leave out each output's last wire, up to 18.6 ps of
  clock-to-output at SS at the top (run 045).
- The bank macros have typical timing views only.
- Power-up needs all resets asserted together for at least eight ring_clk
  periods.
