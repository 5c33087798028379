// ============================================================================
// equivalence_seq.sv  patched sequencer with REPEAT at zero
// ============================================================================

module equivalence_seq (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // halt compare
    input  logic        halt_match,
    input  logic [15:0] halt_cycle_low,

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

    // The sequencer has no scan port, but the proof holds scan_en low, so
    // the wrapper takes one and leaves it unread.
    snap_seq u_seq (
        .clk                 (clk),
        .rst                 (rst),
        .halt_match          (halt_match),
        .halt_cycle_low      (halt_cycle_low),
        .halt_repeat         (1'b0),
        .cmd_arm             (cmd_arm),
        .cmd_disarm          (cmd_disarm),
        .cmd_restore         (cmd_restore),
        .cmd_release         (cmd_release),
        .drain_time          (drain_time),
        .lane_drained        (lane_drained),
        .capture_idle        (capture_idle),
        .replay_done         (replay_done),
        .lane_reinject_empty (lane_reinject_empty),
        .state               (state),
        .armed               (armed),
        .halt_missed         (halt_missed),
        .halt_stamp          (halt_stamp),
        .halt                (halt),
        .restore             (restore),
        .capture_clear       (capture_clear),
        .capture_mode        (capture_mode),
        .replay_start        (replay_start),
        .replay_mode         (replay_mode),
        .ring_mode           (ring_mode)
    );

endmodule
