// ============================================================================
// snap_lane.sv  lane partition
// ============================================================================

module snap_lane #(
    parameter int DESKEW_DEPTH = 24
) (
    // clocks and resets
    input  logic        clk_core,
    input  logic        rx_clk,
    input  logic        rx_rst_n,
    input  logic        core_rst,

    // PHY receive
    input  logic [79:0] phy_rx_data,
    input  logic        phy_rx_valid,

    // PHY transmit
    output logic [79:0] phy_tx_data,
    output logic        phy_tx_valid,

    // fabric receive
    output logic [79:0] fab_rx_data,
    output logic        fab_rx_valid,
    input  logic        fab_rx_ready,

    // fabric transmit
    input  logic [79:0] fab_tx_data,
    input  logic        fab_tx_valid,
    output logic        fab_tx_ready,

    // control from the top
    input  logic        halt,
    input  logic        restore,
    input  logic [15:0] cycle,
    input  logic        cycle_run,
    input  logic        cycle_load,
    input  logic [15:0] cfg_latency,

    // capture tap
    output logic [79:0] cap_data,
    output logic        cap_valid,

    // re-inject port
    input  logic [79:0] rei_data,
    input  logic        rei_valid,
    output logic        rei_credit,

    // status
    output logic [7:0]  status,
    output logic        drained,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic        rst;
    logic        halt_hold;
    logic        restore_hold;
    logic        halt_mode;
    logic [15:0] view;
    logic        advance;
    logic        advance_ahead;
    logic [15:0] latency_less;
    logic        latency_zero;

    logic        rx_rst;
    logic [79:0] port_data;
    logic        port_valid;

    logic [79:0] fifo_data;
    logic        fifo_valid;
    logic        fifo_pending;
    logic        lost;
    logic        rx_in_reset;

    logic [79:0] release_data;
    logic        release_valid;
    logic        release_due;
    logic        release_late;
    logic        release_take;
    logic        dropped;
    logic        deskew_idle;

    logic        late;
    logic        out_idle;
    logic        reinject_idle;
    logic        transmit_idle;

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------
    lane_ctrl u_ctrl (
        .clk                 (clk_core),
        .core_rst            (core_rst),
        .halt                (halt),
        .restore             (restore),
        .cycle               (cycle),
        .cycle_run           (cycle_run),
        .cycle_load          (cycle_load),
        .cfg_latency         (cfg_latency),
        .rst                 (rst),
        .halt_hold           (halt_hold),
        .restore_hold        (restore_hold),
        .halt_mode           (halt_mode),
        .view                (view),
        .advance             (advance),
        .advance_ahead       (advance_ahead),
        .latency_less        (latency_less),
        .latency_zero        (latency_zero),
        .lost                (lost),
        .dropped             (dropped),
        .late                (late),
        .rx_in_reset         (rx_in_reset),
        .receive_idle        (!fifo_pending && deskew_idle && out_idle),
        .transmit_idle       (transmit_idle),
        .reinject_idle       (reinject_idle),
        .status              (status),
        .drained             (drained)
    );

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------
    lane_rx_port u_rx_port (
        .rx_clk       (rx_clk),
        .rx_rst_n     (rx_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .phy_rx_data  (phy_rx_data),
        .phy_rx_valid (phy_rx_valid),
        .rx_rst       (rx_rst),
        .port_data    (port_data),
        .port_valid   (port_valid)
    );

    lane_rx_fifo u_rx_fifo (
        .rx_clk      (rx_clk),
        .rx_rst      (rx_rst),
        .port_data   (port_data),
        .port_valid  (port_valid),
        .clk         (clk_core),
        .rst         (rst),
        .scan_en     (scan_en),
        .read_data   (fifo_data),
        .read_valid  (fifo_valid),
        .lost        (lost),
        .pending     (fifo_pending),
        .rx_in_reset (rx_in_reset)
    );

    lane_deskew #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_deskew (
        .clk           (clk_core),
        .rst           (rst),
        .scan_en       (scan_en),
        .in_data       (fifo_data),
        .in_valid      (fifo_valid),
        .view          (view),
        .advance       (advance),
        .latency_less  (latency_less),
        .latency_zero  (latency_zero),
        .halt_mode     (halt_mode),
        .release_data  (release_data),
        .release_valid (release_valid),
        .release_due   (release_due),
        .release_late  (release_late),
        .release_take  (release_take),
        .dropped       (dropped),
        .idle          (deskew_idle)
    );

    lane_rx_out u_rx_out (
        .clk                 (clk_core),
        .rst                 (rst),
        .scan_en             (scan_en),
        .halt_hold           (halt_hold),
        .restore_hold        (restore_hold),
        .halt_mode           (halt_mode),
        .release_data        (release_data),
        .release_valid       (release_valid),
        .release_due         (release_due),
        .release_late        (release_late),
        .release_take        (release_take),
        .fab_rx_data         (fab_rx_data),
        .fab_rx_valid        (fab_rx_valid),
        .fab_rx_ready        (fab_rx_ready),
        .cap_data            (cap_data),
        .cap_valid           (cap_valid),
        .rei_data            (rei_data),
        .rei_valid           (rei_valid),
        .rei_credit          (rei_credit),
        .late                (late),
        .receive_idle        (out_idle),
        .reinject_idle       (reinject_idle)
    );

    // ------------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------------
    lane_tx_pipe u_tx_pipe (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .view           (view),
        .advance        (advance),
        .advance_ahead  (advance_ahead),
        .halt_hold      (halt_hold),
        .restore_hold   (restore_hold),
        .fab_tx_payload (fab_tx_data[63:0]),
        .fab_tx_valid   (fab_tx_valid),
        .fab_tx_ready   (fab_tx_ready),
        .phy_tx_data    (phy_tx_data),
        .phy_tx_valid   (phy_tx_valid),
        .idle           (transmit_idle)
    );

    // Chains are stitched after placement.
    assign scan_out = 4'd0;

endmodule
