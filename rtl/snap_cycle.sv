// ============================================================================
// snap_cycle.sv  global cycle counter and halt compare
// ============================================================================

module snap_cycle (
    input  logic        clk,
    input  logic        rst,

    // cycle sync ports
    input  logic        sync_run,
    input  logic        sync_load,

    // configuration
    input  logic [47:0] preload,
    input  logic [47:0] halt_cycle,

    // counter, and the port registers for the lanes
    output logic [47:0] count,
    output logic        run_sampled,
    output logic        load_sampled,

    // next value equals the halt cycle
    output logic        halt_match
);

    logic        run_q;
    logic        load_q;
    logic [47:0] count_next;
    logic [47:0] increment_error;
    logic        match_hold;
    logic        match_run;
    logic        match_load;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            run_q  <= 1'b0;
            load_q <= 1'b0;
        end else begin
            run_q  <= sync_run;
            load_q <= sync_load;
        end
    end

    // ------------------------------------------------------------------------
    // Counter
    // ------------------------------------------------------------------------

    always_comb begin
        if (load_q) begin
            count_next = preload;
        end else if (run_q) begin
            count_next = count + 48'd1;
        end else begin
            count_next = count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
        end else begin
            count <= count_next;
        end
    end

    // The lanes take sync_run and sync_load as registered here, one edge
    // ahead of the count, so that each lane knows two edges before its
    // transmit ready flop whether its view will advance after a transfer.
    assign run_sampled  = run_q;
    assign load_sampled = load_q;

    // ------------------------------------------------------------------------
    // Next-value compare
    // ------------------------------------------------------------------------

    // The compare with count + 1 needs no carry chain. Bit i of H must differ
    // from count[i] where a carry enters bit i, and while the lower bits
    // agree, a carry enters bit i when count[i-1] is one and H[i-1] is zero.
    always_comb begin
        increment_error[0] = count[0] == halt_cycle[0];
        for (int i = 1; i < 48; i++) begin
            increment_error[i] = (count[i] ^ halt_cycle[i]) != (count[i-1] && !halt_cycle[i-1]);
        end
    end

    assign match_hold = count == halt_cycle;
    assign match_run  = increment_error == '0;
    assign match_load = preload == halt_cycle;

    always_comb begin
        if (load_q) begin
            halt_match = match_load;
        end else if (run_q) begin
            halt_match = match_run;
        end else begin
            halt_match = match_hold;
        end
    end

endmodule
