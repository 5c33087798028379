..
   ===========================================================================
   048_release_edge.rst  flits through a release, fault and fix
   ===========================================================================

==============================================
Run 048: flits through the release edge
==============================================

1 Failure
=========

The directed case ``release_edge`` of run 042 releases the lanes from
HALTED while every lane's PHY sends, and holds each flit delivered around the
release to the release rule of the interface specification, section 4.3. On
the RTL frozen at commit 2cee48c it failed in every lane, two flits a lane,
as CI's listed miss at commit 1287b0e shows::

   ERROR edge 4374 (4374000): lane 0: flit stamped 10c0 presented at edge 4374 before its release (sent at 4368, latency 24)
   ERROR edge 4374 (4374000): lane 1: flit stamped 10c0 presented at edge 4374 before its release (sent at 4368, latency 24)
   ERROR edge 4375 (4375000): lane 0: flit stamped 10c1 presented at edge 4375 before its release (sent at 4369, latency 24)

2 Cause
=======

The sequencer drops its halt level at the edge E_R at which it enters RUN.
The band slice passes it at E_R+1, the lane's ``halt_hold`` falls at E_R+2
and its halt mode at E_R+3. In the cycle from E_R+2 to E_R+3 the output
register already drives ``fab_rx_valid`` from ``halt_hold``, while the
receive chain still moves as in capture from the halt mode: the release
stage's flit goes to the skid entry or the output register whatever its
release time. Those flits were then presented at E_R+3 and E_R+4, six cycles
early at a latency of 24.

3 Change
========

The behaviour was settled first in the interface specification (sections 6
and 8, commit 32681b5) and in the message model. Every flit that leaves the
release stage in halt mode is marked. A marked flit never drives
``fab_rx_valid`` and goes to the capture tap, which drops and counts it once
capture has closed. The flit in the release stage at E_R+3 and every later
flit follow the release rule. The model follows the lanes through the first
cycles after release with remote traffic, and checks that no flit is
presented before its release edge and that every flit is delivered, captured
or counted. The runs below were made with ``make -C model model`` and
``make -C model counterexamples`` on four threads.

==================================  ==========  ======  ==========================
Model run                           States      Time    Result
==================================  ==========  ======  ==========================
FIX_S6_RELEASE_MARK = 0             1,215       0 s     flit presented before its
                                                        release edge
every fix on                        9,114,321   125 s   no error
==================================  ==========  ======  ==========================

The RTL change (commit 3dda5b3) adds the registers ``out_captured`` and
``skid_captured`` to ``lane_rx_out``. ``release_edge`` passed with it and
joined the release run of sign-off's bench at both levels.

4 Review of the change
======================

The change was then worked through concrete cases of release: traffic
through the release edge, a release with the view paused, a release with
``fab_rxN_ready`` low, a release straight from RESTORED, a CTRL write with
both restore and release, a core reset alone across the release, and a halt
that matches one to three edges after the release. Each became a directed
case (``release_paused``, ``release_stalled``, ``release_restored``,
``restore_release``, ``release_core_reset``, ``release_halt_again``), and the
faults are rows T1 to T4 of the design review. ``release_halt_again`` showed
two faults, whose fixes are in the same commit.

- A halt two edges after a release saved a marked flit that was older than a
  flit that had reached the fabric since, so the restore delivered the two
  out of order (T2). The capture register now opens two edges after capture
  mode rises, when the first flit of the halt arrives through the lane's tap
  and the band slice, and drops and counts what comes before.
- A flit taken late from the release stage in the cycle before the lane acts
  on halt was counted late, although it is captured and never reaches the
  fabric (T4). The late count now leaves out a take while the halt input is
  held.

One case of T4 stays open. With ``fab_rxN_ready`` low, a flit taken late two
cycles before the lane acts on halt is presented, not accepted, and saved,
and it is still counted late. ``release_halt_again`` passes alone, and after
``halt_sync`` with seed 2 it fails by that one count::

   ERROR edge 50510 (50510000): lane 2: LANE_COUNTS.late 662, expected 661 to 661

The case is therefore kept out of sign-off's runs, and CI requires it to
fail with that message (``ci-bench-misses``, which was seen to fail when
given a run that passes). The other five cases joined sign-off's runs.

5 Runs after the change
=======================

Every run of the bench, with the five new cases, passed with the internal
assertions bound in (``make bench-checks``) at commit 3dda5b3. The release
run (run 055) passed them in sign-off's bench, coverage, mutant and
gate-level checks. The layouts and sign-off of the changed RTL are runs 049
to 053.

6 Not checked
=============

The message model leaves out a halt that follows a release, the late count,
counter pauses and flits that arrive in HALTED or RESTORED before the lane's
own release. Those are covered only by the directed cases. The seven new
cases ran in the four-state simulator too, alone, with the same results, and
with seeds 2, 3, 5 and 9 in the two-state bench. The over-count of T4 may
also arise in a halt under backpressure that follows no release, where a
flit taken late shortly before E_H+2 is then saved; that was reasoned, not
run. Section 6 of the interface specification does not yet give the exact
range of halt edges after a release that the rule covers.
