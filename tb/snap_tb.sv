// ============================================================================
// snap_tb.sv  self-checking testbench of snap_top
// ============================================================================

`timescale 1ns/1ps

module snap_tb;
    import snap_ref_pkg::*;

    // ========================================================================
    // Settings
    // ========================================================================

    // Deskew depth of the lane partition's default build
    localparam int DESKEW_DEPTH = 24;

    localparam real RING_PERIOD_NS = 10.0;
    localparam int  MAX_ERRORS     = 20;

    localparam int TAG_NONE      = 0;
    localparam int TAG_RX_BEFORE = 1;
    localparam int TAG_RX_AFTER  = 2;
    localparam int TAG_CORE      = 3;
    localparam int TAG_DROP      = 4;
    localparam int TAG_PLAN      = 5;
    localparam int TAG_EDGE      = 6;

    localparam int MODE_NORMAL  = 0;
    localparam int MODE_HALTED  = 1;
    localparam int MODE_RESTORE = 2;

    real   period_ns = 1.0;
    string test_name = "workload";
    int    seed = 1;
    real   watchdog_us = 200.0;
    string case_names = "";
    real   rx_phase[LANES];
    real   rx_period_ns[LANES];
    int    errors = 0;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================

    logic              clk_core = 1'b0;
    logic              rst_core_n = 1'b0;
    logic [LANES-1:0]  rx_clk = '0;
    logic [LANES-1:0]  rx_rst_n = '0;
    logic              ring_clk = 1'b0;
    logic              ring_rst_n = 1'b0;

    logic [79:0]       phy_rx_data [LANES];
    logic              phy_rx_valid [LANES];
    logic [79:0]       phy_tx_data [LANES];
    logic              phy_tx_valid [LANES];
    logic [79:0]       fab_rx_data [LANES];
    logic              fab_rx_valid [LANES];
    logic              fab_rx_ready [LANES];
    logic [79:0]       fab_tx_data [LANES];
    logic              fab_tx_valid [LANES];
    logic              fab_tx_ready [LANES];

    logic              sync_run = 1'b0;
    logic              sync_load = 1'b0;
    logic [7:0]        ring_in_data = '0;
    logic              ring_in_frame = 1'b0;
    logic [7:0]        ring_out_data;
    logic              ring_out_frame;
    logic              scan_en = 1'b0;
    logic              test_mode = 1'b0;
    logic [19:0]       scan_in = '0;
    logic [19:0]       scan_out;

    snap_top dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),

        .rx_clk0        (rx_clk[0]),
        .rx_rst0_n      (rx_rst_n[0]),
        .phy_rx0_data   (phy_rx_data[0]),
        .phy_rx0_valid  (phy_rx_valid[0]),
        .phy_tx0_data   (phy_tx_data[0]),
        .phy_tx0_valid  (phy_tx_valid[0]),
        .fab_rx0_data   (fab_rx_data[0]),
        .fab_rx0_valid  (fab_rx_valid[0]),
        .fab_rx0_ready  (fab_rx_ready[0]),
        .fab_tx0_data   (fab_tx_data[0]),
        .fab_tx0_valid  (fab_tx_valid[0]),
        .fab_tx0_ready  (fab_tx_ready[0]),

        .rx_clk1        (rx_clk[1]),
        .rx_rst1_n      (rx_rst_n[1]),
        .phy_rx1_data   (phy_rx_data[1]),
        .phy_rx1_valid  (phy_rx_valid[1]),
        .phy_tx1_data   (phy_tx_data[1]),
        .phy_tx1_valid  (phy_tx_valid[1]),
        .fab_rx1_data   (fab_rx_data[1]),
        .fab_rx1_valid  (fab_rx_valid[1]),
        .fab_rx1_ready  (fab_rx_ready[1]),
        .fab_tx1_data   (fab_tx_data[1]),
        .fab_tx1_valid  (fab_tx_valid[1]),
        .fab_tx1_ready  (fab_tx_ready[1]),

        .rx_clk2        (rx_clk[2]),
        .rx_rst2_n      (rx_rst_n[2]),
        .phy_rx2_data   (phy_rx_data[2]),
        .phy_rx2_valid  (phy_rx_valid[2]),
        .phy_tx2_data   (phy_tx_data[2]),
        .phy_tx2_valid  (phy_tx_valid[2]),
        .fab_rx2_data   (fab_rx_data[2]),
        .fab_rx2_valid  (fab_rx_valid[2]),
        .fab_rx2_ready  (fab_rx_ready[2]),
        .fab_tx2_data   (fab_tx_data[2]),
        .fab_tx2_valid  (fab_tx_valid[2]),
        .fab_tx2_ready  (fab_tx_ready[2]),

        .rx_clk3        (rx_clk[3]),
        .rx_rst3_n      (rx_rst_n[3]),
        .phy_rx3_data   (phy_rx_data[3]),
        .phy_rx3_valid  (phy_rx_valid[3]),
        .phy_tx3_data   (phy_tx_data[3]),
        .phy_tx3_valid  (phy_tx_valid[3]),
        .fab_rx3_data   (fab_rx_data[3]),
        .fab_rx3_valid  (fab_rx_valid[3]),
        .fab_rx3_ready  (fab_rx_ready[3]),
        .fab_tx3_data   (fab_tx_data[3]),
        .fab_tx3_valid  (fab_tx_valid[3]),
        .fab_tx3_ready  (fab_tx_ready[3]),

        .sync_run       (sync_run),
        .sync_load      (sync_load),

        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),

        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    // counter model, by clk_core edge
    int            edge_count = 0;
    bit            run_at_edge[$];
    bit            load_at_edge[$];
    bit            reset_at_edge[$];
    int            reset_last_low = 0;
    int            reset_fall_edge = 0;
    cycle_model    counter;
    register_model registers;

    // sequencer model
    bit            armed_model = 0;
    int            seq_model = STATE_RUN;
    bit            halt_missed_model = 0;
    int            halt_edge = -1;
    logic [15:0]   halt_stamp_model = '0;
    bit            halt_strict = 0;
    logic [3:0]    halt_early_shown = '0;
    logic [3:0]    halt_late_shown = '0;
    bit            ports_halted = 0;
    bit            release_pending = 0;
    bit            halt_watch = 0;

    // sync inputs
    bit            run_setting = 0;
    int            run_percent = 100;
    longint        pause_at_count = -1;
    int            pause_length = 0;
    int            pause_left = 0;
    bit            load_request = 0;

    // PHY receive models
    int            phy_percent[LANES];
    int            phy_budget[LANES];
    int            phy_margin[LANES];
    bit            phy_timed[LANES];
    bit            phy_optional[LANES];
    int            phy_tag[LANES];
    bit            phy_discard[LANES];
    int            phy_sent[LANES];
    int            phy_ignored[LANES];
    int            phy_sequence[LANES];
    int            phy_delta[LANES];
    int            phy_period[LANES];
    int            phy_tick[LANES];
    bit            phy_spread[LANES];
    int            phy_margin_low[LANES];
    int            phy_margin_high[LANES];
    int            phy_last_present[LANES];
    int            phy_timed_margin[LANES];
    bit            phy_drift[LANES];
    int            phy_plan_edge[LANES][$];
    int            phy_plan_margin[LANES][$];
    int            lat_target = 0;
    int            rx_low_edges[LANES];
    int            rx_high_edges[LANES];
    int            core_release_edge = 0;

    // fabric receive
    receive_lane   rx_lanes[LANES];
    int            rx_mode[LANES];
    int            rx_ready_percent[LANES];
    bit            rx_hold_low[LANES];
    int            rx_hold_left[LANES];
    longint        rx_hold_from_count = -1;
    logic [3:0]    rx_hold_mask = '0;
    bit            rx_exact[LANES];
    bit            rx_presenting[LANES];
    bit            rx_took[LANES];
    flit_t         rx_present_flit[LANES];
    int            rx_present_edge[LANES];
    int            late_low[LANES];
    int            late_high[LANES];
    bit            rx_measure = 0;
    int            rx_first[LANES];
    int            rx_last[LANES];
    int            rx_count[LANES];
    int            restore_first[LANES];
    int            restore_last[LANES];
    int            restore_count[LANES];
    bit            plan_check[LANES];
    int            plan_late[LANES];
    int            last_transfer[LANES];
    bit            edge_strict = 0;
    bit            group_check = 0;
    replay_model   replay;
    int            groups_checked = 0;
    logic [3:0]    mask_taken = '0;

    // fabric transmit
    int            tx_percent[LANES];
    bit            tx_holding[LANES];
    int            tx_sequence[LANES];
    logic [63:0]   tx_expected[LANES][$];
    bit            tx_measure = 0;
    int            tx_first[LANES];
    int            tx_last[LANES];
    int            tx_count[LANES];
    int            tx_sent_total[LANES];
    logic [79:0]   tx_last_data[LANES];

    // ring
    int            ring_edges = 0;
    logic [95:0]   ring_frames[$];
    int            ring_frame_edge[$];
    int            ring_frame_core_edge[$];
    logic [95:0]   ring_collect = '0;
    int            ring_collected = 0;
    int            ring_collect_edge = 0;
    int            ring_collect_core = 0;
    int            ring_first_sent_edge = 0;
    int            ring_sent_core_edge = 0;
    int            ring_response_core_edge = 0;
    int            ring_response_edge = 0;
    int            ring_release_edge = -100;
    bit            ring_checks = 0;

    // ========================================================================
    // Reporting
    // ========================================================================

    function automatic void fail(string text);
        errors++;
        $display("ERROR edge %0d (%0t): %s", edge_count, $time, text);
        if (errors == MAX_ERRORS) begin
            $display("BENCH FAIL: %0d errors, stopped", errors);
            $finish;
        end
    endfunction

    function automatic void note(string text);
        $display("note edge %0d: %s", edge_count, text);
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin : settings
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("cases=%s", case_names));
        void'($urandom(seed));
        // lane phases stay clear of the core edges at both clock levels
        rx_phase[0] = 0.13 + 0.01 * (seed % 7);
        rx_phase[1] = 0.41 + 0.01 * (seed % 5);
        rx_phase[2] = 0.62 + 0.01 * (seed % 6);
        rx_phase[3] = 0.87 + 0.01 * (seed % 4);
        for (int lane = 0; lane < LANES; lane++) begin
            phy_delta[lane] = rx_phase[lane] < 0.5 ? 1 : 0;
            rx_period_ns[lane] = period_ns;
        end
        fork
            core_clock();
            rx_clock(0);
            rx_clock(1);
            rx_clock(2);
            rx_clock(3);
            ring_clock();
            watchdog();
        join_none
    end

    task automatic core_clock();
        #(period_ns / 2.0);
        forever begin
            clk_core = 1'b1;
            #(period_ns / 2.0);
            clk_core = 1'b0;
            #(period_ns / 2.0);
        end
    endtask

    // Edges are placed on an exact schedule, so that a period a few ppm off
    // the core clock does not round away at the time precision.
    task automatic rx_clock(int lane);
        realtime next_edge;
        next_edge = period_ns / 2.0 + rx_phase[lane] * period_ns;
        #(next_edge);
        forever begin
            rx_clk[lane] = 1'b1;
            next_edge += rx_period_ns[lane] / 2.0;
            #(next_edge - $realtime);
            rx_clk[lane] = 1'b0;
            next_edge += rx_period_ns[lane] / 2.0;
            #(next_edge - $realtime);
        end
    endtask

    task automatic ring_clock();
        #(RING_PERIOD_NS / 2.0 + 0.3);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD_NS / 2.0);
        end
    endtask

    task automatic watchdog();
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0.1f us in test %s", watchdog_us, test_name);
        $finish;
    endtask

    // ========================================================================
    // Initial values
    // ========================================================================

    initial begin
        counter = new();
        registers = new();
        replay = new();
        counter.push(0, 0);
        run_at_edge.push_back(0);
        load_at_edge.push_back(0);
        reset_at_edge.push_back(1);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane] = new();
            phy_rx_data[lane] = '0;
            phy_rx_valid[lane] = 1'b0;
            fab_rx_ready[lane] = 1'b0;
            fab_tx_data[lane] = '0;
            fab_tx_valid[lane] = 1'b0;
            phy_percent[lane] = 0;
            phy_budget[lane] = -1;
            phy_margin[lane] = 0;
            phy_timed[lane] = 0;
            phy_optional[lane] = 0;
            phy_tag[lane] = TAG_NONE;
            phy_discard[lane] = 0;
            phy_sent[lane] = 0;
            phy_ignored[lane] = 0;
            phy_sequence[lane] = 0;
            phy_period[lane] = 0;
            phy_tick[lane] = 0;
            phy_spread[lane] = 0;
            phy_margin_low[lane] = 0;
            phy_margin_high[lane] = 0;
            phy_last_present[lane] = 0;
            phy_timed_margin[lane] = 8;
            phy_drift[lane] = 0;
            plan_check[lane] = 0;
            plan_late[lane] = 0;
            last_transfer[lane] = -1;
            rx_low_edges[lane] = 0;
            rx_high_edges[lane] = 100;
            rx_mode[lane] = MODE_NORMAL;
            rx_ready_percent[lane] = 100;
            rx_hold_low[lane] = 0;
            rx_hold_left[lane] = -1;
            rx_exact[lane] = 0;
            rx_presenting[lane] = 0;
            rx_took[lane] = 0;
            rx_present_flit[lane] = '0;
            rx_present_edge[lane] = 0;
            late_low[lane] = 0;
            late_high[lane] = 0;
            rx_first[lane] = -1;
            rx_last[lane] = -1;
            rx_count[lane] = 0;
            restore_first[lane] = -1;
            restore_last[lane] = -1;
            restore_count[lane] = 0;
            tx_percent[lane] = 0;
            tx_holding[lane] = 0;
            tx_sequence[lane] = 0;
            tx_expected[lane].delete();
            tx_first[lane] = -1;
            tx_last[lane] = -1;
            tx_count[lane] = 0;
            tx_sent_total[lane] = 0;
        end
    end

    // ========================================================================
    // Core clock: sampled inputs
    // ========================================================================

    always @(posedge clk_core) begin
        edge_count = edge_count + 1;
        run_at_edge.push_back(sync_run);
        load_at_edge.push_back(sync_load);
        reset_at_edge.push_back(!rst_core_n);
    end

    always @(posedge ring_clk)
        ring_edges = ring_edges + 1;

    // ========================================================================
    // Core clock: model, checks and drive, once per cycle
    // ========================================================================

    always @(negedge clk_core)
        if (counter != null)
            core_cycle();

    function automatic bit outputs_judged(int e);
        return e > reset_last_low + 4 && !reset_at_edge[e] && reset_last_low > 0;
    endfunction

    function automatic void core_cycle();
        int e;
        e = edge_count;
        update_counter(e);
        check_reset_outputs(e);
        check_halt(e);
        monitor_phy_tx(e);
        monitor_fab_rx(e);
        drive_fab_tx(e);
        drive_sync(e);
    endfunction

    function automatic void update_counter(int e);
        longint unsigned value;
        bit advance;
        if (reset_at_edge[e]) begin
            if (!reset_at_edge[e - 1])
                reset_fall_edge = e;
            reset_last_low = e;
        end
        advance = 0;
        if (reset_at_edge[e] || e <= reset_last_low + 5) begin
            value = 0;
        end else begin
            value = cycle_model::next_count(counter.at(e - 1), run_at_edge[e - 1], load_at_edge[e - 1],
                                            64'(registers.preload));
            advance = run_at_edge[e - 1] && !load_at_edge[e - 1];
        end
        counter.push(value, advance);

        // halt compare, armed cycle against the value the counter takes. A
        // match keeps the arm with REPEAT set, in RUN and outside it.
        if (armed_model && !halt_watch && !reset_at_edge[e] && value == 64'(registers.halt_cycle)) begin
            if (!registers.halt_repeat)
                armed_model = 0;
            if (seq_model == STATE_RUN) begin
                seq_model = STATE_HALT;
                halt_edge = e;
                halt_stamp_model = registers.halt_cycle[15:0];
            end else begin
                halt_missed_model = 1;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Outputs during and just after a core reset
    // ------------------------------------------------------------------------

    function automatic void check_reset_outputs(int e);
        bit quiet;
        quiet = (reset_at_edge[e] && e >= reset_fall_edge + 5) ||
                (!reset_at_edge[e] && e <= reset_last_low + 4 && reset_last_low >= reset_fall_edge + 5);
        if (!quiet)
            return;
        for (int lane = 0; lane < LANES; lane++) begin
            if (fab_tx_ready[lane] !== 1'b0)
                fail($sformatf("lane %0d: fab_tx_ready is %b in core reset, edge %0d after release",
                               lane, fab_tx_ready[lane], e - reset_last_low));
            if (fab_rx_valid[lane] !== 1'b0)
                fail($sformatf("lane %0d: fab_rx_valid is %b in core reset", lane, fab_rx_valid[lane]));
            if (phy_tx_valid[lane] !== 1'b0)
                fail($sformatf("lane %0d: phy_tx_valid is %b in core reset", lane, phy_tx_valid[lane]));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Halt at the ports: every lane at edge E_H+3
    // ------------------------------------------------------------------------

    // At E_H+2 each lane's ports must show what the lane would show without a
    // halt, and a port that would be high at E_H+3 must be low there. Without
    // a halt fab_tx_ready is high after edge e exactly when the view advances
    // at edge e+2.
    // A lane with a paused view and no received flit held or due shows no
    // halt edge, which the bench notes.
    function automatic bit rx_valid_unhalted(int lane, int e);
        if (rx_presenting[lane] && !rx_took[lane])
            return 1;
        if (!rx_exact[lane] || rx_mode[lane] != MODE_NORMAL)
            return 0;
        foreach (rx_lanes[lane].pending[i])
            if (rx_lanes[lane].pending[i].timed && !rx_lanes[lane].pending[i].optional &&
                counter.release_edge(rx_lanes[lane].pending[i].flit[79:64], registers.latency,
                                     rx_lanes[lane].pending[i].send_edge, e) >= 0)
                return 1;
        return 0;
    endfunction

    function automatic string lane_list(logic [3:0] lanes);
        string text;
        text = "";
        for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane])
                text = {text, text == "" ? "" : " ", $sformatf("%0d", lane)};
        return text == "" ? "none" : text;
    endfunction

    function automatic void check_halt(int e);
        bit tx_unhalted;
        bit rx_unhalted;
        if (halt_edge < 0 || release_pending)
            return;

        // no lane acts before E_H+3
        if (e == halt_edge + 2) begin
            tx_unhalted = counter.view_advanced(e + 2);
            for (int lane = 0; lane < LANES; lane++) begin
                rx_unhalted = rx_valid_unhalted(lane, e);
                if (tx_unhalted && fab_tx_ready[lane] !== 1'b1)
                    fail($sformatf("halt: lane %0d fab_tx_ready low at E_H+2 (E_H %0d), acted before E_H+3",
                                   lane, halt_edge));
                if (!tx_unhalted && fab_tx_ready[lane] !== 1'b0)
                    fail($sformatf("halt: lane %0d fab_tx_ready high at E_H+2 (E_H %0d) with the view paused at E_H+4",
                                   lane, halt_edge));
                if (rx_unhalted && fab_rx_valid[lane] !== 1'b1)
                    fail($sformatf("halt: lane %0d fab_rx_valid low at E_H+2 (E_H %0d) with a flit held or due, acted before E_H+3",
                                   lane, halt_edge));
                // An emulation that stops at the halt holds fab_tx_ready low
                // from E_H+2 without a halt, so only fab_rx_valid shows it
                if (halt_strict && !tx_unhalted && run_at_edge[halt_edge])
                    fail($sformatf("bench: lane %0d view paused at E_H+4 in a halt that must show both ports", lane));
                if (halt_strict && !rx_unhalted)
                    fail($sformatf("bench: lane %0d has no received flit held or due at E_H+2 in a halt that must show both ports",
                                   lane));
                halt_early_shown[lane] = tx_unhalted || rx_unhalted;
            end
        end

        // every lane acts at E_H+3
        if (e == halt_edge + 3) begin
            tx_unhalted = counter.view_advanced(e + 2);
            for (int lane = 0; lane < LANES; lane++)
                halt_late_shown[lane] = tx_unhalted || rx_valid_unhalted(lane, e);
            ports_halted = 1;
            for (int lane = 0; lane < LANES; lane++)
                rx_mode[lane] = MODE_HALTED;
            if (halt_early_shown == 4'b1111 && halt_late_shown == 4'b1111)
                note($sformatf("halt at H %0d (E_H %0d): every lane checked for acting before and after E_H+3",
                               counter.at(halt_edge), halt_edge));
            else
                note($sformatf("halt at H %0d (E_H %0d): acting before E_H+3 checked on lanes %s, after it on lanes %s. %s",
                               counter.at(halt_edge), halt_edge, lane_list(halt_early_shown),
                               lane_list(halt_late_shown),
                               "Other lanes have a paused view and no received flit held or due there, so their ports show no halt edge."));
        end
        if (e >= halt_edge + 3 && ports_halted)
            for (int lane = 0; lane < LANES; lane++) begin
                assert (fab_tx_ready[lane] === 1'b0)
                    else fail($sformatf("halt: lane %0d fab_tx_ready high at E_H+%0d (E_H %0d)",
                                        lane, e - halt_edge, halt_edge));
                assert (fab_rx_valid[lane] === 1'b0 || rx_mode[lane] == MODE_RESTORE)
                    else fail($sformatf("halt: lane %0d fab_rx_valid high at E_H+%0d (E_H %0d)",
                                        lane, e - halt_edge, halt_edge));
            end
    endfunction

    // ------------------------------------------------------------------------
    // PHY transmit: acceptance order, stamp V(e), advancing cycles only
    // ------------------------------------------------------------------------

    function automatic void monitor_phy_tx(int e);
        for (int lane = 0; lane < LANES; lane++) begin
            logic [63:0] expected;
            if (!outputs_judged(e)) begin
                if (phy_tx_valid[lane] === 1'b1 && tx_expected[lane].size() > 0 &&
                    tx_expected[lane][0] == phy_tx_data[lane][63:0])
                    void'(tx_expected[lane].pop_front());
                tx_last_data[lane] = phy_tx_data[lane];
                continue;
            end
            if (phy_tx_valid[lane] !== 1'b1) begin
                if (phy_tx_valid[lane] !== 1'b0)
                    fail($sformatf("lane %0d: phy_tx_valid is %b", lane, phy_tx_valid[lane]));
                if (phy_tx_data[lane] !== tx_last_data[lane])
                    fail($sformatf("lane %0d: phy_tx_data changed from %h to %h while phy_tx_valid was low", lane,
                                   tx_last_data[lane], phy_tx_data[lane]));
                tx_last_data[lane] = phy_tx_data[lane];
                continue;
            end
            tx_last_data[lane] = phy_tx_data[lane];
            if (!counter.view_advanced(e))
                fail($sformatf("lane %0d: phy_tx_valid in a paused cycle", lane));
            if (phy_tx_data[lane][79:64] !== counter.view(e))
                fail($sformatf("lane %0d: phy_tx stamp %h, expected V(e) %h", lane,
                               phy_tx_data[lane][79:64], counter.view(e)));
            if (tx_expected[lane].size() == 0) begin
                fail($sformatf("lane %0d: phy_tx flit %h not sent by the fabric", lane, phy_tx_data[lane]));
                continue;
            end
            expected = tx_expected[lane].pop_front();
            if (phy_tx_data[lane][63:0] !== expected)
                fail($sformatf("lane %0d: phy_tx payload %h, expected %h", lane, phy_tx_data[lane][63:0], expected));
            if (tx_measure) begin
                if (tx_first[lane] < 0)
                    tx_first[lane] = e;
                tx_last[lane] = e;
                tx_count[lane]++;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Fabric receive: presentation, ready, transfers
    // ------------------------------------------------------------------------

    function automatic void monitor_fab_rx(int e);
        logic [3:0]  presented;
        logic [15:0] stamps[LANES];
        presented = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            stamps[lane] = '0;
            if (!outputs_judged(e)) begin
                rx_presenting[lane] = 0;
                rx_took[lane] = 0;
                fab_rx_ready[lane] = 1'b0;
                continue;
            end
            if (fab_rx_valid[lane] === 1'b1) begin
                if (!rx_presenting[lane] || rx_took[lane]) begin
                    rx_present_flit[lane] = fab_rx_data[lane];
                    rx_present_edge[lane] = e;
                    presented[lane] = 1'b1;
                    stamps[lane] = fab_rx_data[lane][79:64];
                    if (rx_mode[lane] == MODE_RESTORE) begin
                        if (restore_first[lane] < 0)
                            restore_first[lane] = e;
                        restore_last[lane] = e;
                        restore_count[lane]++;
                    end
                end else if (fab_rx_data[lane] !== rx_present_flit[lane]) begin
                    fail($sformatf("lane %0d: fab_rx_data changed from %h to %h while not accepted",
                                   lane, rx_present_flit[lane], fab_rx_data[lane]));
                    rx_present_flit[lane] = fab_rx_data[lane];
                end
                rx_presenting[lane] = 1;
            end else begin
                if (fab_rx_valid[lane] !== 1'b0)
                    fail($sformatf("lane %0d: fab_rx_valid is %b", lane, fab_rx_valid[lane]));
                rx_presenting[lane] = 0;
            end

            // ready for the next edge
            if (rx_hold_from_count >= 0 && rx_hold_mask[lane] &&
                counter.at(e) >= 64'(rx_hold_from_count))
                rx_hold_low[lane] = 1;
            if (rx_hold_left[lane] >= 0 && rx_lanes[lane].pending.size() <= rx_hold_left[lane])
                rx_hold_low[lane] = 1;
            fab_rx_ready[lane] = !rx_hold_low[lane] && ($urandom_range(99) < rx_ready_percent[lane]);
            rx_took[lane] = rx_presenting[lane] && fab_rx_ready[lane];
            if (rx_took[lane])
                fabric_took(lane, e + 1);
        end
        if (group_check && presented != 0)
            check_group(presented, stamps);
    endfunction

    function automatic void fabric_took(int lane, int transfer_edge);
        rx_entry_t entry;
        string fault;
        logic [15:0] stamp;
        int due_edge;
        fault = rx_lanes[lane].take(rx_present_flit[lane], entry);
        if (fault != "")
            fail($sformatf("lane %0d fabric receive: %s", lane, fault));
        if (rx_mode[lane] == MODE_HALTED)
            fail($sformatf("lane %0d: fabric transfer at edge %0d while halted", lane, transfer_edge));
        if (rx_mode[lane] != MODE_NORMAL || entry.send_edge < 0)
            return;
        if (entry.tag == TAG_PLAN && plan_check[lane])
            check_planned(lane, entry);
        last_transfer[lane] = transfer_edge;
        stamp = rx_present_flit[lane][79:64];
        due_edge = counter.release_edge(stamp, registers.latency, entry.send_edge, rx_present_edge[lane]);
        if (due_edge < 0) begin
            if (entry.tag != TAG_EDGE || edge_strict)
                fail($sformatf("lane %0d: flit stamped %h presented at edge %0d before its release (sent at %0d, latency %0d)",
                               lane, stamp, rx_present_edge[lane], entry.send_edge, registers.latency));
            return;
        end
        if (rx_present_edge[lane] > due_edge)
            late_low[lane]++;
        if (transfer_edge > due_edge + 1)
            late_high[lane]++;
        if (entry.timed && rx_exact[lane] && rx_present_edge[lane] != due_edge)
            fail($sformatf("lane %0d: flit stamped %h presented at edge %0d, release edge %0d",
                           lane, stamp, rx_present_edge[lane], due_edge));
        if (rx_measure) begin
            if (rx_first[lane] < 0)
                rx_first[lane] = transfer_edge;
            rx_last[lane] = transfer_edge;
            rx_count[lane]++;
        end
    endfunction

    // A planned flit is presented at the first edge, from the one at which it
    // can first reach the fabric and the one that took the flit before it, at
    // which the release rule holds
    function automatic void check_planned(int lane, rx_entry_t entry);
        logic [15:0] stamp;
        int earliest;
        int expected;
        stamp = entry.flit[79:64];
        earliest = entry.send_edge + phy_timed_margin[lane];
        if (last_transfer[lane] > earliest)
            earliest = last_transfer[lane];
        expected = counter.release_edge(stamp, registers.latency, earliest, rx_present_edge[lane]);
        if (expected != rx_present_edge[lane])
            fail($sformatf("lane %0d: planned flit stamped %h (view %h at send) presented at edge %0d, expected %0d",
                           lane, stamp, counter.view(entry.send_edge), rx_present_edge[lane], expected));
        if (released_late(counter.view(rx_present_edge[lane]), stamp, registers.latency))
            plan_late[lane]++;
    endfunction

    // Core edges from now up to time t, for a receive clock off the core period
    function automatic int core_edges_until(realtime t);
        int last;
        last = int'($floor(t / period_ns + 0.5));
        return last > edge_count ? last - edge_count : 0;
    endfunction

    // Equal stamps appear at one edge on every lane, groups in replay order
    function automatic void check_group(logic [3:0] presented, logic [15:0] stamps[LANES]);
        replay_group_t group;
        if (replay.groups.size() == 0) begin
            fail($sformatf("restore: flits on lanes %b beyond the replay model", presented));
            return;
        end
        group = replay.groups.pop_front();
        groups_checked++;
        if (presented != group.lanes) begin
            fail($sformatf("restore: lanes %b presented at one edge, replay group of stamp %h is lanes %b",
                           presented, group.stamp, group.lanes));
            return;
        end
        for (int lane = 0; lane < LANES; lane++)
            if (presented[lane] && stamps[lane] != group.stamp)
                fail($sformatf("restore: lane %0d stamp %h, replay group stamp %h", lane, stamps[lane], group.stamp));
    endfunction

    // ------------------------------------------------------------------------
    // Fabric transmit drive
    // ------------------------------------------------------------------------

    function automatic void drive_fab_tx(int e);
        for (int lane = 0; lane < LANES; lane++) begin
            if (!tx_holding[lane] && $urandom_range(99) < tx_percent[lane]) begin
                logic [63:0] payload;
                payload = {8'hB0 + 8'(lane), 36'({$urandom, 4'($urandom)}), 20'(tx_sequence[lane])};
                fab_tx_data[lane] = {16'($urandom), payload};
                tx_sequence[lane]++;
                tx_holding[lane] = 1;
            end
            fab_tx_valid[lane] = tx_holding[lane];
            if (!tx_holding[lane])
                fab_tx_data[lane] = {$urandom, $urandom, 16'($urandom)};
            if (fab_tx_ready[lane] === 1'b1 && !counter.view_advanced(e + 2) && outputs_judged(e))
                fail($sformatf("lane %0d: fab_tx_ready high after edge %0d, the view does not advance at edge %0d",
                               lane, e, e + 2));
            if (tx_holding[lane] && fab_tx_ready[lane] === 1'b1) begin
                tx_expected[lane].push_back(fab_tx_data[lane][63:0]);
                tx_sent_total[lane]++;
                tx_holding[lane] = 0;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Counter inputs
    // ------------------------------------------------------------------------

    function automatic void drive_sync(int e);
        bit run;
        run = run_setting && $urandom_range(99) < run_percent;
        if (pause_left > 0) begin
            run = 0;
            pause_left--;
        end else if (pause_at_count >= 0 && counter.at(e) == 64'(pause_at_count) && run_at_edge[e]) begin
            run = 0;
            pause_left = pause_length - 1;
            pause_at_count = -1;
        end
        sync_run = run;
        sync_load = load_request;
        load_request = 0;
    endfunction

    // ========================================================================
    // PHY receive models
    // ========================================================================

    for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_phy
        initial begin
            wait (counter != null);
            phy_lane(lane_index);
        end
    end

    // A flit with a random margin is timed only when it reaches the deskew
    // input in time and no earlier flit of the lane can still be presented at
    // or after its release edge. A third of the margins lie next to the
    // arrival boundary. A flit that arrives late is taken to need up to
    // LATE_PRESENT cycles to the fabric.
    localparam int LATE_PRESENT = 12;

    task automatic phy_lane(int lane);
        bit    send;
        bit    planned;
        bit    in_order;
        flit_t flit;
        int    expected_edge;
        int    margin;
        forever begin
            @(negedge rx_clk[lane]);
            phy_tick[lane]++;
            if (phy_period[lane] > 0)
                send = phy_budget[lane] != 0 && phy_tick[lane] % phy_period[lane] == 0;
            else
                send = phy_budget[lane] != 0 && phy_percent[lane] > 0 && $urandom_range(99) < phy_percent[lane];
            expected_edge = edge_count + phy_delta[lane];
            if (phy_drift[lane])
                expected_edge = edge_count + core_edges_until($realtime + rx_period_ns[lane] / 2.0);
            in_order = 1;
            margin = phy_margin[lane];
            planned = 0;
            if (phy_plan_edge[lane].size() > 0 && phy_plan_edge[lane][0] <= expected_edge) begin
                if (phy_plan_edge[lane][0] < expected_edge)
                    fail($sformatf("bench: lane %0d planned send at edge %0d missed", lane, phy_plan_edge[lane][0]));
                void'(phy_plan_edge[lane].pop_front());
                margin = phy_plan_margin[lane].pop_front();
                send = 1;
                planned = 1;
            end
            if (send && phy_spread[lane] && !planned) begin
                int due;
                int present;
                if ($urandom_range(2) == 0)
                    margin = phy_timed_margin[lane] + int'($urandom_range(2)) - 1;
                else
                    margin = phy_margin_low[lane] + int'($urandom_range(phy_margin_high[lane] - phy_margin_low[lane]));
                if (margin > phy_margin_high[lane])
                    margin = phy_margin_high[lane];
                due = expected_edge + margin;
                present = margin >= phy_timed_margin[lane] ? due : expected_edge + LATE_PRESENT;
                in_order = margin >= phy_timed_margin[lane] && due > phy_last_present[lane];
                if (present <= phy_last_present[lane])
                    present = phy_last_present[lane] + 1;
                phy_last_present[lane] = present;
            end
            if (send) begin
                logic [15:0] stamp;
                stamp = counter.view(expected_edge) + 16'(margin) - 16'(lat_target);
                flit = {stamp, 8'hA0 + 8'(lane), 36'({$urandom, 4'($urandom)}), 20'(phy_sequence[lane])};
                phy_rx_data[lane] = flit;
                phy_rx_valid[lane] = 1'b1;
            end else begin
                phy_rx_data[lane] = {16'($urandom), $urandom, $urandom};
                phy_rx_valid[lane] = 1'b0;
            end
            @(posedge rx_clk[lane]);
            if (!rx_rst_n[lane]) begin
                rx_low_edges[lane]++;
                rx_high_edges[lane] = 0;
            end else begin
                if (rx_high_edges[lane] == 0)
                    rx_low_edges[lane] = 0;
                rx_high_edges[lane]++;
            end
            if (send) begin
                bit optional;
                bit forbidden;
                int tag;
                if (edge_count != expected_edge && !phy_drift[lane])
                    fail($sformatf("bench: lane %0d send edge %0d, predicted %0d", lane, edge_count, expected_edge));
                phy_sequence[lane]++;
                phy_sent[lane]++;
                if (phy_budget[lane] > 0)
                    phy_budget[lane]--;
                optional = phy_optional[lane];
                tag = planned ? TAG_PLAN : phy_tag[lane];
                forbidden = 0;
                // receive reset: the port sees it after two registers, then ignores input until edge 5
                if (!rx_rst_n[lane]) begin
                    if (rx_low_edges[lane] <= 3) begin
                        optional = 1;
                        tag = TAG_RX_AFTER;
                    end else
                        forbidden = 1;
                end else if (rx_high_edges[lane] <= 4) begin
                    forbidden = 1;
                end
                // core reset: the write side drops flits until the read side leaves reset
                if (!rst_core_n)
                    forbidden = 1;
                else if (edge_count <= core_release_edge + 12) begin
                    optional = 1;
                    tag = TAG_CORE;
                end
                if (forbidden || phy_discard[lane])
                    phy_ignored[lane]++;
                else
                    rx_lanes[lane].push(flit, edge_count, optional,
                                        phy_timed[lane] && in_order && !planned && registers.latency == 16'(lat_target),
                                        tag);
            end
        end
    endtask

    // ========================================================================
    // Ring master
    // ========================================================================

    always @(negedge ring_clk) begin
        if (ring_checks && ring_rst_n && ring_edges > ring_release_edge + 4) begin
            if (!ring_out_frame && ring_out_data !== 8'h00)
                fail($sformatf("ring_out_data %h while idle", ring_out_data));
        end
        if (ring_out_frame === 1'b1) begin
            if (ring_collected == 0) begin
                ring_collect_edge = ring_edges;
                ring_collect_core = edge_count;
            end
            if (ring_collected < 12)
                ring_collect[95 - 8 * ring_collected -: 8] = ring_out_data;
            ring_collected++;
        end else if (ring_collected > 0) begin
            if (ring_collected != 12 && ring_checks)
                fail($sformatf("ring_out frame of %0d bytes", ring_collected));
            else if (ring_checks) begin
                ring_frames.push_back(ring_collect);
                ring_frame_edge.push_back(ring_collect_edge);
                ring_frame_core_edge.push_back(ring_collect_core);
            end
            ring_collected = 0;
        end
    end

    task automatic ring_put_frame(logic [95:0] frame, int length = 12);
        for (int i = 0; i < length; i++) begin
            @(negedge ring_clk);
            ring_in_frame = 1'b1;
            ring_in_data = frame_byte(frame, i);
            if (i == 0)
                ring_first_sent_edge = ring_edges + 1;
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
        ring_sent_core_edge = edge_count;
    endtask

    task automatic ring_wait_frame(int ring_cycles, output bit got, output logic [95:0] frame);
        got = 0;
        frame = '0;
        for (int i = 0; i < ring_cycles && ring_frames.size() == 0; i++)
            @(negedge ring_clk);
        if (ring_frames.size() > 0) begin
            got = 1;
            frame = ring_frames.pop_front();
            ring_response_edge = ring_frame_edge.pop_front();
            ring_response_core_edge = ring_frame_core_edge.pop_front();
        end
    endtask

    task automatic ring_serve(bit space, int operation, logic [15:0] address, logic [63:0] data,
                              output int status, output logic [63:0] read_data);
        logic [95:0] response;
        bit got;
        ring_frames.delete();
        ring_frame_edge.delete();
        ring_frame_core_edge.delete();
        ring_put_frame(make_frame(8'h00, 1'b0, 3'h0, space, 2'(operation), address, data));
        ring_wait_frame(200, got, response);
        status = -1;
        read_data = '0;
        if (!got) begin
            fail($sformatf("ring: no response to operation %0d at address %h", operation, address));
            return;
        end
        status = int'(frame_command(response)[6:4]);
        read_data = frame_data(response);
        if (frame_hop(response) != 8'h00 || !frame_command(response)[7])
            fail($sformatf("ring: response hop %h command %h", frame_hop(response), frame_command(response)));
        if (frame_address(response) != address)
            fail($sformatf("ring: response address %h, sent %h", frame_address(response), address));
        if (operation == OP_WRITE && read_data != data)
            fail($sformatf("ring: write response data %h, written %h", read_data, data));
    endtask

    // Every access is served by the process ring_server, so that the frame's
    // loops are compiled once and not at each of the many calls. A caller
    // hands its request over and waits in the same time step, so an access
    // takes the same ring edges as it would in the caller's own process. Two
    // accesses at once would drive the ring together, and fail.
    bit          ring_request_space;
    int          ring_request_operation;
    logic [15:0] ring_request_address;
    logic [63:0] ring_request_data;
    int          ring_reply_status;
    logic [63:0] ring_reply_data;
    bit          ring_serving = 0;
    event        ring_request, ring_reply;

    task automatic ring_access(bit space, int operation, logic [15:0] address, logic [63:0] data,
                               output int status, output logic [63:0] read_data);
        if (ring_serving) begin
            fail($sformatf("ring: operation %0d at address %h while another access is served", operation, address));
            status = -1;
            read_data = '0;
            return;
        end
        ring_serving = 1;
        ring_request_space = space;
        ring_request_operation = operation;
        ring_request_address = address;
        ring_request_data = data;
        -> ring_request;
        @(ring_reply);
        status = ring_reply_status;
        read_data = ring_reply_data;
    endtask

    initial begin : ring_server
        forever begin
            @(ring_request);
            ring_serve(ring_request_space, ring_request_operation, ring_request_address, ring_request_data,
                       ring_reply_status, ring_reply_data);
            ring_serving = 0;
            -> ring_reply;
        end
    end

    task automatic ring_write(logic [15:0] address, logic [63:0] data);
        int status;
        logic [63:0] read_data;
        ring_access(1'b0, OP_WRITE, address, data, status, read_data);
        if (status != RING_OK)
            fail($sformatf("ring: write of %h to register %h gave status %0d", data, address, status));
        else
            registers.write(address, data);
    endtask

    task automatic ring_read(logic [15:0] address, output logic [63:0] data);
        int status;
        ring_access(1'b0, OP_READ, address, '0, status, data);
        if (status != RING_OK)
            fail($sformatf("ring: read of register %h gave status %0d", address, status));
    endtask

    task automatic ring_expect(logic [15:0] address, logic [63:0] expected);
        logic [63:0] data;
        ring_read(address, data);
        if (data !== expected)
            fail($sformatf("ring: register %h reads %h, expected %h", address, data, expected));
    endtask

    task automatic ring_expect_stable(logic [15:0] address);
        logic [63:0] expected;
        void'(registers.stable_value(address, expected));
        ring_expect(address, expected);
    endtask

    task automatic read_status(output logic [63:0] status);
        ring_read(REG_STATUS, status);
    endtask

    task automatic wait_state(int state, int attempts);
        logic [63:0] status;
        for (int i = 0; i < attempts; i++) begin
            read_status(status);
            if (int'(status[2:0]) == state)
                return;
        end
        fail($sformatf("sequencer did not reach state %0d, STATUS %h", state, status));
    endtask

    task automatic read_lane_counts(int lane, output int lost, output int dropped, output int late, output int parity);
        logic [63:0] data;
        ring_read(REG_LANE_COUNTS + 16'(lane), data);
        lost = int'(data[15:0]);
        dropped = int'(data[31:16]);
        late = int'(data[47:32]);
        parity = int'(data[63:48]);
    endtask

    task automatic bank_access(int lane, bit stamp_bank, int index, int operation, logic [63:0] data,
                               output int status, output logic [63:0] read_data);
        ring_access(1'b1, operation, bank_address(lane, stamp_bank, index), data, status, read_data);
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    task automatic wait_edges(int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic start_up();
        #(6.0 * RING_PERIOD_NS);
        @(negedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
        ring_rst_n = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
            rx_rst_n[lane] = 1'b1;
        ring_release_edge = ring_edges;
        wait_edges(2);
        run_setting = 1;
        ring_checks = 1;
        repeat (4) @(negedge ring_clk);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_ready_percent[lane] = 100;
            rx_exact[lane] = 1;
        end
    endtask

    task automatic set_traffic(int phy, int margin, int transmit);
        for (int lane = 0; lane < LANES; lane++) begin
            phy_percent[lane] = phy;
            phy_margin[lane] = margin;
            phy_timed[lane] = 1;
            tx_percent[lane] = transmit;
        end
    endtask

    task automatic stop_traffic();
        for (int lane = 0; lane < LANES; lane++) begin
            phy_percent[lane] = 0;
            tx_percent[lane] = 0;
        end
    endtask

    // Waits for every PHY flit to reach the fabric and every fabric flit to leave
    task automatic drain(int limit);
        int left;
        for (int i = 0; i < limit; i++) begin
            left = 0;
            for (int lane = 0; lane < LANES; lane++)
                left += rx_lanes[lane].required_count() + tx_expected[lane].size() + int'(tx_holding[lane]);
            if (left == 0)
                return;
            @(negedge clk_core);
        end
        for (int lane = 0; lane < LANES; lane++)
            if (rx_lanes[lane].required_count() + tx_expected[lane].size() > 0)
                fail($sformatf("lane %0d: %0d receive and %0d transmit flits never arrived (first %h)", lane,
                               rx_lanes[lane].required_count(), tx_expected[lane].size(),
                               rx_lanes[lane].pending.size() > 0 ? rx_lanes[lane].pending[0].flit : 80'h0));
    endtask

    task automatic set_latency(int latency);
        stop_traffic();
        drain(400);
        wait_edges(8);
        ring_write(REG_LATENCY, 64'(latency));
        lat_target = latency;
    endtask

    task automatic arm_halt(longint unsigned halt_cycle);
        ring_write(REG_HALT_CYCLE, 64'(halt_cycle));
        ring_write(REG_CTRL, CTRL_ARM);
        armed_model = 1;
    endtask

    function automatic longint unsigned count_now();
        return counter.at(edge_count);
    endfunction

    task automatic wait_halt(int limit);
        for (int i = 0; i < limit && !ports_halted; i++)
            @(negedge clk_core);
        if (!ports_halted)
            fail("halt never reached the ports");
    endtask

    task automatic wait_budgets(int limit);
        int left;
        for (int i = 0; i < limit; i++) begin
            left = 0;
            for (int lane = 0; lane < LANES; lane++)
                if (phy_budget[lane] > 0)
                    left++;
            if (left == 0)
                break;
            @(negedge clk_core);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            phy_percent[lane] = 0;
            phy_budget[lane] = -1;
        end
    endtask

    // After HALTED: saved flits per lane against the model
    task automatic check_capture(logic [3:0] overflow_expected);
        logic [63:0] counts;
        logic [63:0] status;
        ring_expect(REG_HALT_STAMP, 64'(halt_stamp_model));
        read_status(status);
        if (status[7:4] != overflow_expected)
            fail($sformatf("STATUS.overflow %b, expected %b", status[7:4], overflow_expected));
        ring_read(REG_CAPTURE_COUNT, counts);
        for (int lane = 0; lane < LANES; lane++) begin
            int saved;
            saved = int'(counts[16 * lane +: 9]);
            if (overflow_expected[lane]) begin
                if (saved != SNAPSHOT_FLITS)
                    fail($sformatf("lane %0d: CAPTURE_COUNT %0d after overflow", lane, saved));
                while (rx_lanes[lane].pending.size() > SNAPSHOT_FLITS)
                    void'(rx_lanes[lane].pending.pop_back());
            end else if (saved != rx_lanes[lane].pending.size() && rx_lanes[lane].required_count() == rx_lanes[lane].pending.size())
                fail($sformatf("lane %0d: CAPTURE_COUNT %0d, %0d flits in flight at halt", lane, saved,
                               rx_lanes[lane].pending.size()));
        end
    endtask

    task automatic start_restore(bit with_groups);
        mask_taken = registers.restore_mask;
        if (with_groups) begin
            for (int lane = 0; lane < LANES; lane++) begin
                replay.stamps[lane].delete();
                foreach (rx_lanes[lane].pending[i])
                    replay.stamps[lane].push_back(rx_lanes[lane].pending[i].flit[79:64]);
            end
            replay.mask = mask_taken;
            replay.build(halt_stamp_model);
        end
        group_check = with_groups;
        groups_checked = 0;
        set_masked_aside();
        for (int lane = 0; lane < LANES; lane++) begin
            restore_first[lane] = -1;
            restore_last[lane] = -1;
            restore_count[lane] = 0;
            rx_mode[lane] = mask_taken[lane] ? MODE_HALTED : MODE_RESTORE;
        end
        seq_model = STATE_RESTORE;
        ring_write(REG_CTRL, CTRL_RESTORE);
    endtask

    // A masked lane presents none of its saved flits in the restore
    function automatic void set_masked_aside();
        for (int lane = 0; lane < LANES; lane++)
            if (mask_taken[lane])
                rx_lanes[lane].pending.delete();
    endfunction

    task automatic finish_restore(int limit);
        drain(limit);
        wait_state(STATE_RESTORED, 6);
        seq_model = STATE_RESTORED;
        if (group_check && replay.groups.size() != 0)
            fail($sformatf("restore: %0d replay groups never appeared", replay.groups.size()));
        if (group_check)
            note($sformatf("restore: %0d replay groups in order", groups_checked));
        group_check = 0;
        for (int lane = 0; lane < LANES; lane++)
            rx_mode[lane] = MODE_HALTED;
    endtask

    task automatic release_halt();
        release_pending = 1;
        ring_write(REG_CTRL, CTRL_RELEASE);
        ports_halted = 0;
        halt_edge = -1;
        seq_model = STATE_RUN;
        for (int lane = 0; lane < LANES; lane++)
            rx_mode[lane] = MODE_NORMAL;
        release_pending = 0;
        begin
            logic [63:0] status;
            read_status(status);
            if (status[2:0] != 3'(STATE_RUN))
                fail($sformatf("after release STATUS %h", status));
        end
    endtask

    task automatic check_counts(int lane, int lost, int dropped, int late_low_bound, int late_high_bound, int parity);
        int seen_lost, seen_dropped, seen_late, seen_parity;
        read_lane_counts(lane, seen_lost, seen_dropped, seen_late, seen_parity);
        if (lost >= 0 && seen_lost != lost)
            fail($sformatf("lane %0d: LANE_COUNTS.lost %0d, expected %0d", lane, seen_lost, lost));
        if (dropped >= 0 && seen_dropped != dropped)
            fail($sformatf("lane %0d: LANE_COUNTS.dropped %0d, expected %0d", lane, seen_dropped, dropped));
        if (late_low_bound >= 0 && (seen_late < late_low_bound || seen_late > late_high_bound))
            fail($sformatf("lane %0d: LANE_COUNTS.late %0d, expected %0d to %0d", lane, seen_late,
                           late_low_bound, late_high_bound));
        if (parity >= 0 && seen_parity != parity)
            fail($sformatf("lane %0d: LANE_COUNTS.parity %0d, expected %0d", lane, seen_parity, parity));
    endtask

    task automatic clear_counts();
        ring_write(REG_CTRL, CTRL_CLEAR);
        halt_missed_model = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            late_low[lane] = 0;
            late_high[lane] = 0;
            rx_lanes[lane].missing.delete();
        end
    endtask

    task automatic check_cycle_read();
        logic [63:0] data;
        longint unsigned low, high;
        ring_read(REG_CYCLE, data);
        low = counter.at(ring_sent_core_edge);
        high = counter.at(ring_response_core_edge);
        if (data[47:0] < low[47:0] || data[47:0] > high[47:0])
            fail($sformatf("CYCLE reads %0d, the model held %0d to %0d during the access", data[47:0], low, high));
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task automatic test_workload();
        longint unsigned halt_cycle;
        logic [63:0] restore_time;
        int restore_sent;
        real rate;
        start_up();
        ring_write(REG_LATENCY, 64'd24);
        lat_target = 24;

        // full line rate in both directions, fabric always ready; flits arrive
        // well ahead of release, so a slow capture would overflow the deskew
        set_traffic(100, 22, 100);
        rx_measure = 1;
        tx_measure = 1;
        ring_write(REG_DRAIN_TIME, 64'd300);
        halt_cycle = count_now() + 1200;
        arm_halt(halt_cycle);
        check_cycle_read();
        halt_strict = 1;
        wait_halt(3000);
        halt_strict = 0;
        rx_measure = 0;

        // a full snapshot: what is in flight plus what still arrives
        for (int lane = 0; lane < LANES; lane++) begin
            phy_budget[lane] = SNAPSHOT_FLITS - rx_lanes[lane].pending.size();
            tx_percent[lane] = 0;
        end
        wait_budgets(600);
        wait_edges(40);
        tx_measure = 0;
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        for (int lane = 0; lane < LANES; lane++) begin
            if (rx_lanes[lane].pending.size() != SNAPSHOT_FLITS)
                fail($sformatf("lane %0d: %0d flits saved, a full snapshot is %0d", lane,
                               rx_lanes[lane].pending.size(), SNAPSHOT_FLITS));
            check_counts(lane, 0, 0, 0, 0, 0);
        end
        // Capture writes are not seen at a port. Every flit of the snapshot
        // crossed the PHY port at line rate and none was dropped, so the rate
        // is taken over the PHY cycles of the saved flits.
        rate = 10.0;
        for (int lane = 0; lane < LANES; lane++) begin
            int first, last;
            first = rx_lanes[lane].pending[0].send_edge;
            last = rx_lanes[lane].pending[rx_lanes[lane].pending.size() - 1].send_edge;
            if (real'(SNAPSHOT_FLITS) / real'(last - first + 1) < rate)
                rate = real'(SNAPSHOT_FLITS) / real'(last - first + 1);
        end
        $display("FIGURE capture_rate %0.4f", rate);

        // restore with the fabric always ready
        start_restore(1);
        restore_sent = ring_sent_core_edge;
        finish_restore(2000);
        ring_read(REG_RESTORE_TIME, restore_time);
        report_restore(restore_time[15:0], restore_sent, 1);

        // back to normal operation
        release_halt();
        set_traffic(100, 22, 100);
        wait_edges(300);
        stop_traffic();
        drain(400);
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, 0, 0, 0);

        rate = 10.0;
        for (int lane = 0; lane < LANES; lane++)
            if (real'(rx_count[lane]) / real'(rx_last[lane] - rx_first[lane] + 1) < rate)
                rate = real'(rx_count[lane]) / real'(rx_last[lane] - rx_first[lane] + 1);
        $display("FIGURE rx_rate %0.4f", rate);
        rate = 10.0;
        for (int lane = 0; lane < LANES; lane++)
            if (real'(tx_count[lane]) / real'(tx_last[lane] - tx_first[lane] + 1) < rate)
                rate = real'(tx_count[lane]) / real'(tx_last[lane] - tx_first[lane] + 1);
        $display("FIGURE tx_rate %0.4f", rate);
    endtask

    // Restore figures and the cross-check of RESTORE_TIME against the ports
    task automatic report_restore(logic [15:0] restore_time, int restore_sent, bit full);
        int span_low, span_high;
        real rate;
        span_low = 0;
        span_high = 0;
        rate = 10.0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (restore_count[lane] == 0)
                continue;
            if (restore_last[lane] - restore_first[lane] > span_low)
                span_low = restore_last[lane] - restore_first[lane];
            if (restore_last[lane] - restore_sent > span_high)
                span_high = restore_last[lane] - restore_sent;
            if (real'(restore_count[lane]) / real'(restore_last[lane] - restore_first[lane] + 1) < rate)
                rate = real'(restore_count[lane]) / real'(restore_last[lane] - restore_first[lane] + 1);
        end
        if (int'(restore_time) < span_low || int'(restore_time) > span_high)
            fail($sformatf("RESTORE_TIME %0d, the ports show %0d to %0d cycles", restore_time, span_low, span_high));
        if (full) begin
            if (restore_time > 16'd261)
                fail($sformatf("full snapshot restored in %0d cycles, more than 261", restore_time));
            $display("FIGURE restore_rate %0.4f", rate);
            $display("FIGURE restore_cycles %0d", restore_time);
        end
    endtask

    // ========================================================================
    // Test: release compare across the view's range, capture and restore edges
    // ========================================================================

    // The counter is loaded with no flit in flight, so that every age the
    // model takes runs from the send edge on the loaded view.
    task automatic load_view(logic [15:0] start_view);
        logic [47:0] value;
        value = {16'($urandom), 16'($urandom), start_view - 16'd10};
        ring_write(REG_PRELOAD, 64'(value));
        load_request = 1;
        wait_edges(10);
    endtask

    // Flits of random margin and rate, in time and late, on a loaded view
    task automatic release_segment(int latency, logic [15:0] start_view, int cycles);
        stop_traffic();
        drain(400);
        wait_edges(8);
        ring_write(REG_LATENCY, 64'(latency));
        lat_target = latency;
        load_view(start_view);
        for (int lane = 0; lane < LANES; lane++) begin
            phy_spread[lane] = 1;
            phy_margin_low[lane] = -4;
            phy_margin_high[lane] = latency < 28 ? latency : 28;
            phy_timed[lane] = 1;
            phy_percent[lane] = (lane + seed) % 2 == 0 ? int'($urandom_range(100, 70)) : int'($urandom_range(40, 8));
            tx_percent[lane] = 50;
        end
        wait_edges(cycles);
        stop_traffic();
    endtask

    task automatic test_release();
        longint unsigned halt_cycle;
        logic [63:0] status;
        int ignored_before[LANES];
        start_up();
        ring_write(REG_DRAIN_TIME, 64'd6);
        ring_write(REG_LATENCY, 64'd24);
        lat_target = 24;
        clear_counts();

        // Arrival: the smallest margin that is not late. Timed flits of that
        // margin are due at the edge after they reach the deskew input.
        for (int lane = 0; lane < LANES; lane++) begin
            phy_timed[lane] = 0;
            phy_timed_margin[lane] = -1;
        end
        for (int margin = 10; margin >= 1; margin--) begin
            int late_before[LANES];
            for (int lane = 0; lane < LANES; lane++) begin
                late_before[lane] = late_low[lane];
                phy_margin[lane] = margin;
                phy_budget[lane] = 1;
                phy_percent[lane] = 100;
            end
            wait_budgets(20);
            wait_edges(16);
            drain(100);
            for (int lane = 0; lane < LANES; lane++)
                if (late_low[lane] > late_before[lane] && phy_timed_margin[lane] < 0)
                    phy_timed_margin[lane] = margin + 1;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            check_counts(lane, 0, 0, late_low[lane], late_high[lane], 0);
            if (phy_timed_margin[lane] < 2) begin
                fail($sformatf("lane %0d: no late boundary between margins 1 and 10", lane));
                phy_timed_margin[lane] = 8;
            end
            phy_optional[lane] = 1;
            phy_tag[lane] = TAG_DROP;
        end

        // The view is loaded so that, while flits arrive, it crosses the
        // latency (the window stops wrapping), the 16-bit wrap, or a power
        // of two in either end of the release window.
        for (int index = 0; index < 12; index++) begin
            int          scale;
            int          latency;
            int          lead;
            logic [15:0] boundary;
            logic [15:0] start_view;
            scale = 1 + (index * 5 + seed * 3) % 14;
            lead = int'($urandom_range(220, 60));
            latency = index % 8 < 4 ? int'($urandom_range(24, 1)) : int'($urandom_range(16'h7FFF, 25));
            boundary = 16'((2 * $urandom_range(16'hFFFF >> (scale + 1)) + 1) << scale);
            case (index % 8)
                0, 2, 4, 6: begin
                    latency = (1 << scale) + 1 + int'($urandom_range(40));
                    start_view = 16'(latency - 1 - lead);
                end
                1, 5:    start_view = 16'(-lead);
                3:       start_view = boundary + 16'(latency - 1 - lead);
                default: start_view = boundary - 16'(2 + lead);
            endcase
            release_segment(latency, start_view, 320);
        end
        wait_edges(60);
        drain(400);
        for (int lane = 0; lane < LANES; lane++) begin
            phy_spread[lane] = 0;
            rx_lanes[lane].retire_optional(TAG_DROP);
            check_counts(lane, 0, rx_lanes[lane].missing_count(TAG_DROP), late_low[lane], late_high[lane], 0);
            phy_optional[lane] = 0;
            phy_tag[lane] = TAG_NONE;
        end
        clear_counts();

        // LANE_COUNTS.late past 2^14, in odd seeds: every flit late on every lane
        set_latency(24);
        for (int lane = 0; lane < LANES; lane++) begin
            phy_timed[lane] = 0;
            phy_margin[lane] = -2;
            phy_percent[lane] = seed % 2 == 1 ? 100 : 0;
        end
        wait_edges(seed % 2 == 1 ? 16400 : 0);
        stop_traffic();
        drain(200);
        for (int lane = 0; lane < LANES; lane++) begin
            if (late_low[lane] < 16384 && seed % 2 == 1)
                fail($sformatf("lane %0d: only %0d late flits sent", lane, late_low[lane]));
            check_counts(lane, 0, 0, late_low[lane], late_high[lane], 0);
        end
        clear_counts();

        // Capture stays open while any receive path holds a flit. After halt
        // each lane in turn sends one flit every third cycle, alone for a
        // while, long after DRAIN_TIME has passed.
        set_traffic(100, 12, 100);
        halt_cycle = count_now() + 1500;
        arm_halt(halt_cycle);
        halt_strict = 1;
        wait_halt(3000);
        halt_strict = 0;
        stop_traffic();
        for (int cycle = 0; cycle < 240; cycle++) begin
            for (int lane = 0; lane < LANES; lane++)
                phy_period[lane] = (cycle >= 50 * lane && cycle < 50 * lane + 62) ? 3 : 0;
            @(negedge clk_core);
        end
        wait_edges(40);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);

        // Flits received after capture has closed, during the restore too,
        // are dropped and counted, while the fabric stalls at random
        for (int lane = 0; lane < LANES; lane++) begin
            ignored_before[lane] = phy_ignored[lane];
            phy_discard[lane] = 1;
            phy_percent[lane] = 40 + 20 * lane;
            rx_ready_percent[lane] = 60;
        end
        wait_edges(20);
        start_restore(0);
        finish_restore(3000);
        stop_traffic();
        wait_edges(40);
        for (int lane = 0; lane < LANES; lane++) begin
            phy_discard[lane] = 0;
            rx_ready_percent[lane] = 100;
            check_counts(lane, 0, phy_ignored[lane] - ignored_before[lane], late_low[lane], late_high[lane], 0);
        end
        read_status(status);
        if (status[11:4] != 8'h00)
            fail($sformatf("STATUS %h after a restore with received flits", status));
        release_halt();
        set_traffic(100, 12, 100);
        wait_edges(200);
        stop_traffic();
        drain(400);
    endtask

    // ========================================================================
    // Test: halt with fabric backpressure, restore with stalls
    // ========================================================================

    task automatic test_backpressure();
        longint unsigned halt_cycle;
        int extra[LANES];
        logic [63:0] status;
        logic [63:0] counts;
        start_up();
        ring_write(REG_LATENCY, 64'd20);
        lat_target = 20;
        ring_write(REG_DRAIN_TIME, 64'd48);

        // random backpressure; a lane that falls behind may drop, and counts it
        for (int lane = 0; lane < LANES; lane++) begin
            rx_ready_percent[lane] = 70 + 5 * lane;
            rx_exact[lane] = 0;
            phy_optional[lane] = 1;
            phy_tag[lane] = TAG_DROP;
        end
        set_traffic(60, 14, 70);
        wait_edges(700);
        stop_traffic();
        wait_edges(200);
        drain(200);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_DROP);
            check_counts(lane, 0, rx_lanes[lane].missing_count(TAG_DROP), late_low[lane], late_high[lane], 0);
            phy_optional[lane] = 0;
            phy_tag[lane] = TAG_NONE;
        end
        clear_counts();

        // fabric stalls on lanes 0 and 2 from H-4 until after halt
        halt_cycle = count_now() + 900;
        rx_hold_from_count = longint'(halt_cycle) - 4;
        rx_hold_mask = 4'b0101;
        set_traffic(50, 14, 80);
        for (int lane = 0; lane < LANES; lane++)
            rx_ready_percent[lane] = 85;
        arm_halt(halt_cycle);
        wait_halt(3000);

        // the remote transmit drains after halt: stamps beyond H on some lanes
        extra[0] = 12;
        extra[1] = 3;
        extra[2] = 14;
        extra[3] = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            phy_percent[lane] = extra[lane] > 0 ? 100 : 0;
            phy_budget[lane] = extra[lane] > 0 ? extra[lane] : -1;
            tx_percent[lane] = 0;
        end
        wait_budgets(200);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        ring_read(REG_CAPTURE_COUNT, counts);
        rx_hold_from_count = -1;
        rx_hold_mask = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            rx_hold_low[lane] = 0;
            rx_ready_percent[lane] = 50;
        end

        // restore under stalls; lane 1 then holds its last flits
        rx_hold_left[1] = 2;
        start_restore(0);
        for (int i = 0; i < 3000 && !rx_hold_low[1]; i++)
            @(negedge clk_core);
        wait_edges(30);
        read_status(status);
        if (status[2:0] != 3'(STATE_RESTORE))
            fail($sformatf("STATUS state %0d with lane 1 holding %0d restored flits", status[2:0],
                           rx_lanes[1].pending.size()));
        rx_hold_left[1] = -1;
        rx_hold_low[1] = 0;
        finish_restore(3000);
        for (int lane = 0; lane < LANES; lane++)
            if (restore_count[lane] != int'(counts[16 * lane +: 9]))
                fail($sformatf("lane %0d: %0d flits restored, CAPTURE_COUNT %0d", lane, restore_count[lane],
                               counts[16 * lane +: 9]));

        release_halt();
        for (int lane = 0; lane < LANES; lane++)
            rx_ready_percent[lane] = 80;
        set_traffic(50, 14, 60);
        wait_edges(300);
        stop_traffic();
        drain(400);
    endtask

    // ========================================================================
    // Test: deskew depth, full deskew at halt, replay order around H
    // ========================================================================

    task automatic test_deskew();
        int arrival[LANES];
        int sent[LANES];
        int late_seen[LANES];
        int latency;
        int worst;
        longint unsigned halt_cycle;
        logic [63:0] restore_time;
        int restore_sent;
        start_up();
        ring_write(REG_DRAIN_TIME, 64'd64);
        ring_write(REG_LATENCY, 64'd24);
        lat_target = 24;
        clear_counts();

        // arrival: single flits of shrinking margin; the first late one marks it
        for (int lane = 0; lane < LANES; lane++) begin
            phy_timed[lane] = 0;
            arrival[lane] = -1;
            late_seen[lane] = 0;
        end
        for (int margin = 20; margin >= 0; margin--) begin
            for (int lane = 0; lane < LANES; lane++) begin
                phy_margin[lane] = margin;
                phy_budget[lane] = 1;
                phy_percent[lane] = 100;
            end
            wait_budgets(20);
            wait_edges(30);
            drain(100);
            for (int lane = 0; lane < LANES; lane++)
                if (late_low[lane] > late_seen[lane]) begin
                    late_seen[lane] = late_low[lane];
                    if (arrival[lane] < 0)
                        arrival[lane] = margin + 1;
                end
        end
        worst = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            check_counts(lane, 0, 0, late_seen[lane], late_seen[lane], 0);
            if (arrival[lane] < 0 || late_seen[lane] != arrival[lane]) begin
                fail($sformatf("lane %0d: no clean late boundary, arrival %0d, %0d late", lane, arrival[lane],
                               late_seen[lane]));
                arrival[lane] = 8;
            end
            note($sformatf("lane %0d reaches the deskew input %0d cycles after the PHY port", lane, arrival[lane]));
            if (arrival[lane] > worst)
                worst = arrival[lane];
        end

        // spread of DESKEW_DEPTH cycles loses nothing, one more drops
        latency = worst + DESKEW_DEPTH + 2;
        set_latency(latency);
        clear_counts();
        for (int lane = 0; lane < LANES; lane++) begin
            phy_timed[lane] = 1;
            rx_exact[lane] = 1;
        end
        phy_margin[0] = arrival[0] + DESKEW_DEPTH;
        phy_margin[1] = arrival[1] + DESKEW_DEPTH;
        phy_margin[2] = arrival[2] + DESKEW_DEPTH + 1;
        phy_margin[3] = arrival[3];
        for (int lane = 0; lane < LANES; lane++) begin
            phy_optional[lane] = 1;
            phy_tag[lane] = TAG_DROP;
            sent[lane] = phy_sent[lane];
            phy_percent[lane] = 100;
        end
        wait_edges(120);
        for (int lane = 0; lane < LANES; lane++)
            phy_percent[lane] = 0;
        wait_edges(latency + 20);
        drain(200);
        for (int lane = 0; lane < LANES; lane++) begin
            int dropped;
            rx_lanes[lane].retire_optional(TAG_DROP);
            dropped = rx_lanes[lane].missing_count(TAG_DROP);
            if (lane == 2 && dropped == 0)
                fail($sformatf("lane 2: nothing dropped %0d cycles ahead of release, DESKEW_DEPTH %0d",
                               phy_margin[2] - arrival[2], DESKEW_DEPTH));
            if (lane != 2 && dropped != 0)
                fail($sformatf("lane %0d: %0d of %0d flits dropped %0d cycles ahead of release, DESKEW_DEPTH %0d",
                               lane, dropped, phy_sent[lane] - sent[lane], phy_margin[lane] - arrival[lane],
                               DESKEW_DEPTH));
            check_counts(lane, 0, dropped, 0, 0, 0);
            phy_optional[lane] = 0;
            phy_tag[lane] = TAG_NONE;
        end
        clear_counts();

        // halt with full deskew FIFOs on lanes 0 to 2, all at full rate
        phy_margin[2] = arrival[2] + DESKEW_DEPTH;
        for (int lane = 0; lane < LANES; lane++) begin
            phy_percent[lane] = 100;
            tx_percent[lane] = 100;
        end
        halt_cycle = count_now() + 800;
        arm_halt(halt_cycle);
        halt_strict = 1;
        wait_halt(3000);
        halt_strict = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            phy_budget[lane] = 24 + 2 * lane;
            tx_percent[lane] = 0;
        end
        wait_budgets(200);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, 0, 0, 0);

        // H rewritten far from the snapshot: the replay still orders by HALT_STAMP
        ring_write(REG_HALT_CYCLE, 64'(halt_cycle + 64'h7FFD));
        ring_expect_stable(REG_HALT_CYCLE);
        ring_expect(REG_HALT_STAMP, 64'(halt_stamp_model));
        start_restore(1);
        restore_sent = ring_sent_core_edge;
        finish_restore(2000);
        ring_read(REG_RESTORE_TIME, restore_time);
        report_restore(restore_time[15:0], restore_sent, 0);

        release_halt();
        set_traffic(100, arrival[0] + 4, 100);
        wait_edges(200);
        stop_traffic();
        drain(400);
    endtask

    // ========================================================================
    // Test: counter pauses and loads around H
    // ========================================================================

    task automatic test_halt_sync();
        longint unsigned halt_cycle;
        logic [63:0] status;
        logic [63:0] data;
        int sent_before[LANES];
        start_up();
        ring_write(REG_LATENCY, 64'd30);
        lat_target = 30;
        ring_write(REG_DRAIN_TIME, 64'd1);
        set_traffic(100, 22, 100);

        // sync_load of H: the counter jumps onto H and halts at once. The PHY
        // stops first, so that at halt the flits wait only in the deskew FIFOs
        // and the shortest capture time must still save them all.
        halt_cycle = count_now() + 5000;
        ring_write(REG_PRELOAD, 64'(halt_cycle));
        arm_halt(halt_cycle);
        halt_strict = 1;
        for (int lane = 0; lane < LANES; lane++)
            phy_percent[lane] = 0;
        wait_edges(6);
        load_request = 1;
        wait_halt(100);
        halt_strict = 0;
        stop_traffic();
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        ring_expect(REG_HALT_STAMP, 64'(halt_cycle[15:0]));
        start_restore(1);
        finish_restore(1000);
        release_halt();
        check_cycle_read();
        ring_write(REG_DRAIN_TIME, 64'd40);
        set_latency(16);

        // sync_run low at H-1 for longer than a ring access: no halt meanwhile
        set_traffic(100, 10, 100);
        halt_cycle = count_now() + 900;
        pause_length = 800;
        pause_at_count = longint'(halt_cycle) - 2;
        arm_halt(halt_cycle);
        for (int i = 0; i < 2000 && !(pause_left > 0); i++)
            @(negedge clk_core);
        stop_traffic();
        read_status(status);
        if (status[2:0] != 3'(STATE_RUN) || !status[3])
            fail($sformatf("counter paused at H-1: STATUS %h, expected RUN and armed", status));
        ring_read(REG_CYCLE, data);
        if (data[47:0] != halt_cycle[47:0] - 48'd1)
            fail($sformatf("counter paused at H-1 reads %0d", data[47:0]));
        for (int i = 0; i < 2000 && pause_left > 0; i++)
            @(negedge clk_core);
        set_traffic(100, 10, 100);
        wait_halt(100);
        stop_traffic();
        wait_edges(20);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);

        // restore does not depend on the counter, which pauses at random
        run_percent = 40;
        start_restore(1);
        finish_restore(1000);
        run_percent = 100;

        // a match outside RUN is ignored and flagged
        halt_cycle = count_now() + 700;
        arm_halt(halt_cycle);
        for (int i = 0; i < 2000 && armed_model; i++)
            @(negedge clk_core);
        read_status(status);
        if (!status[16] || status[3] || status[2:0] != 3'(STATE_RESTORED))
            fail($sformatf("match in RESTORED: STATUS %h, expected halt_missed, disarmed, RESTORED", status));
        release_halt();
        clear_counts();
        read_status(status);
        if (status[16])
            fail("CTRL.clear left STATUS.halt_missed set");

        // sync_run low with traffic: nothing released, the deskew fills and drops
        for (int lane = 0; lane < LANES; lane++) begin
            phy_optional[lane] = 1;
            phy_tag[lane] = TAG_DROP;
            phy_timed[lane] = 0;
            rx_ready_percent[lane] = 90;
        end
        set_traffic(100, 10, 100);
        for (int lane = 0; lane < LANES; lane++)
            phy_timed[lane] = 0;
        wait_edges(50);
        run_setting = 0;
        wait_edges(8);
        for (int lane = 0; lane < LANES; lane++)
            sent_before[lane] = rx_lanes[lane].delivered;
        wait_edges(40);
        for (int lane = 0; lane < LANES; lane++)
            if (rx_lanes[lane].delivered != sent_before[lane])
                fail($sformatf("lane %0d: %0d flits released while the view was paused", lane,
                               rx_lanes[lane].delivered - sent_before[lane]));
        run_setting = 1;
        wait_edges(30);
        stop_traffic();
        wait_edges(60);
        drain(300);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_DROP);
            if (rx_lanes[lane].missing_count(TAG_DROP) == 0)
                fail($sformatf("lane %0d: a 40-cycle pause at full rate dropped nothing", lane));
            check_counts(lane, 0, rx_lanes[lane].missing_count(TAG_DROP), -1, -1, 0);
            phy_optional[lane] = 0;
            phy_tag[lane] = TAG_NONE;
        end
        check_cycle_read();

        // release compare across the latency range, flits in time and late
        for (int lane = 0; lane < LANES; lane++)
            rx_ready_percent[lane] = 100;
        for (int step = 0; step < 6; step++) begin
            int latency;
            latency = step == 0 ? 16'h0A3C : step == 1 ? 16'h55C3 : step == 2 ? 16'h7FEE :
                      int'($urandom_range(16'h7FF0, 24));
            set_latency(latency);
            clear_counts();
            set_traffic(100, step % 2 == 0 ? 10 : 14, 0);
            wait_edges(40);
            for (int lane = 0; lane < LANES; lane++) begin
                phy_margin[lane] = -3 - lane;
                phy_timed[lane] = 0;
            end
            wait_edges(12);
            stop_traffic();
            drain(200);
            for (int lane = 0; lane < LANES; lane++) begin
                if (late_low[lane] == 0)
                    fail($sformatf("lane %0d: no late flit seen at latency %0d", lane, latency));
                check_counts(lane, 0, 0, late_low[lane], late_high[lane], 0);
            end
        end
    endtask

    // ========================================================================
    // Test: each reset alone in mid-traffic
    // ========================================================================

    // Flits still in the receive FIFO may be lost and counted
    task automatic rx_reset_assert(int lane);
        for (int i = rx_lanes[lane].pending.size() - 12; i < rx_lanes[lane].pending.size(); i++)
            if (i >= 0 && rx_lanes[lane].pending[i].send_edge > edge_count - 12) begin
                rx_lanes[lane].pending[i].optional = 1;
                rx_lanes[lane].pending[i].tag = TAG_RX_BEFORE;
            end
        phy_optional[lane] = 1;
        phy_tag[lane] = TAG_RX_BEFORE;
        #(0.3 * period_ns);
        rx_rst_n[lane] = 1'b0;
        note($sformatf("receive reset of lane %0d asserted", lane));
    endtask

    // From the fifth rx_clk edge after release every flit counts
    task automatic rx_reset_release(int lane);
        @(negedge rx_clk[lane]);
        #(0.2 * period_ns);
        rx_rst_n[lane] = 1'b1;
        phy_optional[lane] = 0;
        phy_tag[lane] = TAG_NONE;
        note($sformatf("receive reset of lane %0d released", lane));
    endtask

    task automatic test_resets();
        logic [63:0] status;
        logic [63:0] data;
        int ring_status;
        int lost, dropped, late, parity;
        int missing_before, missing_after;
        int reset_lanes[2];
        logic [3:0] expected_rx_reset;
        // test mode in reset passes each reset port around its synchronizer
        test_mode = 1'b1;
        #(2.0 * RING_PERIOD_NS);
        test_mode = 1'b0;
        start_up();
        ring_write(REG_LATENCY, 64'd16);
        lat_target = 16;
        ring_write(REG_DRAIN_TIME, 64'd40);
        set_traffic(100, 10, 80);
        wait_edges(100);

        // receive resets of two lanes, each with its FIFO holding flits
        reset_lanes[0] = seed % LANES;
        reset_lanes[1] = (seed + 2) % LANES;
        expected_rx_reset = '0;
        foreach (reset_lanes[k]) begin
            rx_reset_assert(reset_lanes[k]);
            expected_rx_reset[reset_lanes[k]] = 1'b1;
            wait_edges(7);
        end
        wait_edges(40);
        read_status(status);
        if (status[15:12] != expected_rx_reset)
            fail($sformatf("STATUS.rx_reset %b during receive resets, expected %b", status[15:12], expected_rx_reset));
        foreach (reset_lanes[k]) begin
            rx_reset_release(reset_lanes[k]);
            wait_edges(37);
        end
        wait_edges(60);
        stop_traffic();
        drain(300);
        for (int lane = 0; lane < LANES; lane++) begin
            if (!expected_rx_reset[lane]) begin
                check_counts(lane, 0, 0, 0, 0, 0);
                continue;
            end
            rx_lanes[lane].retire_optional(-1);
            missing_before = rx_lanes[lane].missing_count(TAG_RX_BEFORE);
            missing_after = rx_lanes[lane].missing_count(TAG_RX_AFTER);
            read_lane_counts(lane, lost, dropped, late, parity);
            if (lost < missing_before || lost > missing_before + missing_after)
                fail($sformatf("lane %0d: LANE_COUNTS.lost %0d, %0d flits missing from before the reset and %0d after",
                               lane, lost, missing_before, missing_after));
            note($sformatf("receive reset of lane %0d: %0d flits lost, %0d ignored", lane, lost, phy_ignored[lane]));
        end
        read_status(status);
        if (status[15:12] != 4'b0000)
            fail($sformatf("STATUS.rx_reset %b after the receive resets", status[15:12]));

        // ring write, then a core reset alone in mid-traffic
        set_traffic(100, 10, 80);
        ring_write(REG_HALT_CYCLE, 64'd300);
        wait_edges(30);
        #(0.3 * period_ns);
        rst_core_n = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
            rx_lanes[lane].make_optional(TAG_CORE);
        note("core reset asserted");
        wait_edges(8);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_CORE);
            tx_expected[lane].delete();
        end
        wait_edges(30);

        // a ring access during the core reset is refused
        ring_access(1'b0, OP_READ, REG_ID, '0, ring_status, data);
        if (ring_status != RING_REFUSED_RESET)
            fail($sformatf("ring read during core reset: status %0d", ring_status));
        ring_access(1'b0, OP_WRITE, REG_LATENCY, 64'd99, ring_status, data);
        if (ring_status != RING_REFUSED_RESET)
            fail($sformatf("ring write during core reset: status %0d", ring_status));
        registers.reset();
        armed_model = 0;
        halt_missed_model = 0;
        run_setting = 0;
        @(negedge clk_core);
        #(0.25 * period_ns);
        rst_core_n = 1'b1;
        core_release_edge = edge_count + 1;
        for (int lane = 0; lane < LANES; lane++)
            phy_percent[lane] = 0;
        note("core reset released");
        for (int lane = 0; lane < LANES; lane++)
            tx_sent_total[lane] = 0;
        for (int lane = 0; lane < LANES; lane++)
            phy_timed[lane] = 0;

        // first accepting edge: transfers from edge 5, the counter from edge 5,
        // and fabric flits offered from edge 1 wait for sync_run
        wait_edges(30);
        for (int lane = 0; lane < LANES; lane++)
            if (tx_sent_total[lane] != 0)
                fail($sformatf("lane %0d: fabric flit accepted before sync_run after the core reset", lane));
        run_setting = 1;
        wait_edges(3);
        run_setting = 0;
        wait_edges(10);
        run_setting = 1;
        wait_edges(200);
        for (int lane = 0; lane < LANES; lane++) begin
            if (tx_sent_total[lane] == 0)
                fail($sformatf("lane %0d: no fabric flit accepted after the core reset", lane));
        end
        check_cycle_read();
        ring_expect_stable(REG_HALT_CYCLE);
        ring_expect_stable(REG_LATENCY);
        ring_expect(REG_CAPTURE_COUNT, 64'd0);
        read_status(status);
        if (status[3:0] != 4'(STATE_RUN))
            fail($sformatf("after the core reset STATUS %h", status));
        set_latency(16);
        for (int lane = 0; lane < LANES; lane++)
            rx_lanes[lane].retire_optional(TAG_CORE);
        set_traffic(100, 10, 80);
        wait_edges(100);

        // ring reset alone: frames dropped, core registers kept
        @(negedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
        ring_checks = 0;
        ring_frames.delete();
        ring_put_frame(make_frame(8'h00, 1'b0, 3'h0, 1'b0, 2'(OP_WRITE), REG_LATENCY, 64'd77));
        repeat (8) @(negedge ring_clk);
        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
            fail("ring_out not idle during ring reset");
        @(negedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edges;
        ring_checks = 1;
        repeat (3) @(negedge ring_clk);
        ring_expect_stable(REG_LATENCY);

        // ring reset while a write is pending: done once or not at all
        halt_missed_model = 0;
        ring_write(REG_HALT_CYCLE, 64'(count_now() + 200000));
        ring_frames.delete();
        ring_put_frame(make_frame(8'h00, 1'b0, 3'h0, 1'b0, 2'(OP_WRITE), REG_CTRL, CTRL_ARM));
        ring_rst_n = 1'b0;
        ring_checks = 0;
        repeat (20) @(negedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edges;
        repeat (3) @(negedge ring_clk);
        ring_checks = 1;
        ring_write(REG_CTRL, CTRL_DISARM);
        ring_access(1'b0, OP_WRITE, REG_LATENCY, 64'd16, ring_status, data);
        if (ring_status != RING_OK && ring_status != RING_OVERRUN)
            fail($sformatf("ring write after ring reset: status %0d", ring_status));
        wait_edges(1000);
        read_status(status);
        if (status[3])
            fail("a write pending at ring reset was repeated after a later disarm");
        ring_expect_stable(REG_HALT_CYCLE);
        ring_expect_stable(REG_LATENCY);
        ring_expect_stable(REG_DRAIN_TIME);

        stop_traffic();
        drain(400);
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, -1, -1, 0);

        // core reset at points across a ring read: refused, or served first
        run_setting = 0;
        for (int step = 0; step < 12; step++) begin
            real delay_ns;
            delay_ns = 149.0 + 1.0 * step + 0.1 * (seed % 10);
            fork
                begin
                    ring_access(1'b0, OP_READ, REG_ID, '0, ring_status, data);
                end
                begin
                    @(negedge ring_clk);
                    #(delay_ns);
                    rst_core_n = 1'b0;
                end
            join
            if (!(ring_status == RING_OK && data == ID_VALUE) && !(ring_status == RING_REFUSED_RESET && data == 64'd0))
                fail($sformatf("core reset %0.1f ns into a ring read: status %0d data %h", delay_ns, ring_status, data));
            note($sformatf("core reset %0.1f ns into a ring read: status %0d", delay_ns, ring_status));
            core_reset_release();
        end

        // core and ring reset together, the core released first: no write is
        // made, whichever way the request toggle stood. Passes 1 and 3 make
        // one more access, so that the toggle stands each way in some pass.
        for (int pass = 0; pass < 4; pass++) begin
            ring_write(REG_DRAIN_TIME, 64'(33 + pass));
            if (pass % 2 == 1)
                ring_expect_stable(REG_DRAIN_TIME);
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            ring_checks = 0;
            #(2.3 * period_ns);
            rst_core_n = 1'b0;
            repeat (1 + pass / 2) @(negedge ring_clk);
            core_reset_release();
            repeat (6) @(negedge ring_clk);
            #1.0;
            ring_rst_n = 1'b1;
            ring_release_edge = ring_edges;
            repeat (3) @(negedge ring_clk);
            ring_checks = 1;
            ring_expect_stable(REG_DRAIN_TIME);
            ring_expect_stable(REG_CTRL);
            read_status(status);
            if (status[3:0] != 4'(STATE_RUN))
                fail($sformatf("after core and ring reset STATUS %h", status));
        end
        run_setting = 1;
    endtask

    // Releases a core reset with the bench's model reset to match
    task automatic core_reset_release();
        registers.reset();
        armed_model = 0;
        halt_missed_model = 0;
        wait_edges(6);
        @(negedge clk_core);
        #(0.25 * period_ns);
        rst_core_n = 1'b1;
        core_release_edge = edge_count + 1;
        wait_edges(12);
    endtask

    // ========================================================================
    // Test: ring protocol, bank access, parity, overflow, repeated restore
    // ========================================================================

    task automatic test_ring();
        int ring_status;
        logic [63:0] data;
        logic [63:0] status;
        logic [95:0] frame;
        logic [95:0] seen;
        bit got;
        longint unsigned halt_cycle;
        rx_entry_t saved[LANES][$];
        logic [31:0] word;
        start_up();

        // registers
        ring_expect(REG_ID, ID_VALUE);
        ring_expect(REG_CTRL, 64'd0);
        ring_write(REG_HALT_CYCLE, '1);
        ring_expect_stable(REG_HALT_CYCLE);
        ring_write(REG_PRELOAD, 64'h1234_5678_9ABC_DEF0);
        ring_expect_stable(REG_PRELOAD);
        ring_write(REG_LATENCY, '1);
        ring_expect_stable(REG_LATENCY);
        ring_write(REG_DRAIN_TIME, 64'hFFFF_0140);
        ring_expect_stable(REG_DRAIN_TIME);
        ring_write(REG_ID, 64'd0);
        ring_expect(REG_ID, ID_VALUE);
        ring_write(REG_HALT_STAMP, 64'hFFFF);
        ring_expect(REG_HALT_STAMP, 64'd0);
        ring_write(REG_CYCLE, 64'd0);
        check_cycle_read();
        ring_access(1'b0, OP_READ, 16'h000C, '0, ring_status, data);
        if (ring_status != RING_BAD_ADDRESS || data != 64'd0)
            fail($sformatf("read of 000C: status %0d data %h", ring_status, data));
        ring_access(1'b0, OP_WRITE, 16'h0020, 64'd5, ring_status, data);
        if (ring_status != RING_BAD_ADDRESS)
            fail($sformatf("write of 0020: status %0d", ring_status));
        ring_access(1'b0, OP_NONE, REG_ID, '0, ring_status, data);
        if (ring_status != RING_NO_OPERATION)
            fail($sformatf("operation 0: status %0d", ring_status));
        ring_access(1'b0, OP_SPARE, REG_LATENCY, 64'd3, ring_status, data);
        if (ring_status != RING_NO_OPERATION)
            fail($sformatf("operation 3: status %0d", ring_status));
        ring_expect_stable(REG_LATENCY);

        // forwarding: hop count decremented, responses untouched, two cycles later
        ring_frames.delete();
        frame = make_frame(8'h02, 1'b0, 3'h0, 1'b0, 2'(OP_READ), REG_ID, 64'h0123_4567_89AB_CDEF);
        ring_put_frame(frame);
        ring_wait_frame(40, got, seen);
        if (!got || seen != make_frame(8'h01, 1'b0, 3'h0, 1'b0, 2'(OP_READ), REG_ID, 64'h0123_4567_89AB_CDEF))
            fail($sformatf("forwarded frame %h, sent %h", seen, frame));
        ring_wait_frame(40, got, seen);
        if (got)
            fail($sformatf("a frame for another node drew the response %h", seen));
        frame = make_frame(8'h00, 1'b1, 3'h4, 1'b1, 2'(OP_WRITE), 16'h0155, 64'hFEED_0000_0000_BEEF);
        ring_frames.delete();
        ring_put_frame(frame);
        ring_wait_frame(40, got, seen);
        if (!got || seen != frame)
            fail($sformatf("forwarded response %h, sent %h", seen, frame));
        check_forward_latency();

        // two frames at once: the later one is dropped, the next response says so
        ring_frames.delete();
        ring_put_frame(make_frame(8'h00, 1'b0, 3'h0, 1'b0, 2'(OP_READ), REG_ID, '0));
        for (int i = 0; i < 200 && ring_out_frame !== 1'b1; i++)
            @(negedge ring_clk);
        repeat (3) @(negedge ring_clk);
        ring_put_frame(make_frame(8'h00, 1'b0, 3'h0, 1'b0, 2'(OP_WRITE), REG_LATENCY, 64'd5));
        ring_wait_frame(60, got, seen);
        if (!got || frame_command(seen)[6:4] != 3'(RING_OK) || frame_data(seen) != ID_VALUE)
            fail($sformatf("first of two frames: response %h", seen));
        ring_wait_frame(60, got, seen);
        if (got)
            fail($sformatf("the dropped frame drew the response %h", seen));
        ring_access(1'b0, OP_READ, REG_LATENCY, '0, ring_status, data);
        if (ring_status != RING_OVERRUN || data != 64'hFFFF)
            fail($sformatf("response after a dropped frame: status %0d data %h", ring_status, data));

        // a frame for the node that ends before its twelfth byte: no response
        ring_frames.delete();
        ring_put_frame(make_frame(8'h00, 1'b0, 3'h0, 1'b0, 2'(OP_WRITE), REG_LATENCY, 64'd9), 7);
        ring_wait_frame(60, got, seen);
        if (got)
            fail($sformatf("a frame of 7 bytes drew the response %h", seen));
        ring_expect_stable(REG_LATENCY);

        // restore and release are ignored in RUN
        ring_write(REG_CTRL, CTRL_RESTORE);
        ring_write(REG_CTRL, CTRL_RELEASE);
        wait_edges(50);
        read_status(status);
        if (status[2:0] != 3'(STATE_RUN))
            fail($sformatf("STATUS %h after restore and release in RUN", status));

        // banks are closed in RUN
        bank_access(0, 1'b0, 0, OP_WRITE, 64'hDEAD, ring_status, data);
        if (ring_status != RING_REFUSED_STATE)
            fail($sformatf("bank write in RUN: status %0d", ring_status));
        bank_access(0, 1'b1, 0, OP_READ, '0, ring_status, data);
        if (ring_status != RING_REFUSED_STATE)
            fail($sformatf("bank read in RUN: status %0d", ring_status));

        // a snapshot that overflows on lane 3
        ring_write(REG_LATENCY, 64'd16);
        lat_target = 16;
        ring_write(REG_DRAIN_TIME, 64'd320);
        set_traffic(100, 12, 100);
        halt_cycle = count_now() + 900;
        arm_halt(halt_cycle);
        wait_halt(3000);
        phy_budget[0] = 4;
        phy_budget[1] = 0;
        phy_percent[1] = 0;
        phy_budget[2] = 10;
        phy_budget[3] = SNAPSHOT_FLITS + 6 - rx_lanes[3].pending.size();
        for (int lane = 0; lane < LANES; lane++)
            tx_percent[lane] = 0;
        bank_access(0, 1'b0, 0, OP_READ, '0, ring_status, data);
        if (ring_status != RING_REFUSED_STATE)
            fail($sformatf("bank read during capture: status %0d", ring_status));
        wait_budgets(600);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b1000);

        // flits that reach the tap after capture has closed are dropped
        phy_discard[0] = 1;
        phy_budget[0] = 3;
        phy_percent[0] = 100;
        wait_budgets(40);
        phy_discard[0] = 0;
        wait_edges(60);
        check_counts(0, 0, 3, -1, -1, 0);

        // bank words as captured
        check_bank_word(0, 0, rx_lanes[0].pending[0].flit);
        check_bank_word(3, SNAPSHOT_FLITS - 1, rx_lanes[3].pending[SNAPSHOT_FLITS - 1].flit);
        check_bank_word(2, 3, rx_lanes[2].pending[3].flit);

        // ring writes: a payload that breaks parity, a stamp parity bit, a zero word
        bank_access(1, 1'b0, 1, OP_WRITE, 64'h5A5A_0000_1111_0001, ring_status, data);
        if (ring_status != RING_OK)
            fail($sformatf("bank write in HALTED: status %0d", ring_status));
        rx_lanes[1].pending[1].flit[63:0] = 64'h5A5A_0000_1111_0001;
        word = stamp_word(rx_lanes[2].pending[0].flit) ^ 32'h0100_0000;
        bank_access(2, 1'b1, 0, OP_WRITE, 64'(word), ring_status, data);
        bank_access(0, 1'b1, 200, OP_WRITE, 64'd0, ring_status, data);
        bank_access(0, 1'b1, 200, OP_READ, '0, ring_status, data);
        if (ring_status != RING_OK || data != 64'd0)
            fail($sformatf("stamp word written zero reads %h, status %0d", data, ring_status));
        bank_access(0, 1'b0, 200, OP_WRITE, 64'hFFFF_FFFF_0000_1234, ring_status, data);
        bank_access(0, 1'b0, 200, OP_READ, '0, ring_status, data);
        if (data != 64'hFFFF_FFFF_0000_1234)
            fail($sformatf("payload word reads %h after a ring write", data));
        ring_access(1'b1, OP_READ, 16'h0800, '0, ring_status, data);
        if (ring_status != RING_BAD_ADDRESS)
            fail($sformatf("bank address 0800: status %0d", ring_status));

        // restore, then restore again from RESTORED
        for (int lane = 0; lane < LANES; lane++)
            saved[lane] = rx_lanes[lane].pending;
        rx_hold_left[3] = 4;
        start_restore(1);
        for (int i = 0; i < 3000 && !rx_hold_low[3]; i++)
            @(negedge clk_core);
        bank_access(3, 1'b1, 0, OP_READ, '0, ring_status, data);
        if (ring_status != RING_REFUSED_STATE)
            fail($sformatf("bank read during restore: status %0d", ring_status));
        rx_hold_left[3] = -1;
        rx_hold_low[3] = 0;
        finish_restore(1000);
        check_bank_word(2, 3, saved[2][3].flit);
        read_status(status);
        if (status[11:8] != 4'b0110)
            fail($sformatf("STATUS.parity_error %b, expected 0110", status[11:8]));
        check_counts(1, 0, 0, -1, -1, 1);
        check_counts(2, 0, 0, -1, -1, 1);
        for (int lane = 0; lane < LANES; lane++)
            rx_lanes[lane].pending = saved[lane];
        start_restore(1);
        finish_restore(1000);
        check_counts(3, 0, 0, -1, -1, 0);
        check_counts(2, 0, 0, -1, -1, 2);

        // a match outside RUN, then clear
        arm_halt(count_now() + 700);
        for (int i = 0; i < 2000 && armed_model; i++)
            @(negedge clk_core);
        read_status(status);
        if (!status[16] || status[2:0] != 3'(STATE_RESTORED))
            fail($sformatf("match in RESTORED: STATUS %h", status));
        clear_counts();
        read_status(status);
        if (status[16] || status[11:4] != 8'h00)
            fail($sformatf("STATUS %h after CTRL.clear", status));
        check_counts(2, 0, 0, 0, 0, 0);
        release_halt();

        // arm then disarm: no halt
        set_traffic(100, 12, 100);
        halt_cycle = count_now() + 3000;
        arm_halt(halt_cycle);
        ring_write(REG_CTRL, CTRL_DISARM);
        armed_model = 0;
        for (int i = 0; i < 5000 && count_now() < halt_cycle + 10; i++)
            @(negedge clk_core);
        if (ports_halted)
            fail("halted after a disarm");
        read_status(status);
        if (status[3:0] != 4'(STATE_RUN) || status[16])
            fail($sformatf("STATUS %h after arm and disarm", status));
        stop_traffic();
        drain(400);
    endtask

    task automatic check_bank_word(int lane, int index, flit_t flit);
        int ring_status;
        logic [63:0] data;
        bank_access(lane, 1'b0, index, OP_READ, '0, ring_status, data);
        if (ring_status != RING_OK || data != flit[63:0])
            fail($sformatf("lane %0d payload word %0d reads %h (status %0d), saved %h", lane, index, data,
                           ring_status, flit[63:0]));
        bank_access(lane, 1'b1, index, OP_READ, '0, ring_status, data);
        if (ring_status != RING_OK || data != 64'(stamp_word(flit)))
            fail($sformatf("lane %0d stamp word %0d reads %h (status %0d), expected %h", lane, index, data,
                           ring_status, stamp_word(flit)));
    endtask

    // A byte sampled at ring edge r is driven out at edge r+2
    task automatic check_forward_latency();
        logic [95:0] frame;
        int sent_edge;
        int seen_edge;
        ring_frames.delete();
        ring_frame_edge.delete();
        ring_frame_core_edge.delete();
        frame = make_frame(8'h05, 1'b0, 3'h0, 1'b0, 2'(OP_WRITE), REG_LATENCY, 64'h77);
        ring_put_frame(frame);
        sent_edge = ring_first_sent_edge;
        for (int i = 0; i < 40 && ring_frames.size() == 0; i++)
            @(negedge ring_clk);
        if (ring_frames.size() == 0) begin
            fail("no forwarded frame");
            return;
        end
        seen_edge = ring_frame_edge[0];
        if (seen_edge != sent_edge + 2)
            fail($sformatf("forwarded frame leaves %0d ring cycles after it arrived, specified 2",
                           seen_edge - sent_edge));
        ring_frames.delete();
        ring_frame_edge.delete();
        ring_frame_core_edge.delete();
    endtask

    // ========================================================================
    // Directed cases
    // ========================================================================

    // Quiet lanes at the given latency, fabric always ready, counts cleared
    task automatic case_start(int latency);
        set_latency(latency);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_ready_percent[lane] = 100;
            rx_exact[lane] = 1;
            phy_timed[lane] = 0;
            phy_optional[lane] = 0;
            phy_tag[lane] = TAG_NONE;
            phy_spread[lane] = 0;
            phy_period[lane] = 0;
            phy_budget[lane] = -1;
        end
        clear_counts();
    endtask

    // The smallest margin at which a lone flit is not late. A flit reaches
    // the fabric no earlier than this many edges after its send edge.
    task automatic find_timed_margin();
        for (int lane = 0; lane < LANES; lane++)
            phy_timed_margin[lane] = -1;
        for (int margin = 12; margin >= 1; margin--) begin
            int late_before[LANES];
            for (int lane = 0; lane < LANES; lane++) begin
                late_before[lane] = late_low[lane];
                phy_margin[lane] = margin;
                phy_budget[lane] = 1;
                phy_percent[lane] = 100;
            end
            wait_budgets(20);
            wait_edges(16);
            drain(100);
            for (int lane = 0; lane < LANES; lane++)
                if (late_low[lane] > late_before[lane] && phy_timed_margin[lane] < 0)
                    phy_timed_margin[lane] = margin + 1;
        end
        for (int lane = 0; lane < LANES; lane++)
            if (phy_timed_margin[lane] < 2) begin
                fail($sformatf("lane %0d: no late boundary between margins 1 and 12", lane));
                phy_timed_margin[lane] = 8;
            end
        clear_counts();
    endtask

    task automatic plan_send(int lane, int send_edge, int margin);
        phy_plan_edge[lane].push_back(send_edge);
        phy_plan_margin[lane].push_back(margin);
    endtask

    task automatic wait_plans(int limit);
        int left;
        for (int i = 0; i < limit; i++) begin
            left = 0;
            for (int lane = 0; lane < LANES; lane++)
                left += phy_plan_edge[lane].size();
            if (left == 0)
                return;
            @(negedge clk_core);
        end
        fail("bench: planned sends left over");
    endtask

    task automatic start_plan_check();
        for (int lane = 0; lane < LANES; lane++) begin
            plan_check[lane] = 1;
            plan_late[lane] = 0;
        end
    endtask

    // Every planned flit at its edge, and the late count exactly as planned
    task automatic finish_plan_check();
        drain(400);
        for (int lane = 0; lane < LANES; lane++) begin
            check_counts(lane, 0, 0, plan_late[lane], plan_late[lane], 0);
            plan_check[lane] = 0;
        end
    endtask

    // Waits until the counter model holds the given value after its last
    // edge, and returns that edge
    task automatic wait_count(longint unsigned value, int limit, output int value_edge);
        for (int i = 0; i < limit && counter.at(counter.last_edge()) != value; i++)
            @(negedge clk_core);
        value_edge = counter.last_edge();
        if (counter.at(value_edge) != value)
            fail($sformatf("bench: counter never read %0d", value));
    endtask

    // ------------------------------------------------------------------------
    // Stamps ahead of the lane view
    // ------------------------------------------------------------------------

    // A flit stamped k cycles ahead of the view at the edge at which it can
    // first be released has margin latency + timed margin + k.
    task automatic case_stamp_ahead();
        int latency;
        int base;
        latency = 40;
        case_start(latency);
        find_timed_margin();
        start_plan_check();

        // lone flits due exactly when they reach the release stage
        base = edge_count + 20;
        for (int i = 0; i < 32; i++)
            for (int lane = 0; lane < LANES; lane++)
                plan_send(lane, base + 5 * i, phy_timed_margin[lane]);
        wait_plans(400);
        wait_edges(30);

        // lone flits, 1 to 12 ahead, at every alignment of the view
        base = edge_count + 20;
        for (int i = 0; i < 192; i++)
            for (int lane = 0; lane < LANES; lane++)
                plan_send(lane, base + 5 * i, latency + phy_timed_margin[lane] + 1 + i % 12);
        wait_plans(2000);
        wait_edges(30);

        // a flit in time, then eight flits ahead of the view queued behind it
        base = edge_count + 20;
        for (int block = 0; block < 24; block++)
            for (int lane = 0; lane < LANES; lane++) begin
                plan_send(lane, base + 20 * block, phy_timed_margin[lane] + 6);
                for (int j = 1; j <= 8; j++)
                    plan_send(lane, base + 20 * block + j,
                              latency + phy_timed_margin[lane] + 6 + 1 + (block + j) % 10);
            end
        wait_plans(1000);
        wait_edges(30);

        // lone flits that the view reaches first wait for the full latency
        base = edge_count + 20;
        for (int i = 0; i < 12; i++)
            for (int lane = 0; lane < LANES; lane++)
                plan_send(lane, base + (latency + 6) * i, latency + phy_timed_margin[lane] - i % 3);
        wait_plans(1000);
        wait_edges(latency + 30);

        // Flits ahead of the view held in the release stage by a fabric stall
        // of 16 cycles. The first of the due window crosses an odd multiple
        // of 2^k a few cycles after the stall, and the stamps lie just above it.
        for (int k = 2; k < 16; k++) begin
            logic [15:0] boundary;
            longint unsigned count;
            int value_edge;
            int hold_from[LANES];
            boundary = 16'((2 * $urandom_range(16'hFFFF >> (k + 1)) + 1) << k);
            load_view(boundary - 16'd76);
            value_edge = -1;
            for (int i = 0; i < 200 && value_edge < 0; i++) begin
                count = counter.at(counter.last_edge());
                if (count[15:0] == boundary - 16'd56)
                    value_edge = counter.last_edge();
                else
                    @(negedge clk_core);
            end
            if (value_edge < 0)
                fail($sformatf("bench: view never reached %h", boundary - 16'd56));
            for (int lane = 0; lane < LANES; lane++) begin
                hold_from[lane] = value_edge + 33;
                for (int j = 0; j < 6; j++)
                    plan_send(lane, value_edge + 33 - phy_timed_margin[lane] + j,
                              latency + phy_timed_margin[lane] + 30);
            end
            for (int i = 0; i < 80; i++) begin
                @(negedge clk_core);
                for (int lane = 0; lane < LANES; lane++)
                    rx_hold_low[lane] = edge_count >= hold_from[lane] && edge_count < hold_from[lane] + 16;
            end
            drain(300);
        end
        finish_plan_check();
    endtask

    // ------------------------------------------------------------------------
    // Latency zero
    // ------------------------------------------------------------------------

    // Every flit is due at once and is late unless its stamp equals the view
    task automatic case_latency_zero();
        int base;
        case_start(24);
        find_timed_margin();
        set_latency(0);
        clear_counts();
        start_plan_check();
        base = edge_count + 20;
        for (int i = 0; i < 48; i++)
            for (int lane = 0; lane < LANES; lane++)
                plan_send(lane, base + 3 * i + i / 8, phy_timed_margin[lane] - 4 + i % 8);
        wait_plans(400);
        wait_edges(30);
        finish_plan_check();
        set_latency(24);
    endtask

    // ------------------------------------------------------------------------
    // Flits at the edges of halt
    // ------------------------------------------------------------------------

    // Halt at H with the counter paused for one cycle at H-1, so that the lane
    // view does not advance at E_H+2. Returns E_H as the counter model predicts it.
    task automatic arm_paused_halt(longint unsigned halt_cycle, output int halt_predicted);
        arm_halt(halt_cycle);
        pause_at_count = longint'(halt_cycle) - 2;
        pause_length = 1;
        wait_count(halt_cycle - 40, 2000, halt_predicted);
        halt_predicted += 41;
    endtask

    // Every flit in flight at halt is saved. The saved flits are not
    // restored, which other cases cover.
    task automatic close_halt();
        logic [63:0] counts;
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        ring_read(REG_CAPTURE_COUNT, counts);
        for (int lane = 0; lane < LANES; lane++) begin
            if (int'(counts[16 * lane +: 9]) != rx_lanes[lane].pending.size())
                fail($sformatf("lane %0d: CAPTURE_COUNT %0d, %0d flits in flight at halt", lane,
                               counts[16 * lane +: 9], rx_lanes[lane].pending.size()));
            rx_lanes[lane].pending.delete();
        end
        release_halt();
    endtask

    task automatic case_halt_edges();
        longint unsigned halt_cycle;
        int halt_predicted;
        int halt_at;
        int held_lane;
        logic [63:0] status;
        case_start(30);
        ring_write(REG_DRAIN_TIME, 64'd2);
        find_timed_margin();

        // With sync_run sampled low from E_H on, the view advances for the
        // last time at E_H+3. The last fabric transfer is then at E_H+2 and
        // its flit leaves at E_H+3, a flit offered for E_H+3 waits for the
        // release, and capture closes with every transmit pipeline empty. One
        // lane at a time offers those two flits, and every path is empty
        // before them.
        for (int lane = 0; lane < LANES; lane++) begin
            int sent_before;
            sent_before = tx_sent_total[lane];
            halt_cycle = count_now() + 1000;
            arm_halt(halt_cycle);
            pause_at_count = longint'(halt_cycle) - 1;
            pause_length = 400;
            wait_count(halt_cycle - 40, 2000, halt_predicted);
            halt_predicted += 40;
            while (edge_count < halt_predicted)
                @(negedge clk_core);
            #(0.1 * period_ns);
            tx_percent[lane] = 100;
            repeat (2) @(negedge clk_core);
            #(0.1 * period_ns);
            tx_percent[lane] = 0;
            wait_halt(200);
            if (halt_edge != halt_predicted || counter.view_advanced(halt_edge + 4))
                fail($sformatf("bench: halt at edge %0d, predicted %0d", halt_edge, halt_predicted));
            if (tx_sent_total[lane] != sent_before + 1 || !tx_holding[lane] || tx_expected[lane].size() != 0)
                fail($sformatf("lane %0d: %0d of the fabric flits offered for E_H+2 and E_H+3 taken, %0d not sent by E_H+3, expected the first taken and sent",
                               lane, tx_sent_total[lane] - sent_before, tx_expected[lane].size()));
            wait_edges(60);
            read_status(status);
            if (status[2:0] != 3'(STATE_HALTED))
                fail($sformatf("lane %0d fabric flit offered for E_H+3 with the view stopped: STATUS %h, expected HALTED",
                               lane, status));
            for (int i = 0; i < 1000 && pause_left > 0; i++)
                @(negedge clk_core);
            close_halt();
        end

        // A received flit held in the output register by the fabric at E_H+3,
        // with every other path empty, on one lane
        held_lane = seed % LANES;
        halt_cycle = count_now() + 1000;
        rx_hold_from_count = longint'(halt_cycle) - 12;
        rx_hold_mask = 4'b0001 << held_lane;
        arm_paused_halt(halt_cycle, halt_predicted);
        plan_send(held_lane, halt_predicted - 30, 22);
        wait_count(halt_cycle, 100, halt_at);
        if (!rx_presenting[held_lane])
            fail($sformatf("bench: lane %0d holds no flit at the fabric at H", held_lane));
        wait_halt(200);
        if (halt_edge != halt_predicted || counter.view_advanced(halt_edge + 2))
            fail($sformatf("bench: halt at edge %0d, predicted %0d", halt_edge, halt_predicted));
        rx_hold_from_count = -1;
        rx_hold_mask = '0;
        rx_hold_low[held_lane] = 0;
        close_halt();

        // A received flit read from the receive FIFO in the cycle before
        // E_H+3, with every other path empty, on each lane in turn
        for (int lane = 0; lane < LANES; lane++) begin
            halt_cycle = count_now() + 1000;
            arm_paused_halt(halt_cycle, halt_predicted);
            plan_send(lane, halt_predicted + 4 - phy_timed_margin[lane], 10);
            wait_halt(200);
            if (halt_edge != halt_predicted)
                fail($sformatf("bench: halt at edge %0d, predicted %0d", halt_edge, halt_predicted));
            close_halt();
        end
    endtask

    // ------------------------------------------------------------------------
    // Receive clock faster than the core clock
    // ------------------------------------------------------------------------

    // A burst of RX_FAST_BURST flits on a receive clock RX_FAST_PPM above
    // the core clock loses nothing. The burst then goes on as long again:
    // flits that find the receive FIFO full are lost uncounted, and the rest
    // arrive once each and in order. The lanes keep the drifted phase.
    task automatic case_rx_fast();
        int sent_before[LANES];
        int left;
        case_start(24);
        for (int lane = 0; lane < LANES; lane++) begin
            phy_drift[lane] = 1;
            rx_exact[lane] = 0;
            phy_margin[lane] = 20;
            rx_period_ns[lane] = period_ns * (1.0 - real'(RX_FAST_PPM) * 1.0e-6);
            sent_before[lane] = phy_sent[lane];
            phy_budget[lane] = 2 * RX_FAST_BURST;
            phy_percent[lane] = 100;
        end
        for (int i = 0; i < 3 * RX_FAST_BURST; i++) begin
            @(negedge clk_core);
            left = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (phy_sent[lane] - sent_before[lane] >= RX_FAST_BURST) begin
                    phy_optional[lane] = 1;
                    phy_tag[lane] = TAG_DROP;
                end
                if (phy_budget[lane] > 0)
                    left++;
            end
            if (left == 0)
                break;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            rx_period_ns[lane] = period_ns;
            phy_percent[lane] = 0;
            phy_budget[lane] = -1;
        end
        wait_edges(60);
        drain(400);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_DROP);
            note($sformatf("lane %0d: %0d flits lost to a full receive FIFO past the burst limit", lane,
                           rx_lanes[lane].missing_count(TAG_DROP)));
            check_counts(lane, 0, 0, late_low[lane], late_high[lane], 0);
            phy_optional[lane] = 0;
            phy_tag[lane] = TAG_NONE;
        end
    endtask

    // ------------------------------------------------------------------------
    // Receive traffic through restore and release
    // ------------------------------------------------------------------------

    // Flits that arrive after capture has closed are dropped, during the
    // restore too. Around the release they may be dropped or delivered, and
    // from the edge at which the lanes leave halt they are delivered. A flit
    // delivered around the release is held to the release rule only in the
    // strict form of the case.
    task automatic case_release_edge();
        edge_strict = 1;
        case_release_traffic();
    endtask

    task automatic case_release_traffic();
        longint unsigned halt_cycle;
        int ignored_before[LANES];
        case_start(24);
        ring_write(REG_DRAIN_TIME, 64'd40);
        for (int lane = 0; lane < LANES; lane++)
            rx_exact[lane] = 0;
        set_traffic(100, 12, 0);
        halt_cycle = count_now() + 1000;
        arm_halt(halt_cycle);
        wait_halt(2000);
        stop_traffic();
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);

        for (int lane = 0; lane < LANES; lane++) begin
            ignored_before[lane] = phy_ignored[lane];
            phy_discard[lane] = 1;
            phy_percent[lane] = 100;
        end
        wait_edges(20);
        start_restore(1);
        finish_restore(2000);
        wait_edges(40);

        // The lanes can leave halt at any edge of the release access, so
        // these flits are dropped or delivered
        for (int lane = 0; lane < LANES; lane++) begin
            phy_discard[lane] = 0;
            phy_optional[lane] = 1;
            phy_tag[lane] = TAG_EDGE;
            rx_mode[lane] = MODE_NORMAL;
        end
        release_pending = 1;
        ring_write(REG_CTRL, CTRL_RELEASE);
        ports_halted = 0;
        halt_edge = -1;
        seq_model = STATE_RUN;
        release_pending = 0;
        for (int i = 0; i < 400 && fab_tx_ready[0] !== 1'b1; i++)
            @(negedge clk_core);
        wait_edges(2);
        for (int lane = 0; lane < LANES; lane++)
            phy_optional[lane] = 0;
        wait_edges(200);
        stop_traffic();
        drain(400);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_EDGE);
            check_counts(lane, 0, phy_ignored[lane] - ignored_before[lane] + rx_lanes[lane].missing_count(TAG_EDGE),
                         late_low[lane], late_high[lane], 0);
            phy_tag[lane] = TAG_NONE;
        end
        edge_strict = 0;
    endtask

    // ------------------------------------------------------------------------
    // Received flits through the release, flit by flit
    // ------------------------------------------------------------------------

    // At full rate a flit sent at edge s enters the release stage at edge
    // s+T-1, T being its lane's timed margin, in halt mode as in normal
    // operation. The flit in the release stage at E_R+3 is then the one sent
    // at E_R+4-T. Every earlier flit has left the release stage by E_R+3 and
    // is dropped and counted, and every later one is delivered by the rule.
    //
    // E_R lies a fixed number of core edges after the ring clock edge that
    // starts the CTRL write, because the ring and core clocks keep one phase.
    // That number is taken from the first release seen at fab_tx_ready.
    int          release_offset = -1;
    int          release_seen = -1;
    bit          release_acted = 0;
    int          release_ignored[LANES];
    int          release_dropped[LANES];
    logic [19:0] release_first[LANES];
    rx_entry_t   release_saved[LANES][$];

    // Halts with every lane at full rate, margin T plus extra, and waits for
    // HALTED. PHY flits then go on at full rate, each dropped and counted.
    task automatic halt_full_rate(int extra, bit keep_saved);
        longint unsigned halt_cycle;
        clear_counts();
        for (int lane = 0; lane < LANES; lane++) begin
            phy_margin[lane] = phy_timed_margin[lane] + extra;
            phy_timed[lane] = 1;
            phy_percent[lane] = 100;
            tx_percent[lane] = 0;
            release_dropped[lane] = 0;
        end
        halt_cycle = count_now() + 900;
        arm_halt(halt_cycle);
        wait_halt(2000);
        stop_traffic();
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        for (int lane = 0; lane < LANES; lane++) begin
            release_saved[lane] = rx_lanes[lane].pending;
            if (!keep_saved)
                rx_lanes[lane].pending.delete();
            release_ignored[lane] = phy_ignored[lane];
            phy_discard[lane] = 1;
            phy_percent[lane] = 100;
        end
        wait_edges(20);
    endtask

    // Leaves 40 idle PHY cycles, in which every receive chain empties, since
    // in halt mode it moves one step per cycle. A restore from RESTORED
    // stalls the chain for one cycle, and the deskew FIFO keeps that flit
    // under full-rate traffic, so the flits would reach the release stage a
    // cycle later than T says.
    task automatic phy_gap();
        for (int lane = 0; lane < LANES; lane++)
            phy_percent[lane] = 0;
        wait_edges(40);
        for (int lane = 0; lane < LANES; lane++)
            phy_percent[lane] = 100;
    endtask

    // Restores with the given CTRL write, from HALTED or RESTORED, the saved
    // flits added again when a restore has already delivered them
    task automatic restore_saved(logic [63:0] command, bit again);
        mask_taken = registers.restore_mask;
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_EDGE);
            if (again)
                foreach (release_saved[lane][i])
                    rx_lanes[lane].pending.push_back(release_saved[lane][i]);
            replay.stamps[lane].delete();
            foreach (rx_lanes[lane].pending[i])
                replay.stamps[lane].push_back(rx_lanes[lane].pending[i].flit[79:64]);
            restore_first[lane] = -1;
            restore_last[lane] = -1;
            restore_count[lane] = 0;
            rx_mode[lane] = mask_taken[lane] ? MODE_HALTED : MODE_RESTORE;
        end
        replay.mask = mask_taken;
        replay.build(halt_stamp_model);
        set_masked_aside();
        group_check = 1;
        groups_checked = 0;
        seq_model = STATE_RESTORE;
        ring_write(REG_CTRL, command);
    endtask

    // Finds E_R, at fab_tx_ready or from the offset, and sorts the flits
    // sent through the release
    task automatic release_watch(int start_edge, bit classify, logic [3:0] held);
        logic [3:0] ready_before;
        logic [3:0] ready;
        string      view_state;
        release_acted = 1;
        ready_before = '0;
        if (release_seen < 0) begin
            for (int i = 0; i < 1000 && fab_tx_ready[0] !== 1'b1; i++) begin
                for (int lane = 0; lane < LANES; lane++)
                    ready_before[lane] = fab_tx_ready[lane] === 1'b1;
                @(negedge clk_core);
            end
            release_seen = edge_count - 3;
            if (fab_tx_ready[0] !== 1'b1 || !counter.view_advanced(edge_count + 2))
                fail($sformatf("bench: release not placed at fab_tx_ready (edge %0d)", edge_count));
            seq_model = STATE_RUN;
            if (release_offset < 0) begin
                release_offset = release_seen - start_edge;
                note($sformatf("release: E_R %0d, %0d edges after the ring clock edge that started the write",
                               release_seen, release_offset));
            end else if (release_seen != start_edge + release_offset)
                fail($sformatf("release: E_R %0d, %0d edges after the write started, earlier %0d",
                               release_seen, release_seen - start_edge, release_offset));
        end else begin
            while (edge_count < release_seen)
                @(negedge clk_core);
            seq_model = STATE_RUN;
            while (edge_count < release_seen + 3) begin
                for (int lane = 0; lane < LANES; lane++)
                    ready_before[lane] = fab_tx_ready[lane] === 1'b1;
                @(negedge clk_core);
            end
        end

        // every lane leaves halt at E_R+3, seen where the view advances at E_R+5
        for (int lane = 0; lane < LANES; lane++)
            ready[lane] = fab_tx_ready[lane] === 1'b1;
        if (ready_before != 4'b0000)
            fail($sformatf("release: fab_tx_ready %b at E_R+2 (E_R %0d)", ready_before, release_seen));
        if (counter.view_advanced(release_seen + 5)) begin
            if (ready == 4'b0000)
                release_acted = 0;
            else if (ready != 4'b1111)
                fail($sformatf("release: fab_tx_ready %b at E_R+3 (E_R %0d)", ready, release_seen));
        end
        if (!release_acted) begin
            for (int lane = 0; lane < LANES; lane++)
                phy_discard[lane] = 1;
            return;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            rx_entry_t   kept[$];
            int          boundary;
            int          dropped;
            bit          found;
            logic [19:0] first;
            boundary = release_seen + 4 - phy_timed_margin[lane];
            dropped = 0;
            found = 0;
            kept.delete();
            foreach (rx_lanes[lane].pending[i]) begin
                rx_entry_t entry;
                entry = rx_lanes[lane].pending[i];
                if (entry.optional && entry.tag == TAG_EDGE) begin
                    if (entry.send_edge < boundary) begin
                        dropped++;
                        if (classify)
                            continue;
                    end else if (!found) begin
                        found = 1;
                        first = entry.flit[19:0];
                    end
                    if (classify) begin
                        entry.optional = 0;
                        entry.tag = TAG_NONE;
                    end
                end
                kept.push_back(entry);
            end
            if (dropped < 3 || !found)
                fail($sformatf("bench: lane %0d sent %0d flits before edge %0d and %0d from it", lane, dropped,
                               boundary, found));
            release_first[lane] = first;
            view_state = "advancing";
            if (!counter.view_advanced(release_seen + 3))
                view_state = "paused";
            note($sformatf("release: E_R %0d, view %s at E_R+3, lane %0d: first flit %0d sent at E_R+4-T %0d",
                           release_seen, view_state, lane, first, boundary));
            if (classify) begin
                rx_lanes[lane].pending = kept;
                release_dropped[lane] += dropped;
                phy_optional[lane] = 0;
                phy_tag[lane] = TAG_NONE;
            end
        end

        while (edge_count < release_seen + 20)
            @(negedge clk_core);
        for (int lane = 0; lane < LANES; lane++)
            if (held[lane])
                rx_hold_low[lane] = 0;
    endtask

    // Writes CTRL.release with every lane at full rate, from the ring clock
    // edge at start_at or the next one. E_R is predicted where the view is
    // paused. Lanes set in held keep fab_rx_ready low up to E_R+20. With
    // classify set, the flits sent before E_R+4-T are taken as dropped and
    // every later one is due for delivery.
    task automatic release_full_rate(bit predicted, bit classify, logic [3:0] held, int paused, int start_at);
        int          start_edge;
        int          halted_at;
        logic [63:0] status;
        halted_at = halt_edge;
        for (int lane = 0; lane < LANES; lane++) begin
            phy_discard[lane] = 0;
            phy_optional[lane] = 1;
            phy_tag[lane] = TAG_EDGE;
            if (rx_mode[lane] != MODE_RESTORE)
                rx_mode[lane] = MODE_NORMAL;
            if (held[lane] || paused > 0)
                rx_exact[lane] = 0;
            if (held[lane])
                rx_hold_low[lane] = 1;
        end
        ports_halted = 0;
        halt_edge = -1;
        do
            @(negedge ring_clk);
        while (edge_count < start_at);
        start_edge = edge_count;
        if (start_at >= 0 && start_edge != start_at)
            fail($sformatf("bench: CTRL write started at edge %0d, planned %0d", start_edge, start_at));
        release_seen = predicted ? start_edge + release_offset : -1;
        if (paused > 0) begin
            pause_at_count = longint'(count_now()) + 1;
            pause_length = release_offset + paused;
        end
        fork
            ring_write(REG_CTRL, CTRL_RELEASE);
            release_watch(start_edge, classify, held);
        join
        for (int lane = 0; lane < LANES; lane++) begin
            phy_optional[lane] = 0;
            phy_tag[lane] = TAG_NONE;
        end

        // a release that did not act leaves the lanes halted and drops on
        read_status(status);
        if (release_acted) begin
            if (halt_edge < 0 && status[2:0] != 3'(STATE_RUN))
                fail($sformatf("release seen at the ports, STATUS %h", status));
        end else begin
            if (status[2:0] != 3'(STATE_HALTED) && status[2:0] != 3'(STATE_RESTORED))
                fail($sformatf("release not seen at the ports, STATUS %h", status));
            seq_model = int'(status[2:0]);
            halt_edge = halted_at;
            ports_halted = 1;
            for (int lane = 0; lane < LANES; lane++) begin
                rx_mode[lane] = MODE_HALTED;
                phy_discard[lane] = 1;
            end
        end
    endtask

    // Every flit sent after the release delivered, the drops counted exactly
    task automatic finish_full_rate();
        wait_edges(150);
        stop_traffic();
        drain(400);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_EDGE);
            check_counts(lane, 0, phy_ignored[lane] - release_ignored[lane] + release_dropped[lane] +
                         rx_lanes[lane].missing_count(TAG_EDGE), late_low[lane], late_high[lane], 0);
            rx_exact[lane] = 1;
            rx_hold_low[lane] = 0;
        end
    endtask

    // Quiet lanes at latency 24, DRAIN_TIME 8, T measured, and one release
    // from HALTED with the view running, which places E_R
    task automatic release_case_start();
        case_start(24);
        ring_write(REG_DRAIN_TIME, 64'd8);
        find_timed_margin();
        edge_strict = 1;
        halt_full_rate(0, 0);
        release_full_rate(0, 1, '0, 0, -1);
        finish_full_rate();
    endtask

    // ------------------------------------------------------------------------
    // Release with the view paused
    // ------------------------------------------------------------------------

    // sync_run is low from the start of the CTRL write to about E_R+10, so
    // the view pauses across E_R+3 and some cycles after. The flits from the
    // release stage at E_R+3 on wait in the deskew FIFO for the view.
    task automatic case_release_paused();
        release_case_start();
        halt_full_rate(0, 0);
        release_full_rate(1, 1, '0, 10, -1);
        finish_full_rate();
        edge_strict = 0;
    endtask

    // ------------------------------------------------------------------------
    // Release with the fabric stalled on two lanes
    // ------------------------------------------------------------------------

    // fab_rx_ready is low on two lanes from before E_R to E_R+20, so the
    // dropped flits leave the output register with ready low and later
    // flits wait in the skid buffer and the release stage.
    task automatic case_release_stalled();
        release_case_start();
        halt_full_rate(0, 0);
        release_full_rate(0, 1, 4'b0101 << (seed % 2), 0, -1);
        finish_full_rate();
        edge_strict = 0;
    endtask

    // ------------------------------------------------------------------------
    // Release straight after restore
    // ------------------------------------------------------------------------

    function automatic bit last_restored_held();
        for (int lane = 0; lane < LANES; lane++)
            if (!rx_hold_low[lane])
                return 0;
        return 1;
    endfunction

    // The last restored flit of every lane is held at the fabric port and
    // taken at E_R-gap, the gap growing from 1. RESTORED follows that
    // transfer, so a release at a small gap finds RESTORE and is ignored,
    // and the first that acts meets the lanes straight out of restore. The
    // skid buffer then holds a dropped flit at E_R+3, so the flit due at
    // E_R+4 waits and is counted late.
    task automatic case_release_restored();
        int ignored;
        release_case_start();
        halt_full_rate(0, 1);
        release_acted = 0;
        ignored = 0;
        for (int gap = 1; gap <= 8 && !release_acted; gap++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                rx_exact[lane] = 0;
                rx_hold_left[lane] = 1;
            end
            restore_saved(CTRL_RESTORE, gap > 1);
            for (int i = 0; i < 2000 && !last_restored_held(); i++)
                @(negedge clk_core);
            phy_gap();
            release_seen = -1;
            fork
                release_full_rate(1, 1, '0, 0, -1);
                begin
                    int last_edge;
                    while (release_seen < 0)
                        @(negedge clk_core);
                    last_edge = release_seen - gap;
                    while (edge_count < last_edge - 2)
                        @(negedge clk_core);
                    #(0.1 * period_ns);
                    for (int lane = 0; lane < LANES; lane++) begin
                        rx_hold_left[lane] = -1;
                        rx_hold_low[lane] = 0;
                    end
                    while (edge_count < last_edge)
                        @(negedge clk_core);
                    #(0.1 * period_ns);
                    for (int lane = 0; lane < LANES; lane++) begin
                        if (rx_lanes[lane].required_count() != 0)
                            fail($sformatf("bench: lane %0d holds %0d restored flits after edge %0d", lane,
                                           rx_lanes[lane].required_count(), last_edge));
                        rx_mode[lane] = MODE_NORMAL;
                    end
                    if (replay.groups.size() != 0)
                        fail($sformatf("restore: %0d replay groups never appeared", replay.groups.size()));
                    group_check = 0;
                end
            join
            if (release_acted)
                note($sformatf("release at E_R %0d, %0d edges after the last restored flit, acted", release_seen, gap));
            else begin
                note($sformatf("release at E_R %0d, %0d edges after the last restored flit, ignored", release_seen, gap));
                ignored++;
            end
        end
        if (!release_acted)
            fail("release after the restore never acted");
        else if (ignored == 0)
            fail("bench: release acted at the smallest gap, so none met RESTORE");
        finish_full_rate();
        edge_strict = 0;
    endtask

    // ------------------------------------------------------------------------
    // Restore and release in one CTRL write
    // ------------------------------------------------------------------------

    // In HALTED and then in RESTORED the restore acts, the lanes stay halted
    // and the banks keep their flits. A release then returns the lanes to RUN.
    task automatic case_restore_release();
        logic [63:0] counts;
        release_case_start();
        halt_full_rate(8, 1);
        for (int pass = 0; pass < 2; pass++) begin
            restore_saved(CTRL_RESTORE | CTRL_RELEASE, pass > 0);
            finish_restore(2000);
            ring_read(REG_CAPTURE_COUNT, counts);
            for (int lane = 0; lane < LANES; lane++)
                if (int'(counts[16 * lane +: 9]) != release_saved[lane].size() ||
                    restore_count[lane] != release_saved[lane].size())
                    fail($sformatf("lane %0d: CAPTURE_COUNT %0d, %0d flits restored, %0d saved", lane,
                                   counts[16 * lane +: 9], restore_count[lane], release_saved[lane].size()));
        end
        phy_gap();
        release_full_rate(0, 1, '0, 0, -1);
        finish_full_rate();
        edge_strict = 0;
    endtask

    // ------------------------------------------------------------------------
    // Core reset across the release
    // ------------------------------------------------------------------------

    // A core reset alone whose first reset edge is E_R+2, then E_R+5, with
    // every lane at full rate. The ports stay quiet through the reset, the
    // sequencer and counters read zero after it, and traffic resumes.
    task automatic case_release_core_reset();
        release_case_start();
        for (int step = 0; step < 2; step++) begin
            int          start_edge;
            int          reset_edge;
            int          ring_status;
            logic [63:0] data;
            halt_full_rate(0, 0);
            for (int lane = 0; lane < LANES; lane++) begin
                phy_discard[lane] = 0;
                phy_optional[lane] = 1;
                phy_tag[lane] = TAG_EDGE;
                rx_mode[lane] = MODE_NORMAL;
            end
            ports_halted = 0;
            halt_edge = -1;
            @(negedge ring_clk);
            start_edge = edge_count;
            reset_edge = start_edge + release_offset + (step == 0 ? 2 : 5);
            fork
                ring_access(1'b0, OP_WRITE, REG_CTRL, CTRL_RELEASE, ring_status, data);
                begin
                    while (edge_count < reset_edge - 3)
                        @(negedge clk_core);
                    #(0.3 * period_ns);
                    rst_core_n = 1'b0;
                    for (int lane = 0; lane < LANES; lane++)
                        rx_lanes[lane].make_optional(TAG_CORE);
                    note($sformatf("core reset asserted, first reset edge E_R+%0d", reset_edge - start_edge - release_offset));
                end
            join
            if (ring_status != RING_OK && ring_status != RING_REFUSED_RESET)
                fail($sformatf("release write across a core reset: status %0d", ring_status));
            note($sformatf("release write across the core reset: status %0d", ring_status));
            wait_edges(8);
            for (int lane = 0; lane < LANES; lane++) begin
                rx_lanes[lane].retire_optional(TAG_CORE);
                tx_expected[lane].delete();
                tx_holding[lane] = 0;
                phy_optional[lane] = 0;
                phy_tag[lane] = TAG_NONE;
            end
            registers.reset();
            armed_model = 0;
            halt_missed_model = 0;
            seq_model = STATE_RUN;
            run_setting = 0;
            wait_edges(20);
            @(negedge clk_core);
            #(0.25 * period_ns);
            rst_core_n = 1'b1;
            core_release_edge = edge_count + 1;
            stop_traffic();
            wait_edges(30);
            run_setting = 1;
            wait_edges(20);
            ring_expect(REG_STATUS, 64'd0);
            ring_expect(REG_CAPTURE_COUNT, 64'd0);
            for (int lane = 0; lane < LANES; lane++)
                check_counts(lane, 0, 0, 0, 0, 0);
            case_start(24);
            ring_write(REG_DRAIN_TIME, 64'd8);
            set_traffic(100, 0, 50);
            for (int lane = 0; lane < LANES; lane++)
                phy_margin[lane] = phy_timed_margin[lane];
            wait_edges(200);
            stop_traffic();
            drain(400);
            for (int lane = 0; lane < LANES; lane++)
                check_counts(lane, 0, 0, late_low[lane], late_high[lane], 0);
        end
        edge_strict = 0;
    endtask

    // ------------------------------------------------------------------------
    // Halt straight after release
    // ------------------------------------------------------------------------

    // A halt armed in HALTED or RESTORED whose match falls at E_R+1 to E_R+3,
    // each halt's flits restored before the next step. At E_R+3 the skid
    // buffer is empty in HALTED and after an idle gap, and holds a flit
    // straight after a restore. The flits that left the release stage up to
    // E_R+3 are dropped and counted as at any release, so the first saved
    // word is a flit sent at E_R+4-T or later, every flit that a halt saves
    // is restored after every flit delivered before it, and a flit that a
    // halt saves is not counted late. At E_R+3 after a restore one lane's
    // fabric ready is held low, so that the flit taken late at E_R+5 stays
    // in the output register and is saved.
    task automatic case_release_halt_again();
        int          lane;
        logic [63:0] counts;
        release_case_start();
        halt_full_rate(0, 0);
        lane = seed % LANES;
        for (int step = 0; step <= 4; step++) begin
            int              after;
            string           origin;
            int              start_at;
            int              ring_status;
            logic [63:0]     word;
            longint unsigned halt_cycle;
            after = step == 0 ? 1 : step == 2 ? 3 : 2;

            // the last halt's flits restored in saved order
            if (step > 0) begin
                start_restore(0);
                finish_restore(2000);
                for (int n = 0; n < LANES; n++) begin
                    if (restore_count[n] != int'(counts[16 * n +: 9]))
                        fail($sformatf("lane %0d: %0d flits restored, CAPTURE_COUNT %0d", n, restore_count[n],
                                       counts[16 * n +: 9]));
                    rx_lanes[n].retire_optional(TAG_EDGE);
                end
            end
            if (step == 4)
                break;
            if (step == 3)
                phy_gap();
            origin = step == 0 ? "HALTED" : step == 3 ? "RESTORED after a gap" : "RESTORED";
            for (int n = 0; n < LANES; n++)
                rx_exact[n] = 0;

            // E_R is placed from a ring clock edge chosen ahead
            @(negedge ring_clk);
            start_at = edge_count + 900;
            halt_cycle = count_now() + longint'(start_at + release_offset + after - edge_count);
            arm_halt(halt_cycle);
            fork
                release_full_rate(1, 0, step == 2 ? 4'b0001 << lane : 4'b0000, 0, start_at);
                begin
                    while (halt_edge < 0 || edge_count < halt_edge + 12)
                        @(negedge clk_core);
                    stop_traffic();
                end
            join
            if (halt_edge != release_seen + after)
                fail($sformatf("bench: halt at edge %0d, planned E_R+%0d (E_R %0d)", halt_edge, after, release_seen));
            wait_state(STATE_HALTED, 8);
            seq_model = STATE_HALTED;
            bank_access(lane, 1'b0, 0, OP_READ, '0, ring_status, word);
            if (ring_status != RING_OK)
                fail($sformatf("lane %0d: saved word 0 read with status %0d", lane, ring_status));
            else if (20'(word[19:0] - release_first[lane]) >= 20'h80000)
                fail($sformatf("lane %0d: halt at E_R+%0d from %s saved flit %0d, sent before flit %0d at E_R+4-T",
                               lane, after, origin, word[19:0], release_first[lane]));
            ring_read(REG_CAPTURE_COUNT, counts);
            for (int n = 0; n < LANES; n++) begin
                phy_discard[n] = 1;
                phy_percent[n] = 100;
            end
        end
        release_full_rate(0, 1, '0, 0, -1);
        finish_full_rate();
        edge_strict = 0;
    endtask

    // ------------------------------------------------------------------------
    // Overflow on every lane
    // ------------------------------------------------------------------------

    task automatic case_overflow();
        longint unsigned halt_cycle;
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd320);
        set_traffic(100, 12, 0);
        halt_cycle = count_now() + 1000;
        arm_halt(halt_cycle);
        wait_halt(2000);
        for (int lane = 0; lane < LANES; lane++)
            phy_budget[lane] = SNAPSHOT_FLITS + 1 + lane - rx_lanes[lane].pending.size();
        wait_budgets(600);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b1111);
        start_restore(1);
        finish_restore(1000);
        release_halt();
    endtask

    // ------------------------------------------------------------------------
    // Bank words and refused bank accesses
    // ------------------------------------------------------------------------

    task automatic case_bank_words();
        longint unsigned halt_cycle;
        int ring_status;
        logic [63:0] data;
        logic [63:0] pattern;
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd8);

        // a refused bank read returns zero, also after a read of non-zero data
        for (int lane = 0; lane < LANES; lane++) begin
            ring_expect(REG_ID, ID_VALUE);
            bank_access(lane, 1'(lane), 5, OP_READ, '0, ring_status, data);
            if (ring_status != RING_REFUSED_STATE || data != 64'd0)
                fail($sformatf("lane %0d bank read in RUN: status %0d data %h", lane, ring_status, data));
        end

        // every bit of both banks of every lane written and read as 1 and as 0
        halt_cycle = count_now() + 1000;
        arm_halt(halt_cycle);
        wait_halt(2000);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        for (int lane = 0; lane < LANES; lane++)
            for (int bank = 0; bank < 2; bank++)
                for (int pass = 0; pass < 2; pass++) begin
                    pattern = pass == 0 ? 64'h96C3_5A0F_F0A5_3C69 : 64'h693C_A5F0_0F5A_C396;
                    if (bank == 1)
                        pattern[63:32] = '0;
                    bank_access(lane, 1'(bank), 32 + lane, OP_WRITE, pattern, ring_status, data);
                    bank_access(lane, 1'(bank), 32 + lane, OP_READ, '0, ring_status, data);
                    if (ring_status != RING_OK || data != pattern)
                        fail($sformatf("lane %0d bank %0d word written %h reads %h, status %0d", lane, bank,
                                       pattern, data, ring_status));
                end
        release_halt();
    endtask

    // ------------------------------------------------------------------------
    // Restores of uneven snapshots
    // ------------------------------------------------------------------------

    // Replay groups of the saved flits, or -1 when their stamps leave a gap
    function automatic int consecutive_groups();
        replay_model plan;
        plan = new();
        for (int lane = 0; lane < LANES; lane++)
            foreach (rx_lanes[lane].pending[i])
                plan.stamps[lane].push_back(rx_lanes[lane].pending[i].flit[79:64]);
        plan.mask = registers.restore_mask;
        plan.build(halt_stamp_model);
        for (int i = 1; i < plan.groups.size(); i++)
            if (plan.groups[i].stamp != plan.groups[i - 1].stamp + 16'd1)
                return -1;
        return plan.groups.size();
    endfunction

    // Restores the saved flits with the replay groups checked. With one run
    // of stamps every lane re-injects one flit per cycle, and the restore
    // takes its groups plus the prefetch start, as 256 groups take 261 cycles.
    // A masked lane re-injects nothing.
    task automatic restore_consecutive();
        logic [63:0] counts;
        logic [63:0] restore_time;
        logic [3:0]  mask;
        int          restore_sent;
        int          groups;
        int          expected;
        mask = registers.restore_mask;
        ring_read(REG_CAPTURE_COUNT, counts);
        groups = consecutive_groups();
        if (groups < 0)
            fail("bench: the saved stamps leave a gap");
        start_restore(1);
        restore_sent = ring_sent_core_edge;
        finish_restore(2000);
        ring_read(REG_RESTORE_TIME, restore_time);
        report_restore(restore_time[15:0], restore_sent, 0);
        note($sformatf("restore: %0d groups in %0d cycles", groups, restore_time[15:0]));
        if (groups >= 0 && int'(restore_time[15:0]) > groups + 5)
            fail($sformatf("restore of %0d groups took %0d cycles, more than %0d", groups, restore_time[15:0],
                           groups + 5));
        for (int lane = 0; lane < LANES; lane++) begin
            expected = mask[lane] ? 0 : int'(counts[16 * lane +: 9]);
            if (restore_count[lane] != expected)
                fail($sformatf("lane %0d: %0d flits restored, CAPTURE_COUNT %0d, RESTORE_MASK %b", lane,
                               restore_count[lane], counts[16 * lane +: 9], mask));
            if (restore_count[lane] > 0 && restore_last[lane] - restore_first[lane] + 1 != restore_count[lane])
                fail($sformatf("lane %0d: %0d flits restored over %0d cycles", lane, restore_count[lane],
                               restore_last[lane] - restore_first[lane] + 1));
        end
    endtask

    // Lanes 1 and 2 run through the halt and send 150 and 40 flits more,
    // lane 0 starts 20 cycles into capture and lane 3 saves nothing, so
    // every lane holds its own count and lane 0 begins inside the others' run
    task automatic case_restore_uneven();
        logic [63:0] counts;
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd200);
        set_traffic(100, 12, 0);
        phy_percent[0] = 0;
        phy_percent[3] = 0;
        arm_halt(count_now() + 1000);
        wait_halt(2000);
        phy_budget[1] = 150;
        phy_budget[2] = 40;
        wait_edges(20);
        phy_budget[0] = 24;
        phy_percent[0] = 100;
        wait_budgets(400);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        ring_read(REG_CAPTURE_COUNT, counts);
        if (counts[8:0] != 9'd24 || counts[56:48] != 9'd0 || counts[24:16] <= counts[40:32] ||
            counts[40:32] <= counts[8:0])
            fail($sformatf("bench: CAPTURE_COUNT %h is not the uneven snapshot planned", counts));
        restore_consecutive();
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, -1, -1, 0);
        release_halt();
    endtask

    // Lane 2 is quiet through two halts. At the first it sends one flit 10
    // cycles into capture, inside the other lanes' run, and at the second it
    // saves nothing, so its word 0 still holds the flit already restored.
    // Reading one word too few loses that flit, and one word too many
    // re-injects it again.
    task automatic case_restore_single();
        logic [63:0] counts;
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd200);
        for (int pass = 0; pass < 2; pass++) begin
            set_traffic(100, 12, 0);
            phy_percent[2] = 0;
            arm_halt(count_now() + 1000);
            wait_halt(2000);
            for (int lane = 0; lane < LANES; lane++)
                if (lane != 2)
                    phy_budget[lane] = 40;
            if (pass == 0) begin
                wait_edges(10);
                phy_budget[2] = 1;
                phy_percent[2] = 100;
            end
            wait_budgets(400);
            wait_state(STATE_HALTED, 8);
            seq_model = STATE_HALTED;
            check_capture(4'b0000);
            ring_read(REG_CAPTURE_COUNT, counts);
            if (counts[40:32] != 9'(1 - pass))
                fail($sformatf("bench: lane 2 CAPTURE_COUNT %0d at halt %0d, planned %0d", counts[40:32], pass + 1,
                               1 - pass));
            restore_consecutive();
            for (int lane = 0; lane < LANES; lane++)
                check_counts(lane, 0, 0, -1, -1, 0);
            release_halt();
        end
    endtask

    // ------------------------------------------------------------------------
    // Parity error in one lane during restore
    // ------------------------------------------------------------------------

    // Every lane saves 120 flits of one run of stamps, and one payload bit of
    // lane 2's word 60 is flipped by the ring, so its parity fails while
    // every lane re-injects one flit per cycle
    task automatic case_restore_parity();
        int          ring_status;
        logic [63:0] data;
        logic [63:0] payload;
        logic [63:0] status;
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd200);
        set_traffic(100, 12, 0);
        arm_halt(count_now() + 1000);
        wait_halt(2000);
        for (int lane = 0; lane < LANES; lane++)
            phy_budget[lane] = 120 - rx_lanes[lane].pending.size();
        wait_budgets(400);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);

        payload = rx_lanes[2].pending[60].flit[63:0] ^ 64'h0000_0200_0000_0000;
        bank_access(2, 1'b0, 60, OP_WRITE, payload, ring_status, data);
        if (ring_status != RING_OK)
            fail($sformatf("lane 2 payload write in HALTED: status %0d", ring_status));
        rx_lanes[2].pending[60].flit[63:0] = payload;
        read_status(status);
        if (status[11:8] != 4'b0000)
            fail($sformatf("STATUS.parity_error %b before restore", status[11:8]));

        restore_consecutive();
        read_status(status);
        if (status[11:8] != 4'b0100)
            fail($sformatf("STATUS.parity_error %b, expected 0100", status[11:8]));
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, -1, -1, lane == 2 ? 1 : 0);
        release_halt();
    endtask

    // ------------------------------------------------------------------------
    // Restore with an older head while lanes wait for credit
    // ------------------------------------------------------------------------

    // The ring gives lane 0's word 3 the stamp of its word 0, and the fabric
    // stalls from the start of the restore. Lanes 1 to 3 then run out of
    // credit on a matching head while lane 0 holds a head older than the
    // replay cycle, and every slice's replay cycle must wait there, not jump.
    task automatic case_restore_behind();
        int          ring_status;
        logic [63:0] data;
        logic [63:0] counts;
        flit_t       flit;
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd200);
        set_traffic(100, 12, 0);
        arm_halt(count_now() + 1000);
        wait_halt(2000);
        for (int lane = 0; lane < LANES; lane++)
            phy_budget[lane] = 60 - rx_lanes[lane].pending.size();
        wait_budgets(400);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);

        flit = rx_lanes[0].pending[3].flit;
        flit[79:64] = rx_lanes[0].pending[0].flit[79:64];
        bank_access(0, 1'b1, 3, OP_WRITE, 64'(stamp_word(flit)), ring_status, data);
        if (ring_status != RING_OK)
            fail($sformatf("lane 0 stamp write in HALTED: status %0d", ring_status));
        rx_lanes[0].pending[3].flit = flit;

        // stall long enough for lanes 1 to 3 to spend all 8 credits
        ring_read(REG_CAPTURE_COUNT, counts);
        for (int lane = 0; lane < LANES; lane++)
            rx_ready_percent[lane] = 0;
        start_restore(1);
        wait_edges(60);
        for (int lane = 0; lane < LANES; lane++)
            rx_ready_percent[lane] = 100;
        finish_restore(2000);
        for (int lane = 0; lane < LANES; lane++) begin
            if (restore_count[lane] != int'(counts[16 * lane +: 9]))
                fail($sformatf("lane %0d: %0d flits restored, CAPTURE_COUNT %0d", lane, restore_count[lane],
                               counts[16 * lane +: 9]));
            check_counts(lane, 0, 0, -1, -1, 0);
        end
        release_halt();
    endtask

    // ------------------------------------------------------------------------
    // Ring words of every bank in HALTED and RESTORED
    // ------------------------------------------------------------------------

    logic [63:0] ring_words[LANES][2];
    int          ring_register_latency;
    int          ring_bank_latency[LANES];

    // A word for each bank, different in both halves
    function automatic logic [63:0] ring_word(int lane, int bank, int pass);
        return {8'hC0 + 8'(pass), 8'(lane), 8'(bank), 8'hA5, 8'h30 + 8'(pass), 8'(lane), 8'(bank), 8'h5C};
    endfunction

    // Ring cycles from the first byte sampled to the first byte of the answer
    function automatic int ring_latency();
        return ring_response_edge - ring_first_sent_edge;
    endfunction

    // Writes the selected banks at one index, then reads all eight there, so
    // a write that reaches another bank shows
    task automatic bank_round(int index, int pass, logic [7:0] selected);
        int          ring_status;
        logic [63:0] data;
        logic [63:0] expected;
        for (int lane = 0; lane < LANES; lane++)
            for (int bank = 0; bank < 2; bank++)
                if (selected[2 * lane + bank]) begin
                    ring_words[lane][bank] = ring_word(lane, bank, pass);
                    bank_access(lane, 1'(bank), index, OP_WRITE, ring_words[lane][bank], ring_status, data);
                    if (ring_status != RING_OK)
                        fail($sformatf("lane %0d bank %0d write: status %0d", lane, bank, ring_status));
                end
        for (int lane = 0; lane < LANES; lane++)
            for (int bank = 0; bank < 2; bank++) begin
                expected = ring_words[lane][bank];
                if (bank == 1)
                    expected[63:32] = '0;
                bank_access(lane, 1'(bank), index, OP_READ, '0, ring_status, data);
                if (ring_status != RING_OK || data != expected)
                    fail($sformatf("lane %0d bank %0d word %0d reads %h (status %0d), expected %h", lane, bank,
                                   index, data, ring_status, expected));
                if (ring_latency() > ring_bank_latency[lane])
                    ring_bank_latency[lane] = ring_latency();
            end
    endtask

    // A short snapshot, then the captured words and a word of every bank in
    // HALTED, and after a restore a word of one bank per lane in RESTORED
    task automatic case_ring_banks();
        logic [63:0] data;
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd64);
        set_traffic(100, 12, 0);
        arm_halt(count_now() + 1000);
        wait_halt(2000);
        stop_traffic();
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);

        // answer times of a register and of each lane's banks
        ring_read(REG_ID, data);
        ring_register_latency = ring_latency();
        for (int lane = 0; lane < LANES; lane++)
            ring_bank_latency[lane] = 0;

        for (int lane = 0; lane < LANES; lane++) begin
            check_bank_word(lane, 0, rx_lanes[lane].pending[0].flit);
            if (ring_latency() > ring_bank_latency[lane])
                ring_bank_latency[lane] = ring_latency();
        end
        bank_round(200, 0, 8'hFF);

        restore_consecutive();
        bank_round(200, 1, 8'b1001_1001);

        note($sformatf("ring answers: register %0d ring cycles, banks of lanes 0 to 3 at most %0d %0d %0d %0d",
                       ring_register_latency, ring_bank_latency[0], ring_bank_latency[1], ring_bank_latency[2],
                       ring_bank_latency[3]));
        // A bank access keeps the core under 10 ns longer than a register
        // access, so its answer may come one ring cycle later, never two.
        if (ring_register_latency != 19)
            fail($sformatf("register access answered after %0d ring cycles, specified 19", ring_register_latency));
        for (int lane = 0; lane < LANES; lane++)
            if (ring_bank_latency[lane] > ring_register_latency + 1)
                fail($sformatf("lane %0d bank access answered after %0d ring cycles, register access after %0d",
                               lane, ring_bank_latency[lane], ring_register_latency));
        release_halt();
    endtask

    // ------------------------------------------------------------------------
    // Bank accesses refused in capture and restore
    // ------------------------------------------------------------------------

    task automatic refused_access(int lane, bit stamp_bank, int index, int operation, logic [63:0] data);
        int          ring_status;
        logic [63:0] read_data;
        bank_access(lane, stamp_bank, index, operation, data, ring_status, read_data);
        if (ring_status != RING_REFUSED_STATE)
            fail($sformatf("lane %0d bank %0d operation %0d in state %0d: status %0d", lane, stamp_bank, operation,
                           seq_model, ring_status));
        if (operation == OP_READ && read_data != 64'd0)
            fail($sformatf("lane %0d bank %0d refused read returns %h", lane, stamp_bank, read_data));
    endtask

    task automatic expect_state(int state, string text);
        logic [63:0] status;
        read_status(status);
        if (int'(status[2:0]) != state)
            fail($sformatf("bench: STATUS %h %s", status, text));
    endtask

    // Each lane saves 150 flits. In capture, words 0 that capture has
    // written are targets, and in restore, held by lane 3's fabric, words
    // 100 that the replay has yet to read. Each word must come out as saved.
    task automatic case_ring_refused();
        logic [63:0] counts;
        flit_t       kept[LANES];
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd2400);
        set_traffic(100, 12, 0);
        arm_halt(count_now() + 1000);
        wait_halt(2000);
        for (int lane = 0; lane < LANES; lane++)
            phy_budget[lane] = 150 - rx_lanes[lane].pending.size();

        // capture
        seq_model = STATE_CAPTURE;
        expect_state(STATE_CAPTURE, "before the accesses in capture");
        refused_access(0, 1'b0, 0, OP_WRITE, 64'hDEAD_BEEF_0000_0001);
        refused_access(3, 1'b1, 0, OP_WRITE, 64'h0000_0000_0300_0001);
        refused_access(1, 1'b0, 0, OP_READ, '0);
        refused_access(2, 1'b1, 0, OP_READ, '0);
        expect_state(STATE_CAPTURE, "after the accesses in capture");
        wait_budgets(100);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        check_bank_word(0, 0, rx_lanes[0].pending[0].flit);
        check_bank_word(3, 0, rx_lanes[3].pending[0].flit);

        // restore
        for (int lane = 0; lane < LANES; lane++)
            kept[lane] = rx_lanes[lane].pending[100].flit;
        ring_read(REG_CAPTURE_COUNT, counts);
        rx_hold_low[3] = 1;
        start_restore(0);
        expect_state(STATE_RESTORE, "before the accesses in restore");
        refused_access(1, 1'b0, 100, OP_WRITE, ~kept[1][63:0]);
        refused_access(2, 1'b1, 100, OP_WRITE, 64'(stamp_word(kept[2]) ^ 32'h0100_0000));
        refused_access(0, 1'b1, 100, OP_READ, '0);
        refused_access(3, 1'b0, 100, OP_READ, '0);
        expect_state(STATE_RESTORE, "after the accesses in restore");
        note($sformatf("restore held with %0d %0d %0d %0d flits restored on lanes 0 to 3", restore_count[0],
                       restore_count[1], restore_count[2], restore_count[3]));
        for (int lane = 0; lane < LANES; lane++)
            if (restore_count[lane] >= 100)
                fail($sformatf("bench: lane %0d restored %0d flits while lane 3 was held", lane, restore_count[lane]));
        rx_hold_low[3] = 0;
        finish_restore(2000);
        for (int lane = 0; lane < LANES; lane++) begin
            if (restore_count[lane] != int'(counts[16 * lane +: 9]))
                fail($sformatf("lane %0d: %0d flits restored, CAPTURE_COUNT %0d", lane, restore_count[lane],
                               counts[16 * lane +: 9]));
            check_counts(lane, 0, 0, -1, -1, 0);
        end
        check_bank_word(1, 100, kept[1]);
        check_bank_word(2, 100, kept[2]);
        release_halt();
    endtask

    // ------------------------------------------------------------------------
    // Restore straight after an overflow
    // ------------------------------------------------------------------------

    // Lane 0 meets a 257th flit, lane 3 saves exactly 256, lane 2 saves 255
    // and lane 1 nothing, and CTRL.restore is the first write after capture
    task automatic case_overflow_restore();
        logic [63:0] counts;
        logic [63:0] status;
        int          target[LANES];
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd320);
        set_traffic(100, 12, 0);
        phy_percent[1] = 0;
        arm_halt(count_now() + 1000);
        wait_halt(2000);
        target = '{257, 0, 255, 256};
        for (int lane = 0; lane < LANES; lane++)
            if (lane != 1)
                phy_budget[lane] = target[lane] - rx_lanes[lane].pending.size();
        wait_budgets(600);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0001);
        ring_read(REG_CAPTURE_COUNT, counts);
        if (counts[8:0] != 9'd256 || counts[24:16] != 9'd0 || counts[40:32] != 9'd255 || counts[56:48] != 9'd256)
            fail($sformatf("CAPTURE_COUNT %h, expected 256, 0, 255 and 256", counts));

        restore_consecutive();
        read_status(status);
        if (status[7:4] != 4'b0001)
            fail($sformatf("STATUS.overflow %b after restore, expected 0001", status[7:4]));
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, -1, -1, 0);
        release_halt();
    endtask

    // ------------------------------------------------------------------------
    // Resets at the edges of their rules
    // ------------------------------------------------------------------------

    task automatic case_reset_edges();
        logic [63:0] status;
        case_start(16);

        // test mode passes each receive reset port around its synchronizer
        test_mode = 1'b1;
        wait_edges(8);
        read_status(status);
        if (status[15:12] != 4'b0000)
            fail($sformatf("test mode, receive resets high: STATUS.rx_reset %b", status[15:12]));
        for (int lane = 0; lane < LANES; lane++)
            rx_rst_n[lane] = 1'b0;
        wait_edges(8);
        read_status(status);
        if (status[15:12] != 4'b1111)
            fail($sformatf("test mode, receive resets low: STATUS.rx_reset %b", status[15:12]));
        for (int lane = 0; lane < LANES; lane++)
            rx_rst_n[lane] = 1'b1;
        wait_edges(8);
        test_mode = 1'b0;
        wait_edges(8);
        read_status(status);
        if (status[15:12] != 4'b0000)
            fail($sformatf("after test mode: STATUS.rx_reset %b", status[15:12]));

        // a ring write of every data bit, then a ring reset alone
        ring_write(REG_HALT_CYCLE, 64'hFFFF_FFFF_FFFF);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_checks = 0;
        repeat (10) @(negedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edges;
        repeat (3) @(negedge ring_clk);
        ring_checks = 1;
        ring_expect_stable(REG_HALT_CYCLE);

        // core and receive resets together in mid-traffic: both FIFO pointers
        // return to zero and traffic resumes cleanly. Lane N first sends 4N
        // flits more, so that the lanes' pointers stand 4 apart.
        for (int lane = 0; lane < LANES; lane++) begin
            phy_margin[lane] = 10;
            phy_timed[lane] = 1;
            phy_budget[lane] = 4 * lane;
            phy_percent[lane] = lane > 0 ? 100 : 0;
        end
        wait_budgets(40);
        wait_edges(30);
        set_traffic(100, 10, 80);
        wait_edges(60);
        #(0.3 * period_ns);
        rst_core_n = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            rx_rst_n[lane] = 1'b0;
            rx_lanes[lane].make_optional(TAG_CORE);
            phy_percent[lane] = 0;
        end
        wait_edges(8);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_CORE);
            tx_expected[lane].delete();
            tx_holding[lane] = 0;
        end
        registers.reset();
        armed_model = 0;
        halt_missed_model = 0;
        run_setting = 0;
        wait_edges(100);
        for (int lane = 0; lane < LANES; lane++) begin
            @(negedge rx_clk[lane]);
            #(0.2 * period_ns);
            rx_rst_n[lane] = 1'b1;
        end
        @(negedge clk_core);
        #(0.25 * period_ns);
        rst_core_n = 1'b1;
        core_release_edge = edge_count + 1;
        stop_traffic();
        wait_edges(30);
        run_setting = 1;
        wait_edges(20);
        case_start(16);
        set_traffic(100, 10, 80);
        wait_edges(200);
        stop_traffic();
        drain(400);
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, -1, -1, 0);
    endtask

    // ------------------------------------------------------------------------
    // Restore mask
    // ------------------------------------------------------------------------

    rx_entry_t mask_snapshot[LANES][$];

    // Lanes of the running set send at full rate through the halt. Each lane
    // then sends until it holds its total, a quiet lane from its delay in
    // cycles after the halt. The saved flits are kept for later restores.
    task automatic mask_halt(logic [3:0] running, int total[LANES], int delay[LANES]);
        int longest;
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd200);
        set_traffic(100, 12, 0);
        for (int lane = 0; lane < LANES; lane++)
            if (!running[lane])
                phy_percent[lane] = 0;
        arm_halt(count_now() + 1000);
        wait_halt(2000);

        longest = 0;
        for (int lane = 0; lane < LANES; lane++)
            if (delay[lane] > longest)
                longest = delay[lane];
        for (int step = 0; step <= longest; step++) begin
            for (int lane = 0; lane < LANES; lane++)
                if (delay[lane] == step) begin
                    phy_budget[lane] = total[lane] - rx_lanes[lane].pending.size();
                    if (phy_budget[lane] < 0)
                        phy_budget[lane] = 0;
                    phy_percent[lane] = phy_budget[lane] > 0 ? 100 : 0;
                end
            @(negedge clk_core);
        end
        wait_budgets(600);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        for (int lane = 0; lane < LANES; lane++) begin
            if (rx_lanes[lane].pending.size() != total[lane])
                fail($sformatf("bench: lane %0d saved %0d flits, planned %0d", lane, rx_lanes[lane].pending.size(),
                               total[lane]));
            mask_snapshot[lane] = rx_lanes[lane].pending;
        end
    endtask

    // Puts the whole snapshot back in the model, for a restore that
    // delivers it again
    function automatic void mask_resave();
        for (int lane = 0; lane < LANES; lane++)
            rx_lanes[lane].pending = mask_snapshot[lane];
    endfunction

    // After a restore: CAPTURE_COUNT as saved, RESTORED, nothing lost or
    // dropped, and parity errors on the given lanes alone
    task automatic mask_restored(logic [63:0] counts, logic [3:0] parity_lanes);
        logic [63:0] status;
        ring_expect(REG_CAPTURE_COUNT, counts);
        read_status(status);
        if (status[2:0] != 3'(STATE_RESTORED) || status[11:8] != parity_lanes)
            fail($sformatf("after a restore with RESTORE_MASK %b: STATUS %h, expected RESTORED and parity_error %b",
                           mask_taken, status, parity_lanes));
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, -1, -1, parity_lanes[lane] ? -1 : 0);
    endtask

    function automatic int first_distance(int lane);
        return distance(mask_snapshot[lane][0].flit[79:64], halt_stamp_model);
    endfunction

    function automatic int last_distance(int lane);
        return distance(mask_snapshot[lane][mask_snapshot[lane].size() - 1].flit[79:64], halt_stamp_model);
    endfunction

    // Lane 0 runs through the halt and holds the oldest first stamp, and
    // the others start 30 cycles into capture. With lane 0 masked the replay
    // starts at the others' first stamp, so RESTORE_TIME is their groups
    // plus the prefetch start.
    task automatic case_mask_oldest();
        logic [63:0] counts;
        mask_halt(4'b0001, '{80, 40, 40, 40}, '{0, 30, 30, 30});
        for (int lane = 1; lane < LANES; lane++)
            if (first_distance(0) + 20 > first_distance(lane))
                fail($sformatf("bench: lane 0 first stamp %0d, lane %0d %0d, planned 20 or more older",
                               first_distance(0), lane, first_distance(lane)));
        ring_read(REG_CAPTURE_COUNT, counts);
        ring_write(REG_RESTORE_MASK, 64'h1);
        restore_consecutive();
        mask_restored(counts, 4'b0000);
        release_halt();
        ring_write(REG_RESTORE_MASK, 64'h0);
    endtask

    // Lane 0 starts 40 cycles into capture, after the others have sent
    // their last flit, so every flit of the masked lane is younger
    task automatic case_mask_younger();
        logic [63:0] counts;
        mask_halt(4'b1110, '{40, 40, 40, 40}, '{40, 0, 0, 0});
        for (int lane = 1; lane < LANES; lane++)
            if (first_distance(0) <= last_distance(lane) + 5)
                fail($sformatf("bench: lane 0 first stamp %0d, lane %0d last %0d, planned younger",
                               first_distance(0), lane, last_distance(lane)));
        ring_read(REG_CAPTURE_COUNT, counts);
        ring_write(REG_RESTORE_MASK, 64'h1);
        restore_consecutive();
        mask_restored(counts, 4'b0000);
        release_halt();
        ring_write(REG_RESTORE_MASK, 64'h0);
    endtask

    // Every lane masked from HALTED, then none, then every lane from
    // RESTORED: the masked restores end with nothing re-injected and
    // RESTORE_TIME zero
    task automatic case_mask_all();
        logic [63:0] counts;
        logic [63:0] restore_time;
        mask_halt(4'b1111, '{60, 60, 60, 60}, '{0, 0, 0, 0});
        ring_read(REG_CAPTURE_COUNT, counts);
        ring_write(REG_RESTORE_MASK, 64'hF);
        restore_consecutive();
        ring_expect(REG_RESTORE_TIME, 64'd0);
        mask_restored(counts, 4'b0000);

        ring_write(REG_RESTORE_MASK, 64'h0);
        mask_resave();
        restore_consecutive();
        ring_read(REG_RESTORE_TIME, restore_time);
        if (restore_time == 64'd0)
            fail("RESTORE_TIME zero after a full restore");
        mask_restored(counts, 4'b0000);

        ring_write(REG_RESTORE_MASK, 64'hF);
        mask_resave();
        restore_consecutive();
        ring_expect(REG_RESTORE_TIME, 64'd0);
        mask_restored(counts, 4'b0000);
        release_halt();
        ring_write(REG_RESTORE_MASK, 64'h0);
    endtask

    // Lane 2 saves nothing, and its word 0 is given the stamp of lane 0's
    // first flit, so a read of it would show in the first replay group.
    // Masked, the empty lane restores as an unmasked empty lane does. With
    // every other lane masked, the restore has no flits.
    task automatic case_mask_empty();
        int          ring_status;
        logic [63:0] data;
        logic [63:0] counts;
        flit_t       flit;
        mask_halt(4'b1011, '{50, 50, 0, 50}, '{0, 0, 0, 0});
        ring_read(REG_CAPTURE_COUNT, counts);
        flit = {mask_snapshot[0][0].flit[79:64], 64'hE2E2_0000_5A5A_0002};
        bank_access(2, 1'b0, 0, OP_WRITE, flit[63:0], ring_status, data);
        bank_access(2, 1'b1, 0, OP_WRITE, 64'(stamp_word(flit)), ring_status, data);
        check_bank_word(2, 0, flit);

        ring_write(REG_RESTORE_MASK, 64'h4);
        restore_consecutive();
        mask_restored(counts, 4'b0000);

        ring_write(REG_RESTORE_MASK, 64'hB);
        mask_resave();
        restore_consecutive();
        ring_expect(REG_RESTORE_TIME, 64'd0);
        mask_restored(counts, 4'b0000);
        release_halt();
        ring_write(REG_RESTORE_MASK, 64'h0);
    endtask

    // Lane 3's fabric holds the restore while RESTORE_MASK moves from lane 0
    // to lane 1. The restore under way leaves out lane 0 and restores lane 1
    // in full, and the next restore leaves out lane 1 alone.
    task automatic case_mask_write_restore();
        logic [63:0] counts;
        mask_halt(4'b1111, '{150, 150, 150, 150}, '{0, 0, 0, 0});
        ring_read(REG_CAPTURE_COUNT, counts);
        ring_write(REG_RESTORE_MASK, 64'h1);
        rx_hold_low[3] = 1;
        start_restore(0);
        wait_edges(40);
        ring_write(REG_RESTORE_MASK, 64'h2);
        expect_state(STATE_RESTORE, "after the RESTORE_MASK write in restore");
        ring_expect(REG_RESTORE_MASK, 64'h2);
        note($sformatf("RESTORE_MASK written with %0d %0d %0d %0d flits restored on lanes 0 to 3", restore_count[0],
                       restore_count[1], restore_count[2], restore_count[3]));
        if (restore_count[1] >= 100)
            fail($sformatf("bench: lane 1 restored %0d flits before the RESTORE_MASK write", restore_count[1]));
        rx_hold_low[3] = 0;
        finish_restore(2000);
        for (int lane = 0; lane < LANES; lane++)
            if (restore_count[lane] != (lane == 0 ? 0 : int'(counts[16 * lane +: 9])))
                fail($sformatf("lane %0d: %0d flits restored with RESTORE_MASK 0001 at the start", lane,
                               restore_count[lane]));
        mask_restored(counts, 4'b0000);

        mask_resave();
        restore_consecutive();
        mask_restored(counts, 4'b0000);
        release_halt();
        ring_write(REG_RESTORE_MASK, 64'h0);
    endtask

    // A core reset alone in a restore with lane 2 masked and lane 0's
    // fabric stalled. The restore ends, the ring is refused during the reset,
    // and a ring read from the first ring cycle after it finds RESTORE_MASK
    // zero. A new snapshot then restores every lane, and a word beyond it
    // still holds the first snapshot.
    task automatic case_mask_core_reset();
        int          ring_status;
        logic [63:0] data;
        rx_entry_t   first[LANES][$];
        mask_halt(4'b1111, '{100, 100, 100, 100}, '{0, 0, 0, 0});
        first = mask_snapshot;
        ring_write(REG_RESTORE_MASK, 64'h4);
        rx_hold_low[0] = 1;
        start_restore(0);
        wait_edges(20);

        #(0.3 * period_ns);
        rst_core_n = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
            rx_lanes[lane].make_optional(TAG_CORE);
        note($sformatf("core reset asserted in a restore with %0d %0d %0d %0d flits restored on lanes 0 to 3",
                       restore_count[0], restore_count[1], restore_count[2], restore_count[3]));
        wait_edges(8);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_CORE);
            tx_expected[lane].delete();
            tx_holding[lane] = 0;
            rx_mode[lane] = MODE_NORMAL;
            rx_hold_low[lane] = 0;
        end
        registers.reset();
        armed_model = 0;
        halt_missed_model = 0;
        seq_model = STATE_RUN;
        ports_halted = 0;
        halt_edge = -1;
        group_check = 0;
        run_setting = 0;
        ring_access(1'b0, OP_READ, REG_RESTORE_MASK, '0, ring_status, data);
        if (ring_status != RING_REFUSED_RESET || data != 64'd0)
            fail($sformatf("RESTORE_MASK read in core reset: status %0d data %h", ring_status, data));

        @(negedge clk_core);
        #(0.25 * period_ns);
        rst_core_n = 1'b1;
        core_release_edge = edge_count + 1;
        ring_access(1'b0, OP_READ, REG_RESTORE_MASK, '0, ring_status, data);
        if (ring_status != RING_OK || data != 64'd0)
            fail($sformatf("RESTORE_MASK read from the first ring cycle after the core reset: status %0d data %h",
                           ring_status, data));
        run_setting = 1;
        wait_edges(20);
        ring_expect(REG_STATUS, 64'd0);
        ring_expect(REG_CAPTURE_COUNT, 64'd0);
        ring_expect(REG_RESTORE_TIME, 64'd0);
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, 0, 0, 0);

        mask_halt(4'b1111, '{30, 30, 30, 30}, '{0, 0, 0, 0});
        check_bank_word(2, 60, first[2][60].flit);
        restore_consecutive();
        mask_restored(64'h001E_001E_001E_001E, 4'b0000);
        release_halt();
    endtask

    // Lane 3 masked: in RESTORED its words read as saved
    task automatic case_mask_ring_banks();
        logic [63:0] counts;
        mask_halt(4'b1111, '{80, 80, 80, 80}, '{0, 0, 0, 0});
        ring_read(REG_CAPTURE_COUNT, counts);
        ring_write(REG_RESTORE_MASK, 64'h8);
        restore_consecutive();
        mask_restored(counts, 4'b0000);
        check_bank_word(3, 0, mask_snapshot[3][0].flit);
        check_bank_word(3, 41, mask_snapshot[3][41].flit);
        check_bank_word(3, 79, mask_snapshot[3][79].flit);
        check_bank_word(1, 41, mask_snapshot[1][41].flit);
        release_halt();
        ring_write(REG_RESTORE_MASK, 64'h0);
    endtask

    // Lanes 1 and 3 masked, then the same snapshot with no mask: every lane
    // in full
    task automatic case_mask_then_full();
        logic [63:0] counts;
        mask_halt(4'b1111, '{100, 100, 100, 100}, '{0, 0, 0, 0});
        ring_read(REG_CAPTURE_COUNT, counts);
        ring_write(REG_RESTORE_MASK, 64'hA);
        restore_consecutive();
        mask_restored(counts, 4'b0000);
        ring_write(REG_RESTORE_MASK, 64'h0);
        mask_resave();
        restore_consecutive();
        mask_restored(counts, 4'b0000);
        release_halt();
    endtask

    // Word 60 of lanes 1 and 2 fails parity. With lane 1 masked only lane 2
    // reports it, and the unmasked restore after reports both.
    task automatic case_mask_parity();
        int          ring_status;
        logic [63:0] data;
        logic [63:0] payload;
        logic [63:0] counts;
        mask_halt(4'b1111, '{120, 120, 120, 120}, '{0, 0, 0, 0});
        ring_read(REG_CAPTURE_COUNT, counts);
        for (int lane = 1; lane <= 2; lane++) begin
            payload = mask_snapshot[lane][60].flit[63:0] ^ (64'h1 << (20 + 9 * lane));
            bank_access(lane, 1'b0, 60, OP_WRITE, payload, ring_status, data);
            if (ring_status != RING_OK)
                fail($sformatf("lane %0d payload write in HALTED: status %0d", lane, ring_status));
            mask_snapshot[lane][60].flit[63:0] = payload;
            rx_lanes[lane].pending[60].flit[63:0] = payload;
        end

        ring_write(REG_RESTORE_MASK, 64'h2);
        restore_consecutive();
        mask_restored(counts, 4'b0100);
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, -1, -1, lane == 2 ? 1 : 0);

        ring_write(REG_RESTORE_MASK, 64'h0);
        mask_resave();
        restore_consecutive();
        mask_restored(counts, 4'b0110);
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, -1, -1, lane == 2 ? 2 : (lane == 1 ? 1 : 0));
        release_halt();
    endtask

    // Lane 1 masked, restore and release. RESTORE_MASK keeps its value,
    // traffic runs on every lane, and the next halt saves every lane in full.
    task automatic case_mask_halt_again();
        logic [63:0] counts;
        mask_halt(4'b1111, '{40, 40, 40, 40}, '{0, 0, 0, 0});
        ring_read(REG_CAPTURE_COUNT, counts);
        ring_write(REG_RESTORE_MASK, 64'h2);
        restore_consecutive();
        mask_restored(counts, 4'b0000);
        release_halt();
        ring_expect(REG_RESTORE_MASK, 64'h2);

        set_traffic(100, 12, 50);
        wait_edges(200);
        stop_traffic();
        drain(400);
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, 0, -1, -1, 0);

        mask_halt(4'b1111, '{60, 60, 60, 60}, '{0, 0, 0, 0});
        ring_read(REG_CAPTURE_COUNT, counts);
        ring_write(REG_RESTORE_MASK, 64'h0);
        restore_consecutive();
        mask_restored(counts, 4'b0000);
        release_halt();
    endtask

    // RESTORE_MASK holds bits [3:0], and its upper bits read zero
    task automatic case_mask_register();
        ring_expect_stable(REG_RESTORE_MASK);
        ring_write(REG_RESTORE_MASK, '1);
        ring_expect(REG_RESTORE_MASK, 64'hF);
        ring_write(REG_RESTORE_MASK, 64'hFFFF_FFFF_FFFF_FFF0);
        ring_expect(REG_RESTORE_MASK, 64'h0);
        ring_write(REG_RESTORE_MASK, 64'h8000_0000_0000_0105);
        ring_expect(REG_RESTORE_MASK, 64'h5);
        ring_write(REG_RESTORE_MASK, 64'hA);
        ring_expect(REG_RESTORE_MASK, 64'hA);
        ring_expect_stable(REG_DRAIN_TIME);
        ring_write(REG_RESTORE_MASK, 64'h0);
        ring_expect(REG_RESTORE_MASK, 64'h0);
    endtask

    // ------------------------------------------------------------------------
    // End of a masked restore, and drops on the masked lane
    // ------------------------------------------------------------------------

    int mask_dropped[LANES];

    // Writes CTRL.release from the next ring clock edge and reads the answer
    // at the ports, where the lanes leave halt at E_R+3. E_R is found at
    // fab_tx_ready while the offset from that ring edge is not yet known,
    // and planned from the offset after. With a gap given, the last restored
    // flit of every lane is held at the fabric and taken at E_R-gap.
    task automatic mask_release(int gap, output bit acted, output int release_edge);
        int         start_edge;
        logic [3:0] ready_before;
        logic [3:0] ready;
        release_pending = 1;
        @(negedge ring_clk);
        start_edge = edge_count;
        release_edge = release_offset < 0 ? -1 : start_edge + release_offset;
        if (gap > 0 && release_edge < 0)
            fail("bench: release planned before its offset is known");
        fork
            ring_write(REG_CTRL, CTRL_RELEASE);
            begin
                ready_before = '0;
                if (release_edge < 0) begin
                    for (int i = 0; i < 1000 && fab_tx_ready[0] !== 1'b1; i++) begin
                        for (int lane = 0; lane < LANES; lane++)
                            ready_before[lane] = fab_tx_ready[lane] === 1'b1;
                        @(negedge clk_core);
                    end
                    release_edge = edge_count - 3;
                    release_offset = release_edge - start_edge;
                    note($sformatf("release: E_R %0d, %0d edges after the ring clock edge that started the write",
                                   release_edge, release_offset));
                end else begin
                    if (gap > 0) begin
                        while (edge_count < release_edge - gap - 2)
                            @(negedge clk_core);
                        #(0.1 * period_ns);
                        for (int lane = 0; lane < LANES; lane++) begin
                            rx_hold_left[lane] = -1;
                            rx_hold_low[lane] = 0;
                        end
                        while (edge_count < release_edge - gap)
                            @(negedge clk_core);
                        #(0.1 * period_ns);
                        for (int lane = 0; lane < LANES; lane++)
                            if (rx_lanes[lane].required_count() != 0)
                                fail($sformatf("bench: lane %0d holds %0d restored flits after edge %0d", lane,
                                               rx_lanes[lane].required_count(), release_edge - gap));
                        if (replay.groups.size() != 0)
                            fail($sformatf("restore: %0d replay groups never appeared", replay.groups.size()));
                        group_check = 0;
                    end
                    while (edge_count < release_edge + 2)
                        @(negedge clk_core);
                    for (int lane = 0; lane < LANES; lane++)
                        ready_before[lane] = fab_tx_ready[lane] === 1'b1;
                    @(negedge clk_core);
                end
                for (int lane = 0; lane < LANES; lane++)
                    ready[lane] = fab_tx_ready[lane] === 1'b1;
            end
        join
        if (!counter.view_advanced(release_edge + 5))
            fail($sformatf("bench: view paused at E_R+5 (E_R %0d)", release_edge));
        if (ready_before != 4'b0000)
            fail($sformatf("release: fab_tx_ready %b at E_R+2 (E_R %0d)", ready_before, release_edge));
        if (ready != 4'b0000 && ready != 4'b1111)
            fail($sformatf("release: fab_tx_ready %b at E_R+3 (E_R %0d)", ready, release_edge));
        acted = ready == 4'b1111;
        for (int lane = 0; lane < LANES; lane++) begin
            rx_exact[lane] = 1;
            rx_mode[lane] = acted ? MODE_NORMAL : MODE_HALTED;
        end
        if (acted) begin
            ports_halted = 0;
            halt_edge = -1;
            seq_model = STATE_RUN;
        end else begin
            seq_model = STATE_RESTORED;
        end
        release_pending = 0;
    endtask

    // Lane 2 masked. PHY flits reach every lane while the restore is held
    // open at the fabric, and each lane drops and counts them, the masked
    // lane as the others, with none on its fab_rx port. The last restored flit of every lane is then
    // taken at edge T and a release planned at T+gap, the gap growing from
    // 3. A release that finds RESTORE is ignored and the restore is run
    // again from RESTORED, so the first gap that acts places RESTORED at
    // T+gap-1, which must be T+3.
    task automatic case_mask_restore_end();
        logic [63:0] counts;
        bit          acted;
        int          release_edge;
        int          first_gap;
        int          sent[LANES];
        if (release_offset < 0) begin
            mask_halt(4'b1111, '{20, 20, 20, 20}, '{0, 0, 0, 0});
            ring_read(REG_CAPTURE_COUNT, counts);
            ring_write(REG_RESTORE_MASK, 64'h4);
            restore_consecutive();
            mask_restored(counts, 4'b0000);
            mask_release(0, acted, release_edge);
            if (!acted)
                fail("release from RESTORED not seen at the ports");
        end

        mask_halt(4'b1111, '{60, 60, 60, 60}, '{0, 0, 0, 0});
        ring_read(REG_CAPTURE_COUNT, counts);
        ring_write(REG_RESTORE_MASK, 64'h4);
        for (int lane = 0; lane < LANES; lane++)
            mask_dropped[lane] = 0;
        first_gap = 3;
        acted = 0;
        for (int gap = first_gap; gap <= 8 && !acted; gap++) begin
            if (gap > first_gap)
                mask_resave();
            for (int lane = 0; lane < LANES; lane++) begin
                rx_exact[lane] = 0;
                rx_hold_left[lane] = 1;
            end
            start_restore(1);
            for (int i = 0; i < 2000 && !last_restored_held(); i++)
                @(negedge clk_core);

            // PHY flits into the restore held open
            for (int lane = 0; lane < LANES; lane++) begin
                sent[lane] = phy_ignored[lane];
                phy_discard[lane] = 1;
                phy_percent[lane] = 50 + 10 * lane;
            end
            wait_edges(120);
            for (int lane = 0; lane < LANES; lane++)
                phy_percent[lane] = 0;
            wait_edges(40);
            for (int lane = 0; lane < LANES; lane++) begin
                sent[lane] = phy_ignored[lane] - sent[lane];
                mask_dropped[lane] += sent[lane];
                phy_discard[lane] = 0;
                if (sent[lane] < 40)
                    fail($sformatf("bench: lane %0d sent %0d flits into the restore", lane, sent[lane]));
                check_counts(lane, 0, mask_dropped[lane], -1, -1, 0);
            end
            expect_state(STATE_RESTORE, "with the last restored flits held at the fabric");
            note($sformatf("restore with RESTORE_MASK 0100: %0d %0d %0d %0d PHY flits dropped on lanes 0 to 3",
                           sent[0], sent[1], sent[2], sent[3]));

            mask_release(gap, acted, release_edge);
            if (acted)
                note($sformatf("release at E_R %0d, %0d edges after the last restored flit, acted", release_edge, gap));
            else
                note($sformatf("release at E_R %0d, %0d edges after the last restored flit, ignored", release_edge, gap));
            if (acted && gap == first_gap)
                fail($sformatf("restore with RESTORE_MASK 0100: RESTORED at T+%0d or earlier (T the edge at which the fabric took the last restored flit), expected T+3",
                               gap - 1));
            else if (acted && gap != 4)
                fail($sformatf("restore with RESTORE_MASK 0100: RESTORED at T+%0d (T the edge at which the fabric took the last restored flit), expected T+3",
                               gap - 1));
        end
        if (!acted)
            fail("restore with RESTORE_MASK 0100: RESTORED at T+8 or later, expected T+3");
        ring_write(REG_RESTORE_MASK, 64'h0);
        for (int lane = 0; lane < LANES; lane++)
            check_counts(lane, 0, mask_dropped[lane], -1, -1, 0);
    endtask

    // ------------------------------------------------------------------------
    // Repeated halt
    // ------------------------------------------------------------------------

    rx_entry_t repeat_saved[LANES][$];

    // Counter after the last edge that the model has taken, also in the
    // time step of a core clock edge
    function automatic longint unsigned count_seen();
        return counter.at(counter.last_edge());
    endfunction

    // Quiet lanes at latency 16 and a capture time that covers the flits
    // still in the receive FIFOs at halt
    task automatic repeat_start();
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd40);
    endtask

    // STATUS against the model's state, arm and halt_missed
    task automatic repeat_status(string where);
        logic [63:0] status;
        read_status(status);
        if (int'(status[2:0]) != seq_model || status[3] != armed_model || status[16] != halt_missed_model)
            fail($sformatf("%s: STATUS %h, expected state %0d, armed %b and halt_missed %b", where, status,
                           seq_model, armed_model, halt_missed_model));
    endtask

    task automatic repeat_arm(longint unsigned halt_cycle);
        ring_write(REG_HALT_CYCLE, HALT_REPEAT | 64'(halt_cycle));
        ring_write(REG_CTRL, CTRL_ARM);
        armed_model = 1;
    endtask

    // The counter runs from where it stands to H with every lane at full
    // rate, and the emulation stops there, so the counter holds H through
    // capture and restore. Transmit traffic ends 40 cycles ahead. Every lane
    // must show that it acts at E_H+3 and not before, which with the
    // emulation stopped at H only its fabric receive port can show.
    task automatic repeat_halt(longint unsigned halt_cycle);
        pause_at_count = longint'(halt_cycle) - 1;
        pause_length = 1 << 30;
        pause_left = 0;
        wait_edges(8);
        set_traffic(100, 12, 100);
        halt_strict = 1;
        for (int i = 0; i < 8000 && count_seen() + 40 < halt_cycle; i++)
            @(negedge clk_core);
        for (int lane = 0; lane < LANES; lane++)
            tx_percent[lane] = 0;
        for (int i = 0; i < 100 && count_seen() + 6 < halt_cycle; i++)
            @(negedge clk_core);
        for (int lane = 0; lane < LANES; lane++)
            phy_percent[lane] = 0;
        wait_halt(100);
        halt_strict = 0;
        if (halt_early_shown != 4'b1111 || halt_late_shown != 4'b1111)
            fail($sformatf("bench: halt at H %0d shown before E_H+3 on lanes %s and after it on lanes %s",
                           halt_cycle, lane_list(halt_early_shown), lane_list(halt_late_shown)));
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        for (int lane = 0; lane < LANES; lane++)
            if (rx_lanes[lane].pending.size() == 0)
                fail($sformatf("bench: lane %0d saved nothing at H %0d", lane, halt_cycle));
        if (count_seen() != halt_cycle)
            fail($sformatf("bench: counter at %0d in HALTED, planned to hold H %0d", count_seen(), halt_cycle));
        repeat_status($sformatf("HALTED at H %0d with the counter holding H", halt_cycle));
    endtask

    // Restores the snapshot with the replay groups checked. A lane of the
    // mask re-injects nothing, and every lane keeps its CAPTURE_COUNT.
    task automatic repeat_restore();
        logic [63:0] counts;
        ring_read(REG_CAPTURE_COUNT, counts);
        for (int lane = 0; lane < LANES; lane++)
            repeat_saved[lane] = rx_lanes[lane].pending;
        start_restore(1);
        finish_restore(2000);
        for (int lane = 0; lane < LANES; lane++) begin
            if (restore_count[lane] != (mask_taken[lane] ? 0 : int'(counts[16 * lane +: 9])))
                fail($sformatf("lane %0d: %0d flits restored, CAPTURE_COUNT %0d, RESTORE_MASK %b", lane,
                               restore_count[lane], counts[16 * lane +: 9], mask_taken));
            check_counts(lane, 0, 0, -1, -1, 0);
        end
        ring_expect(REG_CAPTURE_COUNT, counts);
        repeat_status("RESTORED");
    endtask

    // The load-back: the emulation stays stopped, the counter is loaded
    // below H and the sticky status bits are cleared after the load
    task automatic repeat_load(longint unsigned load_value);
        pause_at_count = -1;
        pause_left = 1 << 30;
        wait_edges(4);
        ring_write(REG_PRELOAD, 64'(load_value));
        load_request = 1;
        wait_edges(8);
        if (count_seen() != load_value)
            fail($sformatf("bench: counter at %0d after a load of %0d", count_seen(), load_value));
        clear_counts();
        repeat_status("after the load-back");
    endtask

    // The counter runs on past H under traffic, with no halt
    task automatic repeat_run_past(longint unsigned halt_cycle);
        pause_at_count = -1;
        pause_left = 0;
        wait_edges(8);
        set_traffic(100, 12, 100);
        for (int i = 0; i < 8000 && count_seen() < halt_cycle + 20; i++)
            @(negedge clk_core);
        stop_traffic();
        drain(400);
        if (halt_edge >= 0)
            fail($sformatf("bench: a halt at edge %0d where the counter was to run past H %0d", halt_edge, halt_cycle));
        repeat_status($sformatf("counter past H %0d", halt_cycle));
    endtask

    // The steps of the loop run in the process repeat_server, so that each
    // is compiled once and not at every call, as ring accesses are
    localparam int STEP_HALT    = 0;
    localparam int STEP_RESTORE = 1;
    localparam int STEP_LOAD    = 2;
    localparam int STEP_RELEASE = 3;
    localparam int STEP_PAST    = 4;
    localparam int STEP_STATUS  = 5;

    int              step_code;
    longint unsigned step_value;
    string           step_text;
    event            step_request, step_reply;

    task automatic repeat_step(int code, longint unsigned value = 0, string text = "");
        step_code = code;
        step_value = value;
        step_text = text;
        -> step_request;
        @(step_reply);
    endtask

    initial begin : repeat_server
        forever begin
            @(step_request);
            case (step_code)
                STEP_HALT:    repeat_halt(step_value);
                STEP_RESTORE: repeat_restore();
                STEP_LOAD:    repeat_load(step_value);
                STEP_RELEASE: release_halt();
                STEP_PAST:    repeat_run_past(step_value);
                default:      repeat_status(step_text);
            endcase
            -> step_reply;
        end
    end

    // Two passes of the debug loop with REPEAT set. The second halt at H
    // comes with no arm write and acts at E_H+3 in every lane, as the first
    // did. A disarm after the second load-back ends the loop.
    task automatic case_repeat_loop();
        longint unsigned halt_cycle;
        repeat_start();
        halt_cycle = count_seen() + 1500;
        repeat_arm(halt_cycle);
        for (int pass = 0; pass < 2; pass++) begin
            repeat_step(STEP_HALT, halt_cycle);
            ring_expect_stable(REG_HALT_CYCLE);
            repeat_step(STEP_RESTORE);
            repeat_step(STEP_LOAD, halt_cycle - 600);
            if (pass == 1) begin
                ring_write(REG_CTRL, CTRL_DISARM);
                armed_model = 0;
                repeat_step(STEP_STATUS, 0, "CTRL.disarm after the load-back");
            end
            repeat_step(STEP_RELEASE);
        end
        repeat_step(STEP_PAST, halt_cycle);
    endtask

    // REPEAT cleared after the load-back leaves the arm set for one more
    // halt, after which the arm is clear. REPEAT cleared while the counter
    // holds H lets the next match, outside RUN, clear the arm.
    task automatic case_repeat_cleared();
        longint unsigned halt_cycle;
        repeat_start();
        halt_cycle = count_seen() + 1500;
        repeat_arm(halt_cycle);
        repeat_step(STEP_HALT, halt_cycle);
        repeat_step(STEP_RESTORE);
        repeat_step(STEP_LOAD, halt_cycle - 600);
        ring_write(REG_HALT_CYCLE, 64'(halt_cycle));
        repeat_step(STEP_STATUS, 0, "REPEAT cleared with the arm set");
        repeat_step(STEP_RELEASE);
        repeat_step(STEP_HALT, halt_cycle);
        repeat_step(STEP_RESTORE);
        repeat_step(STEP_LOAD, halt_cycle - 600);
        repeat_step(STEP_RELEASE);
        repeat_step(STEP_PAST, halt_cycle);

        halt_cycle = count_seen() + 1500;
        repeat_arm(halt_cycle);
        repeat_step(STEP_HALT, halt_cycle);
        ring_write(REG_HALT_CYCLE, 64'(halt_cycle));
        repeat_step(STEP_STATUS, 0, "REPEAT cleared with the counter holding H");
        repeat_step(STEP_RESTORE);
        repeat_step(STEP_LOAD, halt_cycle - 600);
        repeat_step(STEP_RELEASE);
        repeat_step(STEP_PAST, halt_cycle);
    endtask

    // A match while the sequencer is not in RUN sets STATUS.halt_missed. It
    // clears the arm with REPEAT clear, as in release 1.3, and keeps it with
    // REPEAT set, in HALTED and in RESTORED. The kept arm halts the block
    // once the counter, loaded back, reaches H in RUN.
    task automatic case_repeat_missed();
        longint unsigned halt_cycle;
        repeat_start();
        arm_halt(count_seen() + 1000);
        wait_halt(2000);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        repeat_step(STEP_STATUS, 0, "one-shot halt with the counter running on");

        arm_halt(count_seen() + 1000);
        for (int i = 0; i < 2000 && armed_model; i++)
            @(negedge clk_core);
        wait_edges(4);
        repeat_step(STEP_STATUS, 0, "match in HALTED with REPEAT clear");
        clear_counts();

        halt_cycle = count_seen() + 1000;
        repeat_arm(halt_cycle);
        for (int i = 0; i < 2000 && count_seen() < halt_cycle + 4; i++)
            @(negedge clk_core);
        repeat_step(STEP_STATUS, 0, "match in HALTED with REPEAT set");
        clear_counts();
        repeat_step(STEP_RESTORE);

        halt_cycle = count_seen() + 1000;
        ring_write(REG_HALT_CYCLE, HALT_REPEAT | 64'(halt_cycle));
        for (int i = 0; i < 2000 && count_seen() < halt_cycle + 4; i++)
            @(negedge clk_core);
        repeat_step(STEP_STATUS, 0, "match in RESTORED with REPEAT set and the arm kept from HALTED");
        repeat_step(STEP_LOAD, halt_cycle - 700);
        repeat_step(STEP_RELEASE);
        repeat_step(STEP_HALT, halt_cycle);
        repeat_step(STEP_RESTORE);
        ring_write(REG_CTRL, CTRL_DISARM);
        armed_model = 0;
        repeat_step(STEP_LOAD, halt_cycle - 700);
        repeat_step(STEP_RELEASE);
        repeat_step(STEP_PAST, halt_cycle);
    endtask

    // ------------------------------------------------------------------------
    // Ring writes that meet a match
    // ------------------------------------------------------------------------

    // Each trial plans a ring write that starts at a ring clock edge 1000
    // edges ahead, and the counter value reached k edges after that edge.
    // The trial finds the halt at the ports, so the model's halt compare is
    // turned off, and the counter runs at every edge.
    task automatic plan_trial(int k, output int start_at, output longint unsigned value);
        @(negedge ring_clk);
        start_at = edge_count + 1000;
        value = count_seen() + longint'(start_at + k - counter.last_edge());
        halt_watch = 1;
    endtask

    task automatic wait_trial(int start_at);
        do
            @(negedge ring_clk);
        while (edge_count < start_at);
        if (edge_count != start_at)
            fail($sformatf("bench: ring write started at edge %0d, planned %0d", edge_count, start_at));
    endtask

    // Edges from a ring clock edge to the edge whose counter value a CYCLE
    // read started there returns
    task automatic serve_offset(output int offset);
        logic [63:0] data;
        int          start_edge;
        @(negedge ring_clk);
        start_edge = edge_count;
        ring_read(REG_CYCLE, data);
        offset = -1;
        for (int e = edge_count; e >= start_edge; e--)
            if (counter.at(e) == data[47:0])
                offset = e - start_edge;
        if (offset < 0)
            fail($sformatf("bench: CYCLE read %0d, not held between edges %0d and %0d", data[47:0], start_edge,
                           edge_count));
        note($sformatf("a register access is served about %0d edges after the ring clock edge that starts it",
                       offset));
    endtask

    // Finds E_H at the ports near the planned edge. With the view advancing
    // at every edge, fab_tx_ready falls in every lane at E_H+3 and is high
    // in every lane before.
    task automatic watch_halt(int planned, output int halted_at);
        logic [3:0] ready;
        halted_at = -1;
        while (edge_count < planned - 2)
            @(negedge clk_core);
        while (halted_at < 0 && edge_count < planned + 8) begin
            @(negedge clk_core);
            for (int lane = 0; lane < LANES; lane++)
                ready[lane] = fab_tx_ready[lane] === 1'b1;
            if (!counter.view_advanced(edge_count + 2))
                fail($sformatf("bench: view paused at edge %0d in a trial", edge_count + 2));
            else if (ready == 4'b0000)
                halted_at = edge_count - 3;
            else if (ready != 4'b1111)
                fail($sformatf("halt: fab_tx_ready %b at edge %0d, where every lane acts at one edge", ready,
                               edge_count));
        end
    endtask

    // Puts a halt found at the ports into the model and waits for HALTED
    task automatic take_watched_halt(int halted_at);
        longint unsigned value;
        value = counter.at(halted_at);
        halt_stamp_model = value[15:0];
        halt_edge = halted_at;
        ports_halted = 1;
        for (int lane = 0; lane < LANES; lane++)
            rx_mode[lane] = MODE_HALTED;
        seq_model = STATE_HALT;
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        ring_expect(REG_HALT_STAMP, 64'(halt_stamp_model));
    endtask

    // H_a, armed, is reached k edges after the ring clock edge that starts a
    // write of H_a+1 with REPEAT flipped. From REPEAT set the outcome is 0
    // for a halt at H_a with the arm kept, 1 for a halt at H_a whose arm the
    // match at H_a+1, outside RUN, then clears, and 2 for a halt at H_a+1
    // with the arm cleared. From REPEAT clear it is 0 for a halt at H_a with
    // the arm cleared and 2 for a halt at H_a+1 with the arm kept. Outcome 1
    // shows a write served at the edge of the match at H_a, which took the
    // REPEAT from before the write.
    task automatic write_match_trial(int k, bit repeat_before, output int outcome);
        int              start_at;
        int              halted_at;
        longint unsigned first;
        logic [63:0]     status;
        plan_trial(k, start_at, first);
        ring_write(REG_HALT_CYCLE, (repeat_before ? HALT_REPEAT : 64'd0) | 64'(first));
        ring_write(REG_CTRL, CTRL_ARM);
        wait_trial(start_at);
        fork
            ring_write(REG_HALT_CYCLE, (repeat_before ? 64'd0 : HALT_REPEAT) | 64'(first + 1));
            watch_halt(start_at + k, halted_at);
        join
        if (counter.at(start_at + k) != first)
            fail($sformatf("bench: counter %0d at edge %0d, planned %0d", counter.at(start_at + k), start_at + k,
                           first));
        outcome = -1;
        status = '0;
        if (halted_at >= 0) begin
            take_watched_halt(halted_at);
            read_status(status);
            if (halted_at == start_at + k) begin
                if (repeat_before && status[3] && !status[16])
                    outcome = 0;
                else if (repeat_before && !status[3] && status[16])
                    outcome = 1;
                else if (!repeat_before && !status[3] && !status[16])
                    outcome = 0;
            end else if (halted_at == start_at + k + 1 && status[3] == !repeat_before && !status[16]) begin
                outcome = 2;
            end
        end
        if (outcome < 0)
            fail($sformatf("HALT_CYCLE write of H_a+1 with REPEAT %b from the ring clock edge at %0d, H_a %0d with REPEAT %b reached at edge %0d: halt at edge %0d, STATUS %h",
                           !repeat_before, start_at, first, repeat_before, start_at + k, halted_at, status));
        ring_write(REG_CTRL, CTRL_DISARM);
        armed_model = 0;
        clear_counts();
        if (halted_at >= 0)
            repeat_step(STEP_RELEASE);
        halt_watch = 0;
    endtask

    // Over a window of planned edges around the write's serving edge, the
    // outcomes from REPEAT set run 0, then exactly one 1, then 2, and those
    // from REPEAT clear run 0 up to that same edge and 2 after it.
    task automatic case_repeat_write_match();
        int estimate;
        int same_edge;
        int last_before;
        int outcome_set[int];
        int outcome_clear[int];
        repeat_start();
        for (int lane = 0; lane < LANES; lane++)
            tx_percent[lane] = 50;
        serve_offset(estimate);
        same_edge = -1000;
        last_before = -1000;
        for (int k = estimate - 4; k <= estimate + 4; k++) begin
            write_match_trial(k, 1, outcome_set[k]);
            write_match_trial(k, 0, outcome_clear[k]);
            note($sformatf("H reached %0d edges after the write starts: outcome %0d from REPEAT set, %0d from REPEAT clear",
                           k, outcome_set[k], outcome_clear[k]));
            if (outcome_set[k] == 1) begin
                if (same_edge > -1000)
                    fail($sformatf("HALT_CYCLE write met the match at H_a with k %0d and again with k %0d", same_edge, k));
                same_edge = k;
            end
            if (outcome_clear[k] == 0)
                last_before = k;
            if (k > estimate - 4 && (outcome_set[k] < outcome_set[k - 1] || outcome_clear[k] < outcome_clear[k - 1]))
                fail($sformatf("HALT_CYCLE write: outcomes %0d and %0d with k %0d after %0d and %0d with k %0d",
                               outcome_set[k], outcome_clear[k], k, outcome_set[k - 1], outcome_clear[k - 1], k - 1));
        end
        stop_traffic();
        drain(400);
        if (outcome_set[estimate - 4] != 0 || outcome_set[estimate + 4] != 2 ||
            outcome_clear[estimate - 4] != 0 || outcome_clear[estimate + 4] != 2)
            fail("bench: the window of trials does not span the edge at which the write is served");
        if (same_edge == -1000)
            fail("HALT_CYCLE write: no match at the write's edge took the REPEAT from before the write");
        else if (last_before != same_edge)
            fail($sformatf("HALT_CYCLE write: REPEAT set from clear lands after k %0d, cleared from set after k %0d",
                           last_before, same_edge));
        else
            note($sformatf("HALT_CYCLE write served %0d edges after the ring clock edge that starts it", same_edge));
    endtask

    // ------------------------------------------------------------------------
    // Disarm with REPEAT set
    // ------------------------------------------------------------------------

    // The disarm write starts k edges before the counter reaches H, armed
    // with REPEAT set. Outcome 0 is a halt at H, 1 no halt, and the arm and
    // halt_missed must be clear after either.
    task automatic disarm_trial(int k, output int outcome);
        int              start_at;
        int              halted_at;
        longint unsigned halt_cycle;
        logic [63:0]     status;
        plan_trial(k, start_at, halt_cycle);
        repeat_arm(halt_cycle);
        wait_trial(start_at);
        fork
            ring_write(REG_CTRL, CTRL_DISARM);
            watch_halt(start_at + k, halted_at);
        join
        armed_model = 0;
        if (counter.at(start_at + k) != halt_cycle)
            fail($sformatf("bench: counter %0d at edge %0d, planned %0d", counter.at(start_at + k), start_at + k,
                           halt_cycle));
        if (halted_at >= 0)
            take_watched_halt(halted_at);
        read_status(status);
        outcome = -1;
        if (status[3] || status[16])
            fail($sformatf("CTRL.disarm from the ring clock edge at %0d, H %0d with REPEAT set reached at edge %0d: STATUS %h, expected the arm and halt_missed clear",
                           start_at, halt_cycle, start_at + k, status));
        else if (halted_at == start_at + k)
            outcome = 0;
        else if (halted_at < 0)
            outcome = 1;
        else
            fail($sformatf("CTRL.disarm from the ring clock edge at %0d: halt at edge %0d, H reached at edge %0d",
                           start_at, halted_at, start_at + k));
        if (halted_at >= 0)
            repeat_step(STEP_RELEASE);
        halt_watch = 0;
    endtask

    // CTRL.disarm in HALTED with the counter holding H ends the loop. A
    // disarm that meets the match, REPEAT set: over a window of planned
    // edges the match halts up to the edge at which the disarm acts, that
    // edge included, and never after, and the arm is clear after every
    // trial, so the last trial that halts is the one in which the two meet.
    task automatic case_repeat_disarm();
        longint unsigned halt_cycle;
        int              estimate;
        int              last_halt;
        int              outcome[int];
        repeat_start();
        halt_cycle = count_seen() + 1500;
        repeat_arm(halt_cycle);
        repeat_step(STEP_HALT, halt_cycle);
        ring_write(REG_CTRL, CTRL_DISARM);
        armed_model = 0;
        clear_counts();
        repeat_step(STEP_STATUS, 0, "CTRL.disarm in HALTED with the counter holding H");
        repeat_step(STEP_RESTORE);
        repeat_step(STEP_LOAD, halt_cycle - 600);
        repeat_step(STEP_RELEASE);
        repeat_step(STEP_PAST, halt_cycle);

        for (int lane = 0; lane < LANES; lane++)
            tx_percent[lane] = 50;
        serve_offset(estimate);
        last_halt = -1000;
        for (int k = estimate - 4; k <= estimate + 4; k++) begin
            disarm_trial(k, outcome[k]);
            note($sformatf("H reached %0d edges after the disarm write starts: %s", k,
                           outcome[k] == 0 ? "halt" : outcome[k] == 1 ? "no halt" : "fault"));
            if (outcome[k] == 0)
                last_halt = k;
            if (k > estimate - 4 && outcome[k] >= 0 && outcome[k] < outcome[k - 1])
                fail($sformatf("CTRL.disarm: a halt with H reached %0d edges after the write starts, none at %0d", k,
                               k - 1));
        end
        stop_traffic();
        drain(400);
        if (outcome[estimate - 4] != 0 || outcome[estimate + 4] != 1)
            fail("bench: the window of trials does not span the edge at which the disarm acts");
        else
            note($sformatf("CTRL.disarm acts %0d edges after the ring clock edge that starts it, with the last match that halts",
                           last_halt));
    endtask

    // ------------------------------------------------------------------------
    // Counter load to H with REPEAT set
    // ------------------------------------------------------------------------

    // sync_load of H, REPEAT set, with the emulation stopped by the load: the
    // load's edge is E_H and the arm stays. The view pauses from E_H+3, so
    // the lanes show their halt edge only by not acting before it. With the
    // counter holding H every
    // later match is outside RUN, so halt_missed is set and the arm kept,
    // and a release with the counter still at H halts the block again at the
    // next edge. The paused view hides that halt from the ports, so STATUS,
    // HALT_STAMP and a cleared CAPTURE_COUNT show it. A load-back before the
    // release then lets the kept arm halt at H in RUN.
    task automatic case_repeat_load_h();
        longint unsigned halt_cycle;
        logic [63:0]     status;
        case_start(30);
        ring_write(REG_DRAIN_TIME, 64'd40);
        halt_cycle = count_seen() + 5000;
        ring_write(REG_PRELOAD, 64'(halt_cycle));
        repeat_arm(halt_cycle);
        set_traffic(100, 22, 100);
        wait_edges(200);
        for (int lane = 0; lane < LANES; lane++)
            tx_percent[lane] = 0;
        wait_edges(20);
        for (int lane = 0; lane < LANES; lane++)
            phy_percent[lane] = 0;
        wait_edges(6);
        halt_strict = 1;
        run_setting = 0;
        load_request = 1;
        wait_halt(100);
        halt_strict = 0;
        if (halt_early_shown != 4'b1111)
            fail($sformatf("bench: halt at the load shown before E_H+3 on lanes %s", lane_list(halt_early_shown)));
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        repeat_step(STEP_STATUS, 0, "HALTED after a load to H");
        repeat_step(STEP_RESTORE);

        halt_watch = 1;
        release_pending = 1;
        ring_write(REG_CTRL, CTRL_RELEASE);
        read_status(status);
        if (status[2:0] == 3'(STATE_RUN) || status[2:0] > 3'(STATE_HALTED) || !status[3])
            fail($sformatf("release with the counter holding H: STATUS %h, expected a halt at the next edge with the arm kept",
                           status));
        wait_state(STATE_HALTED, 8);
        ring_expect(REG_HALT_STAMP, 64'(halt_cycle[15:0]));
        ring_expect(REG_CAPTURE_COUNT, 64'd0);
        seq_model = STATE_HALTED;
        halt_missed_model = 1;
        halt_edge = edge_count - 4;
        ports_halted = 1;
        release_pending = 0;
        halt_watch = 0;
        repeat_step(STEP_STATUS, 0, "HALTED again after a release with the counter holding H");

        repeat_step(STEP_LOAD, halt_cycle - 700);
        run_setting = 1;
        repeat_step(STEP_RELEASE);
        repeat_step(STEP_HALT, halt_cycle);
        repeat_step(STEP_RESTORE);
        ring_write(REG_CTRL, CTRL_DISARM);
        armed_model = 0;
        repeat_step(STEP_LOAD, halt_cycle - 700);
        repeat_step(STEP_RELEASE);
        repeat_step(STEP_PAST, halt_cycle);
    endtask

    // ------------------------------------------------------------------------
    // Resets with REPEAT set
    // ------------------------------------------------------------------------

    // A ring reset alone keeps REPEAT and the arm, which then halts at H. A
    // core reset alone in mid-traffic, after the load-back, clears both: a
    // ring read from the first ring cycle after it finds HALT_CYCLE zero,
    // and an arm written alone then halts once at a load of PRELOAD, zero as
    // H is, and leaves the arm clear.
    task automatic case_repeat_core_reset();
        longint unsigned halt_cycle;
        int              ring_status;
        logic [63:0]     data;
        repeat_start();
        halt_cycle = count_seen() + 3000;
        repeat_arm(halt_cycle);
        ring_expect(REG_HALT_CYCLE, HALT_REPEAT | 64'(halt_cycle));

        set_traffic(100, 12, 100);
        @(negedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
        ring_checks = 0;
        repeat (10) @(negedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edges;
        repeat (3) @(negedge ring_clk);
        ring_checks = 1;
        ring_expect(REG_HALT_CYCLE, HALT_REPEAT | 64'(halt_cycle));
        repeat_step(STEP_STATUS, 0, "after a ring reset alone with REPEAT set");
        repeat_step(STEP_HALT, halt_cycle);
        repeat_step(STEP_RESTORE);
        repeat_step(STEP_LOAD, halt_cycle - 1000);
        repeat_step(STEP_RELEASE);

        pause_left = 0;
        wait_edges(8);
        set_traffic(100, 12, 80);
        wait_edges(150);
        #(0.3 * period_ns);
        rst_core_n = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
            rx_lanes[lane].make_optional(TAG_CORE);
        note("core reset asserted with REPEAT set and the arm kept");
        wait_edges(8);
        for (int lane = 0; lane < LANES; lane++) begin
            rx_lanes[lane].retire_optional(TAG_CORE);
            tx_expected[lane].delete();
            tx_holding[lane] = 0;
        end
        registers.reset();
        armed_model = 0;
        halt_missed_model = 0;
        run_setting = 0;
        ring_access(1'b0, OP_READ, REG_HALT_CYCLE, '0, ring_status, data);
        if (ring_status != RING_REFUSED_RESET || data != 64'd0)
            fail($sformatf("HALT_CYCLE read in core reset: status %0d data %h", ring_status, data));
        @(negedge clk_core);
        #(0.25 * period_ns);
        rst_core_n = 1'b1;
        core_release_edge = edge_count + 1;
        for (int lane = 0; lane < LANES; lane++)
            phy_percent[lane] = 0;
        note("core reset released");
        ring_access(1'b0, OP_READ, REG_HALT_CYCLE, '0, ring_status, data);
        if (ring_status != RING_OK || data != 64'd0)
            fail($sformatf("HALT_CYCLE read from the first ring cycle after the core reset: status %0d data %h",
                           ring_status, data));
        run_setting = 1;
        wait_edges(20);
        ring_expect(REG_STATUS, 64'd0);
        repeat_start();
        for (int lane = 0; lane < LANES; lane++)
            rx_lanes[lane].retire_optional(TAG_CORE);

        ring_write(REG_CTRL, CTRL_ARM);
        armed_model = 1;
        run_setting = 0;
        load_request = 1;
        wait_halt(100);
        wait_state(STATE_HALTED, 8);
        seq_model = STATE_HALTED;
        check_capture(4'b0000);
        repeat_step(STEP_STATUS, 0, "halt at H zero, REPEAT cleared by the core reset");
        repeat_step(STEP_RESTORE);
        repeat_step(STEP_RELEASE);
        run_setting = 1;
        wait_edges(20);
    endtask

    // ------------------------------------------------------------------------
    // REPEAT and RESTORE_MASK
    // ------------------------------------------------------------------------

    // Lanes 0 and 2 masked through two passes of the loop: in each restore
    // they re-inject nothing and their words read as saved
    task automatic case_repeat_mask();
        longint unsigned halt_cycle;
        repeat_start();
        ring_write(REG_RESTORE_MASK, 64'h5);
        halt_cycle = count_seen() + 1500;
        repeat_arm(halt_cycle);
        for (int pass = 0; pass < 2; pass++) begin
            repeat_step(STEP_HALT, halt_cycle);
            repeat_step(STEP_RESTORE);
            for (int lane = 0; lane < LANES; lane += 2) begin
                check_bank_word(lane, 0, repeat_saved[lane][0].flit);
                check_bank_word(lane, repeat_saved[lane].size() - 1,
                                repeat_saved[lane][repeat_saved[lane].size() - 1].flit);
            end
            ring_expect(REG_RESTORE_MASK, 64'h5);
            repeat_step(STEP_LOAD, halt_cycle - 600);
            if (pass == 1) begin
                ring_write(REG_CTRL, CTRL_DISARM);
                armed_model = 0;
            end
            repeat_step(STEP_RELEASE);
        end
        repeat_step(STEP_PAST, halt_cycle);
        ring_write(REG_RESTORE_MASK, 64'h0);
    endtask

    // ------------------------------------------------------------------------
    // HALT_CYCLE bits
    // ------------------------------------------------------------------------

    // HALT_CYCLE keeps REPEAT at bit 48, and bits 63:49 read zero. No other
    // register shows the bit, and no write to another address changes it.
    // A write with bit 48 clear arms once, as in release 1.3, whatever bits
    // 63:49 hold.
    task automatic case_repeat_register();
        logic [15:0]     addresses[$];
        logic [63:0]     first_read[$];
        logic [63:0]     data;
        logic [63:0]     held;
        int              ring_status;
        longint unsigned halt_cycle;
        repeat_start();
        ring_expect_stable(REG_HALT_CYCLE);
        for (int position = 47; position < 64; position++) begin
            ring_write(REG_HALT_CYCLE, 64'h1 << position);
            ring_expect(REG_HALT_CYCLE, position <= 48 ? 64'h1 << position : 64'd0);
        end
        ring_write(REG_HALT_CYCLE, '1);
        ring_expect(REG_HALT_CYCLE, 64'h0001_FFFF_FFFF_FFFF);
        ring_write(REG_HALT_CYCLE, 64'hFFFE_0000_0000_0000);
        ring_expect(REG_HALT_CYCLE, 64'd0);

        // other registers with REPEAT set
        addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_PRELOAD, REG_LATENCY, REG_DRAIN_TIME, REG_HALT_STAMP,
                      REG_CAPTURE_COUNT, REG_RESTORE_TIME, REG_RESTORE_MASK, REG_LANE_COUNTS,
                      REG_LANE_COUNTS + 16'd1, REG_LANE_COUNTS + 16'd2, REG_LANE_COUNTS + 16'd3};
        foreach (addresses[i]) begin
            ring_read(addresses[i], data);
            first_read.push_back(data);
        end
        ring_write(REG_HALT_CYCLE, HALT_REPEAT);
        foreach (addresses[i])
            ring_expect(addresses[i], first_read[i]);
        ring_read(REG_CYCLE, data);
        if (data[63:48] != 16'd0)
            fail($sformatf("CYCLE reads %h with REPEAT set", data));
        for (logic [15:0] address = 16'h000C; address <= 16'h000F; address++) begin
            ring_access(1'b0, OP_READ, address, '0, ring_status, data);
            if (ring_status != RING_BAD_ADDRESS || data != 64'd0)
                fail($sformatf("read of %h with REPEAT set: status %0d data %h", address, ring_status, data));
        end

        // writes to every other address, bit 48 clear with REPEAT set, then
        // bit 48 set with REPEAT clear
        addresses.push_back(REG_CYCLE);
        for (int pass = 0; pass < 2; pass++) begin
            held = (pass == 0 ? HALT_REPEAT : 64'd0) | 64'h0000_1234_5678_9ABC;
            ring_write(REG_HALT_CYCLE, held);
            foreach (addresses[i]) begin
                if (!registers.stable_value(addresses[i], data) || addresses[i] == REG_ID)
                    data = 64'h0000_0000_0000_5A5A;
                data[48] = pass == 1;
                ring_write(addresses[i], data);
                ring_expect(REG_HALT_CYCLE, held);
            end
            for (int i = 0; i < 2; i++) begin
                ring_access(1'b0, OP_WRITE, i == 0 ? 16'h000C : 16'h0020, pass == 1 ? HALT_REPEAT : 64'd0,
                            ring_status, data);
                if (ring_status != RING_BAD_ADDRESS)
                    fail($sformatf("write of %h: status %0d", i == 0 ? 16'h000C : 16'h0020, ring_status));
                ring_expect(REG_HALT_CYCLE, held);
            end
        end
        ring_expect_stable(REG_PRELOAD);
        ring_expect_stable(REG_LATENCY);
        ring_expect_stable(REG_DRAIN_TIME);
        ring_expect_stable(REG_RESTORE_MASK);

        // bits 63:49 set, bit 48 clear: one halt, and the arm clears
        halt_cycle = count_seen() + 1500;
        ring_write(REG_HALT_CYCLE, 64'hFFFE_0000_0000_0000 | 64'(halt_cycle));
        ring_expect(REG_HALT_CYCLE, 64'(halt_cycle));
        ring_write(REG_CTRL, CTRL_ARM);
        armed_model = 1;
        repeat_step(STEP_HALT, halt_cycle);
        repeat_step(STEP_RESTORE);
        repeat_step(STEP_LOAD, halt_cycle - 600);
        repeat_step(STEP_RELEASE);
        repeat_step(STEP_PAST, halt_cycle);
    endtask

    // ------------------------------------------------------------------------
    // Halt with the emulation stopped at H while the fabric sends
    // ------------------------------------------------------------------------

    // sync_run is sampled low from E_H on, so the counter holds H and the
    // view advances for the last time at E_H+3, while every lane's fabric
    // offers a new flit after each transfer. Every flit taken must leave on
    // phy_tx_data by E_H+3 with a stamp of its own, none is taken after E_H+3,
    // and capture closes once DRAIN_TIME has passed. The flit still offered
    // is taken after the release. The second pass sets REPEAT and ends the
    // loop with a load-back and CTRL.disarm.
    task automatic case_halt_stopped_sending();
        case_start(16);
        ring_write(REG_DRAIN_TIME, 64'd20);
        for (int pass = 0; pass < 2; pass++) begin
            longint unsigned halt_cycle;
            int              taken[LANES];
            int              last_taken[LANES];
            int              stamp_edge[int];
            logic [63:0]     status;
            halt_cycle = count_seen() + 1000;
            if (pass == 0)
                arm_halt(halt_cycle);
            else
                repeat_arm(halt_cycle);
            pause_at_count = longint'(halt_cycle) - 1;
            pause_length = 1 << 30;
            pause_left = 0;
            stamp_edge.delete();
            for (int lane = 0; lane < LANES; lane++) begin
                tx_percent[lane] = 100;
                taken[lane] = tx_sent_total[lane];
                last_taken[lane] = -1;
            end

            // transfers and stamps up to E_H+8
            for (int i = 0; i < 3000 && (halt_edge < 0 || edge_count < halt_edge + 8); i++) begin
                @(negedge clk_core);
                #(0.1 * period_ns);
                for (int lane = 0; lane < LANES; lane++) begin
                    if (tx_sent_total[lane] != taken[lane]) begin
                        taken[lane] = tx_sent_total[lane];
                        last_taken[lane] = edge_count + 1;
                    end
                    if (phy_tx_valid[lane] === 1'b1) begin
                        int key;
                        key = (lane << 16) | int'(phy_tx_data[lane][79:64]);
                        if (stamp_edge.exists(key))
                            fail($sformatf("lane %0d: stamp %h sent at edges %0d and %0d", lane,
                                           phy_tx_data[lane][79:64], stamp_edge[key], edge_count));
                        stamp_edge[key] = edge_count;
                    end
                end
                if (halt_edge >= 0 && edge_count == halt_edge + 4)
                    for (int lane = 0; lane < LANES; lane++)
                        if (tx_expected[lane].size() != 0)
                            fail($sformatf("lane %0d: %0d fabric flits taken by E_H+3 (E_H %0d) not sent when the view stopped",
                                           lane, tx_expected[lane].size(), halt_edge));
            end
            if (halt_edge < 0)
                fail($sformatf("bench: no halt at H %0d", halt_cycle));
            for (int lane = 0; lane < LANES; lane++) begin
                tx_percent[lane] = 0;
                if (last_taken[lane] < 0 || last_taken[lane] > halt_edge + 3)
                    fail($sformatf("lane %0d: last fabric transfer at edge %0d, E_H %0d", lane, last_taken[lane],
                                   halt_edge));
            end
            note($sformatf("stop at H %0d (E_H %0d): last fabric transfers at E_H+%0d %0d %0d %0d", halt_cycle,
                           halt_edge, last_taken[0] - halt_edge, last_taken[1] - halt_edge,
                           last_taken[2] - halt_edge, last_taken[3] - halt_edge));

            // HALTED with the counter holding H
            while (edge_count < halt_edge + 3 + 20 + 10)
                @(negedge clk_core);
            read_status(status);
            if (status[2:0] != 3'(STATE_HALTED))
                fail($sformatf("STATUS %h with the counter holding H, DRAIN_TIME 20 passed since E_H+3, expected HALTED",
                               status));
            seq_model = STATE_HALTED;
            check_capture(4'b0000);
            if (count_seen() != halt_cycle)
                fail($sformatf("bench: counter at %0d in HALTED, planned to hold H %0d", count_seen(), halt_cycle));

            // back to RUN, and the flit still offered leaves
            if (pass == 1) begin
                repeat_step(STEP_LOAD, halt_cycle - 600);
                ring_write(REG_CTRL, CTRL_DISARM);
                armed_model = 0;
            end
            release_halt();
            pause_at_count = -1;
            pause_left = 0;
            drain(400);
        end
    endtask

    // ------------------------------------------------------------------------
    // Receive and core resets that overlap briefly
    // ------------------------------------------------------------------------

    // Each round sends ten flits on every lane at latency 0 and waits until
    // the fabric has taken them, so every receive FIFO is empty with its
    // pointers away from zero. A core reset then overlaps a receive reset of
    // each lane, with an offset of its own. In rounds 0 and 1 the core reset
    // is 40 cycles long and each receive reset starts 1 to 5 cycles before
    // its end. In rounds 2 to 5 a core reset of 0.3 to 7 cycles lies inside
    // the receive resets. Every receive reset ends 1 to 40 cycles after the
    // core reset. No old flit may reach the fabric again and nothing may be
    // counted lost, and the next round's flits, or the last ten, arrive.
    task automatic case_reset_overlap_fifo();
        real rx_lead[2][LANES];
        real core_low[6];
        int  rx_after[6][LANES];
        rx_lead  = '{'{1.0, 2.0, 3.5, 5.0}, '{5.0, 1.5, 2.0, 1.0}};
        core_low = '{40.0, 40.0, 3.5, 0.3, 7.0, 1.5};
        rx_after = '{'{1, 10, 25, 40}, '{40, 1, 25, 10}, '{10, 1, 40, 25}, '{1, 10, 25, 40},
                     '{25, 40, 1, 10}, '{40, 25, 10, 1}};
        case_start(0);
        for (int round = 0; round <= 6; round++) begin
            realtime core_fall;
            realtime core_rise;
            realtime rx_rise[LANES];
            bit      done[LANES];

            // ten flits per lane, all taken by the fabric
            for (int lane = 0; lane < LANES; lane++) begin
                phy_margin[lane] = 0;
                phy_budget[lane] = 10;
                phy_percent[lane] = 100;
            end
            wait_budgets(40);
            drain(200);
            for (int lane = 0; lane < LANES; lane++)
                check_counts(lane, 0, 0, late_low[lane], late_high[lane], 0);
            if (round == 6)
                break;
            wait_edges(10);

            // receive resets first in rounds 2 to 5
            @(negedge clk_core);
            #(0.35 * period_ns);
            if (round >= 2) begin
                for (int lane = 0; lane < LANES; lane++)
                    rx_rst_n[lane] = 1'b0;
                #(20.0 * period_ns);
            end
            core_fall = $realtime;
            core_rise = core_fall + core_low[round] * period_ns;
            rst_core_n = 1'b0;
            registers.reset();
            armed_model = 0;
            halt_missed_model = 0;
            seq_model = STATE_RUN;
            for (int lane = 0; lane < LANES; lane++) begin
                late_low[lane] = 0;
                late_high[lane] = 0;
                rx_lanes[lane].missing.delete();
            end

            // receive resets from shortly before the end of a long core reset
            if (round < 2)
                for (int step = 0; step < LANES; step++) begin
                    int      lane;
                    realtime lead;
                    lane = -1;
                    lead = 0.0;
                    for (int n = 0; n < LANES; n++)
                        if (rx_rst_n[n] && rx_lead[round][n] > lead) begin
                            lane = n;
                            lead = rx_lead[round][n];
                        end
                    #(core_rise - lead * period_ns - $realtime);
                    rx_rst_n[lane] = 1'b0;
                end
            #(core_rise - $realtime);
            rst_core_n = 1'b1;
            core_release_edge = edge_count + 1;

            // Receive resets end a whole number of cycles after the core
            // edge before the core reset's end, a quarter cycle after the
            // core's falling edge, clear of every clock edge
            for (int lane = 0; lane < LANES; lane++) begin
                rx_rise[lane] = core_fall - 0.35 * period_ns +
                                period_ns * ($floor((core_rise - core_fall) / period_ns + 0.35) +
                                             real'(rx_after[round][lane]) + 0.25);
                done[lane] = 0;
            end
            for (int step = 0; step < LANES; step++) begin
                int lane;
                lane = -1;
                for (int n = 0; n < LANES; n++)
                    if (!done[n] && (lane < 0 || rx_rise[n] < rx_rise[lane]))
                        lane = n;
                #(rx_rise[lane] - $realtime);
                rx_rst_n[lane] = 1'b1;
                done[lane] = 1;
            end
            note($sformatf("reset round %0d: core reset %0.1f cycles, receive resets end %0d %0d %0d %0d cycles after it",
                           round, core_low[round], rx_after[round][0], rx_after[round][1], rx_after[round][2],
                           rx_after[round][3]));

            // room for old flits to show before the next round
            wait_edges(60);
        end
    endtask

    // ------------------------------------------------------------------------
    // Frame dropped just before a response
    // ------------------------------------------------------------------------

    // A register read of ID, then after 4 to 7 idle ring cycles a second
    // frame for this node, for a node downstream, or a response in transit.
    // Its first byte is sampled 3 to 0 cycles before the read's response
    // starts. Up to 6 idle cycles it reaches the node while it holds the
    // access, so it is dropped and the read's response carries OVERRUN, and
    // the next access's response OK. After 7 it meets the edge that drives
    // the response's first byte and counts for one of the two responses.
    task automatic case_overrun_late_frame();
        logic [95:0] second[3];
        string       kinds[3];
        second[0] = make_frame(8'h00, 1'b0, 3'h0, 1'b0, 2'(OP_WRITE), REG_LATENCY, 64'h5);
        second[1] = make_frame(8'h01, 1'b0, 3'h0, 1'b0, 2'(OP_WRITE), REG_LATENCY, 64'h5);
        second[2] = make_frame(8'h00, 1'b1, 3'h0, 1'b0, 2'(OP_READ), REG_ID, 64'h0123_4567_89AB_CDEF);
        kinds = '{"for the node", "for a node downstream", "a response in transit"};
        for (int kind = 0; kind < 3; kind++)
            for (int idle = 4; idle <= 7; idle++) begin
                int          read_edge;
                int          second_edge;
                int          first_status;
                int          next_status;
                logic [63:0] data;
                logic [95:0] seen;
                bit          got;
                ring_frames.delete();
                ring_frame_edge.delete();
                ring_frame_core_edge.delete();
                ring_put_frame(make_frame(8'h00, 1'b0, 3'h0, 1'b0, 2'(OP_READ), REG_ID, '0));
                read_edge = ring_first_sent_edge;
                repeat (idle - 1) @(negedge ring_clk);
                ring_put_frame(second[kind]);
                second_edge = ring_first_sent_edge;
                if (second_edge != read_edge + 12 + idle)
                    fail($sformatf("bench: second frame sampled from ring edge %0d, planned %0d", second_edge,
                                   read_edge + 12 + idle));

                // the read's response, and nothing else
                ring_wait_frame(60, got, seen);
                first_status = -1;
                if (!got) begin
                    fail($sformatf("ring: no response to a read followed by a frame %s", kinds[kind]));
                end else begin
                    first_status = int'(frame_command(seen)[6:4]);
                    if (frame_hop(seen) != 8'h00 || {frame_command(seen)[7], frame_command(seen)[3:0]} != 5'h11 ||
                        frame_address(seen) != REG_ID || frame_data(seen) != ID_VALUE)
                        fail($sformatf("ring: response %h to a read of ID", seen));
                    if (ring_response_edge != read_edge + 19)
                        fail($sformatf("ring: read answered %0d ring cycles after its first byte, specified 19",
                                       ring_response_edge - read_edge));
                end
                ring_wait_frame(40, got, seen);
                if (got)
                    fail($sformatf("ring: frame %h on ring_out after a frame %s that the node had to drop", seen,
                                   kinds[kind]));

                // the next access
                ring_access(1'b0, OP_READ, REG_LATENCY, '0, next_status, data);
                if (data != 64'(registers.latency))
                    fail($sformatf("ring: LATENCY reads %h after a dropped write, expected %h", data,
                                   registers.latency));
                note($sformatf("frame %s sampled %0d ring cycles before the read's response: statuses %0d then %0d",
                               kinds[kind], read_edge + 19 - second_edge, first_status, next_status));
                if (idle < 7 && (first_status != RING_OVERRUN || next_status != RING_OK))
                    fail($sformatf("ring: frame %s dropped %0d ring cycles before the read's response: statuses %0d then %0d, expected OVERRUN (%0d) then OK",
                                   kinds[kind], read_edge + 19 - second_edge, first_status, next_status,
                                   RING_OVERRUN));
                if (idle == 7 && !(first_status == RING_OVERRUN && next_status == RING_OK) &&
                    !(first_status == RING_OK && next_status == RING_OVERRUN))
                    fail($sformatf("ring: frame %s dropped at the edge of the read's response: statuses %0d then %0d, expected OVERRUN in exactly one",
                                   kinds[kind], first_status, next_status));
            end
    endtask

    // ------------------------------------------------------------------------
    // Ring and core resets that overlap briefly
    // ------------------------------------------------------------------------

    // A ring write, then a ring reset and a core reset that overlap for 1 to
    // 16.5 ns, the ring reset first in even passes and the core reset first in
    // odd ones. Passes 2, 3, 6 and 7 make one access more before the resets,
    // so that the request toggle stands each way. After both resets
    // DRAIN_TIME reads zero, so the earlier write is not made again, and a
    // new write is answered OK and reads back, also after a write to
    // another register.
    task automatic case_reset_overlap_ring();
        real overlap[4];
        overlap = '{1.0, 3.5, 8.5, 16.5};
        for (int pass = 0; pass < 8; pass++) begin
            ring_write(REG_DRAIN_TIME, 64'(100 + pass));
            if (pass % 4 >= 2)
                ring_expect_stable(REG_DRAIN_TIME);
            @(negedge ring_clk);
            #1.3;
            if (pass % 2 == 0) begin
                ring_rst_n = 1'b0;
                ring_checks = 0;
                #30.0;
                rst_core_n = 1'b0;
                #(overlap[pass / 2]);
                ring_rst_n = 1'b1;
                ring_release_edge = ring_edges;
                #40.0;
                rst_core_n = 1'b1;
                core_release_edge = edge_count + 1;
            end else begin
                rst_core_n = 1'b0;
                #30.0;
                ring_rst_n = 1'b0;
                ring_checks = 0;
                #(overlap[pass / 2]);
                rst_core_n = 1'b1;
                core_release_edge = edge_count + 1;
                #40.0;
                ring_rst_n = 1'b1;
                ring_release_edge = ring_edges;
            end
            registers.reset();
            armed_model = 0;
            halt_missed_model = 0;
            seq_model = STATE_RUN;
            note($sformatf("ring and core resets overlap %0.1f ns, %s reset first", overlap[pass / 2],
                           pass % 2 == 0 ? "ring" : "core"));
            repeat (4) @(negedge ring_clk);
            ring_checks = 1;

            ring_expect_stable(REG_DRAIN_TIME);
            ring_write(REG_DRAIN_TIME, 64'(200 + pass));
            ring_write(REG_PRELOAD, 64'(300 + pass));
            ring_expect_stable(REG_DRAIN_TIME);
            ring_expect_stable(REG_PRELOAD);
        end
    endtask

    // ------------------------------------------------------------------------
    // Case list
    // ------------------------------------------------------------------------

    function automatic bit known_case(string name);
        return name == "stamp_ahead" || name == "latency_zero" || name == "halt_edges" ||
               name == "rx_fast" || name == "release_traffic" || name == "overflow" ||
               name == "bank_words" || name == "reset_edges" || name == "release_edge" ||
               name == "release_paused" || name == "release_stalled" || name == "release_restored" ||
               name == "restore_release" || name == "release_core_reset" || name == "release_halt_again" ||
               name == "restore_uneven" || name == "restore_parity" || name == "ring_banks" ||
               name == "ring_refused" || name == "overflow_restore" || name == "restore_single" ||
               name == "restore_behind" || name == "mask_oldest" || name == "mask_younger" ||
               name == "mask_all" || name == "mask_empty" || name == "mask_write_restore" ||
               name == "mask_core_reset" || name == "mask_ring_banks" || name == "mask_then_full" ||
               name == "mask_parity" || name == "mask_halt_again" || name == "mask_register" ||
               name == "mask_restore_end" || name == "repeat_loop" || name == "repeat_cleared" ||
               name == "repeat_disarm" || name == "repeat_missed" || name == "repeat_write_match" ||
               name == "repeat_load_h" || name == "repeat_core_reset" || name == "repeat_mask" ||
               name == "repeat_register" || name == "halt_stopped_sending" || name == "reset_overlap_fifo" ||
               name == "overrun_late_frame" || name == "reset_overlap_ring";
    endfunction

    task automatic run_case(string name);
        note($sformatf("case %s", name));
        case (name)
            "stamp_ahead":        case_stamp_ahead();
            "latency_zero":       case_latency_zero();
            "halt_edges":         case_halt_edges();
            "rx_fast":            case_rx_fast();
            "release_traffic":    case_release_traffic();
            "release_edge":       case_release_edge();
            "overflow":           case_overflow();
            "bank_words":         case_bank_words();
            "reset_edges":        case_reset_edges();
            "release_paused":     case_release_paused();
            "release_stalled":    case_release_stalled();
            "release_restored":   case_release_restored();
            "restore_release":    case_restore_release();
            "release_core_reset": case_release_core_reset();
            "release_halt_again": case_release_halt_again();
            "restore_uneven":     case_restore_uneven();
            "restore_parity":     case_restore_parity();
            "ring_banks":         case_ring_banks();
            "ring_refused":       case_ring_refused();
            "overflow_restore":   case_overflow_restore();
            "restore_single":     case_restore_single();
            "restore_behind":     case_restore_behind();
            "mask_oldest":        case_mask_oldest();
            "mask_younger":       case_mask_younger();
            "mask_all":           case_mask_all();
            "mask_empty":         case_mask_empty();
            "mask_write_restore": case_mask_write_restore();
            "mask_core_reset":    case_mask_core_reset();
            "mask_ring_banks":    case_mask_ring_banks();
            "mask_then_full":     case_mask_then_full();
            "mask_parity":        case_mask_parity();
            "mask_halt_again":    case_mask_halt_again();
            "mask_register":      case_mask_register();
            "mask_restore_end":   case_mask_restore_end();
            "repeat_loop":        case_repeat_loop();
            "repeat_cleared":     case_repeat_cleared();
            "repeat_disarm":      case_repeat_disarm();
            "repeat_missed":      case_repeat_missed();
            "repeat_write_match": case_repeat_write_match();
            "repeat_load_h":      case_repeat_load_h();
            "repeat_core_reset":  case_repeat_core_reset();
            "repeat_mask":        case_repeat_mask();
            "repeat_register":    case_repeat_register();
            "halt_stopped_sending": case_halt_stopped_sending();
            "reset_overlap_fifo": case_reset_overlap_fifo();
            "overrun_late_frame": case_overrun_late_frame();
            "reset_overlap_ring": case_reset_overlap_ring();
            default:              fail($sformatf("unknown case %s", name));
        endcase
    endtask

    // The cases of +cases=NAME,NAME run in order after the test
    function automatic void split_cases(output string names[$]);
        string name;
        names.delete();
        name = "";
        for (int i = 0; i <= case_names.len(); i++)
            if (i == case_names.len() || case_names.substr(i, i) == ",") begin
                if (name != "")
                    names.push_back(name);
                name = "";
            end else
                name = {name, case_names.substr(i, i)};
    endfunction

    task automatic run_cases();
        string names[$];
        split_cases(names);
        foreach (names[i])
            run_case(names[i]);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    // Each test runs in a process of its own, which keeps every process of
    // the compiled bench small enough to build quickly.
    // A test ends by raising test_done, and its directed cases follow in the
    // process run_after_test.
    event  test_done;
    string first_case = "";

    function automatic bit known_test(string name);
        return name == "workload" || name == "backpressure" || name == "deskew" ||
               name == "halt_sync" || name == "resets" || name == "ring" || name == "release" ||
               known_case(name);
    endfunction

    task automatic finish_run();
        wait_edges(20);
        for (int lane = 0; lane < LANES; lane++) begin
            if (rx_lanes[lane].required_count() != 0)
                fail($sformatf("lane %0d: %0d receive flits never seen", lane, rx_lanes[lane].required_count()));
            if (tx_expected[lane].size() != 0)
                fail($sformatf("lane %0d: %0d transmit flits never left", lane, tx_expected[lane].size()));
        end
        $display("FIGURE cycles %0d", edge_count);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    initial begin : run_check
        wait (counter != null);
        #0;
        if (!known_test(test_name)) begin
            $display("BENCH FAIL: unknown test %s", test_name);
            $finish;
        end
        begin
            string names[$];
            split_cases(names);
            foreach (names[i])
                if (!known_case(names[i])) begin
                    $display("BENCH FAIL: unknown case %s", names[i]);
                    $finish;
                end
        end
    end

    initial begin : run_workload
        wait (counter != null);
        #0;
        if (test_name == "workload") begin
            test_workload();
            -> test_done;
        end
    end

    initial begin : run_backpressure
        wait (counter != null);
        #0;
        if (test_name == "backpressure") begin
            test_backpressure();
            -> test_done;
        end
    end

    initial begin : run_deskew
        wait (counter != null);
        #0;
        if (test_name == "deskew") begin
            test_deskew();
            -> test_done;
        end
    end

    initial begin : run_halt_sync
        wait (counter != null);
        #0;
        if (test_name == "halt_sync") begin
            test_halt_sync();
            -> test_done;
        end
    end

    initial begin : run_resets
        wait (counter != null);
        #0;
        if (test_name == "resets") begin
            test_resets();
            -> test_done;
        end
    end

    initial begin : run_release
        wait (counter != null);
        #0;
        if (test_name == "release") begin
            test_release();
            -> test_done;
        end
    end

    initial begin : run_ring
        wait (counter != null);
        #0;
        if (test_name == "ring") begin
            test_ring();
            -> test_done;
        end
    end

    initial begin : run_directed
        wait (counter != null);
        #0;
        if (known_case(test_name)) begin
            start_up();
            first_case = test_name;
            -> test_done;
        end
    end

    // The directed cases run after the test in a process of their own, so
    // that each case is compiled once and not into every test's process.
    initial begin : run_after_test
        @(test_done);
        if (first_case != "")
            run_case(first_case);
        run_cases();
        finish_run();
    end

endmodule
