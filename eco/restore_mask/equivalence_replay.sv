// ============================================================================
// equivalence_replay.sv  patched replay with the restore mask cleared
// ============================================================================

module equivalence_replay (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // sequencer
    input  logic             replay_start,
    input  logic             replay_mode,
    input  logic [15:0]      halt_stamp,
    input  logic [3:0][8:0]  capture_count,

    // bank reads
    output logic [3:0]       read_request,
    output logic [3:0][7:0]  read_index,
    input  logic [3:0][63:0] payload_read_data,
    input  logic [3:0][31:0] stamp_read_data,

    // re-inject ports
    output logic [3:0][79:0] reinject_data,
    output logic [3:0]       reinject_valid,
    input  logic [3:0]       credit_return,

    // status
    output logic [3:0]       parity_error,
    output logic [15:0]      restore_time,
    output logic             done
);

    snap_replay u_replay (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .replay_start      (replay_start),
        .replay_mode       (replay_mode),
        .halt_stamp        (halt_stamp),
        .capture_count     (capture_count),
        .restore_mask      (4'b0000),
        .read_request      (read_request),
        .read_index        (read_index),
        .payload_read_data (payload_read_data),
        .stamp_read_data   (stamp_read_data),
        .reinject_data     (reinject_data),
        .reinject_valid    (reinject_valid),
        .credit_return     (credit_return),
        .parity_error      (parity_error),
        .restore_time      (restore_time),
        .done              (done)
    );

endmodule
