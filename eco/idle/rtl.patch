diff -ru a/rtl/rdoq.sv b/rtl/rdoq.sv
--- a/rtl/rdoq.sv
+++ b/rtl/rdoq.sv
@@ -109,6 +109,11 @@
   logic [LANES-1:0]       result_last;
   logic [LANES-1:0]       result_ready;
 
+  // idle status
+  logic                   distributor_idle;
+  logic                   merger_idle;
+  logic                   block_idle;
+
   assign scan_out = 8'd0;
 
   // Synchronize each reset into each clock
@@ -175,6 +180,7 @@
     .window_open(window_open),
     .window_pending(window_pending),
     .lane_busy(busy),
+    .block_idle(block_idle),
     .position(position),
     .frame_error(frame_error),
     .code_error(code_error),
@@ -223,7 +229,8 @@
     .window_start(window_start),
     .close(close),
     .frame_error(frame_error),
-    .code_error(code_error)
+    .code_error(code_error),
+    .idle(distributor_idle)
   );
 
   // Lanes, each behind its own clock gate
@@ -314,7 +321,16 @@
     .result_ready(result_ready),
     .res_valid(res_valid),
     .res_ready(res_ready),
-    .res_data(res_data)
+    .res_data(res_data),
+    .idle(merger_idle)
   );
 
+  // The lanes' busy bits cover a block from its first beat in the lane to its last result beat
+  // taken by the merger, and the merger's buffer the beats after that.
+  assign block_idle = distributor_idle && merger_idle && !(|busy);
+
+  // A beat on its way to a lane belongs to a block, so the block is not idle
+  idle_covers_beats : assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    block_idle |-> !(|beat_valid));
+
 endmodule
diff -ru a/rtl/rdoq_apb_slave.sv b/rtl/rdoq_apb_slave.sv
--- a/rtl/rdoq_apb_slave.sv
+++ b/rtl/rdoq_apb_slave.sv
@@ -26,7 +26,7 @@
   input  logic        response_error
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5244_0001;
+  localparam logic [31:0] IDENTIFIER = 32'h5244_0002;
 
   logic access_open;
   logic response_ready;
diff -ru a/rtl/rdoq_core_registers.sv b/rtl/rdoq_core_registers.sv
--- a/rtl/rdoq_core_registers.sv
+++ b/rtl/rdoq_core_registers.sv
@@ -21,6 +21,7 @@
   input  logic             window_open,
   input  logic             window_pending,
   input  logic [LANES-1:0] lane_busy,
+  input  logic             block_idle,
   input  logic [10:0]      position,
 
   // error events
@@ -80,6 +81,7 @@
         read_value[0] = window_open;
         read_value[1] = window_pending;
         read_value[2] = complete;
+        read_value[3] = block_idle;
         read_value[4 +: LANES] = lane_busy;
         access_error = request_write;
       end
diff -ru a/rtl/rdoq_distributor.sv b/rtl/rdoq_distributor.sv
--- a/rtl/rdoq_distributor.sv
+++ b/rtl/rdoq_distributor.sv
@@ -38,7 +38,10 @@
 
   // error events
   output logic                       frame_error,
-  output logic                       code_error
+  output logic                       code_error,
+
+  // no beat held and no block being sent
+  output logic                       idle
 );
 
   // descriptor bits within a beat
@@ -320,6 +323,13 @@
     end
   end
 
+  // A block is held from its first beat until its last beat, or pad, has gone to a lane
+  assign idle = !head_valid && !spare_valid && expect_first;
+
+  // The spare entry fills only behind a full head
+  spare_behind_head : assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    spare_valid |-> head_valid);
+
   assign window_pending = frame_state == FRAME_PENDING;
   assign window_open = frame_state == FRAME_WINDOW;
 
diff -ru a/rtl/rdoq_merger.sv b/rtl/rdoq_merger.sv
--- a/rtl/rdoq_merger.sv
+++ b/rtl/rdoq_merger.sv
@@ -21,7 +21,10 @@
   // result bus
   output logic                  res_valid,
   input  logic                  res_ready,
-  output logic [95:0]           res_data
+  output logic [95:0]           res_data,
+
+  // no result beat in the output buffer
+  output logic                  idle
 );
 
   logic                 next_valid;
@@ -110,4 +113,6 @@
   // Drop valid in the first cycle of reset
   assign res_valid = buffer_valid && !rst;
 
+  assign idle = !buffer_valid;
+
 endmodule
