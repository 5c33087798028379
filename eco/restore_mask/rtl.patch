--- a/rtl/snap_regs.sv
+++ b/rtl/snap_regs.sv
@@ -28,6 +28,7 @@
     output logic        cmd_restore,
     output logic        cmd_release,
     output logic        cmd_clear,
+    output logic [3:0]  restore_mask,
 
     // bank access
     input  logic        bank_allowed,
@@ -74,10 +75,11 @@
     localparam int ADDRESS_HALT_STAMP    = 'h08;
     localparam int ADDRESS_CAPTURE_COUNT = 'h09;
     localparam int ADDRESS_RESTORE_TIME  = 'h0A;
+    localparam int ADDRESS_RESTORE_MASK  = 'h0B;
     localparam int ADDRESS_LANE_COUNTS   = 'h10;
 
-    // addresses 0x00 to 0x0A and 0x10 to 0x13
-    localparam logic [19:0] IMPLEMENTED = 20'hF07FF;
+    // addresses 0x00 to 0x0B and 0x10 to 0x13
+    localparam logic [19:0] IMPLEMENTED = 20'hF0FFF;
 
     localparam logic [31:0] ID_VALUE = 32'h534E4150;
 
@@ -273,8 +275,9 @@
         if (rst) begin
             halt_cycle <= 48'd0;
             preload    <= 48'd0;
-            latency    <= 16'd0;
-            drain_time <= 16'd0;
+            latency      <= 16'd0;
+            drain_time   <= 16'd0;
+            restore_mask <= 4'd0;
         end else begin
             if (write_strobe[ADDRESS_HALT_CYCLE]) begin
                 halt_cycle <= held_data[47:0];
@@ -288,6 +291,9 @@
             if (write_strobe[ADDRESS_DRAIN_TIME]) begin
                 drain_time <= held_data[15:0];
             end
+            if (write_strobe[ADDRESS_RESTORE_MASK]) begin
+                restore_mask <= held_data[3:0];
+            end
         end
     end
 
@@ -378,6 +384,7 @@
         read_source[ADDRESS_DRAIN_TIME][15:0]    = drain_time;
         read_source[ADDRESS_HALT_STAMP][15:0]    = halt_stamp;
         read_source[ADDRESS_RESTORE_TIME][15:0]  = restore_time;
+        read_source[ADDRESS_RESTORE_MASK][3:0]   = restore_mask;
         for (int lane = 0; lane < 4; lane++) begin
             read_source[ADDRESS_CAPTURE_COUNT][16*lane +: 9] = capture_count[9*lane +: 9];
             read_source[ADDRESS_LANE_COUNTS + lane]          = {lane_count[4*lane + 3], lane_count[4*lane + 2], lane_count[4*lane + 1], lane_count[4*lane]};
--- a/rtl/snap_replay.sv
+++ b/rtl/snap_replay.sv
@@ -12,6 +12,7 @@
     input  logic             replay_mode,
     input  logic [15:0]      halt_stamp,
     input  logic [3:0][8:0]  capture_count,
+    input  logic [3:0]       restore_mask,
 
     // bank reads
     output logic [3:0]       read_request,
@@ -120,7 +121,7 @@
                 in_flight    <= 1'b0;
             end else if (replay_start) begin
                 read_address <= '0;
-                read_more    <= capture_count[i] != 9'd0;
+                read_more    <= capture_count[i] != 9'd0 && !restore_mask[i];
                 in_flight    <= 1'b0;
             end else begin
                 if (read_request[i]) begin
--- a/rtl/snap_top.sv
+++ b/rtl/snap_top.sv
@@ -186,6 +186,7 @@
     logic [LANES-1:0]       replay_valid;
     logic [LANES-1:0]       replay_parity_error;
     logic [15:0]            restore_time;
+    logic [3:0]             restore_mask;
     logic                   replay_done;
 
     // banks
@@ -599,6 +600,7 @@
         .replay_mode       (replay_mode),
         .halt_stamp        (halt_stamp),
         .capture_count     (capture_count),
+        .restore_mask      (restore_mask),
         .read_request      (replay_read),
         .read_index        (replay_index),
         .payload_read_data (payload_read_data),
@@ -885,6 +887,7 @@
         .cmd_restore       (cmd_restore),
         .cmd_release       (cmd_release),
         .cmd_clear         (),
+        .restore_mask      (restore_mask),
         .bank_allowed      (ring_mode),
         .bank_request      (bank_request),
         .bank_write        (bank_write),
