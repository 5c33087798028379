// ============================================================================
// snap_capture.sv  capture register and bank write of one lane
// ============================================================================

module snap_capture (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // sequencer
    input  logic        capture_clear,
    input  logic        capture_mode,

    // tap from the lane's edge registers
    input  logic [79:0] tap_data,
    input  logic        tap_valid,

    // bank write
    output logic        write_valid,
    output logic [7:0]  write_index,
    output logic [63:0] write_payload,
    output logic [31:0] write_stamp_word,

    // status
    output logic [8:0]  capture_count,
    output logic        overflow,
    output logic        dropped,
    output logic        idle
);

    logic        accept;
    logic        full;
    logic [1:0]  capture_held;
    logic        capture_open;
    logic [7:0]  byte_parity;
    logic        stamp_parity;
    logic        write_clk;

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    // The first captured flit reaches this register two edges after capture
    // mode rises, through the lane's tap and the band slice. A flit here
    // before then was marked at a release just before this halt and may be
    // older than flits that have reached the fabric since, so it is dropped
    // and counted, not saved out of order.
    always_ff @(posedge clk) begin
        if (rst) begin
            capture_held <= '0;
        end else begin
            capture_held <= {capture_held[0], capture_mode};
        end
    end

    assign capture_open = capture_mode && capture_held[1];
    assign full         = capture_count[8];
    assign accept       = tap_valid && capture_open && !full;

    always_ff @(posedge clk) begin
        if (rst || capture_clear) begin
            capture_count <= '0;
        end else if (accept) begin
            capture_count <= capture_count + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            overflow    <= 1'b0;
            dropped     <= 1'b0;
        end else begin
            write_valid <= accept;
            overflow    <= tap_valid && capture_open && full;
            dropped     <= tap_valid && !capture_open;
        end
    end

    // ------------------------------------------------------------------------
    // Capture register
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            byte_parity[i] = ^tap_data[8*i +: 8];
        end
    end

    assign stamp_parity = ^tap_data[79:64];

    snap_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_index      <= capture_count[7:0];
        write_payload    <= tap_data[63:0];
        write_stamp_word <= {6'd0, 1'b1, stamp_parity, byte_parity, tap_data[79:64]};
    end

    assign idle = !tap_valid && !write_valid;

endmodule
