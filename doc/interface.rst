..
   ===========================================================================
   interface.rst  Tojil-SNAP port and register behaviour
   ===========================================================================

==============================================
Tojil-SNAP interface specification
==============================================

Tojil-SNAP serves four serial lanes of the prototyping interconnect chip. In
normal operation it moves flits from each lane's PHY to the fabric and from the
fabric to the PHY, with all four receive lanes aligned on the global emulated
cycle. At a programmed cycle it halts the lanes together, saves every flit still
in flight into its banks, and on command re-injects the saved flits into the
fabric in cycle order. This document states what is seen at every port and
register, fully enough to verify the block from it. Where requests meet on one
address or resource, it gives the outcome or says that the order is free.

1 Conventions
=============

1.1 Clock edges and transfers
-----------------------------

All ports are sampled and driven on the rising edge of their clock. A transfer
on a valid/ready interface happens at an edge at which both ``valid`` and
``ready`` are high just before the edge. Clock edges of ``clk_core`` are counted
as e = 0, 1, 2 and so on. C(e) is the value that the 48-bit global cycle
counter holds after edge e.

1.2 Flit format
---------------

Every flit is 80 bits, in the same format on all ports.

=========  ======  ============================================================
Bits       Name    Meaning
=========  ======  ============================================================
[63:0]     data    payload, carried unchanged
[79:64]    stamp   send cycle, the low 16 bits of the lane view of the counter
=========  ======  ============================================================

1.3 Lane view of the counter
----------------------------

Each lane works on a delayed copy of the counter. The lane view at edge e is
V(e) = C(e−3) mod 2^16, and the view advances at edge e when the counter
advanced by one through ``sync_run`` (without ``sync_load``) at edge e−3. A
cycle in which the view does not advance is a paused cycle for every lane.
Because every lane and every remote instance uses the same delay, it cancels
between the stamp of a flit and its release.

2 Ports
=======

2.1 Top-level ports
-------------------

The top-level ports are listed below by interface. N is the lane number, 0 to 3.

==========================  ====  ======  ==========  ===========================
Port                        Dir   Width   Clock       Function
==========================  ====  ======  ==========  ===========================
clk_core                    in    1                   core clock, 1.0 or 1.2 GHz
rst_core_n                  in    1       async       core reset, active low
rx_clkN                     in    1                   lane N recovered clock,
                                                        rate of clk_core
rx_rstN_n                   in    1       async       lane N receive reset
phy_rxN_data                in    80      rx_clkN     PHY receive flit
phy_rxN_valid               in    1       rx_clkN     PHY receive valid
phy_txN_data                out   80      clk_core    PHY transmit flit
phy_txN_valid               out   1       clk_core    PHY transmit valid
fab_rxN_data                out   80      clk_core    fabric receive flit
fab_rxN_valid               out   1       clk_core    fabric receive valid
fab_rxN_ready               in    1       clk_core    fabric receive ready
fab_txN_data                in    80      clk_core    fabric transmit flit
fab_txN_valid               in    1       clk_core    fabric transmit valid
fab_txN_ready               out   1       clk_core    fabric transmit ready
sync_run                    in    1       clk_core    counter advance
sync_load                   in    1       clk_core    counter load
ring_clk                    in    1                   register ring clock, 100 MHz
ring_rst_n                  in    1       async       ring reset, active low
ring_in_data                in    8       ring_clk    ring byte from upstream
ring_in_frame               in    1       ring_clk    frame marker from upstream
ring_out_data               out   8       ring_clk    ring byte to downstream
ring_out_frame              out   1       ring_clk    frame marker to downstream
scan_en                     in    1       all         scan shift enable
test_mode                   in    1       static      test mode
scan_in                     in    20      all         scan chain inputs
scan_out                    out   20      all         scan chain outputs
==========================  ====  ======  ==========  ===========================

``fab_txN_data[79:64]`` are read by nothing, since the transmit pipeline
replaces the stamp. The PHY has no backpressure in either direction and may
leave idle cycles at any rate.

2.2 Scan chains
---------------

The top has 20 scan chains. Chains 4N to 4N+3 belong to lane N's partition
(chains 4N to 4N+2 on ``clk_core``, chain 4N+3 on ``rx_clkN``). Chains 16 to 18
hold the top's ``clk_core`` registers and chain 19 its ``ring_clk`` registers.
In functional mode ``scan_en`` and ``test_mode`` are low and ``scan_out`` is
not specified.

3 Resets
========

3.1 Normal reset
----------------

Each of the six domains has its own active-low reset, asserted asynchronously
and released through a reset synchronizer in its own domain. In the
``rx_clkN`` and ``ring_clk`` domains the synchronizer output passes two more
registers without asynchronous reset, so that reset also asserts synchronously
at the registers that use it. In the ``clk_core`` domain the synchronized reset
reaches the top's logic and the four partitions over a registered pipeline of
equal depth, so that all core logic leaves reset at the same edge.

``fab_txN_ready``, ``fab_rxN_valid`` and ``phy_txN_valid`` go low at the third
``clk_core`` edge after ``rst_core_n`` falls, so a transfer can still happen at
the first three edges. A PHY flit sampled at the first ``rx_clkN`` edge after
``rx_rstN_n`` falls can still enter the receive FIFO, and is then delivered or
counted as lost.

The table below gives the first edge of the domain's clock at which a port
accepts a transfer after its reset input rises, counting the first edge after
the release as edge 1.

===============  ==========================================  ==================
Reset            Ports behind it                             First accepting edge
===============  ==========================================  ==================
rx_rstN_n        phy_rxN_data, phy_rxN_valid                 5 (rx_clkN); 11
                                                             where a core reset
                                                             ended while
                                                             rx_rstN_n was low
                                                             and rst_core_n
                                                             fell eight
                                                             clk_core periods
                                                             or more before
                                                             rx_rstN_n rose; 17
                                                             where it fell
                                                             later (section
                                                             3.2)
rst_core_n       fab_txN, fab_rxN, phy_txN, sync_run/load    5 (clk_core);
                                                             ``fab_txN`` takes
                                                             its first flit at
                                                             8 at the earliest,
                                                             as
                                                             ``fab_txN_ready``
                                                             waits for
                                                             ``sync_run``
                                                             (section 4.2)
rst_core_n       phy_rxN_data, phy_rxN_valid                 8 (rx_clkN) after a
                                                             core reset of nine
                                                             cycles or more
                                                             (section 3.2)
ring_rst_n       ring_in_data, ring_in_frame                 5 (ring_clk)
===============  ==========================================  ==================

At power-up all six resets must be asserted together for at least eight
``ring_clk`` periods (80 ns), so that the handshake toggles between the ring
node and the core registers clear while both domains are in reset. A shorter
joint reset can leave them unknown. Every clock, each ``rx_clkN`` included,
must run throughout the joint reset, because the receive FIFO's write pointer,
the ``rx_clkN`` registers of its reset handshake (section 3.2) and the receive
reset stages have no reset and settle only on ``rx_clkN`` edges. A lane whose
recovered clock starts after the joint reset can come up with unknown
pointers. It then delivers flits that the PHY never sent, or drops real ones,
until ``rst_core_n`` is asserted while that lane's ``rx_clkN`` runs.

Input presented at an earlier edge is ignored and not counted. The PHY rows
that follow a core reset give the edge from which every flit is taken at any
phase of ``rx_clkN``; section 3.2 gives the range of edges within which the
first flit is taken, and a flit sampled in that range before it is dropped
uncounted. Before its first accepting edge ``fab_txN_ready`` is low, and
``fab_rxN_valid`` and ``phy_txN_valid`` are low. ``fab_txN_ready`` follows
the rule of section 4.2, so with ``sync_run`` high from edge 5 it is first
high after edge 7, and the first fabric flit is accepted at edge 8.

3.2 Reset of one domain alone
-----------------------------

A reset of one domain alone has the effects below. Other domains run on.

==============  ===============================================================
Reset alone     Effect
==============  ===============================================================
rx_rstN_n       Lane N ignores ``phy_rxN_valid``. Its receive FIFO's write
                pointer holds its value. The read side discards the entries
                between its pointer and the synchronized write pointer, one
                per cycle, and counts each in LANE_COUNTS.lost. Other lanes and
                both fabric directions run on. STATUS.rx_reset[N] is set while
                the reset is seen in the core domain.
rst_core_n      All core logic resets, with configuration, status, counters
                and the snapshot state (banks keep their contents but
                CAPTURE_COUNT and RESTORE_MASK are cleared). A restore under
                way ends, and the sequencer leaves reset in RUN.
                ``fab_txN_ready``,
                ``fab_rxN_valid`` and ``phy_txN_valid`` are low. Each receive
                FIFO is emptied as described below. The ring node refuses
                register and bank accesses with status REFUSED_RESET.
ring_rst_n      The ring node drops frames and drives idle on ``ring_out``.
                Every core register keeps its value. A transfer that the ring
                node had started is finished once, or not at all.
==============  ===============================================================

A FIFO pointer changes at most one bit per clock, in reset too. Every core
reset returns both pointers of each receive FIFO to zero through a request and
acknowledge between the FIFO's two sides, so that neither side uses the
other's pointer while it moves toward zero. The entries that the FIFO holds
are discarded and not counted. The read side delivers and counts nothing from
the core reset until the handshake has ended. No PHY flit sampled after
``rst_core_n`` falls is delivered: the write side drops them, uncounted, from
edge 4, 5 or 6 of ``rx_clkN`` after the fall until the handshake ends, and
those it still writes are discarded with the other entries.

The edges below count ``rx_clkN`` edges after the named reset input changes,
counting the first edge after the change as edge 1, and hold at both clock
grades. Where a range is given, the phase of ``rx_clkN`` against ``clk_core``
and of the reset input against both clocks decides the edge within it.

- After a core reset of nine ``clk_core`` cycles or more, with the lane's
  receive reset off, the first PHY flit that enters the FIFO again is sampled
  at edge 6, 7 or 8 after ``rst_core_n`` rises, and every flit from edge 8
  on enters. A shorter core reset can end before the write pointer is back at
  zero, which delays the first flit by up to one edge for each cycle that it
  falls short of nine.
- Where a core reset ends while ``rx_rstN_n`` is low, the receive reset holds
  the FIFO's acknowledge low, so the handshake ends only after ``rx_rstN_n``
  rises, with one crossing to ``clk_core`` and one back. If ``rst_core_n``
  fell at least eight ``clk_core`` periods before ``rx_rstN_n`` rises, the
  first PHY flit that enters the FIFO is sampled at edge 10 or 11 after
  ``rx_rstN_n`` rises, and every flit from edge 11 on enters; the flits
  sampled at earlier edges are dropped and not counted. After the joint
  power-up reset this is the case of every lane whose ``rx_rstN_n`` rises
  after ``rst_core_n``. A core reset that falls less than eight periods
  before ``rx_rstN_n`` rises can delay the first flit further, while the
  write pointer returns to zero, to edge 17 at the latest.

A receive reset alone leaves the write pointer where it is, as the table
gives.

The ring node's request toggle and its write data hold their values while the
ring domain alone is in reset. The core side's last-seen flop follows the
synchronized request toggle while the core domain alone is in reset. Toggles are
cleared only while both domains are in reset. After a reset of either side the
ring node starts no new request until the synchronized acknowledge equals its
request toggle. Leaving a reset of one domain alone therefore never makes a
register write.

3.3 Resets in test mode
-----------------------

With ``test_mode`` high each reset synchronizer passes its reset input straight
through, so that a tester controls the reset of every domain from its port. A
receive reset held low in test mode shows in STATUS.rx_reset as it does in
functional mode, and a receive reset held high leaves its lane running.

4 Normal operation
==================

4.1 Global cycle counter
------------------------

``sync_run`` and ``sync_load`` are registered at the port at edge e, and the
counter takes its next value at edge e+1: PRELOAD if ``sync_load`` was sampled
high, else C(e)+1 if ``sync_run`` was sampled high, else C(e). Load wins over
run. Flits may be in flight only while ``sync_run`` is high.

4.2 Transmit path
-----------------

A fabric flit is accepted into a two-entry skid buffer. ``fab_txN_ready`` is
driven by a flop, and it is high after edge e exactly when three conditions
hold: ``sync_run`` was sampled high and ``sync_load`` low at edge e−2 (so the
lane view advances at edge e+2), the lane is not halted (sections 5.1 and 6),
and no restore is under way. A flit accepted at edge e+1 therefore leaves on
``phy_txN_data`` at edge e+2 with the stamp V(e+2), and the buffer never holds
more than one flit. A flit leaves only at an edge at which the lane view
advances, so no two transmitted flits of a lane carry one stamp. Flits leave
in acceptance order. In a paused cycle ``phy_txN_valid`` is low. Outside a
core reset ``phy_txN_data`` changes only at an edge after which
``phy_txN_valid`` is high, so it holds the last flit sent while
``phy_txN_valid`` is low.

4.3 Receive path
----------------

A flit on ``phy_rxN_data`` with ``phy_rxN_valid`` high is registered on
``rx_clkN``, crosses to ``clk_core`` through an eight-entry asynchronous FIFO
and enters the deskew FIFO of DESKEW_DEPTH entries (24 in this design). It is
released when the lane view satisfies (V − stamp) mod 2^16 ≥ LATENCY, in a
cycle in which the view advances. The released flit goes into a two-entry skid buffer that drives
``fab_rxN_data``. With ``fab_rxN_ready`` high, a flit with stamp s is
presented on ``fab_rxN_data`` from the first edge e at which the lane view
advances and (V(e) − s) mod 2^16 ≥ LATENCY. Lanes that received flits of one
stamp in time therefore present them at the same edge.

The cases below give the outcome when the flow is disturbed.

==========================================  =====================================
Case                                        Outcome
==========================================  =====================================
flit reaches the deskew input after its     delivered at once, behind older
release time                                flits; LANE_COUNTS.late + 1
deskew FIFO full when a flit arrives        flit dropped; LANE_COUNTS.dropped + 1
``sync_run`` low (paused view)              nothing is released; PHY flits fill
                                            the deskew FIFO and are then dropped
                                            and counted
``fab_rxN_ready`` low                       the skid buffer holds its flits; the
                                            lane is delayed by one cycle for each
                                            such cycle, and flits released into
                                            a full skid buffer wait in the
                                            release stage; each flit that reaches
                                            the fabric later than its release
                                            edge is counted as late
receive FIFO full (rx side)                 occurs only with ``rx_clkN`` faster
                                            than ``clk_core`` (section 4.5),
                                            because the read side takes one flit
                                            per cycle; from a core reset until
                                            the FIFO's reset handshake ends the
                                            write side drops flits (section 3.2)
==========================================  =====================================

With one flit per cycle, a lane whose flits reach the deskew input DESKEW_DEPTH
cycles ahead of their release cycle loses none. One cycle more drops flits. The
fabric must accept receive flits at line rate for the lanes to stay aligned.

A flit is counted in LANE_COUNTS.late at the edge at which the fabric takes
it. A late flit that a halt saves before the fabric has taken it is not
counted, and its restore delivers it without a count.

4.4 Stamps ahead of the lane view
---------------------------------

A remote instance whose cycle sync arrives a few cycles early sends stamps
ahead of the lane view. The release rule of section 4.3 is applied at every
advancing edge to the flit in the release stage, and a stamp ahead of the view
has an age (V − stamp) mod 2^16 close to 2^16. Such a flit is therefore due at
once. It is presented at the first edge at which it can reach the fabric,
behind older flits, and it is counted in LANE_COUNTS.late, as is every flit
released at an age other than LATENCY. If older flits hold it back until the
view reaches its stamp, it waits for an age of LATENCY like a flit in time and
is not counted late. With LATENCY 0 every flit is due on arrival, and only a
flit whose stamp equals the view is not counted late.

4.5 Receive clock faster than the core clock
--------------------------------------------

``rx_clkN`` may run up to 200 ppm faster than ``clk_core``, which two boards'
references of 100 ppm allow. The read side of the receive FIFO takes one flit
per core cycle, so in a burst without idle PHY cycles the FIFO gains one entry
for each ``rx_clkN`` cycle gained, and each idle PHY cycle gives one back. At
200 ppm a burst of 10,000 flits loses nothing. A PHY flit that finds the FIFO
full is dropped and is not counted, and the flits that do arrive keep their
order. A PHY that leaves an idle cycle at least once in every 10,000 flits
therefore loses none.

5 Halt and capture
==================

5.1 Halt
--------

The halt cycle H is armed by CTRL.arm and held in HALT_CYCLE. The counter's next
value is compared with H, so a pause or a load can neither skip nor anticipate
the match. Let E_H be the edge at which the counter takes the value H while
armed and the sequencer is in RUN. At E_H the sequencer enters HALT, the arm is
cleared unless HALT_CYCLE.REPEAT is set, and HALT_STAMP takes H[15:0]. All four
lanes act on halt at edge E_H+3, and after that edge ``fab_txN_ready`` and
``fab_rxN_valid`` are low in every lane. ``fab_txN_ready`` stays low until
release, and ``fab_rxN_valid`` until restore or release. The last fabric
transfers in either direction happen at edge E_H+3 at the latest. When the
emulation stops at the halt (``sync_run`` sampled low from E_H on),
``fab_txN_ready`` is low after edge E_H+2 (section 4.2), and the last fabric
transmit transfer happens at E_H+2 at the latest.

A match while the sequencer is not in RUN is ignored and sets
STATUS.halt_missed. It clears the arm unless REPEAT is set.

REPEAT lets one arm serve a loop of halts at the same H. A halt taken in RUN
with REPEAT set leaves the arm set, and is in every other respect the halt
described above. The block then halts again at every later edge at which the
counter takes the value H while the sequencer is in RUN, with no further
CTRL.arm. Software normally loads the counter back below H between two halts.
A match outside RUN keeps the arm while REPEAT is set, because the emulation
normally stops at the halt. The counter then holds H with ``sync_run`` low, and
its next value equals H in every cycle from the halt until the counter is
loaded back, so clearing the arm on such a match would end the loop at its
first halt. In such a loop STATUS.halt_missed is set after every halt for as
long as the counter holds H, and software that uses the bit writes CTRL.clear
after the counter has left H. The counter must leave H before CTRL.release, or
the block halts again at the first edge after the release. The loop ends with
CTRL.disarm or a core reset.

With REPEAT at zero the halt sequencer and the registers behave as in
release 1.3, except that bit 48 of HALT_CYCLE is stored and read back, where a
1 written to it was ignored. The transmit ready, the receive FIFO's reset and
the ring node's OVERRUN follow the rules of sections 4.2, 3.2 and 7.1.

5.2 Capture
-----------

From edge E_H+3 each lane's receive chain moves one step per cycle without
regard to release time. The deskew FIFO's head enters the release stage, the
release stage's flit enters the skid buffer, and the capture tap takes the skid
buffer's head. Each lane therefore sends to its bank, in arrival order, first
the receive skid buffer's flits, then the release stage's flit, then the deskew
FIFO's flits one per cycle, then every flit still arriving from the PHY. A flit
arriving from the PHY always finds room, so no flit is lost at halt. The tap
register loads its first flit at edge E_H+4, after the last fabric transfer, so
no flit is both delivered and captured. The flit that the transmit pipeline
takes at the last fabric transfer leaves on ``phy_txN_data`` at the next edge
with its stamp (section 4.2). Each captured flit is written into the lane's
payload and stamp banks at the next free index, with one parity bit per
payload byte and one for the stamp. Up to four flits, one per lane, are
written in one cycle.

Capture closes, and the sequencer enters HALTED, at the first edge at which at
least DRAIN_TIME cycles have passed since E_H+3, every lane reports its
receive and transmit paths empty, and no captured flit remains between the tap
and the banks. DRAIN_TIME must cover the cycles from E_H+3 to the arrival at the
deskew input of the last flit that a remote instance sends after its own halt,
plus two for the drained report. Every instance joined by the lanes must halt
at the same H, because capture stays open while a far end keeps sending. A
flit that would be the 257th of a lane is dropped and sets STATUS.overflow[N],
and it is not counted in LANE_COUNTS.dropped. Flits that reach the tap after
capture has closed are dropped and counted in LANE_COUNTS.dropped.
CAPTURE_COUNT gives the number of flits saved per lane.

5.3 Bank word format
--------------------

Each saved flit occupies one word of each bank at the same index.

=============  =========  =====================================================
Bank           Bits       Content
=============  =========  =====================================================
payload        [63:0]     flit[63:0]
stamp          [15:0]     flit[79:64]
stamp          [23:16]    bit 16+i is the XOR of payload byte i
stamp          [24]       XOR of the stamp
stamp          [25]       1 for a word written by capture, 0 after a ring write
                          of zero
stamp          [31:26]    zero in a word written by capture
=============  =========  =====================================================

A ring write to a stamp word stores all 32 bits, and a ring read returns them.

6 Restore
=========

CTRL.restore in HALTED or RESTORED starts a restore and the sequencer enters
RESTORE. For each lane the replay reads the lane's saved flits from index 0 to
CAPTURE_COUNT−1 in order. Stamps are ordered by their signed 16-bit distance
from HALT_STAMP, (stamp − HALT_STAMP) taken as a signed 16-bit number. Writing
HALT_CYCLE after the halt does not change the order.

The replay cycle starts at the smallest distance among the lanes' first flits.
It starts, and jumps, only in a cycle in which every lane with flits left holds
its next flit at the head of its prefetch FIFO.
In each cycle every lane whose next flit has the replay cycle's stamp, and which
holds a re-inject credit, pops that flit to its re-inject port. The replay cycle
advances by one when every matching lane has popped, and jumps to the smallest
distance among the lanes' next flits when no lane matches. Each lane has eight
credits, one per entry of its re-inject FIFO, and gets one back for each flit
that leaves that FIFO for the lane's fabric output register. A fabric stall
therefore delays restore and loses nothing.

The restored flits appear on ``fab_rxN_data`` in the lane's saved order. With
``fab_rxN_ready`` high on all lanes, flits of equal stamp appear at the same
edge on every lane, and no flit appears before a flit of smaller distance on
any lane. A word whose parity does not match is re-injected as read and sets
STATUS.parity_error[N] and increments LANE_COUNTS.parity.

The sequencer enters RESTORED at the first edge at which every saved flit of
the lanes not masked has been popped, the prefetch FIFOs are empty, every lane holds all eight of its
credits again, and every lane reports its re-inject FIFO empty and its last
restored flit accepted by the fabric. The credit loop is seven cycles long, so a
credit used by a pop at edge t allows a pop at edge t+7. The sequencer enters
RESTORED three edges after the edge at which the fabric takes the last
restored flit, and two edges after it entered RESTORE when no lane that is
not masked holds flits.
RESTORE_TIME holds the number of cycles
from entry into RESTORE to the edge of the last pop. A full snapshot of 256
flits per lane with consecutive stamps restores in 261 cycles or fewer.

RESTORE_MASK leaves lanes out of a restore, for example a lane whose far end
has been reset and must not see its saved flits again. The replay takes the
register's value at the edge at which the sequencer enters RESTORE. A lane
whose bit is set is restored as a lane with no saved flits. None of its words
is read, nothing is re-injected on its ``fab_rxN_data``, and it reports no
parity error. It takes no part in the start, the jumps or the advance of the
replay cycle, so the other lanes restore exactly as they would if that lane
had saved nothing, and RESTORE_TIME counts their pops alone. The lane's banks
and its CAPTURE_COUNT field keep their values, so a later restore with the bit
clear restores the lane in full. With every bit set, or with every unmasked
lane empty, the restore ends as one of a snapshot with no flits, and
RESTORE_TIME reads zero. A masked lane still drops and counts the flits that
reach its tap during RESTORE (section 5.2). The register keeps its value
through release, halt and capture, so it applies to every later restore
until it is written again. With RESTORE_MASK at zero the block behaves as it
did before the register was added, except that a ring access to address
0x000B reaches the register with status OK, where it was answered with
BAD_ADDRESS.

CTRL.release in HALTED or RESTORED returns the sequencer to RUN at an edge
E_R and the lanes to normal operation at edge E_R+3, three edges later as for
halt. The banks keep their contents. From E_R+3 ``fab_txN_ready`` and
``fab_rxN_valid`` may be high again, and the release stage follows the rule of
section 4.3 for its moves from edge E_R+4.

Up to and including edge E_R+3 each receive chain moves as in capture (section
5.2), flits that arrive through the release included. A flit that has left
the release stage by then sits in the skid buffer or the output register
without a check of its release time. Such a flit never reaches the fabric. It
goes to the capture tap, from the output register whatever ``fab_rxN_ready``
is, and because capture has closed the tap drops it and counts it in
LANE_COUNTS.dropped. There are at most two such flits in a lane, taken by the
tap at edges E_R+4 and E_R+5. The flit in the release stage at E_R+3 and every
later flit are released by the rule of section 4.3, so no flit reaches the
fabric before its release edge. A flit that is due while a dropped flit still
holds the skid buffer waits, and it is counted late if it then reaches the
fabric. A halt that matches within a few edges of E_R saves only those of
these flits that the tap register loads from edge E_H+4 on, as in any halt
(section 5.2). With E_H = E_R+1 the flit that the tap loads at E_R+5
(= E_H+4) is saved, and with a later E_H neither is. A flit that the tap
loads before E_H+4 is dropped and counted, so a restore never delivers a
flit behind a younger one that reached the fabric before the halt.

7 Register ring
===============

7.1 Frames
----------

A frame is twelve bytes on consecutive ``ring_clk`` cycles with
``ring_in_frame`` high. Frames are separated by at least one idle cycle, in
which ``ring_in_frame`` is low. The node drives ``ring_out_data`` to zero and
``ring_out_frame`` low when idle.

======  =======================================================================
Byte    Content
======  =======================================================================
0       hop count
1       command: [7] response, [6:4] status, [2] space (0 register, 1 bank),
        [1:0] operation (1 read, 2 write, 0 and 3 no operation)
2, 3    address, high byte first
4–11    data, bit 63 first
======  =======================================================================

A frame with the response bit set, or with a hop count other than zero, is
forwarded with the hop count decremented if the response bit is clear and the
rest unchanged. Each forwarded byte is driven at the second ``ring_clk`` edge
after the edge that samples it. A frame with the response bit clear and a hop
count of zero is for this node: the node takes it in whole, forwards nothing
of it, performs the access, and sends a response frame with hop count zero,
the response bit set, the status, the same address, and the read data (a
read) or the write data (a write). The response starts when the
access has finished and no forwarded frame is leaving the node.

Only one frame may be on the ring at a time, so the controller waits for each
response before it sends the next frame. Any frame that reaches the node
while it holds an access, or while it is sending a response, is dropped, a
frame in transit included, and the next response carries status OVERRUN.
That status is decided at the edge that drives the response's command byte
(byte 1). A dropped frame whose first byte is sampled up to the edge before
the one that drives the response's byte 0 counts for that response, and one
sampled at that edge or later counts for the next. A frame for the node that
ends before its twelfth byte is dropped without a response and sets no
OVERRUN, bytes after the twelfth are ignored, and a frame already under way
when the ring reset ends is ignored whole.

The response's command byte copies the request's space and operation bits with
bit 3 clear. A refused or bad read returns zero data, and a write or a no
operation echoes the request's data. When several statuses apply, the first of
NO_OPERATION, REFUSED_RESET, BAD_ADDRESS and REFUSED_STATE is given, and OVERRUN
replaces only OK. When the response that a dropped frame counts for carries
another status, the drop is not reported in a later response. A write to a
read-only register returns OK and changes nothing.

The node drives the response's byte 0 at the 19th ``ring_clk`` edge after the
edge that samples the request's byte 0 for a register access. A no operation,
and a register or bank access whose frame began while the core domain was
already in reset, are answered at the 15th edge, because the node then skips
the handshake with the core. A core reset that begins during a frame gives
REFUSED_RESET at the 15th or 19th edge, or OK at the 19th. A bank access is
answered later than a register access by one cycle for each 10 ns that the
core takes. Read data of the banks of lanes 0 and 3 takes one core cycle more
than that of lanes 1 and 2 to reach the registers, so their answer can come
one ``ring_clk`` cycle later.

======  ===============  ======================================================
Code    Status           Meaning
======  ===============  ======================================================
0       OK               access done
1       REFUSED_RESET    the core domain is in reset; nothing was accessed
2       REFUSED_STATE    bank access outside HALTED and RESTORED; nothing was
                         accessed
3       BAD_ADDRESS      no register or bank word at that address; a write has
                         no effect, a read returns zero
4       OVERRUN          access done, and an earlier frame was dropped
5       NO_OPERATION     operation 0 or 3; nothing was accessed
======  ===============  ======================================================

7.2 Bank space
--------------

In bank space, address bits [9:8] select the lane, bit [10] selects the stamp
bank (1) or the payload bank (0), and bits [7:0] give the index. Bits [15:11]
must be zero. Stamp bank words are read and written in data[31:0], and data
[63:32] read as zero. The ring reaches the banks only in HALTED and RESTORED, so
capture and restore never meet a ring access on one bank.

7.3 Registers
-------------

Registers are 64 bits wide and live in the core domain. A write reaches the
register through the toggle handshake, and a read returns the value held at
the edge at which the core serves the request. Bits not listed read as zero and
ignore writes.

=======  ==============  ====  ===============================================
Address  Name            Type  Fields
=======  ==============  ====  ===============================================
0x0000   ID              RO    [31:0] 0x534E4150
0x0001   CTRL            WO    [0] arm, [1] disarm, [2] restore, [3] release,
                               [4] clear; reads as zero
0x0002   STATUS          RO    [2:0] state, [3] armed, [7:4] overflow[3:0],
                               [11:8] parity_error[3:0], [15:12]
                               rx_reset[3:0], [16] halt_missed
0x0003   HALT_CYCLE      RW    [47:0] H, [48] REPEAT
0x0004   PRELOAD         RW    [47:0] counter load value
0x0005   CYCLE           RO    [47:0] counter
0x0006   LATENCY         RW    [15:0] release latency in cycles
0x0007   DRAIN_TIME      RW    [15:0] least capture time in cycles
0x0008   HALT_STAMP      RO    [15:0] H[15:0] at the last halt
0x0009   CAPTURE_COUNT   RO    [16N+8:16N] flits saved by lane N
0x000A   RESTORE_TIME    RO    [15:0] cycles of the last restore,
                               saturating at 65,535
0x000B   RESTORE_MASK    RW    [N] leaves lane N out of a restore,
                               N = 0 to 3
0x0010   LANE_COUNTS0    RO    [15:0] lost, [31:16] dropped, [47:32] late,
                               [63:48] parity, each saturating
0x0011   LANE_COUNTS1    RO    lane 1, as above
0x0012   LANE_COUNTS2    RO    lane 2, as above
0x0013   LANE_COUNTS3    RO    lane 3, as above
=======  ==============  ====  ===============================================

The state codes are RUN 0, HALT 1, CAPTURE 2, HALTED 3, RESTORE 4 and
RESTORED 5. All registers reset to zero. CTRL.clear zeroes the sticky STATUS
bits and the lane counters one cycle after the write, and an event in that
cycle still counts. CAPTURE_COUNT is cleared when the sequencer enters HALT.

CTRL commands act as follows, and a command in any other state is ignored.

==========  =============  ====================================================
Command     State          Action
==========  =============  ====================================================
arm         any            arms the halt at HALT_CYCLE
disarm      any            clears the arm
restore     HALTED,        enters RESTORE
            RESTORED
release     HALTED,        enters RUN; lanes leave halt
            RESTORED
clear       any            zeroes sticky status and lane counters
==========  =============  ====================================================

8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=============================================  ================================
Requests                                       Outcome
=============================================  ================================
ring bank access during CAPTURE or RESTORE     refused with REFUSED_STATE;
                                               banks untouched
ring register write and the core's own         the ring write lands at the edge
update of the same register (CYCLE,            at which the core serves it; a
counters, STATUS)                              read-only register ignores it
ring write to HALT_CYCLE after the halt        the stored H changes; replay
                                               order uses HALT_STAMP
halt match outside RUN                         ignored; STATUS.halt_missed
                                               set; arm cleared unless REPEAT
                                               is set (section 5.1)
CTRL write with both restore and release       restore acts
CTRL write with both arm and disarm            disarm acts
arm in the cycle of a match                    the match acts only if the
                                               block was armed before that
                                               edge, and the arm is set after
                                               it
HALT_CYCLE write in the cycle of a match       the write lands at the edge at
                                               which the core serves it; a
                                               match at that edge acts on H
                                               and REPEAT as they were before
                                               the edge
disarm in the cycle of a match, REPEAT set     the match acts (halt in RUN,
                                               STATUS.halt_missed outside
                                               RUN); disarm wins and the arm
                                               is cleared
counter load of H in RUN, armed, REPEAT set    the edge of a load with
                                               PRELOAD = H is E_H; the
                                               block halts and the arm stays;
                                               while the counter then holds H
                                               each cycle is a match outside
                                               RUN (STATUS.halt_missed set,
                                               arm kept), and after release
                                               the block halts again at the
                                               next edge, so software loads
                                               the counter away from H
                                               before release
write that clears REPEAT with the arm set      the arm stays set until the
                                               next match; a match in RUN
                                               halts the block once more and
                                               clears the arm; a match
                                               outside RUN, as in every cycle
                                               in which the counter holds H
                                               after a halt, clears the arm
                                               and sets STATUS.halt_missed
                                               with no further halt; to stop
                                               without either, write
                                               CTRL.disarm
REPEAT and RESTORE_MASK                        independent; the mask holds
                                               through every halt of the
                                               loop, and each restore leaves
                                               the masked lanes out
core reset with REPEAT set                     REPEAT and the arm are cleared
                                               with the other core registers;
                                               a ring reset alone changes
                                               neither
``sync_run`` and ``sync_load`` in one cycle    load wins
``sync_run`` or ``sync_load`` at any time      counter follows section 4.1;
during capture or restore                      capture and restore do not
                                               depend on the counter, since
                                               every flit taken from the
                                               fabric leaves at the next edge
                                               (section 4.2)
``fab_rxN_ready`` low during restore           the lane's re-inject FIFO holds
                                               its flits; credits stop; no
                                               flit is lost
received flits and restore at the fabric       the output register carries
output register                                only re-injected flits; a
                                               received flit in it when
                                               restore starts goes to the tap
                                               in the first cycle, and later
                                               received flits reach the tap
                                               through the skid buffer, one
                                               per cycle; each is dropped and
                                               counted (section 5.2)
received flits at release (CTRL.release in     a flit that left the release
HALTED or RESTORED)                            stage up to edge E_R+3 goes to
                                               the tap and is dropped and
                                               counted; later flits follow
                                               the release rule (section 6)
overflow (257th flit)                          flit dropped; STATUS.overflow
late flit                                      delivered at once; counted
parity error at restore                        re-injected as read; flagged and
                                               counted
RESTORE_MASK write during RESTORE              the register changes at the
                                               edge at which the core serves
                                               the write; the restore under
                                               way keeps the mask taken at its
                                               start, and the next restore
                                               takes the new value
RESTORE_MASK write and CTRL.restore            the two are separate requests;
                                               a mask write served before the
                                               CTRL write applies to that
                                               restore
ring bank access to a masked lane in RESTORED  served as for any lane; the
                                               words are those saved
reset of one domain in mid-traffic             section 3.2
core reset during a ring access                the response carries
                                               REFUSED_RESET, or OK if the core
                                               served the access first
two frames for the node at once                the later one is dropped;
                                               OVERRUN in the next response
=============================================  ================================

9 Partition interface
=====================

The lane partition ``snap_lane`` carries the lane ports of section 2 without
the lane number, and the ports below toward the top. Every one of them is
driven or captured by a flop on each side of the partition edge.

==============  ====  =====  ==================================================
Port            Dir   Width  Function
==============  ====  =====  ==================================================
core_rst        in    1      synchronous core reset, active high
halt            in    1      high from HALT to release; the lane acts at the
                             edge after the one that first samples it high
restore         in    1      follows RESTORE two edges late, and stays high
                             until the lane reports drained
cycle           in    16     counter's low bits, two registers from the counter;
                             a flit sent at edge e carries the value sampled
                             at edge e−1
cycle_run       in    1      ``sync_run`` as registered at the top's port, one
                             band slice register later (high after edge e+1
                             when ``sync_run`` was sampled high at edge e),
                             one edge ahead of ``cycle``; the lane adds one
                             register of its own so that its view keeps the
                             depth of section 1.3, and sets its
                             ``fab_tx_ready`` flop from it (section 4.2)
cycle_load      in    1      ``sync_load``, as ``cycle_run``
cfg_latency     in    16     LATENCY
cap_data        out   80     captured flit
cap_valid       out   1      high after each edge at which the tap loads a
                             flit, first one edge after the lane acts on halt
                             when its receive skid buffer holds a flit, later
                             otherwise, then one flit per cycle while flits
                             remain
rei_data        in    80     re-injected flit
rei_valid       in    1      re-injected flit valid
rei_credit      out   1      one pulse per flit leaving the re-inject FIFO
                             for the fabric output register
status          out   8      [0] lost, [1] dropped, [2] late (one-cycle
                             pulses), [3] rx domain in reset, [4] receive path
                             empty (deskew FIFO, release stage, skid
                             buffer and tap register), [5] transmit
                             skid buffer holds no flit and ``fab_tx_ready``
                             is low, [6] re-inject path empty, [7] halt
                             acted
drained         out   1      capture: [4] and [5]; restore: [6]
scan_in         in    4      chains 0 to 2 on clk_core, 3 on rx_clk
scan_out        out   4      as scan_in
==============  ====  =====  ==================================================

10 Status
=========

The RTL that this specification describes is frozen at commit 5c0db64. The
die is 241.380 x 120.690 um, an area of 29,132.15 um2. A later change to the
RTL needs a reason from a report, a review or a failing test.
