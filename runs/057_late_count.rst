..
   ===========================================================================
   057_late_count.rst  late count at the fabric, new layouts and release
   ===========================================================================

============================================================
Runs 057 to 064: the late count, new layouts and release 1.0
============================================================

The directed case ``release_halt_again`` was the one listed miss of release
run 055. The late count was moved to the fabric transfer in the RTL, both
levels were laid out again on the same floorplan and outline, and the
release was run again. The table lists the runs. All were made alone on the
15 cores, apart from the DRC and mutant draws, which ran side by side.

======  =========  ================================================  =======
Run     Level      What                                              Commit
======  =========  ================================================  =======
057     both       bench with bound assertions, all runs and cases   156a5c3
058     snap_lane  ``signoff run signoff/snap_lane.toml --record``   b3de3c5
059     snap_top   ``signoff run signoff/snap_top.toml --record``    b3de3c5
060     both       ``make check-own`` on runs 058 and 059            b3de3c5
061     both       DRC draws of the new GDS                          739d35f
062     both       mutant draws 1 and 2 of each level                b3de3c5
063     both       ``make release`` from a clean checkout            3e0d23e
064     both       ``.ci/run`` on a fresh clone, empty HOME          3e0d23e
======  =========  ================================================  =======

1 Cause and fix
===============

``release_halt_again``, run after ``halt_sync`` with seed 2, failed by one
count (run 056)::

   ERROR edge 50510 (50510000): lane 2: LANE_COUNTS.late 662, expected 661 to 661

The lane counted a flit late at the edge at which it left the release stage
late. With ``fab_rxN_ready`` low, a flit taken late at E_R+5 after a halt
that matched at E_H = E_R+3 was presented, not accepted, and then saved by
the halt, yet it had already been counted. The interface specification
(section 4.3) counts each flit that reaches the fabric after its release
edge, so the count was one too high (design review, row T4).

Commit 156a5c3 carries a late mark with each flit of ``lane_rx_out``: it is
set where the old count was taken, moves with the flit from the skid buffer
to the output register, and is cleared for a re-injected flit. The count is
now taken when the fabric takes a marked flit. A flit that a halt saves is
never counted, and its restore delivers it without a count. All twelve runs
of sign-off's bench passed with the bound assertions (run 057). Eleven print
the same lines as at commit 2d7bbf2, and ``release_halt_again`` passed and
joined sign-off's runs after ``halt_sync`` with seed 2. The listed misses are
now empty, and CI's step that required the case to fail was removed.

2 Bank clock chains
===================

The first layout of the top from the changed RTL gave the chain of
``u_bank3_stamp``, the bank farthest from the tree's root, an offset of
59.2 ps at SS after the tree, against the plan's 80 ps, at five stages of
BUFx6f and BUFx12. A run allowing seven stages kept five and the same
figure. The chain's delay is set by its buffers, not its wire, and the
clock path report showed 20 to 34 ps a stage. On the tree's database, BUFx12f
stages took that pin's arrival 14 ps earlier than the BUFx6f stages, so
BUFx12f and BUFx16f joined the chain cells (commit b3de3c5). Every chain then
came within 6 ps of plan at both corners after the tree, and the routed
offsets of run 060 lie within 12.5 ps of plan.

3 Figures against runs 049 to 051
=================================

The table gives the main figures that moved, in ps unless named, against
the layouts of runs 049 to 051.

==============================  ============  ============  ======
Figure                          Runs 049-051  Runs 058-060  Change
==============================  ============  ============  ======
lane setup, func SS             62.8          110.3         +47.5
lane setup, shift SS            372.3         341.2         -31.1
lane hold, FF                   8.6           8.3           -0.3
top setup, func SS              39.7          59.8          +20.1
top setup, shift SS             715.3         686.6         -28.7
top hold, FF                    7.9           8.1           +0.2
flat setup, func SS             82.5          92.7          +10.2
flat setup, shift SS            364.5         340.7         -23.8
flat hold, FF                   7.9           8.0           +0.1
cell area, lane (um2)           2073.8        2081.8        +8.0
cell area, top (um2)            3229.6        3244.6        +15.0
hold buffers, lane (%)          3.03          3.07
hold buffers, top (%)           5.19          4.06
SLVT share, top (%)             11.7          2.0
bank offset, slow               69.8 to 82.8  67.5 to 76.7
bank offset, fast               43.7 to 53.2  43.7 to 49.1
static IR drop, lane (%)        0.28          0.23
static IR drop, top (%)         1.10          1.10
global route overflow (tracks)  3,746         3,754
==============================  ============  ============  ======

Three shift-mode figures came out more than 10 ps thinner, and the shift
figures at TT and FF follow them (runs/slack_table.rst). Each is a crossing
path held by a maximum delay of 1 ns, which shift mode times as data alone:
in the lane, from a receive FIFO entry through the read multiplexer to
``u_deskew.age_reached`` (640.5 ps of logic, 341.2 ps of slack), and at the
top from ``u_ring.req_address[6]`` to ``u_regs.held_address[6]`` (289.9 ps,
686.6 ps of slack), where the path now runs along the long wire from the ring
node to the register block through six repeaters. The lane's path starts at
entry 4 where it started at entry 0, so the change is in placement. Neither
is near its limit. Every func mode setup figure improved.

4 DRC draws and mutants
=======================

The GDS of both levels changed, so DRC coverage started again from the
default draws of runs 058 and 059. Draws by seed (``make drc-draws-LEVEL``)
first ran with the seeds that had covered most windows of the earlier
layouts, since a seed draws the same windows of a die of the same size. Seeds
1 to 40 of the top were then probed (flow/scripts/drc_probe.py), and the six
that added the most unchecked windows, taken greedily, were drawn side by
side at two jobs each, in 25 to 28 minutes. The probes matched the draws
exactly this time. No draw found a marker. The windows are listed in
runs/drc_windows_snap_lane.txt and runs/drc_windows_snap_top.txt, counted in
order of seed.

=========  =======  ========  =======  ===========
Level      Draw     Windows   New      Checked
=========  =======  ========  =======  ===========
snap_lane  run 058  36        36       36 of 42
snap_lane  seed 1   36        5        41 of 42
snap_lane  seed 5   36        1        42 of 42
snap_top   run 059  65        65       65 of 325
snap_top   seed 2   65        31       96 of 325
snap_top   seed 4   65        22       118 of 325
snap_top   seed 25  65        19       137 of 325
snap_top   seed 27  65        15       152 of 325
snap_top   seed 29  65        11       163 of 325
snap_top   seed 30  65        10       173 of 325
snap_top   seed 32  65        8        181 of 325
snap_top   seed 36  65        11       192 of 325
=========  =======  ========  =======  ===========

Each mutant draw ran ``signoff run signoff/NAME.toml --only mutants --seed N``
in a folder of its own. Draw 0 is that of the whole sign-off run.

=====  ====  ===  ===========  ===========  ==========
Level  Draw  Run  All (%)      Control (%)  Survivors
=====  ====  ===  ===========  ===========  ==========
lane   0     058  96.7         95.0         5, 98
lane   1     062  93.3         100          15, 30
lane   2     062  96.7         95.0         3, 96
top    0     059  96.7         100          10
top    1     062  96.7         95.0         8, 98
top    2     062  100          95.0         99
=====  ====  ===  ===========  ===========  ==========

Every survivor but two is one of runs 053 and 054, covered as
runs/052_release_1_0.rst, section 2, gives. Lane draw 1, mutant 15, is new:
the reset value of the skid buffer's late mark set to 1. The mark is read
only with the skid buffer's valid and is written whenever a flit enters, so
no port can show it. It stays a weakness. Evidence: the bound assertion that
no late mark stands on an empty register (commit 739d35f) holds in every
run and fires after reset in ``workload`` on a copy of the RTL with that
change::

   %Error: snap_checks.sv:86: Assertion failed in snap_tb.dut.u_lane0.u_rx_out.u_checks:
   late mark on an empty register (output 0/0, skid 0/1)

Top draw 0, mutant 10, stays explained by reasoning only.

5 Release and CI
================

``make release RELEASE_RUN=063`` ran from a fresh clone of commit 3e0d23e
with the specification's lock beside it and an empty build folder, alone on
the machine. It rebuilt both levels equal to the layouts of runs 058 and 059
(DEF checksums ddbe0ccb for the partition and b2ed4a6d for the top), passed
the whole sign-off of each under the release bars with every directed case
of the review in sign-off's bench, every own check and the check of the
hand-off views, in 21 minutes::

   SIGNOFF PASS snap_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS snap_top: 31 passed; not applicable: frozen, antenna, faults
   check_floorplan: every floorplan and scan target met
   own_bad_inputs PASS  every bad input failed with its expected message
   build/handoff/manifest.txt: 37 files, run 063, commit 3e0d23e2c445f1e421bcf3cebc56a8f015306f0a
   check_views_snap_lane      PASS  snap_lane LEF pins on the DEF and Liberty within 3 ps of routed timing in func_SS func_TT func_FF shift_SS shift_FF
   check_views_snap_top       PASS  snap_top LEF pins on the DEF and Liberty within 3 ps of routed timing in func_SS func_TT func_FF shift_SS shift_FF
   release built from 3e0d23e

The record check passed at both levels, so every main figure lay within 2%
of runs/signoff.csv as runs 058 and 059 wrote it. The view check's worst
port value was -1.99 ps in the partition and -1.95 ps at the top. The output
wires add up to 8.2 ps of clock-to-output in the partition (``status[0]``)
and 13.0 ps at the top (``ring_out_data[7]``) at SS, and the models carry
them. Release 1.0 is declared on this run.

``env -i PATH=$PATH HOME=... bash .ci/run`` then ran in a fresh clone of
3e0d23e with the specification's lock beside it, alone on the machine (run
064). All 16 steps passed, and ``make ci`` took 265 s, 35 CPU minutes, against
342 s in run 056. The step for the listed miss is gone, and the sign-off
steps ended up to 38 s sooner than in run 056. The cause of that spread was
not looked into.

========================  ==========
Step                      Time (s)
========================  ==========
bench-top                 60
bench-lane                124
bench-checks              70
synth                     7
place-lane                29
placed-lane               0
equivalence-lane          6
early-lane                92
early-top                 57
floorplan                 0
floorplan-bad             2
reset-stages              1
coverage-top              68
coverage-lane             128
mutants-top               192
mutants-lane              194
========================  ==========

6 Halt check
============

The bench checks the halt at the ports in every run that takes a halt, not
only in the runs that set its strict flag: each lane whose view advances or
that holds a received flit at E_H+2 must still have ``fab_txN_ready`` or
``fab_rxN_valid`` high there, and all four lanes must hold both low from
E_H+3 on. In run 057 the twelve runs took 42 halts. In 33 of them every lane
was checked on both sides of E_H+3, so the four lanes were seen to act on
the same cycle. In the other nine, five in ``backpressure-5`` (the case
``halt_edges``) and two in each ``halt_sync`` run, the halt falls on a
paused view, where a lane with no received flit held or due shows no edge at
its ports, and the bench notes the lanes that it could check on each side.
For those halts the bound assertion that every lane's halt register follows
the sequencer two edges later, all four at one edge, holds the cycle in
every run of ``make bench-checks``. It is not part of sign-off's bench.

7 Not checked
=============

The messages model leaves out the late count, so the change was checked by
the bench alone. Both models ran again at commit 4938c6e (``make -C model
model counterexamples`` at three threads): the messages model found no error
in 9,114,321 states in 141 s, and every fix switched off, FIX_S6_RELEASE_MARK
among them, gave its counterexample.

The 133 windows of the top that no draw has reached are listed in
runs/drc_windows_snap_top.txt. Most lie over a partition, and the top's M7
wires and straps there have not been checked.
