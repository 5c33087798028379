// ============================================================================
// lane_ctrl.sv  lane view, halt and restore state, status
// ============================================================================

module lane_ctrl (
    input  logic        clk,

    // from the top
    input  logic        core_rst,
    input  logic        halt,
    input  logic        restore,
    input  logic [15:0] cycle,
    input  logic        cycle_run,
    input  logic        cycle_load,
    input  logic [15:0] cfg_latency,

    // lane state
    output logic        rst,
    output logic        halt_hold,
    output logic        restore_hold,
    output logic        halt_mode,
    output logic [15:0] view,
    output logic        advance,
    output logic        advance_ahead,
    output logic [15:0] latency_less,
    output logic        latency_zero,

    // status sources
    input  logic        lost,
    input  logic        dropped,
    input  logic        late,
    input  logic        rx_in_reset,
    input  logic        receive_idle,
    input  logic        transmit_idle,
    input  logic        reinject_idle,

    output logic [7:0]  status,
    output logic        drained
);

    logic        run_next;
    logic        load_next;
    logic        run_hold;
    logic        load_hold;
    logic [15:0] latency;
    logic [6:0]  path_status;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        rst          <= core_rst;
        halt_hold    <= halt;
        restore_hold <= restore;
        view         <= cycle;
        run_next     <= cycle_run;
        load_next    <= cycle_load;
        run_hold     <= run_next;
        load_hold    <= load_next;
        latency      <= cfg_latency;
    end

    // Latency forms for the release compare, kept off its path
    always_ff @(posedge clk) begin
        latency_less <= latency - 16'd1;
        latency_zero <= latency == 16'd0;
    end

    // cycle_run and cycle_load are sync_run and sync_load as registered at
    // the top's port, one band slice later. The view advances at the coming
    // edge (advance), and advance_ahead tells the same two edges earlier.
    assign advance       = run_hold && !load_hold;
    assign advance_ahead = cycle_run && !cycle_load;

    // ------------------------------------------------------------------------
    // Halt state and status
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            halt_mode   <= 1'b0;
            path_status <= 7'd0;
            drained     <= 1'b0;
        end else begin
            halt_mode      <= halt_hold;
            path_status[0] <= lost;
            path_status[1] <= dropped;
            path_status[2] <= late;
            path_status[3] <= rx_in_reset;
            path_status[4] <= receive_idle;
            path_status[5] <= transmit_idle;
            path_status[6] <= reinject_idle;
            drained        <= restore_hold ? reinject_idle
                                           : halt_hold && receive_idle && transmit_idle;
        end
    end

    assign status = {halt_mode, path_status};

endmodule
