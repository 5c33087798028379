// ============================================================================
// lane_tx_pipe.sv  fabric transmit skid buffer and PHY register
// ============================================================================

module lane_tx_pipe (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // lane state
    input  logic [15:0] view,
    input  logic        advance,
    input  logic        advance_ahead,
    input  logic        halt_hold,
    input  logic        restore_hold,

    // fabric transmit
    input  logic [63:0] fab_tx_payload,
    input  logic        fab_tx_valid,
    output logic        fab_tx_ready,

    // PHY transmit
    output logic [79:0] phy_tx_data,
    output logic        phy_tx_valid,

    output logic        idle
);

    logic [63:0] entry [2];
    logic        write_index;
    logic        read_index;
    logic [1:0]  count;
    logic [1:0]  count_kept;
    logic [1:0]  count_pushed;
    logic        push;
    logic        pop;
    logic        phy_clk;
    logic [1:0]  entry_clk;

    // fab_tx_ready is high before an edge only if the view advances at the
    // edge after it, so every flit taken leaves at the next edge, and none is
    // taken that a paused view would hold back (advance_ahead is known at the
    // ready flop two edges before that advance). The buffer therefore holds
    // at most the flit taken at the last edge.
    assign push         = fab_tx_valid && fab_tx_ready;
    assign pop          = advance && count != 2'd0;
    assign count_kept   = count - {1'b0, pop};
    assign count_pushed = count_kept + 2'd1;
    assign idle         = count == 2'd0 && !fab_tx_ready;

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            count        <= 2'd0;
            write_index  <= 1'b0;
            read_index   <= 1'b0;
            fab_tx_ready <= 1'b0;
        end else begin
            count        <= push ? count_pushed : count_kept;
            fab_tx_ready <= advance_ahead && !halt_hold && !restore_hold;
            if (push) begin
                write_index <= !write_index;
            end
            if (pop) begin
                read_index <= !read_index;
            end
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_entry
        logic [63:0] stored;

        snap_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push && write_index == i),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            stored <= fab_tx_payload;
        end

        assign entry[i] = stored;
    end

    // ------------------------------------------------------------------------
    // PHY register
    // ------------------------------------------------------------------------
    // The stamp is the lane view at the edge that sends the flit.
    always_ff @(posedge clk) begin
        if (rst) begin
            phy_tx_valid <= 1'b0;
        end else begin
            phy_tx_valid <= pop;
        end
    end

    snap_clock_gate u_phy_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (phy_clk)
    );

    always_ff @(posedge phy_clk) begin
        phy_tx_data <= {view, entry[read_index]};
    end

endmodule
