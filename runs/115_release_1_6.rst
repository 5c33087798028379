..
   ===========================================================================
   115_release_1_6.rst  three RTL repairs, new layouts and sign-off
   ===========================================================================

======================================================================
Runs 115 to 120: release 1.6, its directed cases, layouts and sign-off
======================================================================

Three faults of the RTL of commit a3012ec were seen at the block's ports: a
halt at which the emulation stops never reached HALTED while the fabric sent,
briefly overlapping receive and core resets delivered old flits again or
counted lost flits, and OVERRUN came one response late for a frame dropped
just before a response. The RTL was mended at commit 5c0db64 (the commit
message gives each cause and fix), a directed case was added for each (commit
a7a8d8c), and both levels were laid out again and signed off at both grades.
Every figure below was read from the logs of these runs on 2026-12-23, in this
checkout with an empty build folder.

1 Directed cases (run 115)
==========================

Each case was run alone on the RTL of a3012ec with the testbench of a7a8d8c
(a work tree of a3012ec with tb/snap_tb.sv and design.json of a7a8d8c, bench
built without C++ optimization), and on the RTL of 5c0db64 inside the
sign-off's bench runs of run 117. The last lines of the a3012ec runs:

.. code-block:: text

    halt_stopped_sending  FAIL  lane 0: 1 fabric flits taken by E_H+3 (E_H 2120)
                                not sent when the view stopped (19 errors)
    reset_overlap_fifo    FAIL  lane 0 fabric receive: unexpected flit
                                02cfa00e2e3aaf400005, none expected; lane 1:
                                LANE_COUNTS.lost 8, expected 0 (20 errors)
    overrun_late_frame    FAIL  frame for the node dropped 2 ring cycles before
                                the read's response: statuses 0 then 4, expected
                                OVERRUN (4) then OK (6 errors)
    reset_overlap_ring    BENCH PASS

On 5c0db64 every run of the bench passes with these cases in it (run 117,
bench 20 of 20 at the top and 16 of 16 at the lane). ``reset_overlap_ring``
checks the other crossing that is cleared in a joint reset, the ring and core
handshake toggles, which the repair left unchanged; it passes on both RTLs.

Five existing checks of the testbench were moved to the repaired transmit
ready rule; the commit message of a7a8d8c lists them. The workload was run
again at the 1.2 GHz periods on 5c0db64 and fails as before: at 0.833 ns a
lane's send is predicted one edge off at edge 529, and at 0.832 ns the halt
is missed ("halt never reached the ports" at edge 5163).

2 Layouts (run 116)
===================

Both levels were laid out with the flow of release 1.5 unchanged, at
``SNAP_PERIOD`` 833, with ``make route-lane route-top``: synthesis, placement,
spares, clock tree, routing and fill of the lane in 2.5 minutes and of the
top in 4.8 minutes. The flow's own figures after routing:

==========================  ===============  ===============
Figure                      Lane             Top
==========================  ===============  ===============
setup, slow, 833 ps         +11.4 ps         +19.9 ps
hold, fast                  +7.2 ps          +6.1 ps
router violations           0                0
global route overflow       none             98 tracks on 89 gcell edges
hold buffers                748 (3.2%)       1555 (3.8%)
DEF / GDS (md5, first 8)    1337ffbf /       c126372b /
                            68ae8b19         a679d9bb
==========================  ===============  ===============

The lane's worst path is still the fabric's ``fab_rx_ready`` into the skid
clock gate. The new transmit ready path, from ``cycle_run`` through one gate
into the ready flop, is not among the worst. The top's global route
overflow rose from 48 to 98 tracks, mostly by one track, at the bank pairs'
pin edges (runs/snap_top_congestion.png); detailed routing ended clean.

3 Sign-off (run 117)
====================

The four configurations ran one at a time with ``--record``. The lane's
partial runs before (timing, logic and layout) are not counted.

===============  =============  ==========  ========  =========  =========  ==========
Configuration    Verdict        Setup SS    Hold FF   Power TT   IR drop    Time
===============  =============  ==========  ========  =========  =========  ==========
snap_lane        PASS           +138.3 ps   +6.9 ps   1.537 mW   0.21%      22.5 min
snap_top         PASS           +135.6 ps   +4.6 ps   59.85 mW   1.19%      24.0 min
snap_lane-1200   OPEN           +14.1 ps    +6.9 ps   open       open       18.0 min
snap_top-1200    OPEN           +20.4 ps    +4.6 ps   open       open       32.0 min
===============  =============  ==========  ========  =========  =========  ==========

Coverage is 100% of lines and branches at the lane, and 100% of lines and
99.3% of branches at the top. Mutant draw 0 caught 90% (27 of 30) of all and
95% of control mutants at the lane, and 90% and 100% at the top. The lane's
survivors are 3 (``!ack_core`` stuck at 1 in the request's set term of the
FIFO's reset handshake), 4 (``load_next`` stuck at 0 in lane_ctrl), 6
(``fab_tx_ready`` stuck at 0 in the transmit idle report) and 98 (the
re-inject idle report, as in earlier draws); the top's are 0 (the replay's
``lane_ready`` AND), 10 (as before) and 29 (the bank's ``ring_write_q``).
Survivors 3, 4 and 6 lie in the repaired logic; section 6 gives what was done
with them. Sign-off's DRC ran on 36 of the lane's 42 windows and 65 of the
top's 325, with no marker.

4 Own checks (run 118)
======================

``make check-own SNAP_PERIOD=1000`` and the same at 833 into build/own-1200,
with the floorplan, reset-stage and spare checks. Every check passed.

================================  ================  ================
Check                             1.0 GHz           1.2 GHz
================================  ================  ================
flat setup, SS                    +144.6 ps         +15.9 ps
flat hold, FF                     +7.1 ps           +7.1 ps
hold buffers, lane / top          3.18% / 3.80%     as 1.0 GHz
SLVT, lane / top                  6.13% / 8.21%     as 1.0 GHz
utilization, lane / top flat      63.2% / 56.1%     as 1.0 GHz
partition insertion, skew         155.2, 16.3 ps    as 1.0 GHz
skew through the hierarchy        32.6 ps           as 1.0 GHz
bank clock offset from plan       7.0 ps            7.0 ps
scan chains                       20 shift          20 shift
spare distance lane / top         9.88 / 15.77 um   limits 10.5 / 17.0
free M3+M4 tracks lane / top      13 / 53           limit 10
================================  ================  ================

5 Rebuild and CI (runs 119 and 120)
===================================

A clean clone of commit c2b3fc2 with an empty build folder rebuilt both
layouts with ``make route-lane route-top`` in 8.2 minutes, equal to run 116
(lane DEF 1337ffbf, top DEF c126372b). ``make handoff`` in this checkout wrote the views of both levels, and its
check held every abstract's pins to its DEF and every model to the routed
timing within 3 ps in func SS, TT, FF and shift SS, FF (2.1 minutes). CI
(run 120) ran ``.ci/run`` on a fresh clone of c2b3fc2 with the lock beside it
and only PATH set: 16 steps passed, in 19.2 minutes while another sign-off
ran beside it.

6 Not done or open
==================

- The lane's draw 0 leaves three survivors in the repaired logic (3, 4 and 6
  of section 3). Cases for them (``load_running``, ``halt_ready``,
  ``reset_twice``) were begun and not finished: ``load_running`` failed on
  the RTL as it is through a fault of its own start (it waited for a count
  that had passed), and the other two were compiled but not run. None of them
  is in the bench. A reading of the design gives how each can be seen:
  survivor 4 through a receive flit released at an edge with ``sync_run`` and
  ``sync_load`` high together, survivor 6 only through the capture close
  when the emulation runs through a halt with the transmit buffer empty
  (status[5] reaches no register), and survivor 3 possibly not at all at the
  ports. They stay test gaps.
- No further DRC or mutant draws were run on these layouts, and the 1.2 GHz
  grade's workload power and IR drop stay open as in release 1.5.
- ``make release`` was not run from a clean checkout in this release; the
  rebuild of run 119 covers the layouts, and the sign-off and hand-off ran
  in this checkout.
- The testbench's cases were written from the interface specification and
  the fault descriptions; ``reset_overlap_fifo`` runs at the top's ports only.
