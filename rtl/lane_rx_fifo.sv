// ============================================================================
// lane_rx_fifo.sv  receive clock crossing FIFO, 8 x 80 bits
// ============================================================================

module lane_rx_fifo (
    // receive side
    input  logic        rx_clk,
    input  logic        rx_rst,
    input  logic [79:0] port_data,
    input  logic        port_valid,

    // core side
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    output logic [79:0] read_data,
    output logic        read_valid,
    output logic        lost,
    output logic        pending,
    output logic        rx_in_reset
);

    logic [79:0] entry [8];
    logic [3:0]  write_gray;
    logic [3:0]  write_gray_next;
    logic [3:0]  write_binary;
    logic [3:0]  write_binary_next;
    logic [3:0]  read_gray;
    logic [3:0]  read_gray_next;
    logic [3:0]  read_binary;
    logic [3:0]  read_binary_next;
    logic [3:0]  read_gray_rx;
    logic [3:0]  write_gray_core;
    logic        full;
    logic        write;
    logic [7:0]  entry_clk;

    // core reset handshake
    logic        reset_request;
    logic        reset_again;
    logic        request_rx;
    logic        write_zeroed;
    logic        reset_ack;
    logic        ack_core;
    logic        read_zero;
    logic        following;
    logic        unread;

    function automatic logic [3:0] to_binary(input logic [3:0] gray);
        to_binary[3] = gray[3];
        to_binary[2] = gray[3] ^ gray[2];
        to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
        to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
    endfunction

    function automatic logic [3:0] to_gray(input logic [3:0] binary);
        to_gray = binary ^ (binary >> 1);
    endfunction

    // Clears the lowest set bit, so the pointer changes one bit per clock on
    // its way to zero and a start value that is unknown settles. It is used
    // only while the other side ignores the pointer (core reset handshake).
    function automatic logic [3:0] toward_zero(input logic [3:0] gray);
        toward_zero[0] = 1'b0;
        toward_zero[1] = gray[1] & gray[0];
        toward_zero[2] = gray[2] & (gray[1] | gray[0]);
        toward_zero[3] = gray[3] & (gray[2] | gray[1] | gray[0]);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset handshake
    // ------------------------------------------------------------------------
    // Every core reset returns both pointers to zero, and only one side moves
    // a pointer toward zero while the other is known to ignore it:
    //
    //  1. A core reset raises reset_request. From then the read side follows:
    //     it delivers nothing, counts nothing and walks its pointer to zero.
    //  2. The write side sees the request, drops PHY flits, walks its pointer
    //     to zero and, once it is there and its receive reset is off, raises
    //     reset_ack two rx_clk stages later.
    //  3. With the core out of reset, the read pointer at zero and the
    //     acknowledge seen, the core lowers reset_request. The read side holds
    //     its pointer and still follows.
    //  4. The write side sees the request fall and writes again from zero; its
    //     pointer now moves only by writes. It lowers reset_ack.
    //  5. The core sees the acknowledge fall and stops following, so every
    //     entry that it finds between the pointers then is a written flit.
    //
    // The acknowledge leaves the write side one rx_clk stage after the write
    // pointer rests at zero, so the read side sees the pointer there before it
    // sees the acknowledge. A core reset that comes while the core waits in
    // step 5 is kept in reset_again and starts step 1 once step 5 ends, so
    // each request is answered by an acknowledge of its own. The receive reset
    // holds the acknowledge low, which makes every register of the handshake
    // known after the power-up reset of both domains.

    assign read_zero = read_gray == 4'd0;
    assign following = rst || reset_request || reset_again || ack_core;

    always_ff @(posedge clk) begin
        reset_request <= reset_request ? (rst || !ack_core || !read_zero)
                                       : ((rst || reset_again) && !ack_core);
        reset_again   <= !reset_request && ack_core && (rst || reset_again);
    end

    snap_sync #(.WIDTH(1)) u_request_sync (
        .clk (rx_clk),
        .d   (reset_request),
        .q   (request_rx)
    );

    always_ff @(posedge rx_clk) begin
        write_zeroed <= request_rx && !rx_rst && write_gray == 4'd0;
        reset_ack    <= write_zeroed;
    end

    snap_sync #(.WIDTH(1)) u_ack_sync (
        .clk (clk),
        .d   (reset_ack),
        .q   (ack_core)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    snap_sync #(.WIDTH(4)) u_read_pointer_sync (
        .clk (rx_clk),
        .d   (read_gray),
        .q   (read_gray_rx)
    );

    assign full  = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
    assign write = port_valid && !rx_rst && !request_rx && !full;

    always_comb begin
        if (request_rx) begin
            write_gray_next   = toward_zero(write_gray);
            write_binary_next = to_binary(write_gray_next);
        end else if (write) begin
            write_binary_next = write_binary + 4'd1;
            write_gray_next   = to_gray(write_binary_next);
        end else begin
            write_binary_next = write_binary;
            write_gray_next   = write_gray;
        end
    end

    always_ff @(posedge rx_clk) begin
        write_binary <= write_binary_next;
        write_gray   <= write_gray_next;
    end

    // Entries
    for (genvar i = 0; i < 8; i++) begin : g_entry
        snap_clock_gate u_entry_gate (
            .clk         (rx_clk),
            .enable      (write && write_binary[2:0] == i),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [79:0] stored;

        always_ff @(posedge entry_clk[i]) begin
            stored <= port_data;
        end

        assign entry[i] = stored;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    snap_sync #(.WIDTH(4)) u_write_pointer_sync (
        .clk (clk),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    snap_sync #(.WIDTH(1)) u_rx_reset_sync (
        .clk (clk),
        .d   (rx_rst),
        .q   (rx_in_reset)
    );

    // Entries between the pointers are written flits only outside the
    // handshake. While the request is up they are being discarded, so they
    // are not reported as pending.
    assign unread     = read_gray != write_gray_core;
    assign pending    = unread && !reset_request;
    assign read_valid = unread && !following && !rx_in_reset;
    assign lost       = unread && !following && rx_in_reset;
    assign read_data  = entry[read_binary[2:0]];

    // Outside the handshake the read pointer steps to each written entry,
    // delivering it, or discarding and counting it in a receive reset, so that
    // it never passes the write pointer.
    always_comb begin
        if (reset_request) begin
            read_gray_next   = toward_zero(read_gray);
            read_binary_next = to_binary(read_gray_next);
        end else if (unread && !following) begin
            read_binary_next = read_binary + 4'd1;
            read_gray_next   = to_gray(read_binary_next);
        end else begin
            read_binary_next = read_binary;
            read_gray_next   = read_gray;
        end
    end

    always_ff @(posedge clk) begin
        read_binary <= read_binary_next;
        read_gray   <= read_gray_next;
    end

endmodule
