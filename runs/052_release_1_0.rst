..
   ===========================================================================
   052_release_1_0.rst  draws, release run and CI of release 1.0
   ===========================================================================

=====================================================
Runs 052 to 056: draws, release 1.0 and CI
=====================================================

The layouts of runs 049 and 050 were checked by further DRC and mutant draws,
then rebuilt and signed off from clean checkouts under the release bars, and
CI ran on a fresh clone. The table lists the runs.

======  ===============================================  =======  =============
Run     What                                             Commit   Result
======  ===============================================  =======  =============
052     DRC draws: lane seeds 1 and 5, top seeds 27, 30  7377181  no marker
053     mutant draws 0 to 2 of the lane, 0 of the top    7377181  section 2
054     mutant draws 1 and 2 of the top                  2d7bbf2  section 2
055     ``make release`` from a clean checkout           2d7bbf2  pass
056     ``.ci/run`` on a fresh clone, empty HOME         2d7bbf2  17 passed
======  ===============================================  =======  =============

1 DRC coverage
==============

The windows of every draw are read back by ``make drc-coverage-LEVEL`` into
runs/drc_windows_snap_lane.txt and runs/drc_windows_snap_top.txt.

=========  =======  ========  =======  ===========
Level      Draw     Windows   New      Checked
=========  =======  ========  =======  ===========
snap_lane  run 049  36        36       36 of 42
snap_lane  seed 1   36        5        41 of 42
snap_lane  seed 5   36        1        42 of 42
snap_top   run 050  65        65       65 of 325
snap_top   seed 27  65        36       101 of 325
snap_top   seed 30  65        27       128 of 325
=========  =======  ========  =======  ===========

Seeds 1 to 30 of the top were probed first, and seeds 30, 27, 4 and 11 were
drawn in the order of the new windows that the probes gave. The probes
overstated what the draws then added (38 and 25 new windows were expected from
seeds 30 and 27, and 27 and 36 came), so a probe ranks seeds only roughly.
Draws 4 and 11 were stopped before their deck ran, to give the release run
the machine. The 197 unchecked windows are listed in the coverage file.

2 Mutants
=========

Each draw ran ``signoff run signoff/NAME.toml --only mutants --seed N`` in
its own folder. Draw 0 is the default draw of a whole sign-off, here that of
the release run (run 055). The lane's draws 1 and 2 (run 053) ran with the
bench of commit 3dda5b3, and the top's draws 1 and 2 (run 054) with that of
commit 2d7bbf2, whose changes to the bench leave every run's output as it was
(section 4). The limits are 85% over all modules and 70% in control logic.

=====  ====  ===  ===========  ===========  ==========
Level  Draw  Run  All (%)      Control (%)  Survivors
=====  ====  ===  ===========  ===========  ==========
lane   0     055  96.7         95.0         5, 98
lane   1     053  96.7         100          30
lane   2     053  96.7         95.0         3, 96
top    0     055  96.7         100          10
top    1     054  96.7         95.0         8, 98
top    2     054  100          95.0         99
=====  ====  ===  ===========  ===========  ==========

The survivors are listed below with what covers them. Mutants that run 042
already met are covered by the assertions given there
(runs/041_mutant_draws.rst), which still hold in every run.

- Lane draw 0, mutant 5, and lane draw 2, mutant 3: the same mutants as in
  run 042, sections 3.12 and 3.13 of that record.
- Lane draw 0, mutant 98: ``!rei_in_valid`` stuck at 1 in ``reinject_idle``,
  mutant 97 of run 042 at its new line (section 3.5).
- Lane draw 1, mutant 30: ``restore_hold`` stuck at 0 in ``room_pushed``, the
  same change as mutant 27 of run 042 (section 3.8).
- Top draw 1, mutant 8: bit 20 of the held request data cleared in a ring
  reset alone, as mutant 8 of run 042 (section 3.18).
- Top draw 1, mutant 98: the condition that loads the request data inverted,
  as mutant 98 of run 042 (section 3.21).
- Top draw 2, mutant 99: entry 3 of lane 0's receive FIFO loaded whenever the
  write pointer stands at 3, as mutant 98 of run 042 at its new number
  (section 3.28).
- Lane draw 2, mutant 96: ``!out_restored`` stuck at 0 in ``cap_from_out``.
  Every received flit in the output register during restore was loaded in
  halt mode and is marked, so the mark already sends it to the tap and the
  mutated term changes nothing that any run reaches. This stays a weakness.
  Evidence: the bound assertion that a received flit in the output register
  during restore carries the mark (commit 2d7bbf2) holds in every run, and
  fires in ``halt_sync-8`` on a copy of the RTL that does not mark flits
  loaded in halt mode::

     %Error: snap_checks.sv:80: Assertion failed in snap_tb.dut.u_lane0.u_rx_out.u_checks:
     received flit in the output register during restore without the capture mark

- Top draw 0, mutant 10: the reset value of ``capture_mode`` inverted. The
  mutant differs from the design only in ``capture_mode`` during reset and in
  the capture register's two-stage record of it for the two cycles after.
  The capture register opens only while capture mode is high and was high
  two edges before, and the sequencer cannot enter CAPTURE within two cycles
  of reset, so no flit is taken and the banks, which take a capture write
  only from that register, see nothing. This was reasoned from the RTL, with
  no assertion, and it stays a weakness.

3 Release run
=============

``make release RELEASE_RUN=055`` ran from a fresh clone of commit 2d7bbf2
with the specification's lock beside it and an empty build folder, alone on
the machine. It rebuilt both levels equal to the layouts of runs 049 and 050
(DEF checksums 43c41bd6 for the partition and 641a9cb3 for the top), passed
the whole sign-off of each under the release bars with every passing
directed case of the review in sign-off's bench, every own check and the
check of the hand-off views, in 23 minutes::

   SIGNOFF PASS snap_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS snap_top: 31 passed; not applicable: frozen, antenna, faults
   check_floorplan: every floorplan and scan target met
   own_bad_inputs PASS  every bad input failed with its expected message
   build/handoff/manifest.txt: 37 files, run 055, commit 2d7bbf2e670045c513a92b75d3e1ab0db46ce6d1
   check_views_snap_lane      PASS  snap_lane LEF pins on the DEF and Liberty within 3 ps of routed timing in func_SS func_TT func_FF shift_SS shift_FF
   check_views_snap_top       PASS  snap_top LEF pins on the DEF and Liberty within 3 ps of routed timing in func_SS func_TT func_FF shift_SS shift_FF
   release built from 2d7bbf2

The view check's worst port value was -1.99 ps in the partition and -1.71 ps
at the top, in every mode and corner. The record check passed at both
levels, so every main figure lay within 2% of runs/signoff.csv as runs 049
and 050 wrote it.

4 CI
====

``env -i PATH=$PATH HOME=... bash .ci/run`` ran in a fresh clone of 2d7bbf2
with the specification's lock beside it, alone on the machine. All 17 steps
passed, and ``make ci`` took 342 s, 44 CPU minutes, against 2,208 s for
CI at commit 1287b0e, which ran every step in turn. Two changes gave the gain: the
three groups run side by side (commit c6bf683), and each bench converts to
C++ in 13 s since each directed case and the ring access are compiled once
(commit 21aba99), where the conversion had taken 3.5 minutes.

========================  ==========
Step                      Time (s)
========================  ==========
bench-top                 64
bench-lane                142
bench-checks              87
bench-misses              15
synth                     8
place-lane                28
placed-lane               0
equivalence-lane          7
early-lane                124
early-top                 68
floorplan                 0
floorplan-bad             2
reset-stages              2
coverage-top              69
coverage-lane             138
mutants-top               223
mutants-lane              230
========================  ==========

The sign-off steps give the time at which each check ended within its
level's shared run. ``release_halt_again`` failed as listed, by one count of
LANE_COUNTS.late in lane 2.

5 What followed
===============

The release run of this record stands for commit 2d7bbf2. The late count of
row T4 of the design review was then mended in the RTL, and both levels were
laid out, signed off and released again (runs 057 to 064), so release 1.0 is
declared on the later run.
