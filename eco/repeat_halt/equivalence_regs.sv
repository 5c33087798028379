// ============================================================================
// equivalence_regs.sv  patched registers with REPEAT written as zero
// ============================================================================

// Bit 48 of every register write to HALT_CYCLE is cleared on its way in.
// bank_write_data shows the held write data in every cycle, so the same mask
// stands in front of the registers of release 1.3, and the bit goes unseen
// in such writes on both sides. halt_repeat is compared with the zero that
// the wrapper of release 1.3 drives, so the stored REPEAT is proven to stay
// zero.
module equivalence_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // ring node crossing
    input  logic        req_toggle,
    input  logic        req_write,
    input  logic        req_space,
    input  logic [15:0] req_address,
    input  logic [63:0] req_write_data,
    input  logic        ring_in_reset,
    output logic        ack_toggle,
    output logic [2:0]  ack_status,
    output logic [63:0] ack_read_data,
    output logic        core_in_reset,

    // configuration
    output logic [47:0] halt_cycle,
    output logic        halt_repeat,
    output logic [47:0] preload,
    output logic [15:0] latency,
    output logic [15:0] drain_time,
    output logic        cmd_arm,
    output logic        cmd_disarm,
    output logic        cmd_restore,
    output logic        cmd_release,
    output logic        cmd_clear,
    output logic [3:0]  restore_mask,

    // bank access
    input  logic        bank_allowed,
    output logic        bank_request,
    output logic        bank_write,
    output logic [1:0]  bank_lane,
    output logic        bank_stamp_select,
    output logic [7:0]  bank_index,
    output logic [63:0] bank_write_data,
    input  logic        bank_done,
    input  logic [63:0] bank_read_data,

    // status
    input  logic [2:0]  state,
    input  logic        armed,
    input  logic        halt_missed_pulse,
    input  logic [3:0]  overflow_pulse,
    input  logic [3:0]  parity_pulse,
    input  logic [3:0]  lost_pulse,
    input  logic [3:0]  dropped_pulse,
    input  logic [3:0]  late_pulse,
    input  logic [3:0]  rx_reset,
    input  logic [47:0] cycle,
    input  logic [15:0] halt_stamp,
    input  logic [35:0] capture_count,
    input  logic [15:0] restore_time
);

    // The registers have no scan port, but the proof holds scan_en low, so
    // the wrapper takes one and leaves it unread.
    logic        halt_cycle_write;
    logic [63:0] write_data;

    // REPEAT written as zero
    assign halt_cycle_write = req_write && !req_space && req_address == 16'h0003;

    always_comb begin
        write_data     = req_write_data;
        write_data[48] = req_write_data[48] && !halt_cycle_write;
    end

    snap_regs u_regs (
        .clk               (clk),
        .rst               (rst),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_space         (req_space),
        .req_address       (req_address),
        .req_write_data    (write_data),
        .ring_in_reset     (ring_in_reset),
        .ack_toggle        (ack_toggle),
        .ack_status        (ack_status),
        .ack_read_data     (ack_read_data),
        .core_in_reset     (core_in_reset),
        .halt_cycle        (halt_cycle),
        .halt_repeat       (halt_repeat),
        .preload           (preload),
        .latency           (latency),
        .drain_time        (drain_time),
        .cmd_arm           (cmd_arm),
        .cmd_disarm        (cmd_disarm),
        .cmd_restore       (cmd_restore),
        .cmd_release       (cmd_release),
        .cmd_clear         (cmd_clear),
        .restore_mask      (restore_mask),
        .bank_allowed      (bank_allowed),
        .bank_request      (bank_request),
        .bank_write        (bank_write),
        .bank_lane         (bank_lane),
        .bank_stamp_select (bank_stamp_select),
        .bank_index        (bank_index),
        .bank_write_data   (bank_write_data),
        .bank_done         (bank_done),
        .bank_read_data    (bank_read_data),
        .state             (state),
        .armed             (armed),
        .halt_missed_pulse (halt_missed_pulse),
        .overflow_pulse    (overflow_pulse),
        .parity_pulse      (parity_pulse),
        .lost_pulse        (lost_pulse),
        .dropped_pulse     (dropped_pulse),
        .late_pulse        (late_pulse),
        .rx_reset          (rx_reset),
        .cycle             (cycle),
        .halt_stamp        (halt_stamp),
        .capture_count     (capture_count),
        .restore_time      (restore_time)
    );

endmodule
