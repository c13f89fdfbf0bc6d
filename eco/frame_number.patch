diff -ruN a/rtl/rdi.sv b/rtl/rdi.sv
--- a/rtl/rdi.sv
+++ b/rtl/rdi.sv
@@ -165,6 +165,7 @@
   logic        drain_start;
   logic        drain_done;
   logic        frame_error;
+  logic [7:0]  frame_number;
 
   rdi_frame u_frame (
     .clk                (core_clk),
@@ -194,7 +195,8 @@
     .status_busy        (core_busy),
     .status_capture     (core_capture),
     .status_core_reset  (core_reset),
-    .events             (core_events)
+    .events             (core_events),
+    .frame_number       (frame_number)
   );
 
   // CAPTURE
@@ -277,6 +279,7 @@
     .res_acc_i          (res_acc_i),
     .res_acc_q          (res_acc_q),
     .frame_error        (frame_error),
+    .frame_number       (frame_number),
     .detections_written (detections_written),
     .drain_start        (drain_start),
     .drain_done         (drain_done),
diff -ruN a/rtl/rdi_detect.sv b/rtl/rdi_detect.sv
--- a/rtl/rdi_detect.sv
+++ b/rtl/rdi_detect.sv
@@ -19,6 +19,7 @@
 
   // FRAME CONTROL
   input  logic                   frame_error,
+  input  logic [7:0]             frame_number,
   output logic                   detections_written,
   input  logic                   drain_start,
   output logic                   drain_done,
@@ -401,7 +402,7 @@
     end
   end
 
-  assign det_tdata = {15'd0, output_beat};
+  assign det_tdata = {frame_number, 7'd0, output_beat};
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/rdi_frame.sv b/rtl/rdi_frame.sv
--- a/rtl/rdi_frame.sv
+++ b/rtl/rdi_frame.sv
@@ -37,7 +37,10 @@
   output logic        status_busy,
   output logic        status_capture,
   output logic        status_core_reset,
-  output logic [4:0]  events            // aborted, format error, dropped, started, frame done
+  output logic [4:0]  events,           // aborted, format error, dropped, started, frame done
+
+  // FRAME NUMBER
+  output logic [7:0]  frame_number
 );
 
   typedef enum logic [1:0] {
@@ -156,6 +159,17 @@
     end
   end
 
+  // FRAME NUMBER
+  // A core reset sets it to 255, so that the first frame after the reset is numbered 0. It changes
+  // only on an accepted start, which needs the core idle, so it is stable through a whole drain.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_number <= 8'hff;
+    end else if (start_taken) begin
+      frame_number <= frame_number + 8'd1;
+    end
+  end
+
   // EVENTS
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/rdi_regs.sv b/rtl/rdi_regs.sv
--- a/rtl/rdi_regs.sv
+++ b/rtl/rdi_regs.sv
@@ -46,7 +46,7 @@
   localparam logic [5:0] ADDR_PHASE_BASE = 6'h08;
   localparam logic [5:0] ADDR_PHASE_STEP = 6'h09;
 
-  localparam logic [31:0] ID_VALUE = {16'h5244, 8'(LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5244, 8'(LANES), 8'h02};
 
   // ACCESS
   logic [5:0] word_address;
diff -ruN a/tb/rdi_model_pkg.sv b/tb/rdi_model_pkg.sv
--- a/tb/rdi_model_pkg.sv
+++ b/tb/rdi_model_pkg.sv
@@ -74,13 +74,15 @@
     return WINDOW_LIMIT / (31 * (active - 1));
   endfunction
 
-  function automatic logic [63:0] detection_beat(longint magnitude, int hypothesis, int bin, bit error_flag);
+  function automatic logic [63:0] detection_beat(longint magnitude, int hypothesis, int bin, bit error_flag,
+                                                  logic [7:0] frame_number);
     logic [63:0] beat;
     beat = '0;
     beat[31:0] = magnitude[31:0];
     beat[39:32] = hypothesis[7:0];
     beat[47:40] = bin[7:0];
     beat[48] = error_flag;
+    beat[63:56] = frame_number;
     return beat;
   endfunction
 
@@ -98,11 +100,24 @@
     int          beat;
     bit          discarding;
     logic [63:0] expected [BINS];
+    logic [7:0]  frame_number;  // of the frame in capture, or of the last one
 
     function new();
+      core_reset();
       clear();
     endfunction
 
+    // The first start that the core accepts after a core reset is frame 0.
+    function void core_reset();
+      frame_number = 8'hff;
+    endfunction
+
+    // Called only for a start that the core takes. Refused starts, starts dropped at the fabric or
+    // the core, and a fabric reset leave the number alone. An aborted frame has been counted.
+    function void start_accepted();
+      frame_number = frame_number + 8'd1;
+    endfunction
+
     // A frame that completes its capture writes every bin, so the store starts from zero.
     function void clear();
       for (int c = 0; c < CHIRPS; c++)
@@ -216,7 +231,7 @@
       end
 
       for (int b = 0; b < BINS; b++)
-        expected[b] = detection_beat(best_magnitude[b], best_hypothesis[b], b, error_flag);
+        expected[b] = detection_beat(best_magnitude[b], best_hypothesis[b], b, error_flag, frame_number);
     endfunction
   endclass
 
diff -ruN a/tb/rdi_tb.sv b/tb/rdi_tb.sv
--- a/tb/rdi_tb.sv
+++ b/tb/rdi_tb.sv
@@ -15,6 +15,8 @@
   localparam logic [7:0] PHASE_BASE_ADDR = 8'h20;
   localparam logic [7:0] PHASE_STEP_ADDR = 8'h24;
 
+  localparam logic [7:0] ID_VERSION = 8'h02;
+
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] ABORT = 32'h2;
 
@@ -342,12 +344,36 @@
   realtime        capture_end_time = 0;
   longint         last_detection_cycle = 0;
   real            last_detection_time = 0.0;
-  logic [64:0]    expected_queue [$];  // {last, beat}
+
+  typedef struct {
+    logic [63:0] beat;
+    bit          last;
+    int          frame;  // FRAME that the run asserts on this beat, or -1
+    string       what;
+  } expected_beat_t;
+
+  expected_beat_t expected_queue [$];
+
+  // FRAME ASSERTIONS
+  // After a reset, an abort or a dropped start, a run states the number of its next frame outright.
+  // The first beat of that frame is held to it apart from the model.
+  int    asserted_frame = -1;
+  string asserted_what = "";
 
   function automatic void expect_frame();
+    expected_beat_t expected;
     model.predict(frame_config);
-    for (int b = 0; b < BINS; b++)
-      expected_queue.push_back({b == BINS - 1, model.expected[b]});
+    if (asserted_frame >= 0 && model.frame_number != asserted_frame[7:0])
+      fail($sformatf("bench error: the model numbers the %s %0d, the run asserts %0d", asserted_what,
+                     model.frame_number, asserted_frame));
+    for (int b = 0; b < BINS; b++) begin
+      expected.beat = model.expected[b];
+      expected.last = (b == BINS - 1);
+      expected.frame = (b == 0) ? asserted_frame : -1;
+      expected.what = asserted_what;
+      expected_queue.push_back(expected);
+    end
+    asserted_frame = -1;
   endfunction
 
   function automatic void beat_taken(logic [31:0] data, logic last);
@@ -366,8 +392,8 @@
   endfunction
 
   function automatic string describe_beat(logic [63:0] beat);
-    return $sformatf("bin %0d hypothesis %0d magnitude %0d flag %0d upper %h",
-                     beat[47:40], beat[39:32], beat[31:0], beat[48], beat[63:49]);
+    return $sformatf("bin %0d hypothesis %0d magnitude %0d flag %0d bits 55:49 %h frame %0d",
+                     beat[47:40], beat[39:32], beat[31:0], beat[48], beat[55:49], beat[63:56]);
   endfunction
 
   // SPECTRUM SOURCE
@@ -385,7 +411,7 @@
   logic        det_last_before = 1'b0;
 
   task automatic core_sample();
-    logic [64:0] expected;
+    expected_beat_t expected;
 
     if (!core_checks_on) return;
     spec_taken = spec_tvalid && spec_tready;
@@ -406,15 +432,20 @@
         fail($sformatf("unexpected detection beat %h", det_tdata));
       end else begin
         expected = expected_queue.pop_front();
-        if (det_tdata !== expected[63:0])
+        if (det_tdata[55:0] !== expected.beat[55:0])
           fail($sformatf("detection beat %0d: expected %s, got %s", beats_received % BINS,
-                         describe_beat(expected[63:0]), describe_beat(det_tdata)));
-        if (det_tlast !== expected[64])
-          fail($sformatf("det_tlast is %b on bin %0d", det_tlast, expected[47:40]));
+                         describe_beat(expected.beat), describe_beat(det_tdata)));
+        if (det_tdata[63:56] !== expected.beat[63:56])
+          fail($sformatf("detection beat of bin %0d: FRAME %0d, the model expects %0d", expected.beat[47:40],
+                         det_tdata[63:56], expected.beat[63:56]));
+        if (expected.frame >= 0 && det_tdata[63:56] !== expected.frame[7:0])
+          fail($sformatf("%s: FRAME %0d, expected %0d", expected.what, det_tdata[63:56], expected.frame));
+        if (det_tlast !== expected.last)
+          fail($sformatf("det_tlast is %b on bin %0d", det_tlast, expected.beat[47:40]));
         beats_received++;
         last_detection_cycle = core_cycle;
         last_detection_time = $realtime;
-        if (expected[64]) frames_received++;
+        if (expected.last) frames_received++;
       end
     end
 
@@ -707,6 +738,7 @@
       wait_status_value(BUSY | CAPTURE | HANDSHAKE | CORE_RESET, 32'h0, 20, "idle before a start", status);
       frame_config = cfg;
       model.clear();
+      model.start_accepted();
       write_register(COMMAND_ADDR, START);
       if (status & FLUSH) begin
         take_events(STARTED, 32'h0, 60, "start with FLUSH set", events);
@@ -758,6 +790,12 @@
       expected_queue.delete();
       capture_active = 1'b0;
       started_pending = 1'b0;
+      asserted_frame = -1;
+    endfunction
+
+    function void expect_frame_number(int number, string what);
+      asserted_frame = number;
+      asserted_what = what;
     endfunction
 
     // RESETS
@@ -773,6 +811,7 @@
       #(phase);
       core_rst_n = 1'b1;
       drop_frame();
+      model.core_reset();
     endtask
 
     task fabric_reset(int cycles);
@@ -789,7 +828,7 @@
     task check_fabric_reset_values(string what);
       logic [31:0] id;
       read_register(ID_ADDR, id);
-      if (id[31:16] != 16'h5244 || id[7:0] != 8'h01 || id[15:8] != lanes)
+      if (id[31:16] != 16'h5244 || id[7:0] != ID_VERSION || id[15:8] != lanes)
         fail($sformatf("%s: ID %h", what, id));
       expect_register(COMMAND_ADDR, 32'h0, what);
       expect_register(IRQ_ENABLE_ADDR, 32'h0, what);
@@ -816,11 +855,12 @@
       #0.23;
       core_rst_n = 1'b1;
       fabric_rst_n = 1'b1;
+      model.core_reset();
       fabric_wait(8);
 
       read_register(ID_ADDR, id);
       lanes = id[15:8];
-      if (id[31:16] != 16'h5244 || id[7:0] != 8'h01 || lanes < 4 || lanes > 6) begin
+      if (id[31:16] != 16'h5244 || id[7:0] != ID_VERSION || lanes < 4 || lanes > 6) begin
         fail($sformatf("ID reads %h", id));
         finish_run();
       end
@@ -842,6 +882,7 @@
       stimulus.build_frame(400, 1'b0);
       bus_update_percent = 25;
 
+      expect_frame_number(0, "first frame after power-on");
       start_frame(cfg);
       stimulus.queue_frame();
       finish_frame(32'h0, 32'h0, 80000, "workload frame");
@@ -935,7 +976,8 @@
       write_register(ID_ADDR, 32'h0);
       write_register(STATUS_ADDR, 32'hffff_ffff);
       read_register(ID_ADDR, value);
-      if (value[31:16] != 16'h5244 || value[15:8] != lanes) fail($sformatf("ID after a write: %h", value));
+      if (value[31:16] != 16'h5244 || value[15:8] != lanes || value[7:0] != ID_VERSION)
+        fail($sformatf("ID after a write: %h", value));
       expect_register(STATUS_ADDR, FLUSH, "STATUS after a write");
       expect_register(COMMAND_ADDR, 32'h0, "COMMAND reads as zero");
 
@@ -1028,6 +1070,8 @@
       write_config(capture_cfg);
       frame_config = capture_cfg;
       model.clear();
+      model.start_accepted();
+      expect_frame_number(0, "frame after refused starts and aborts while idle");
       write_register(COMMAND_ADDR, START);
       write_register(COMMAND_ADDR, ABORT);
       read_register(EVENTS_ADDR, events);
@@ -1071,9 +1115,11 @@
       finish_frame(32'h0, 32'h0, 20000, "aborted frame");
       expect_register(STATUS_ADDR, FLUSH, "after the aborted frame");
 
-      // The next frame is clean again
+      // The next frame is clean again. The aborted frame counts, and starts dropped in the handshake
+      // or while busy do not.
       cfg = make_config(2, -100, 90, 40000, 7000);
       stimulus.random_frame(cfg, 4, 200);
+      expect_frame_number(1, "frame after an aborted frame and dropped starts");
       run_frame(cfg, "frame after the abort");
       expect_register(STATUS_ADDR, 32'h0, "after a clean frame");
     endtask
@@ -1128,6 +1174,7 @@
 
       // Sparse source, receiver mostly ready, two passes
       sink_ready_percent = 85;
+      expect_frame_number(1, "frame after a start dropped in the drain");
       start_frame(next_cfg);
       finish_frame(32'h0, 32'h0, 80000, "frame sent ahead of its start");
       source_gap_percent = 0;
@@ -1276,6 +1323,7 @@
       int choice;
       int core_length;
       int fabric_length;
+      logic [7:0] round_frame;
       bit finished;
 
       // Core reset in capture. A start during the reset is dropped, and a beat offered in the first
@@ -1309,6 +1357,7 @@
       // The frame goes on. A read comes in the first cycle after the pin rises.
       note("fabric reset in capture");
       cfg = make_config(lanes - 1, 80, -25, 30000, 900);
+      expect_frame_number(0, "first frame after a core reset in capture");
       start_reset_frame(cfg);
       while (model.chirp < 20) @(posedge core_clk);
       fabric_phase(0.05);
@@ -1341,6 +1390,7 @@
 
       note("fabric reset in processing");
       cfg = make_config(lanes, -128, 0, 65000, 13);
+      expect_frame_number(0, "first frame after a core reset in processing");
       start_reset_frame(cfg);
       wait_source_empty(10000, "frame before a fabric reset in processing");
       core_wait(2000);
@@ -1356,6 +1406,7 @@
       note("core reset in the drain, with a beat held");
       cfg = make_config(3, 0, -50, 1000, 1000);
       sink_ready_percent = 50;
+      expect_frame_number(1, "frame after a fabric reset alone");
       start_reset_frame(cfg);
       while (beats_received % BINS < 40) @(posedge core_clk);
       check_events(STARTED, 32'h0, "before a core reset in the drain");
@@ -1371,6 +1422,7 @@
       note("fabric reset in the drain");
       cfg = make_config(lanes, 700, -1, 32768, 32768);
       sink_ready_percent = 30;
+      expect_frame_number(0, "first frame after a core reset in the drain");
       start_reset_frame(cfg);
       while (beats_received % BINS < 60) @(posedge core_clk);
       fabric_phase(0.5);
@@ -1397,6 +1449,12 @@
       expect_register(EVENTS_ADDR, 32'h0, "after both resets");
       wait_source_empty(100, "after both resets");
 
+      // The lost frame again, so that the resets below find a frame number other than 255
+      expect_frame_number(0, "first frame after both resets in capture");
+      start_frame(cfg);
+      stimulus.queue_frame();
+      finish_frame(32'h0, 32'h0, 40000, "frame after both resets in capture");
+
       note("both resets at the same instant");
       core_phase(0.3);
       fork
@@ -1427,6 +1485,7 @@
 
       cfg = make_config(lanes, -20, 7, 123, 4567);
       stimulus.random_frame(cfg, 6, 400);
+      expect_frame_number(0, "first frame after both resets while idle");
       run_frame(cfg, "frame after both resets");
 
       note("random resets at random points of random traffic");
@@ -1435,6 +1494,7 @@
         source_gap_percent = stimulus.range(0, 30);
         sink_ready_percent = stimulus.range(50, 100);
         start_reset_frame(cfg);
+        round_frame = model.frame_number;
         wait_status(BUSY, BUSY, 40, "random frame");
         point = stimulus.range(0, 10000);
         choice = stimulus.range(0, 2);
@@ -1475,6 +1535,8 @@
         sink_ready_percent = 100;
         cfg = stimulus.random_config(lanes, lanes);
         stimulus.random_frame(cfg, 6, 400);
+        if (choice == 1) expect_frame_number(int'(round_frame + 8'd1), "frame after a random fabric reset");
+        else expect_frame_number(0, "first frame after a random core reset");
         run_frame(cfg, "frame after a random reset");
       end
     endtask
@@ -1498,6 +1560,9 @@
       rdi_config_t other;
       logic [31:0] status;
       logic [31:0] events;
+      int delay;
+      int frames_started;
+      bit stale_start;
       logic [31:0] id;
 
       // Configuration writes back to back after a start, at odd and even cycles
@@ -1508,6 +1573,7 @@
         write_config(cfg);
         frame_config = cfg;
         model.clear();
+        model.start_accepted();
         read_register(STATUS_ADDR, status);
         write_register(COMMAND_ADDR, START);
         if (phase == 1) @(negedge fabric_clk);
@@ -1532,8 +1598,9 @@
         finish_frame(32'h0, 32'h0, 40000, $sformatf("configuration writes after a start, phase %0d", phase));
       end
 
-      // Fabric reset at each step of the handshake
-      for (int delay = 0; delay < 10; delay++) begin
+      // Fabric reset at each step of the handshake. It leaves the frame number alone.
+      frames_started = 2;
+      for (delay = 0; delay < 10; delay++) begin
         cfg = make_config(1 + delay % lanes, 60 * delay - 300, 11 - delay, 5000 * delay, 1700 + 100 * delay);
         stimulus.random_frame(cfg, 6, 400);
         wait_status(BUSY | CAPTURE | HANDSHAKE, 32'h0, 40, "idle before a start");
@@ -1554,6 +1621,9 @@
           if (events & DROPPED) fail("DROPPED with the frame started");
           started_pending = 1'b0;
           capture_active = 1'b1;
+          model.start_accepted();
+          expect_frame_number(frames_started, $sformatf("frame after a fabric reset %0d cycles into the handshake", delay));
+          frames_started++;
           if (events != 0) write_register(EVENTS_ADDR, events);
           short_frame($sformatf("frame after a fabric reset %0d cycles into the handshake", delay));
         end else begin
@@ -1563,8 +1633,10 @@
         end
       end
 
-      // Core reset at each step of the handshake, and just before it
-      for (int delay = -3; delay < 12; delay++) begin
+      // Core reset at each step of the handshake, then just after the reset pin falls. The last start
+      // reaches the core in reset and comes out stale, so the next frame shows whether it counted.
+      for (int step = 0; step < 15; step++) begin
+        delay = (step < 12) ? step : step - 15;
         cfg = make_config(2, 5, 5, 5, 5);
         write_config(cfg);
         write_register(EVENTS_ADDR, ALL_EVENTS);
@@ -1574,6 +1646,8 @@
             begin
               repeat (-delay) @(negedge fabric_clk);
               write_register(COMMAND_ADDR, START);
+              read_register(STATUS_ADDR, status);
+              stale_start = (status & HANDSHAKE) != 0;
             end
           join
         end else begin
@@ -1596,6 +1670,8 @@
       read_register(ID_ADDR, id);
       cfg = make_config(lanes, 33, -17, 777, 2222);
       stimulus.random_frame(cfg, 6, 400);
+      if (!stale_start) fail("bench error: the last start in a core reset did not reach the core");
+      expect_frame_number(0, "first frame after a core reset with a stale start");
       run_frame(cfg, "frame after the handshake resets");
     endtask
 
@@ -1666,6 +1742,7 @@
       check_after_core_reset(32'h0, 32'h0, "core reset in capture");
       cfg = make_config(lanes, 0, -3, 0, 1000);
       stimulus.random_frame(cfg, 6, 400);
+      expect_frame_number(0, "first frame after a core reset in a malformed frame");
       run_frame(cfg, "clean frame after a flushed one");
 
       // A chirp without spec_tlast, ended by an abort. Zeros replace the clean frame before.
diff -ruN a/tests/idle/rdi_idle_tb.sv b/tests/idle/rdi_idle_tb.sv
--- a/tests/idle/rdi_idle_tb.sv
+++ b/tests/idle/rdi_idle_tb.sv
@@ -541,6 +541,7 @@
       write_register(EVENTS_ADDR, ALL_EVENTS);
       frame_config = cfg;
       model.clear();
+      model.start_accepted();
       @(posedge core_clk);
       #(DRIVE_DELAY);
       idle = 1'b0;
@@ -601,6 +602,7 @@
       reset_rearm = 1'b1;
       core_rst_n = 1'b1;
       expected_queue.delete();
+      model.core_reset();
     endtask
 
     // Two frames with idle time around them: one pass with a positive step, then three passes with
