// ============================================================================
// snap_ring_node.sv  register ring frame decode and forward
// ============================================================================

module snap_ring_node (
    input  logic        clk,
    input  logic        rst,

    // ring
    input  logic [7:0]  in_data,
    input  logic        in_frame,
    output logic [7:0]  out_data,
    output logic        out_frame,

    // request to the core registers
    output logic        req_toggle,
    output logic        req_write,
    output logic        req_space,
    output logic [15:0] req_address,
    output logic [63:0] req_write_data,
    output logic        ring_in_reset,

    // acknowledge from the core registers
    input  logic        ack_toggle,
    input  logic [2:0]  ack_status,
    input  logic [63:0] ack_read_data,
    input  logic        core_in_reset
);

    // status codes
    localparam logic [2:0] STATUS_OK            = 3'd0;
    localparam logic [2:0] STATUS_REFUSED_RESET = 3'd1;
    localparam logic [2:0] STATUS_OVERRUN       = 3'd4;
    localparam logic [2:0] STATUS_NO_OPERATION  = 3'd5;

    // node states
    localparam logic [2:0] NODE_IDLE    = 3'd0;
    localparam logic [2:0] NODE_TAKE    = 3'd1;
    localparam logic [2:0] NODE_ACCESS  = 3'd2;
    localparam logic [2:0] NODE_REQUEST = 3'd3;
    localparam logic [2:0] NODE_WAIT    = 3'd4;
    localparam logic [2:0] NODE_SEND    = 3'd5;

    localparam logic [3:0] LAST_FRAME_BYTE = 4'd11;
    localparam logic [3:0] SEND_GAP        = 4'd12;

    // ------------------------------------------------------------------------
    // Crossings from the core domain
    // ------------------------------------------------------------------------

    logic ack_sync;
    logic core_reset_sync;

    snap_sync u_ack_sync (
        .clk (clk),
        .d   (ack_toggle),
        .q   (ack_sync)
    );

    snap_sync u_core_reset_sync (
        .clk (clk),
        .d   (core_in_reset),
        .q   (core_reset_sync)
    );

    always_ff @(posedge clk) begin
        ring_in_reset <= rst;
    end

    // ------------------------------------------------------------------------
    // Input registers and frame start
    // ------------------------------------------------------------------------

    logic [7:0] in_data_q;
    logic       in_frame_q;
    logic       in_frame_previous;
    logic       in_accept;
    logic       in_valid;
    logic       frame_start;

    // The port flops run in reset too, and in_accept marks bytes sampled after
    // reset, so a frame already under way when reset ends is ignored whole.
    always_ff @(posedge clk) begin
        in_data_q         <= in_data;
        in_frame_q        <= in_frame;
        in_frame_previous <= in_frame_q;
        in_accept         <= !rst;
    end

    assign in_valid    = in_accept && in_frame_q;
    assign frame_start = in_valid && !in_frame_previous;

    // ------------------------------------------------------------------------
    // Second stage and frame classification
    // ------------------------------------------------------------------------

    logic [7:0] stage_data;
    logic       stage_valid;
    logic       stage_first;
    logic       forwarding;
    logic [2:0] node_state;

    always_ff @(posedge clk) begin
        stage_data <= in_data_q;
        if (rst) begin
            stage_valid <= 1'b0;
            stage_first <= 1'b0;
        end else begin
            stage_valid <= in_valid;
            stage_first <= frame_start;
        end
    end

    // Byte 0 waits in the second stage until byte 1 shows the response bit.
    logic response_bit;
    logic for_node;
    logic node_busy;
    logic forward_start;
    logic take_start;
    logic frame_dropped;

    assign response_bit  = in_valid && in_data_q[7];
    assign for_node      = (stage_data == 8'd0) && !response_bit;
    assign node_busy     = (node_state != NODE_IDLE);
    assign forward_start = stage_first && !node_busy && !for_node;
    assign take_start    = stage_first && !node_busy && for_node;
    assign frame_dropped = stage_first && node_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            forwarding <= 1'b0;
        end else if (stage_first) begin
            forwarding <= forward_start;
        end else if (!stage_valid) begin
            forwarding <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Node access sequence
    // ------------------------------------------------------------------------

    logic [3:0]  byte_index;
    logic [2:0]  frame_command;
    logic [15:0] frame_address;
    logic [63:0] frame_data;
    logic [2:0]  access_status;
    logic        overrun;
    logic        handshake_idle;
    logic        operation_read;
    logic        operation_write;

    assign handshake_idle  = (ack_sync == req_toggle);
    assign operation_read  = (frame_command[1:0] == 2'd1);
    assign operation_write = (frame_command[1:0] == 2'd2);

    always_ff @(posedge clk) begin
        if (rst) begin
            node_state <= NODE_IDLE;
            byte_index <= 4'd0;
        end else begin
            case (node_state)
                NODE_IDLE: begin
                    if (take_start) begin
                        node_state <= NODE_TAKE;
                        byte_index <= 4'd1;
                    end
                end

                NODE_TAKE: begin
                    if (!stage_valid) begin
                        node_state <= NODE_IDLE;
                    end else if (byte_index == LAST_FRAME_BYTE) begin
                        node_state <= NODE_ACCESS;
                    end else begin
                        byte_index <= byte_index + 4'd1;
                    end
                end

                NODE_ACCESS: begin
                    byte_index <= 4'd0;
                    if (!operation_read && !operation_write) begin
                        node_state <= NODE_SEND;
                    end else if (core_reset_sync) begin
                        node_state <= NODE_SEND;
                    end else if (handshake_idle) begin
                        node_state <= NODE_REQUEST;
                    end
                end

                NODE_REQUEST: begin
                    node_state <= NODE_WAIT;
                end

                NODE_WAIT: begin
                    if (handshake_idle) begin
                        node_state <= NODE_SEND;
                    end
                end

                NODE_SEND: begin
                    byte_index <= byte_index + 4'd1;
                    if (byte_index == SEND_GAP) begin
                        node_state <= NODE_IDLE;
                    end
                end

                default: begin
                    node_state <= NODE_IDLE;
                end
            endcase
        end
    end

    // frame buffer
    always_ff @(posedge clk) begin
        if (node_state == NODE_TAKE && stage_valid) begin
            case (byte_index)
                4'd1: frame_command <= stage_data[2:0];
                4'd2: frame_address[15:8] <= stage_data;
                4'd3: frame_address[7:0] <= stage_data;
                default: frame_data <= {frame_data[55:0], stage_data};
            endcase
        end else if (node_state == NODE_ACCESS && operation_read && core_reset_sync) begin
            frame_data <= 64'd0;
        end else if (node_state == NODE_WAIT && handshake_idle && operation_read) begin
            frame_data <= ack_read_data;
        end else if (node_state == NODE_SEND && byte_index >= 4'd4) begin
            frame_data <= {frame_data[55:0], 8'd0};
        end
    end

    always_ff @(posedge clk) begin
        if (node_state == NODE_ACCESS && !operation_read && !operation_write) begin
            access_status <= STATUS_NO_OPERATION;
        end else if (node_state == NODE_ACCESS && core_reset_sync) begin
            access_status <= STATUS_REFUSED_RESET;
        end else if (node_state == NODE_WAIT && handshake_idle) begin
            access_status <= ack_status;
        end
    end

    // OVERRUN replaces OK at the edge that drives the response's command
    // byte. It counts every frame dropped before that edge: those already in
    // the overrun flop and the one whose drop is decided in that cycle. A
    // frame dropped from then on counts for the next response.
    logic command_leaves;
    logic overrun_now;
    logic [2:0] response_status;

    assign command_leaves  = node_state == NODE_SEND && byte_index == 4'd1;
    assign overrun_now     = overrun || frame_dropped;
    assign response_status = (overrun_now && access_status == STATUS_OK) ? STATUS_OVERRUN : access_status;

    always_ff @(posedge clk) begin
        if (rst) begin
            overrun <= 1'b0;
        end else if (command_leaves) begin
            overrun <= 1'b0;
        end else if (frame_dropped) begin
            overrun <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Request toggle handshake
    // ------------------------------------------------------------------------

    // A ring reset alone keeps the toggle and the request, so that a request
    // under way is served once. They clear only while the core is in reset
    // too, and only once ring_in_reset has been high for a cycle, so the core
    // sees the ring reset before it sees the toggle change.
    always_ff @(posedge clk) begin
        if (rst) begin
            if (ring_in_reset && core_reset_sync) begin
                req_toggle     <= 1'b0;
                req_write      <= 1'b0;
                req_space      <= 1'b0;
                req_address    <= 16'd0;
                req_write_data <= 64'd0;
            end
        end else if (node_state == NODE_ACCESS && !core_reset_sync && handshake_idle) begin
            req_write      <= operation_write;
            req_space      <= frame_command[2];
            req_address    <= frame_address;
            req_write_data <= frame_data;
        end else if (node_state == NODE_REQUEST) begin
            req_toggle <= !req_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Ring output
    // ------------------------------------------------------------------------

    logic [7:0] response_byte;

    always_comb begin
        case (byte_index)
            4'd0:    response_byte = 8'd0;
            4'd1:    response_byte = {1'b1, response_status, 1'b0, frame_command[2:0]};
            4'd2:    response_byte = frame_address[15:8];
            4'd3:    response_byte = frame_address[7:0];
            default: response_byte = frame_data[63:56];
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_data  <= 8'd0;
            out_frame <= 1'b0;
        end else if (node_state == NODE_SEND && byte_index != SEND_GAP) begin
            out_data  <= response_byte;
            out_frame <= 1'b1;
        end else if (forward_start) begin
            out_data  <= response_bit ? stage_data : stage_data - 8'd1;
            out_frame <= 1'b1;
        end else if (forwarding && stage_valid) begin
            out_data  <= stage_data;
            out_frame <= 1'b1;
        end else begin
            out_data  <= 8'd0;
            out_frame <= 1'b0;
        end
    end

endmodule
