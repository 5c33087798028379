// ============================================================================
// snap_scan_tb.sv  scan shift through every chain of snap_top
// ============================================================================

`timescale 1ns/1ps

module snap_scan_tb;

    localparam int  CHAINS = 20;
    localparam real PERIOD = 10.0;

    // ========================================================================
    // Clocks and test controls
    // ========================================================================

    // Every clock shifts at 100 MHz. The clocks run in phase, because each
    // chain stays in one domain and only its own clock matters.
    logic clk = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // Test mode passes the reset ports straight to their domains, and they
    // are held released so that no flop is forced while it shifts.
    logic              scan_en   = 1'b1;
    logic              test_mode = 1'b1;
    logic              reset_n   = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    logic [CHAINS-1:0] scan_out;

    // ========================================================================
    // Design
    // ========================================================================

    snap_top dut (
        .clk_core       (clk),
        .rst_core_n     (reset_n),

        .rx_clk0        (clk),
        .rx_rst0_n      (reset_n),
        .phy_rx0_data   (80'd0),
        .phy_rx0_valid  (1'b0),
        .phy_tx0_data   (),
        .phy_tx0_valid  (),
        .fab_rx0_data   (),
        .fab_rx0_valid  (),
        .fab_rx0_ready  (1'b0),
        .fab_tx0_data   (80'd0),
        .fab_tx0_valid  (1'b0),
        .fab_tx0_ready  (),

        .rx_clk1        (clk),
        .rx_rst1_n      (reset_n),
        .phy_rx1_data   (80'd0),
        .phy_rx1_valid  (1'b0),
        .phy_tx1_data   (),
        .phy_tx1_valid  (),
        .fab_rx1_data   (),
        .fab_rx1_valid  (),
        .fab_rx1_ready  (1'b0),
        .fab_tx1_data   (80'd0),
        .fab_tx1_valid  (1'b0),
        .fab_tx1_ready  (),

        .rx_clk2        (clk),
        .rx_rst2_n      (reset_n),
        .phy_rx2_data   (80'd0),
        .phy_rx2_valid  (1'b0),
        .phy_tx2_data   (),
        .phy_tx2_valid  (),
        .fab_rx2_data   (),
        .fab_rx2_valid  (),
        .fab_rx2_ready  (1'b0),
        .fab_tx2_data   (80'd0),
        .fab_tx2_valid  (1'b0),
        .fab_tx2_ready  (),

        .rx_clk3        (clk),
        .rx_rst3_n      (reset_n),
        .phy_rx3_data   (80'd0),
        .phy_rx3_valid  (1'b0),
        .phy_tx3_data   (),
        .phy_tx3_valid  (),
        .fab_rx3_data   (),
        .fab_rx3_valid  (),
        .fab_rx3_ready  (1'b0),
        .fab_tx3_data   (80'd0),
        .fab_tx3_valid  (1'b0),
        .fab_tx3_ready  (),

        .sync_run       (1'b0),
        .sync_load      (1'b0),

        .ring_clk       (clk),
        .ring_rst_n     (reset_n),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (),
        .ring_out_frame (),

        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Pattern and trace
    // ========================================================================

    // Each chain gets its own 31-bit PRBS, so no two chains carry the same
    // sequence and a delay can be read off a window of a few hundred bits.
    logic [30:0] prbs [CHAINS];

    int    cycles     = 2000;
    string trace_name = "scan_trace.txt";
    int    trace;

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("trace=%s", trace_name));
        trace = $fopen(trace_name, "w");
        if (trace == 0) begin
            $display("scan trace %s cannot be written", trace_name);
            $fatal(1, "no trace");
        end

        for (int chain = 0; chain < CHAINS; chain++)
            prbs[chain] = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0001_3579);

        // Inputs change on the falling edge and outputs are read just before
        // the next one, half a period after the rising edge that moved them.
        @(negedge clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                prbs[chain]    = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
                scan_in[chain] = prbs[chain][0];
            end
            @(negedge clk);
            $fdisplay(trace, "%b %b", scan_in, scan_out);
        end

        $fclose(trace);
        $display("scan shift of %0d cycles written to %s", cycles, trace_name);
        $finish;
    end

endmodule
