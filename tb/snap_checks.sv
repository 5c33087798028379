// ============================================================================
// snap_checks.sv  assertions on internal state for the bench
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Receive FIFO, core side
// ============================================================================

module snap_rx_fifo_checks (
    input logic       clk,
    input logic       rst,
    input logic       read_valid,
    input logic [3:0] read_gray,
    input logic [3:0] read_binary
);

    bit settled = 0;

    // Pointers start unknown and are compared only once they have met at zero
    always @(posedge clk) begin
        if (read_gray == 4'd0 && read_binary == 4'd0)
            settled <= 1'b1;
        if (settled) begin
            assert (!(rst && read_valid))
                else $error("%m: flit passed to the deskew FIFO in core reset");
            assert (read_gray == (read_binary ^ (read_binary >> 1)))
                else $error("%m: read pointer Gray %b and binary %b disagree", read_gray, read_binary);
        end
    end

endmodule

// ============================================================================
// Receive FIFO, receive side
// ============================================================================

module snap_rx_fifo_write_checks (
    input logic       rx_clk,
    input logic       write,
    input logic [2:0] write_index,
    input logic [7:0] entry_enable
);

    // An entry loads only when a flit is written into it
    always @(posedge rx_clk)
        assert (entry_enable == (write ? 8'd1 << write_index : 8'd0))
            else $error("%m: entry enables %b with write %b at index %0d", entry_enable, write, write_index);

endmodule

// ============================================================================
// Fabric receive output stage
// ============================================================================

module snap_rx_out_checks (
    input logic clk,
    input logic rst,
    input logic restoring,
    input logic out_valid,
    input logic out_restored,
    input logic out_captured,
    input logic out_late,
    input logic skid_valid,
    input logic skid_late,
    input logic rei_in_valid,
    input logic reinject_idle
);

    bit restoring_before = 0;

    // A restore from RESTORED under PHY traffic starts with received flits in
    // both the skid buffer and the output register. The output register's
    // flit leaves for the tap in the first cycle, and from then on the
    // register takes only re-injected flits. A received flit there was loaded
    // in halt mode, so it carries the capture mark. A late mark is only ever
    // read with its register's valid, and clears when the register empties.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(restoring && restoring_before && out_valid && !out_restored))
                else $error("%m: received flit in the output register after the first cycle of restore");
            assert (!(restoring && out_valid && !out_restored && !out_captured))
                else $error("%m: received flit in the output register during restore without the capture mark");
            assert (!(out_late && !out_valid) && !(skid_late && !skid_valid))
                else $error("%m: late mark on an empty register (output %b/%b, skid %b/%b)",
                            out_valid, out_late, skid_valid, skid_late);
            assert (!(reinject_idle && rei_in_valid))
                else $error("%m: re-inject path reported empty with a flit in its input register");
        end
        restoring_before <= !rst && restoring;
    end

endmodule

// ============================================================================
// Transmit pipeline
// ============================================================================

module snap_tx_pipe_checks (
    input logic clk,
    input logic rst,
    input logic halt_hold,
    input logic restore_hold
);

    always @(posedge clk)
        if (!rst)
            assert (!restore_hold || halt_hold)
                else $error("%m: restore without halt");

endmodule

// ============================================================================
// Ring node request registers
// ============================================================================

module snap_ring_node_checks (
    input logic        clk,
    input logic        rst,
    input logic        ring_in_reset,
    input logic        core_reset_sync,
    input logic        handshake_idle,
    input logic [2:0]  node_state,
    input logic [63:0] req_write_data
);

    localparam logic [2:0] NODE_ACCESS = 3'd2;

    logic [63:0] data_before;
    bit          load_before;
    bit          clear_before;
    bit          started = 0;

    // The request data changes only where the node takes a request, or
    // clears while both domains are in reset, and holds in a ring reset alone
    always @(posedge clk) begin
        if (started && req_write_data !== data_before && !load_before && !clear_before)
            $error("%m: request data changed from %h to %h outside an access", data_before, req_write_data);
        started      <= 1'b1;
        data_before  <= req_write_data;
        load_before  <= !rst && node_state == NODE_ACCESS && !core_reset_sync && handshake_idle;
        clear_before <= rst && ring_in_reset && core_reset_sync;
    end

endmodule

// ============================================================================
// Halt in the four lanes
// ============================================================================

module snap_halt_checks (
    input logic       clk,
    input logic       rst,
    input logic       seq_halt,
    input logic [3:0] halt_hold
);

    logic [1:0] seq_halt_delayed;
    bit         started = 0;

    // Every lane's halt register follows the sequencer two edges later, so
    // all four change at one edge and the ports act at E_H+3
    always @(posedge clk) begin
        if (started && !rst)
            assert (halt_hold == {4{seq_halt_delayed[1]}})
                else $error("%m: lane halt registers %b, sequencer halt two edges earlier %b",
                            halt_hold, seq_halt_delayed[1]);
        if (rst)
            started <= 1'b1;
        seq_halt_delayed <= {seq_halt_delayed[0], seq_halt};
    end

endmodule

// ============================================================================
// Sequencer modes
// ============================================================================

module snap_seq_checks (
    input logic       clk,
    input logic       rst,
    input logic [2:0] state,
    input logic       capture_mode
);

    localparam logic [2:0] CAPTURE = 3'd2;

    bit started = 0;

    // Capture mode and the state are both loaded from the next state, or
    // both cleared in reset, so they agree at every edge after the first reset
    always @(posedge clk) begin
        if (started)
            assert (capture_mode == (state == CAPTURE))
                else $error("%m: capture mode %b in state %0d", capture_mode, state);
        if (rst)
            started <= 1'b1;
    end

endmodule

// ============================================================================
// Replay credits
// ============================================================================

module snap_replay_checks (
    input logic            clk,
    input logic            rst,
    input logic            replay_start,
    input logic [3:0][3:0] credits
);

    bit started = 0;

    // A restore starts only in HALTED or RESTORED, and every lane holds all
    // 8 credits in both, so the reload at replay start never changes them
    always @(posedge clk) begin
        if (started && replay_start)
            for (int lane = 0; lane < 4; lane++)
                assert (credits[lane] == 4'd8)
                    else $error("%m: lane %0d holds %0d credits at replay start", lane, credits[lane]);
        if (rst)
            started <= 1'b1;
    end

endmodule

// ============================================================================
// Replay cycle copies
// ============================================================================

module snap_replay_cycle_checks (
    input logic             clk,
    input logic             rst,
    input logic [3:0][15:0] replay_cycle,
    input logic [3:0]       replay_valid
);

    bit started = 0;

    // Every lane slice loads its own copy from the same flags at the same
    // edges, so a copy that differs from lane 0's has taken another branch
    always @(posedge clk) begin
        if (started)
            for (int lane = 1; lane < 4; lane++)
                assert (replay_cycle[lane] == replay_cycle[0] && replay_valid[lane] == replay_valid[0])
                    else $error("%m: lane %0d replay cycle %h valid %b, lane 0 %h valid %b", lane,
                                replay_cycle[lane], replay_valid[lane], replay_cycle[0], replay_valid[0]);
        if (rst)
            started <= 1'b1;
    end

endmodule

// ============================================================================
// Bank ring read data
// ============================================================================

module snap_bank_checks (
    input logic        clk,
    input logic        rst,
    input logic        ring_done,
    input logic        ring_write_q,
    input logic [63:0] ring_read_data
);

    bit started = 0;

    // The register block drops read data on a write, so only this check sees
    // a write that loads the macro outputs into the read chain
    always @(posedge clk) begin
        if (started && ring_done && ring_write_q)
            assert (ring_read_data == 64'd0)
                else $error("%m: ring write completed with read data %h", ring_read_data);
        if (rst)
            started <= 1'b1;
    end

endmodule

// ============================================================================
// Restore mask
// ============================================================================

module snap_restore_mask_checks (
    input logic       clk,
    input logic       rst,
    input logic       replay_start,
    input logic       replay_mode,
    input logic [3:0] restore_mask,
    input logic [3:0] reinject_valid
);

    logic [3:0] mask_taken = '0;

    // The mask is taken where the restore starts and holds for the whole
    // restore, whatever is written to the register meanwhile
    always @(posedge clk) begin
        if (!rst && replay_mode)
            assert ((reinject_valid & mask_taken) == 4'd0)
                else $error("%m: lanes %b masked at restore start, re-inject valid %b", mask_taken, reinject_valid);
        if (rst)
            mask_taken <= '0;
        else if (replay_start)
            mask_taken <= restore_mask;
    end

endmodule

// ============================================================================
// Restore end with nothing to replay
// ============================================================================

module snap_restore_end_checks (
    input logic            clk,
    input logic            rst,
    input logic            replay_start,
    input logic [2:0]      state,
    input logic [3:0]      restore_mask,
    input logic [3:0][8:0] capture_count
);

    localparam logic [2:0] RESTORE  = 3'd4;
    localparam logic [2:0] RESTORED = 3'd5;

    bit         watching = 0;
    int         edges = 0;
    logic [3:0] mask_taken = '0;

    // A restore in which no lane that is not masked saved a flit enters
    // RESTORED two edges after it enters RESTORE. The ports cannot show that
    // edge, because only a ring access tells the two states apart and the
    // first one after the CTRL write is served some 300 edges later. A miss
    // is counted as an error of the testbench, so that the run fails with it.
    always @(posedge clk) begin
        if (rst) begin
            watching <= 1'b0;
        end else if (replay_start) begin
            watching <= 1'b1;
            edges <= 1;
            mask_taken <= restore_mask;
            for (int lane = 0; lane < 4; lane++)
                if (!restore_mask[lane] && capture_count[lane] != 9'd0)
                    watching <= 1'b0;
        end else if (watching) begin
            edges <= edges + 1;
            if (state == RESTORED) begin
                watching <= 1'b0;
                if (edges - 1 != 2)
                    snap_tb.fail($sformatf("%m: restore with RESTORE_MASK %b and no flits to replay entered RESTORED %0d edges after RESTORE, expected 2",
                                           mask_taken, edges - 1));
            end else if (state != RESTORE || edges == 100) begin
                watching <= 1'b0;
                snap_tb.fail($sformatf("%m: restore with RESTORE_MASK %b and no flits to replay in state %0d %0d edges after RESTORE",
                                       mask_taken, state, edges - 1));
            end
        end
    end

endmodule

// ============================================================================
// Halt entry
// ============================================================================

module snap_halt_entry_checks (
    input logic        clk,
    input logic        rst,
    input logic [2:0]  state,
    input logic        armed,
    input logic [47:0] count,
    input logic [47:0] halt_cycle
);

    localparam logic [2:0] RUN  = 3'd0;
    localparam logic [2:0] HALT = 3'd1;

    logic [2:0]  state_before;
    logic        armed_before;
    logic [47:0] halt_cycle_before;
    logic [1:0]  settled = '0;

    // The sequencer enters HALT exactly at the edges at which the counter
    // takes the armed H in RUN. The first edge after a release with the
    // counter holding H is one, and the ports cannot show it.
    always @(posedge clk) begin
        if (settled == 2'd2 && !rst)
            assert ((state == HALT && state_before == RUN) ==
                    (state_before == RUN && armed_before && count == halt_cycle_before))
                else $error("%m: state %0d after %0d, counter %0d, H %0d, armed %b", state, state_before, count,
                            halt_cycle_before, armed_before);
        settled           <= rst ? 2'd0 : settled + 2'(settled != 2'd2);
        state_before      <= state;
        armed_before      <= armed;
        halt_cycle_before <= halt_cycle;
    end

endmodule

bind lane_rx_fifo snap_rx_fifo_checks u_checks (
    .clk         (clk),
    .rst         (rst),
    .read_valid  (read_valid),
    .read_gray   (read_gray),
    .read_binary (read_binary)
);

bind lane_rx_fifo snap_rx_fifo_write_checks u_write_checks (
    .rx_clk       (rx_clk),
    .write        (write),
    .write_index  (write_binary[2:0]),
    .entry_enable ({g_entry[7].u_entry_gate.enable, g_entry[6].u_entry_gate.enable,
                    g_entry[5].u_entry_gate.enable, g_entry[4].u_entry_gate.enable,
                    g_entry[3].u_entry_gate.enable, g_entry[2].u_entry_gate.enable,
                    g_entry[1].u_entry_gate.enable, g_entry[0].u_entry_gate.enable})
);

bind lane_rx_out snap_rx_out_checks u_checks (
    .clk           (clk),
    .rst           (rst),
    .restoring     (restoring),
    .out_valid     (out_valid),
    .out_restored  (out_restored),
    .out_captured  (out_captured),
    .out_late      (out_late),
    .skid_valid    (skid_valid),
    .skid_late     (skid_late),
    .rei_in_valid  (rei_in_valid),
    .reinject_idle (reinject_idle)
);

bind lane_tx_pipe snap_tx_pipe_checks u_checks (
    .clk          (clk),
    .rst          (rst),
    .halt_hold    (halt_hold),
    .restore_hold (restore_hold)
);

bind snap_ring_node snap_ring_node_checks u_checks (
    .clk             (clk),
    .rst             (rst),
    .ring_in_reset   (ring_in_reset),
    .core_reset_sync (core_reset_sync),
    .handshake_idle  (handshake_idle),
    .node_state      (node_state),
    .req_write_data  (req_write_data)
);

bind snap_top snap_halt_checks u_halt_checks (
    .clk       (clk_core),
    .rst       (core_rst_q2),
    .seq_halt  (seq_halt),
    .halt_hold ({u_lane3.u_ctrl.halt_hold, u_lane2.u_ctrl.halt_hold,
                 u_lane1.u_ctrl.halt_hold, u_lane0.u_ctrl.halt_hold})
);

bind snap_seq snap_seq_checks u_checks (
    .clk          (clk),
    .rst          (rst),
    .state        (state),
    .capture_mode (capture_mode)
);

bind snap_replay snap_replay_checks u_checks (
    .clk          (clk),
    .rst          (rst),
    .replay_start (replay_start),
    .credits      ({g_lane[3].credits, g_lane[2].credits, g_lane[1].credits, g_lane[0].credits})
);

bind snap_replay snap_replay_cycle_checks u_cycle_checks (
    .clk          (clk),
    .rst          (rst),
    .replay_cycle ({g_lane[3].replay_cycle, g_lane[2].replay_cycle, g_lane[1].replay_cycle, g_lane[0].replay_cycle}),
    .replay_valid ({g_lane[3].replay_valid, g_lane[2].replay_valid, g_lane[1].replay_valid, g_lane[0].replay_valid})
);

bind snap_bank snap_bank_checks u_checks (
    .clk            (clk),
    .rst            (rst),
    .ring_done      (ring_done),
    .ring_write_q   (ring_write_q),
    .ring_read_data (ring_read_data)
);

bind snap_replay snap_restore_mask_checks u_mask_checks (
    .clk            (clk),
    .rst            (rst),
    .replay_start   (replay_start),
    .replay_mode    (replay_mode),
    .restore_mask   (restore_mask),
    .reinject_valid (reinject_valid)
);

bind snap_top snap_restore_end_checks u_restore_end_checks (
    .clk           (clk_core),
    .rst           (core_rst_q2),
    .replay_start  (replay_start),
    .state         (u_seq.state),
    .restore_mask  (restore_mask),
    .capture_count (capture_count)
);

bind snap_top snap_halt_entry_checks u_halt_entry_checks (
    .clk        (clk_core),
    .rst        (core_rst_q2),
    .state      (u_seq.state),
    .armed      (u_seq.armed),
    .count      (u_cycle.count),
    .halt_cycle (u_cycle.halt_cycle)
);
