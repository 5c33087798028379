// ============================================================================
// snap_seq.sv  halt, capture and restore sequencer
// ============================================================================

module snap_seq (
    input  logic        clk,
    input  logic        rst,

    // halt compare
    input  logic        halt_match,
    input  logic [15:0] halt_cycle_low,
    input  logic        halt_repeat,

    // commands
    input  logic        cmd_arm,
    input  logic        cmd_disarm,
    input  logic        cmd_restore,
    input  logic        cmd_release,
    input  logic [15:0] drain_time,

    // capture and restore progress
    input  logic [3:0]  lane_drained,
    input  logic        capture_idle,
    input  logic        replay_done,
    input  logic [3:0]  lane_reinject_empty,

    // state
    output logic [2:0]  state,
    output logic        armed,
    output logic        halt_missed,
    output logic [15:0] halt_stamp,

    // lane control levels
    output logic        halt,
    output logic        restore,

    // unit modes
    output logic        capture_clear,
    output logic        capture_mode,
    output logic        replay_start,
    output logic        replay_mode,
    output logic        ring_mode
);

    localparam logic [2:0] RUN      = 3'd0;
    localparam logic [2:0] HALT     = 3'd1;
    localparam logic [2:0] CAPTURE  = 3'd2;
    localparam logic [2:0] HALTED   = 3'd3;
    localparam logic [2:0] RESTORE  = 3'd4;
    localparam logic [2:0] RESTORED = 3'd5;

    logic [2:0]  state_next;
    logic        halt_take;
    logic        settled;
    logic [1:0]  halt_wait;
    logic [15:0] drain_count;
    logic        drain_passed;
    logic        capture_close;
    logic        restore_close;

    // ------------------------------------------------------------------------
    // Halt match and arm
    // ------------------------------------------------------------------------

    assign halt_take = armed && halt_match;

    always_ff @(posedge clk) begin
        if (rst) begin
            armed       <= 1'b0;
            halt_missed <= 1'b0;
            halt_stamp  <= '0;
        end else begin
            if (cmd_disarm) begin
                armed <= 1'b0;
            end else if (cmd_arm) begin
                armed <= 1'b1;
            end else if (halt_take && !halt_repeat) begin
                armed <= 1'b0;
            end

            halt_missed <= halt_take && (state != RUN);

            // Replay order is taken from this copy, so a later write to the
            // halt cycle register does not move it.
            if (halt_take && (state == RUN)) begin
                halt_stamp <= halt_cycle_low;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture timing
    // ------------------------------------------------------------------------

    // The lanes act on halt three edges after it is set here.
    always_ff @(posedge clk) begin
        if (rst || (state != HALT)) begin
            halt_wait <= '0;
        end else begin
            halt_wait <= halt_wait + 2'd1;
        end
    end

    assign settled = halt_wait == 2'd2;

    // Holds the number of edges since entry into CAPTURE, saturating.
    always_ff @(posedge clk) begin
        if (rst || (state != CAPTURE)) begin
            drain_count <= 16'd1;
        end else if (drain_count != 16'hFFFF) begin
            drain_count <= drain_count + 16'd1;
        end
    end

    assign drain_passed  = drain_count >= drain_time;
    assign capture_close = drain_passed && (&lane_drained) && capture_idle;
    assign restore_close = replay_done && (&lane_reinject_empty);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // A restore and a release in one command write start the restore.
    always_comb begin
        state_next = state;
        case (state)
            RUN: begin
                if (halt_take) begin
                    state_next = HALT;
                end
            end
            HALT: begin
                if (settled) begin
                    state_next = CAPTURE;
                end
            end
            CAPTURE: begin
                if (capture_close) begin
                    state_next = HALTED;
                end
            end
            RESTORE: begin
                if (restore_close) begin
                    state_next = RESTORED;
                end
            end
            HALTED, RESTORED: begin
                if (cmd_restore) begin
                    state_next = RESTORE;
                end else if (cmd_release) begin
                    state_next = RUN;
                end
            end
            default: begin
                state_next = RUN;
            end
        endcase
    end

    assign replay_start = ((state == HALTED) || (state == RESTORED)) && cmd_restore;

    always_ff @(posedge clk) begin
        if (rst) begin
            state         <= RUN;
            halt          <= 1'b0;
            restore       <= 1'b0;
            capture_clear <= 1'b0;
            capture_mode  <= 1'b0;
            replay_mode   <= 1'b0;
            ring_mode     <= 1'b0;
        end else begin
            state         <= state_next;
            halt          <= state_next != RUN;
            restore       <= state_next == RESTORE;
            capture_clear <= state_next == HALT;
            capture_mode  <= state_next == CAPTURE;
            replay_mode   <= state_next == RESTORE;
            ring_mode     <= (state_next == HALTED) || (state_next == RESTORED);
        end
    end

endmodule
