--- a/tb/snap_ref_pkg.sv
+++ b/tb/snap_ref_pkg.sv
@@ -47,6 +47,7 @@
     localparam logic [15:0] REG_HALT_STAMP    = 16'h0008;
     localparam logic [15:0] REG_CAPTURE_COUNT = 16'h0009;
     localparam logic [15:0] REG_RESTORE_TIME  = 16'h000A;
+    localparam logic [15:0] REG_RESTORE_MASK  = 16'h000B;
     localparam logic [15:0] REG_LANE_COUNTS   = 16'h0010;
 
     localparam logic [63:0] ID_VALUE = 64'h0000_0000_534E_4150;
@@ -334,7 +335,8 @@
     // flits. Every lane whose next flit is at the replay cycle pops it; the
     // cycle then advances by one, or jumps to the smallest distance among the
     // next flits when no lane matches. Credits are taken as plentiful, which
-    // holds when the fabric accepts every cycle.
+    // holds when the fabric accepts every cycle. A lane of the mask takes no
+    // part, as if it had saved nothing.
     typedef struct {
         logic [15:0] stamp;
         logic [3:0]  lanes;
@@ -342,14 +344,20 @@
 
     class replay_model;
         logic [15:0]   stamps[LANES][$];
+        logic [3:0]    mask;
         replay_group_t groups[$];
 
         function new();
             for (int lane = 0; lane < LANES; lane++)
                 stamps[lane].delete();
+            mask = '0;
             groups.delete();
         endfunction
 
+        function int saved(int lane);
+            return mask[lane] ? 0 : stamps[lane].size();
+        endfunction
+
         function void build(logic [15:0] halt_stamp);
             int head[LANES];
             int replay_cycle;
@@ -366,7 +374,7 @@
                 left = 0;
                 smallest = 1 << 20;
                 for (int lane = 0; lane < LANES; lane++)
-                    if (head[lane] < stamps[lane].size()) begin
+                    if (head[lane] < saved(lane)) begin
                         left = 1;
                         if (distance(stamps[lane][head[lane]], halt_stamp) < smallest)
                             smallest = distance(stamps[lane][head[lane]], halt_stamp);
@@ -380,7 +388,7 @@
                 group.lanes = '0;
                 group.stamp = '0;
                 for (int lane = 0; lane < LANES; lane++)
-                    if (head[lane] < stamps[lane].size() &&
+                    if (head[lane] < saved(lane) &&
                         distance(stamps[lane][head[lane]], halt_stamp) == replay_cycle) begin
                         group.lanes[lane] = 1'b1;
                         group.stamp = stamps[lane][head[lane]];
@@ -407,6 +415,7 @@
         logic [47:0] preload;
         logic [15:0] latency;
         logic [15:0] drain_time;
+        logic [3:0]  restore_mask;
 
         function new();
             reset();
@@ -417,19 +426,21 @@
             preload = '0;
             latency = '0;
             drain_time = '0;
+            restore_mask = '0;
         endfunction
 
         static function bit exists(logic [15:0] address);
-            return address <= REG_RESTORE_TIME ||
+            return address <= REG_RESTORE_MASK ||
                    (address >= REG_LANE_COUNTS && address <= REG_LANE_COUNTS + 3);
         endfunction
 
         function void write(logic [15:0] address, logic [63:0] data);
             case (address)
-                REG_HALT_CYCLE: halt_cycle = data[47:0];
-                REG_PRELOAD:    preload = data[47:0];
-                REG_LATENCY:    latency = data[15:0];
-                REG_DRAIN_TIME: drain_time = data[15:0];
+                REG_HALT_CYCLE:   halt_cycle = data[47:0];
+                REG_PRELOAD:      preload = data[47:0];
+                REG_LATENCY:      latency = data[15:0];
+                REG_DRAIN_TIME:   drain_time = data[15:0];
+                REG_RESTORE_MASK: restore_mask = data[3:0];
                 default: ;
             endcase
         endfunction
@@ -438,13 +449,14 @@
         function bit stable_value(logic [15:0] address, output logic [63:0] value);
             value = '0;
             case (address)
-                REG_ID:         value = ID_VALUE;
-                REG_CTRL:       value = '0;
-                REG_HALT_CYCLE: value = 64'(halt_cycle);
-                REG_PRELOAD:    value = 64'(preload);
-                REG_LATENCY:    value = 64'(latency);
-                REG_DRAIN_TIME: value = 64'(drain_time);
-                default:        return 0;
+                REG_ID:           value = ID_VALUE;
+                REG_CTRL:         value = '0;
+                REG_HALT_CYCLE:   value = 64'(halt_cycle);
+                REG_PRELOAD:      value = 64'(preload);
+                REG_LATENCY:      value = 64'(latency);
+                REG_DRAIN_TIME:   value = 64'(drain_time);
+                REG_RESTORE_MASK: value = 64'(restore_mask);
+                default:          return 0;
             endcase
             return 1;
         endfunction
--- a/tb/snap_tb.sv
+++ b/tb/snap_tb.sv
@@ -233,6 +233,7 @@
     bit            group_check = 0;
     replay_model   replay;
     int            groups_checked = 0;
+    logic [3:0]    mask_taken = '0;
 
     // fabric transmit
     int            tx_percent[LANES];
@@ -1261,26 +1262,36 @@
     endtask
 
     task automatic start_restore(bit with_groups);
+        mask_taken = registers.restore_mask;
         if (with_groups) begin
             for (int lane = 0; lane < LANES; lane++) begin
                 replay.stamps[lane].delete();
                 foreach (rx_lanes[lane].pending[i])
                     replay.stamps[lane].push_back(rx_lanes[lane].pending[i].flit[79:64]);
             end
+            replay.mask = mask_taken;
             replay.build(halt_stamp_model);
         end
         group_check = with_groups;
         groups_checked = 0;
+        set_masked_aside();
         for (int lane = 0; lane < LANES; lane++) begin
             restore_first[lane] = -1;
             restore_last[lane] = -1;
             restore_count[lane] = 0;
-            rx_mode[lane] = MODE_RESTORE;
+            rx_mode[lane] = mask_taken[lane] ? MODE_HALTED : MODE_RESTORE;
         end
         seq_model = STATE_RESTORE;
         ring_write(REG_CTRL, CTRL_RESTORE);
     endtask
 
+    // A masked lane presents none of its saved flits in the restore
+    function automatic void set_masked_aside();
+        for (int lane = 0; lane < LANES; lane++)
+            if (mask_taken[lane])
+                rx_lanes[lane].pending.delete();
+    endfunction
+
     task automatic finish_restore(int limit);
         drain(limit);
         wait_state(STATE_RESTORED, 6);
@@ -2301,9 +2312,9 @@
         ring_expect(REG_HALT_STAMP, 64'd0);
         ring_write(REG_CYCLE, 64'd0);
         check_cycle_read();
-        ring_access(1'b0, OP_READ, 16'h000B, '0, ring_status, data);
+        ring_access(1'b0, OP_READ, 16'h000C, '0, ring_status, data);
         if (ring_status != RING_BAD_ADDRESS || data != 64'd0)
-            fail($sformatf("read of 000B: status %0d data %h", ring_status, data));
+            fail($sformatf("read of 000C: status %0d data %h", ring_status, data));
         ring_access(1'b0, OP_WRITE, 16'h0020, 64'd5, ring_status, data);
         if (ring_status != RING_BAD_ADDRESS)
             fail($sformatf("write of 0020: status %0d", ring_status));
@@ -3021,6 +3032,7 @@
     // Restores with the given CTRL write, from HALTED or RESTORED, the saved
     // flits added again when a restore has already delivered them
     task automatic restore_saved(logic [63:0] command, bit again);
+        mask_taken = registers.restore_mask;
         for (int lane = 0; lane < LANES; lane++) begin
             rx_lanes[lane].retire_optional(TAG_EDGE);
             if (again)
@@ -3032,9 +3044,11 @@
             restore_first[lane] = -1;
             restore_last[lane] = -1;
             restore_count[lane] = 0;
-            rx_mode[lane] = MODE_RESTORE;
+            rx_mode[lane] = mask_taken[lane] ? MODE_HALTED : MODE_RESTORE;
         end
+        replay.mask = mask_taken;
         replay.build(halt_stamp_model);
+        set_masked_aside();
         group_check = 1;
         groups_checked = 0;
         seq_model = STATE_RESTORE;
@@ -3605,6 +3619,7 @@
         for (int lane = 0; lane < LANES; lane++)
             foreach (rx_lanes[lane].pending[i])
                 plan.stamps[lane].push_back(rx_lanes[lane].pending[i].flit[79:64]);
+        plan.mask = registers.restore_mask;
         plan.build(halt_stamp_model);
         for (int i = 1; i < plan.groups.size(); i++)
             if (plan.groups[i].stamp != plan.groups[i - 1].stamp + 16'd1)
@@ -3615,11 +3630,15 @@
     // Restores the saved flits with the replay groups checked. With one run
     // of stamps every lane re-injects one flit per cycle, and the restore
     // takes its groups plus the prefetch start, as 256 groups take 261 cycles.
+    // A masked lane re-injects nothing.
     task automatic restore_consecutive();
         logic [63:0] counts;
         logic [63:0] restore_time;
+        logic [3:0]  mask;
         int          restore_sent;
         int          groups;
+        int          expected;
+        mask = registers.restore_mask;
         ring_read(REG_CAPTURE_COUNT, counts);
         groups = consecutive_groups();
         if (groups < 0)
@@ -3634,9 +3653,10 @@
             fail($sformatf("restore of %0d groups took %0d cycles, more than %0d", groups, restore_time[15:0],
                            groups + 5));
         for (int lane = 0; lane < LANES; lane++) begin
-            if (restore_count[lane] != int'(counts[16 * lane +: 9]))
-                fail($sformatf("lane %0d: %0d flits restored, CAPTURE_COUNT %0d", lane, restore_count[lane],
-                               counts[16 * lane +: 9]));
+            expected = mask[lane] ? 0 : int'(counts[16 * lane +: 9]);
+            if (restore_count[lane] != expected)
+                fail($sformatf("lane %0d: %0d flits restored, CAPTURE_COUNT %0d, RESTORE_MASK %b", lane,
+                               restore_count[lane], counts[16 * lane +: 9], mask));
             if (restore_count[lane] > 0 && restore_last[lane] - restore_first[lane] + 1 != restore_count[lane])
                 fail($sformatf("lane %0d: %0d flits restored over %0d cycles", lane, restore_count[lane],
                                restore_last[lane] - restore_first[lane] + 1));
@@ -4107,6 +4127,550 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Restore mask
+    // ------------------------------------------------------------------------
+
+    rx_entry_t mask_snapshot[LANES][$];
+
+    // Lanes of the running set send at full rate through the halt. Each lane
+    // then sends until it holds its total, a quiet lane from its delay in
+    // cycles after the halt. The saved flits are kept for later restores.
+    task automatic mask_halt(logic [3:0] running, int total[LANES], int delay[LANES]);
+        int longest;
+        case_start(16);
+        ring_write(REG_DRAIN_TIME, 64'd200);
+        set_traffic(100, 12, 0);
+        for (int lane = 0; lane < LANES; lane++)
+            if (!running[lane])
+                phy_percent[lane] = 0;
+        arm_halt(count_now() + 1000);
+        wait_halt(2000);
+
+        longest = 0;
+        for (int lane = 0; lane < LANES; lane++)
+            if (delay[lane] > longest)
+                longest = delay[lane];
+        for (int step = 0; step <= longest; step++) begin
+            for (int lane = 0; lane < LANES; lane++)
+                if (delay[lane] == step) begin
+                    phy_budget[lane] = total[lane] - rx_lanes[lane].pending.size();
+                    if (phy_budget[lane] < 0)
+                        phy_budget[lane] = 0;
+                    phy_percent[lane] = phy_budget[lane] > 0 ? 100 : 0;
+                end
+            @(negedge clk_core);
+        end
+        wait_budgets(600);
+        wait_state(STATE_HALTED, 8);
+        seq_model = STATE_HALTED;
+        check_capture(4'b0000);
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (rx_lanes[lane].pending.size() != total[lane])
+                fail($sformatf("bench: lane %0d saved %0d flits, planned %0d", lane, rx_lanes[lane].pending.size(),
+                               total[lane]));
+            mask_snapshot[lane] = rx_lanes[lane].pending;
+        end
+    endtask
+
+    // Puts the whole snapshot back in the model, for a restore that
+    // delivers it again
+    function automatic void mask_resave();
+        for (int lane = 0; lane < LANES; lane++)
+            rx_lanes[lane].pending = mask_snapshot[lane];
+    endfunction
+
+    // After a restore: CAPTURE_COUNT as saved, RESTORED, nothing lost or
+    // dropped, and parity errors on the given lanes alone
+    task automatic mask_restored(logic [63:0] counts, logic [3:0] parity_lanes);
+        logic [63:0] status;
+        ring_expect(REG_CAPTURE_COUNT, counts);
+        read_status(status);
+        if (status[2:0] != 3'(STATE_RESTORED) || status[11:8] != parity_lanes)
+            fail($sformatf("after a restore with RESTORE_MASK %b: STATUS %h, expected RESTORED and parity_error %b",
+                           mask_taken, status, parity_lanes));
+        for (int lane = 0; lane < LANES; lane++)
+            check_counts(lane, 0, 0, -1, -1, parity_lanes[lane] ? -1 : 0);
+    endtask
+
+    function automatic int first_distance(int lane);
+        return distance(mask_snapshot[lane][0].flit[79:64], halt_stamp_model);
+    endfunction
+
+    function automatic int last_distance(int lane);
+        return distance(mask_snapshot[lane][mask_snapshot[lane].size() - 1].flit[79:64], halt_stamp_model);
+    endfunction
+
+    // Lane 0 runs through the halt and holds the oldest first stamp, and
+    // the others start 30 cycles into capture. With lane 0 masked the replay
+    // starts at the others' first stamp, so RESTORE_TIME is their groups
+    // plus the prefetch start.
+    task automatic case_mask_oldest();
+        logic [63:0] counts;
+        mask_halt(4'b0001, '{80, 40, 40, 40}, '{0, 30, 30, 30});
+        for (int lane = 1; lane < LANES; lane++)
+            if (first_distance(0) + 20 > first_distance(lane))
+                fail($sformatf("bench: lane 0 first stamp %0d, lane %0d %0d, planned 20 or more older",
+                               first_distance(0), lane, first_distance(lane)));
+        ring_read(REG_CAPTURE_COUNT, counts);
+        ring_write(REG_RESTORE_MASK, 64'h1);
+        restore_consecutive();
+        mask_restored(counts, 4'b0000);
+        release_halt();
+        ring_write(REG_RESTORE_MASK, 64'h0);
+    endtask
+
+    // Lane 0 starts 40 cycles into capture, after the others have sent
+    // their last flit, so every flit of the masked lane is younger
+    task automatic case_mask_younger();
+        logic [63:0] counts;
+        mask_halt(4'b1110, '{40, 40, 40, 40}, '{40, 0, 0, 0});
+        for (int lane = 1; lane < LANES; lane++)
+            if (first_distance(0) <= last_distance(lane) + 5)
+                fail($sformatf("bench: lane 0 first stamp %0d, lane %0d last %0d, planned younger",
+                               first_distance(0), lane, last_distance(lane)));
+        ring_read(REG_CAPTURE_COUNT, counts);
+        ring_write(REG_RESTORE_MASK, 64'h1);
+        restore_consecutive();
+        mask_restored(counts, 4'b0000);
+        release_halt();
+        ring_write(REG_RESTORE_MASK, 64'h0);
+    endtask
+
+    // Every lane masked from HALTED, then none, then every lane from
+    // RESTORED: the masked restores end with nothing re-injected and
+    // RESTORE_TIME zero
+    task automatic case_mask_all();
+        logic [63:0] counts;
+        logic [63:0] restore_time;
+        mask_halt(4'b1111, '{60, 60, 60, 60}, '{0, 0, 0, 0});
+        ring_read(REG_CAPTURE_COUNT, counts);
+        ring_write(REG_RESTORE_MASK, 64'hF);
+        restore_consecutive();
+        ring_expect(REG_RESTORE_TIME, 64'd0);
+        mask_restored(counts, 4'b0000);
+
+        ring_write(REG_RESTORE_MASK, 64'h0);
+        mask_resave();
+        restore_consecutive();
+        ring_read(REG_RESTORE_TIME, restore_time);
+        if (restore_time == 64'd0)
+            fail("RESTORE_TIME zero after a full restore");
+        mask_restored(counts, 4'b0000);
+
+        ring_write(REG_RESTORE_MASK, 64'hF);
+        mask_resave();
+        restore_consecutive();
+        ring_expect(REG_RESTORE_TIME, 64'd0);
+        mask_restored(counts, 4'b0000);
+        release_halt();
+        ring_write(REG_RESTORE_MASK, 64'h0);
+    endtask
+
+    // Lane 2 saves nothing, and its word 0 is given the stamp of lane 0's
+    // first flit, so a read of it would show in the first replay group.
+    // Masked, the empty lane restores as an unmasked empty lane does. With
+    // every other lane masked, the restore has no flits.
+    task automatic case_mask_empty();
+        int          ring_status;
+        logic [63:0] data;
+        logic [63:0] counts;
+        flit_t       flit;
+        mask_halt(4'b1011, '{50, 50, 0, 50}, '{0, 0, 0, 0});
+        ring_read(REG_CAPTURE_COUNT, counts);
+        flit = {mask_snapshot[0][0].flit[79:64], 64'hE2E2_0000_5A5A_0002};
+        bank_access(2, 1'b0, 0, OP_WRITE, flit[63:0], ring_status, data);
+        bank_access(2, 1'b1, 0, OP_WRITE, 64'(stamp_word(flit)), ring_status, data);
+        check_bank_word(2, 0, flit);
+
+        ring_write(REG_RESTORE_MASK, 64'h4);
+        restore_consecutive();
+        mask_restored(counts, 4'b0000);
+
+        ring_write(REG_RESTORE_MASK, 64'hB);
+        mask_resave();
+        restore_consecutive();
+        ring_expect(REG_RESTORE_TIME, 64'd0);
+        mask_restored(counts, 4'b0000);
+        release_halt();
+        ring_write(REG_RESTORE_MASK, 64'h0);
+    endtask
+
+    // Lane 3's fabric holds the restore while RESTORE_MASK moves from lane 0
+    // to lane 1. The restore under way leaves out lane 0 and restores lane 1
+    // in full, and the next restore leaves out lane 1 alone.
+    task automatic case_mask_write_restore();
+        logic [63:0] counts;
+        mask_halt(4'b1111, '{150, 150, 150, 150}, '{0, 0, 0, 0});
+        ring_read(REG_CAPTURE_COUNT, counts);
+        ring_write(REG_RESTORE_MASK, 64'h1);
+        rx_hold_low[3] = 1;
+        start_restore(0);
+        wait_edges(40);
+        ring_write(REG_RESTORE_MASK, 64'h2);
+        expect_state(STATE_RESTORE, "after the RESTORE_MASK write in restore");
+        ring_expect(REG_RESTORE_MASK, 64'h2);
+        note($sformatf("RESTORE_MASK written with %0d %0d %0d %0d flits restored on lanes 0 to 3", restore_count[0],
+                       restore_count[1], restore_count[2], restore_count[3]));
+        if (restore_count[1] >= 100)
+            fail($sformatf("bench: lane 1 restored %0d flits before the RESTORE_MASK write", restore_count[1]));
+        rx_hold_low[3] = 0;
+        finish_restore(2000);
+        for (int lane = 0; lane < LANES; lane++)
+            if (restore_count[lane] != (lane == 0 ? 0 : int'(counts[16 * lane +: 9])))
+                fail($sformatf("lane %0d: %0d flits restored with RESTORE_MASK 0001 at the start", lane,
+                               restore_count[lane]));
+        mask_restored(counts, 4'b0000);
+
+        mask_resave();
+        restore_consecutive();
+        mask_restored(counts, 4'b0000);
+        release_halt();
+        ring_write(REG_RESTORE_MASK, 64'h0);
+    endtask
+
+    // A core reset alone in a restore with lane 2 masked and lane 0's
+    // fabric stalled. The restore ends, the ring is refused during the reset,
+    // and a ring read from the first ring cycle after it finds RESTORE_MASK
+    // zero. A new snapshot then restores every lane, and a word beyond it
+    // still holds the first snapshot.
+    task automatic case_mask_core_reset();
+        int          ring_status;
+        logic [63:0] data;
+        rx_entry_t   first[LANES][$];
+        mask_halt(4'b1111, '{100, 100, 100, 100}, '{0, 0, 0, 0});
+        first = mask_snapshot;
+        ring_write(REG_RESTORE_MASK, 64'h4);
+        rx_hold_low[0] = 1;
+        start_restore(0);
+        wait_edges(20);
+
+        #(0.3 * period_ns);
+        rst_core_n = 1'b0;
+        for (int lane = 0; lane < LANES; lane++)
+            rx_lanes[lane].make_optional(TAG_CORE);
+        note($sformatf("core reset asserted in a restore with %0d %0d %0d %0d flits restored on lanes 0 to 3",
+                       restore_count[0], restore_count[1], restore_count[2], restore_count[3]));
+        wait_edges(8);
+        for (int lane = 0; lane < LANES; lane++) begin
+            rx_lanes[lane].retire_optional(TAG_CORE);
+            tx_expected[lane].delete();
+            tx_holding[lane] = 0;
+            rx_mode[lane] = MODE_NORMAL;
+            rx_hold_low[lane] = 0;
+        end
+        registers.reset();
+        armed_model = 0;
+        halt_missed_model = 0;
+        seq_model = STATE_RUN;
+        ports_halted = 0;
+        halt_edge = -1;
+        group_check = 0;
+        run_setting = 0;
+        ring_access(1'b0, OP_READ, REG_RESTORE_MASK, '0, ring_status, data);
+        if (ring_status != RING_REFUSED_RESET || data != 64'd0)
+            fail($sformatf("RESTORE_MASK read in core reset: status %0d data %h", ring_status, data));
+
+        @(negedge clk_core);
+        #(0.25 * period_ns);
+        rst_core_n = 1'b1;
+        core_release_edge = edge_count + 1;
+        ring_access(1'b0, OP_READ, REG_RESTORE_MASK, '0, ring_status, data);
+        if (ring_status != RING_OK || data != 64'd0)
+            fail($sformatf("RESTORE_MASK read from the first ring cycle after the core reset: status %0d data %h",
+                           ring_status, data));
+        run_setting = 1;
+        wait_edges(20);
+        ring_expect(REG_STATUS, 64'd0);
+        ring_expect(REG_CAPTURE_COUNT, 64'd0);
+        ring_expect(REG_RESTORE_TIME, 64'd0);
+        for (int lane = 0; lane < LANES; lane++)
+            check_counts(lane, 0, 0, 0, 0, 0);
+
+        mask_halt(4'b1111, '{30, 30, 30, 30}, '{0, 0, 0, 0});
+        check_bank_word(2, 60, first[2][60].flit);
+        restore_consecutive();
+        mask_restored(64'h001E_001E_001E_001E, 4'b0000);
+        release_halt();
+    endtask
+
+    // Lane 3 masked: in RESTORED its words read as saved
+    task automatic case_mask_ring_banks();
+        logic [63:0] counts;
+        mask_halt(4'b1111, '{80, 80, 80, 80}, '{0, 0, 0, 0});
+        ring_read(REG_CAPTURE_COUNT, counts);
+        ring_write(REG_RESTORE_MASK, 64'h8);
+        restore_consecutive();
+        mask_restored(counts, 4'b0000);
+        check_bank_word(3, 0, mask_snapshot[3][0].flit);
+        check_bank_word(3, 41, mask_snapshot[3][41].flit);
+        check_bank_word(3, 79, mask_snapshot[3][79].flit);
+        check_bank_word(1, 41, mask_snapshot[1][41].flit);
+        release_halt();
+        ring_write(REG_RESTORE_MASK, 64'h0);
+    endtask
+
+    // Lanes 1 and 3 masked, then the same snapshot with no mask: every lane
+    // in full
+    task automatic case_mask_then_full();
+        logic [63:0] counts;
+        mask_halt(4'b1111, '{100, 100, 100, 100}, '{0, 0, 0, 0});
+        ring_read(REG_CAPTURE_COUNT, counts);
+        ring_write(REG_RESTORE_MASK, 64'hA);
+        restore_consecutive();
+        mask_restored(counts, 4'b0000);
+        ring_write(REG_RESTORE_MASK, 64'h0);
+        mask_resave();
+        restore_consecutive();
+        mask_restored(counts, 4'b0000);
+        release_halt();
+    endtask
+
+    // Word 60 of lanes 1 and 2 fails parity. With lane 1 masked only lane 2
+    // reports it, and the unmasked restore after reports both.
+    task automatic case_mask_parity();
+        int          ring_status;
+        logic [63:0] data;
+        logic [63:0] payload;
+        logic [63:0] counts;
+        mask_halt(4'b1111, '{120, 120, 120, 120}, '{0, 0, 0, 0});
+        ring_read(REG_CAPTURE_COUNT, counts);
+        for (int lane = 1; lane <= 2; lane++) begin
+            payload = mask_snapshot[lane][60].flit[63:0] ^ (64'h1 << (20 + 9 * lane));
+            bank_access(lane, 1'b0, 60, OP_WRITE, payload, ring_status, data);
+            if (ring_status != RING_OK)
+                fail($sformatf("lane %0d payload write in HALTED: status %0d", lane, ring_status));
+            mask_snapshot[lane][60].flit[63:0] = payload;
+            rx_lanes[lane].pending[60].flit[63:0] = payload;
+        end
+
+        ring_write(REG_RESTORE_MASK, 64'h2);
+        restore_consecutive();
+        mask_restored(counts, 4'b0100);
+        for (int lane = 0; lane < LANES; lane++)
+            check_counts(lane, 0, 0, -1, -1, lane == 2 ? 1 : 0);
+
+        ring_write(REG_RESTORE_MASK, 64'h0);
+        mask_resave();
+        restore_consecutive();
+        mask_restored(counts, 4'b0110);
+        for (int lane = 0; lane < LANES; lane++)
+            check_counts(lane, 0, 0, -1, -1, lane == 2 ? 2 : (lane == 1 ? 1 : 0));
+        release_halt();
+    endtask
+
+    // Lane 1 masked, restore and release. RESTORE_MASK keeps its value,
+    // traffic runs on every lane, and the next halt saves every lane in full.
+    task automatic case_mask_halt_again();
+        logic [63:0] counts;
+        mask_halt(4'b1111, '{40, 40, 40, 40}, '{0, 0, 0, 0});
+        ring_read(REG_CAPTURE_COUNT, counts);
+        ring_write(REG_RESTORE_MASK, 64'h2);
+        restore_consecutive();
+        mask_restored(counts, 4'b0000);
+        release_halt();
+        ring_expect(REG_RESTORE_MASK, 64'h2);
+
+        set_traffic(100, 12, 50);
+        wait_edges(200);
+        stop_traffic();
+        drain(400);
+        for (int lane = 0; lane < LANES; lane++)
+            check_counts(lane, 0, 0, -1, -1, 0);
+
+        mask_halt(4'b1111, '{60, 60, 60, 60}, '{0, 0, 0, 0});
+        ring_read(REG_CAPTURE_COUNT, counts);
+        ring_write(REG_RESTORE_MASK, 64'h0);
+        restore_consecutive();
+        mask_restored(counts, 4'b0000);
+        release_halt();
+    endtask
+
+    // RESTORE_MASK holds bits [3:0], and its upper bits read zero
+    task automatic case_mask_register();
+        ring_expect_stable(REG_RESTORE_MASK);
+        ring_write(REG_RESTORE_MASK, '1);
+        ring_expect(REG_RESTORE_MASK, 64'hF);
+        ring_write(REG_RESTORE_MASK, 64'hFFFF_FFFF_FFFF_FFF0);
+        ring_expect(REG_RESTORE_MASK, 64'h0);
+        ring_write(REG_RESTORE_MASK, 64'h8000_0000_0000_0105);
+        ring_expect(REG_RESTORE_MASK, 64'h5);
+        ring_write(REG_RESTORE_MASK, 64'hA);
+        ring_expect(REG_RESTORE_MASK, 64'hA);
+        ring_expect_stable(REG_DRAIN_TIME);
+        ring_write(REG_RESTORE_MASK, 64'h0);
+        ring_expect(REG_RESTORE_MASK, 64'h0);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // End of a masked restore, and drops on the masked lane
+    // ------------------------------------------------------------------------
+
+    int mask_dropped[LANES];
+
+    // Writes CTRL.release from the next ring clock edge and reads the answer
+    // at the ports, where the lanes leave halt at E_R+3. E_R is found at
+    // fab_tx_ready while the offset from that ring edge is not yet known,
+    // and planned from the offset after. With a gap given, the last restored
+    // flit of every lane is held at the fabric and taken at E_R-gap.
+    task automatic mask_release(int gap, output bit acted, output int release_edge);
+        int         start_edge;
+        logic [3:0] ready_before;
+        logic [3:0] ready;
+        release_pending = 1;
+        @(negedge ring_clk);
+        start_edge = edge_count;
+        release_edge = release_offset < 0 ? -1 : start_edge + release_offset;
+        if (gap > 0 && release_edge < 0)
+            fail("bench: release planned before its offset is known");
+        fork
+            ring_write(REG_CTRL, CTRL_RELEASE);
+            begin
+                ready_before = '0;
+                if (release_edge < 0) begin
+                    for (int i = 0; i < 1000 && fab_tx_ready[0] !== 1'b1; i++) begin
+                        for (int lane = 0; lane < LANES; lane++)
+                            ready_before[lane] = fab_tx_ready[lane] === 1'b1;
+                        @(negedge clk_core);
+                    end
+                    release_edge = edge_count - 3;
+                    release_offset = release_edge - start_edge;
+                    note($sformatf("release: E_R %0d, %0d edges after the ring clock edge that started the write",
+                                   release_edge, release_offset));
+                end else begin
+                    if (gap > 0) begin
+                        while (edge_count < release_edge - gap - 2)
+                            @(negedge clk_core);
+                        #(0.1 * period_ns);
+                        for (int lane = 0; lane < LANES; lane++) begin
+                            rx_hold_left[lane] = -1;
+                            rx_hold_low[lane] = 0;
+                        end
+                        while (edge_count < release_edge - gap)
+                            @(negedge clk_core);
+                        #(0.1 * period_ns);
+                        for (int lane = 0; lane < LANES; lane++)
+                            if (rx_lanes[lane].required_count() != 0)
+                                fail($sformatf("bench: lane %0d holds %0d restored flits after edge %0d", lane,
+                                               rx_lanes[lane].required_count(), release_edge - gap));
+                        if (replay.groups.size() != 0)
+                            fail($sformatf("restore: %0d replay groups never appeared", replay.groups.size()));
+                        group_check = 0;
+                    end
+                    while (edge_count < release_edge + 2)
+                        @(negedge clk_core);
+                    for (int lane = 0; lane < LANES; lane++)
+                        ready_before[lane] = fab_tx_ready[lane] === 1'b1;
+                    @(negedge clk_core);
+                end
+                for (int lane = 0; lane < LANES; lane++)
+                    ready[lane] = fab_tx_ready[lane] === 1'b1;
+            end
+        join
+        if (!counter.view_advanced(release_edge + 3))
+            fail($sformatf("bench: view paused at E_R+3 (E_R %0d)", release_edge));
+        if (ready_before != 4'b0000)
+            fail($sformatf("release: fab_tx_ready %b at E_R+2 (E_R %0d)", ready_before, release_edge));
+        if (ready != 4'b0000 && ready != 4'b1111)
+            fail($sformatf("release: fab_tx_ready %b at E_R+3 (E_R %0d)", ready, release_edge));
+        acted = ready == 4'b1111;
+        for (int lane = 0; lane < LANES; lane++) begin
+            rx_exact[lane] = 1;
+            rx_mode[lane] = acted ? MODE_NORMAL : MODE_HALTED;
+        end
+        if (acted) begin
+            ports_halted = 0;
+            halt_edge = -1;
+            seq_model = STATE_RUN;
+        end else begin
+            seq_model = STATE_RESTORED;
+        end
+        release_pending = 0;
+    endtask
+
+    // Lane 2 masked. PHY flits reach every lane while the restore is held
+    // open at the fabric, and each lane drops and counts them, the masked
+    // lane as the others, with none on its fab_rx port. The last restored flit of every lane is then
+    // taken at edge T and a release planned at T+gap, the gap growing from
+    // 3. A release that finds RESTORE is ignored and the restore is run
+    // again from RESTORED, so the first gap that acts places RESTORED at
+    // T+gap-1, which must be T+3.
+    task automatic case_mask_restore_end();
+        logic [63:0] counts;
+        bit          acted;
+        int          release_edge;
+        int          first_gap;
+        int          sent[LANES];
+        if (release_offset < 0) begin
+            mask_halt(4'b1111, '{20, 20, 20, 20}, '{0, 0, 0, 0});
+            ring_read(REG_CAPTURE_COUNT, counts);
+            ring_write(REG_RESTORE_MASK, 64'h4);
+            restore_consecutive();
+            mask_restored(counts, 4'b0000);
+            mask_release(0, acted, release_edge);
+            if (!acted)
+                fail("release from RESTORED not seen at the ports");
+        end
+
+        mask_halt(4'b1111, '{60, 60, 60, 60}, '{0, 0, 0, 0});
+        ring_read(REG_CAPTURE_COUNT, counts);
+        ring_write(REG_RESTORE_MASK, 64'h4);
+        for (int lane = 0; lane < LANES; lane++)
+            mask_dropped[lane] = 0;
+        first_gap = 3;
+        acted = 0;
+        for (int gap = first_gap; gap <= 8 && !acted; gap++) begin
+            if (gap > first_gap)
+                mask_resave();
+            for (int lane = 0; lane < LANES; lane++) begin
+                rx_exact[lane] = 0;
+                rx_hold_left[lane] = 1;
+            end
+            start_restore(1);
+            for (int i = 0; i < 2000 && !last_restored_held(); i++)
+                @(negedge clk_core);
+
+            // PHY flits into the restore held open
+            for (int lane = 0; lane < LANES; lane++) begin
+                sent[lane] = phy_ignored[lane];
+                phy_discard[lane] = 1;
+                phy_percent[lane] = 50 + 10 * lane;
+            end
+            wait_edges(120);
+            for (int lane = 0; lane < LANES; lane++)
+                phy_percent[lane] = 0;
+            wait_edges(40);
+            for (int lane = 0; lane < LANES; lane++) begin
+                sent[lane] = phy_ignored[lane] - sent[lane];
+                mask_dropped[lane] += sent[lane];
+                phy_discard[lane] = 0;
+                if (sent[lane] < 40)
+                    fail($sformatf("bench: lane %0d sent %0d flits into the restore", lane, sent[lane]));
+                check_counts(lane, 0, mask_dropped[lane], -1, -1, 0);
+            end
+            expect_state(STATE_RESTORE, "with the last restored flits held at the fabric");
+            note($sformatf("restore with RESTORE_MASK 0100: %0d %0d %0d %0d PHY flits dropped on lanes 0 to 3",
+                           sent[0], sent[1], sent[2], sent[3]));
+
+            mask_release(gap, acted, release_edge);
+            if (acted)
+                note($sformatf("release at E_R %0d, %0d edges after the last restored flit, acted", release_edge, gap));
+            else
+                note($sformatf("release at E_R %0d, %0d edges after the last restored flit, ignored", release_edge, gap));
+            if (acted && gap == first_gap)
+                fail($sformatf("restore with RESTORE_MASK 0100: RESTORED at T+%0d or earlier (T the edge at which the fabric took the last restored flit), expected T+3",
+                               gap - 1));
+            else if (acted && gap != 4)
+                fail($sformatf("restore with RESTORE_MASK 0100: RESTORED at T+%0d (T the edge at which the fabric took the last restored flit), expected T+3",
+                               gap - 1));
+        end
+        if (!acted)
+            fail("restore with RESTORE_MASK 0100: RESTORED at T+8 or later, expected T+3");
+        ring_write(REG_RESTORE_MASK, 64'h0);
+        for (int lane = 0; lane < LANES; lane++)
+            check_counts(lane, 0, mask_dropped[lane], -1, -1, 0);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Case list
     // ------------------------------------------------------------------------
 
@@ -4118,7 +4682,11 @@
                name == "restore_release" || name == "release_core_reset" || name == "release_halt_again" ||
                name == "restore_uneven" || name == "restore_parity" || name == "ring_banks" ||
                name == "ring_refused" || name == "overflow_restore" || name == "restore_single" ||
-               name == "restore_behind";
+               name == "restore_behind" || name == "mask_oldest" || name == "mask_younger" ||
+               name == "mask_all" || name == "mask_empty" || name == "mask_write_restore" ||
+               name == "mask_core_reset" || name == "mask_ring_banks" || name == "mask_then_full" ||
+               name == "mask_parity" || name == "mask_halt_again" || name == "mask_register" ||
+               name == "mask_restore_end";
     endfunction
 
     task automatic run_case(string name);
@@ -4146,6 +4714,18 @@
             "overflow_restore":   case_overflow_restore();
             "restore_single":     case_restore_single();
             "restore_behind":     case_restore_behind();
+            "mask_oldest":        case_mask_oldest();
+            "mask_younger":       case_mask_younger();
+            "mask_all":           case_mask_all();
+            "mask_empty":         case_mask_empty();
+            "mask_write_restore": case_mask_write_restore();
+            "mask_core_reset":    case_mask_core_reset();
+            "mask_ring_banks":    case_mask_ring_banks();
+            "mask_then_full":     case_mask_then_full();
+            "mask_parity":        case_mask_parity();
+            "mask_halt_again":    case_mask_halt_again();
+            "mask_register":      case_mask_register();
+            "mask_restore_end":   case_mask_restore_end();
             default:              fail($sformatf("unknown case %s", name));
         endcase
     endtask
--- a/tb/snap_checks.sv
+++ b/tb/snap_checks.sv
@@ -279,6 +279,87 @@
 
 endmodule
 
+// ============================================================================
+// Restore mask
+// ============================================================================
+
+module snap_restore_mask_checks (
+    input logic       clk,
+    input logic       rst,
+    input logic       replay_start,
+    input logic       replay_mode,
+    input logic [3:0] restore_mask,
+    input logic [3:0] reinject_valid
+);
+
+    logic [3:0] mask_taken = '0;
+
+    // The mask is taken where the restore starts and holds for the whole
+    // restore, whatever is written to the register meanwhile
+    always @(posedge clk) begin
+        if (!rst && replay_mode)
+            assert ((reinject_valid & mask_taken) == 4'd0)
+                else $error("%m: lanes %b masked at restore start, re-inject valid %b", mask_taken, reinject_valid);
+        if (rst)
+            mask_taken <= '0;
+        else if (replay_start)
+            mask_taken <= restore_mask;
+    end
+
+endmodule
+
+// ============================================================================
+// Restore end with nothing to replay
+// ============================================================================
+
+module snap_restore_end_checks (
+    input logic            clk,
+    input logic            rst,
+    input logic            replay_start,
+    input logic [2:0]      state,
+    input logic [3:0]      restore_mask,
+    input logic [3:0][8:0] capture_count
+);
+
+    localparam logic [2:0] RESTORE  = 3'd4;
+    localparam logic [2:0] RESTORED = 3'd5;
+
+    bit         watching = 0;
+    int         edges = 0;
+    logic [3:0] mask_taken = '0;
+
+    // A restore in which no lane that is not masked saved a flit enters
+    // RESTORED two edges after it enters RESTORE. The ports cannot show that
+    // edge, because only a ring access tells the two states apart and the
+    // first one after the CTRL write is served some 300 edges later. A miss
+    // is counted as an error of the testbench, so that the run fails with it.
+    always @(posedge clk) begin
+        if (rst) begin
+            watching <= 1'b0;
+        end else if (replay_start) begin
+            watching <= 1'b1;
+            edges <= 1;
+            mask_taken <= restore_mask;
+            for (int lane = 0; lane < 4; lane++)
+                if (!restore_mask[lane] && capture_count[lane] != 9'd0)
+                    watching <= 1'b0;
+        end else if (watching) begin
+            edges <= edges + 1;
+            if (state == RESTORED) begin
+                watching <= 1'b0;
+                if (edges - 1 != 2)
+                    snap_tb.fail($sformatf("%m: restore with RESTORE_MASK %b and no flits to replay entered RESTORED %0d edges after RESTORE, expected 2",
+                                           mask_taken, edges - 1));
+            end else if (state != RESTORE || edges == 100) begin
+                watching <= 1'b0;
+                snap_tb.fail($sformatf("%m: restore with RESTORE_MASK %b and no flits to replay in state %0d %0d edges after RESTORE",
+                                       mask_taken, state, edges - 1));
+            end
+        end
+    end
+
+endmodule
+
 bind lane_rx_fifo snap_rx_fifo_checks u_checks (
     .clk         (clk),
     .rst         (rst),
@@ -364,3 +445,21 @@
     .ring_write_q   (ring_write_q),
     .ring_read_data (ring_read_data)
 );
+
+bind snap_replay snap_restore_mask_checks u_mask_checks (
+    .clk            (clk),
+    .rst            (rst),
+    .replay_start   (replay_start),
+    .replay_mode    (replay_mode),
+    .restore_mask   (restore_mask),
+    .reinject_valid (reinject_valid)
+);
+
+bind snap_top snap_restore_end_checks u_restore_end_checks (
+    .clk           (clk_core),
+    .rst           (core_rst_q2),
+    .replay_start  (replay_start),
+    .state         (u_seq.state),
+    .restore_mask  (restore_mask),
+    .capture_count (capture_count)
+);
