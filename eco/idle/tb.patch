--- a/tb/rdoq_tb.sv
+++ b/tb/rdoq_tb.sv
@@ -15,13 +15,14 @@
   localparam logic [11:0] ADDR_CTRL = 12'h00C;
   localparam logic [11:0] ADDR_PROB = 12'h010;
   localparam logic [11:0] ADDR_POSITION = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h5244_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5244_0002;
 
   localparam logic [31:0] STATUS_WINDOW = 32'h1;
   localparam logic [31:0] STATUS_PENDING = 32'h2;
   localparam logic [31:0] STATUS_COMPLETE = 32'h4;
+  localparam logic [31:0] STATUS_IDLE = 32'h8;
   localparam logic [31:0] STATUS_BUSY = 32'hF0;
-  localparam logic [31:0] STATUS_RESERVED = 32'hFFFF_FF88;
+  localparam logic [31:0] STATUS_RESERVED = 32'hFFFF_FF00;
 
   localparam logic [31:0] ERROR_FRAME = 32'h1;
   localparam logic [31:0] ERROR_CODE = 32'h2;
@@ -48,6 +49,23 @@
   localparam int UPDATE_APB_RESET = 2;
   localparam int UPDATE_CORE_RESET = 3;
 
+  // states in which a run reads IDLE on purpose
+  localparam int IDLE_CORE_RESET = 0;
+  localparam int IDLE_APB_RESET = 1;
+  localparam int IDLE_BOTH_RESETS = 2;
+  localparam int IDLE_PARTIAL = 3;
+  localparam int IDLE_PENDING = 4;
+  localparam int IDLE_WINDOW = 5;
+  localparam int IDLE_LANE0 = 6;
+  localparam int IDLE_LANE1 = 7;
+  localparam int IDLE_PADDED = 8;
+  localparam int IDLE_HELD_RESULT = 9;
+  localparam int IDLE_AFTER_LAST = 10;
+  localparam int IDLE_STRAY = 11;
+  localparam int IDLE_DRAIN = 12;
+  localparam int IDLE_STATES = 13;
+  localparam int IDLE_WALK = IDLE_STATES;
+
   // ports
   logic clk;
   logic rst_n;
@@ -222,9 +240,11 @@
   int error_block;
   bit probe_request;
   bit probe_busy = 1'b0;
+  bit probe_idle = 1'b0;
   int probe_kind;
   int ready_policy;
   bit hold_results;
+  int hold_from_result;
   bit measure;
   bit check_bubbles;
   int bubble_skip;
@@ -254,6 +274,19 @@
   int apb_done_seen;
   logic [11:0] bad_offsets [0:5];
 
+  // IDLE as the bench counts blocks: 1 idle, 0 busy, -1 unknown
+  int idle_expected;
+  longint idle_steady_from;
+  longint coef_taken_count;
+  longint res_offered_count;
+  bit [IDLE_STATES-1:0] idle_states_seen;
+  bit [IDLE_STATES-1:0] idle_states_wanted;
+  bit idle_walk_checks;
+  bit idle_frame_checks;
+  int idle_reset_block;
+  bit idle_stray_done;
+  int idle_judged;
+
   // results and reset rules on the core side
   always @(posedge clk) begin
     int low;
@@ -288,6 +321,7 @@
     if (core_acted && !gated) begin
       // beats taken
       if (coef_valid && coef_ready) begin
+        coef_taken_count <= coef_taken_count + 1;
         if (trace) $display("%0.3f ns: beat %0d of block %0d taken, %h", $realtime, offered_beat, offered_block, coef_data);
         last_progress <= cycle;
         if (measure && first_beat_cycle < 0) first_beat_cycle <= cycle;
@@ -297,6 +331,8 @@
           fail($sformatf("beat %0d of frame-start block %0d taken before CLOSE", offered_beat, offered_block));
       end
 
+      if (res_valid) res_offered_count <= res_offered_count + 1;
+
       // result beats compared in arrival order
       if (res_valid && res_ready) begin
         if (trace) $display("%0.3f ns: result beat %0d (block %0d) %h", $realtime, res_ptr, res_block, res_data);
@@ -370,6 +406,37 @@
     end
   end
 
+  // Count the blocks in flight at each falling edge, when the rising edge's updates have settled. The
+  // count is unknown around a core reset and while a frame-start beat waits, which a design may hold.
+  always @(negedge clk) begin
+    int now;
+    if (!core_acted || !rst_n || core_since_q < 4 || rebase_request) now = -1;
+    else if (coef_valid && offered_beat == 0 && offered_block < block_count && flag(offered_block, F_FRAME)
+             && !flag(offered_block, F_ORPHAN)) now = -1;
+    else now = res_ptr != results_available ? 0 : 1;
+    if (now != idle_expected || now < 0) idle_steady_from <= cycle;
+    idle_expected <= now;
+  end
+
+  function automatic string idle_state_name(int state);
+    case (state)
+      IDLE_CORE_RESET: return "after a core reset in traffic";
+      IDLE_APB_RESET: return "after an APB reset in traffic";
+      IDLE_BOTH_RESETS: return "after both resets in traffic";
+      IDLE_PARTIAL: return "with a partial block";
+      IDLE_PENDING: return "with a frame-start block pending";
+      IDLE_WINDOW: return "in the update window";
+      IDLE_LANE0: return "with a block in lane 0 alone";
+      IDLE_LANE1: return "with a block in lane 1 alone";
+      IDLE_PADDED: return "while a block is padded";
+      IDLE_HELD_RESULT: return "with a result beat held";
+      IDLE_AFTER_LAST: return "after the last result beat";
+      IDLE_STRAY: return "around a stray beat";
+      IDLE_DRAIN: return "after a drain";
+      default: return "in an unnamed state";
+    endcase
+  endfunction
+
   function automatic int next_result_block(int block);
     int index;
     index = block;
@@ -424,6 +491,8 @@
     sink_random <= draw;
     if (hold_results) begin
       res_ready <= 1'b0;
+    end else if (hold_from_result >= 0 && res_ptr + int'(res_valid && res_ready) >= hold_from_result) begin
+      res_ready <= 1'b0;
     end else begin
       case (ready_policy)
         0: res_ready <= 1'b1;
@@ -501,17 +570,52 @@
     #(APB_DRIVE_DELAY);
   endtask
 
+  function automatic int padding_beats(int block);
+    if (block < 0 || flag(block, F_ORPHAN)) return 0;
+    return field(block, 80, 16) - sent_beats(block);
+  endfunction
+
+  // A long block walks alone once the blocks before it have left. The last result beat of a lone block
+  // is then held, after its lane has passed every beat to the merger.
+  task automatic walk_checks(int block);
+    int last_beat;
+    coef_valid = 1'b0;
+    if (field(block, 0, 2) >= 2) begin
+      while (res_ptr != block_result_start[block] || rebase_request) clk_step();
+      idle_check(1'b0, IDLE_WALK, block, $sformatf("with block %0d walking alone", block));
+    end
+    if (flag(block, F_WAIT_IDLE)) begin
+      last_beat = block_result_start[block + 1] - 1;
+      hold_from_result = last_beat;
+      while (!(res_ptr == last_beat && res_valid && !res_ready)) clk_step();
+      repeat (20) clk_step();
+      idle_check(1'b0, IDLE_HELD_RESULT, block, $sformatf("with the last result beat of block %0d held by res_ready low", block));
+      hold_from_result = -1;
+    end
+  endtask
+
   task automatic send_block(int block);
     int epoch;
     int gap;
     int kind;
     bit taken;
+    bit stray;
     logic [31:0] draw;
     driver_busy = 1'b1;
 
     if (flag(block, F_WAIT_IDLE)) begin
       coef_valid = 1'b0;
       while (res_ptr != results_available || rebase_request) clk_step();
+      if (idle_walk_checks)
+        idle_check(1'b1, IDLE_AFTER_LAST, block, $sformatf("after the last result beat, before block %0d", block));
+    end
+
+    // Take the first stray beat with nothing in flight, so that IDLE must read 1 on both sides of it.
+    stray = idle_frame_checks && flag(block, F_ORPHAN) && !idle_stray_done;
+    if (stray) begin
+      coef_valid = 1'b0;
+      while (res_ptr != results_available || rebase_request) clk_step();
+      idle_check(1'b1, IDLE_STATES, block, $sformatf("before stray block %0d", block));
     end
     // Let the accesses after the previous reset finish, so each reset gets its own.
     if (field(block, F_RESET_KIND, 2) != 0) begin
@@ -538,16 +642,35 @@
         repeat (gap) clk_step();
       end
 
+      // stop in mid-block
+      if (idle_walk_checks && flag(block, F_WAIT_IDLE) && beat == sent_beats(block) / 2) begin
+        coef_valid = 1'b0;
+        idle_check(1'b0, IDLE_PARTIAL, block, $sformatf("with block %0d stopped at beat %0d of %0d", block, beat,
+                                                        sent_beats(block)));
+      end
+
       coef_valid = 1'b1;
       coef_data = beat_of(block, beat);
       offered_block = block;
       offered_beat = beat;
 
+      // Read IDLE while the block before is padded. The source must go on watching for the handshake,
+      // so it asks only when no other read is waiting.
+      if (idle_frame_checks && beat == 0 && block > 0 && !flag(block, F_ORPHAN) && padding_beats(block - 1) >= 120
+          && !idle_request)
+        request_idle(1'b0, IDLE_PADDED, block, $sformatf("with block %0d padded by %0d beats", block - 1,
+                                                         padding_beats(block - 1)));
+
       kind = field(block, F_RESET_KIND, 2);
-      if (kind != 0 && beat == field(block, F_RESET_BEAT, 12))
+      if (kind != 0 && beat == field(block, F_RESET_BEAT, 12)) begin
+        if (block == idle_reset_block) begin
+          probe_idle = 1'b1;
+          if (res_ptr == results_available) fail($sformatf("no block in flight at the reset of block %0d", block));
+        end
         fork
           reset_pulse(kind[0], kind[1], flag(block, F_RESET_LONG), 1'b1);
         join_none
+      end
 
       // wait for the handshake, or give the block up at a core reset
       taken = 1'b0;
@@ -560,13 +683,24 @@
     end
 
     if (epoch != core_epoch) begin
-      // Keep the beat offered through the reset, then start the next block at once.
+      // Keep the beat offered through the reset, then start the next block at once. After the run's
+      // first reset in traffic, wait instead until IDLE has been read.
       wait (rst_n === 1'b1);
       driver_next = block + 1;
       rebase_block = block + 1;
       rebase_request = 1'b1;
+      if (block == idle_reset_block) begin
+        coef_valid = 1'b0;
+        while (probe_request || probe_busy) clk_step();
+      end
     end else begin
       driver_next = block + 1;
+      if (idle_walk_checks) walk_checks(block);
+      if (stray) begin
+        coef_valid = 1'b0;
+        idle_check(1'b1, IDLE_STRAY, block, $sformatf("after stray block %0d, dropped", block));
+        idle_stray_done = 1'b1;
+      end
       if (flag(block, F_CHECK_ERROR)) begin
         coef_valid = 1'b0;
         error_block = block;
@@ -633,6 +767,8 @@
     logic [11:0] addr;
     logic [31:0] draw;
     apb_reply_t reply;
+    longint steady_from;
+    longint start_cycle;
     forever begin
       wait (apb_request === 1'b1);
       write = apb_request_write;
@@ -640,6 +776,8 @@
       reply = '0;
       draw = shuffle(apb_random);
       apb_random = draw;
+      steady_from = idle_steady_from;
+      start_cycle = cycle;
 
       // setup phase, driven at once because every caller starts just after a pclk edge
       apb_psel = 1'b1;
@@ -682,6 +820,20 @@
       apb_penable = 1'b0;
       apb_done_count++;
 
+      // IDLE against the bench's count, where the count held through the whole access
+      if (!write && addr[11:2] == ADDR_STATUS[11:2] && reply.done && !reply.error) begin
+        if (reply.data[3] && (reply.data & (STATUS_WINDOW | STATUS_PENDING | STATUS_BUSY)) != 0)
+          fail($sformatf("STATUS %h: IDLE together with WINDOW, PENDING or BUSY", reply.data));
+        if (idle_expected >= 0 && idle_steady_from == steady_from && steady_from < start_cycle) begin
+          idle_judged++;
+          if (reply.data[3] && !idle_expected[0])
+            fail($sformatf("STATUS %h: IDLE 1 with blocks in flight throughout the read (%0d result beats to come)",
+                           reply.data, results_available - res_ptr));
+          else if (!reply.data[3] && idle_expected[0])
+            fail($sformatf("STATUS %h: IDLE 0 with no block in flight throughout the read", reply.data));
+        end
+      end
+
       // expected outcome
       if (apb_request_check) begin
         if (!reply.done) fail($sformatf("%s: access dropped", apb_request_what));
@@ -736,6 +888,64 @@
     repeat (count) pclk_step();
   endtask
 
+  // directed IDLE reads, in a state that the bench holds steady
+  task automatic expect_idle(bit idle, int state, string what, output logic [31:0] status);
+    apb_reply_t reply;
+    apb_access(1'b0, ADDR_STATUS, 0, reply);
+    status = reply.data;
+    if (!reply.done || reply.error) begin
+      fail($sformatf("STATUS %s: read failed (done %0d, pslverr %0d)", what, reply.done, reply.error));
+    end else if (reply.data[3] != idle) begin
+      fail($sformatf("IDLE %0d %s, expected %0d (STATUS %h)", reply.data[3], what, idle, reply.data));
+    end else begin
+      $display("rdoq_tb: IDLE %0d %s (STATUS %h)", idle, what, reply.data);
+      if (state < IDLE_STATES) idle_states_seen[state] = 1'b1;
+    end
+  endtask
+
+  // requests from the coefficient source, served by the main process
+  bit idle_request = 1'b0;
+  bit idle_request_value;
+  int idle_request_state;
+  int idle_request_block;
+  string idle_request_what;
+
+  task automatic request_idle(bit idle, int state, int block, string what);
+    idle_request_value = idle;
+    idle_request_state = state;
+    idle_request_block = block;
+    idle_request_what = what;
+    idle_request = 1'b1;
+  endtask
+
+  task automatic idle_check(bit idle, int state, int block, string what);
+    request_idle(idle, state, block, what);
+    while (idle_request) clk_step();
+  endtask
+
+  task automatic serve_idle_request();
+    logic [31:0] status;
+    longint taken;
+    longint offered;
+    taken = coef_taken_count;
+    offered = res_offered_count;
+    expect_idle(idle_request_value, idle_request_state == IDLE_PADDED ? IDLE_STATES : idle_request_state,
+                idle_request_what, status);
+
+    // A walk counts for its lane when one BUSY bit is set and no result was offered during the read.
+    if (idle_request_state == IDLE_WALK && status[3] == 1'b0 && res_offered_count == offered) begin
+      if (status[7:4] == 4'b0001) idle_states_seen[IDLE_LANE0] = 1'b1;
+      if (status[7:4] == 4'b0010) idle_states_seen[IDLE_LANE1] = 1'b1;
+    end
+
+    // A read counts for padding when the interrupting beat waited through it.
+    if (idle_request_state == IDLE_PADDED && status[3] == 1'b0) begin
+      if (coef_taken_count - taken <= 1) idle_states_seen[IDLE_PADDED] = 1'b1;
+      else $display("rdoq_tb: block %0d taken during the read, so the padding ended first", idle_request_block);
+    end
+    idle_request = 1'b0;
+  endtask
+
   // errors expected after a block
   task automatic serve_error_check();
     logic [31:0] expected;
@@ -789,8 +999,11 @@
     forever begin
       apb_read(ADDR_STATUS, status, "STATUS before the window");
       check_status_shape(status, "STATUS before the window");
-      if (polls == 0 && flag(block, F_EXPECT_PENDING) && (status[1:0] != 2'b10 || status[7:4] == 4'd0))
-        fail($sformatf("STATUS %h while earlier blocks walk, expected PENDING and a busy lane", status));
+      if (polls == 0 && flag(block, F_EXPECT_PENDING)) begin
+        if (status[1:0] != 2'b10 || status[7:4] == 4'd0 || status[3])
+          fail($sformatf("STATUS %h while earlier blocks walk, expected PENDING, a busy lane and IDLE 0", status));
+        else idle_states_seen[IDLE_PENDING] = 1'b1;
+      end
       polls++;
       if (status[0]) break;
       if (polls > 3000) begin
@@ -800,6 +1013,7 @@
     end
     if (status[2]) fail($sformatf("STATUS %h: COMPLETE with the window just opened", status));
     $display("rdoq_tb: window open after %0d STATUS reads", polls);
+    expect_idle(1'b0, IDLE_WINDOW, $sformatf("in the window of block %0d", block), value);
 
     if (mode == UPDATE_LATE) begin
       repeat (1500) @(posedge clk);
@@ -823,7 +1037,7 @@
         end
       join
       probe_after_reset(1, 1'b0);
-      apb_check(1'b0, ADDR_STATUS, 0, 1'b0, 0, ~STATUS_BUSY, "STATUS after a core reset in the window");
+      apb_check(1'b0, ADDR_STATUS, 0, 1'b0, 0, ~(STATUS_BUSY | STATUS_IDLE), "STATUS after a core reset in the window");
       apb_check(1'b0, ADDR_POSITION, 0, 1'b0, 0, 32'hFFFF_FFFF, "POSITION after a core reset in the window");
       apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after a core reset in the window");
       hold_block = MAX_BLOCKS;
@@ -840,7 +1054,7 @@
           reset_pulse(1'b0, 1'b1, 1'b0, 1'b0);
         end
       join
-      probe_after_reset(2, 1'b1);
+      probe_after_reset(2, 1'b1, 1'b0, 0);
       apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_WINDOW, ~STATUS_BUSY, "STATUS after an APB reset in the window");
       apb_check(1'b1, ADDR_CTRL, 1, 1'b1, 0, 0, "CLOSE after an APB reset");
       apb_check(1'b0, ADDR_ERROR, 0, 1'b0, ERROR_SEQUENCE, 32'hFFFF_FFFF, "ERROR after a refused CLOSE");
@@ -883,20 +1097,26 @@
   endtask
 
   // accesses right after a reset ends: kind 1 core, 2 APB, 3 both
-  task automatic probe_after_reset(int kind, bit window_open, bit at_edge = 1'b0);
+  task automatic probe_after_reset(int kind, bit window_open, bit at_edge = 1'b0, int idle = -1);
     apb_reply_t reply;
     longint released;
     logic [31:0] expected;
+    logic [31:0] mask;
     if (!at_edge) pclk_step();
     released = pclk_cycle;
     apb_wait_limit = 16;
     apb_access(1'b0, ADDR_STATUS, 0, reply);
     apb_wait_limit = 12;
     expected = window_open ? STATUS_WINDOW : 0;
+    mask = ~(STATUS_BUSY | STATUS_COMPLETE | STATUS_IDLE);
+    if (idle >= 0) begin
+      if (idle == 1) expected = expected | STATUS_IDLE;
+      mask = mask | STATUS_IDLE;
+    end
     if (!reply.done) fail("access in the first cycle after a reset was dropped");
     else if (kind == 2 && reply.error) fail("access in the first cycle after an APB reset ended with apb_pslverr");
-    else if (!reply.error && ((reply.data ^ expected) & ~(STATUS_BUSY | STATUS_COMPLETE)) != 0)
-      fail($sformatf("STATUS %h in the first cycle after a reset, expected %h", reply.data, expected));
+    else if (!reply.error && ((reply.data ^ expected) & mask) != 0)
+      fail($sformatf("STATUS %h in the first cycle after a reset, expected %h under mask %h", reply.data, expected, mask));
     while (pclk_cycle < released + 4) pclk_step();
     apb_check(1'b0, ADDR_POSITION, 0, 1'b0, 0, 32'hFFFF_FFFF, "POSITION from the fifth cycle after a reset");
   endtask
@@ -939,8 +1159,8 @@
         $display("rdoq_tb: bus stalled with %0d blocks taken", driver_next);
         #(APB_DRIVE_DELAY);
         apb_access(1'b0, ADDR_STATUS, 0, reply);
-        if (!reply.done || reply.error || reply.data[5:4] != 2'b11 || reply.data[1:0] != 2'b00)
-          fail($sformatf("STATUS %h with both lanes full, expected both BUSY bits", reply.data));
+        if (!reply.done || reply.error || reply.data[5:4] != 2'b11 || reply.data[3] || reply.data[1:0] != 2'b00)
+          fail($sformatf("STATUS %h with both lanes full, expected both BUSY bits and IDLE 0", reply.data));
       end
       hold_results = 1'b0;
       ready_policy = 3;
@@ -952,12 +1172,24 @@
 
   task automatic serve_requests();
     apb_reply_t reply;
-    if (update_request) serve_update();
+    logic [31:0] status;
+    if (idle_request) serve_idle_request();
+    else if (update_request) serve_update();
     else if (error_request) serve_error_check();
     else if (probe_request) begin
       probe_request = 1'b0;
       probe_after_reset(probe_kind, 1'b0, 1'b1);
       if (probe_kind[0]) apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after a core reset");
+
+      // The source waits after a core reset, and an APB reset keeps the blocks in flight.
+      if (probe_idle) begin
+        case (probe_kind)
+          1: expect_idle(1'b1, IDLE_CORE_RESET, idle_state_name(IDLE_CORE_RESET), status);
+          2: expect_idle(1'b0, IDLE_APB_RESET, idle_state_name(IDLE_APB_RESET), status);
+          default: expect_idle(1'b1, IDLE_BOTH_RESETS, idle_state_name(IDLE_BOTH_RESETS), status);
+        endcase
+        probe_idle = 1'b0;
+      end
       probe_busy = 1'b0;
     end else if (poll_status && presetn && apb_since_q > 6 && pclk_cycle % 16 == 0) begin
       apb_access(1'b0, ADDR_STATUS, 0, reply);
@@ -980,8 +1212,50 @@
     driver_limit = stop;
     pclk_step();
     while (driver_next < stop || driver_busy || res_ptr != results_available || rebase_request
-           || update_request || error_request || probe_request || !rst_n)
+           || update_request || error_request || probe_request || idle_request || !rst_n)
+      serve_requests();
+    segment_start = stop;
+  endtask
+
+  // stop the producer, read STATUS until IDLE, then reset the core
+  task automatic run_segment_drained(output int first, output int last);
+    int stop;
+    int polls;
+    int outstanding;
+    logic [31:0] status;
+    stop = segment_start + 1;
+    while (stop < block_count && !flag(stop, F_PAUSE)) stop++;
+    first = segment_start;
+    last = stop - 1;
+    $display("rdoq_tb: blocks %0d to %0d, then a drain and a core reset", first, last);
+    driver_limit = stop;
+    pclk_step();
+    while (driver_next < stop || driver_busy || rebase_request || update_request || error_request || probe_request
+           || idle_request || !rst_n)
       serve_requests();
+
+    // producer stopped, results still taken
+    outstanding = results_available - res_ptr;
+    $display("rdoq_tb: producer stopped with %0d result beats to come", outstanding);
+    if (outstanding == 0) fail("nothing in flight when the producer stopped");
+    polls = 0;
+    do begin
+      apb_read(ADDR_STATUS, status, "STATUS while draining");
+      polls++;
+    end while (!status[3] && polls < 200);
+    if (!status[3]) begin
+      fail("IDLE still 0 after 200 STATUS reads with the producer stopped");
+    end else begin
+      $display("rdoq_tb: IDLE 1 after %0d STATUS reads", polls);
+      if (res_ptr != block_result_start[stop])
+        fail($sformatf("IDLE read 1 with %0d result beats of fully taken blocks still to come",
+                       block_result_start[stop] - res_ptr));
+      else idle_states_seen[IDLE_DRAIN] = 1'b1;
+    end
+
+    // nothing left for the reset to lose
+    reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
+    probe_after_reset(1, 1'b0, 1'b0, 1);
     segment_start = stop;
   endtask
 
@@ -1000,8 +1274,8 @@
       fail($sformatf("ID: pslverr %0d data %h after %0d wait states", reply.error, reply.data, reply.waits));
     apb_check(1'b0, ADDR_ID, 0, 1'b0, ID_VALUE, 32'hFFFF_FFFF, "ID");
     apb_check(1'b0, ADDR_ID | 12'h3, 0, 1'b0, ID_VALUE, 32'hFFFF_FFFF, "ID with low address bits");
-    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, 0, ~STATUS_COMPLETE, "STATUS at rest");
-    apb_check(1'b0, ADDR_STATUS | 12'h2, 0, 1'b0, 0, ~STATUS_COMPLETE, "STATUS with low address bits");
+    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS at rest");
+    apb_check(1'b0, ADDR_STATUS | 12'h2, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS with low address bits");
     apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR at rest");
     apb_check(1'b0, ADDR_CTRL, 0, 1'b0, 0, 32'hFFFF_FFFF, "CTRL reads 0");
     apb_check(1'b0, ADDR_PROB, 0, 1'b0, 0, 32'hFFFF_FFFF, "PROB reads 0");
@@ -1013,7 +1287,7 @@
     apb_check(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, 0, 0, "write to STATUS");
     apb_check(1'b1, ADDR_POSITION, 32'hFFFF_FFFF, 1'b1, 0, 0, "write to POSITION");
     apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after refused writes");
-    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, 0, ~STATUS_COMPLETE, "STATUS after refused writes");
+    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS after refused writes");
 
     // sequence errors outside the window
     apb_check(1'b1, ADDR_PROB, 32'h8080_8080, 1'b1, 0, 0, "PROB write outside the window");
@@ -1065,19 +1339,19 @@
         fail($sformatf("ID during a core reset: pslverr %0d data %h waits %0d", reply.error, reply.data, reply.waits));
       if (core && !apb && !reply.done) fail($sformatf("access to %h dropped by a core reset", addr));
       if (reply.done && !reply.error && !write) begin
-        if (addr == ADDR_STATUS && (reply.data & ~(STATUS_BUSY | STATUS_COMPLETE)) != 0)
+        if (addr == ADDR_STATUS && (reply.data & ~(STATUS_BUSY | STATUS_COMPLETE)) != STATUS_IDLE)
           fail($sformatf("STATUS %h around a reset", reply.data));
         if (addr == ADDR_POSITION && reply.data != 0 && reply.data != PROB_WORDS)
           fail($sformatf("POSITION %h around a reset", reply.data));
       end
       if (addr == ADDR_PROB && reply.done && !reply.error) fail("PROB write outside the window accepted");
 
-      probe_after_reset(kind, 1'b0);
+      probe_after_reset(kind, 1'b0, 1'b0, 1);
       apb_check(1'b0, ADDR_ERROR, 0, 1'b0, core ? 0 : ERROR_SEQUENCE, 32'hFFFF_FFFF,
                 $sformatf("ERROR after a reset at offset %0d", offset));
       if (!core) apb_check(1'b1, ADDR_ERROR, ERROR_SEQUENCE, 1'b0, 0, 0, "ERROR clear");
     end
-    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, 0, ~STATUS_COMPLETE, "STATUS after the sweep");
+    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS after the sweep");
   endtask
 
   // the two resets overlapping with an offset
@@ -1098,9 +1372,9 @@
       #(1.5 * pclk_period);
       if (order[1]) rst_n = 1'b1;
       else presetn = 1'b1;
-      probe_after_reset(3, 1'b0);
+      probe_after_reset(3, 1'b0, 1'b0, 1);
       apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after staggered resets");
-      apb_check(1'b0, ADDR_STATUS, 0, 1'b0, 0, ~STATUS_COMPLETE, "STATUS after staggered resets");
+      apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS after staggered resets");
     end
   endtask
 
@@ -1170,6 +1444,7 @@
     probe_kind = 0;
     ready_policy = 0;
     hold_results = 1'b0;
+    hold_from_result = -1;
     measure = 1'b0;
     check_bubbles = 1'b0;
     bubble_skip = 0;
@@ -1196,6 +1471,17 @@
     apb_done_seen = 0;
     apb_wait_limit = 12;
     poll_status = 1'b0;
+    idle_expected = -1;
+    idle_steady_from = 0;
+    coef_taken_count = 0;
+    res_offered_count = 0;
+    idle_states_seen = '0;
+    idle_states_wanted = '0;
+    idle_walk_checks = 1'b0;
+    idle_frame_checks = 1'b0;
+    idle_reset_block = MAX_BLOCKS;
+    idle_stray_done = 1'b0;
+    idle_judged = 0;
     segment_start = 0;
     driver_random = 32'h2545_f491;
     sink_random = 32'h9e37_79b9;
@@ -1235,6 +1521,34 @@
       $finish;
     end
     cycle_limit = 400000 + 40 * longint'(beat_count) + 150000 * longint'(frame_blocks);
+
+    // IDLE reads that each run must make
+    idle_states_wanted[IDLE_WINDOW] = 1'b1;
+    case (test)
+      "sizes": begin
+        idle_states_wanted[IDLE_PARTIAL] = 1'b1;
+        idle_states_wanted[IDLE_LANE0] = 1'b1;
+        idle_states_wanted[IDLE_LANE1] = 1'b1;
+        idle_states_wanted[IDLE_HELD_RESULT] = 1'b1;
+        idle_states_wanted[IDLE_AFTER_LAST] = 1'b1;
+      end
+      "update_beats": idle_states_wanted[IDLE_PENDING] = 1'b1;
+      "core_reset": begin
+        idle_states_wanted[IDLE_CORE_RESET] = 1'b1;
+        idle_states_wanted[IDLE_DRAIN] = 1'b1;
+      end
+      "apb_reset": idle_states_wanted[IDLE_APB_RESET] = 1'b1;
+      "both_resets": idle_states_wanted[IDLE_BOTH_RESETS] = 1'b1;
+      "framing": begin
+        idle_states_wanted[IDLE_PADDED] = 1'b1;
+        idle_states_wanted[IDLE_STRAY] = 1'b1;
+        idle_frame_checks = 1'b1;
+      end
+      default: ;
+    endcase
+    if (test == "core_reset" || test == "apb_reset" || test == "both_resets")
+      for (int block = block_count - 1; block >= 0; block--)
+        if (field(block, F_RESET_KIND, 2) != 0) idle_reset_block = block;
     $display("rdoq_tb: test %s, %0d blocks, %0d beats, %0d result beats, clk %0.4f ns",
              test, block_count, beat_count, result_count, clk_period);
 
@@ -1258,7 +1572,10 @@
       stagger = 1'b0;
       measured = 1'b0;
       case (test)
-        "sizes": if (segment == 1) ready_policy = 1;
+        "sizes": begin
+          idle_walk_checks = segment == 0;
+          if (segment == 1) ready_policy = 1;
+        end
         "backpressure": begin
           if (segment == 1) begin
             $display("rdoq_tb: results held until the coefficient bus stalls");
@@ -1317,7 +1634,8 @@
             repeats++;
           end
       end
-      run_segment(first, last);
+      if (test == "core_reset" && segment == 0) run_segment_drained(first, last);
+      else run_segment(first, last);
       check_bubbles = 1'b0;
       if (measured) begin
         measure = 1'b0;
@@ -1343,10 +1661,13 @@
     if (segment_start != block_count) fail($sformatf("test script ended at block %0d of %0d", segment_start, block_count));
     ready_policy = 0;
     repeat (400) @(posedge clk);
-    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, 0, ~STATUS_COMPLETE, "STATUS at the end");
+    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS at the end");
     apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR at the end");
     if (res_ptr != result_count && res_ptr != results_available) fail("results missing at the end");
+    for (int state = 0; state < IDLE_STATES; state++)
+      if (idle_states_wanted[state] && !idle_states_seen[state]) fail($sformatf("IDLE never read %s", idle_state_name(state)));
     $display("rdoq_tb: %0d result beats checked, %0d APB transfers, %0d cycles", res_ptr, apb_done_count, cycle);
+    $display("rdoq_tb: %0d STATUS reads judged against the blocks in flight", idle_judged);
     if (failures == 0) $display("BENCH PASS");
     $finish;
   end
