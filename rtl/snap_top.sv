// ============================================================================
// snap_top.sv  four-lane snapshot and restore engine
// ============================================================================

module snap_top (
    // clock and reset
    input  logic        clk_core,
    input  logic        rst_core_n,

    // lane 0 PHY
    input  logic        rx_clk0,
    input  logic        rx_rst0_n,
    input  logic [79:0] phy_rx0_data,
    input  logic        phy_rx0_valid,
    output logic [79:0] phy_tx0_data,
    output logic        phy_tx0_valid,

    // lane 0 fabric
    output logic [79:0] fab_rx0_data,
    output logic        fab_rx0_valid,
    input  logic        fab_rx0_ready,
    input  logic [79:0] fab_tx0_data,
    input  logic        fab_tx0_valid,
    output logic        fab_tx0_ready,

    // lane 1 PHY
    input  logic        rx_clk1,
    input  logic        rx_rst1_n,
    input  logic [79:0] phy_rx1_data,
    input  logic        phy_rx1_valid,
    output logic [79:0] phy_tx1_data,
    output logic        phy_tx1_valid,

    // lane 1 fabric
    output logic [79:0] fab_rx1_data,
    output logic        fab_rx1_valid,
    input  logic        fab_rx1_ready,
    input  logic [79:0] fab_tx1_data,
    input  logic        fab_tx1_valid,
    output logic        fab_tx1_ready,

    // lane 2 PHY
    input  logic        rx_clk2,
    input  logic        rx_rst2_n,
    input  logic [79:0] phy_rx2_data,
    input  logic        phy_rx2_valid,
    output logic [79:0] phy_tx2_data,
    output logic        phy_tx2_valid,

    // lane 2 fabric
    output logic [79:0] fab_rx2_data,
    output logic        fab_rx2_valid,
    input  logic        fab_rx2_ready,
    input  logic [79:0] fab_tx2_data,
    input  logic        fab_tx2_valid,
    output logic        fab_tx2_ready,

    // lane 3 PHY
    input  logic        rx_clk3,
    input  logic        rx_rst3_n,
    input  logic [79:0] phy_rx3_data,
    input  logic        phy_rx3_valid,
    output logic [79:0] phy_tx3_data,
    output logic        phy_tx3_valid,

    // lane 3 fabric
    output logic [79:0] fab_rx3_data,
    output logic        fab_rx3_valid,
    input  logic        fab_rx3_ready,
    input  logic [79:0] fab_tx3_data,
    input  logic        fab_tx3_valid,
    output logic        fab_tx3_ready,

    // cycle sync
    input  logic        sync_run,
    input  logic        sync_load,

    // register ring
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    localparam int LANES = 4;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // resets
    logic                   core_rst_n_sync;
    logic                   core_rst_q;
    logic                   core_rst_q2;
    logic                   ring_rst_n_sync;
    logic                   ring_rst_q;
    logic                   ring_rst_q2;

    // lane ports
    logic [LANES-1:0]       lane_rx_clk;
    logic [LANES-1:0]       lane_rx_rst_n;
    logic [LANES-1:0][79:0] lane_phy_rx_data;
    logic [LANES-1:0]       lane_phy_rx_valid;
    logic [LANES-1:0][79:0] lane_phy_tx_data;
    logic [LANES-1:0]       lane_phy_tx_valid;
    logic [LANES-1:0][79:0] lane_fab_rx_data;
    logic [LANES-1:0]       lane_fab_rx_valid;
    logic [LANES-1:0]       lane_fab_rx_ready;
    logic [LANES-1:0][79:0] lane_fab_tx_data;
    logic [LANES-1:0]       lane_fab_tx_valid;
    logic [LANES-1:0]       lane_fab_tx_ready;
    logic [LANES-1:0][79:0] lane_cap_data;
    logic [LANES-1:0]       lane_cap_valid;
    logic [LANES-1:0]       lane_rei_credit;
    logic [LANES-1:0][7:0]  lane_status;
    logic [LANES-1:0]       lane_drained;

    // band slice registers toward the lanes
    logic [LANES-1:0]       slice_halt;
    logic [LANES-1:0]       slice_restore;
    logic [LANES-1:0][15:0] slice_cycle;
    logic [LANES-1:0]       slice_cycle_run;
    logic [LANES-1:0]       slice_cycle_load;
    logic [LANES-1:0][15:0] slice_latency;
    logic [LANES-1:0][79:0] slice_rei_data;
    logic [LANES-1:0]       slice_rei_valid;

    // band slice registers from the lanes
    logic [LANES-1:0][79:0] slice_cap_data;
    logic [LANES-1:0]       slice_cap_valid;
    logic [LANES-1:0]       slice_rei_credit;
    logic [LANES-1:0][7:0]  slice_status;
    logic [LANES-1:0]       slice_drained;

    // counter
    logic [47:0]            cycle_count;
    logic                   cycle_run_sampled;
    logic                   cycle_load_sampled;
    logic                   halt_match;

    // sequencer
    logic [2:0]             state;
    logic                   armed;
    logic                   halt_missed;
    logic [15:0]            halt_stamp;
    logic                   seq_halt;
    logic                   seq_restore;
    logic                   capture_clear;
    logic                   capture_mode;
    logic                   replay_start;
    logic                   replay_mode;
    logic                   ring_mode;

    // configuration
    logic [47:0]            cfg_halt_cycle;
    logic                   cfg_halt_repeat;
    logic [47:0]            cfg_preload;
    logic [15:0]            cfg_latency;
    logic [15:0]            cfg_drain_time;
    logic                   cmd_arm;
    logic                   cmd_disarm;
    logic                   cmd_restore;
    logic                   cmd_release;

    // capture
    logic [LANES-1:0]       capture_write;
    logic [LANES-1:0][7:0]  capture_index;
    logic [LANES-1:0][63:0] capture_payload;
    logic [LANES-1:0][31:0] capture_stamp_word;
    logic [LANES-1:0][8:0]  capture_count;
    logic [LANES-1:0]       capture_overflow;
    logic [LANES-1:0]       capture_dropped;
    logic [LANES-1:0]       capture_idle;

    // replay
    logic [LANES-1:0]       replay_read;
    logic [LANES-1:0][7:0]  replay_index;
    logic [LANES-1:0][79:0] replay_data;
    logic [LANES-1:0]       replay_valid;
    logic [LANES-1:0]       replay_parity_error;
    logic [15:0]            restore_time;
    logic [3:0]             restore_mask;
    logic                   replay_done;

    // banks
    logic [LANES-1:0]       payload_enable;
    logic [LANES-1:0]       payload_write;
    logic [LANES-1:0][7:0]  payload_address;
    logic [LANES-1:0][63:0] payload_write_data;
    logic [LANES-1:0][63:0] payload_read_data;
    logic [LANES-1:0]       stamp_enable;
    logic [LANES-1:0]       stamp_write;
    logic [LANES-1:0][7:0]  stamp_address;
    logic [LANES-1:0][31:0] stamp_write_data;
    logic [LANES-1:0][31:0] stamp_read_data;
    logic [LANES-1:0]       ring_bank_request;
    logic [LANES-1:0]       ring_bank_done;
    logic [LANES-1:0]       chain_done;
    logic [LANES-1:0][63:0] chain_data;

    // bank access from the registers
    logic                   bank_request;
    logic                   bank_write;
    logic [1:0]             bank_lane;
    logic                   bank_stamp_select;
    logic [7:0]             bank_index;
    logic [63:0]            bank_write_data;
    logic                   bank_done;
    logic [63:0]            bank_read_data;

    // ring crossing
    logic                   req_toggle;
    logic                   req_write;
    logic                   req_space;
    logic [15:0]            req_address;
    logic [63:0]            req_write_data;
    logic                   ring_in_reset;
    logic                   ack_toggle;
    logic [2:0]             ack_status;
    logic [63:0]            ack_read_data;
    logic                   core_in_reset;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    snap_reset_sync u_rst_core (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n_sync)
    );

    // The lanes register core_rst once more at their edge, so the top's own
    // logic takes its reset one stage later to leave reset at the same edge.
    always_ff @(posedge clk_core) begin
        core_rst_q  <= !core_rst_n_sync;
        core_rst_q2 <= core_rst_q;
    end

    snap_reset_sync u_rst_ring (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (ring_rst_n_sync)
    );

    always_ff @(posedge ring_clk) begin
        ring_rst_q  <= !ring_rst_n_sync;
        ring_rst_q2 <= ring_rst_q;
    end

    // ------------------------------------------------------------------------
    // Lane port mapping
    // ------------------------------------------------------------------------

    assign lane_rx_clk       = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    assign lane_rx_rst_n     = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
    assign lane_phy_rx_data  = {phy_rx3_data, phy_rx2_data, phy_rx1_data, phy_rx0_data};
    assign lane_phy_rx_valid = {phy_rx3_valid, phy_rx2_valid, phy_rx1_valid, phy_rx0_valid};
    assign lane_fab_rx_ready = {fab_rx3_ready, fab_rx2_ready, fab_rx1_ready, fab_rx0_ready};
    assign lane_fab_tx_data  = {fab_tx3_data, fab_tx2_data, fab_tx1_data, fab_tx0_data};
    assign lane_fab_tx_valid = {fab_tx3_valid, fab_tx2_valid, fab_tx1_valid, fab_tx0_valid};

    assign phy_tx0_data  = lane_phy_tx_data[0];
    assign phy_tx1_data  = lane_phy_tx_data[1];
    assign phy_tx2_data  = lane_phy_tx_data[2];
    assign phy_tx3_data  = lane_phy_tx_data[3];
    assign phy_tx0_valid = lane_phy_tx_valid[0];
    assign phy_tx1_valid = lane_phy_tx_valid[1];
    assign phy_tx2_valid = lane_phy_tx_valid[2];
    assign phy_tx3_valid = lane_phy_tx_valid[3];
    assign fab_rx0_data  = lane_fab_rx_data[0];
    assign fab_rx1_data  = lane_fab_rx_data[1];
    assign fab_rx2_data  = lane_fab_rx_data[2];
    assign fab_rx3_data  = lane_fab_rx_data[3];
    assign fab_rx0_valid = lane_fab_rx_valid[0];
    assign fab_rx1_valid = lane_fab_rx_valid[1];
    assign fab_rx2_valid = lane_fab_rx_valid[2];
    assign fab_rx3_valid = lane_fab_rx_valid[3];
    assign fab_tx0_ready = lane_fab_tx_ready[0];
    assign fab_tx1_ready = lane_fab_tx_ready[1];
    assign fab_tx2_ready = lane_fab_tx_ready[2];
    assign fab_tx3_ready = lane_fab_tx_ready[3];

    // ------------------------------------------------------------------------
    // Lane partitions
    // ------------------------------------------------------------------------

    snap_lane u_lane0 (
        .clk_core     (clk_core),
        .rx_clk       (lane_rx_clk[0]),
        .rx_rst_n     (lane_rx_rst_n[0]),
        .core_rst     (core_rst_q),
        .phy_rx_data  (lane_phy_rx_data[0]),
        .phy_rx_valid (lane_phy_rx_valid[0]),
        .phy_tx_data  (lane_phy_tx_data[0]),
        .phy_tx_valid (lane_phy_tx_valid[0]),
        .fab_rx_data  (lane_fab_rx_data[0]),
        .fab_rx_valid (lane_fab_rx_valid[0]),
        .fab_rx_ready (lane_fab_rx_ready[0]),
        .fab_tx_data  (lane_fab_tx_data[0]),
        .fab_tx_valid (lane_fab_tx_valid[0]),
        .fab_tx_ready (lane_fab_tx_ready[0]),
        .halt         (slice_halt[0]),
        .restore      (slice_restore[0]),
        .cycle        (slice_cycle[0]),
        .cycle_run    (slice_cycle_run[0]),
        .cycle_load   (slice_cycle_load[0]),
        .cfg_latency  (slice_latency[0]),
        .cap_data     (lane_cap_data[0]),
        .cap_valid    (lane_cap_valid[0]),
        .rei_data     (slice_rei_data[0]),
        .rei_valid    (slice_rei_valid[0]),
        .rei_credit   (lane_rei_credit[0]),
        .status       (lane_status[0]),
        .drained      (lane_drained[0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0])
    );

    snap_lane u_lane1 (
        .clk_core     (clk_core),
        .rx_clk       (lane_rx_clk[1]),
        .rx_rst_n     (lane_rx_rst_n[1]),
        .core_rst     (core_rst_q),
        .phy_rx_data  (lane_phy_rx_data[1]),
        .phy_rx_valid (lane_phy_rx_valid[1]),
        .phy_tx_data  (lane_phy_tx_data[1]),
        .phy_tx_valid (lane_phy_tx_valid[1]),
        .fab_rx_data  (lane_fab_rx_data[1]),
        .fab_rx_valid (lane_fab_rx_valid[1]),
        .fab_rx_ready (lane_fab_rx_ready[1]),
        .fab_tx_data  (lane_fab_tx_data[1]),
        .fab_tx_valid (lane_fab_tx_valid[1]),
        .fab_tx_ready (lane_fab_tx_ready[1]),
        .halt         (slice_halt[1]),
        .restore      (slice_restore[1]),
        .cycle        (slice_cycle[1]),
        .cycle_run    (slice_cycle_run[1]),
        .cycle_load   (slice_cycle_load[1]),
        .cfg_latency  (slice_latency[1]),
        .cap_data     (lane_cap_data[1]),
        .cap_valid    (lane_cap_valid[1]),
        .rei_data     (slice_rei_data[1]),
        .rei_valid    (slice_rei_valid[1]),
        .rei_credit   (lane_rei_credit[1]),
        .status       (lane_status[1]),
        .drained      (lane_drained[1]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4])
    );

    snap_lane u_lane2 (
        .clk_core     (clk_core),
        .rx_clk       (lane_rx_clk[2]),
        .rx_rst_n     (lane_rx_rst_n[2]),
        .core_rst     (core_rst_q),
        .phy_rx_data  (lane_phy_rx_data[2]),
        .phy_rx_valid (lane_phy_rx_valid[2]),
        .phy_tx_data  (lane_phy_tx_data[2]),
        .phy_tx_valid (lane_phy_tx_valid[2]),
        .fab_rx_data  (lane_fab_rx_data[2]),
        .fab_rx_valid (lane_fab_rx_valid[2]),
        .fab_rx_ready (lane_fab_rx_ready[2]),
        .fab_tx_data  (lane_fab_tx_data[2]),
        .fab_tx_valid (lane_fab_tx_valid[2]),
        .fab_tx_ready (lane_fab_tx_ready[2]),
        .halt         (slice_halt[2]),
        .restore      (slice_restore[2]),
        .cycle        (slice_cycle[2]),
        .cycle_run    (slice_cycle_run[2]),
        .cycle_load   (slice_cycle_load[2]),
        .cfg_latency  (slice_latency[2]),
        .cap_data     (lane_cap_data[2]),
        .cap_valid    (lane_cap_valid[2]),
        .rei_data     (slice_rei_data[2]),
        .rei_valid    (slice_rei_valid[2]),
        .rei_credit   (lane_rei_credit[2]),
        .status       (lane_status[2]),
        .drained      (lane_drained[2]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8])
    );

    snap_lane u_lane3 (
        .clk_core     (clk_core),
        .rx_clk       (lane_rx_clk[3]),
        .rx_rst_n     (lane_rx_rst_n[3]),
        .core_rst     (core_rst_q),
        .phy_rx_data  (lane_phy_rx_data[3]),
        .phy_rx_valid (lane_phy_rx_valid[3]),
        .phy_tx_data  (lane_phy_tx_data[3]),
        .phy_tx_valid (lane_phy_tx_valid[3]),
        .fab_rx_data  (lane_fab_rx_data[3]),
        .fab_rx_valid (lane_fab_rx_valid[3]),
        .fab_rx_ready (lane_fab_rx_ready[3]),
        .fab_tx_data  (lane_fab_tx_data[3]),
        .fab_tx_valid (lane_fab_tx_valid[3]),
        .fab_tx_ready (lane_fab_tx_ready[3]),
        .halt         (slice_halt[3]),
        .restore      (slice_restore[3]),
        .cycle        (slice_cycle[3]),
        .cycle_run    (slice_cycle_run[3]),
        .cycle_load   (slice_cycle_load[3]),
        .cfg_latency  (slice_latency[3]),
        .cap_data     (lane_cap_data[3]),
        .cap_valid    (lane_cap_valid[3]),
        .rei_data     (slice_rei_data[3]),
        .rei_valid    (slice_rei_valid[3]),
        .rei_credit   (lane_rei_credit[3]),
        .status       (lane_status[3]),
        .drained      (lane_drained[3]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12])
    );

    // ------------------------------------------------------------------------
    // Band slice registers
    // ------------------------------------------------------------------------

    // Every lane has its own copy so that each one sits above its partition
    // and the partition edge is crossed register to register.
    always_ff @(posedge clk_core) begin
        for (int n = 0; n < LANES; n++) begin
            if (core_rst_q2) begin
                slice_halt[n]       <= 1'b0;
                slice_restore[n]    <= 1'b0;
                slice_cycle[n]      <= '0;
                slice_cycle_run[n]  <= 1'b0;
                slice_cycle_load[n] <= 1'b0;
                slice_latency[n]    <= '0;
                slice_rei_valid[n]  <= 1'b0;
                slice_cap_valid[n]  <= 1'b0;
                slice_rei_credit[n] <= 1'b0;
                slice_status[n]     <= '0;
                slice_drained[n]    <= 1'b0;
            end else begin
                slice_halt[n]       <= seq_halt;
                slice_restore[n]    <= seq_restore;
                slice_cycle[n]      <= cycle_count[15:0];
                slice_cycle_run[n]  <= cycle_run_sampled;
                slice_cycle_load[n] <= cycle_load_sampled;
                slice_latency[n]    <= cfg_latency;
                slice_rei_valid[n]  <= replay_valid[n];
                slice_cap_valid[n]  <= lane_cap_valid[n];
                slice_rei_credit[n] <= lane_rei_credit[n];
                slice_status[n]     <= lane_status[n];
                slice_drained[n]    <= lane_drained[n];
            end
            slice_rei_data[n] <= replay_data[n];
            slice_cap_data[n] <= lane_cap_data[n];
        end
    end

    // ------------------------------------------------------------------------
    // Counter and sequencer
    // ------------------------------------------------------------------------

    snap_cycle u_cycle (
        .clk        (clk_core),
        .rst        (core_rst_q2),
        .sync_run   (sync_run),
        .sync_load  (sync_load),
        .preload    (cfg_preload),
        .halt_cycle (cfg_halt_cycle),
        .count      (cycle_count),
        .run_sampled  (cycle_run_sampled),
        .load_sampled (cycle_load_sampled),
        .halt_match (halt_match)
    );

    snap_seq u_seq (
        .clk                 (clk_core),
        .rst                 (core_rst_q2),
        .halt_match          (halt_match),
        .halt_cycle_low      (cfg_halt_cycle[15:0]),
        .halt_repeat         (cfg_halt_repeat),
        .cmd_arm             (cmd_arm),
        .cmd_disarm          (cmd_disarm),
        .cmd_restore         (cmd_restore),
        .cmd_release         (cmd_release),
        .drain_time          (cfg_drain_time),
        .lane_drained        (slice_drained),
        .capture_idle        (&capture_idle),
        .replay_done         (replay_done),
        .lane_reinject_empty ({slice_status[3][6], slice_status[2][6], slice_status[1][6], slice_status[0][6]}),
        .state               (state),
        .armed               (armed),
        .halt_missed         (halt_missed),
        .halt_stamp          (halt_stamp),
        .halt                (seq_halt),
        .restore             (seq_restore),
        .capture_clear       (capture_clear),
        .capture_mode        (capture_mode),
        .replay_start        (replay_start),
        .replay_mode         (replay_mode),
        .ring_mode           (ring_mode)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    snap_capture u_capture0 (
        .clk              (clk_core),
        .rst              (core_rst_q2),
        .scan_en          (scan_en),
        .capture_clear    (capture_clear),
        .capture_mode     (capture_mode),
        .tap_data         (slice_cap_data[0]),
        .tap_valid        (slice_cap_valid[0]),
        .write_valid      (capture_write[0]),
        .write_index      (capture_index[0]),
        .write_payload    (capture_payload[0]),
        .write_stamp_word (capture_stamp_word[0]),
        .capture_count    (capture_count[0]),
        .overflow         (capture_overflow[0]),
        .dropped          (capture_dropped[0]),
        .idle             (capture_idle[0])
    );

    snap_capture u_capture1 (
        .clk              (clk_core),
        .rst              (core_rst_q2),
        .scan_en          (scan_en),
        .capture_clear    (capture_clear),
        .capture_mode     (capture_mode),
        .tap_data         (slice_cap_data[1]),
        .tap_valid        (slice_cap_valid[1]),
        .write_valid      (capture_write[1]),
        .write_index      (capture_index[1]),
        .write_payload    (capture_payload[1]),
        .write_stamp_word (capture_stamp_word[1]),
        .capture_count    (capture_count[1]),
        .overflow         (capture_overflow[1]),
        .dropped          (capture_dropped[1]),
        .idle             (capture_idle[1])
    );

    snap_capture u_capture2 (
        .clk              (clk_core),
        .rst              (core_rst_q2),
        .scan_en          (scan_en),
        .capture_clear    (capture_clear),
        .capture_mode     (capture_mode),
        .tap_data         (slice_cap_data[2]),
        .tap_valid        (slice_cap_valid[2]),
        .write_valid      (capture_write[2]),
        .write_index      (capture_index[2]),
        .write_payload    (capture_payload[2]),
        .write_stamp_word (capture_stamp_word[2]),
        .capture_count    (capture_count[2]),
        .overflow         (capture_overflow[2]),
        .dropped          (capture_dropped[2]),
        .idle             (capture_idle[2])
    );

    snap_capture u_capture3 (
        .clk              (clk_core),
        .rst              (core_rst_q2),
        .scan_en          (scan_en),
        .capture_clear    (capture_clear),
        .capture_mode     (capture_mode),
        .tap_data         (slice_cap_data[3]),
        .tap_valid        (slice_cap_valid[3]),
        .write_valid      (capture_write[3]),
        .write_index      (capture_index[3]),
        .write_payload    (capture_payload[3]),
        .write_stamp_word (capture_stamp_word[3]),
        .capture_count    (capture_count[3]),
        .overflow         (capture_overflow[3]),
        .dropped          (capture_dropped[3]),
        .idle             (capture_idle[3])
    );

    // ------------------------------------------------------------------------
    // Replay
    // ------------------------------------------------------------------------

    snap_replay u_replay (
        .clk               (clk_core),
        .rst               (core_rst_q2),
        .scan_en           (scan_en),
        .replay_start      (replay_start),
        .replay_mode       (replay_mode),
        .halt_stamp        (halt_stamp),
        .capture_count     (capture_count),
        .restore_mask      (restore_mask),
        .read_request      (replay_read),
        .read_index        (replay_index),
        .payload_read_data (payload_read_data),
        .stamp_read_data   (stamp_read_data),
        .reinject_data     (replay_data),
        .reinject_valid    (replay_valid),
        .credit_return     (slice_rei_credit),
        .parity_error      (replay_parity_error),
        .restore_time      (restore_time),
        .done              (replay_done)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    assign ring_bank_request[0] = bank_request && (bank_lane == 2'd0);

    snap_bank u_bank0 (
        .clk                (clk_core),
        .rst                (core_rst_q2),
        .scan_en            (scan_en),
        .capture_mode       (capture_mode),
        .replay_mode        (replay_mode),
        .ring_mode          (ring_mode),
        .capture_write      (capture_write[0]),
        .capture_index      (capture_index[0]),
        .capture_payload    (capture_payload[0]),
        .capture_stamp_word (capture_stamp_word[0]),
        .replay_read        (replay_read[0]),
        .replay_index       (replay_index[0]),
        .ring_request       (ring_bank_request[0]),
        .ring_write         (bank_write),
        .ring_stamp_select  (bank_stamp_select),
        .ring_index         (bank_index),
        .ring_write_data    (bank_write_data),
        .ring_done          (ring_bank_done[0]),
        .chain_done_in      (1'b0),
        .chain_data_in      (64'd0),
        .chain_done_out     (chain_done[0]),
        .chain_data_out     (chain_data[0]),
        .payload_enable     (payload_enable[0]),
        .payload_write      (payload_write[0]),
        .payload_address    (payload_address[0]),
        .payload_write_data (payload_write_data[0]),
        .payload_read_data  (payload_read_data[0]),
        .stamp_enable       (stamp_enable[0]),
        .stamp_write        (stamp_write[0]),
        .stamp_address      (stamp_address[0]),
        .stamp_write_data   (stamp_write_data[0]),
        .stamp_read_data    (stamp_read_data[0])
    );

    snap_sram_256x64 u_bank0_payload (
        .clk        (clk_core),
        .enable     (payload_enable[0]),
        .write      (payload_write[0]),
        .address    (payload_address[0]),
        .write_data (payload_write_data[0]),
        .read_data  (payload_read_data[0])
    );

    snap_sram_256x32 u_bank0_stamp (
        .clk        (clk_core),
        .enable     (stamp_enable[0]),
        .write      (stamp_write[0]),
        .address    (stamp_address[0]),
        .write_data (stamp_write_data[0]),
        .read_data  (stamp_read_data[0])
    );

    assign ring_bank_request[1] = bank_request && (bank_lane == 2'd1);

    snap_bank u_bank1 (
        .clk                (clk_core),
        .rst                (core_rst_q2),
        .scan_en            (scan_en),
        .capture_mode       (capture_mode),
        .replay_mode        (replay_mode),
        .ring_mode          (ring_mode),
        .capture_write      (capture_write[1]),
        .capture_index      (capture_index[1]),
        .capture_payload    (capture_payload[1]),
        .capture_stamp_word (capture_stamp_word[1]),
        .replay_read        (replay_read[1]),
        .replay_index       (replay_index[1]),
        .ring_request       (ring_bank_request[1]),
        .ring_write         (bank_write),
        .ring_stamp_select  (bank_stamp_select),
        .ring_index         (bank_index),
        .ring_write_data    (bank_write_data),
        .ring_done          (ring_bank_done[1]),
        .chain_done_in      (chain_done[0]),
        .chain_data_in      (chain_data[0]),
        .chain_done_out     (chain_done[1]),
        .chain_data_out     (chain_data[1]),
        .payload_enable     (payload_enable[1]),
        .payload_write      (payload_write[1]),
        .payload_address    (payload_address[1]),
        .payload_write_data (payload_write_data[1]),
        .payload_read_data  (payload_read_data[1]),
        .stamp_enable       (stamp_enable[1]),
        .stamp_write        (stamp_write[1]),
        .stamp_address      (stamp_address[1]),
        .stamp_write_data   (stamp_write_data[1]),
        .stamp_read_data    (stamp_read_data[1])
    );

    snap_sram_256x64 u_bank1_payload (
        .clk        (clk_core),
        .enable     (payload_enable[1]),
        .write      (payload_write[1]),
        .address    (payload_address[1]),
        .write_data (payload_write_data[1]),
        .read_data  (payload_read_data[1])
    );

    snap_sram_256x32 u_bank1_stamp (
        .clk        (clk_core),
        .enable     (stamp_enable[1]),
        .write      (stamp_write[1]),
        .address    (stamp_address[1]),
        .write_data (stamp_write_data[1]),
        .read_data  (stamp_read_data[1])
    );

    assign ring_bank_request[2] = bank_request && (bank_lane == 2'd2);

    snap_bank u_bank2 (
        .clk                (clk_core),
        .rst                (core_rst_q2),
        .scan_en            (scan_en),
        .capture_mode       (capture_mode),
        .replay_mode        (replay_mode),
        .ring_mode          (ring_mode),
        .capture_write      (capture_write[2]),
        .capture_index      (capture_index[2]),
        .capture_payload    (capture_payload[2]),
        .capture_stamp_word (capture_stamp_word[2]),
        .replay_read        (replay_read[2]),
        .replay_index       (replay_index[2]),
        .ring_request       (ring_bank_request[2]),
        .ring_write         (bank_write),
        .ring_stamp_select  (bank_stamp_select),
        .ring_index         (bank_index),
        .ring_write_data    (bank_write_data),
        .ring_done          (ring_bank_done[2]),
        .chain_done_in      (chain_done[3]),
        .chain_data_in      (chain_data[3]),
        .chain_done_out     (chain_done[2]),
        .chain_data_out     (chain_data[2]),
        .payload_enable     (payload_enable[2]),
        .payload_write      (payload_write[2]),
        .payload_address    (payload_address[2]),
        .payload_write_data (payload_write_data[2]),
        .payload_read_data  (payload_read_data[2]),
        .stamp_enable       (stamp_enable[2]),
        .stamp_write        (stamp_write[2]),
        .stamp_address      (stamp_address[2]),
        .stamp_write_data   (stamp_write_data[2]),
        .stamp_read_data    (stamp_read_data[2])
    );

    snap_sram_256x64 u_bank2_payload (
        .clk        (clk_core),
        .enable     (payload_enable[2]),
        .write      (payload_write[2]),
        .address    (payload_address[2]),
        .write_data (payload_write_data[2]),
        .read_data  (payload_read_data[2])
    );

    snap_sram_256x32 u_bank2_stamp (
        .clk        (clk_core),
        .enable     (stamp_enable[2]),
        .write      (stamp_write[2]),
        .address    (stamp_address[2]),
        .write_data (stamp_write_data[2]),
        .read_data  (stamp_read_data[2])
    );

    assign ring_bank_request[3] = bank_request && (bank_lane == 2'd3);

    snap_bank u_bank3 (
        .clk                (clk_core),
        .rst                (core_rst_q2),
        .scan_en            (scan_en),
        .capture_mode       (capture_mode),
        .replay_mode        (replay_mode),
        .ring_mode          (ring_mode),
        .capture_write      (capture_write[3]),
        .capture_index      (capture_index[3]),
        .capture_payload    (capture_payload[3]),
        .capture_stamp_word (capture_stamp_word[3]),
        .replay_read        (replay_read[3]),
        .replay_index       (replay_index[3]),
        .ring_request       (ring_bank_request[3]),
        .ring_write         (bank_write),
        .ring_stamp_select  (bank_stamp_select),
        .ring_index         (bank_index),
        .ring_write_data    (bank_write_data),
        .ring_done          (ring_bank_done[3]),
        .chain_done_in      (1'b0),
        .chain_data_in      (64'd0),
        .chain_done_out     (chain_done[3]),
        .chain_data_out     (chain_data[3]),
        .payload_enable     (payload_enable[3]),
        .payload_write      (payload_write[3]),
        .payload_address    (payload_address[3]),
        .payload_write_data (payload_write_data[3]),
        .payload_read_data  (payload_read_data[3]),
        .stamp_enable       (stamp_enable[3]),
        .stamp_write        (stamp_write[3]),
        .stamp_address      (stamp_address[3]),
        .stamp_write_data   (stamp_write_data[3]),
        .stamp_read_data    (stamp_read_data[3])
    );

    snap_sram_256x64 u_bank3_payload (
        .clk        (clk_core),
        .enable     (payload_enable[3]),
        .write      (payload_write[3]),
        .address    (payload_address[3]),
        .write_data (payload_write_data[3]),
        .read_data  (payload_read_data[3])
    );

    snap_sram_256x32 u_bank3_stamp (
        .clk        (clk_core),
        .enable     (stamp_enable[3]),
        .write      (stamp_write[3]),
        .address    (stamp_address[3]),
        .write_data (stamp_write_data[3]),
        .read_data  (stamp_read_data[3])
    );

    // Read data reaches the registers through lanes 1 and 2 from both ends
    // of the band.
    assign bank_done      = chain_done[1] || chain_done[2];
    assign bank_read_data = chain_done[1] ? chain_data[1] : chain_data[2];

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    snap_ring_node u_ring (
        .clk            (ring_clk),
        .rst            (ring_rst_q2),
        .in_data        (ring_in_data),
        .in_frame       (ring_in_frame),
        .out_data       (ring_out_data),
        .out_frame      (ring_out_frame),
        .req_toggle     (req_toggle),
        .req_write      (req_write),
        .req_space      (req_space),
        .req_address    (req_address),
        .req_write_data (req_write_data),
        .ring_in_reset  (ring_in_reset),
        .ack_toggle     (ack_toggle),
        .ack_status     (ack_status),
        .ack_read_data  (ack_read_data),
        .core_in_reset  (core_in_reset)
    );

    snap_regs u_regs (
        .clk               (clk_core),
        .rst               (core_rst_q2),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_space         (req_space),
        .req_address       (req_address),
        .req_write_data    (req_write_data),
        .ring_in_reset     (ring_in_reset),
        .ack_toggle        (ack_toggle),
        .ack_status        (ack_status),
        .ack_read_data     (ack_read_data),
        .core_in_reset     (core_in_reset),
        .halt_cycle        (cfg_halt_cycle),
        .halt_repeat       (cfg_halt_repeat),
        .preload           (cfg_preload),
        .latency           (cfg_latency),
        .drain_time        (cfg_drain_time),
        .cmd_arm           (cmd_arm),
        .cmd_disarm        (cmd_disarm),
        .cmd_restore       (cmd_restore),
        .cmd_release       (cmd_release),
        .cmd_clear         (),
        .restore_mask      (restore_mask),
        .bank_allowed      (ring_mode),
        .bank_request      (bank_request),
        .bank_write        (bank_write),
        .bank_lane         (bank_lane),
        .bank_stamp_select (bank_stamp_select),
        .bank_index        (bank_index),
        .bank_write_data   (bank_write_data),
        .bank_done         (bank_done),
        .bank_read_data    (bank_read_data),
        .state             (state),
        .armed             (armed),
        .halt_missed_pulse (halt_missed),
        .overflow_pulse    (capture_overflow),
        .parity_pulse      (replay_parity_error),
        .lost_pulse        ({slice_status[3][0], slice_status[2][0], slice_status[1][0], slice_status[0][0]}),
        .dropped_pulse     ({slice_status[3][1], slice_status[2][1], slice_status[1][1], slice_status[0][1]} | capture_dropped),
        .late_pulse        ({slice_status[3][2], slice_status[2][2], slice_status[1][2], slice_status[0][2]}),
        .rx_reset          ({slice_status[3][3], slice_status[2][3], slice_status[1][3], slice_status[0][3]}),
        .cycle             (cycle_count),
        .halt_stamp        (halt_stamp),
        .capture_count     (capture_count),
        .restore_time      (restore_time)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement.
    assign scan_out[19:16] = '0;

endmodule
