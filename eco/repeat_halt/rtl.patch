--- a/rtl/snap_regs.sv
+++ b/rtl/snap_regs.sv
@@ -20,6 +20,7 @@
 
     // configuration
     output logic [47:0] halt_cycle,
+    output logic        halt_repeat,
     output logic [47:0] preload,
     output logic [15:0] latency,
     output logic [15:0] drain_time,
@@ -274,6 +275,7 @@
     always_ff @(posedge clk) begin
         if (rst) begin
             halt_cycle <= 48'd0;
+            halt_repeat <= 1'b0;
             preload    <= 48'd0;
             latency      <= 16'd0;
             drain_time   <= 16'd0;
@@ -281,6 +283,7 @@
         end else begin
             if (write_strobe[ADDRESS_HALT_CYCLE]) begin
                 halt_cycle <= held_data[47:0];
+                halt_repeat <= held_data[48];
             end
             if (write_strobe[ADDRESS_PRELOAD]) begin
                 preload <= held_data[47:0];
@@ -378,6 +381,7 @@
         read_source[ADDRESS_STATUS][15:12]       = rx_reset;
         read_source[ADDRESS_STATUS][16]          = halt_missed;
         read_source[ADDRESS_HALT_CYCLE][47:0]    = halt_cycle;
+        read_source[ADDRESS_HALT_CYCLE][48]      = halt_repeat;
         read_source[ADDRESS_PRELOAD][47:0]       = preload;
         read_source[ADDRESS_CYCLE][47:0]         = cycle;
         read_source[ADDRESS_LATENCY][15:0]       = latency;
--- a/rtl/snap_seq.sv
+++ b/rtl/snap_seq.sv
@@ -9,6 +9,7 @@
     // halt compare
     input  logic        halt_match,
     input  logic [15:0] halt_cycle_low,
+    input  logic        halt_repeat,
 
     // commands
     input  logic        cmd_arm,
@@ -73,7 +74,7 @@
                 armed <= 1'b0;
             end else if (cmd_arm) begin
                 armed <= 1'b1;
-            end else if (halt_take) begin
+            end else if (halt_take && !halt_repeat) begin
                 armed <= 1'b0;
             end
 
--- a/rtl/snap_top.sv
+++ b/rtl/snap_top.sv
@@ -161,6 +161,7 @@
 
     // configuration
     logic [47:0]            cfg_halt_cycle;
+    logic                   cfg_halt_repeat;
     logic [47:0]            cfg_preload;
     logic [15:0]            cfg_latency;
     logic [15:0]            cfg_drain_time;
@@ -490,6 +491,7 @@
         .rst                 (core_rst_q2),
         .halt_match          (halt_match),
         .halt_cycle_low      (cfg_halt_cycle[15:0]),
+        .halt_repeat         (cfg_halt_repeat),
         .cmd_arm             (cmd_arm),
         .cmd_disarm          (cmd_disarm),
         .cmd_restore         (cmd_restore),
@@ -879,6 +881,7 @@
         .ack_read_data     (ack_read_data),
         .core_in_reset     (core_in_reset),
         .halt_cycle        (cfg_halt_cycle),
+        .halt_repeat       (cfg_halt_repeat),
         .preload           (cfg_preload),
         .latency           (cfg_latency),
         .drain_time        (cfg_drain_time),
