diff -ruN a/rtl/rdi_detect.sv b/rtl/rdi_detect.sv
--- a/rtl/rdi_detect.sv	2026-12-25 18:39:25.187225301 +0000
+++ b/rtl/rdi_detect.sv	2026-12-25 18:41:10.184097056 +0000
@@ -262,17 +262,33 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (best_ready) begin
-      update_address <= job_bin;
-      update_data    <= {24'd0, 2'd0, best_hyp, best};
-    end
+  // UPDATE CLOCKS
+  // The entry to write and the stored magnitude each load once a bin, so their clocks run only
+  // on those edges.
+  logic update_clk;
+  logic stored_clk;
+
+  rdi_clock_gate u_update_gate (
+    .clk         (clk),
+    .enable      (best_ready),
+    .test_enable (scan_en),
+    .gated_clk   (update_clk)
+  );
+
+  rdi_clock_gate u_stored_gate (
+    .clk         (clk),
+    .enable      (update_step == UPDATE_READ),
+    .test_enable (scan_en),
+    .gated_clk   (stored_clk)
+  );
+
+  always_ff @(posedge update_clk) begin
+    update_address <= job_bin;
+    update_data    <= {24'd0, 2'd0, best_hyp, best};
   end
 
-  always_ff @(posedge clk) begin
-    if (update_step == UPDATE_READ) begin
-      stored_magnitude <= buffer_read_data[31:0];
-    end
+  always_ff @(posedge stored_clk) begin
+    stored_magnitude <= buffer_read_data[31:0];
   end
 
   // DRAIN READ
diff -ruN a/rtl/rdi_engine.sv b/rtl/rdi_engine.sv
--- a/rtl/rdi_engine.sv	2026-12-25 18:39:25.186369325 +0000
+++ b/rtl/rdi_engine.sv	2026-12-25 18:40:55.049789696 +0000
@@ -55,6 +55,7 @@
   ) u_sequencer (
     .clk               (clk),
     .rst               (rst),
+    .scan_en           (scan_en),
     .hyp_count         (hyp_count),
     .shift_base        (shift_base),
     .shift_step        (shift_step),
@@ -87,6 +88,7 @@
   rdi_store u_store (
     .clk             (clk),
     .rst             (rst),
+    .scan_en         (scan_en),
     .wr_en           (wr_en),
     .wr_chirp        (wr_chirp),
     .wr_word         (wr_word),
@@ -136,6 +138,10 @@
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic lane_clk;
+    logic datapath_clk;
+    logic result_clk;
+    logic datapath_enable;
+    logic result_enable;
 
     rdi_clock_gate u_gate (
       .clk         (clk),
@@ -144,10 +150,28 @@
       .gated_clk   (lane_clk)
     );
 
+    // Both gates take the lane clock's enable as well, so that their registers see a subset of
+    // the lane clock's edges.
+    rdi_clock_gate u_datapath_gate (
+      .clk         (clk),
+      .enable      (lane_clock_enable & datapath_enable),
+      .test_enable (scan_en),
+      .gated_clk   (datapath_clk)
+    );
+
+    rdi_clock_gate u_result_gate (
+      .clk         (clk),
+      .enable      (lane_clock_enable & result_enable),
+      .test_enable (scan_en),
+      .gated_clk   (result_clk)
+    );
+
     rdi_lane #(
       .TAGS (lane == 0)
     ) u_lane (
       .clk            (lane_clk),
+      .datapath_clk   (datapath_clk),
+      .result_clk     (result_clk),
       .rst            (rst),
       .chirp_first    (chirp_first[lane]),
       .chirp_last     (chirp_last),
@@ -168,7 +192,9 @@
       .res_hyp_base   (lane_res_hyp_base[lane]),
       .res_lane_valid (res_lane_valid[lane]),
       .res_acc_i      (res_acc_i[32*lane +: 32]),
-      .res_acc_q      (res_acc_q[32*lane +: 32])
+      .res_acc_q      (res_acc_q[32*lane +: 32]),
+      .datapath_enable (datapath_enable),
+      .result_enable  (result_enable)
     );
   end
 
diff -ruN a/rtl/rdi_lane.sv b/rtl/rdi_lane.sv
--- a/rtl/rdi_lane.sv	2026-12-25 18:39:25.186421493 +0000
+++ b/rtl/rdi_lane.sv	2026-12-25 18:40:55.049479955 +0000
@@ -3,6 +3,8 @@
   parameter bit TAGS = 1'b0                  // this lane also keeps the shared result tags
 ) (
   input  logic               clk,            // gated lane clock
+  input  logic               datapath_clk,   // gated while no hypothesis of this lane is in flight
+  input  logic               result_clk,     // gated but on the result edge
   input  logic               rst,
 
   // S0 TOKEN
@@ -29,29 +31,43 @@
   output logic [5:0]         res_hyp_base,
   output logic               res_lane_valid,
   output logic [31:0]        res_acc_i,
-  output logic [31:0]        res_acc_q
+  output logic [31:0]        res_acc_q,
+
+  // CLOCK ENABLES
+  output logic               datapath_enable,
+  output logic               result_enable
 );
 
   // PIPELINE FLAGS
   // Bit n belongs to the token that left S0 n cycles ago, as do the indices of the delays below.
   logic [9:1]  first_flag;
   logic [10:1] last_flag;
+  logic [9:1]  valid_flag;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       first_flag <= '0;
       last_flag  <= '0;
+      valid_flag <= '0;
     end else begin
       first_flag <= {first_flag[8:1], chirp_first};
       last_flag  <= {last_flag[9:1], chirp_last};
+      valid_flag <= {valid_flag[8:1], lane_valid};
     end
   end
 
+  // DATA PATH CLOCK
+  // In a pass without a hypothesis for this lane its data path stops once the last token of the
+  // pass before has reached the accumulators. The results of such a pass are never read, since
+  // the lane-valid bit travels on the lane clock.
+  assign datapath_enable = lane_valid | (|valid_flag);
+  assign result_enable   = last_flag[10];
+
   // S1 POSITION AND PHASE
   logic signed [27:0] position;
   logic [15:0]        phase;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge datapath_clk) begin
     if (chirp_first) begin
       position <= {13'd0, bin, 8'd0};
       phase    <= 16'd0;
@@ -71,7 +87,7 @@
   logic [6:3][3:0] weight;
   logic [6:2][9:0] turn;                     // phase bits 15:6
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge datapath_clk) begin
     fraction <= position[11:4];
     turn     <= {turn[5:2], phase[15:6]};
     offset   <= {offset[5:3], fraction[7:4] - {window_word, 1'b0}};
@@ -88,7 +104,7 @@
 
   assign window_shifted = window >> {offset[6], 5'd0};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge datapath_clk) begin
     near_i      <= window_shifted[0][15:0];
     near_q      <= window_shifted[0][31:16];
     far_i       <= window_shifted[1][15:0];
@@ -101,7 +117,7 @@
   logic signed [9:0] sine;
 
   rdi_trig u_trig (
-    .clk    (clk),
+    .clk    (datapath_clk),
     .phase  (turn[6]),
     .cosine (cosine),
     .sine   (sine)
@@ -132,7 +148,7 @@
   logic signed [15:0] sample_i;
   logic signed [15:0] sample_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge datapath_clk) begin
     sample_i <= interpolate(near_i, far_i, pair_weight);
     sample_q <= interpolate(near_q, far_q, pair_weight);
   end
@@ -143,7 +159,7 @@
   logic signed [25:0] product_q_cos;
   logic signed [25:0] product_i_sin;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge datapath_clk) begin
     product_i_cos <= sample_i * cosine;
     product_q_sin <= sample_q * sine;
     product_q_cos <= sample_q * cosine;
@@ -159,7 +175,7 @@
   assign kept_i = first_flag[9] ? 32'sd0 : acc_i;
   assign kept_q = first_flag[9] ? 32'sd0 : acc_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge datapath_clk) begin
     acc_i <= kept_i + {{6{product_i_cos[25]}}, product_i_cos} + {{6{product_q_sin[25]}}, product_q_sin};
     acc_q <= kept_q + {{6{product_q_cos[25]}}, product_q_cos} - {{6{product_i_sin[25]}}, product_i_sin};
   end
@@ -183,11 +199,9 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (last_flag[10]) begin
-      res_acc_i <= acc_i;
-      res_acc_q <= acc_q;
-    end
+  always_ff @(posedge result_clk) begin
+    res_acc_i <= acc_i;
+    res_acc_q <= acc_q;
   end
 
   // SHARED RESULT TAGS
diff -ruN a/rtl/rdi_sequencer.sv b/rtl/rdi_sequencer.sv
--- a/rtl/rdi_sequencer.sv	2026-12-25 18:39:25.186600920 +0000
+++ b/rtl/rdi_sequencer.sv	2026-12-25 18:40:34.228860574 +0000
@@ -4,6 +4,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   scan_en,
 
   // FRAME
   input  logic [5:0]             hyp_count,
@@ -131,15 +132,28 @@
 
   // RATES
   // The first rates are formed over two edges, the lane multiples of the steps at the start and the
-  // bases added in setup, so that no cycle holds a multiple and a sum in series.
-  always_ff @(posedge clk) begin
+  // bases added in setup, so that no cycle holds a multiple and a sum in series. The rates hold
+  // through each pass, so their clock runs only on the three edges that change them.
+  logic rate_enable;
+  logic rate_clk;
+
+  assign rate_enable = accept | setup | pass_end;
+
+  rdi_clock_gate u_rate_gate (
+    .clk         (clk),
+    .enable      (rate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (rate_clk)
+  );
+
+  always_ff @(posedge rate_clk) begin
     if (accept) begin
       shift_pass_step <= shift_step_wide * 22'(LANES);
       phase_pass_step <= phase_step * 16'(LANES);
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rate_clk) begin
     if (accept) begin
       shift_rate <= shift_lane_step;
       phase_rate <= phase_lane_step;
@@ -148,7 +162,7 @@
         shift_rate[lane] <= shift_rate[lane] + shift_base_wide;
         phase_rate[lane] <= phase_rate[lane] + phase_base;
       end
-    end else if (pass_end) begin
+    end else begin
       for (int lane = 0; lane < LANES; lane++) begin
         shift_rate[lane] <= shift_rate[lane] + shift_pass_step;
         phase_rate[lane] <= phase_rate[lane] + phase_pass_step;
diff -ruN a/rtl/rdi_store.sv b/rtl/rdi_store.sv
--- a/rtl/rdi_store.sv	2026-12-25 18:39:25.186767442 +0000
+++ b/rtl/rdi_store.sv	2026-12-25 18:40:29.019554842 +0000
@@ -2,6 +2,7 @@
 module rdi_store (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
 
   // CAPTURE WRITE
   input  logic             wr_en,
@@ -44,9 +45,22 @@
 
     always_ff @(posedge clk) begin
       address <= write_here ? {wr_chirp, wr_word[5:3]} : bank_address[bank];
-      if (write_here) begin
-        write_data <= wr_data;
-      end
+    end
+
+    // WRITE DATA CLOCK
+    // The write word holds from one write of this bank to the next, so its clock runs only on
+    // a write.
+    logic write_clk;
+
+    rdi_clock_gate u_write_gate (
+      .clk         (clk),
+      .enable      (write_here),
+      .test_enable (scan_en),
+      .gated_clk   (write_clk)
+    );
+
+    always_ff @(posedge write_clk) begin
+      write_data <= wr_data;
     end
 
     rdi_sram_256x64 u_bank (
diff -ruN a/tests/idle/rdi_idle_tb.sv b/tests/idle/rdi_idle_tb.sv
--- a/tests/idle/rdi_idle_tb.sv	2026-12-25 18:39:25.188925921 +0000
+++ b/tests/idle/rdi_idle_tb.sv	2026-12-25 18:59:53.900742588 +0000
@@ -7,20 +7,33 @@
 package rdi_idle_pkg;
   typedef enum int {
     GATE_LANE,
+    GATE_LANE_DATAPATH,
+    GATE_LANE_RESULT,
     GATE_WINDOW,
+    GATE_STORE_WRITE,
+    GATE_SEQUENCER_RATE,
     GATE_CAPTURE,
     GATE_DETECT,
     GATE_UNKNOWN
   } gate_kind_t;
 
+  localparam int RESULT_SPACING = 32;  // core cycles between result edges, one bin
+  localparam int PASS_EDGES = 12;      // data path edges a pass for setup and drain
+
   bit    quiet = 1'b0;
   bit    idle = 1'b0;
+  bit    processing = 1'b0;            // from the last chirp-store write of a frame until idle
+  bit    in_reset = 1'b1;              // from the core reset pin falling until quiet after it
+  real   core_period = 0.88889;
   string test_name = "frames";
   int    errors = 0;
 
   string      gate_path [$];
   gate_kind_t gate_kind [$];
-  longint     gate_busy_edges [$];  // edges outside quiet, which show that a probe sees its clock
+  int         gate_index [$];       // lane or bank, -1 elsewhere
+  longint     gate_busy_edges [$];  // edges outside quiet (idle for store writes), which show that a probe sees its clock
+  longint     gate_frame_edges [$];
+  realtime    gate_last_edge [$];
   string      bank_path [$];
   longint     bank_busy_reads [$];  // reads outside quiet
 
@@ -30,6 +43,19 @@
     return 1'b0;
   endfunction
 
+  // The number in brackets after the given generate name, or -1.
+  function automatic int index_after(string text, string name);
+    int value;
+    for (int i = 0; i + name.len() <= text.len(); i++)
+      if (text.substr(i, i + name.len() - 1) == name) begin
+        value = 0;
+        for (int j = i + name.len(); j < text.len() && text[j] >= "0" && text[j] <= "9"; j++)
+          value = 10 * value + int'(text[j] - "0");
+        return value;
+      end
+    return -1;
+  endfunction
+
   // The instance below dut, without the probe's own name.
   function automatic string place(string path);
     int from;
@@ -55,16 +81,37 @@
     $error("%s", message);
   endfunction
 
+  // Flattened builds keep the hierarchy in the cell's name, so the same words sort both builds.
   function automatic int add_gate(string path);
     gate_kind_t kind;
-    if (contains(path, "g_lane")) kind = GATE_LANE;
-    else if (contains(path, "u_window_gate")) kind = GATE_WINDOW;
-    else if (contains(path, "u_capture")) kind = GATE_CAPTURE;
-    else if (contains(path, "u_detect")) kind = GATE_DETECT;
-    else kind = GATE_UNKNOWN;
+    int index;
+    index = -1;
+    if (contains(path, "g_lane[")) begin
+      index = index_after(path, "g_lane[");
+      if (contains(path, ".u_gate.")) kind = GATE_LANE;
+      else if (contains(path, ".u_datapath_gate.")) kind = GATE_LANE_DATAPATH;
+      else if (contains(path, ".u_result_gate.")) kind = GATE_LANE_RESULT;
+      else kind = GATE_UNKNOWN;
+    end else if (contains(path, "u_window_gate")) begin
+      kind = GATE_WINDOW;
+    end else if (contains(path, "u_store.") && contains(path, ".u_write_gate.")) begin
+      kind = GATE_STORE_WRITE;
+      index = index_after(path, "g_bank[");
+    end else if (contains(path, "u_sequencer.") && contains(path, ".u_rate_gate.")) begin
+      kind = GATE_SEQUENCER_RATE;
+    end else if (contains(path, "u_capture")) begin
+      kind = GATE_CAPTURE;
+    end else if (contains(path, "u_detect")) begin
+      kind = GATE_DETECT;
+    end else begin
+      kind = GATE_UNKNOWN;
+    end
     gate_path.push_back(place(path));
     gate_kind.push_back(kind);
+    gate_index.push_back(index);
     gate_busy_edges.push_back(0);
+    gate_frame_edges.push_back(0);
+    gate_last_edge.push_back(-1.0);
     return gate_path.size() - 1;
   endfunction
 
@@ -75,10 +122,30 @@
   endfunction
 
   function automatic void gate_edge(int id);
-    if (!quiet) gate_busy_edges[id]++;
+    realtime spacing;
+    if (gate_kind[id] == GATE_STORE_WRITE ? !idle : !quiet) gate_busy_edges[id]++;
+    gate_frame_edges[id]++;
     case (gate_kind[id])
       GATE_LANE:
         if (quiet) violation($sformatf("lane clock %s rose while the core is idle or capturing", gate_path[id]));
+      GATE_LANE_DATAPATH:
+        if (quiet) violation($sformatf("lane data path clock %s rose while the core is idle or capturing", gate_path[id]));
+      GATE_LANE_RESULT: begin
+        // Edges fall on core edges, so half a period of margin is enough. Edges before the reset
+        // has acted come from the start state and are not paired.
+        spacing = $realtime - gate_last_edge[id];
+        if (quiet)
+          violation($sformatf("lane result clock %s rose while the core is idle or capturing", gate_path[id]));
+        else if (!in_reset && gate_last_edge[id] >= 0.0 && spacing < (RESULT_SPACING - 0.5) * core_period)
+          violation($sformatf("lane result clock %s rose %0d core cycles after its previous edge, at least %0d apart",
+                              gate_path[id], longint'(spacing / core_period), RESULT_SPACING));
+        if (!in_reset) gate_last_edge[id] = $realtime;
+      end
+      GATE_STORE_WRITE:
+        if (idle) violation($sformatf("chirp store write clock %s rose while the core is idle", gate_path[id]));
+        else if (processing) violation($sformatf("chirp store write clock %s rose while the core is processing", gate_path[id]));
+      GATE_SEQUENCER_RATE:
+        if (quiet) violation($sformatf("sequencer rate clock %s rose while the core is idle or capturing", gate_path[id]));
       GATE_WINDOW:
         if (quiet) violation($sformatf("window clock %s rose while the core is idle or capturing", gate_path[id]));
       GATE_DETECT:
@@ -89,6 +156,36 @@
     endcase
   endfunction
 
+  function automatic void frame_start();
+    foreach (gate_frame_edges[id]) gate_frame_edges[id] = 0;
+  endfunction
+
+  // Edges since the start of a frame that ran to its last detection beat. A lane's data path runs
+  // in the passes that give it a hypothesis (lane k in pass p when k < H - lanes * p).
+  function automatic void frame_check(int hypotheses, int lanes, int pass_cycles);
+    int     passes;
+    int     held;
+    longint limit;
+    passes = (hypotheses + lanes - 1) / lanes;
+    foreach (gate_kind[id])
+      case (gate_kind[id])
+        GATE_LANE_DATAPATH: begin
+          held = 0;
+          for (int pass = 0; pass < passes; pass++)
+            if (gate_index[id] < hypotheses - lanes * pass) held++;
+          limit = longint'(pass_cycles) * held + PASS_EDGES * passes;
+          if (gate_frame_edges[id] > limit)
+            violation($sformatf("lane data path clock %s rose %0d times in a frame of %0d hypotheses, at most %0d (%0d of %0d passes)",
+                                gate_path[id], gate_frame_edges[id], hypotheses, limit, held, passes));
+        end
+        GATE_SEQUENCER_RATE:
+          if (gate_frame_edges[id] != passes + 2)
+            violation($sformatf("sequencer rate clock %s rose %0d times in a frame of %0d hypotheses, expected %0d",
+                                gate_path[id], gate_frame_edges[id], hypotheses, passes + 2));
+        default: ;
+      endcase
+  endfunction
+
   // One edge of a bank's clock, with the pins that the macro samples there.
   function automatic void bank_edge(int id, logic chip_enable, logic write_enable, logic [7:0] address);
     if (chip_enable !== 1'b0 && write_enable !== 1'b1) begin
@@ -128,6 +225,7 @@
   import rdi_model_pkg::*;
   import rdi_idle_pkg::quiet;
   import rdi_idle_pkg::idle;
+  import rdi_idle_pkg::processing;
 
   bind ICGx2_ASAP7_75t_L rdi_idle_gate_probe u_idle_probe (.GCLK(GCLK));
   bind fakeram_256x64 rdi_idle_bank_probe u_idle_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
@@ -168,6 +266,7 @@
 
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
+    rdi_idle_pkg::core_period = core_period;
     forever #(core_period / 2.0) core_clk = ~core_clk;
   end
 
@@ -238,6 +337,7 @@
   longint quiet_cycles = 0;
   longint idle_cycles = 0;
   longint state_quiet_cycles = 0;  // cycles with the frame control idle or capturing, out of reset
+  longint processing_cycles = 0;
 
   function automatic void fail(string message);
     rdi_idle_pkg::violation(message);
@@ -265,6 +365,7 @@
   int     core_high_edges = 0;
   bit     reset_rearm = 1'b0;       // quiet and idle return once the core has left reset
   longint quiet_at_cycle = -1;      // quiet and idle return at this core cycle
+  longint processing_at_cycle = -1;
 
   // FRAME MODEL AND SCOREBOARD
   rdi_frame_model model = new();
@@ -284,6 +385,8 @@
       quiet = 1'b0;
       idle = 1'b0;
       capture_active = 1'b0;
+      // The store takes this beat's word on the second edge from here, the last of capture.
+      processing_at_cycle = core_cycle + 2;
       model.predict(frame_config);
       for (int b = 0; b < BINS; b++) expected_queue.push_back({b == BINS - 1, model.expected[b]});
     end
@@ -336,6 +439,7 @@
 
     if (quiet) quiet_cycles++;
     if (idle) idle_cycles++;
+    if (processing) processing_cycles++;
 `ifdef RDI_IDLE_STATE_CHECK
     // The frame control's phase is IDLE (0) or CAPTURE (1) whenever the bench calls the core quiet.
     if (quiet && (dut.u_frame.rst !== 1'b0 || 2'(dut.u_frame.phase) > 2'd1))
@@ -344,6 +448,8 @@
       fail($sformatf("bench error: idle with the frame control in phase %0d", dut.u_frame.phase));
     if (quiet && dut.u_engine.u_sequencer.busy !== 1'b0)
       fail("bench error: quiet with the sequencer busy");
+    if (processing && (dut.u_frame.rst !== 1'b0 || 2'(dut.u_frame.phase) == 2'd1))
+      fail($sformatf("bench error: processing with the frame control in phase %0d, reset %b", dut.u_frame.phase, dut.u_frame.rst));
     if (dut.u_frame.rst === 1'b0 && 2'(dut.u_frame.phase) <= 2'd1) state_quiet_cycles++;
 `endif
   endtask
@@ -371,19 +477,26 @@
       core_high_edges = 0;
       quiet = 1'b0;
       idle = 1'b0;
+      processing = 1'b0;
+      processing_at_cycle = -1;
+      rdi_idle_pkg::in_reset = 1'b1;
     end else begin
       if (core_pin_low) core_high_edges = 0;
       core_pin_low = 1'b0;
       core_high_edges++;
       if (reset_rearm && core_high_edges >= RESET_QUIET_EDGES) begin
         reset_rearm = 1'b0;
+        rdi_idle_pkg::in_reset = 1'b0;
         quiet = 1'b1;
         idle = 1'b1;
       end
     end
+    if (core_cycle == processing_at_cycle) processing = 1'b1;
     if (core_cycle == quiet_at_cycle) begin
+      rdi_idle_pkg::frame_check(frame_config.hyp_count, lanes, BINS * CHIRPS);
       quiet = 1'b1;
       idle = 1'b1;
+      processing = 1'b0;
     end
   endtask
 
@@ -544,6 +657,7 @@
       model.start_accepted();
       @(posedge core_clk);
       #(DRIVE_DELAY);
+      rdi_idle_pkg::frame_start();
       idle = 1'b0;
       write_register(COMMAND_ADDR, START);
       if (status & FLUSH) wait_events(STARTED, 60, "start with FLUSH set");
@@ -633,6 +747,11 @@
       capture_active = 1'b0;
       model.predict(frame_config);
       for (int b = 0; b < BINS; b++) expected_queue.push_back({b == BINS - 1, model.expected[b]});
+
+      // Capture ends with the zero fill. STATUS shows that a few cycles late, so the window of
+      // processing opens late but never early.
+      wait_status(CAPTURE, 32'h0, 1500, "zero fill after the abort", status);
+      processing = 1'b1;
       finish_frame(40000, "aborted frame");
 
       // FLUSH is set: beats offered while idle are taken and dropped, with no store access.
@@ -662,9 +781,11 @@
   initial begin
     longint unsigned seed;
     string name;
-    int lane_gates;
-    int window_gates;
-    int other_gates;
+    int kind_gates [rdi_idle_pkg::GATE_UNKNOWN + 1];
+    int index_limit;
+    bit index_taken [string];
+    string key;
+    string counts;
 
     if ($value$plusargs("seed=%d", seed)) begin
       data_state ^= seed * 64'h9e3779b97f4a7c15;
@@ -674,20 +795,39 @@
 
     sequences.power_on();
 
-    // Every probe is in place and sees its clock.
-    lane_gates = 0;
-    window_gates = 0;
-    other_gates = 0;
-    foreach (rdi_idle_pkg::gate_kind[id])
+    // Every probe is in place and sees its clock, with three gates in each lane and a write gate
+    // in each bank.
+    foreach (kind_gates[kind]) kind_gates[kind] = 0;
+    foreach (rdi_idle_pkg::gate_kind[id]) begin
+      kind_gates[rdi_idle_pkg::gate_kind[id]]++;
+      index_limit = 0;
       case (rdi_idle_pkg::gate_kind[id])
-        rdi_idle_pkg::GATE_LANE:    lane_gates++;
-        rdi_idle_pkg::GATE_WINDOW:  window_gates++;
+        rdi_idle_pkg::GATE_LANE, rdi_idle_pkg::GATE_LANE_DATAPATH, rdi_idle_pkg::GATE_LANE_RESULT: index_limit = lanes;
+        rdi_idle_pkg::GATE_STORE_WRITE: index_limit = 8;
         rdi_idle_pkg::GATE_UNKNOWN: fail($sformatf("clock gate %s belongs to no known unit", rdi_idle_pkg::gate_path[id]));
-        default:                    other_gates++;
+        default: ;
       endcase
-    if (lane_gates != lanes || window_gates != 1 || other_gates != 2 || rdi_idle_pkg::bank_path.size() != 8)
-      fail($sformatf("probes: %0d lane, %0d window and %0d other clock gates, %0d banks; expected %0d, 1, 2 and 8",
-                     lane_gates, window_gates, other_gates, rdi_idle_pkg::bank_path.size(), lanes));
+      if (index_limit > 0) begin
+        key = $sformatf("%0d %0d", rdi_idle_pkg::gate_kind[id], rdi_idle_pkg::gate_index[id]);
+        if (rdi_idle_pkg::gate_index[id] < 0 || rdi_idle_pkg::gate_index[id] >= index_limit || index_taken.exists(key))
+          fail($sformatf("clock gate %s: lane or bank %0d is outside 0 to %0d or has this gate twice",
+                         rdi_idle_pkg::gate_path[id], rdi_idle_pkg::gate_index[id], index_limit - 1));
+        index_taken[key] = 1'b1;
+      end
+    end
+    if (kind_gates[rdi_idle_pkg::GATE_LANE] != lanes || kind_gates[rdi_idle_pkg::GATE_LANE_DATAPATH] != lanes
+        || kind_gates[rdi_idle_pkg::GATE_LANE_RESULT] != lanes || kind_gates[rdi_idle_pkg::GATE_WINDOW] != 1
+        || kind_gates[rdi_idle_pkg::GATE_STORE_WRITE] != 8 || kind_gates[rdi_idle_pkg::GATE_SEQUENCER_RATE] != 1
+        || kind_gates[rdi_idle_pkg::GATE_CAPTURE] != 1 || kind_gates[rdi_idle_pkg::GATE_DETECT] != 3
+        || rdi_idle_pkg::bank_path.size() != 8) begin
+      counts = $sformatf("%0d lane, %0d lane data path, %0d lane result, %0d window, %0d store write, %0d sequencer",
+                         kind_gates[rdi_idle_pkg::GATE_LANE], kind_gates[rdi_idle_pkg::GATE_LANE_DATAPATH],
+                         kind_gates[rdi_idle_pkg::GATE_LANE_RESULT], kind_gates[rdi_idle_pkg::GATE_WINDOW],
+                         kind_gates[rdi_idle_pkg::GATE_STORE_WRITE], kind_gates[rdi_idle_pkg::GATE_SEQUENCER_RATE]);
+      fail($sformatf("probes: %s, %0d capture and %0d detection clock gates, %0d banks; expected %0d, %0d, %0d, 1, 8, 1, 1, 3 and 8",
+                     counts, kind_gates[rdi_idle_pkg::GATE_CAPTURE], kind_gates[rdi_idle_pkg::GATE_DETECT],
+                     rdi_idle_pkg::bank_path.size(), lanes, lanes, lanes));
+    end
     if (!quiet || !idle) fail("bench error: the core is not quiet after power-on");
 
     case (rdi_idle_pkg::test_name)
@@ -703,9 +843,13 @@
     endcase
 
     foreach (rdi_idle_pkg::gate_path[id])
-      if (rdi_idle_pkg::gate_kind[id] inside {rdi_idle_pkg::GATE_LANE, rdi_idle_pkg::GATE_WINDOW}
+      if (rdi_idle_pkg::gate_kind[id] inside {rdi_idle_pkg::GATE_LANE, rdi_idle_pkg::GATE_LANE_DATAPATH,
+                                              rdi_idle_pkg::GATE_LANE_RESULT, rdi_idle_pkg::GATE_WINDOW,
+                                              rdi_idle_pkg::GATE_SEQUENCER_RATE}
           && rdi_idle_pkg::gate_busy_edges[id] == 0)
         fail($sformatf("clock %s never rose in processing", rdi_idle_pkg::gate_path[id]));
+      else if (rdi_idle_pkg::gate_kind[id] == rdi_idle_pkg::GATE_STORE_WRITE && rdi_idle_pkg::gate_busy_edges[id] == 0)
+        fail($sformatf("clock %s never rose in capture", rdi_idle_pkg::gate_path[id]));
     foreach (rdi_idle_pkg::bank_path[id])
       if (rdi_idle_pkg::bank_busy_reads[id] == 0)
         fail($sformatf("bank %s was never read in processing", rdi_idle_pkg::bank_path[id]));
@@ -716,6 +860,7 @@
              core_cycle, frames_received, beats_received, discarded_beats);
     $display("quiet (idle or capturing) for %0d core cycles, idle for %0d; %0d clock gates and %0d banks watched",
              quiet_cycles, idle_cycles, rdi_idle_pkg::gate_path.size(), rdi_idle_pkg::bank_path.size());
+    $display("processing after the last chirp-store write for %0d core cycles", processing_cycles);
 `ifdef RDI_IDLE_STATE_CHECK
     $display("the frame control was idle or capturing, out of reset, for %0d core cycles", state_quiet_cycles);
 `endif
