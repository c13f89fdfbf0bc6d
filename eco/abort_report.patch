diff -ruN a/rtl/rdi.sv b/rtl/rdi.sv
--- a/rtl/rdi.sv
+++ b/rtl/rdi.sv
@@ -165,6 +165,7 @@
   logic        drain_start;
   logic        drain_done;
   logic        frame_error;
+  logic        frame_aborted;
   logic [7:0]  frame_number;
 
   rdi_frame u_frame (
@@ -192,6 +193,7 @@
     .drain_start        (drain_start),
     .drain_done         (drain_done),
     .frame_error        (frame_error),
+    .frame_aborted      (frame_aborted),
     .status_busy        (core_busy),
     .status_capture     (core_capture),
     .status_core_reset  (core_reset),
@@ -279,6 +281,7 @@
     .res_acc_i          (res_acc_i),
     .res_acc_q          (res_acc_q),
     .frame_error        (frame_error),
+    .frame_aborted      (frame_aborted),
     .frame_number       (frame_number),
     .detections_written (detections_written),
     .drain_start        (drain_start),
diff -ruN a/rtl/rdi_detect.sv b/rtl/rdi_detect.sv
--- a/rtl/rdi_detect.sv
+++ b/rtl/rdi_detect.sv
@@ -19,6 +19,7 @@
 
   // FRAME CONTROL
   input  logic                   frame_error,
+  input  logic                   frame_aborted,
   input  logic [7:0]             frame_number,
   output logic                   detections_written,
   input  logic                   drain_start,
@@ -402,7 +403,7 @@
     end
   end
 
-  assign det_tdata = {frame_number, 7'd0, output_beat};
+  assign det_tdata = {frame_number, 6'd0, frame_aborted, output_beat};
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/rdi_frame.sv b/rtl/rdi_frame.sv
--- a/rtl/rdi_frame.sv
+++ b/rtl/rdi_frame.sv
@@ -32,6 +32,7 @@
   output logic        drain_start,
   input  logic        drain_done,
   output logic        frame_error,
+  output logic        frame_aborted,
 
   // STATUS AND EVENTS
   output logic        status_busy,
@@ -141,7 +142,7 @@
     end
   end
 
-  // FLUSH AND ERROR FLAG
+  // FLUSH, ERROR FLAG AND ABORT FLAG
   logic frame_fault;
 
   assign frame_fault = format_error | abort_taken;
@@ -159,6 +160,17 @@
     end
   end
 
+  // Set only by an abort taken in capture, so it is stable through the drain like the error flag.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_aborted <= 1'b0;
+    end else if (start_taken) begin
+      frame_aborted <= 1'b0;
+    end else if (abort_taken) begin
+      frame_aborted <= 1'b1;
+    end
+  end
+
   // FRAME NUMBER
   // A core reset sets it to 255, so that the first frame after the reset is numbered 0. It changes
   // only on an accepted start, which needs the core idle, so it is stable through a whole drain.
@@ -178,7 +190,7 @@
       events[0] <= (phase == DRAIN) & drain_done;
       events[1] <= start_taken;
       events[2] <= command_dropped;
-      events[3] <= frame_fault;
+      events[3] <= format_error;
       events[4] <= abort_taken;
     end
   end
diff -ruN a/rtl/rdi_regs.sv b/rtl/rdi_regs.sv
--- a/rtl/rdi_regs.sv
+++ b/rtl/rdi_regs.sv
@@ -46,7 +46,7 @@
   localparam logic [5:0] ADDR_PHASE_BASE = 6'h08;
   localparam logic [5:0] ADDR_PHASE_STEP = 6'h09;
 
-  localparam logic [31:0] ID_VALUE = {16'h5244, 8'(LANES), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h5244, 8'(LANES), 8'h03};
 
   // ACCESS
   logic [5:0] word_address;
diff -ruN a/tb/rdi_model_pkg.sv b/tb/rdi_model_pkg.sv
--- a/tb/rdi_model_pkg.sv
+++ b/tb/rdi_model_pkg.sv
@@ -75,13 +75,14 @@
   endfunction
 
   function automatic logic [63:0] detection_beat(longint magnitude, int hypothesis, int bin, bit error_flag,
-                                                  logic [7:0] frame_number);
+                                                  bit aborted, logic [7:0] frame_number);
     logic [63:0] beat;
     beat = '0;
     beat[31:0] = magnitude[31:0];
     beat[39:32] = hypothesis[7:0];
     beat[47:40] = bin[7:0];
     beat[48] = error_flag;
+    beat[49] = aborted;
     beat[63:56] = frame_number;
     return beat;
   endfunction
@@ -96,6 +97,8 @@
   class rdi_frame_model;
     logic [31:0] store [CHIRPS][BINS];
     bit          error_flag;
+    bit          aborted;       // ended by an abort in capture
+    bit          format_error;  // a chirp with a misplaced or missing spec_tlast
     int          chirp;
     int          beat;
     bit          discarding;
@@ -110,6 +113,8 @@
     // The first start that the core accepts after a core reset is frame 0.
     function void core_reset();
       frame_number = 8'hff;
+      error_flag = 1'b0;
+      aborted = 1'b0;
     endfunction
 
     // Called only for a start that the core takes. Refused starts, starts dropped at the fabric or
@@ -124,6 +129,8 @@
         for (int n = 0; n < BINS; n++)
           store[c][n] = '0;
       error_flag = 1'b0;
+      aborted = 1'b0;
+      format_error = 1'b0;
       chirp = 0;
       beat = 0;
       discarding = 1'b0;
@@ -146,11 +153,13 @@
       if (beat == BINS - 1) begin
         if (!last) begin
           error_flag = 1'b1;
+          format_error = 1'b1;
           discarding = 1'b1;
         end
         end_chirp();
       end else if (last) begin
         error_flag = 1'b1;
+        format_error = 1'b1;
         end_chirp();
       end else begin
         beat++;
@@ -163,10 +172,12 @@
       if (capture_done()) discarding = 1'b0;
     endfunction
 
-    // An abort taken in capture leaves zero in every bin not yet received.
+    // An abort taken in capture leaves zero in every bin not yet received. It raises no format error
+    // of its own.
     function void abort();
       if (capture_done()) return;
       error_flag = 1'b1;
+      aborted = 1'b1;
       chirp = CHIRPS;
       beat = 0;
       discarding = 1'b0;
@@ -231,7 +242,8 @@
       end
 
       for (int b = 0; b < BINS; b++)
-        expected[b] = detection_beat(best_magnitude[b], best_hypothesis[b], b, error_flag, frame_number);
+        expected[b] = detection_beat(best_magnitude[b], best_hypothesis[b], b, error_flag, aborted,
+                                     frame_number);
     endfunction
   endclass
 
diff -ruN a/tb/rdi_tb.sv b/tb/rdi_tb.sv
--- a/tb/rdi_tb.sv
+++ b/tb/rdi_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [7:0] PHASE_BASE_ADDR = 8'h20;
   localparam logic [7:0] PHASE_STEP_ADDR = 8'h24;
 
-  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam logic [7:0] ID_VERSION = 8'h03;
 
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] ABORT = 32'h2;
@@ -376,11 +376,24 @@
     asserted_frame = -1;
   endfunction
 
+  // ABORT PROBE
+  // spec_tready falls in the cycle after the core takes an abort, so the abort's cycle shows at the
+  // port whether or not the source is offering a beat. The source can hold one beat of the frame
+  // back to a given cycle.
+  int     frame_beats = 0;           // beats taken in capture since the start
+  int     source_hold_index = -1;    // beat of the frame that the source holds back
+  longint source_release_cycle = 0;
+  longint hold_offer_cycle = -1;     // first cycle that offered the held beat
+  bit     abort_probe = 1'b0;
+  longint abort_cycle = -1;          // last cycle with spec_tready high
+  logic   spec_ready_before = 1'b0;
+
   function automatic void beat_taken(logic [31:0] data, logic last);
     if (!capture_active) begin
       discarded_beats++;
       return;
     end
+    frame_beats++;
     if (model.chirp == 0 && model.beat == 0) capture_start_cycle = core_cycle;
     model.take_beat(data, last);
     if (model.capture_done()) begin
@@ -392,8 +405,8 @@
   endfunction
 
   function automatic string describe_beat(logic [63:0] beat);
-    return $sformatf("bin %0d hypothesis %0d magnitude %0d flag %0d bits 55:49 %h frame %0d",
-                     beat[47:40], beat[39:32], beat[31:0], beat[48], beat[55:49], beat[63:56]);
+    return $sformatf("bin %0d hypothesis %0d magnitude %0d flag %0d aborted %0d bits 55:50 %h frame %0d",
+                     beat[47:40], beat[39:32], beat[31:0], beat[48], beat[49], beat[55:50], beat[63:56]);
   endfunction
 
   // SPECTRUM SOURCE
@@ -420,6 +433,11 @@
       last_spec_cycle = core_cycle;
       beat_taken(spec_tdata, spec_tlast);
     end
+    if (abort_probe && spec_ready_before && !spec_tready) begin
+      abort_cycle = core_cycle - 1;
+      abort_probe = 1'b0;
+    end
+    spec_ready_before = spec_tready;
 
     if (det_valid_before && !det_ready_before && !core_reset_recent()) begin
       if (!det_tvalid) fail("det_tvalid fell before its beat was taken");
@@ -432,9 +450,12 @@
         fail($sformatf("unexpected detection beat %h", det_tdata));
       end else begin
         expected = expected_queue.pop_front();
-        if (det_tdata[55:0] !== expected.beat[55:0])
+        if (det_tdata[48:0] !== expected.beat[48:0] || det_tdata[55:50] !== expected.beat[55:50])
           fail($sformatf("detection beat %0d: expected %s, got %s", beats_received % BINS,
                          describe_beat(expected.beat), describe_beat(det_tdata)));
+        if (det_tdata[49] !== expected.beat[49])
+          fail($sformatf("detection beat of bin %0d: ABORTED (bit 49) is %b, the model expects %b for frame %0d",
+                         expected.beat[47:40], det_tdata[49], expected.beat[49], expected.beat[63:56]));
         if (det_tdata[63:56] !== expected.beat[63:56])
           fail($sformatf("detection beat of bin %0d: FRAME %0d, the model expects %0d", expected.beat[47:40],
                          det_tdata[63:56], expected.beat[63:56]));
@@ -467,11 +488,13 @@
       spec_tvalid = 1'b0;
       spec_taken = 1'b0;
     end
-    if (!spec_tvalid && stimulus.beats.size() > 0 && flow_percent() >= source_gap_percent) begin
+    if (!spec_tvalid && stimulus.beats.size() > 0 && flow_percent() >= source_gap_percent
+        && !(frame_beats == source_hold_index && core_cycle < source_release_cycle)) begin
       beat = stimulus.beats[0];
       spec_tvalid = 1'b1;
       spec_tlast = beat[32];
       spec_tdata = beat[31:0];
+      if (frame_beats == source_hold_index && hold_offer_cycle < 0) hold_offer_cycle = core_cycle;
     end
     if (!spec_tvalid) begin
       spec_tdata = xorshift(flow_state);
@@ -602,6 +625,12 @@
 
   int lanes = 0;  // read from ID
 
+  function automatic void check_id(logic [31:0] id, string what);
+    logic [31:0] expected;
+    expected = {16'h5244, 8'(lanes), ID_VERSION};
+    if (id !== expected) fail($sformatf("%s: ID reads %h, expected %h with version %h", what, id, expected, ID_VERSION));
+  endfunction
+
   // TEST SEQUENCES
   // The sequences sit in a class so that the simulator compiles each task once rather than
   // inlining it at every call.
@@ -688,6 +717,28 @@
       take_events(required, allowed, 60, what, events);
     endtask
 
+    // FORMAT_ERROR must be set exactly when the frame took a misplaced or missing spec_tlast, never
+    // for the abort itself. A format error just before the abort can come one event transfer after
+    // ABORTED, so EVENTS is read again.
+    task take_abort_events(logic [31:0] allowed, string what);
+      logic [31:0] events;
+      logic [31:0] late;
+      bit          format_error;
+
+      format_error = model.format_error;
+      take_events(ABORTED, allowed | FORMAT_ERROR, 40, what, events);
+      fabric_wait(16);
+      read_register(EVENTS_ADDR, late);
+      if ((late & ~(allowed | FORMAT_ERROR)) != 0)
+        fail($sformatf("%s: EVENTS %h after ABORTED, expected at most %h", what, late, allowed | FORMAT_ERROR));
+      if (late != 0) write_register(EVENTS_ADDR, late);
+      events |= late;
+      if (format_error && !(events & FORMAT_ERROR))
+        fail($sformatf("%s: FORMAT_ERROR clear after the abort, but the frame had a format error (EVENTS %h)", what, events));
+      if (!format_error && (events & FORMAT_ERROR))
+        fail($sformatf("%s: FORMAT_ERROR set by the abort in a frame without a format error (EVENTS %h)", what, events));
+    endtask
+
     // CONFIGURATION
     function rdi_config_t make_config(int hyp_count, int shift_base, int shift_step,
                                       int phase_base, int phase_step);
@@ -828,8 +879,7 @@
     task check_fabric_reset_values(string what);
       logic [31:0] id;
       read_register(ID_ADDR, id);
-      if (id[31:16] != 16'h5244 || id[7:0] != ID_VERSION || id[15:8] != lanes)
-        fail($sformatf("%s: ID %h", what, id));
+      check_id(id, what);
       expect_register(COMMAND_ADDR, 32'h0, what);
       expect_register(IRQ_ENABLE_ADDR, 32'h0, what);
       expect_register(HYP_COUNT_ADDR, 32'h0, what);
@@ -860,10 +910,11 @@
 
       read_register(ID_ADDR, id);
       lanes = id[15:8];
-      if (id[31:16] != 16'h5244 || id[7:0] != ID_VERSION || lanes < 4 || lanes > 6) begin
+      if (id[31:16] != 16'h5244 || lanes < 4 || lanes > 6) begin
         fail($sformatf("ID reads %h", id));
         finish_run();
       end
+      check_id(id, "after power-on");
       expect_register(STATUS_ADDR, FLUSH, "STATUS after both resets");
       expect_register(EVENTS_ADDR, 32'h0, "EVENTS after both resets");
     endtask
@@ -976,8 +1027,7 @@
       write_register(ID_ADDR, 32'h0);
       write_register(STATUS_ADDR, 32'hffff_ffff);
       read_register(ID_ADDR, value);
-      if (value[31:16] != 16'h5244 || value[15:8] != lanes || value[7:0] != ID_VERSION)
-        fail($sformatf("ID after a write: %h", value));
+      check_id(value, "after a write to ID");
       expect_register(STATUS_ADDR, FLUSH, "STATUS after a write");
       expect_register(COMMAND_ADDR, 32'h0, "COMMAND reads as zero");
 
@@ -1097,7 +1147,7 @@
       wait_source_empty(2000, "chirps before the abort");
       core_wait(4);
       write_register(COMMAND_ADDR, ABORT);
-      take_events(ABORTED | FORMAT_ERROR, 32'h0, 40, "abort in capture", events);
+      take_abort_events(32'h0, "abort in capture");
       model.abort();
       capture_active = 1'b0;
       expect_frame();
@@ -1251,7 +1301,10 @@
       bus_step = 0;
       fork
         fabric_wait(150);
-        repeat (20) read_register(ID_ADDR, value);
+        repeat (20) begin
+          read_register(ID_ADDR, value);
+          check_id(value, "beside the walking bus");
+        end
       join
       bus_mode = 3;
       bus_step = 0;
@@ -1366,7 +1419,7 @@
         begin
           @(posedge fabric_rst_n);
           read_register(ID_ADDR, value);
-          if (value[31:16] != 16'h5244) fail($sformatf("ID %h read right after a fabric reset", value));
+          check_id(value, "right after a fabric reset");
         end
       join
       started_pending = 1'b0;
@@ -1544,11 +1597,10 @@
     // START HANDSHAKE
     // A frame of a few chirps, then an abort, processed with the configuration of its start.
     task short_frame(string what);
-      logic [31:0] events;
       for (int c = 0; c < 4; c++) stimulus.queue_chirp(c, BINS, BINS - 1);
       wait_source_empty(3000, what);
       write_register(COMMAND_ADDR, ABORT);
-      take_events(ABORTED | FORMAT_ERROR, STARTED, 40, what, events);
+      take_abort_events(STARTED, what);
       model.abort();
       capture_active = 1'b0;
       expect_frame();
@@ -1668,6 +1720,7 @@
 
       // The block still works
       read_register(ID_ADDR, id);
+      check_id(id, "after the handshake resets");
       cfg = make_config(lanes, 33, -17, 777, 2222);
       stimulus.random_frame(cfg, 6, 400);
       if (!stale_start) fail("bench error: the last start in a core reset did not reach the core");
@@ -1679,7 +1732,10 @@
     task test_malformed();
       rdi_config_t cfg;
       logic [31:0] status;
-      logic [31:0] events;
+      int          latency;  // core cycles from an abort's request to the core
+      int          aim;
+      int          offset;
+      bit [2:0]    met;      // offsets -1, 0 and 1 seen
 
       // Overlong and early chirps in one frame
       cfg = make_config(lanes, 64, 12, 300, 2600);
@@ -1721,7 +1777,7 @@
       stimulus.queue_chirp(6, 1, 0);
       while (model.chirp < 7) @(posedge core_clk);
       write_register(COMMAND_ADDR, ABORT);
-      take_events(ABORTED | FORMAT_ERROR, STARTED, 40, "abort during a zero fill", events);
+      take_abort_events(STARTED, "abort during a zero fill");
       started_pending = 1'b0;
       model.abort();
       capture_active = 1'b0;
@@ -1755,13 +1811,91 @@
       core_wait(50);
       expect_register(STATUS_ADDR, BUSY | CAPTURE | FLUSH, "waiting for spec_tlast");
       write_register(COMMAND_ADDR, ABORT);
-      take_events(ABORTED | FORMAT_ERROR, STARTED, 40, "abort of a chirp without spec_tlast", events);
+      take_abort_events(STARTED, "abort of a chirp without spec_tlast");
       started_pending = 1'b0;
       model.abort();
       capture_active = 1'b0;
       expect_frame();
+
+      // A fabric reset leaves the frame's flags alone
+      fabric_reset(16);
+      fabric_wait(3);
+      check_fabric_reset_values("fabric reset after an abort");
       finish_frame(32'h0, 32'h0, 20000, "aborted frame");
       expect_register(STATUS_ADDR, FLUSH, "after the aborted frame");
+
+      // Aborts swept across an early spec_tlast, in whole core cycles. The clock crossing moves the
+      // abort by a cycle from trial to trial, so the sweep goes on until offsets -1, 0 and 1 have
+      // all been met.
+      cfg = make_config(1, 0, 0, 0, 0);
+      latency = 4;
+      met = '0;
+      for (int trial = 0; trial < 12; trial++) begin
+        if (trial < 5) aim = trial - 2;
+        else if (met == 3'b111) break;
+        else if (!met[1]) aim = 0;
+        else if (!met[0]) aim = -1;
+        else aim = 1;
+        abort_trial(cfg, aim, latency, offset);
+        if (offset >= -1 && offset <= 1) met[offset + 1] = 1'b1;
+      end
+      if (met != 3'b111) fail($sformatf("bench error: the abort trials missed one of the offsets -1 to 1 (%b)", met));
+    endtask
+
+    // One abort near an early spec_tlast on bin 126 of chirp 1. That spec_tlast raises a format error
+    // but leaves the port open, so spec_tready shows the abort's cycle whichever comes first. The
+    // source holds the spec_tlast beat back until the cycle that the aim asks for, and the offset is
+    // the cycle that offered it less the abort's. The beat is taken only at offsets up to 0. A core
+    // reset ends the frame, so the trial costs no processing.
+    task abort_trial(rdi_config_t cfg, int aim, inout int latency, output int offset);
+      int     hold_index;
+      longint request_cycle;
+      longint start;
+      bit     seen;
+      string  what;
+
+      start_frame(cfg);
+      hold_index = BINS + 126;
+      frame_beats = 0;
+      abort_cycle = -1;
+      hold_offer_cycle = -1;
+      source_hold_index = hold_index;
+      source_release_cycle = 64'h7fff_ffff_ffff_ffff;
+      abort_probe = 1'b1;
+      stimulus.queue_chirp(0, BINS, BINS - 1);
+      stimulus.queue_chirp(1, 127, 126);
+      stimulus.queue_chirp(2, BINS, BINS - 1);
+
+      // The abort is aimed a few cycles past bin 125, and its request leaves at a fabric edge.
+      while (frame_beats < hold_index && frame_beats < hold_index + 4 - latency) @(posedge core_clk);
+      @(posedge fabric_clk);
+      request_cycle = core_cycle;
+      source_release_cycle = request_cycle + latency + aim;
+      write_register(COMMAND_ADDR, ABORT);
+      start = core_cycle;
+      while ((abort_cycle < 0 || hold_offer_cycle < 0) && core_cycle - start < 100) @(posedge core_clk);
+      source_hold_index = -1;
+      abort_probe = 1'b0;
+      seen = abort_cycle >= 0 && hold_offer_cycle >= 0;
+      offset = seen ? int'(hold_offer_cycle - abort_cycle) : 99;
+      if (seen) latency = int'(abort_cycle - request_cycle);
+      what = $sformatf("abort with an early spec_tlast offered %0d cycles after it", offset);
+      if (!seen)
+        fail($sformatf("abort near an early spec_tlast: spec_tready did not fall (%0d) or the spec_tlast was not offered (%0d)",
+                       abort_cycle, hold_offer_cycle));
+      else if (model.format_error != (offset <= 0))
+        fail($sformatf("bench error: %s, but the model took it %0d", what, model.format_error));
+      note($sformatf("%s, %0d cycles after the request", what, latency));
+      take_abort_events(STARTED, what);
+      started_pending = 1'b0;
+      model.abort();
+      capture_active = 1'b0;
+
+      stimulus.beats = stimulus.beats[0:0];
+      core_phase(0.3);
+      core_reset(16);
+      wait_source_empty(100, "after an abort trial");
+      check_after_core_reset(32'h0, 32'h0, "abort trial");
     endtask
 
     // MULTI-PASS
diff -ruN a/tests/idle/rdi_idle_tb.sv b/tests/idle/rdi_idle_tb.sv
--- a/tests/idle/rdi_idle_tb.sv
+++ b/tests/idle/rdi_idle_tb.sv
@@ -628,7 +628,7 @@
       quiet = 1'b0;
       idle = 1'b0;
       write_register(COMMAND_ADDR, ABORT);
-      wait_events(32'h30, 60, "abort in capture");
+      wait_events(32'h20, 60, "abort in capture");
       model.abort();
       capture_active = 1'b0;
       model.predict(frame_config);
