--- a/tb/snap_ref_pkg.sv
+++ b/tb/snap_ref_pkg.sv
@@ -58,6 +58,8 @@
     localparam logic [63:0] CTRL_RELEASE = 64'h08;
     localparam logic [63:0] CTRL_CLEAR   = 64'h10;
 
+    localparam logic [63:0] HALT_REPEAT  = 64'h0001_0000_0000_0000;
+
     typedef logic [79:0] flit_t;
 
     // ========================================================================
@@ -412,6 +414,7 @@
 
     class register_model;
         logic [47:0] halt_cycle;
+        bit          halt_repeat;
         logic [47:0] preload;
         logic [15:0] latency;
         logic [15:0] drain_time;
@@ -423,6 +426,7 @@
 
         function void reset();
             halt_cycle = '0;
+            halt_repeat = 0;
             preload = '0;
             latency = '0;
             drain_time = '0;
@@ -436,7 +440,10 @@
 
         function void write(logic [15:0] address, logic [63:0] data);
             case (address)
-                REG_HALT_CYCLE:   halt_cycle = data[47:0];
+                REG_HALT_CYCLE: begin
+                    halt_cycle = data[47:0];
+                    halt_repeat = data[48];
+                end
                 REG_PRELOAD:      preload = data[47:0];
                 REG_LATENCY:      latency = data[15:0];
                 REG_DRAIN_TIME:   drain_time = data[15:0];
@@ -451,7 +458,7 @@
             case (address)
                 REG_ID:           value = ID_VALUE;
                 REG_CTRL:         value = '0;
-                REG_HALT_CYCLE:   value = 64'(halt_cycle);
+                REG_HALT_CYCLE:   value = {15'd0, halt_repeat, halt_cycle};
                 REG_PRELOAD:      value = 64'(preload);
                 REG_LATENCY:      value = 64'(latency);
                 REG_DRAIN_TIME:   value = 64'(drain_time);
--- a/tb/snap_tb.sv
+++ b/tb/snap_tb.sv
@@ -168,6 +168,7 @@
     logic [3:0]    halt_late_shown = '0;
     bit            ports_halted = 0;
     bit            release_pending = 0;
+    bit            halt_watch = 0;
 
     // sync inputs
     bit            run_setting = 0;
@@ -479,9 +480,11 @@
         end
         counter.push(value, advance);
 
-        // halt compare, armed cycle against the value the counter takes
-        if (armed_model && !reset_at_edge[e] && value == 64'(registers.halt_cycle)) begin
-            armed_model = 0;
+        // halt compare, armed cycle against the value the counter takes. A
+        // match keeps the arm with REPEAT set, in RUN and outside it.
+        if (armed_model && !halt_watch && !reset_at_edge[e] && value == 64'(registers.halt_cycle)) begin
+            if (!registers.halt_repeat)
+                armed_model = 0;
             if (seq_model == STATE_RUN) begin
                 seq_model = STATE_HALT;
                 halt_edge = e;
@@ -4671,6 +4674,804 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Repeated halt
+    // ------------------------------------------------------------------------
+
+    rx_entry_t repeat_saved[LANES][$];
+
+    // Counter after the last edge that the model has taken, also in the
+    // time step of a core clock edge
+    function automatic longint unsigned count_seen();
+        return counter.at(counter.last_edge());
+    endfunction
+
+    // Quiet lanes at latency 16 and a capture time that covers the flits
+    // still in the receive FIFOs at halt
+    task automatic repeat_start();
+        case_start(16);
+        ring_write(REG_DRAIN_TIME, 64'd40);
+    endtask
+
+    // STATUS against the model's state, arm and halt_missed
+    task automatic repeat_status(string where);
+        logic [63:0] status;
+        read_status(status);
+        if (int'(status[2:0]) != seq_model || status[3] != armed_model || status[16] != halt_missed_model)
+            fail($sformatf("%s: STATUS %h, expected state %0d, armed %b and halt_missed %b", where, status,
+                           seq_model, armed_model, halt_missed_model));
+    endtask
+
+    task automatic repeat_arm(longint unsigned halt_cycle);
+        ring_write(REG_HALT_CYCLE, HALT_REPEAT | 64'(halt_cycle));
+        ring_write(REG_CTRL, CTRL_ARM);
+        armed_model = 1;
+    endtask
+
+    // The counter runs from where it stands to H with every lane at full
+    // rate, and the emulation stops there, so the counter holds H through
+    // capture and restore. Transmit traffic ends 40 cycles ahead, because a
+    // fabric flit taken near the halt would wait for the view in the
+    // transmit pipeline and hold capture open. Every lane must show that it
+    // acts at E_H+3 and not before.
+    task automatic repeat_halt(longint unsigned halt_cycle);
+        pause_at_count = longint'(halt_cycle) - 1;
+        pause_length = 1 << 30;
+        pause_left = 0;
+        wait_edges(8);
+        set_traffic(100, 12, 100);
+        halt_strict = 1;
+        for (int i = 0; i < 8000 && count_seen() + 40 < halt_cycle; i++)
+            @(negedge clk_core);
+        for (int lane = 0; lane < LANES; lane++)
+            tx_percent[lane] = 0;
+        for (int i = 0; i < 100 && count_seen() + 6 < halt_cycle; i++)
+            @(negedge clk_core);
+        for (int lane = 0; lane < LANES; lane++)
+            phy_percent[lane] = 0;
+        wait_halt(100);
+        halt_strict = 0;
+        if (halt_early_shown != 4'b1111 || halt_late_shown != 4'b1111)
+            fail($sformatf("bench: halt at H %0d shown before E_H+3 on lanes %s and after it on lanes %s",
+                           halt_cycle, lane_list(halt_early_shown), lane_list(halt_late_shown)));
+        wait_state(STATE_HALTED, 8);
+        seq_model = STATE_HALTED;
+        check_capture(4'b0000);
+        for (int lane = 0; lane < LANES; lane++)
+            if (rx_lanes[lane].pending.size() == 0)
+                fail($sformatf("bench: lane %0d saved nothing at H %0d", lane, halt_cycle));
+        if (count_seen() != halt_cycle)
+            fail($sformatf("bench: counter at %0d in HALTED, planned to hold H %0d", count_seen(), halt_cycle));
+        repeat_status($sformatf("HALTED at H %0d with the counter holding H", halt_cycle));
+    endtask
+
+    // Restores the snapshot with the replay groups checked. A lane of the
+    // mask re-injects nothing, and every lane keeps its CAPTURE_COUNT.
+    task automatic repeat_restore();
+        logic [63:0] counts;
+        ring_read(REG_CAPTURE_COUNT, counts);
+        for (int lane = 0; lane < LANES; lane++)
+            repeat_saved[lane] = rx_lanes[lane].pending;
+        start_restore(1);
+        finish_restore(2000);
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (restore_count[lane] != (mask_taken[lane] ? 0 : int'(counts[16 * lane +: 9])))
+                fail($sformatf("lane %0d: %0d flits restored, CAPTURE_COUNT %0d, RESTORE_MASK %b", lane,
+                               restore_count[lane], counts[16 * lane +: 9], mask_taken));
+            check_counts(lane, 0, 0, -1, -1, 0);
+        end
+        ring_expect(REG_CAPTURE_COUNT, counts);
+        repeat_status("RESTORED");
+    endtask
+
+    // The load-back: the emulation stays stopped, the counter is loaded
+    // below H and the sticky status bits are cleared after the load
+    task automatic repeat_load(longint unsigned load_value);
+        pause_at_count = -1;
+        pause_left = 1 << 30;
+        wait_edges(4);
+        ring_write(REG_PRELOAD, 64'(load_value));
+        load_request = 1;
+        wait_edges(8);
+        if (count_seen() != load_value)
+            fail($sformatf("bench: counter at %0d after a load of %0d", count_seen(), load_value));
+        clear_counts();
+        repeat_status("after the load-back");
+    endtask
+
+    // The counter runs on past H under traffic, with no halt
+    task automatic repeat_run_past(longint unsigned halt_cycle);
+        pause_at_count = -1;
+        pause_left = 0;
+        wait_edges(8);
+        set_traffic(100, 12, 100);
+        for (int i = 0; i < 8000 && count_seen() < halt_cycle + 20; i++)
+            @(negedge clk_core);
+        stop_traffic();
+        drain(400);
+        if (halt_edge >= 0)
+            fail($sformatf("bench: a halt at edge %0d where the counter was to run past H %0d", halt_edge, halt_cycle));
+        repeat_status($sformatf("counter past H %0d", halt_cycle));
+    endtask
+
+    // The steps of the loop run in the process repeat_server, so that each
+    // is compiled once and not at every call, as ring accesses are
+    localparam int STEP_HALT    = 0;
+    localparam int STEP_RESTORE = 1;
+    localparam int STEP_LOAD    = 2;
+    localparam int STEP_RELEASE = 3;
+    localparam int STEP_PAST    = 4;
+    localparam int STEP_STATUS  = 5;
+
+    int              step_code;
+    longint unsigned step_value;
+    string           step_text;
+    event            step_request, step_reply;
+
+    task automatic repeat_step(int code, longint unsigned value = 0, string text = "");
+        step_code = code;
+        step_value = value;
+        step_text = text;
+        -> step_request;
+        @(step_reply);
+    endtask
+
+    initial begin : repeat_server
+        forever begin
+            @(step_request);
+            case (step_code)
+                STEP_HALT:    repeat_halt(step_value);
+                STEP_RESTORE: repeat_restore();
+                STEP_LOAD:    repeat_load(step_value);
+                STEP_RELEASE: release_halt();
+                STEP_PAST:    repeat_run_past(step_value);
+                default:      repeat_status(step_text);
+            endcase
+            -> step_reply;
+        end
+    end
+
+    // Two passes of the debug loop with REPEAT set. The second halt at H
+    // comes with no arm write and acts at E_H+3 in every lane, as the first
+    // did. A disarm after the second load-back ends the loop.
+    task automatic case_repeat_loop();
+        longint unsigned halt_cycle;
+        repeat_start();
+        halt_cycle = count_seen() + 1500;
+        repeat_arm(halt_cycle);
+        for (int pass = 0; pass < 2; pass++) begin
+            repeat_step(STEP_HALT, halt_cycle);
+            ring_expect_stable(REG_HALT_CYCLE);
+            repeat_step(STEP_RESTORE);
+            repeat_step(STEP_LOAD, halt_cycle - 600);
+            if (pass == 1) begin
+                ring_write(REG_CTRL, CTRL_DISARM);
+                armed_model = 0;
+                repeat_step(STEP_STATUS, 0, "CTRL.disarm after the load-back");
+            end
+            repeat_step(STEP_RELEASE);
+        end
+        repeat_step(STEP_PAST, halt_cycle);
+    endtask
+
+    // REPEAT cleared after the load-back leaves the arm set for one more
+    // halt, after which the arm is clear. REPEAT cleared while the counter
+    // holds H lets the next match, outside RUN, clear the arm.
+    task automatic case_repeat_cleared();
+        longint unsigned halt_cycle;
+        repeat_start();
+        halt_cycle = count_seen() + 1500;
+        repeat_arm(halt_cycle);
+        repeat_step(STEP_HALT, halt_cycle);
+        repeat_step(STEP_RESTORE);
+        repeat_step(STEP_LOAD, halt_cycle - 600);
+        ring_write(REG_HALT_CYCLE, 64'(halt_cycle));
+        repeat_step(STEP_STATUS, 0, "REPEAT cleared with the arm set");
+        repeat_step(STEP_RELEASE);
+        repeat_step(STEP_HALT, halt_cycle);
+        repeat_step(STEP_RESTORE);
+        repeat_step(STEP_LOAD, halt_cycle - 600);
+        repeat_step(STEP_RELEASE);
+        repeat_step(STEP_PAST, halt_cycle);
+
+        halt_cycle = count_seen() + 1500;
+        repeat_arm(halt_cycle);
+        repeat_step(STEP_HALT, halt_cycle);
+        ring_write(REG_HALT_CYCLE, 64'(halt_cycle));
+        repeat_step(STEP_STATUS, 0, "REPEAT cleared with the counter holding H");
+        repeat_step(STEP_RESTORE);
+        repeat_step(STEP_LOAD, halt_cycle - 600);
+        repeat_step(STEP_RELEASE);
+        repeat_step(STEP_PAST, halt_cycle);
+    endtask
+
+    // A match while the sequencer is not in RUN sets STATUS.halt_missed. It
+    // clears the arm with REPEAT clear, as in release 1.3, and keeps it with
+    // REPEAT set, in HALTED and in RESTORED. The kept arm halts the block
+    // once the counter, loaded back, reaches H in RUN.
+    task automatic case_repeat_missed();
+        longint unsigned halt_cycle;
+        repeat_start();
+        arm_halt(count_seen() + 1000);
+        wait_halt(2000);
+        wait_state(STATE_HALTED, 8);
+        seq_model = STATE_HALTED;
+        repeat_step(STEP_STATUS, 0, "one-shot halt with the counter running on");
+
+        arm_halt(count_seen() + 1000);
+        for (int i = 0; i < 2000 && armed_model; i++)
+            @(negedge clk_core);
+        wait_edges(4);
+        repeat_step(STEP_STATUS, 0, "match in HALTED with REPEAT clear");
+        clear_counts();
+
+        halt_cycle = count_seen() + 1000;
+        repeat_arm(halt_cycle);
+        for (int i = 0; i < 2000 && count_seen() < halt_cycle + 4; i++)
+            @(negedge clk_core);
+        repeat_step(STEP_STATUS, 0, "match in HALTED with REPEAT set");
+        clear_counts();
+        repeat_step(STEP_RESTORE);
+
+        halt_cycle = count_seen() + 1000;
+        ring_write(REG_HALT_CYCLE, HALT_REPEAT | 64'(halt_cycle));
+        for (int i = 0; i < 2000 && count_seen() < halt_cycle + 4; i++)
+            @(negedge clk_core);
+        repeat_step(STEP_STATUS, 0, "match in RESTORED with REPEAT set and the arm kept from HALTED");
+        repeat_step(STEP_LOAD, halt_cycle - 700);
+        repeat_step(STEP_RELEASE);
+        repeat_step(STEP_HALT, halt_cycle);
+        repeat_step(STEP_RESTORE);
+        ring_write(REG_CTRL, CTRL_DISARM);
+        armed_model = 0;
+        repeat_step(STEP_LOAD, halt_cycle - 700);
+        repeat_step(STEP_RELEASE);
+        repeat_step(STEP_PAST, halt_cycle);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Ring writes that meet a match
+    // ------------------------------------------------------------------------
+
+    // Each trial plans a ring write that starts at a ring clock edge 1000
+    // edges ahead, and the counter value reached k edges after that edge.
+    // The trial finds the halt at the ports, so the model's halt compare is
+    // turned off, and the counter runs at every edge.
+    task automatic plan_trial(int k, output int start_at, output longint unsigned value);
+        @(negedge ring_clk);
+        start_at = edge_count + 1000;
+        value = count_seen() + longint'(start_at + k - counter.last_edge());
+        halt_watch = 1;
+    endtask
+
+    task automatic wait_trial(int start_at);
+        do
+            @(negedge ring_clk);
+        while (edge_count < start_at);
+        if (edge_count != start_at)
+            fail($sformatf("bench: ring write started at edge %0d, planned %0d", edge_count, start_at));
+    endtask
+
+    // Edges from a ring clock edge to the edge whose counter value a CYCLE
+    // read started there returns
+    task automatic serve_offset(output int offset);
+        logic [63:0] data;
+        int          start_edge;
+        @(negedge ring_clk);
+        start_edge = edge_count;
+        ring_read(REG_CYCLE, data);
+        offset = -1;
+        for (int e = edge_count; e >= start_edge; e--)
+            if (counter.at(e) == data[47:0])
+                offset = e - start_edge;
+        if (offset < 0)
+            fail($sformatf("bench: CYCLE read %0d, not held between edges %0d and %0d", data[47:0], start_edge,
+                           edge_count));
+        note($sformatf("a register access is served about %0d edges after the ring clock edge that starts it",
+                       offset));
+    endtask
+
+    // Finds E_H at the ports near the planned edge. With the view advancing
+    // at every edge, fab_tx_ready falls in every lane at E_H+3 and is high
+    // in every lane before.
+    task automatic watch_halt(int planned, output int halted_at);
+        logic [3:0] ready;
+        halted_at = -1;
+        while (edge_count < planned - 2)
+            @(negedge clk_core);
+        while (halted_at < 0 && edge_count < planned + 8) begin
+            @(negedge clk_core);
+            for (int lane = 0; lane < LANES; lane++)
+                ready[lane] = fab_tx_ready[lane] === 1'b1;
+            if (!counter.view_advanced(edge_count))
+                fail($sformatf("bench: view paused at edge %0d in a trial", edge_count));
+            else if (ready == 4'b0000)
+                halted_at = edge_count - 3;
+            else if (ready != 4'b1111)
+                fail($sformatf("halt: fab_tx_ready %b at edge %0d, where every lane acts at one edge", ready,
+                               edge_count));
+        end
+    endtask
+
+    // Puts a halt found at the ports into the model and waits for HALTED
+    task automatic take_watched_halt(int halted_at);
+        longint unsigned value;
+        value = counter.at(halted_at);
+        halt_stamp_model = value[15:0];
+        halt_edge = halted_at;
+        ports_halted = 1;
+        for (int lane = 0; lane < LANES; lane++)
+            rx_mode[lane] = MODE_HALTED;
+        seq_model = STATE_HALT;
+        wait_state(STATE_HALTED, 8);
+        seq_model = STATE_HALTED;
+        ring_expect(REG_HALT_STAMP, 64'(halt_stamp_model));
+    endtask
+
+    // H_a, armed, is reached k edges after the ring clock edge that starts a
+    // write of H_a+1 with REPEAT flipped. From REPEAT set the outcome is 0
+    // for a halt at H_a with the arm kept, 1 for a halt at H_a whose arm the
+    // match at H_a+1, outside RUN, then clears, and 2 for a halt at H_a+1
+    // with the arm cleared. From REPEAT clear it is 0 for a halt at H_a with
+    // the arm cleared and 2 for a halt at H_a+1 with the arm kept. Outcome 1
+    // shows a write served at the edge of the match at H_a, which took the
+    // REPEAT from before the write.
+    task automatic write_match_trial(int k, bit repeat_before, output int outcome);
+        int              start_at;
+        int              halted_at;
+        longint unsigned first;
+        logic [63:0]     status;
+        plan_trial(k, start_at, first);
+        ring_write(REG_HALT_CYCLE, (repeat_before ? HALT_REPEAT : 64'd0) | 64'(first));
+        ring_write(REG_CTRL, CTRL_ARM);
+        wait_trial(start_at);
+        fork
+            ring_write(REG_HALT_CYCLE, (repeat_before ? 64'd0 : HALT_REPEAT) | 64'(first + 1));
+            watch_halt(start_at + k, halted_at);
+        join
+        if (counter.at(start_at + k) != first)
+            fail($sformatf("bench: counter %0d at edge %0d, planned %0d", counter.at(start_at + k), start_at + k,
+                           first));
+        outcome = -1;
+        status = '0;
+        if (halted_at >= 0) begin
+            take_watched_halt(halted_at);
+            read_status(status);
+            if (halted_at == start_at + k) begin
+                if (repeat_before && status[3] && !status[16])
+                    outcome = 0;
+                else if (repeat_before && !status[3] && status[16])
+                    outcome = 1;
+                else if (!repeat_before && !status[3] && !status[16])
+                    outcome = 0;
+            end else if (halted_at == start_at + k + 1 && status[3] == !repeat_before && !status[16]) begin
+                outcome = 2;
+            end
+        end
+        if (outcome < 0)
+            fail($sformatf("HALT_CYCLE write of H_a+1 with REPEAT %b from the ring clock edge at %0d, H_a %0d with REPEAT %b reached at edge %0d: halt at edge %0d, STATUS %h",
+                           !repeat_before, start_at, first, repeat_before, start_at + k, halted_at, status));
+        ring_write(REG_CTRL, CTRL_DISARM);
+        armed_model = 0;
+        clear_counts();
+        if (halted_at >= 0)
+            repeat_step(STEP_RELEASE);
+        halt_watch = 0;
+    endtask
+
+    // Over a window of planned edges around the write's serving edge, the
+    // outcomes from REPEAT set run 0, then exactly one 1, then 2, and those
+    // from REPEAT clear run 0 up to that same edge and 2 after it.
+    task automatic case_repeat_write_match();
+        int estimate;
+        int same_edge;
+        int last_before;
+        int outcome_set[int];
+        int outcome_clear[int];
+        repeat_start();
+        for (int lane = 0; lane < LANES; lane++)
+            tx_percent[lane] = 50;
+        serve_offset(estimate);
+        same_edge = -1000;
+        last_before = -1000;
+        for (int k = estimate - 4; k <= estimate + 4; k++) begin
+            write_match_trial(k, 1, outcome_set[k]);
+            write_match_trial(k, 0, outcome_clear[k]);
+            note($sformatf("H reached %0d edges after the write starts: outcome %0d from REPEAT set, %0d from REPEAT clear",
+                           k, outcome_set[k], outcome_clear[k]));
+            if (outcome_set[k] == 1) begin
+                if (same_edge > -1000)
+                    fail($sformatf("HALT_CYCLE write met the match at H_a with k %0d and again with k %0d", same_edge, k));
+                same_edge = k;
+            end
+            if (outcome_clear[k] == 0)
+                last_before = k;
+            if (k > estimate - 4 && (outcome_set[k] < outcome_set[k - 1] || outcome_clear[k] < outcome_clear[k - 1]))
+                fail($sformatf("HALT_CYCLE write: outcomes %0d and %0d with k %0d after %0d and %0d with k %0d",
+                               outcome_set[k], outcome_clear[k], k, outcome_set[k - 1], outcome_clear[k - 1], k - 1));
+        end
+        stop_traffic();
+        drain(400);
+        if (outcome_set[estimate - 4] != 0 || outcome_set[estimate + 4] != 2 ||
+            outcome_clear[estimate - 4] != 0 || outcome_clear[estimate + 4] != 2)
+            fail("bench: the window of trials does not span the edge at which the write is served");
+        if (same_edge == -1000)
+            fail("HALT_CYCLE write: no match at the write's edge took the REPEAT from before the write");
+        else if (last_before != same_edge)
+            fail($sformatf("HALT_CYCLE write: REPEAT set from clear lands after k %0d, cleared from set after k %0d",
+                           last_before, same_edge));
+        else
+            note($sformatf("HALT_CYCLE write served %0d edges after the ring clock edge that starts it", same_edge));
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Disarm with REPEAT set
+    // ------------------------------------------------------------------------
+
+    // The disarm write starts k edges before the counter reaches H, armed
+    // with REPEAT set. Outcome 0 is a halt at H, 1 no halt, and the arm and
+    // halt_missed must be clear after either.
+    task automatic disarm_trial(int k, output int outcome);
+        int              start_at;
+        int              halted_at;
+        longint unsigned halt_cycle;
+        logic [63:0]     status;
+        plan_trial(k, start_at, halt_cycle);
+        repeat_arm(halt_cycle);
+        wait_trial(start_at);
+        fork
+            ring_write(REG_CTRL, CTRL_DISARM);
+            watch_halt(start_at + k, halted_at);
+        join
+        armed_model = 0;
+        if (counter.at(start_at + k) != halt_cycle)
+            fail($sformatf("bench: counter %0d at edge %0d, planned %0d", counter.at(start_at + k), start_at + k,
+                           halt_cycle));
+        if (halted_at >= 0)
+            take_watched_halt(halted_at);
+        read_status(status);
+        outcome = -1;
+        if (status[3] || status[16])
+            fail($sformatf("CTRL.disarm from the ring clock edge at %0d, H %0d with REPEAT set reached at edge %0d: STATUS %h, expected the arm and halt_missed clear",
+                           start_at, halt_cycle, start_at + k, status));
+        else if (halted_at == start_at + k)
+            outcome = 0;
+        else if (halted_at < 0)
+            outcome = 1;
+        else
+            fail($sformatf("CTRL.disarm from the ring clock edge at %0d: halt at edge %0d, H reached at edge %0d",
+                           start_at, halted_at, start_at + k));
+        if (halted_at >= 0)
+            repeat_step(STEP_RELEASE);
+        halt_watch = 0;
+    endtask
+
+    // CTRL.disarm in HALTED with the counter holding H ends the loop. A
+    // disarm that meets the match, REPEAT set: over a window of planned
+    // edges the match halts up to the edge at which the disarm acts, that
+    // edge included, and never after, and the arm is clear after every
+    // trial, so the last trial that halts is the one in which the two meet.
+    task automatic case_repeat_disarm();
+        longint unsigned halt_cycle;
+        int              estimate;
+        int              last_halt;
+        int              outcome[int];
+        repeat_start();
+        halt_cycle = count_seen() + 1500;
+        repeat_arm(halt_cycle);
+        repeat_step(STEP_HALT, halt_cycle);
+        ring_write(REG_CTRL, CTRL_DISARM);
+        armed_model = 0;
+        clear_counts();
+        repeat_step(STEP_STATUS, 0, "CTRL.disarm in HALTED with the counter holding H");
+        repeat_step(STEP_RESTORE);
+        repeat_step(STEP_LOAD, halt_cycle - 600);
+        repeat_step(STEP_RELEASE);
+        repeat_step(STEP_PAST, halt_cycle);
+
+        for (int lane = 0; lane < LANES; lane++)
+            tx_percent[lane] = 50;
+        serve_offset(estimate);
+        last_halt = -1000;
+        for (int k = estimate - 4; k <= estimate + 4; k++) begin
+            disarm_trial(k, outcome[k]);
+            note($sformatf("H reached %0d edges after the disarm write starts: %s", k,
+                           outcome[k] == 0 ? "halt" : outcome[k] == 1 ? "no halt" : "fault"));
+            if (outcome[k] == 0)
+                last_halt = k;
+            if (k > estimate - 4 && outcome[k] >= 0 && outcome[k] < outcome[k - 1])
+                fail($sformatf("CTRL.disarm: a halt with H reached %0d edges after the write starts, none at %0d", k,
+                               k - 1));
+        end
+        stop_traffic();
+        drain(400);
+        if (outcome[estimate - 4] != 0 || outcome[estimate + 4] != 1)
+            fail("bench: the window of trials does not span the edge at which the disarm acts");
+        else
+            note($sformatf("CTRL.disarm acts %0d edges after the ring clock edge that starts it, with the last match that halts",
+                           last_halt));
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Counter load to H with REPEAT set
+    // ------------------------------------------------------------------------
+
+    // sync_load of H, REPEAT set, with the emulation stopped by the load: the
+    // load's edge is E_H and the arm stays. The view pauses from E_H+3, so
+    // the lanes show their halt edge only by not acting before it. With the
+    // counter holding H every
+    // later match is outside RUN, so halt_missed is set and the arm kept,
+    // and a release with the counter still at H halts the block again at the
+    // next edge. The paused view hides that halt from the ports, so STATUS,
+    // HALT_STAMP and a cleared CAPTURE_COUNT show it. A load-back before the
+    // release then lets the kept arm halt at H in RUN.
+    task automatic case_repeat_load_h();
+        longint unsigned halt_cycle;
+        logic [63:0]     status;
+        case_start(30);
+        ring_write(REG_DRAIN_TIME, 64'd40);
+        halt_cycle = count_seen() + 5000;
+        ring_write(REG_PRELOAD, 64'(halt_cycle));
+        repeat_arm(halt_cycle);
+        set_traffic(100, 22, 100);
+        wait_edges(200);
+        for (int lane = 0; lane < LANES; lane++)
+            tx_percent[lane] = 0;
+        wait_edges(20);
+        for (int lane = 0; lane < LANES; lane++)
+            phy_percent[lane] = 0;
+        wait_edges(6);
+        halt_strict = 1;
+        run_setting = 0;
+        load_request = 1;
+        wait_halt(100);
+        halt_strict = 0;
+        if (halt_early_shown != 4'b1111)
+            fail($sformatf("bench: halt at the load shown before E_H+3 on lanes %s", lane_list(halt_early_shown)));
+        wait_state(STATE_HALTED, 8);
+        seq_model = STATE_HALTED;
+        check_capture(4'b0000);
+        repeat_step(STEP_STATUS, 0, "HALTED after a load to H");
+        repeat_step(STEP_RESTORE);
+
+        halt_watch = 1;
+        release_pending = 1;
+        ring_write(REG_CTRL, CTRL_RELEASE);
+        read_status(status);
+        if (status[2:0] == 3'(STATE_RUN) || status[2:0] > 3'(STATE_HALTED) || !status[3])
+            fail($sformatf("release with the counter holding H: STATUS %h, expected a halt at the next edge with the arm kept",
+                           status));
+        wait_state(STATE_HALTED, 8);
+        ring_expect(REG_HALT_STAMP, 64'(halt_cycle[15:0]));
+        ring_expect(REG_CAPTURE_COUNT, 64'd0);
+        seq_model = STATE_HALTED;
+        halt_missed_model = 1;
+        halt_edge = edge_count - 4;
+        ports_halted = 1;
+        release_pending = 0;
+        halt_watch = 0;
+        repeat_step(STEP_STATUS, 0, "HALTED again after a release with the counter holding H");
+
+        repeat_step(STEP_LOAD, halt_cycle - 700);
+        run_setting = 1;
+        repeat_step(STEP_RELEASE);
+        repeat_step(STEP_HALT, halt_cycle);
+        repeat_step(STEP_RESTORE);
+        ring_write(REG_CTRL, CTRL_DISARM);
+        armed_model = 0;
+        repeat_step(STEP_LOAD, halt_cycle - 700);
+        repeat_step(STEP_RELEASE);
+        repeat_step(STEP_PAST, halt_cycle);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Resets with REPEAT set
+    // ------------------------------------------------------------------------
+
+    // A ring reset alone keeps REPEAT and the arm, which then halts at H. A
+    // core reset alone in mid-traffic, after the load-back, clears both: a
+    // ring read from the first ring cycle after it finds HALT_CYCLE zero,
+    // and an arm written alone then halts once at a load of PRELOAD, zero as
+    // H is, and leaves the arm clear.
+    task automatic case_repeat_core_reset();
+        longint unsigned halt_cycle;
+        int              ring_status;
+        logic [63:0]     data;
+        repeat_start();
+        halt_cycle = count_seen() + 3000;
+        repeat_arm(halt_cycle);
+        ring_expect(REG_HALT_CYCLE, HALT_REPEAT | 64'(halt_cycle));
+
+        set_traffic(100, 12, 100);
+        @(negedge ring_clk);
+        #1.3;
+        ring_rst_n = 1'b0;
+        ring_checks = 0;
+        repeat (10) @(negedge ring_clk);
+        #1.0;
+        ring_rst_n = 1'b1;
+        ring_release_edge = ring_edges;
+        repeat (3) @(negedge ring_clk);
+        ring_checks = 1;
+        ring_expect(REG_HALT_CYCLE, HALT_REPEAT | 64'(halt_cycle));
+        repeat_step(STEP_STATUS, 0, "after a ring reset alone with REPEAT set");
+        repeat_step(STEP_HALT, halt_cycle);
+        repeat_step(STEP_RESTORE);
+        repeat_step(STEP_LOAD, halt_cycle - 1000);
+        repeat_step(STEP_RELEASE);
+
+        pause_left = 0;
+        wait_edges(8);
+        set_traffic(100, 12, 80);
+        wait_edges(150);
+        #(0.3 * period_ns);
+        rst_core_n = 1'b0;
+        for (int lane = 0; lane < LANES; lane++)
+            rx_lanes[lane].make_optional(TAG_CORE);
+        note("core reset asserted with REPEAT set and the arm kept");
+        wait_edges(8);
+        for (int lane = 0; lane < LANES; lane++) begin
+            rx_lanes[lane].retire_optional(TAG_CORE);
+            tx_expected[lane].delete();
+            tx_holding[lane] = 0;
+        end
+        registers.reset();
+        armed_model = 0;
+        halt_missed_model = 0;
+        run_setting = 0;
+        ring_access(1'b0, OP_READ, REG_HALT_CYCLE, '0, ring_status, data);
+        if (ring_status != RING_REFUSED_RESET || data != 64'd0)
+            fail($sformatf("HALT_CYCLE read in core reset: status %0d data %h", ring_status, data));
+        @(negedge clk_core);
+        #(0.25 * period_ns);
+        rst_core_n = 1'b1;
+        core_release_edge = edge_count + 1;
+        for (int lane = 0; lane < LANES; lane++)
+            phy_percent[lane] = 0;
+        note("core reset released");
+        ring_access(1'b0, OP_READ, REG_HALT_CYCLE, '0, ring_status, data);
+        if (ring_status != RING_OK || data != 64'd0)
+            fail($sformatf("HALT_CYCLE read from the first ring cycle after the core reset: status %0d data %h",
+                           ring_status, data));
+        run_setting = 1;
+        wait_edges(20);
+        ring_expect(REG_STATUS, 64'd0);
+        repeat_start();
+        for (int lane = 0; lane < LANES; lane++)
+            rx_lanes[lane].retire_optional(TAG_CORE);
+
+        ring_write(REG_CTRL, CTRL_ARM);
+        armed_model = 1;
+        run_setting = 0;
+        load_request = 1;
+        wait_halt(100);
+        wait_state(STATE_HALTED, 8);
+        seq_model = STATE_HALTED;
+        check_capture(4'b0000);
+        repeat_step(STEP_STATUS, 0, "halt at H zero, REPEAT cleared by the core reset");
+        repeat_step(STEP_RESTORE);
+        repeat_step(STEP_RELEASE);
+        run_setting = 1;
+        wait_edges(20);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // REPEAT and RESTORE_MASK
+    // ------------------------------------------------------------------------
+
+    // Lanes 0 and 2 masked through two passes of the loop: in each restore
+    // they re-inject nothing and their words read as saved
+    task automatic case_repeat_mask();
+        longint unsigned halt_cycle;
+        repeat_start();
+        ring_write(REG_RESTORE_MASK, 64'h5);
+        halt_cycle = count_seen() + 1500;
+        repeat_arm(halt_cycle);
+        for (int pass = 0; pass < 2; pass++) begin
+            repeat_step(STEP_HALT, halt_cycle);
+            repeat_step(STEP_RESTORE);
+            for (int lane = 0; lane < LANES; lane += 2) begin
+                check_bank_word(lane, 0, repeat_saved[lane][0].flit);
+                check_bank_word(lane, repeat_saved[lane].size() - 1,
+                                repeat_saved[lane][repeat_saved[lane].size() - 1].flit);
+            end
+            ring_expect(REG_RESTORE_MASK, 64'h5);
+            repeat_step(STEP_LOAD, halt_cycle - 600);
+            if (pass == 1) begin
+                ring_write(REG_CTRL, CTRL_DISARM);
+                armed_model = 0;
+            end
+            repeat_step(STEP_RELEASE);
+        end
+        repeat_step(STEP_PAST, halt_cycle);
+        ring_write(REG_RESTORE_MASK, 64'h0);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // HALT_CYCLE bits
+    // ------------------------------------------------------------------------
+
+    // HALT_CYCLE keeps REPEAT at bit 48, and bits 63:49 read zero. No other
+    // register shows the bit, and no write to another address changes it.
+    // A write with bit 48 clear arms once, as in release 1.3, whatever bits
+    // 63:49 hold.
+    task automatic case_repeat_register();
+        logic [15:0]     addresses[$];
+        logic [63:0]     first_read[$];
+        logic [63:0]     data;
+        logic [63:0]     held;
+        int              ring_status;
+        longint unsigned halt_cycle;
+        repeat_start();
+        ring_expect_stable(REG_HALT_CYCLE);
+        for (int position = 47; position < 64; position++) begin
+            ring_write(REG_HALT_CYCLE, 64'h1 << position);
+            ring_expect(REG_HALT_CYCLE, position <= 48 ? 64'h1 << position : 64'd0);
+        end
+        ring_write(REG_HALT_CYCLE, '1);
+        ring_expect(REG_HALT_CYCLE, 64'h0001_FFFF_FFFF_FFFF);
+        ring_write(REG_HALT_CYCLE, 64'hFFFE_0000_0000_0000);
+        ring_expect(REG_HALT_CYCLE, 64'd0);
+
+        // other registers with REPEAT set
+        addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_PRELOAD, REG_LATENCY, REG_DRAIN_TIME, REG_HALT_STAMP,
+                      REG_CAPTURE_COUNT, REG_RESTORE_TIME, REG_RESTORE_MASK, REG_LANE_COUNTS,
+                      REG_LANE_COUNTS + 16'd1, REG_LANE_COUNTS + 16'd2, REG_LANE_COUNTS + 16'd3};
+        foreach (addresses[i]) begin
+            ring_read(addresses[i], data);
+            first_read.push_back(data);
+        end
+        ring_write(REG_HALT_CYCLE, HALT_REPEAT);
+        foreach (addresses[i])
+            ring_expect(addresses[i], first_read[i]);
+        ring_read(REG_CYCLE, data);
+        if (data[63:48] != 16'd0)
+            fail($sformatf("CYCLE reads %h with REPEAT set", data));
+        for (logic [15:0] address = 16'h000C; address <= 16'h000F; address++) begin
+            ring_access(1'b0, OP_READ, address, '0, ring_status, data);
+            if (ring_status != RING_BAD_ADDRESS || data != 64'd0)
+                fail($sformatf("read of %h with REPEAT set: status %0d data %h", address, ring_status, data));
+        end
+
+        // writes to every other address, bit 48 clear with REPEAT set, then
+        // bit 48 set with REPEAT clear
+        addresses.push_back(REG_CYCLE);
+        for (int pass = 0; pass < 2; pass++) begin
+            held = (pass == 0 ? HALT_REPEAT : 64'd0) | 64'h0000_1234_5678_9ABC;
+            ring_write(REG_HALT_CYCLE, held);
+            foreach (addresses[i]) begin
+                if (!registers.stable_value(addresses[i], data) || addresses[i] == REG_ID)
+                    data = 64'h0000_0000_0000_5A5A;
+                data[48] = pass == 1;
+                ring_write(addresses[i], data);
+                ring_expect(REG_HALT_CYCLE, held);
+            end
+            for (int i = 0; i < 2; i++) begin
+                ring_access(1'b0, OP_WRITE, i == 0 ? 16'h000C : 16'h0020, pass == 1 ? HALT_REPEAT : 64'd0,
+                            ring_status, data);
+                if (ring_status != RING_BAD_ADDRESS)
+                    fail($sformatf("write of %h: status %0d", i == 0 ? 16'h000C : 16'h0020, ring_status));
+                ring_expect(REG_HALT_CYCLE, held);
+            end
+        end
+        ring_expect_stable(REG_PRELOAD);
+        ring_expect_stable(REG_LATENCY);
+        ring_expect_stable(REG_DRAIN_TIME);
+        ring_expect_stable(REG_RESTORE_MASK);
+
+        // bits 63:49 set, bit 48 clear: one halt, and the arm clears
+        halt_cycle = count_seen() + 1500;
+        ring_write(REG_HALT_CYCLE, 64'hFFFE_0000_0000_0000 | 64'(halt_cycle));
+        ring_expect(REG_HALT_CYCLE, 64'(halt_cycle));
+        ring_write(REG_CTRL, CTRL_ARM);
+        armed_model = 1;
+        repeat_step(STEP_HALT, halt_cycle);
+        repeat_step(STEP_RESTORE);
+        repeat_step(STEP_LOAD, halt_cycle - 600);
+        repeat_step(STEP_RELEASE);
+        repeat_step(STEP_PAST, halt_cycle);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Case list
     // ------------------------------------------------------------------------
 
@@ -4686,7 +5487,10 @@
                name == "mask_all" || name == "mask_empty" || name == "mask_write_restore" ||
                name == "mask_core_reset" || name == "mask_ring_banks" || name == "mask_then_full" ||
                name == "mask_parity" || name == "mask_halt_again" || name == "mask_register" ||
-               name == "mask_restore_end";
+               name == "mask_restore_end" || name == "repeat_loop" || name == "repeat_cleared" ||
+               name == "repeat_disarm" || name == "repeat_missed" || name == "repeat_write_match" ||
+               name == "repeat_load_h" || name == "repeat_core_reset" || name == "repeat_mask" ||
+               name == "repeat_register";
     endfunction
 
     task automatic run_case(string name);
@@ -4726,6 +5530,15 @@
             "mask_halt_again":    case_mask_halt_again();
             "mask_register":      case_mask_register();
             "mask_restore_end":   case_mask_restore_end();
+            "repeat_loop":        case_repeat_loop();
+            "repeat_cleared":     case_repeat_cleared();
+            "repeat_disarm":      case_repeat_disarm();
+            "repeat_missed":      case_repeat_missed();
+            "repeat_write_match": case_repeat_write_match();
+            "repeat_load_h":      case_repeat_load_h();
+            "repeat_core_reset":  case_repeat_core_reset();
+            "repeat_mask":        case_repeat_mask();
+            "repeat_register":    case_repeat_register();
             default:              fail($sformatf("unknown case %s", name));
         endcase
     endtask
--- a/tb/snap_checks.sv
+++ b/tb/snap_checks.sv
@@ -360,6 +360,44 @@
 
 endmodule
 
+// ============================================================================
+// Halt entry
+// ============================================================================
+
+module snap_halt_entry_checks (
+    input logic        clk,
+    input logic        rst,
+    input logic [2:0]  state,
+    input logic        armed,
+    input logic [47:0] count,
+    input logic [47:0] halt_cycle
+);
+
+    localparam logic [2:0] RUN  = 3'd0;
+    localparam logic [2:0] HALT = 3'd1;
+
+    logic [2:0]  state_before;
+    logic        armed_before;
+    logic [47:0] halt_cycle_before;
+    logic [1:0]  settled = '0;
+
+    // The sequencer enters HALT exactly at the edges at which the counter
+    // takes the armed H in RUN. The first edge after a release with the
+    // counter holding H is one, and the ports cannot show it.
+    always @(posedge clk) begin
+        if (settled == 2'd2 && !rst)
+            assert ((state == HALT && state_before == RUN) ==
+                    (state_before == RUN && armed_before && count == halt_cycle_before))
+                else $error("%m: state %0d after %0d, counter %0d, H %0d, armed %b", state, state_before, count,
+                            halt_cycle_before, armed_before);
+        settled           <= rst ? 2'd0 : settled + 2'(settled != 2'd2);
+        state_before      <= state;
+        armed_before      <= armed;
+        halt_cycle_before <= halt_cycle;
+    end
+
+endmodule
+
 bind lane_rx_fifo snap_rx_fifo_checks u_checks (
     .clk         (clk),
     .rst         (rst),
@@ -463,3 +501,12 @@
     .restore_mask  (restore_mask),
     .capture_count (capture_count)
 );
+
+bind snap_top snap_halt_entry_checks u_halt_entry_checks (
+    .clk        (clk_core),
+    .rst        (core_rst_q2),
+    .state      (u_seq.state),
+    .armed      (u_seq.armed),
+    .count      (u_cycle.count),
+    .halt_cycle (u_cycle.halt_cycle)
+);
