..
   ===========================================================================
   046_release.rst  make release from a clean checkout
   ===========================================================================

=====================================
Runs 046 and 047: make release
=====================================

``make release`` builds both levels from RTL to GDS, runs the whole sign-off
of each under the release bars (``signoff run --release``, which fails on any
open item), the floorplan and reset-stage checks, every own check, and
``make handoff`` with the check of the views and its bad cases. It stops at
the first failure. Each run below started from a fresh clone with the
specification's lock beside it and an empty build folder, on the 15 cores
that other work shared.

======  ========  ===========================================  ========  =======
Run     Commit    What differed                                Result    Time
======  ========  ===========================================  ========  =======
046     78aea1f   bench before the directed cases of run 042   pass      47 min
047     0869993   bench with the directed cases                pass      48 min
======  ========  ===========================================  ========  =======

Run 046 rebuilt both layouts equal to those of runs 028 and 029 (the same
DEF checksums) and ended::

   SIGNOFF PASS snap_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS snap_top: 31 passed; not applicable: frozen, antenna, faults
   check_floorplan: every floorplan and scan target met
   own_bad_inputs PASS  every bad input failed with its expected message
   build/handoff/manifest.txt: 37 files, run 046, commit 78aea1f604b31ce123c7dcacd89c3a61216c89b5
   check_views_snap_lane      PASS  snap_lane LEF pins on the DEF and Liberty within 3 ps of routed timing at SS and FF
   check_views_snap_top       PASS  snap_top LEF pins on the DEF and Liberty within 3 ps of routed timing at SS and FF
   release built from 78aea1f

The record check passed at both levels, so every main figure lay within 2%
of runs/signoff.csv. Every own check gave the figures of run 038.

Run 047 was made at the commit that added the directed cases of run 042
to sign-off's runs. It rebuilt the same layouts and passed in the same way,
with the new cases in sign-off's bench, mutant and gate-level checks::

   SIGNOFF PASS snap_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS snap_top: 31 passed; not applicable: frozen, antenna, faults
   build/handoff/manifest.txt: 37 files, run 047, commit 08699931cc7f13678cb1306cd93b79c95701b346
   release built from 0869993

Its default mutant draws left survivors 5, 91 and 97 at the lane, the
weaknesses of run 042, and none at the top.

Release 1.0 is not declared on either run. The directed case
``release_edge`` of run 042 fails on the frozen RTL and is not among
sign-off's runs, so ``make release`` does not see it. Not checked by either
run: the DRC windows that sign-off's default draw leaves out (run 040 gives
the coverage). The gate-level simulation of the directed cases ran only in
run 047, in sign-off's gatesim check.
