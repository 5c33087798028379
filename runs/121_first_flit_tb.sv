// ============================================================================
// 121_first_flit_tb.sv  first PHY flit taken after a core reset, run 121
// ============================================================================
//
// Analysis bench of run 121, run by runs/121_first_flit.mk; it is not part
// of the project's testbench. It drives snap_top's ports with clk_core and
// every rx_clkN at 1.0 GHz, rx_clkN a fixed phase after clk_core, sync_run
// high and fab_rxN_ready high, and repeats one trial for each PHY edge k:
//
//   mode 0  rx_rst0_n low; `gap` cycles later rst_core_n low for `width`
//           cycles; `after` cycles after rst_core_n rises, rx_rst0_n rises
//           0.4 ns after an rx_clk0 edge. One flit is sampled at rx_clk0
//           edge k after that rise.
//   mode 1  as mode 0 without the receive reset; edge k counts from the
//           rise of rst_core_n.
//   mode 2  as mode 1; edge k counts from the fall of rst_core_n.
//
// Edge 1 is the first rx_clk0 edge after the reset input changes. Before
// each trial, flits are sent until the FIFO's write pointer holds `fill`
// (binary), so that the core reset walks it back from there; 10 is Gray
// 1111, four steps from zero. A trial prints whether its flit was written
// into lane 0's receive FIFO, read from the FIFO's write strobe, and for how
// many clk_core cycles fab_rx0_valid was high in the 100 cycles after it.
// Lanes 1 to 3 share lane 0's clock and reset and carry no flits.

`timescale 1ns/1ps

module first_flit_tb;

    real phase;    // rx_clk0 rising edge after clk_core's, ns
    real offset;   // rst_core_n changes this long after a clk_core edge, ns
    real width;    // clk_core cycles with rst_core_n low
    int  mode;
    int  gap;      // mode 0: cycles from rx_rst0_n low to rst_core_n low
    int  after;    // mode 0: cycles from rst_core_n high to rx_rst0_n high
    int  fill;     // write pointer before the trial, or -1 to leave it
    int  kmin;
    int  kmax;

    logic        clk_core   = 1'b0;
    logic        rx_clk     = 1'b0;
    logic        ring_clk   = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rx_rst_n   = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic [79:0] phy_data   = '0;
    logic        phy_valid  = 1'b0;
    logic        fab_valid;
    logic [19:0] scan_out;

    int      rx_edge;     // rx_clk0 edges since the reference event
    int      written_at;  // value of rx_edge at the edge that wrote a flit
    int      delivered;
    realtime fell_at;
    realtime rose_at;

    snap_top dut (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .rx_clk0(rx_clk), .rx_rst0_n(rx_rst_n), .phy_rx0_data(phy_data), .phy_rx0_valid(phy_valid),
        .phy_tx0_data(), .phy_tx0_valid(), .fab_rx0_data(), .fab_rx0_valid(fab_valid),
        .fab_rx0_ready(1'b1), .fab_tx0_data('0), .fab_tx0_valid(1'b0), .fab_tx0_ready(),
        .rx_clk1(rx_clk), .rx_rst1_n(rx_rst_n), .phy_rx1_data('0), .phy_rx1_valid(1'b0),
        .phy_tx1_data(), .phy_tx1_valid(), .fab_rx1_data(), .fab_rx1_valid(),
        .fab_rx1_ready(1'b1), .fab_tx1_data('0), .fab_tx1_valid(1'b0), .fab_tx1_ready(),
        .rx_clk2(rx_clk), .rx_rst2_n(rx_rst_n), .phy_rx2_data('0), .phy_rx2_valid(1'b0),
        .phy_tx2_data(), .phy_tx2_valid(), .fab_rx2_data(), .fab_rx2_valid(),
        .fab_rx2_ready(1'b1), .fab_tx2_data('0), .fab_tx2_valid(1'b0), .fab_tx2_ready(),
        .rx_clk3(rx_clk), .rx_rst3_n(rx_rst_n), .phy_rx3_data('0), .phy_rx3_valid(1'b0),
        .phy_tx3_data(), .phy_tx3_valid(), .fab_rx3_data(), .fab_rx3_valid(),
        .fab_rx3_ready(1'b1), .fab_tx3_data('0), .fab_tx3_valid(1'b0), .fab_tx3_ready(),
        .sync_run(1'b1), .sync_load(1'b0),
        .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_data(8'h00), .ring_in_frame(1'b0),
        .ring_out_data(), .ring_out_frame(),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out));

    // clk_core rises at 0.5, 1.5, ... ns; rx_clk0 `phase` later
    always #0.5 clk_core = ~clk_core;
    always #5.0 ring_clk = ~ring_clk;
    initial begin
        if (!$value$plusargs("phase=%f", phase))   phase  = 0.25;
        if (!$value$plusargs("offset=%f", offset)) offset = 0.25;
        if (!$value$plusargs("width=%f", width))   width  = 30.0;
        if (!$value$plusargs("mode=%d", mode))     mode   = 0;
        if (!$value$plusargs("gap=%d", gap))       gap    = 8;
        if (!$value$plusargs("after=%d", after))   after  = 20;
        if (!$value$plusargs("fill=%d", fill))     fill   = -1;
        if (!$value$plusargs("kmin=%d", kmin))     kmin   = 1;
        if (!$value$plusargs("kmax=%d", kmax))     kmax   = 16;
        #(phase);
        forever #0.5 rx_clk = ~rx_clk;
    end

    // A flit sampled at edge k is written at edge k+1, where rx_edge still
    // reads k.
    always @(posedge rx_clk) begin
        rx_edge <= rx_edge + 1;
        if (dut.u_lane0.u_rx_fifo.write)
            written_at = rx_edge;
    end

    always @(posedge clk_core)
        if (fab_valid === 1'b1)
            delivered++;

    // One flit, sampled at edge k after rx_edge was set to zero. For edge 1
    // it is presented at once, since an rx_clk0 edge may follow closely.
    task automatic send_at(input int k);
        if (k > 1) begin
            wait (rx_edge == k - 1);
            #0.1;
        end
        phy_valid = 1'b1;
        phy_data  = {16'h0000, 64'h0000_0000_ABCD_0000 + 64'(k)};
        wait (rx_edge == k);
        #0.1;
        phy_valid = 1'b0;
    endtask

    task automatic trial(input int k);
        realtime core_low;
        realtime core_high;
        realtime rx_high;

        if (fill >= 0)
            while (dut.u_lane0.u_rx_fifo.write_binary != 4'(fill)) begin
                @(posedge rx_clk);
                #0.1;
                phy_valid = 1'b1;
                @(posedge rx_clk);
                #0.1;
                phy_valid = 1'b0;
                repeat (2) @(posedge rx_clk);
            end
        repeat (40) @(posedge clk_core);
        written_at = -1;
        delivered  = 0;

        @(posedge clk_core);
        #(offset);
        core_low  = $realtime + gap;
        core_high = core_low + width;
        rx_high   = core_high + after;
        if (mode == 0)
            rx_rst_n = 1'b0;
        fork
            begin
                #(core_low - $realtime);
                rst_core_n = 1'b0;
                fell_at    = $realtime;
                if (mode == 2) begin
                    rx_edge = 0;
                    send_at(k);
                end
            end
            begin
                #(core_high - $realtime);
                rst_core_n = 1'b1;
                if (mode == 1) begin
                    rx_edge = 0;
                    send_at(k);
                end
            end
            if (mode == 0) begin
                #(rx_high - $realtime);
                @(posedge rx_clk);
                #0.4;
                rx_rst_n = 1'b1;
                rose_at  = $realtime;
                rx_edge  = 0;
                send_at(k);
            end
        join
        repeat (100) @(posedge clk_core);
        $display("TRIAL mode=%0d phase=%0.3f offset=%0.2f gap=%0d width=%0.2f after=%0d fill=%0d span=%0.2f k=%0d written=%0d delivered=%0d",
                 mode, phase, offset, gap, width, after, fill, (mode == 0) ? rose_at - fell_at : 0.0, k,
                 written_at == k, delivered);
    endtask

    initial begin
        rx_edge = 0;
        // every reset low together for 100 ns with every clock running
        #100;
        ring_rst_n = 1'b1;
        rst_core_n = 1'b1;
        rx_rst_n   = 1'b1;
        #200;
        for (int k = kmin; k <= kmax; k++)
            trial(k);
        $finish;
    end

endmodule
