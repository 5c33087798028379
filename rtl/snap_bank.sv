// ============================================================================
// snap_bank.sv  access arbitration of one lane's bank pair
// ============================================================================

module snap_bank (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // sequencer modes
    input  logic        capture_mode,
    input  logic        replay_mode,
    input  logic        ring_mode,

    // capture write
    input  logic        capture_write,
    input  logic [7:0]  capture_index,
    input  logic [63:0] capture_payload,
    input  logic [31:0] capture_stamp_word,

    // replay read
    input  logic        replay_read,
    input  logic [7:0]  replay_index,

    // ring access
    input  logic        ring_request,
    input  logic        ring_write,
    input  logic        ring_stamp_select,
    input  logic [7:0]  ring_index,
    input  logic [63:0] ring_write_data,
    output logic        ring_done,

    // ring read chain toward the registers
    input  logic        chain_done_in,
    input  logic [63:0] chain_data_in,
    output logic        chain_done_out,
    output logic [63:0] chain_data_out,

    // payload macro
    output logic        payload_enable,
    output logic        payload_write,
    output logic [7:0]  payload_address,
    output logic [63:0] payload_write_data,
    input  logic [63:0] payload_read_data,

    // stamp macro
    output logic        stamp_enable,
    output logic        stamp_write,
    output logic [7:0]  stamp_address,
    output logic [31:0] stamp_write_data,
    input  logic [31:0] stamp_read_data
);

    logic        ring_busy;
    logic        ring_access;
    logic        ring_reading;
    logic        ring_write_q;
    logic        ring_stamp_q;
    logic [7:0]  ring_index_q;
    logic [63:0] ring_data_q;
    logic [63:0] ring_read_data;
    logic        chain_clk;
    logic        ring_clk;
    logic        read_clk;
    logic        use_capture;
    logic        use_replay;

    // ------------------------------------------------------------------------
    // Ring request registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            ring_busy    <= 1'b0;
            ring_reading <= 1'b0;
            ring_done    <= 1'b0;
        end else begin
            ring_busy    <= ring_request;
            ring_reading <= ring_busy;
            ring_done    <= ring_reading;
        end
    end

    snap_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_request),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        ring_write_q <= ring_write;
        ring_stamp_q <= ring_stamp_select;
        ring_index_q <= ring_index;
        ring_data_q  <= ring_write_data;
    end

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    // A ring request that meets a state other than HALTED or RESTORED
    // completes without touching the banks, so the register side never waits
    // on a bank.
    assign ring_access = ring_busy && ring_mode;
    assign use_capture = capture_write && capture_mode;
    assign use_replay  = replay_read && replay_mode;

    // The three modes come from one sequencer state, so at most one select is
    // high and the pins are a plain AND-OR of the sources.
    always_comb begin
        payload_enable     = (ring_access && !ring_stamp_q) || use_capture || use_replay;
        payload_write      = (ring_access && ring_write_q) || use_capture;
        payload_address    = ({8{ring_access}} & ring_index_q) |
                             ({8{use_capture}} & capture_index) |
                             ({8{use_replay}} & replay_index);
        payload_write_data = ({64{ring_access}} & ring_data_q) |
                             ({64{use_capture}} & capture_payload);

        stamp_enable       = (ring_access && ring_stamp_q) || use_capture || use_replay;
        stamp_write        = (ring_access && ring_write_q) || use_capture;
        stamp_address      = payload_address;
        stamp_write_data   = ({32{ring_access}} & ring_data_q[31:0]) |
                             ({32{use_capture}} & capture_stamp_word);
    end

    // ------------------------------------------------------------------------
    // Ring read data
    // ------------------------------------------------------------------------

    // Read data is valid only in the cycle after the access edge.
    snap_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (ring_reading),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!ring_write_q && ring_mode) begin
            ring_read_data <= ring_stamp_q ? {32'd0, stamp_read_data} : payload_read_data;
        end else begin
            ring_read_data <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Read chain
    // ------------------------------------------------------------------------

    // Read data moves one bank pair a cycle toward the registers, with its
    // done flag beside it, so one 64-bit bus runs along the band. Only one
    // bank answers a request, so a stage takes either its own data or the
    // data arriving from the next pair.
    always_ff @(posedge clk) begin
        if (rst) begin
            chain_done_out <= 1'b0;
        end else begin
            chain_done_out <= chain_done_in || ring_done;
        end
    end

    snap_clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (chain_done_in || ring_done),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
        chain_data_out <= ring_done ? ring_read_data : chain_data_in;
    end

endmodule
