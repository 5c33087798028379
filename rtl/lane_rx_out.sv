// ============================================================================
// lane_rx_out.sv  receive skid buffer, re-inject FIFO and capture tap
// ============================================================================

module lane_rx_out (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // lane state
    input  logic        halt_hold,
    input  logic        restore_hold,
    input  logic        halt_mode,

    // release stage
    input  logic [79:0] release_data,
    input  logic        release_valid,
    input  logic        release_due,
    input  logic        release_late,
    output logic        release_take,

    // fabric receive
    output logic [79:0] fab_rx_data,
    output logic        fab_rx_valid,
    input  logic        fab_rx_ready,

    // capture tap
    output logic [79:0] cap_data,
    output logic        cap_valid,

    // re-inject port
    input  logic [79:0] rei_data,
    input  logic        rei_valid,
    output logic        rei_credit,

    // status
    output logic        late,
    output logic        receive_idle,
    output logic        reinject_idle
);

    // Next state of the output stage
    typedef struct packed {
        logic out_load;
        logic out_valid;
        logic out_restored;
        logic out_captured;
        logic skid_load;
        logic skid_valid;
        logic skid_captured;
        logic out_late;
        logic skid_late;
        logic rei_pop;
    } step_t;

    logic        restoring;
    logic        capturing;

    logic        out_valid;
    logic        out_restored;
    logic        out_captured;
    logic        out_late;
    logic        free_if_held;
    logic        out_free;
    logic        out_clk;

    logic [79:0] skid_data;
    logic        skid_valid;
    logic        skid_captured;
    logic        skid_late;
    logic        skid_leaves;
    logic        skid_clk;

    logic        cap_from_out;
    logic        cap_from_skid;
    logic        cap_valid_next;
    logic        cap_clk;

    step_t       step_case [2];
    step_t       step;

    logic [79:0] rei_in_data;
    logic        rei_in_valid;
    logic        rei_in_clk;
    logic [79:0] rei_entry [8];
    logic [7:0]  rei_write_slot;
    logic [7:0]  rei_read_slot;
    logic        rei_write_lap;
    logic        rei_read_lap;
    logic [79:0] rei_head;
    logic        rei_occupied;
    logic [7:0]  rei_entry_clk;

    // ------------------------------------------------------------------------
    // Modes
    // ------------------------------------------------------------------------
    assign restoring = restore_hold;
    assign capturing = halt_mode && !restore_hold;

    // ------------------------------------------------------------------------
    // Capture tap
    // ------------------------------------------------------------------------
    // While restoring, the output register carries re-injected flits, so
    // received flits reach the tap from the skid entry instead. A flit that
    // left the release stage in halt mode is marked as captured and goes to
    // the tap after the lane leaves halt too, since its release time was not
    // checked.
    assign cap_from_out   = out_valid && (capturing || out_captured || (restoring && !out_restored));
    assign cap_from_skid  = restoring && skid_valid && !cap_from_out;
    assign cap_valid_next = cap_from_out || cap_from_skid;

    snap_clock_gate u_cap_gate (
        .clk         (clk),
        .enable      (cap_valid_next),
        .test_enable (scan_en),
        .gated_clk   (cap_clk)
    );

    always_ff @(posedge cap_clk) begin
        cap_data <= cap_from_out ? fab_rx_data : skid_data;
    end

    // ------------------------------------------------------------------------
    // Output stage control
    // ------------------------------------------------------------------------
    // The fabric ready input stays off the release decision; the skid entry
    // absorbs the one flit released while the output register is held. Both
    // outcomes of the fabric transfer are prepared, so the ready input only
    // selects between them ahead of the registers.
    assign skid_leaves  = capturing || cap_from_skid;
    assign release_take = release_valid && release_due && (!skid_valid || skid_leaves);
    assign free_if_held = !out_valid || cap_from_out;
    assign out_free     = free_if_held || (fab_rx_valid && fab_rx_ready);
    assign step         = step_case[out_free];

    // A flit is counted late when the fabric takes it, so a late flit that a
    // halt then saves is not counted.
    assign late         = fab_rx_valid && fab_rx_ready && out_late;

    for (genvar f = 0; f < 2; f++) begin : g_step
        logic free;
        logic to_out;
        logic to_skid;
        logic skid_out;
        logic take_late;

        assign free      = f == 1 || free_if_held;
        assign take_late = !halt_mode && !restoring && (release_late || to_skid);
        assign to_out   = release_take && !skid_valid && free && !restoring;
        assign to_skid  = release_take && !to_out;
        assign skid_out = skid_valid && ((!restoring && free) || cap_from_skid);

        assign step_case[f].rei_pop      = restoring && free && rei_occupied;
        assign step_case[f].out_load     = step_case[f].rei_pop || (!restoring && free && skid_valid)
                                        || to_out;
        assign step_case[f].out_valid    = step_case[f].out_load || (out_valid && !free);
        assign step_case[f].out_restored = step_case[f].rei_pop || (out_restored && !free);
        assign step_case[f].out_captured = step_case[f].rei_pop ? 1'b0
                                         : step_case[f].out_load ? halt_mode || (skid_valid && skid_captured)
                                         : out_captured && !free;
        assign step_case[f].skid_load    = to_skid;
        assign step_case[f].skid_valid   = (skid_valid && !skid_out) || to_skid;
        assign step_case[f].skid_captured = to_skid ? halt_mode : skid_captured && !skid_out;
        assign step_case[f].out_late     = step_case[f].rei_pop ? 1'b0
                                         : step_case[f].out_load ? (skid_valid ? skid_late : take_late)
                                         : out_late && !free;
        assign step_case[f].skid_late    = to_skid ? take_late : skid_late && !skid_out;
    end

    // ------------------------------------------------------------------------
    // Skid entry
    // ------------------------------------------------------------------------
    snap_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (step.skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= release_data;
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    snap_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (step.out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (restoring) begin
            fab_rx_data <= rei_head;
        end else if (skid_valid) begin
            fab_rx_data <= skid_data;
        end else begin
            fab_rx_data <= release_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid     <= 1'b0;
            out_restored  <= 1'b0;
            out_captured  <= 1'b0;
            out_late      <= 1'b0;
            skid_valid    <= 1'b0;
            skid_captured <= 1'b0;
            skid_late     <= 1'b0;
            cap_valid     <= 1'b0;
            fab_rx_valid  <= 1'b0;
            rei_credit    <= 1'b0;
        end else begin
            out_valid     <= step.out_valid;
            out_restored  <= step.out_restored;
            out_captured  <= step.out_captured;
            out_late      <= step.out_late;
            skid_valid    <= step.skid_valid;
            skid_captured <= step.skid_captured;
            skid_late     <= step.skid_late;
            cap_valid     <= cap_valid_next;
            fab_rx_valid  <= step.out_valid && !step.out_captured
                          && (restore_hold ? step.out_restored : !halt_hold);
            rei_credit    <= step.rei_pop;
        end
    end

    // ------------------------------------------------------------------------
    // Re-inject FIFO
    // ------------------------------------------------------------------------
    snap_clock_gate u_rei_in_gate (
        .clk         (clk),
        .enable      (rei_valid),
        .test_enable (scan_en),
        .gated_clk   (rei_in_clk)
    );

    always_ff @(posedge rei_in_clk) begin
        rei_in_data <= rei_data;
    end

    // One-hot slots keep the fabric ready input a single multiplexer away
    // from the read pointer. The top holds one credit per entry, so a write
    // never finds the FIFO full.
    assign rei_occupied = rei_write_slot != rei_read_slot || rei_write_lap != rei_read_lap;

    always_ff @(posedge clk) begin
        if (rst) begin
            rei_in_valid   <= 1'b0;
            rei_write_slot <= 8'd1;
            rei_read_slot  <= 8'd1;
            rei_write_lap  <= 1'b0;
            rei_read_lap   <= 1'b0;
        end else begin
            rei_in_valid <= rei_valid;
            if (rei_in_valid) begin
                rei_write_slot <= {rei_write_slot[6:0], rei_write_slot[7]};
                rei_write_lap  <= rei_write_lap ^ rei_write_slot[7];
            end
            if (step.rei_pop) begin
                rei_read_slot <= {rei_read_slot[6:0], rei_read_slot[7]};
                rei_read_lap  <= rei_read_lap ^ rei_read_slot[7];
            end
        end
    end

    always_comb begin
        rei_head = '0;
        for (int i = 0; i < 8; i++) begin
            rei_head = rei_head | ({80{rei_read_slot[i]}} & rei_entry[i]);
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_rei_entry
        logic [79:0] stored;

        snap_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (rei_in_valid && rei_write_slot[i]),
            .test_enable (scan_en),
            .gated_clk   (rei_entry_clk[i])
        );

        always_ff @(posedge rei_entry_clk[i]) begin
            stored <= rei_in_data;
        end

        assign rei_entry[i] = stored;
    end

    // ------------------------------------------------------------------------
    // Path status
    // ------------------------------------------------------------------------
    // Taken from the registers before the edge, so a path reads empty one
    // cycle after its last flit leaves and never while a flit can still enter.
    assign receive_idle  = !skid_valid && !(out_valid && !out_restored) && !cap_valid;
    assign reinject_idle = !rei_occupied && !rei_in_valid && !rei_valid
                        && !(out_valid && out_restored);

endmodule
