..
   ===========================================================================
   041_mutant_draws.rst  mutant draws 1 and 2 and a case per survivor
   ===========================================================================

=====================================================
Runs 041 and 042: mutant draws and directed cases
=====================================================

The sign-off mutant check of both levels was run with draws 1 and 2 beside
the default draw of the last whole sign-off (run 041). Every survivor of the
three draws then got a directed case in the testbench, derived from the
interface specification, or an assertion that shows why no port can see it.
The three draws were run again with the new cases (run 042). Each run was
``signoff run signoff/NAME.toml --only mutants [--seed N] -j 4`` in its own
folder under ``build/signoff-mut/``, two at a time.

1 Draws
=======

The table below gives the share of mutants caught in each draw, over all
modules and in control logic, before and after the new cases, with the
survivors left. The limits are 85% and 70%. The default draws before the new
cases come from the last whole sign-off of each level, which ran the check at
eight jobs beside its other checks.

=====  ====  =============  =========  =============  ==========  ============
Level  Draw  Run 041 (%)    Survivors  Run 042 (%)    Survivors   Time (s)
=====  ====  =============  =========  =============  ==========  ============
lane   0     90.0 / 90.0    5          96.7 / 90.0    5, 91, 97   974 / 368
lane   1     90.0 / 90.0    5          96.7 / 100     27          231 / 380
lane   2     83.3 / 95.0    6          96.7 / 100     3           250 / 383
top    0     96.7 / 95.0    2          100 / 100      none        1659 / 761
top    1     90.0 / 80.0    7          96.7 / 95.0    8, 98       727 / 782
top    2     86.7 / 90.0    6          100 / 95.0     98          684 / 610
=====  ====  =============  =========  =============  ==========  ============

Lane draw 2 failed its limit before the new cases::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The lane draws change ``snap_lane`` in all four instances, while the top's
draws change one instance, so a lane mutant that only acts through all lanes
at once can die at one level and live at the other.

2 Directed cases
================

The sign-off command allows twelve runs, and the bench already had twelve.
Each new case is therefore a task that runs on its own as ``+test=NAME`` (``make
bench-NAME``) and, through ``+cases=NAME,NAME``, after the test of an existing
run, which keeps its seed and its checks. The table below lists the cases.

================  ================  ===================================================
Case              Run               What it checks
================  ================  ===================================================
stamp_ahead       release-12        stamps 1 to 12 cycles ahead of the view, in time
                                    and waiting flits, alone, queued and held by a
                                    fabric stall across odd multiples of 2^k; every
                                    presentation edge and the late count exact
latency_zero      release-12        LATENCY 0, every flit due on arrival
halt_edges        backpressure-5    a fabric flit taken at E_H+3 with the view paused
                                    after it, a received flit held in the output
                                    register at E_H+3, and a flit read from the
                                    receive FIFO in the cycle before E_H+3, each lane
                                    alone, with DRAIN_TIME 2
release_traffic   backpressure-6    PHY traffic at full rate through HALTED, restore
                                    and release: nothing that arrived before the
                                    release appears at the fabric after it
overflow          deskew-3          a 257th flit on every lane
rx_fast           deskew-9          ``rx_clkN`` 200 ppm fast: 10,000 flits without an
                                    idle cycle lose nothing, 10,000 more lose flits
                                    uncounted but never repeat or reorder one
bank_words        ring-7            every bit of both banks of every lane written and
                                    read as 1 and 0, and a refused bank read after a
                                    read of non-zero data
reset_edges       resets-4          receive resets in test mode, a ring reset after a
                                    write of every data bit, and core and receive
                                    resets together in mid-traffic
release_edge      none              release_traffic with the release rule held for
                                    flits that reach the fabric at the release
================  ================  ===================================================

The interface specification now states what these cases needed and did not
say: stamps ahead of the view (section 4.4), a receive clock faster than the
core clock (section 4.5), the hold of ``phy_txN_data`` while idle (section
4.2), resets in test mode (section 3.3), and in section 8 a transmit flit at
a paused halt and received flits at the output register during restore. The
reference model states the release rule per edge and the late count, and
holds the 200 ppm limit and the 10,000-flit burst. The Murphi models leave out
the transmit path, counter pauses and the receive FIFO, so they were not
changed.

The burst of section 4.5 was set from a probe of the receive FIFO in the
build folder. With the bench's phases the write side sees four entries at
full rate and equal clocks. At 200 ppm it saw at most six over 10,000 flits,
and the first flit lost to a full FIFO came after about 15,000 flits on lane
0 and 19,000 on lane 3.

The phase of a receive clock off the core period drifts, so ``rx_fast``
predicts each send edge from the clock schedule and checks order and loss
only. A planned flit's presentation edge is predicted from its stamp, from the
edge at which a lone flit first reaches the fabric (measured per lane at the
start of each case), and from the edge at which the fabric took the flit
before it.

Assertions that the ports cannot show are bound into the lane and ring node
internals in ``tb/snap_checks.sv`` and run with ``make bench-checks``
(``BENCH_RTL_DIR`` selects another copy of the RTL). They are not part of the
sign-off bench, which may not reach inside ``dut``. All twelve runs pass with
them on the frozen RTL. ``make bench-checks-resets-1`` passes on it and fails
on a copy with lane draw 0 mutant 5::

   [3503000] %Error: snap_checks.sv:27: Assertion failed in
   snap_tb.dut.u_lane0.u_rx_fifo.u_checks: flit passed to the deskew FIFO in core reset

With the cases, ``make bench`` passes all twelve runs and keeps the
workload's figures (restore_cycles 261, every rate 1.0000). The sign-off
design and bench checks pass at both levels with the new run list, and there
the twelve runs took 26.1 s together, against the 40 s that the plan allows.
The four-state runs (``make bench4-RUN``) pass all twelve runs and every case
alone except ``release_edge`` (section 4)::

   PASS  design       14 of 14 items passed, 35 s
   PASS  bench        20 of 20 items passed, 242 s

3 Survivors
===========

Each mutant was first applied by hand to a copy of the RTL under
``build/tb-mut/`` (one build, each mutant selected by a plusarg, the top's in
their own instance) and run against its case. Run 042 then repeated every
draw with the sign-off command's own mutants.

3.1 Lane draw 0, mutant 5
-------------------------

``lane_rx_fifo.sv:129``, ``!rst`` stuck at 1 in ``read_valid``. The receive
FIFO then passes flits to the deskew FIFO during a core reset. Every register
that could take them is reset in the same cycles and the deskew FIFO's data
registers are reloaded before they are valid again, so no port changes. This
stays a weakness. Evidence: the assertion that no flit reaches the deskew FIFO
in core reset holds in every run and fires on the mutant in the core reset of
``resets-1`` (16 times).

3.2 Lane draw 0, mutant 8
-------------------------

``snap_sync.sv:15``, bit 1 of the read pointer synchronized into ``rx_clk``
stuck at 0, which makes the receive FIFO look full at five entries at some
pointer values. Killed by ``rx_fast``: at 200 ppm the write side sees five and
six entries, and the mutant drops a flit::

   ERROR edge 1506 (1506000): lane 0 fabric receive: flit 0585a08960ecb7c002c0
   lost (sent at edge 1485), 0586a02c3685b1f002c1 seen after it

3.3 Lane draw 0, mutant 21, and lane draw 2, mutant 2
-----------------------------------------------------

``lane_tx_pipe.sv:48``, ``!fab_tx_ready`` taken as 1 in ``idle``. A lane then
reports its transmit path empty in the cycle before E_H+3, while a flit can
still be taken at E_H+3. Killed by ``halt_edges``: with one fabric flit taken
at E_H+3 and the view paused from E_H+4, capture closes while the flit waits::

   ERROR edge 3070 (3070000): lane 0 transmit flit held by a paused view at
   halt: STATUS 0000000000000003, expected CAPTURE

3.4 Lane draw 0, mutant 91
--------------------------

``lane_rx_out.sv:99``, ``cap_from_out`` stuck at 0 in ``cap_from_skid``. It
acts only when a received flit is in the output register and another in the
skid buffer during restore. The skid buffer empties in the first cycle of
capture and never fills again while the lane captures, capture closes only
with the receive path empty, and restore starts only from HALTED or RESTORED.
During restore the output register takes only re-injected flits, so the state
cannot arise from the ports (section 8 of the interface specification). This
stays a weakness. Evidence: the assertion that this state never occurs holds
in every run, with and without the mutant, and fails on a copy of the RTL that
forces restore while both hold received flits.

3.5 Lane draw 0, mutant 97
--------------------------

``lane_rx_out.sv:270``, ``!rei_in_valid`` stuck at 1 in ``reinject_idle``. A
lane then reports its re-inject path empty while a flit is in its input
register. The top ends restore only when every lane holds all eight credits,
and that flit's credit is out, so no port changes. This stays a weakness.
Evidence: the assertion that the path is never reported empty with a flit in
its input register holds in every run and fires on the mutant in
``halt_sync-2`` (12 times) and ``backpressure-5`` (5 times).

3.6 Lane draw 1, mutant 11
--------------------------

``lane_deskew.sv:82``, bit 12 of the stamp comparison with the start of the
due window inverted, for a flit entering the release stage at once. Such a
flit with a stamp ahead of the view is then held one cycle. Killed by
``stamp_ahead``::

   ERROR edge 1601 (1601000): lane 0: planned flit stamped 05d5 (view 05cf at
   send) presented at edge 1601, expected 1560

3.7 Lane draw 1, mutant 14
--------------------------

``lane_deskew.sv:85``, the carry term of bit 1 inverted in the same
comparison for the flit that stays in the release stage. A flit whose stamp
the view has just reached is then released at once instead of after the
latency. Killed by ``stamp_ahead``::

   ERROR edge 3130 (3130000): lane 0: planned flit stamped 0bf4 (view 0bf0 at
   send) presented at edge 3130, expected -1

3.8 Lane draw 1, mutant 27
--------------------------

``lane_tx_pipe.sv:47``, ``!restore_hold`` stuck at 1 in ``room_pushed``. The
top raises a lane's ``restore`` only in RESTORE, where ``halt`` is high from
the same state register, and ``!halt_hold`` already closes the skid buffer.
This stays a weakness. Evidence: the assertion that ``restore_hold`` implies
``halt_hold`` holds in every run and fails on a copy of the RTL that raises
``restore`` outside halt, and the sign-off command proved the same change
equivalent at the top (default draw, mutant 91).

3.9 Lane draw 1, mutant 90
--------------------------

``lane_deskew.sv:86``, the propagate term of bits 7 to 0 stuck at 0 in the
comparison for a flit moving from the head register. A queued flit one cycle
ahead of the view is then held one cycle. Killed by ``stamp_ahead``::

   ERROR edge 2660 (2660000): lane 0: planned flit stamped 09f8 (view 09ec at
   send) presented at edge 2660, expected 2619

3.10 Lane draw 1, mutant 109
----------------------------

``lane_rx_out.sv:269``, ``!out_restored`` stuck at 1 in ``receive_idle``. A
lane then reports its receive path empty with a received flit in the output
register. Killed by ``halt_edges``: with that flit held by the fabric at
E_H+3, the transmit path empty and DRAIN_TIME 2, capture closes before the
flit reaches the bank::

   ERROR edge 14390 (14390000): lane 1: CAPTURE_COUNT 0, 1 flits in flight at halt

3.11 Lane draw 2, mutant 1
--------------------------

``lane_rx_out.sv:99``, ``cap_from_out`` inverted in ``cap_from_skid``.
Received flits then stay in the skid buffer during restore, and the deskew
FIFO keeps a backlog through RESTORED. Killed by ``release_traffic``, where the
dropped count comes out one short::

   ERROR edge 5110 (5110000): lane 0: LANE_COUNTS.dropped 862, expected 863

3.12 Lane draw 2, mutant 3
--------------------------

``lane_rx_fifo.sv:56``, bit 3 of the read pointer stuck at 1 where it walks
to zero, in the binary copy only. It acts only while the core and receive
domains are both in reset, and the binary copy is right again once the Gray
pointer reaches zero, which a reset of legal length allows. This stays a
weakness. Evidence: the assertion that the two copies agree holds in every
run and fires on the mutant in the joint reset of ``reset_edges`` (3 times).

3.13 Lane draw 2, mutant 5
--------------------------

``lane_ctrl.sv:59``, ``latency_zero`` stuck at 0. No flit is then released
at LATENCY 0. Killed by ``latency_zero``::

   ERROR edge 2606 (2606000): lane 0: 48 receive and 0 transmit flits never
   arrived (first 07aba084c2790960000c)

3.14 Lane draw 2, mutant 9
--------------------------

``snap_lane.sv:116``, ``fifo_pending`` stuck at 0 in ``receive_idle``. A lane
then reports its receive path empty while a flit is being read from the
receive FIFO. Killed by ``halt_edges`` with that read in the cycle before
E_H+3::

   ERROR edge 16750 (16750000): lane 0: CAPTURE_COUNT 0, 1 flits in flight at halt

3.15 Lane draw 2, mutant 91
---------------------------

``lane_deskew.sv:85``, the carry term of bit 3 stuck at 0 for a flit moving
from the head register. Killed by ``stamp_ahead``::

   ERROR edge 2573 (2573000): lane 0: planned flit stamped 09ca (view 09bd at
   send) presented at edge 2573, expected 2572

3.16 Top draw 0, mutants 22 and 97
----------------------------------

``lane_deskew.sv:82`` in lane 2 and ``lane_deskew.sv:86`` in lane 1, both in
the comparison with the start of the due window, for the head register and
for a flit entering the release stage at once. Both hold a flit ahead of the
view for one cycle. Killed by ``stamp_ahead``::

   ERROR edge 2573 (2573000): lane 2: planned flit stamped 09ca (view 09bd at
   send) presented at edge 2573, expected 2572
   ERROR edge 1601 (1601000): lane 1: planned flit stamped 05d5 (view 05cf at
   send) presented at edge 1601, expected 1560

3.17 Top draw 1, mutant 7
-------------------------

``lane_tx_pipe.sv:48``, ``idle`` of lane 1 stuck at 1. Killed by
``halt_edges`` with lane 1 sending the flit taken at E_H+3::

   ERROR edge 5830 (5830000): lane 1 transmit flit held by a paused view at
   halt: STATUS 0000000000000003, expected CAPTURE

3.18 Top draw 1, mutant 8
-------------------------

``snap_ring_node.sv:267``, bit 20 of the held request data cleared while the
ring domain alone is in reset. The core takes a request within a few core
cycles of the toggle, long before the ring reset can reach the request
registers at 100 MHz, so no port changes. This stays a weakness. Evidence: the
assertion that the request data changes only where the node takes a request
holds in every run and fires on the mutant after the write of every data bit
in ``reset_edges``.

3.19 Top draw 1, mutant 12
--------------------------

``snap_bank.sv:84``, bit 31 of bank 2's ring write data stuck at 0. Killed by
``bank_words``::

   ERROR edge 12320 (12320000): lane 2 bank 0 word written 96c35a0ff0a53c69
   reads 96c35a0f70a53c69, status 0

3.20 Top draw 1, mutant 96
--------------------------

``lane_rx_out.sv:99``, ``cap_from_skid`` of lane 1 stuck at 0, which leaves a
backlog as in section 3.11. Killed by ``release_traffic``::

   ERROR edge 5450 (5450000): lane 1: LANE_COUNTS.dropped 863, expected 864

3.21 Top draw 1, mutant 98
--------------------------

``snap_ring_node.sv:274``, the condition that loads the request data
inverted. The data then follows each frame outside the access, but the core
has taken it before the next frame arrives, so no port changes. This stays a
weakness. Evidence: the same assertion as in section 3.18 fires on the mutant
118 times in ``workload``.

3.22 Top draw 1, mutant 101
---------------------------

``lane_deskew.sv:85``, the carry from bit 10 lost in lane 3's comparison for
the flit held in the release stage. A flit ahead of the view whose stamp lies
just above an odd multiple of 1024 is then held until the due window passes
that multiple. Killed by ``stamp_ahead`` with a fabric stall across it::

   ERROR edge 7681 (7681000): lane 3: planned flit stamped 8c06 (view 8be3 at
   send) presented at edge 7681, expected 7674

3.23 Top draw 1, mutant 109
---------------------------

``snap_regs.sv:230``, the refused-state branch left out of ``ack_read_data``.
A refused bank read then returns the previous read's data. Killed by
``bank_words``::

   ERROR edge 1800 (1800000): lane 0 bank read in RUN: status 2 data
   00000000534e4150

3.24 Top draw 2, mutant 5
-------------------------

``snap_clock_gate.sv:12``, the test enable of lane 2's PHY transmit register
gate inverted. The register then loads every cycle. Killed in every run with
transmit traffic by the check that ``phy_txN_data`` holds while
``phy_txN_valid`` is low (section 4.2 of the interface specification)::

   ERROR edge 69 (69000): lane 2: phy_tx_data changed from
   00000000000000000000 to 00010000000000000000 while phy_tx_valid was low

3.25 Top draw 2, mutant 14
--------------------------

``snap_lane.sv:116``, as section 3.14 in lane 1 alone. Killed by
``halt_edges``, which sends that flit on each lane in turn::

   ERROR edge 19110 (19110000): lane 1: CAPTURE_COUNT 0, 1 flits in flight at halt

3.26 Top draw 2, mutant 15
--------------------------

``snap_capture.sv:53``, lane 2's overflow flag stuck at 0. Killed by
``overflow``::

   ERROR edge 3390 (3390000): STATUS.overflow 1011, expected 1111

3.27 Top draw 2, mutant 18
--------------------------

``snap_reset_sync.sv:26``, lane 2's receive reset inverted in test mode.
Killed by ``reset_edges``::

   ERROR edge 1120 (1120000): test mode, receive resets high: STATUS.rx_reset 0100

3.28 Top draw 2, mutant 98
--------------------------

``lane_rx_fifo.sv:99``, entry 3 of lane 0's receive FIFO loaded whenever the
write pointer stands at 3. It changes a flit only when the FIFO is full with
its oldest flit in entry 3, which takes a receive clock faster than the core
clock past the 10,000-flit burst, and at 200 ppm one full event every 5,000
cycles at whichever entry the phase gives. ``rx_fast`` reaches one full event
on lane 0, not at entry 3. This stays a weakness for CI. Evidence: the
assertion that an entry loads only when a flit is written into it holds in
every run and fires on the mutant in ``deskew-3``, ``halt_sync-2`` and
``release-12``.

3.29 Top draw 2, mutant 109
---------------------------

``lane_deskew.sv:86``, bit 15 of the comparison with the end of the due
window stuck at 0 in lane 3, for a flit entering the release stage at once.
A flit due exactly on arrival is then held one cycle, which also moves the
arrival that the case measures on lane 3 by one cycle, so that a flit ahead of
the view reaches the fabric a cycle before the case allows. Killed by
``stamp_ahead``::

   ERROR edge 1560 (1560000): lane 3: planned flit stamped 05d6 (view 05cf at
   send) presented at edge 1560, expected -1

4 What failed and what was not checked
======================================

``release_edge`` fails on the frozen RTL, in two-state and four-state runs.
As the lanes leave halt, the receive chain still moves flits on without
regard to release time, as in capture, while the output register already
presents to the fabric. In this run two flits per lane reached the fabric six
cycles before their release time::

   ERROR edge 4374 (4374000): lane 0: flit stamped 10c0 presented at edge 4374
   before its release (sent at 4368, latency 24)
   ERROR edge 4375 (4375000): lane 0: flit stamped 10c1 presented at edge 4375
   before its release (sent at 4369, latency 24)

This happens only when PHY flits arrive through the release edge, which a
remote instance released at the same cycle does not send. The case is kept
out of the sign-off runs, where it would stop every mutant draw, and is listed
here as a miss against section 4.3. ``release_traffic`` exempts only the flits
that arrive during the release access from the release rule.

Eight mutants stay as weaknesses with the evidence of section 3: lane draw 0
mutants 5, 91 and 97, lane draw 1 mutant 27, lane draw 2 mutant 3, top draw 1
mutants 8 and 98, and top draw 2 mutant 98. The assertions for lane draw 0
mutant 91 and lane draw 1 mutant 27 watch states that those mutants leave
unchanged, so they cannot fire on them.

Not checked: the sign-off gate-level check, which runs the bench on the
synthesized and final netlists, was not run with the new cases. The
four-state runs covered the RTL only.
