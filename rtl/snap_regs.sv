// ============================================================================
// snap_regs.sv  configuration and status registers
// ============================================================================

module snap_regs (
    input  logic        clk,
    input  logic        rst,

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

    // status codes
    localparam logic [2:0] STATUS_OK            = 3'd0;
    localparam logic [2:0] STATUS_REFUSED_RESET = 3'd1;
    localparam logic [2:0] STATUS_REFUSED_STATE = 3'd2;
    localparam logic [2:0] STATUS_BAD_ADDRESS   = 3'd3;

    // register addresses
    localparam int ADDRESS_ID            = 'h00;
    localparam int ADDRESS_CTRL          = 'h01;
    localparam int ADDRESS_STATUS        = 'h02;
    localparam int ADDRESS_HALT_CYCLE    = 'h03;
    localparam int ADDRESS_PRELOAD       = 'h04;
    localparam int ADDRESS_CYCLE         = 'h05;
    localparam int ADDRESS_LATENCY       = 'h06;
    localparam int ADDRESS_DRAIN_TIME    = 'h07;
    localparam int ADDRESS_HALT_STAMP    = 'h08;
    localparam int ADDRESS_CAPTURE_COUNT = 'h09;
    localparam int ADDRESS_RESTORE_TIME  = 'h0A;
    localparam int ADDRESS_RESTORE_MASK  = 'h0B;
    localparam int ADDRESS_LANE_COUNTS   = 'h10;

    // addresses 0x00 to 0x0B and 0x10 to 0x13
    localparam logic [19:0] IMPLEMENTED = 20'hF0FFF;

    localparam logic [31:0] ID_VALUE = 32'h534E4150;

    // access states
    localparam logic [1:0] ACCESS_IDLE    = 2'd0;
    localparam logic [1:0] ACCESS_DECODE  = 2'd1;
    localparam logic [1:0] ACCESS_EXECUTE = 2'd2;
    localparam logic [1:0] ACCESS_BANK    = 2'd3;

    // ------------------------------------------------------------------------
    // Crossings from the ring domain
    // ------------------------------------------------------------------------

    logic request_sync;
    logic ring_reset_sync;

    snap_sync u_request_sync (
        .clk (clk),
        .d   (req_toggle),
        .q   (request_sync)
    );

    snap_sync u_ring_reset_sync (
        .clk (clk),
        .d   (ring_in_reset),
        .q   (ring_reset_sync)
    );

    always_ff @(posedge clk) begin
        core_in_reset <= rst;
    end

    // ------------------------------------------------------------------------
    // Request capture and decode
    // ------------------------------------------------------------------------

    logic [1:0]  access_state;
    logic        last_seen;
    logic        new_request;
    logic        request_capture;
    logic        held_write;
    logic        held_space;
    logic [15:0] held_address;
    logic [63:0] held_data;

    assign new_request     = (request_sync != last_seen);
    assign request_capture = !rst && access_state == ACCESS_IDLE && new_request && !ring_reset_sync;

    // held by the ring node while its toggle differs from ack_toggle
    always_ff @(posedge clk) begin
        if (rst) begin
            held_write   <= 1'b0;
            held_space   <= 1'b0;
            held_address <= 16'd0;
        end else if (request_capture) begin
            held_write   <= req_write;
            held_space   <= req_space;
            held_address <= req_address;
        end
    end

    always_ff @(posedge clk) begin
        if (request_capture) begin
            held_data <= req_write_data;
        end
    end

    logic [19:0] register_select;
    logic [19:0] read_select;
    logic        register_valid;
    logic        bank_address_bad;
    logic [19:0] address_decode;

    always_comb begin
        for (int i = 0; i < 20; i++) begin
            address_decode[i] = IMPLEMENTED[i] && !held_space && held_address[15:5] == 11'd0 && held_address[4:0] == i[4:0];
        end
    end

    always_ff @(posedge clk) begin
        if (access_state == ACCESS_DECODE) begin
            register_select  <= address_decode;
            read_select      <= address_decode & {20{!held_write}};
            register_valid   <= |address_decode;
            bank_address_bad <= |held_address[15:11];
        end
    end

    // ------------------------------------------------------------------------
    // Access sequence and acknowledge
    // ------------------------------------------------------------------------

    logic        execute;
    logic [63:0] register_read_value;
    logic [63:0] bank_read_value;

    assign execute = (access_state == ACCESS_EXECUTE);

    assign bank_read_value = bank_stamp_select ? {32'd0, bank_read_data[31:0]} : bank_read_data;

    // In reset, last_seen and ack_toggle follow the request toggle, so no
    // access is made and a waiting ring node gets REFUSED_RESET. They reach
    // zero only through the ring node, which clears its toggle while both
    // domains are in reset. Forcing them to zero here could repeat a write
    // after a core reset too short for the ring node to see.
    always_ff @(posedge clk) begin
        if (rst) begin
            access_state <= ACCESS_IDLE;
            bank_request <= 1'b0;
            last_seen    <= request_sync;
            ack_toggle   <= request_sync;
            if (ring_reset_sync) begin
                ack_status    <= STATUS_OK;
                ack_read_data <= 64'd0;
            end else if (ack_toggle != request_sync) begin
                ack_status    <= STATUS_REFUSED_RESET;
                ack_read_data <= 64'd0;
            end
        end else begin
            bank_request <= 1'b0;
            case (access_state)
                ACCESS_IDLE: begin
                    if (new_request) begin
                        last_seen <= request_sync;
                        // A request seen while the ring node is in reset is
                        // one it made before, so it is acknowledged unserved.
                        if (ring_reset_sync) begin
                            ack_toggle <= request_sync;
                        end else begin
                            access_state <= ACCESS_DECODE;
                        end
                    end
                end

                ACCESS_DECODE: begin
                    access_state <= ACCESS_EXECUTE;
                end

                ACCESS_EXECUTE: begin
                    if (!held_space) begin
                        access_state  <= ACCESS_IDLE;
                        ack_toggle    <= last_seen;
                        ack_status    <= register_valid ? STATUS_OK : STATUS_BAD_ADDRESS;
                        ack_read_data <= register_read_value;
                    end else if (bank_address_bad) begin
                        access_state  <= ACCESS_IDLE;
                        ack_toggle    <= last_seen;
                        ack_status    <= STATUS_BAD_ADDRESS;
                        ack_read_data <= 64'd0;
                    end else if (!bank_allowed) begin
                        access_state  <= ACCESS_IDLE;
                        ack_toggle    <= last_seen;
                        ack_status    <= STATUS_REFUSED_STATE;
                        ack_read_data <= 64'd0;
                    end else begin
                        access_state <= ACCESS_BANK;
                        bank_request <= 1'b1;
                    end
                end

                ACCESS_BANK: begin
                    if (bank_done) begin
                        access_state  <= ACCESS_IDLE;
                        ack_toggle    <= last_seen;
                        ack_status    <= STATUS_OK;
                        ack_read_data <= held_write ? 64'd0 : bank_read_value;
                    end
                end

                default: begin
                    access_state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // bank request fields
    assign bank_write        = held_write;
    assign bank_lane         = held_address[9:8];
    assign bank_stamp_select = held_address[10];
    assign bank_index        = held_address[7:0];
    assign bank_write_data   = held_data;

    // ------------------------------------------------------------------------
    // Writable registers and commands
    // ------------------------------------------------------------------------

    logic [19:0] write_strobe;

    assign write_strobe = register_select & {20{execute && held_write}};

    always_ff @(posedge clk) begin
        if (rst) begin
            halt_cycle <= 48'd0;
            halt_repeat <= 1'b0;
            preload    <= 48'd0;
            latency      <= 16'd0;
            drain_time   <= 16'd0;
            restore_mask <= 4'd0;
        end else begin
            if (write_strobe[ADDRESS_HALT_CYCLE]) begin
                halt_cycle <= held_data[47:0];
                halt_repeat <= held_data[48];
            end
            if (write_strobe[ADDRESS_PRELOAD]) begin
                preload <= held_data[47:0];
            end
            if (write_strobe[ADDRESS_LATENCY]) begin
                latency <= held_data[15:0];
            end
            if (write_strobe[ADDRESS_DRAIN_TIME]) begin
                drain_time <= held_data[15:0];
            end
            if (write_strobe[ADDRESS_RESTORE_MASK]) begin
                restore_mask <= held_data[3:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cmd_arm     <= 1'b0;
            cmd_disarm  <= 1'b0;
            cmd_restore <= 1'b0;
            cmd_release <= 1'b0;
            cmd_clear   <= 1'b0;
        end else begin
            cmd_arm     <= write_strobe[ADDRESS_CTRL] && held_data[0];
            cmd_disarm  <= write_strobe[ADDRESS_CTRL] && held_data[1];
            cmd_restore <= write_strobe[ADDRESS_CTRL] && held_data[2];
            cmd_release <= write_strobe[ADDRESS_CTRL] && held_data[3];
            cmd_clear   <= write_strobe[ADDRESS_CTRL] && held_data[4];
        end
    end

    // ------------------------------------------------------------------------
    // Sticky status and lane counters
    // ------------------------------------------------------------------------

    // The clear takes effect one cycle after the CTRL write, and an event in
    // that cycle is kept, so no event is lost to a clear.
    logic [3:0] overflow;
    logic [3:0] parity_error;
    logic       halt_missed;

    always_ff @(posedge clk) begin
        if (rst) begin
            overflow     <= 4'd0;
            parity_error <= 4'd0;
            halt_missed  <= 1'b0;
        end else if (cmd_clear) begin
            overflow     <= overflow_pulse;
            parity_error <= parity_pulse;
            halt_missed  <= halt_missed_pulse;
        end else begin
            overflow     <= overflow | overflow_pulse;
            parity_error <= parity_error | parity_pulse;
            halt_missed  <= halt_missed | halt_missed_pulse;
        end
    end

    // counter 4N+k counts event k of lane N: lost, dropped, late, parity
    logic [15:0]       count_event;
    logic [15:0][15:0] lane_count;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_events
        assign count_event[4*lane]     = lost_pulse[lane];
        assign count_event[4*lane + 1] = dropped_pulse[lane];
        assign count_event[4*lane + 2] = late_pulse[lane];
        assign count_event[4*lane + 3] = parity_pulse[lane];
    end

    for (genvar i = 0; i < 16; i++) begin : g_counter
        always_ff @(posedge clk) begin
            if (rst) begin
                lane_count[i] <= 16'd0;
            end else if (cmd_clear) begin
                lane_count[i] <= {15'd0, count_event[i]};
            end else if (count_event[i] && lane_count[i] != 16'hFFFF) begin
                lane_count[i] <= lane_count[i] + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    logic [19:0][63:0] read_source;

    always_comb begin
        read_source = '0;
        read_source[ADDRESS_ID][31:0]            = ID_VALUE;
        read_source[ADDRESS_STATUS][2:0]         = state;
        read_source[ADDRESS_STATUS][3]           = armed;
        read_source[ADDRESS_STATUS][7:4]         = overflow;
        read_source[ADDRESS_STATUS][11:8]        = parity_error;
        read_source[ADDRESS_STATUS][15:12]       = rx_reset;
        read_source[ADDRESS_STATUS][16]          = halt_missed;
        read_source[ADDRESS_HALT_CYCLE][47:0]    = halt_cycle;
        read_source[ADDRESS_HALT_CYCLE][48]      = halt_repeat;
        read_source[ADDRESS_PRELOAD][47:0]       = preload;
        read_source[ADDRESS_CYCLE][47:0]         = cycle;
        read_source[ADDRESS_LATENCY][15:0]       = latency;
        read_source[ADDRESS_DRAIN_TIME][15:0]    = drain_time;
        read_source[ADDRESS_HALT_STAMP][15:0]    = halt_stamp;
        read_source[ADDRESS_RESTORE_TIME][15:0]  = restore_time;
        read_source[ADDRESS_RESTORE_MASK][3:0]   = restore_mask;
        for (int lane = 0; lane < 4; lane++) begin
            read_source[ADDRESS_CAPTURE_COUNT][16*lane +: 9] = capture_count[9*lane +: 9];
            read_source[ADDRESS_LANE_COUNTS + lane]          = {lane_count[4*lane + 3], lane_count[4*lane + 2], lane_count[4*lane + 1], lane_count[4*lane]};
        end
    end

    // one-hot select from a flop, so the multiplexer is a single AND-OR
    always_comb begin
        register_read_value = 64'd0;
        for (int i = 0; i < 20; i++) begin
            register_read_value = register_read_value | (read_source[i] & {64{read_select[i]}});
        end
    end

endmodule
