// ============================================================================
// snap_replay.sv  prefetch and cross-lane replay of saved flits
// ============================================================================

module snap_replay (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // sequencer
    input  logic             replay_start,
    input  logic             replay_mode,
    input  logic [15:0]      halt_stamp,
    input  logic [3:0][8:0]  capture_count,
    input  logic [3:0]       restore_mask,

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

    localparam int LANES   = 4;
    localparam int ENTRIES = 3;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // lane flags shared by every slice
    logic [LANES-1:0]            lane_ready;
    logic [LANES-1:0]            match;
    logic [LANES-1:0]            has_credit;
    logic [LANES-1:0]            pop;
    logic [LANES-1:0]            head_valid;
    logic [LANES-1:0]            head_change;
    logic [LANES-1:0]            lane_idle;
    logic [LANES-1:0][15:0]      head_stamp;

    // oldest head, two stages
    logic [15:0]                 pivot;
    logic [LANES-1:0][15:0]      order_stamp;
    logic [LANES-1:0]            order_valid;
    logic [LANES-1:0]            order_wrapped;
    logic [LANES-1:0][LANES-1:0] order_less;
    logic                        order_fresh;
    logic [LANES-1:0]            oldest;
    logic [15:0]                 oldest_stamp_next;
    logic [15:0]                 oldest_stamp;
    logic                        oldest_valid;
    logic                        oldest_fresh;

    // restore time
    logic [15:0]                 restore_timer;

    // ------------------------------------------------------------------------
    // Lane slices
    // ------------------------------------------------------------------------

    // Each slice holds its lane's prefetch, head, credits and output, and its
    // own copy of the replay cycle. The copies load from the same flags at
    // the same edges, so they always agree, and the stamp match stays beside
    // the lane's banks. Only the flags and the head stamps cross the band.
    for (genvar i = 0; i < LANES; i++) begin : g_lane

        logic [8:0]                  read_address;
        logic                        read_more;
        logic                        in_flight;
        logic [1:0]                  occupancy;
        logic [1:0]                  write_slot;
        logic [ENTRIES-1:0]          read_slot;
        logic [ENTRIES-1:0]          entry_clk;
        logic [ENTRIES-1:0][63:0]    entry_payload;
        logic [ENTRIES-1:0][24:0]    entry_check;
        logic                        room;
        logic [63:0]                 head_payload;
        logic [24:0]                 head_check;
        logic [15:0]                 next_stamp;
        logic                        head_bad;
        logic [3:0]                  credits;
        logic [3:0]                  credits_next;
        logic [15:0]                 replay_cycle;
        logic                        replay_valid;
        logic                        all_ready;
        logic                        any_match;
        logic                        matches_served;
        logic                        advance;
        logic                        jump;
        logic                        output_clk;
        logic [79:0]                 data_q;
        logic [15:0]                 stamp_q;
        logic                        credit_q;
        logic                        valid_q;
        logic                        parity_q;

        // bank read issue
        // The macro takes the address at the edge that ends the issue cycle
        // and the entry loads at the next edge. Room is counted from the
        // registered occupancy and the read in flight, without this cycle's
        // pop, so the issue stays off the match path. Three entries still
        // give one pop per cycle because at most one read is in flight.
        assign room            = (occupancy != 2'd3) && !((occupancy == 2'd2) && in_flight);
        assign read_request[i] = replay_mode && read_more && room;
        assign read_index[i]   = read_address[7:0];

        always_ff @(posedge clk) begin
            if (rst) begin
                read_address <= '0;
                read_more    <= 1'b0;
                in_flight    <= 1'b0;
            end else if (replay_start) begin
                read_address <= '0;
                read_more    <= capture_count[i] != 9'd0 && !restore_mask[i];
                in_flight    <= 1'b0;
            end else begin
                if (read_request[i]) begin
                    read_address <= read_address + 9'd1;
                    read_more    <= (read_address + 9'd1) < capture_count[i];
                end
                in_flight <= read_request[i];
            end
        end

        // prefetch entries
        // Each entry loads straight from the macro outputs through its own
        // gate, so the read data path ends at these registers.
        for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
            logic [63:0] payload_q;
            logic [24:0] check_q;

            snap_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (in_flight && (write_slot == 2'(k))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[k])
            );

            always_ff @(posedge entry_clk[k]) begin
                payload_q <= payload_read_data[i];
                check_q   <= stamp_read_data[i][24:0];
            end

            assign entry_payload[k] = payload_q;
            assign entry_check[k]   = check_q;
        end

        always_comb begin
            head_payload = '0;
            head_check   = '0;
            next_stamp   = '0;
            for (int k = 0; k < ENTRIES; k++) begin
                head_payload = head_payload | ({64{read_slot[k]}} & entry_payload[k]);
                head_check   = head_check | ({25{read_slot[k]}} & entry_check[k]);
                next_stamp   = next_stamp | ({16{read_slot[(k + ENTRIES - 1) % ENTRIES]}} & entry_check[k][15:0]);
            end
        end

        assign head_valid[i]  = occupancy != 2'd0;
        assign lane_ready[i]  = head_valid[i] || (!read_more && !in_flight);
        assign head_change[i] = pop[i] || (in_flight && !head_valid[i]);

        // The head stamp has its own register so that the match starts at a
        // register rather than behind the entry multiplexer.
        always_ff @(posedge clk) begin
            if (pop[i]) begin
                stamp_q <= occupancy[1] ? next_stamp : stamp_read_data[i][15:0];
            end else if (!head_valid[i]) begin
                stamp_q <= stamp_read_data[i][15:0];
            end
        end

        assign head_stamp[i] = stamp_q;

        always_ff @(posedge clk) begin
            if (rst || replay_start) begin
                occupancy  <= '0;
                write_slot <= '0;
                read_slot  <= 3'b001;
            end else begin
                occupancy <= occupancy + {1'b0, in_flight} - {1'b0, pop[i]};
                if (in_flight) begin
                    write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
                end
                if (pop[i]) begin
                    read_slot <= {read_slot[1:0], read_slot[2]};
                end
            end
        end

        // parity
        always_comb begin
            head_bad = ^head_check[15:0] != head_check[24];
            for (int b = 0; b < 8; b++) begin
                head_bad = head_bad || (^head_payload[8*b +: 8] != head_check[16+b]);
            end
        end

        // credits
        assign credits_next = credits + {3'd0, credit_return[i]} - {3'd0, pop[i]};

        always_ff @(posedge clk) begin
            if (rst || replay_start) begin
                credits  <= 4'd8;
                credit_q <= 1'b1;
            end else begin
                credits  <= credits_next;
                credit_q <= credits_next != 4'd0;
            end
        end

        assign has_credit[i] = credit_q;

        // match, pop and advance
        // A lane without a head may still hold the flit due now, so nothing
        // moves until every lane has a head or has nothing left.
        assign all_ready      = &lane_ready;
        assign match[i]       = replay_valid && head_valid[i] && (head_stamp[i] == replay_cycle);
        assign pop[i]         = all_ready && match[i] && has_credit[i];
        assign any_match      = |match;
        assign matches_served = &(~match | has_credit);
        assign advance        = all_ready && any_match && matches_served;
        assign jump           = all_ready && !any_match && oldest_valid && oldest_fresh;

        always_ff @(posedge clk) begin
            if (rst || replay_start) begin
                replay_cycle <= '0;
                replay_valid <= 1'b0;
            end else if (advance) begin
                replay_cycle <= replay_cycle + 16'd1;
            end else if (jump) begin
                replay_cycle <= oldest_stamp;
                replay_valid <= 1'b1;
            end
        end

        // re-inject output
        snap_clock_gate u_output_gate (
            .clk         (clk),
            .enable      (pop[i]),
            .test_enable (scan_en),
            .gated_clk   (output_clk)
        );

        always_ff @(posedge output_clk) begin
            data_q <= {head_stamp[i], head_payload};
        end

        assign reinject_data[i] = data_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                valid_q  <= 1'b0;
                parity_q <= 1'b0;
            end else begin
                valid_q  <= pop[i];
                parity_q <= pop[i] && head_bad;
            end
        end

        assign reinject_valid[i] = valid_q;
        assign parity_error[i]   = parity_q;

        assign lane_idle[i] = !read_more && !in_flight && !head_valid[i] &&
                              !reinject_valid[i] && (credits == 4'd8);
    end

    // ------------------------------------------------------------------------
    // Oldest head
    // ------------------------------------------------------------------------

    // Signed distance from the halt stamp orders like the unsigned distance
    // from the pivot half a range below it. A stamp under the pivot has
    // wrapped, so it is younger than any stamp at or above the pivot.
    assign pivot = {~halt_stamp[15], halt_stamp[14:0]};

    always_ff @(posedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            order_stamp[i]   <= head_stamp[i];
            order_valid[i]   <= head_valid[i];
            order_wrapped[i] <= head_stamp[i] < pivot;
            for (int j = 0; j < LANES; j++) begin
                order_less[i][j] <= head_stamp[i] < head_stamp[j];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            oldest[i] = order_valid[i];
            for (int j = 0; j < LANES; j++) begin
                if (j != i) begin
                    if (order_valid[j] && ((order_wrapped[j] == order_wrapped[i]) ? order_less[j][i] : order_wrapped[i])) begin
                        oldest[i] = 1'b0;
                    end
                end
            end
        end
        oldest_stamp_next = '0;
        for (int i = 0; i < LANES; i++) begin
            oldest_stamp_next = oldest_stamp_next | ({16{oldest[i]}} & order_stamp[i]);
        end
    end

    // The oldest stamp is two edges behind the heads, so a jump waits until
    // the heads have held still for two edges.
    always_ff @(posedge clk) begin
        if (rst || replay_start) begin
            order_fresh  <= 1'b0;
            oldest_fresh <= 1'b0;
            oldest_valid <= 1'b0;
        end else begin
            order_fresh  <= !(|head_change);
            oldest_fresh <= order_fresh && !(|head_change);
            oldest_valid <= |order_valid;
        end
        oldest_stamp <= oldest_stamp_next;
    end

    // ------------------------------------------------------------------------
    // Restore time and completion
    // ------------------------------------------------------------------------

    // The timer reads the number of edges since entry into RESTORE, so it is
    // the restore time of a pop made at the coming edge.
    always_ff @(posedge clk) begin
        if (rst) begin
            restore_timer <= '0;
            restore_time  <= '0;
        end else if (replay_start) begin
            restore_timer <= 16'd1;
            restore_time  <= '0;
        end else begin
            if (restore_timer != 16'hFFFF) begin
                restore_timer <= restore_timer + 16'd1;
            end
            if (|pop) begin
                restore_time <= restore_timer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || replay_start) begin
            done <= 1'b0;
        end else begin
            done <= replay_mode && (&lane_idle);
        end
    end

endmodule
