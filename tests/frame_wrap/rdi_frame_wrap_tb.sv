`timescale 1ns/1ps
// Long run of short frames at the ports of the patched top, through the wrap of FRAME.
module rdi_frame_wrap_tb;
  import rdi_model_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ID_ADDR         = 8'h00;
  localparam logic [7:0] COMMAND_ADDR    = 8'h04;
  localparam logic [7:0] STATUS_ADDR     = 8'h08;
  localparam logic [7:0] EVENTS_ADDR     = 8'h0c;
  localparam logic [7:0] HYP_COUNT_ADDR  = 8'h14;
  localparam logic [7:0] SHIFT_BASE_ADDR = 8'h18;
  localparam logic [7:0] SHIFT_STEP_ADDR = 8'h1c;
  localparam logic [7:0] PHASE_BASE_ADDR = 8'h20;
  localparam logic [7:0] PHASE_STEP_ADDR = 8'h24;

  localparam logic [7:0]  ID_VERSION = 8'h02;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  localparam logic [31:0] BUSY       = 32'h01;
  localparam logic [31:0] CAPTURE    = 32'h02;
  localparam logic [31:0] CORE_RESET = 32'h04;
  localparam logic [31:0] HANDSHAKE  = 32'h08;
  localparam logic [31:0] FLUSH      = 32'h10;

  localparam logic [31:0] FRAME_DONE   = 32'h01;
  localparam logic [31:0] STARTED      = 32'h02;
  localparam logic [31:0] DROPPED      = 32'h04;
  localparam logic [31:0] REFUSED      = 32'h08;
  localparam logic [31:0] FORMAT_ERROR = 32'h10;

  localparam int  DEFAULT_STARTS = 260;
  localparam int  WRAP_STARTS = 257;       // frames 0 to 255, then 0 again
  localparam int  ERRORS_SHOWN = 10;       // the run stops at this many errors
  localparam int  FRAME_CYCLES = 20000;    // core cycles from a start to the frame's last beat
  localparam int  FABRIC_WAIT = 200;       // fabric cycles for an event or a status
  localparam real DRIVE_DELAY = 0.1;       // inputs change this long after a rising edge

  // CLOCKS
  real  core_period = 0.88889;
  real  fabric_period = 1.66667;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // PORTS
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [31:0]  spec_tdata = '0;
  logic         spec_tvalid = 1'b0;
  logic         spec_tlast = 1'b0;
  logic         spec_tready;
  logic [63:0]  det_tdata;
  logic         det_tvalid;
  logic         det_tlast;
  logic         det_tready = 1'b0;
  logic         ctrl_req = 1'b0;
  logic         ctrl_we = 1'b0;
  logic [7:0]   ctrl_addr = '0;
  logic [31:0]  ctrl_wdata = '0;
  logic         ctrl_ack;
  logic [31:0]  ctrl_rdata;
  logic         ctrl_irq;
  logic [127:0] pcw_in_data = '0;
  logic [15:0]  pcw_in_side = '0;
  logic [127:0] pcw_out_data;
  logic [15:0]  pcw_out_side;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rdi dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .spec_tdata   (spec_tdata),
    .spec_tvalid  (spec_tvalid),
    .spec_tlast   (spec_tlast),
    .spec_tready  (spec_tready),
    .det_tdata    (det_tdata),
    .det_tvalid   (det_tvalid),
    .det_tlast    (det_tlast),
    .det_tready   (det_tready),
    .ctrl_req     (ctrl_req),
    .ctrl_we      (ctrl_we),
    .ctrl_addr    (ctrl_addr),
    .ctrl_wdata   (ctrl_wdata),
    .ctrl_ack     (ctrl_ack),
    .ctrl_rdata   (ctrl_rdata),
    .ctrl_irq     (ctrl_irq),
    .pcw_in_data  (pcw_in_data),
    .pcw_in_side  (pcw_in_side),
    .pcw_out_data (pcw_out_data),
    .pcw_out_side (pcw_out_side),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RANDOM NUMBERS
  longint unsigned seed = 1;
  longint unsigned data_state = 64'h2545f4914f6cdd1d;
  longint unsigned flow_state = 64'h9e3779b97f4a7c15;

  // RESULTS
  int     starts_wanted = DEFAULT_STARTS;
  int     starts = 0;            // accepted starts since the core reset, each answered by STARTED
  int     frames_received = 0;   // frames whose 128 beats all came
  int     beats_checked = 0;
  int     wraps = 0;             // FRAME 0 on a frame after a frame with FRAME 255
  int     nonzero_beats = 0;     // beats checked with a magnitude above 0
  int     refused_starts = 0;
  int     dropped_starts = 0;
  int     dropped_aborts = 0;
  longint discarded_beats = 0;
  bit     frame_seen [256];
  int     last_frame_seen = -1;
  int     errors = 0;
  string  first_error = "";
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint watchdog_limit;
  bit     finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= ERRORS_SHOWN) $display("FRAME WRAP ERROR at %0t ps: %s", $time, message);
  endfunction

  // Ends the run with its figures and one verdict line.
  task automatic finish_run();
    int values_seen;
    if (finished) return;
    finished = 1'b1;
    values_seen = 0;
    foreach (frame_seen[v]) values_seen += frame_seen[v];
    $display("core cycles %0d, simulated %0.1f us, seed %0d", core_cycle, $realtime / 1000.0, seed);
    $display("refused starts %0d, starts dropped while busy %0d, aborts dropped while busy %0d, spectrum beats discarded %0d",
             refused_starts, dropped_starts, dropped_aborts, discarded_beats);
    $display("beats checked with a magnitude above 0: %0d", nonzero_beats);
    $display("starts %0d, frames received %0d, beats checked %0d, wraps %0d, FRAME values seen %0d of 256",
             starts, frames_received, beats_checked, wraps, values_seen);
    if (errors == 0) begin
      $display("FRAME WRAP PASS");
      $finish;
    end else begin
      $display("FRAME WRAP FAIL: %s", first_error);
      $fatal(1, "frame wrap run failed with %0d errors", errors);
    end
  endtask

  // RANDOM NUMBERS
  function automatic longint unsigned xorshift(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int data_range(int low, int high);
    return low + int'(xorshift(data_state) % longint'(high - low + 1));
  endfunction

  // FRAME MODEL AND SCOREBOARD
  rdi_frame_model model = new();
  rdi_config_t    frame_config;
  bit             capture_active = 1'b0;

  typedef struct {
    logic [63:0] beat;
    bit          last;
    int          start;   // accepted starts since the core reset when the frame began
  } expected_beat_t;

  expected_beat_t expected_queue [$];
  logic [32:0]    source_queue [$];  // {last, data}

  // The model numbers the frame; the number must also follow from the starts counted at the ports.
  function automatic void expect_frame();
    expected_beat_t expected;
    model.predict(frame_config);
    if (model.frame_number != 8'((starts - 1) % 256))
      fail($sformatf("bench error: the model numbers start %0d since the core reset %0d", starts,
                     model.frame_number));
    for (int b = 0; b < BINS; b++) begin
      expected.beat = model.expected[b];
      expected.last = (b == BINS - 1);
      expected.start = starts;
      expected_queue.push_back(expected);
    end
  endfunction

  function automatic void beat_taken(logic [31:0] data, logic last);
    if (!capture_active) begin
      discarded_beats++;
      fail($sformatf("spectrum beat %h taken outside capture", data));
      return;
    end
    model.take_beat(data, last);
    if (model.capture_done()) begin
      capture_active = 1'b0;
      expect_frame();
    end
  endfunction

  function automatic string describe_beat(logic [63:0] beat);
    return $sformatf("bin %0d hypothesis %0d magnitude %0d flag %0d bits 55:49 %h FRAME %0d",
                     beat[47:40], beat[39:32], beat[31:0], beat[48], beat[55:49], beat[63:56]);
  endfunction

  function automatic void check_beat(expected_beat_t expected);
    int frame;
    frame = int'(det_tdata[63:56]);
    if (det_tdata[63:56] !== expected.beat[63:56])
      fail($sformatf("start %0d since the core reset, bin %0d: FRAME %0d, the model expects %0d", expected.start,
                     expected.beat[47:40], det_tdata[63:56], expected.beat[63:56]));
    if (det_tdata[55:0] !== expected.beat[55:0])
      fail($sformatf("start %0d since the core reset: beat %s, the model expects %s", expected.start,
                     describe_beat(det_tdata), describe_beat(expected.beat)));
    if (det_tlast !== expected.last)
      fail($sformatf("start %0d since the core reset: det_tlast %b on bin %0d", expected.start, det_tlast,
                     expected.beat[47:40]));
    beats_checked++;
    if (expected.beat[31:0] != 0) nonzero_beats++;
    if (expected.beat[47:40] == 0 && !$isunknown(det_tdata[63:56])) begin
      if (last_frame_seen == 255 && frame == 0) begin
        wraps++;
        $display("FRAME wrapped from 255 to 0 on start %0d since the core reset, core cycle %0d", expected.start,
                 core_cycle);
      end
      if (expected.start % 32 == 0)
        $display("start %0d since the core reset: FRAME %0d, core cycle %0d", expected.start, frame, core_cycle);
      last_frame_seen = frame;
      frame_seen[frame] = 1'b1;
    end
    if (expected.last) frames_received++;
  endfunction

  // CORE SIDE
  // Outputs are sampled at the falling edge, inputs change just after the rising edge.
  int          source_gap_percent = 0;
  int          sink_ready_percent = 100;
  bit          spec_taken = 1'b0;
  logic        det_valid_before = 1'b0;
  logic        det_ready_before = 1'b0;
  logic [63:0] det_data_before = '0;
  logic        det_last_before = 1'b0;
  bit          core_checks_on = 1'b0;

  task automatic core_sample();
    if (!core_checks_on) return;
    spec_taken = spec_tvalid && spec_tready;
    if (spec_taken) beat_taken(spec_tdata, spec_tlast);

    if (det_valid_before && !det_ready_before) begin
      if (!det_tvalid) fail("det_tvalid fell before its beat was taken");
      else if (det_tdata !== det_data_before || det_tlast !== det_last_before)
        fail($sformatf("detection beat changed while stalled: %s to %s", describe_beat(det_data_before),
                       describe_beat(det_tdata)));
    end

    if (det_tvalid && det_tready) begin
      if (expected_queue.size() == 0) fail($sformatf("unexpected detection beat %s", describe_beat(det_tdata)));
      else check_beat(expected_queue.pop_front());
    end

    det_valid_before = det_tvalid;
    det_ready_before = det_tready;
    det_data_before = det_tdata;
    det_last_before = det_tlast;
  endtask

  task automatic core_drive();
    logic [32:0] beat;
    if (spec_taken) begin
      void'(source_queue.pop_front());
      spec_tvalid = 1'b0;
      spec_taken = 1'b0;
    end
    if (!spec_tvalid && source_queue.size() > 0 && int'(xorshift(flow_state) % 100) >= source_gap_percent) begin
      beat = source_queue[0];
      spec_tvalid = 1'b1;
      spec_tlast = beat[32];
      spec_tdata = beat[31:0];
    end
    if (!spec_tvalid) begin
      spec_tdata = 32'(xorshift(flow_state));
      spec_tlast = spec_tdata[7];
    end
    det_tready = int'(xorshift(flow_state) % 100) < sink_ready_percent;
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      core_sample();
      @(posedge core_clk);
      core_cycle++;
      #(DRIVE_DELAY);
      core_drive();
    end
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (!finished && core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %0d core cycles, %0d starts, %0d frames received", core_cycle, starts, frames_received));
      finish_run();
    end
    if (!finished && errors >= ERRORS_SHOWN) finish_run();
  end

  // FABRIC SIDE: REGISTER PORT MASTER
  bit          access_queued = 1'b0;
  bit          access_complete = 1'b0;
  bit          access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_result;
  bit          ack_taken = 1'b0;
  longint      request_cycle = 0;

  task automatic fabric_sample();
    if (ctrl_ack === 1'b1) begin
      if (!ctrl_req || ack_taken) begin
        fail("ctrl_ack without a request");
      end else begin
        access_result = ctrl_rdata;
        ack_taken = 1'b1;
        access_complete = 1'b1;
      end
    end else if (ctrl_req && !ack_taken && fabric_cycle - request_cycle > 12) begin
      fail($sformatf("no ctrl_ack %0d fabric cycles after the request", fabric_cycle - request_cycle));
      finish_run();
    end
  endtask

  task automatic fabric_drive();
    if (ack_taken) begin
      ctrl_req = 1'b0;
      ack_taken = 1'b0;
    end
    if (!ctrl_req && access_queued) begin
      ctrl_req = 1'b1;
      ctrl_we = access_write;
      ctrl_addr = access_address;
      ctrl_wdata = access_data;
      request_cycle = fabric_cycle;
      access_queued = 1'b0;
    end
    if (!ctrl_req) begin
      ctrl_wdata = 32'(xorshift(flow_state));
      ctrl_addr = ctrl_wdata[15:8];
      ctrl_we = ctrl_wdata[3];
    end
  endtask

  initial begin
    forever begin
      @(negedge fabric_clk);
      fabric_sample();
      @(posedge fabric_clk);
      fabric_cycle++;
      #(DRIVE_DELAY);
      fabric_drive();
    end
  end

  int lanes = 0;  // read from ID

  // SEQUENCES
  // In a class, so that the simulator compiles each task once.
  class frame_wrap_sequences;

    task register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                         output logic [31:0] result);
      access_write = write;
      access_address = address;
      access_data = data;
      access_complete = 1'b0;
      access_queued = 1'b1;
      wait (access_complete);
      result = access_result;
    endtask

    task write_register(logic [7:0] address, logic [31:0] data);
      logic [31:0] ignored;
      register_access(1'b1, address, data, ignored);
    endtask

    task read_register(logic [7:0] address, output logic [31:0] data);
      register_access(1'b0, address, '0, data);
    endtask

    task wait_status(logic [31:0] mask, logic [31:0] value, string what, output logic [31:0] status);
      longint start;
      start = fabric_cycle;
      forever begin
        read_register(STATUS_ADDR, status);
        if ((status & mask) == value) return;
        if (fabric_cycle - start > FABRIC_WAIT) begin
          fail($sformatf("%s: STATUS %h after %0d fabric cycles", what, status, fabric_cycle - start));
          finish_run();
        end
      end
    endtask

    // Polls EVENTS until the required bits are set, checks that no bit beyond those allowed is set,
    // and clears what it read.
    task take_events(logic [31:0] required, logic [31:0] allowed, string what, output logic [31:0] events);
      longint start;
      start = fabric_cycle;
      forever begin
        read_register(EVENTS_ADDR, events);
        if ((events & required) == required) break;
        if (fabric_cycle - start > FABRIC_WAIT) begin
          fail($sformatf("%s: EVENTS %h, expected bits %h", what, events, required));
          finish_run();
        end
      end
      if ((events & ~(required | allowed)) != 0)
        fail($sformatf("%s: EVENTS %h has bits beyond %h", what, events, required | allowed));
      write_register(EVENTS_ADDR, events);
    endtask

    task write_config(rdi_config_t cfg);
      write_register(HYP_COUNT_ADDR, cfg.hyp_count);
      write_register(SHIFT_BASE_ADDR, cfg.shift_base);
      write_register(SHIFT_STEP_ADDR, cfg.shift_step);
      write_register(PHASE_BASE_ADDR, cfg.phase_base);
      write_register(PHASE_STEP_ADDR, cfg.phase_step);
    endtask

    function rdi_config_t random_config();
      rdi_config_t cfg;
      cfg.hyp_count = 1;
      cfg.shift_base = data_range(-640, 640) & 32'hffff;
      cfg.shift_step = data_range(0, 65535);  // any step is valid with one hypothesis
      cfg.phase_base = data_range(0, 65535);
      cfg.phase_step = data_range(0, 65535);
      return cfg;
    endfunction

    // 32 chirps, each ending with spec_tlast on one of its first four beats.
    function void queue_short_frame();
      int last_beat;
      for (int c = 0; c < CHIRPS; c++) begin
        last_beat = data_range(0, 3);
        for (int j = 0; j <= last_beat; j++)
          source_queue.push_back({j == last_beat, 32'(xorshift(data_state))});
      end
    endfunction

    // Both resets from time zero, then the identity of the block.
    task power_on();
      logic [31:0] id;
      logic [31:0] status;
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      repeat (20) @(posedge fabric_clk);
      #0.23;
      core_checks_on = 1'b1;
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      model.core_reset();
      repeat (8) @(posedge fabric_clk);

      read_register(ID_ADDR, id);
      lanes = int'(id[15:8]);
      if (id[31:16] != 16'h5244 || id[7:0] != ID_VERSION || lanes < 4 || lanes > 6) begin
        fail($sformatf("ID reads %h, expected version %h", id, ID_VERSION));
        finish_run();
      end
      read_register(STATUS_ADDR, status);
      if (status != FLUSH) fail($sformatf("STATUS %h after both resets, expected %h", status, FLUSH));
    endtask

    // A start written with an invalid hypothesis count is refused and sends nothing to the core.
    task refused_start(int round);
      logic [31:0] events;
      write_register(HYP_COUNT_ADDR, round % 2 == 0 ? 0 : 33 + data_range(0, 30));
      write_register(COMMAND_ADDR, START);
      take_events(REFUSED, 32'h0, "start with an invalid hypothesis count", events);
      refused_starts++;
    endtask

    // A start or an abort written while the frame is processed is dropped by the core.
    task dropped_command(bit abort, inout logic [31:0] seen);
      logic [31:0] status;
      logic [31:0] events;
      wait_status(BUSY | CAPTURE | HANDSHAKE, BUSY, "processing before a dropped command", status);
      write_register(COMMAND_ADDR, abort ? ABORT : START);
      take_events(DROPPED, FORMAT_ERROR, abort ? "abort while processing" : "start while processing", events);
      seen |= events;
      if (abort) dropped_aborts++;
      else dropped_starts++;
    endtask

    // One frame from its start to its last beat and FRAME_DONE.
    task run_frame(int round);
      rdi_config_t cfg;
      logic [31:0] status;
      logic [31:0] events;
      logic [31:0] seen;
      int          target;
      longint      start_cycle;

      if (round % 16 == 5) refused_start(round);
      cfg = random_config();
      write_config(cfg);
      source_gap_percent = data_range(0, 3) == 0 ? data_range(1, 30) : 0;
      sink_ready_percent = data_range(0, 3) == 0 ? data_range(40, 99) : 100;

      wait_status(BUSY | CAPTURE | HANDSHAKE | CORE_RESET, 32'h0, "idle before a start", status);
      if (status != FLUSH) fail($sformatf("STATUS %h before start %0d, expected FLUSH alone", status, starts + 1));
      frame_config = cfg;
      model.clear();
      model.start_accepted();
      write_register(COMMAND_ADDR, START);
      // FLUSH is set, so the source waits until the core has taken the start.
      take_events(STARTED, 32'h0, $sformatf("start %0d since the core reset", starts + 1), events);
      seen = 32'h0;
      starts++;
      target = frames_received + 1;
      start_cycle = core_cycle;
      capture_active = 1'b1;
      queue_short_frame();

      if (round % 8 == 3) begin
        while (capture_active && core_cycle - start_cycle < FRAME_CYCLES) @(posedge core_clk);
        dropped_command(round % 16 == 11, seen);
      end

      while (frames_received < target) begin
        @(posedge core_clk);
        if (core_cycle - start_cycle > FRAME_CYCLES) begin
          fail($sformatf("start %0d since the core reset: frame not finished after %0d core cycles, %0d beats pending",
                         starts, FRAME_CYCLES, expected_queue.size()));
          finish_run();
        end
      end
      if (source_queue.size() != 0) fail($sformatf("start %0d: %0d spectrum beats never taken", starts, source_queue.size()));
      // Every chirp ended early, so the frame raised FORMAT_ERROR, perhaps already taken above.
      take_events(FRAME_DONE, FORMAT_ERROR, $sformatf("end of start %0d since the core reset", starts), events);
      seen |= events;
      if (!(seen & FORMAT_ERROR)) fail($sformatf("start %0d since the core reset: no FORMAT_ERROR", starts));
    endtask
  endclass

  frame_wrap_sequences sequences = new();

  initial begin
    longint unsigned value;
    if ($value$plusargs("seed=%d", value)) seed = value;
    data_state ^= seed * 64'h9e3779b97f4a7c15;
    flow_state ^= seed * 64'hbf58476d1ce4e5b9;
    repeat (4) begin
      void'(xorshift(data_state));
      void'(xorshift(flow_state));
    end
    void'($value$plusargs("starts=%d", starts_wanted));
    watchdog_limit = longint'(starts_wanted) * 10000 + 20000;
    if (starts_wanted < WRAP_STARTS) begin
      fail($sformatf("+starts=%0d is too few for a wrap, at least %0d", starts_wanted, WRAP_STARTS));
      finish_run();
    end

    sequences.power_on();
    for (int round = 0; round < starts_wanted; round++) sequences.run_frame(round);

    repeat (40) @(posedge core_clk);
    if (expected_queue.size() != 0) fail($sformatf("%0d detection beats never came", expected_queue.size()));
    if (det_tvalid !== 1'b0) fail("det_tvalid high after the last frame");
    if (starts < WRAP_STARTS) fail($sformatf("only %0d starts, fewer than the %0d of a wrap", starts, WRAP_STARTS));
    if (beats_checked != starts * BINS)
      fail($sformatf("%0d beats checked for %0d starts, expected %0d", beats_checked, starts, starts * BINS));
    if (wraps < 1) fail("FRAME never went from 255 to 0");
    foreach (frame_seen[v])
      if (!frame_seen[v]) begin
        fail($sformatf("no frame carried FRAME %0d", v));
        break;
      end
    if (refused_starts == 0 || dropped_starts == 0 || dropped_aborts == 0)
      fail("the run lacks a refused start, a dropped start or a dropped abort");
    finish_run();
  end

endmodule
