..
   ===========================================================================
   design_review.rst  faults found in the plan and their fixes
   ===========================================================================

==============================================
Tojil-SNAP design review
==============================================

Before design work started, the plan was checked against the requirements by
working concrete cases through it: ordinary operation, limits and mode
changes, and area, timing and power budgets. Every fault below was shown with
a failing case, and the plan was corrected. A second check of the corrected
plan covered halt, reset and restore in more detail, and its faults carry the
identifiers S1 to S5. The rows T1 to T4 come from a directed test of the
frozen RTL, which found T1, and from a check of the fix for T1 in which
concrete cases of release were worked through the RTL and then run as directed
cases. The rows M1 to M4 come from the review of the restore mask change of
release 1.2, in which the requirements, the plan, the interface specification
and the patch were worked through ten cases of masked restores. It found no
fault in the patched RTL, and the four faults below are in the text. The rows
P1 to P14 come from the review of the spare cells of release 1.3, in which the
requirements and the plan's spare section were worked through ten cases of
later changes, from a new register bit to a hold fix, and through the checks,
power and utilization with spares present. The rows R1 to R7 come from the
repeat halt change of release 1.4. R7 was found while the interface
specification was written, by a variant of the halt model. The others come
from a review in which the requirements, the plan, the interface
specification, the patch and the change plan were worked through eleven
cases, from two passes of the debug loop to the hold of the new register. It
found no fault in the patched function, which it evaluated exhaustively on
the changed cones of both netlists.

1 Severity
==========

A serious fault loses or corrupts data, breaks a stated rate or order, or
stops the design from meeting a sign-off target. A minor fault is a figure or
a bound that was stated wrongly and changes no structure.

2 Faults and fixes
==================

The table below gives each fault with its failing case, its severity, the fix
and the test or run that covers it. Bench entries name testbench runs. Model
entries name a run of a protocol model with one fix switched off, which must
report the counterexample, and the run with every fix on, which must pass.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8-entry FIFO has write pointer 6 and read pointer 4. A reset of the
       write side clears its Gray pointer in one step, so the read side can
       see a false count and pop stale entries. The same holds for the read
       pointer under a core reset.
     - serious
     - A pointer changes at most one bit per clock, in reset too. A receive
       reset stops writes, and the read side steps to the synchronized write
       pointer, discarding and counting. A core reset returns both pointers
       to zero through a request and acknowledge between the two sides, so
       that neither side reads a pointer while it moves toward zero.
     - bench: rx reset alone mid-traffic, FIFO not empty; bench: core reset
       alone mid-traffic; directed case reset_overlap_fifo
   * - R2
     - Lanes act on halt at E_H+3 and remote transmit pipelines still send
       stamps H+1 to H+5. Ordered by age (H − stamp) mod 2^16, a flit stamped
       H+1 is taken as the oldest and replayed before H−2 on another lane.
     - serious
     - Stamps are ordered by their signed 16-bit distance from H. Captured
       stamps must lie within 2^15 of H.
     - bench: stamps on both sides of H at restore; message and replay models
       with FIX_R2_SIGNED_ORDER = 0
   * - R3
     - The counter stops at H−1 for ten cycles and a compare one cycle early
       halts the lanes. A load of a preload equal to H skips H−1 and misses
       the match. Lanes that add the pipeline depth to the count run ahead
       during a pause.
     - serious
     - The counter's next value is compared with H. The count, sync_run and
       sync_load reach every lane over pipelines of equal depth, and each
       lane works on that delayed copy.
     - bench: sync_run low at H−1; bench: sync_load of H; halt latency
       assertion
   * - R4
     - A core reset clears the core's last-seen toggle after a ring write, so
       the write is made again on release. A ring reset clears the request
       toggle, so the core copies a reset shadow. The ring node accepts writes
       while the core is in reset.
     - serious
     - Each side's last-seen flop follows the synchronized toggle while its
       own domain is in reset. The ring node refuses core register and bank
       accesses with REFUSED_RESET while the core is in reset.
     - bench: ring write then core reset alone; bench: ring reset alone;
       bench: ring access during core reset
   * - R5
     - fab_rx_ready is low from H to H+3 and the receive skid buffer holds
       two released flits. The tap starts at the deskew head, so the two
       flits are neither delivered nor saved.
     - serious
     - The capture tap takes the skid buffer's flits first, then the release
       stage and the deskew FIFO, in arrival order.
     - bench: fab_rx_ready low before halt, every flit saved once; message
       model with FIX_R5_SKID_FIRST = 0
   * - R6
     - With registered valid and ready across the partition edge, the
       re-inject ready loop is about five cycles. A two-entry skid buffer
       gives 0.4 flit per cycle, and popping freely loses flits on a fabric
       stall.
     - serious
     - The re-inject port is credit based, with an 8-entry re-inject FIFO in
       the partition, a registered credit pulse per flit accepted by the
       fabric, and 8 credits per lane at the top.
     - bench: restore with fabric stalls, no loss; workload restore_rate;
       replay model with FIX_R6_CREDITS = 0 and with 6 credits
   * - R7
     - sync_run is low for one cycle while a lane sends, so two flits carry
       one stamp. Low for 20 cycles, release ages freeze while the PHY
       delivers and the fullest lane overflows.
     - serious
     - Flits are in flight only while sync_run is high. Otherwise
       fab_tx_ready is low, nothing is released, and dropped flits are
       counted. The ready is set only when the view advances at the edge
       after the transfer, so no flit waits for a view that has stopped.
     - bench: sync_run low with traffic, outcome checked; directed case
       halt_stopped_sending
   * - R8
     - Counted as the top's own cells over the area left by partitions and
       macros, top utilization is about 20% and no 2:1 outline of this
       topology reaches 56%.
     - serious
     - Top utilization counts the design flat, with the cells of both levels
       and the macros over the top's core area. The first cut is
       244 x 122 um, and the die at RTL freeze 241.38 x 120.69 um.
     - floorplan check at first placement, both levels
   * - R9
     - The band carries over 2 W/mm2 of macro power. With one source point
       per bump, a share of 2.0% of IR drop for the top cannot be met.
     - serious
     - The 3% limit is shared as 2.5% at the top and 0.5% in the partition.
       Each bump is modelled by the points under its pad, and the upper mesh
       is densest over the band.
     - sign-off IR drop at both levels with bump-site sources
   * - R10
     - The top needs a buffer at every switching port, but its buffers were
       allowed only in the band and the channels. The 20 ps left to the top
       on PHY ports is less than one buffer.
     - serious
     - A strip of top rows under the partitions holds the PHY port buffers.
       Partition budgets are 440 ps in and 490 ps out on PHY ports and 630 ps
       on fabric ports.
     - sign-off electrical checks and port timing at the top
   * - R11
     - A 60 ps macro clock offset set at the slow corner is about 36 ps at the
       fast corner, and variation on an unshared macro subtree costs about
       33 ps, so the 50 ps macro hold fails on 464 inputs.
     - serious
     - The offset is 80 ps at the slow corner. Each macro clock pin hangs on
       a branch buffer of its own on the register tree, chosen against both
       corners. The schedule is reported at both corners, and about two hold
       buffers per macro input are budgeted.
     - skew schedule at the slow and fast corners; hold at macro inputs;
       hold-buffer area per level
   * - R12
     - A flit holds an entry from arrival through its release cycle, so 20
       entries absorb only 19 cycles of spread.
     - minor
     - The flit due in its release cycle sits in a release stage, so
       DESKEW_DEPTH entries absorb DESKEW_DEPTH cycles.
     - bench: lane spread of exactly DESKEW_DEPTH cycles, no drop, and one
       more, drops counted
   * - R13
     - The PHY cannot be stalled and the deskew releases at most one flit per
       cycle, so the workload cannot show rx_rate 1.0 under random receive
       backpressure.
     - minor
     - The workload holds fab_rx_ready high and other runs apply
       backpressure. The fabric must accept receive flits at line rate.
     - workload with fab_rx_ready high; bench: receive backpressure
   * - R14
     - The setup slack at the macro inputs was stated as over 800 ps. With
       the offset, setup time, uncertainty, clock-to-output and variation it
       is about 700 ps.
     - minor
     - None needed in the design. The figure was corrected in the plan.
     - none, a figure corrected
   * - S1
     - A lane's deskew FIFO is full at halt. While the tap empties the skid
       buffer and the release stage, the deskew FIFO does not move, so the
       next PHY flit finds it full and is dropped.
     - serious
     - After halt every stage moves one flit per cycle (deskew to release
       stage, release stage to skid buffer), and the tap takes the skid
       buffer's output.
     - bench: halt with a full deskew FIFO and a full skid buffer; message
       model with FIX_S1_CHAIN_SHIFT = 0
   * - S2
     - A ring reset while a write is pending clears the request toggle and
       the write data, and each later toggle change makes a false write.
     - serious
     - The request toggle and its data hold their values in a reset of the
       ring domain alone. Toggles are cleared only while both domains are in
       reset. After a reset the ring node starts no request until the
       synchronized acknowledge equals its toggle.
     - bench: ring reset alone during a pending write; bench: ring write in
       the first cycle after ring reset
   * - S3
     - Resets are asserted asynchronously and drive synchronous logic. A reset
       edge close to a clock edge can leave part of the FIFO write pointer
       updated and the rest reset.
     - serious
     - In the rx and ring domains the reset synchronizer's output passes two
       registers without asynchronous reset, so reset asserts synchronously
       at the logic.
     - bench: rx and ring resets asserted between clock edges mid-traffic;
       clock-domain crossing check
   * - S4
     - HALT_CYCLE is written with the next halt cycle while the sequencer is
       in HALTED. The replay orders from the new value, and the order can
       reverse.
     - serious
     - H[15:0] is saved in HALT_STAMP at halt, and the replay orders by
       HALT_STAMP.
     - bench: HALT_CYCLE written before restore; message model with
       FIX_S4_SAVED_STAMP = 0
   * - S5
     - Restore completion was not defined while flits remain in the lanes'
       re-inject FIFOs. A release or a second restore then meets flits still
       on their way to the fabric.
     - serious
     - RESTORED is entered only when the banks and prefetch FIFOs are empty
       and every lane's re-inject FIFO is empty with its last flit accepted.
       The top sees this as every lane's credits back, since the lane's own
       registered report cannot see flits in the top's re-inject registers.
     - bench: restore with a fabric stall on the last flit, then release;
       message model with FIX_S5_CREDITS_BACK = 0; replay model with
       RESTORED_RULE = 0 and 1
   * - T1
     - CTRL.release at edge E_R with PHY flits on every lane. The lanes'
       halt_hold falls at E_R+2 and their halt mode at E_R+3, so in the cycle
       between, fab_rx_valid is enabled while the receive chain still moves
       as in capture. The flits moved at E_R+3 reach the fabric at E_R+3 and
       E_R+4, six cycles before their release edge.
     - serious
     - A flit that leaves the release stage in halt mode is marked. A marked
       flit never drives fab_rx_valid and goes to the capture tap, which
       drops and counts it once capture has closed. The flit in the release
       stage at E_R+3 and every later one follow the release rule.
     - bench: release_edge; release_paused, release_stalled,
       release_restored and restore_release, in which the first flit
       delivered is the one in the release stage at E_R+3 and the drops are
       counted exactly; message model with FIX_S6_RELEASE_MARK = 0
   * - T2
     - A halt armed while halted matches at E_H = E_R+2, with every lane at
       full rate. The flit marked at E_R+3 reaches the tap at E_R+4, and
       capture opens at E_H+3 = E_R+5 in time to save it, while the next
       flit, due at E_R+4, reaches the fabric at E_R+5. The restore then
       delivers the older flit after the younger one. After a restore the
       same happens at E_H = E_R+3 with the marked flit of the skid buffer,
       and at E_H = E_R+1 two flits that left the release stage in halt mode
       are saved instead of dropped.
     - serious
     - The banks save only the flits that the tap register loads from edge
       E_H+4 on, as in any halt. The capture register opens two edges after
       capture mode rises and drops and counts a flit that reaches it
       earlier.
     - bench: release_halt_again
   * - T3
     - A restore from RESTORED while PHY flits arrive at full rate. After a
       restore the capture chain keeps the skid buffer full, so the restore
       starts with received flits in both the skid buffer and the output
       register. The bound assertion took that state as unreachable and
       stops the run, and the mutant of cap_from_skid that it was said to
       explain loses the skid buffer's flit there without a count.
     - minor
     - The assertion allows a received flit in the output register only in
       the first cycle of restore, as section 8 of the interface
       specification states, and the new cases kill that mutant.
     - bench with assertions: restore_release, release_restored
   * - T4
     - A halt at E_H = E_R+2 after a restore, with every lane at full rate.
       The flit due at E_R+4 waits behind the dropped flit in the skid
       buffer, is taken late at E_R+5 and is then saved, yet LANE_COUNTS.late
       counts it, one more than the late flits that reach the fabric. At
       E_H = E_R+3 with fab_rx_ready low, the flit taken late at E_R+5 is
       presented, not accepted and saved, and is still counted.
     - minor
     - A late flit is marked when it leaves the release stage, and the mark
       travels with it through the skid buffer and the output register. The
       flit is counted when the fabric takes it, so a flit that a halt saves
       is never counted, as section 4.3 of the interface specification
       requires.
     - bench: release_halt_again, run after halt_sync with seed 2 in
       sign-off's runs
   * - M1
     - A ring read or write of address 0x000B with RESTORE_MASK at zero. The
       text said that the block then behaves as before the register was
       added, but release 1.1 answered BAD_ADDRESS there and the change
       answers OK.
     - minor
     - Section 6 of the interface specification names the exception.
     - bench: mask_register; the proof of the registers against release
       1.1 for every other address (make equivalence)
   * - M2
     - RESTORE_MASK written with one bit set. The register table gave the
       field as the lanes left out of a restore without saying which bit
       leaves out which lane.
     - minor
     - Section 7.3 of the interface specification gives bit N for lane N.
     - bench: mask_oldest (lane 0), mask_parity (lane 1), mask_core_reset
       (lane 2), mask_ring_banks (lane 3)
   * - M3
     - A restore with every lane masked. The sequencer enters RESTORED two
       edges after it entered RESTORE, before the partitions' restore input
       has risen, and the text gave neither that edge nor the edge after
       the last restored flit.
     - minor
     - Section 6 gives both edges, and section 9 says that the restore input
       follows RESTORE two edges late. The first text gave four edges after
       the last restored flit, and the case below measured three, as in
       release 1.1, so the text was corrected.
     - bench: mask_restore_end; bench with assertions: the empty restore's
       end in mask_all and mask_empty
   * - M4
     - The plan counted four new flops, but the change also needs the two
       decode flops of address 0x000B, which release 1.1 did not have.
     - minor
     - Section 10.2 of the plan counts six, and all six are scan flops in
       the top's clk_core chains.
     - scan shift simulation of the changed top of release 1.2 (run 082)
   * - P1
     - A spare flop used for a new register field takes its clock from the
       nearest leaf net. That leaf may sit behind the clock gate of a
       prefetch entry, which clocks the field only when the entry loads, and
       near a bank it may be a bank macro's clock chain, where one more sink
       moves the scheduled offset by 5 to 8 ps.
     - serious
     - Section 11.5 of the plan allows only a leaf with no clock gate, or the
       leaf behind the gate of the logic that the flop joins, never a bank
       clock chain, and asks for setup, hold and skew at every sink of that
       leaf.
     - spare list of each level: the nearest ungated leaf of every spare
       flop and its distance (make spare-check, run 089)
   * - P2
     - A metal-only change uses one spare. Its inputs are no longer tied and
       its cluster is no longer full, so the spare checks fail the very
       layout that the change is meant to produce.
     - serious
     - A change lists each used cell in flow/spares_used.txt. Both checks
       leave listed cells out and report the coverage that they take away.
     - floorplan check: spare_used_listed passes with a freed input that is
       listed, floorplan_spare_untied fails with one that is not (make
       ci-floorplan-bad)
   * - P3
     - A new read-write register bit needs a flop, an enable mux, an
       inverter for the flop's inverted output, a reset term and a read-mux
       bit. The first cluster had one AO22 and two inverters, so the change
       did not fit in one cluster, and a second cluster lies beyond the
       distance budget.
     - serious
     - The cluster holds two AO22 and three inverters (seventeen cells), and
       section 11.1 lists the reset term and the inverter that each new
       register needs.
     - floorplan check: every cluster of both levels holds the seventeen
       cells (make ci-floorplan, run 089)
   * - P4
     - The third of the slack kept for the spare gate is about 37 ps in the
       lane, but an XOR2 takes about 40 ps and the hold delay cell 76 ps at
       SS. The rule did not say which changes it covers.
     - minor
     - Section 11.3 gives the cost of each spare cell with both wires at SS,
       and shows that every single-gate change but the hold delay cell fits
       in two thirds of the slack at the level's distance. The hold delay
       cell serves hold paths, which keep that much setup slack.
     - cost table of every spare cell (run 088)
   * - P5
     - A hold miss on the 80 bits of a receive FIFO read needs 80 delay
       cells, and the clusters within reach hold a few.
     - minor
     - Section 11.1 limits the spares to hold fixes of a few bits. A
       bus-wide fix is a change of the base layers.
     - none; a statement of scope
   * - P6
     - The distance was checked to a cluster's centre, while a change wires
       to one of its cells, up to 3 um further, and the lane's pitch left no
       room for the registers' movement after the spares go in.
     - minor
     - The distance is taken to the farthest cell of the nearest full
       cluster, the cluster stands in three rows, and each pitch leaves room
       for the cluster's extent and the registers' movement (section 11.4).
     - spare check on each routed level (make spare-check, run 089)
   * - P7
     - A new register bit brings about ten nets to a cluster, but the plan
       asked for five free tracks over it, and said nothing of a cluster
       that fails. Clusters beside the banks' pin edges sat where global
       routing already overflows.
     - minor
     - Section 11.6 asks for ten free tracks of M3 and M4, and global
       routing of the top keeps half the M3 and M4 capacity over each
       cluster. Anchors keep 3 um from the bank macros and 6 um from their
       pin edges and must lie over rows. A cluster that fails fails the
       layout's spare check.
     - spare check on each routed level (make spare-check, run 089)
   * - P8
     - A spare flop added as a stage between the count compare and the
       partitions' halt inputs makes halt act four cycles after the count
       reaches H, one more than the requirements allow.
     - serious
     - Section 11.1 allows only combinational changes ahead of the halt
       register and no added stage on the halt path.
     - bench: halt_edges and release_halt_again check halt exactly three
       cycles after the count
   * - P9
     - With spares the lane's utilization reads 64.0% against the 62% target,
       and the plan did not say which figure the target holds.
     - minor
     - Section 11.4 holds both utilization targets on the logic without
       spares and reports the figure with spares beside it.
     - own utilization check (make check-own, run 096)
   * - P10
     - The plan let a used spare flop stay out of scan, against full scan.
     - minor
     - Section 11.5 has every used spare flop stitched into a chain of its
       domain.
     - scan shift check: own_scan_shift fails a spare flop in a chain that
       is not listed as used (make own-bad)
   * - P11
     - The CI flow was read as ending at global placement, before the spare
       stage, so the CI floorplan check would see no spare.
     - minor
     - No change: CI's placement ends with timing repair, which includes the
       spare stage, and section 11.5 says so.
     - make ci-floorplan on CI's placed lane
   * - P12
     - The distance rests on release 1.2's slack. The lane's slack was
       96.1 ps at freeze, which allows only 9.2 um, and the new layouts can
       differ again.
     - minor
     - The record of release 1.3 measures the worst control slack of each
       new layout and lists the endpoints below the slack on which the
       distance is based. A change on such a path is timed on its own path.
     - endpoint slack by unit on the layouts of release 1.3 (run 089)
   * - P13
     - Roles with two cells (NAND2, NOR2, inverter) gave two instances one
       name.
     - minor
     - Such roles carry an index (``nand2_0``), and section 11.5 says so.
     - floorplan check: each role once in every cluster (make ci-floorplan)
   * - P14
     - A lattice point under a payload macro, with registers on both sides,
       moved to their mean, which also lies under the macro, and no rule said
       where the cluster then went.
     - minor
     - A point under a block moves to its registers' mean, or to the
       register nearest that mean where the mean is blocked too, and then to
       the least crowded free spot over rows within reach. A register then
       left out of reach gets a cluster of its own at the nearest free spot,
       and the stage stops with an error where none lies near.
     - spare stage on both levels; floorplan check of each cluster's anchor
       (run 089)
   * - R1
     - The change's sign-off named a design file that did not exist, and the
       make targets that build the changed layout did not build the patched
       sources or their netlist, which the sign-off reads.
     - serious
     - The change's design file names the patched RTL and testbench, and
       the changed layout's target builds the patched netlist too.
     - change's sign-off with --record (run 101); make release from a clean
       checkout (run 105)
   * - R2
     - No directed case ran REPEAT, so the loop, the meetings of section 8
       and the read-back rested on the model and the proofs at REPEAT zero.
     - serious
     - The test patch adds a directed case for each case of section 1 of the
       change, each seen to fail on a bad copy of the patched RTL.
     - make eco-bench, eco-bench-checks, eco-bench-bad (run 100)
   * - R3
     - The plan and the change plan said that the M1 mask is cut again,
       from the V1 pads that the frozen check counts as M1 shapes, though
       every pad lies inside its pin's M1.
     - minor
     - The mask list compares merged layers, cells included, and both plans
       say that the merged M1 mask is unchanged.
     - make eco-mask-list: V1 to V6 and M2 to M7, no M1 (run 105)
   * - R4
     - The change plan costed the new load on the armed net against the
       state register only, and named neither the halt register nor the
       scan pin on ``count[22]``'s output, which feeds the match.
     - minor
     - The change plan names every halt-path net that gains a pin, and the
       path report reads the halt register, ``halt_stamp`` and ``count[24]``.
     - make eco-paths on sign-off's parasitics (run 102)
   * - R5
     - The hold estimate of the new register's data path was the SS figure
       of another path, where FF binds.
     - minor
     - The change plan gives the FF estimate of the path from
       ``held_data[48]``.
     - make eco-paths, FF minimum delay (run 102)
   * - R6
     - The added inverting flop inverts the data of scan chain 17 at its
       output against release 1.3, and the change plan did not say so.
     - minor
     - The change plan and the integration notes say so, and the patterns
       of chain 17 are generated again.
     - scan shift of every chain on the changed top (run 102)
   * - R7
     - A write that clears REPEAT in HALTED, with the counter holding H, was
       said to allow one more halt. The next cycle is a match outside RUN,
       which clears the arm with no further halt.
     - minor
     - Section 8 of the interface specification states both outcomes, and
       the debug loop ends with CTRL.disarm.
     - halt model (make -C model model); directed case repeat_cleared
   * - G1
     - The partition's budget of ``scan_out[3]`` (half a period plus
       100 ps) counts from the lane's own mean ``rx_clk`` arrival, about
       95 ps after its pin, while the top counts from the port's edge, so it
       did not bind the top's path. On release 1.4 at 833 ps the lane alone
       passed by 109.3 ps where the top alone failed by 3.45 ps, and the
       grade's first layout failed at the top by 5.7 ps.
     - serious
     - The budget is half a period plus 225 ps: the top's wire (100 ps),
       its clock to the pin (30 ps) and the lane's mean arrival (95 ps).
     - top sign-off at 1.2 GHz on ``scan_out[15]`` (run 109)
   * - G2
     - Lane 3's other scan ports cross 190 to 196 ps of top wire to the west
       edge and keep 50% in the partition, so the lane alone shows 194 ps
       more slack on them than flat.
     - minor
     - As G1, section 13.3 names them among the paths held by the top and
       the flat check.
     - top sign-off at 1.2 GHz (run 109) and own flat timing (run 110)
   * - G3
     - The risk table's hold column gave a scan link's 6.5 ps for the halt
       compare and the counter, and more than 150 ps for the skid gate,
       where the paths hold by 54.3, 34.4 and 67.0 ps, and it did not say
       that the grade's faster fabric inputs lower their hold margin.
     - minor
     - Section 13.4 gives each path's own hold, adds the fabric inputs' row
       and states the lower margin.
     - risk paths and flat hold at FF on the grade's layout (run 110)
   * - G4
     - The fabric data and output budgets keep 80 ps for the top, where the
       top took 134.6 and 108.2 ps on release 1.4, so the partition's
       173 ps and the top's share added to more than 253 ps.
     - minor
     - Section 13.3 says so, and the fabric paths are held by the top's
       sign-off and the flat check.
     - top's share on the grade's layout (make grade-port-share, run 110)
       and flat setup at SS
   * - G5
     - The plan kept the port-register spread at 50 ps, which is 41.65 ps at
       833 ps, and its budget table showed release 1.4's values as those of
       the 1.0 GHz grade, though one set of constraints serves both grades.
     - minor
     - Section 13.4 gives the spread of each grade, and table 13.3 compares
       release 1.4 with both grades of 1.5.
     - sign-off's port skew at both grades (run 109)
   * - G6
     - The top's 1.2 GHz configuration named a design file that was not in
       the tree.
     - serious
     - designs/snap_top-1200.json is committed with its generator, and both
       grade configurations compare it with the one that the build writes.
     - sign-off's rebuilt check at 1.2 GHz (run 109)
   * - G7
     - The interface specification gave the core clock at 1.0 GHz only, and
       the ring's answer time was not read again at 833 ps.
     - minor
     - The port table gives both grades. The bench runs every case,
       the ring's included, at 0.833 ns in the grade's sign-off.
     - bench of snap_top-1200 and snap_lane-1200 (run 109)
