`timescale 1ns/1ps
// Self-checking testbench of the range-Doppler integrator at its ports.
module rdi_tb;
  import rdi_model_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ID_ADDR         = 8'h00;
  localparam logic [7:0] COMMAND_ADDR    = 8'h04;
  localparam logic [7:0] STATUS_ADDR     = 8'h08;
  localparam logic [7:0] EVENTS_ADDR     = 8'h0c;
  localparam logic [7:0] IRQ_ENABLE_ADDR = 8'h10;
  localparam logic [7:0] HYP_COUNT_ADDR  = 8'h14;
  localparam logic [7:0] SHIFT_BASE_ADDR = 8'h18;
  localparam logic [7:0] SHIFT_STEP_ADDR = 8'h1c;
  localparam logic [7:0] PHASE_BASE_ADDR = 8'h20;
  localparam logic [7:0] PHASE_STEP_ADDR = 8'h24;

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
  localparam logic [31:0] ABORTED      = 32'h20;
  localparam logic [31:0] ALL_EVENTS   = 32'h3f;

  localparam int  FRAME_CYCLES_LIMIT = 33750;
  localparam real DRIVE_DELAY = 0.1;  // inputs change this long after a rising edge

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

  // RESULTS
  string  test_name = "workload";
  int     error_count = 0;
  longint watchdog_limit = 200000;  // core cycles
  int     frames_received = 0;
  int     beats_received = 0;
  longint discarded_beats = 0;

  task automatic finish_run();
    $display("%0d core cycles, %0d frames, %0d detection beats checked, %0d spectrum beats discarded",
             core_cycle, frames_received, beats_received, discarded_beats);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  function automatic void note(string message);
    $display("%s at %0.1f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (time %0t)", test_name, message, $realtime);
    error_count++;
  endfunction

  // RANDOM NUMBERS
  // Each stream has its own state so that the data of a run does not depend on process order.
  longint unsigned flow_state = 64'h9e3779b97f4a7c15;
  longint unsigned bus_state  = 64'hd1b54a32d192ed03;

  function automatic longint unsigned xorshift(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int flow_percent();
    return int'(xorshift(flow_state) % 100);
  endfunction

  // STIMULUS
  class rdi_stimulus;
    typedef struct {
      int  bin;
      real rate;        // bins per chirp
      real phase_rate;  // turns per chirp
      real amplitude;
      real phase;
    } target_t;

    longint unsigned state;
    logic [31:0]     frame_data [CHIRPS][BINS];
    real             field_i [CHIRPS][BINS];
    real             field_q [CHIRPS][BINS];
    target_t         targets [$];
    logic [32:0]     beats [$];  // {last, data}

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % longint'(high - low + 1));
    endfunction

    function real unit();
      return real'(next() % 64'd1000000) / 1000000.0;
    endfunction

    function rdi_config_t random_config(int max_hyp_count, int lanes);
      rdi_config_t cfg;
      int step_limit;
      cfg.hyp_count = range(1, max_hyp_count);
      step_limit = largest_step(cfg.hyp_count, lanes);
      cfg.shift_base = range(-640, 640) & 16'hffff;
      cfg.shift_step = range(-step_limit, step_limit) & 16'hffff;
      cfg.phase_base = range(0, 65535);
      cfg.phase_step = range(0, 65535);
      return cfg;
    endfunction

    // A target that moves and turns exactly as hypothesis h of the configuration expects.
    function void add_target(rdi_config_t cfg, int hypothesis, int bin, real amplitude);
      target_t target;
      target.bin = bin;
      target.rate = real'(signed16(cfg.shift_base) + longint'(hypothesis) * signed16(cfg.shift_step)) / 256.0;
      target.phase_rate = real'((cfg.phase_base + hypothesis * cfg.phase_step) & 16'hffff) / 65536.0;
      target.amplitude = amplitude;
      target.phase = unit();
      targets.push_back(target);
    endfunction

    function longint clip16(real value);
      longint rounded;
      rounded = longint'($rtoi($floor(value + 0.5)));
      if (rounded > 32767) return 32767;
      if (rounded < -32768) return -32768;
      return rounded;
    endfunction

    // Fills frame_data with the targets and uniform noise, then forgets the targets.
    function void build_frame(int noise, bit real_only);
      real position;
      real fraction;
      real angle;
      int  n;
      longint sample_i;
      longint sample_q;

      for (int c = 0; c < CHIRPS; c++)
        for (int b = 0; b < BINS; b++) begin
          field_i[c][b] = 0.0;
          field_q[c][b] = 0.0;
        end

      foreach (targets[t])
        for (int c = 0; c < CHIRPS; c++) begin
          position = real'(targets[t].bin) + real'(c) * targets[t].rate;
          n = $rtoi($floor(position));
          fraction = position - real'(n);
          angle = 2.0 * 3.14159265358979 * (targets[t].phase + real'(c) * targets[t].phase_rate);
          if (n >= 0 && n < BINS) begin
            field_i[c][n] += (1.0 - fraction) * targets[t].amplitude * $cos(angle);
            field_q[c][n] += (1.0 - fraction) * targets[t].amplitude * $sin(angle);
          end
          if (n + 1 >= 0 && n + 1 < BINS) begin
            field_i[c][n + 1] += fraction * targets[t].amplitude * $cos(angle);
            field_q[c][n + 1] += fraction * targets[t].amplitude * $sin(angle);
          end
        end
      targets.delete();

      for (int c = 0; c < CHIRPS; c++)
        for (int b = 0; b < BINS; b++) begin
          sample_i = clip16(field_i[c][b] + real'(range(-noise, noise)));
          sample_q = real_only ? 0 : clip16(field_q[c][b] + real'(range(-noise, noise)));
          frame_data[c][b] = {sample_q[15:0], sample_i[15:0]};
        end
    endfunction

    // A frame of targets at random bins and hypotheses of the configuration.
    function void random_frame(rdi_config_t cfg, int target_count, int noise);
      for (int t = 0; t < target_count; t++)
        add_target(cfg, range(0, cfg.hyp_count - 1), range(0, BINS - 1), real'(range(600, 6000)));
      build_frame(noise, 1'b0);
    endfunction

    // Beats of one chirp. Beats past bin 127 carry random data. last_beat < 0 sends no spec_tlast.
    function void queue_chirp(int chirp, int beat_count, int last_beat);
      logic [31:0] data;
      for (int j = 0; j < beat_count; j++) begin
        data = (j < BINS) ? frame_data[chirp][j] : 32'(next());
        beats.push_back({j == last_beat, data});
      end
    endfunction

    function void queue_frame();
      for (int c = 0; c < CHIRPS; c++) queue_chirp(c, BINS, BINS - 1);
    endfunction
  endclass

  rdi_stimulus stimulus = new(64'h2545f4914f6cdd1d);

  // CYCLE COUNTS AND RESET PINS
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  real    core_edge_time = 0.0;    // time of the last rising edge
  real    fabric_edge_time = 0.0;
  // Rising edges that saw each reset pin at its present level, and at the level before.
  bit     core_pin_low = 1'b0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     fabric_pin_low = 1'b0;
  int     fabric_low_edges = 0;
  int     fabric_high_edges = 0;
  real    fabric_reset_rise_time = 0.0;
  bit     core_checks_on = 1'b0;    // outputs are judged once the first reset has acted
  bit     fabric_checks_on = 1'b0;

  task automatic count_core_reset_edges();
    if (!core_rst_n) begin
      if (!core_pin_low) core_low_edges = 0;
      core_pin_low = 1'b1;
      core_low_edges++;
    end else begin
      if (core_pin_low) core_high_edges = 0;
      core_pin_low = 1'b0;
      core_high_edges++;
    end
  endtask

  task automatic count_fabric_reset_edges();
    if (!fabric_rst_n) begin
      if (!fabric_pin_low) fabric_low_edges = 0;
      fabric_pin_low = 1'b1;
      fabric_low_edges++;
    end else begin
      if (fabric_pin_low) fabric_high_edges = 0;
      fabric_pin_low = 1'b0;
      fabric_high_edges++;
    end
  endtask

  always @(posedge fabric_rst_n) fabric_reset_rise_time = $realtime;

  // A port closes by the fourth edge after its reset pin falls and stays closed while the logic
  // behind it is in reset, which ends at the fourth edge after the pin rises.
  function automatic bit core_port_closed();
    return core_low_edges >= 4 && (core_pin_low || core_high_edges <= 3);
  endfunction

  function automatic bit fabric_port_closed();
    return fabric_low_edges >= 4 && (fabric_pin_low || fabric_high_edges <= 3);
  endfunction

  function automatic bit core_reset_recent();
    return core_pin_low || core_high_edges <= 6;
  endfunction

  // FRAME MODEL AND SCOREBOARD
  rdi_frame_model model = new();
  rdi_config_t    frame_config;
  bit             capture_active = 1'b0;
  longint         capture_start_cycle = 0;
  longint         capture_end_cycle = 0;
  realtime        capture_end_time = 0;
  longint         last_detection_cycle = 0;
  real            last_detection_time = 0.0;
  logic [64:0]    expected_queue [$];  // {last, beat}

  function automatic void expect_frame();
    model.predict(frame_config);
    for (int b = 0; b < BINS; b++)
      expected_queue.push_back({b == BINS - 1, model.expected[b]});
  endfunction

  function automatic void beat_taken(logic [31:0] data, logic last);
    if (!capture_active) begin
      discarded_beats++;
      return;
    end
    if (model.chirp == 0 && model.beat == 0) capture_start_cycle = core_cycle;
    model.take_beat(data, last);
    if (model.capture_done()) begin
      capture_active = 1'b0;
      capture_end_cycle = core_cycle;
      capture_end_time = $realtime;
      expect_frame();
    end
  endfunction

  function automatic string describe_beat(logic [63:0] beat);
    return $sformatf("bin %0d hypothesis %0d magnitude %0d flag %0d upper %h",
                     beat[47:40], beat[39:32], beat[31:0], beat[48], beat[63:49]);
  endfunction

  // SPECTRUM SOURCE
  int          source_gap_percent = 0;
  bit          spec_taken = 1'b0;
  longint      last_spec_cycle = 0;
  longint      longest_spec_gap = 0;  // cycles between taken beats, the source always valid

  // DETECTION SINK
  int          sink_ready_percent = 100;
  bit          sink_hold = 1'b0;
  logic        det_valid_before = 1'b0;
  logic        det_ready_before = 1'b0;
  logic [63:0] det_data_before = '0;
  logic        det_last_before = 1'b0;

  task automatic core_sample();
    logic [64:0] expected;

    if (!core_checks_on) return;
    spec_taken = spec_tvalid && spec_tready;
    if (spec_taken) begin
      if (core_cycle - last_spec_cycle > longest_spec_gap) longest_spec_gap = core_cycle - last_spec_cycle;
      last_spec_cycle = core_cycle;
      beat_taken(spec_tdata, spec_tlast);
    end

    if (det_valid_before && !det_ready_before && !core_reset_recent()) begin
      if (!det_tvalid) fail("det_tvalid fell before its beat was taken");
      else if (det_tdata !== det_data_before || det_tlast !== det_last_before)
        fail($sformatf("detection beat changed while stalled: %h to %h", det_data_before, det_tdata));
    end

    if (det_tvalid && det_tready) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected detection beat %h", det_tdata));
      end else begin
        expected = expected_queue.pop_front();
        if (det_tdata !== expected[63:0])
          fail($sformatf("detection beat %0d: expected %s, got %s", beats_received % BINS,
                         describe_beat(expected[63:0]), describe_beat(det_tdata)));
        if (det_tlast !== expected[64])
          fail($sformatf("det_tlast is %b on bin %0d", det_tlast, expected[47:40]));
        beats_received++;
        last_detection_cycle = core_cycle;
        last_detection_time = $realtime;
        if (expected[64]) frames_received++;
      end
    end

    if (core_port_closed() && (spec_tready || det_tvalid))
      fail($sformatf("spec_tready %b, det_tvalid %b while the core logic is in reset, %0d edges after the pin fell, %0d after it rose",
                     spec_tready, det_tvalid, core_low_edges, core_pin_low ? 0 : core_high_edges));

    det_valid_before = det_tvalid;
    det_ready_before = det_tready;
    det_data_before = det_tdata;
    det_last_before = det_tlast;
  endtask

  task automatic core_drive();
    logic [32:0] beat;

    if (spec_taken) begin
      void'(stimulus.beats.pop_front());
      spec_tvalid = 1'b0;
      spec_taken = 1'b0;
    end
    if (!spec_tvalid && stimulus.beats.size() > 0 && flow_percent() >= source_gap_percent) begin
      beat = stimulus.beats[0];
      spec_tvalid = 1'b1;
      spec_tlast = beat[32];
      spec_tdata = beat[31:0];
    end
    if (!spec_tvalid) begin
      spec_tdata = xorshift(flow_state);
      spec_tlast = spec_tdata[7];
    end

    det_tready = !sink_hold && (flow_percent() < sink_ready_percent);
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      core_sample();
      @(posedge core_clk);
      core_cycle++;
      core_edge_time = $realtime;
      count_core_reset_edges();
      if (core_port_closed()) core_checks_on = 1'b1;
      #(DRIVE_DELAY);
      core_drive();
    end
  end

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog after %0d core cycles", core_cycle));
      finish_run();
    end
    if (error_count >= 20) finish_run();
  end

  // REGISTER PORT MASTER
  bit          access_queued = 1'b0;
  bit          access_complete = 1'b0;
  bit          access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_result;
  bit          ack_taken = 1'b0;
  logic        ack_before = 1'b0;
  longint      irq_cycles = 0;  // fabric cycles with ctrl_irq high
  longint      request_cycle = 0;

  // POINT-CLOUD BUS
  int           bus_mode = 1;  // 0 hold, 1 random, 2 walking one, 3 walking zero
  int           bus_update_percent = 100;
  int           bus_step = 0;
  logic [143:0] bus_driven [3];
  int           bus_cycles = 0;

  function automatic logic [143:0] random_bus();
    return {xorshift(bus_state), xorshift(bus_state), xorshift(bus_state)};
  endfunction

  task automatic fabric_sample();
    if (fabric_checks_on) begin
      if (ctrl_ack) begin
        if (ack_before) fail("ctrl_ack high in two consecutive cycles");
        if (!ctrl_req || ack_taken) begin
          fail("ctrl_ack without a request");
        end else begin
          access_result = ctrl_rdata;
          ack_taken = 1'b1;
          access_complete = 1'b1;
        end
        if (fabric_port_closed()) fail("ctrl_ack high while the fabric logic is in reset");
      end else if (ctrl_req && !ack_taken && !fabric_pin_low && fabric_high_edges >= 6 && fabric_cycle > request_cycle) begin
        fail($sformatf("no ctrl_ack %0d cycles after the request", fabric_cycle - request_cycle));
      end
    end
    ack_before = ctrl_ack;
    if (ctrl_irq) irq_cycles++;

    if (bus_cycles >= 3 && {pcw_out_data, pcw_out_side} !== bus_driven[2])
      fail($sformatf("point-cloud bus: expected %h, got %h", bus_driven[2], {pcw_out_data, pcw_out_side}));
  endtask

  task automatic fabric_drive();
    logic [143:0] bus;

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
      ctrl_wdata = xorshift(flow_state);
      ctrl_addr = ctrl_wdata[15:8];
      ctrl_we = ctrl_wdata[3];
    end
    scan_in = ctrl_wdata[23:16];

    bus = bus_driven[0];
    case (bus_mode)
      1: if (flow_percent() < bus_update_percent) bus = random_bus();
      2: bus = 144'h1 << (bus_step % 144);
      3: bus = ~(144'h1 << (bus_step % 144));
      default: ;
    endcase
    bus_step++;
    {pcw_in_data, pcw_in_side} = bus;
    bus_driven[2] = bus_driven[1];
    bus_driven[1] = bus_driven[0];
    bus_driven[0] = bus;
    bus_cycles++;
  endtask

  initial begin
    forever begin
      @(negedge fabric_clk);
      fabric_sample();
      @(posedge fabric_clk);
      fabric_cycle++;
      fabric_edge_time = $realtime;
      count_fabric_reset_edges();
      if (fabric_port_closed()) fabric_checks_on = 1'b1;
      #(DRIVE_DELAY);
      fabric_drive();
    end
  end

  int lanes = 0;  // read from ID

  // TEST SEQUENCES
  // The sequences sit in a class so that the simulator compiles each task once rather than
  // inlining it at every call.
  class rdi_sequences;
    bit started_pending = 1'b0;  // STARTED not yet read for the running frame

    // REGISTER ACCESS
    // An access returns in its acknowledge cycle. A write took effect at the edge that opened it.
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

    task expect_register(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    task core_wait(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task fabric_wait(int cycles);
      repeat (cycles) @(posedge fabric_clk);
    endtask

    // Polls STATUS until the masked bits match.
    task wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
      logic [31:0] status;
      wait_status_value(mask, value, limit, what, status);
    endtask

    task wait_status_value(logic [31:0] mask, logic [31:0] value, int limit, string what,
                           output logic [31:0] status);
      longint start;
      start = fabric_cycle;
      forever begin
        read_register(STATUS_ADDR, status);
        if ((status & mask) == value) return;
        if (fabric_cycle - start > limit) begin
          fail($sformatf("%s: STATUS %h after %0d fabric cycles", what, status, fabric_cycle - start));
          return;
        end
      end
    endtask

    // Polls EVENTS until the required bits are set, checks that no other bit beyond those allowed
    // is set, and clears what it read.
    task take_events(logic [31:0] required, logic [31:0] allowed, int limit, string what,
                     output logic [31:0] events);
      longint start;
      start = fabric_cycle;
      forever begin
        read_register(EVENTS_ADDR, events);
        if ((events & required) == required) break;
        if (fabric_cycle - start > limit) begin
          fail($sformatf("%s: EVENTS %h, expected bits %h", what, events, required));
          break;
        end
      end
      if ((events & ~(required | allowed)) != 0)
        fail($sformatf("%s: EVENTS %h has bits beyond %h", what, events, required | allowed));
      if (events != 0) write_register(EVENTS_ADDR, events);
    endtask

    task check_events(logic [31:0] required, logic [31:0] allowed, string what);
      logic [31:0] events;
      take_events(required, allowed, 60, what, events);
    endtask

    // CONFIGURATION
    function rdi_config_t make_config(int hyp_count, int shift_base, int shift_step,
                                      int phase_base, int phase_step);
      rdi_config_t cfg;
      cfg.hyp_count = hyp_count & 63;
      cfg.shift_base = shift_base & 16'hffff;
      cfg.shift_step = shift_step & 16'hffff;
      cfg.phase_base = phase_base & 16'hffff;
      cfg.phase_step = phase_step & 16'hffff;
      return cfg;
    endfunction

    task write_config(rdi_config_t cfg);
      write_register(HYP_COUNT_ADDR, cfg.hyp_count);
      write_register(SHIFT_BASE_ADDR, cfg.shift_base);
      write_register(SHIFT_STEP_ADDR, cfg.shift_step);
      write_register(PHASE_BASE_ADDR, cfg.phase_base);
      write_register(PHASE_STEP_ADDR, cfg.phase_step);
    endtask

    function string describe_config(rdi_config_t cfg);
      return $sformatf("H %0d shift %0d step %0d phase %0d step %0d", cfg.hyp_count, signed16(cfg.shift_base),
                       signed16(cfg.shift_step), cfg.phase_base, cfg.phase_step);
    endfunction

    task wait_source_empty(int limit, string what);
      longint start;
      start = core_cycle;
      while (stimulus.beats.size() != 0 || spec_tvalid) begin
        @(posedge core_clk);
        if (core_cycle - start > limit) begin
          fail($sformatf("%s: %0d spectrum beats not taken", what, stimulus.beats.size()));
          stimulus.beats.delete();
          return;
        end
      end
    endtask

    // FRAME SEQUENCES
    // Writes the configuration and starts a frame. With FLUSH set, the source must wait until the
    // core has taken the start, or its first beats would be discarded.
    task start_frame(rdi_config_t cfg);
      logic [31:0] status;
      logic [31:0] events;

      write_config(cfg);
      if (!config_valid(cfg, lanes)) fail($sformatf("bench error: %s breaks the start rules", describe_config(cfg)));
      wait_status_value(BUSY | CAPTURE | HANDSHAKE | CORE_RESET, 32'h0, 20, "idle before a start", status);
      frame_config = cfg;
      model.clear();
      write_register(COMMAND_ADDR, START);
      if (status & FLUSH) begin
        take_events(STARTED, 32'h0, 60, "start with FLUSH set", events);
        started_pending = 1'b0;
      end else begin
        started_pending = 1'b1;
      end
      capture_active = 1'b1;
    endtask

    // Waits for the last detection beat of the frame and for FRAME_DONE.
    task finish_frame(logic [31:0] required, logic [31:0] allowed, longint limit, string what);
      logic [31:0] events;
      bit finished;
      wait_frame_end(limit, what, finished);
      if (!finished) return;
      take_events(required | FRAME_DONE | (started_pending ? STARTED : 32'h0), allowed, 40, what, events);
      started_pending = 1'b0;
    endtask

    task wait_frame_end(longint limit, string what, output bit finished);
      int     target;
      longint start;

      finished = 1'b0;
      target = frames_received + 1;
      start = core_cycle;
      while (frames_received < target) begin
        @(posedge core_clk);
        if (core_cycle - start > limit) begin
          fail($sformatf("%s: frame not finished after %0d core cycles, %0d beats pending", what, limit,
                         expected_queue.size()));
          expected_queue.delete();
          capture_active = 1'b0;
          return;
        end
      end
      finished = 1'b1;
    endtask

    task run_frame(rdi_config_t cfg, string what);
      start_frame(cfg);
      stimulus.queue_frame();
      finish_frame(32'h0, 32'h0, 80000, what);
    endtask

    // Forgets a frame that a core reset has ended.
    function void drop_frame();
      expected_queue.delete();
      capture_active = 1'b0;
      started_pending = 1'b0;
    endfunction

    // RESETS
    // A core reset ends the frame in any phase. Beats taken before the port closes were checked,
    // and any beat after the pin rises is unexpected.
    task core_reset(int cycles);
      real phase;
      if ($realtime - core_edge_time < 0.03 || $realtime - core_edge_time > core_period - 0.03) #0.06;
      phase = $realtime - core_edge_time;
      core_rst_n = 1'b0;
      capture_active = 1'b0;
      repeat (cycles) @(posedge core_clk);
      #(phase);
      core_rst_n = 1'b1;
      drop_frame();
    endtask

    task fabric_reset(int cycles);
      real phase;
      if ($realtime - fabric_edge_time < 0.03 || $realtime - fabric_edge_time > fabric_period - 0.03) #0.06;
      phase = $realtime - fabric_edge_time;
      fabric_rst_n = 1'b0;
      repeat (cycles) @(posedge fabric_clk);
      #(phase);
      fabric_rst_n = 1'b1;
    endtask

    // Registers after a fabric reset, with the core in the given state.
    task check_fabric_reset_values(string what);
      logic [31:0] id;
      read_register(ID_ADDR, id);
      if (id[31:16] != 16'h5244 || id[7:0] != 8'h01 || id[15:8] != lanes)
        fail($sformatf("%s: ID %h", what, id));
      expect_register(COMMAND_ADDR, 32'h0, what);
      expect_register(IRQ_ENABLE_ADDR, 32'h0, what);
      expect_register(HYP_COUNT_ADDR, 32'h0, what);
      expect_register(SHIFT_BASE_ADDR, 32'h0, what);
      expect_register(SHIFT_STEP_ADDR, 32'h0, what);
      expect_register(PHASE_BASE_ADDR, 32'h0, what);
      expect_register(PHASE_STEP_ADDR, 32'h0, what);
      if (ctrl_irq !== 1'b0) fail($sformatf("%s: ctrl_irq high after a fabric reset", what));
    endtask

    // Both resets from time zero, then the identity of the block.
    task power_on();
      logic [31:0] id;
      logic [31:0] status;
      string trig_error;

      trig_error = trig_self_check();
      if (trig_error != "") fail($sformatf("cosine table of the model is wrong at %s", trig_error));

      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      fabric_wait(20);
      #0.23;
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      fabric_wait(8);

      read_register(ID_ADDR, id);
      lanes = id[15:8];
      if (id[31:16] != 16'h5244 || id[7:0] != 8'h01 || lanes < 4 || lanes > 6) begin
        fail($sformatf("ID reads %h", id));
        finish_run();
      end
      expect_register(STATUS_ADDR, FLUSH, "STATUS after both resets");
      expect_register(EVENTS_ADDR, 32'h0, "EVENTS after both resets");
    endtask

    // WORKLOAD
    task test_workload();
      rdi_config_t cfg;
      longint cycles;
      int passes;

      // Rates from -1 to +0.94 bins per chirp, Doppler over the whole turn.
      cfg = make_config(32, -256, 16, 0, 2048);
      for (int t = 0; t < 10; t++)
        stimulus.add_target(cfg, stimulus.range(0, 31), stimulus.range(4, 123), real'(stimulus.range(1500, 7000)));
      stimulus.add_target(cfg, 33, 64, 9000.0);
      stimulus.build_frame(400, 1'b0);
      bus_update_percent = 25;

      start_frame(cfg);
      stimulus.queue_frame();
      finish_frame(32'h0, 32'h0, 80000, "workload frame");

      if (capture_end_cycle - capture_start_cycle != CHIRPS * BINS - 1)
        fail($sformatf("capture took %0d cycles with the source always valid", capture_end_cycle - capture_start_cycle + 1));
      passes = (cfg.hyp_count + lanes - 1) / lanes;
      cycles = last_detection_cycle - capture_end_cycle;
      $display("FIGURE frame_cycles %0d", cycles);
      $display("FIGURE process_start_ns %0.3f", capture_end_time);
      $display("FIGURE process_end_ns %0.3f", last_detection_time);
      if (cycles > FRAME_CYCLES_LIMIT) fail($sformatf("frame took %0d core cycles, limit %0d", cycles, FRAME_CYCLES_LIMIT));
      if (cycles < passes * 4096 + BINS) fail($sformatf("frame took %0d core cycles, fewer than its passes need", cycles));
      expect_register(STATUS_ADDR, 32'h0, "STATUS after the workload frame");
    endtask

    // REGISTER PORT
    task check_refused(rdi_config_t cfg, string what);
      logic [31:0] status;
      write_config(cfg);
      write_register(COMMAND_ADDR, START);
      read_register(STATUS_ADDR, status);
      if (status & HANDSHAKE) fail($sformatf("%s: refused start raised HANDSHAKE", what));
      check_events(REFUSED, 32'h0, what);
    endtask

    // A valid start while the core is busy goes to the core and comes back as DROPPED.
    task check_accepted_while_busy(rdi_config_t cfg, string what);
      logic [31:0] status;
      write_config(cfg);
      write_register(COMMAND_ADDR, START);
      read_register(STATUS_ADDR, status);
      if (!(status & HANDSHAKE)) fail($sformatf("%s: start sent no command (STATUS %h)", what, status));
      wait_status(HANDSHAKE, 32'h0, 40, what);
      check_events(DROPPED, 32'h0, what);
    endtask

    task test_registers();
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] events;
      rdi_config_t cfg;
      rdi_config_t capture_cfg;
      int limit;
      logic irq_before;
      logic irq_expected;
      longint irq_start;

      // Reset values
      check_fabric_reset_values("reset value");
      expect_register(STATUS_ADDR, FLUSH, "reset value");
      expect_register(EVENTS_ADDR, 32'h0, "reset value");

      // Read-back and field widths
      write_register(HYP_COUNT_ADDR, 32'hffff_ffff);
      write_register(SHIFT_BASE_ADDR, 32'hffff_ffff);
      write_register(SHIFT_STEP_ADDR, 32'hffff_ffff);
      write_register(PHASE_BASE_ADDR, 32'hffff_ffff);
      write_register(PHASE_STEP_ADDR, 32'hffff_ffff);
      write_register(IRQ_ENABLE_ADDR, 32'hffff_ffc0);
      expect_register(HYP_COUNT_ADDR, 32'h3f, "field width");
      expect_register(SHIFT_BASE_ADDR, 32'hffff, "field width");
      expect_register(SHIFT_STEP_ADDR, 32'hffff, "field width");
      expect_register(PHASE_BASE_ADDR, 32'hffff, "field width");
      expect_register(PHASE_STEP_ADDR, 32'hffff, "field width");
      expect_register(IRQ_ENABLE_ADDR, 32'h0, "field width");
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        value = 32'h1 << bit_index;
        write_register(HYP_COUNT_ADDR, value);
        write_register(SHIFT_BASE_ADDR, value);
        write_register(SHIFT_STEP_ADDR, ~value);
        write_register(PHASE_BASE_ADDR, value);
        write_register(PHASE_STEP_ADDR, ~value);
        write_register(IRQ_ENABLE_ADDR, value);
        expect_register(HYP_COUNT_ADDR, value & 32'h3f, "walking one");
        expect_register(SHIFT_BASE_ADDR, value, "walking one");
        expect_register(SHIFT_STEP_ADDR, ~value & 32'hffff, "walking one");
        expect_register(PHASE_BASE_ADDR, value, "walking one");
        expect_register(PHASE_STEP_ADDR, ~value & 32'hffff, "walking one");
        expect_register(IRQ_ENABLE_ADDR, value & 32'h3f, "walking one");
      end
      write_register(IRQ_ENABLE_ADDR, 32'h0);

      // Bits 1:0 of the address are ignored
      write_register(HYP_COUNT_ADDR | 8'h3, 32'h15);
      expect_register(HYP_COUNT_ADDR | 8'h1, 32'h15, "byte address");
      write_register(PHASE_STEP_ADDR | 8'h2, 32'h1234);
      expect_register(PHASE_STEP_ADDR | 8'h3, 32'h1234, "byte address");

      // Read-only registers ignore writes
      write_register(ID_ADDR, 32'h0);
      write_register(STATUS_ADDR, 32'hffff_ffff);
      read_register(ID_ADDR, value);
      if (value[31:16] != 16'h5244 || value[15:8] != lanes) fail($sformatf("ID after a write: %h", value));
      expect_register(STATUS_ADDR, FLUSH, "STATUS after a write");
      expect_register(COMMAND_ADDR, 32'h0, "COMMAND reads as zero");

      // Unmapped addresses read as zero and ignore writes
      for (int address = 8'h28; address < 256; address += 4) begin
        write_register(address[7:0], 32'hffff_ffff);
        expect_register(address[7:0], 32'h0, "unmapped address");
      end
      expect_register(HYP_COUNT_ADDR, 32'h15, "after unmapped writes");
      expect_register(PHASE_STEP_ADDR, 32'h1234, "after unmapped writes");
      expect_register(IRQ_ENABLE_ADDR, 32'h0, "after unmapped writes");
      expect_register(EVENTS_ADDR, 32'h0, "after unmapped writes");

      // A command with neither bit does nothing
      write_register(COMMAND_ADDR, 32'hffff_fffc);
      read_register(STATUS_ADDR, status);
      if (status != FLUSH) fail($sformatf("empty command changed STATUS to %h", status));
      fabric_wait(30);
      expect_register(EVENTS_ADDR, 32'h0, "empty command");

      // Refused starts with the core idle
      limit = largest_step(lanes, lanes);
      check_refused(make_config(0, 0, 0, 0, 0), "H = 0");
      check_refused(make_config(33, 0, 0, 0, 0), "H = 33");
      check_refused(make_config(63, 0, 0, 0, 0), "H = 63");
      check_refused(make_config(lanes, 0, limit + 1, 0, 0), "step one above the window rule");
      check_refused(make_config(lanes, 0, -(limit + 1), 0, 0), "negative step one above the window rule");
      check_refused(make_config(32, 0, limit + 1, 0, 0), "H = 32, step one above the window rule");
      check_refused(make_config(2, 0, 108, 0, 0), "H = 2, step 108");
      check_refused(make_config(2, 0, -108, 0, 0), "H = 2, step -108");
      check_refused(make_config(2, 0, 16'h8000, 0, 0), "H = 2, step -32768");
      expect_register(STATUS_ADDR, FLUSH, "after refused starts");

      // Writing zero leaves a bit, writing one clears only that bit
      write_register(COMMAND_ADDR, START);  // refused, H = 2 with step -32768
      write_register(COMMAND_ADDR, ABORT);  // the core is idle
      wait_status(HANDSHAKE, 32'h0, 40, "abort while idle");
      fabric_wait(10);
      expect_register(EVENTS_ADDR, DROPPED | REFUSED, "refused start and abort while idle");
      write_register(EVENTS_ADDR, 32'h0);
      expect_register(EVENTS_ADDR, DROPPED | REFUSED, "W1C with zero");
      write_register(EVENTS_ADDR, ~REFUSED & ~DROPPED);
      expect_register(EVENTS_ADDR, DROPPED | REFUSED, "W1C of other bits");

      // ctrl_irq follows EVENTS and IRQ_ENABLE one cycle later
      irq_before = 1'b0;
      for (int enable = 0; enable < 6; enable++) begin
        irq_expected = ((DROPPED | REFUSED) >> enable) & 32'h1;
        write_register(IRQ_ENABLE_ADDR, 32'h1 << enable);
        if (ctrl_irq !== irq_before) fail($sformatf("ctrl_irq changed in the cycle that IRQ_ENABLE bit %0d was written", enable));
        @(negedge fabric_clk);
        if (ctrl_irq !== irq_expected) fail($sformatf("ctrl_irq is %b with IRQ_ENABLE bit %0d", ctrl_irq, enable));
        irq_before = irq_expected;
      end
      write_register(IRQ_ENABLE_ADDR, DROPPED);
      @(negedge fabric_clk);
      write_register(EVENTS_ADDR, REFUSED);
      @(negedge fabric_clk);
      if (ctrl_irq !== 1'b1) fail("ctrl_irq fell when a disabled event was cleared");
      write_register(EVENTS_ADDR, DROPPED);
      if (ctrl_irq !== 1'b1) fail("ctrl_irq fell in the acknowledge cycle of the clearing write");
      @(negedge fabric_clk);
      if (ctrl_irq !== 1'b0) fail("ctrl_irq stayed high one cycle after its event was cleared");
      expect_register(EVENTS_ADDR, 32'h0, "after W1C");

      // An event that arrives in the cycle of a clearing write stays set. The clearing write is
      // swept across the arrival of DROPPED from an abort while idle, which must never be lost.
      for (int delay = 0; delay < 24; delay++) begin
        write_register(COMMAND_ADDR, ABORT);
        irq_start = irq_cycles;
        repeat (delay) @(negedge fabric_clk);
        write_register(EVENTS_ADDR, DROPPED);
        fabric_wait(30);
        read_register(EVENTS_ADDR, events);
        if (irq_cycles == irq_start && !(events & DROPPED))
          fail($sformatf("DROPPED lost to a clearing write %0d cycles after the abort", delay));
        if (events & ~DROPPED) fail($sformatf("EVENTS %h after an abort while idle", events));
        write_register(EVENTS_ADDR, ALL_EVENTS);
        wait_status(HANDSHAKE, 32'h0, 40, "abort while idle");
        @(negedge fabric_clk);
        if (ctrl_irq) fail("ctrl_irq high with EVENTS clear");
      end
      write_register(IRQ_ENABLE_ADDR, 32'h0);
      expect_register(EVENTS_ADDR, 32'h0, "after the clear sweep");

      // Start at the window limit, then an abort and a start while HANDSHAKE is set. Were the abort
      // carried out, the frame would not match.
      capture_cfg = make_config(lanes, 4, limit, 1000, 3000);
      stimulus.random_frame(capture_cfg, 6, 300);
      write_config(capture_cfg);
      frame_config = capture_cfg;
      model.clear();
      write_register(COMMAND_ADDR, START);
      write_register(COMMAND_ADDR, ABORT);
      read_register(EVENTS_ADDR, events);
      if (!(events & DROPPED)) fail($sformatf("EVENTS %h after an abort while HANDSHAKE was set", events));
      write_register(COMMAND_ADDR, START | 32'hfc);
      take_events(DROPPED | STARTED, 32'h0, 40, "start at the window limit, then commands in the handshake", events);
      wait_status(32'h1f, BUSY | CAPTURE, 20, "capture after the start");
      capture_active = 1'b1;

      // Valid starts while busy reach the core and are dropped, invalid ones are refused
      check_accepted_while_busy(make_config(lanes, 0, -limit, 0, 0), "negative step at the window limit");
      check_accepted_while_busy(make_config(32, 0, limit, 0, 0), "H = 32 at the window limit");
      check_accepted_while_busy(make_config(2, 0, 107, 0, 0), "H = 2, step 107");
      check_accepted_while_busy(make_config(2, 0, -107, 0, 0), "H = 2, step -107");
      check_accepted_while_busy(make_config(1, 0, 16'h8000, 0, 0), "H = 1, step -32768");
      check_accepted_while_busy(make_config(1, 0, 16'h7fff, 0, 0), "H = 1, step 32767");
      check_refused(make_config(lanes + 1, 0, limit + 1, 0, 0), "invalid start while busy");
      check_refused(make_config(0, 0, 0, 0, 0), "H = 0 while busy");

      // Abort after a few chirps
      for (int c = 0; c < 3; c++) stimulus.queue_chirp(c, BINS, BINS - 1);
      stimulus.queue_chirp(3, 40, -1);
      wait_source_empty(2000, "chirps before the abort");
      core_wait(4);
      write_register(COMMAND_ADDR, ABORT);
      take_events(ABORTED | FORMAT_ERROR, 32'h0, 40, "abort in capture", events);
      model.abort();
      capture_active = 1'b0;
      expect_frame();
      read_register(STATUS_ADDR, status);
      if (!(status & FLUSH) || !(status & BUSY)) fail($sformatf("STATUS %h after the abort", status));
      wait_status(CAPTURE, 32'h0, 1200, "zero fill after the abort");

      // Commands during processing
      write_register(COMMAND_ADDR, ABORT);
      wait_status(HANDSHAKE, 32'h0, 40, "abort during processing");
      check_events(DROPPED, 32'h0, "abort during processing");
      check_accepted_while_busy(make_config(3, 0, 5, 0, 0), "start during processing");
      expect_register(STATUS_ADDR, BUSY | FLUSH, "during processing");

      finish_frame(32'h0, 32'h0, 20000, "aborted frame");
      expect_register(STATUS_ADDR, FLUSH, "after the aborted frame");

      // The next frame is clean again
      cfg = make_config(2, -100, 90, 40000, 7000);
      stimulus.random_frame(cfg, 4, 200);
      run_frame(cfg, "frame after the abort");
      expect_register(STATUS_ADDR, 32'h0, "after a clean frame");
    endtask

    // BACK-PRESSURE
    task test_backpressure();
      rdi_config_t cfg;
      rdi_config_t next_cfg;
      logic [31:0] status;
      logic [31:0] events;
      longint discarded;

      cfg = make_config(lanes, 200, -largest_step(lanes, lanes), 5000, 2500);
      stimulus.random_frame(cfg, 8, 500);
      source_gap_percent = 40;
      sink_ready_percent = 35;
      start_frame(cfg);
      stimulus.queue_frame();
      wait_source_empty(20000, "gapped source");

      // The source runs ahead with the next frame, which waits through processing, drain and idle
      next_cfg = make_config(lanes + 1, -300, 21, 60000, 4096);
      stimulus.random_frame(next_cfg, 8, 500);
      source_gap_percent = 55;
      stimulus.queue_frame();
      discarded = discarded_beats;
      while (beats_received % BINS < 30) @(posedge core_clk);

      // A held drain keeps the core busy, so a start is dropped
      sink_hold = 1'b1;
      core_wait(300);
      read_register(STATUS_ADDR, status);
      if (status != BUSY) fail($sformatf("STATUS %h while the drain is held", status));
      write_config(make_config(1, 0, 0, 0, 0));
      write_register(COMMAND_ADDR, START);
      wait_status(HANDSHAKE, 32'h0, 40, "start while the drain is held");
      take_events(DROPPED | (started_pending ? STARTED : 32'h0), 32'h0, 40, "start while the drain is held", events);
      started_pending = 1'b0;
      sink_hold = 1'b0;

      // The frame is not done while its last beat waits
      while (beats_received % BINS < BINS - 1) @(posedge core_clk);
      sink_hold = 1'b1;
      core_wait(100);
      expect_register(STATUS_ADDR, BUSY, "last beat held");
      expect_register(EVENTS_ADDR, 32'h0, "last beat held");
      sink_hold = 1'b0;
      finish_frame(32'h0, 32'h0, 20000, "gapped frame");
      core_wait(200);
      if (discarded_beats != discarded || stimulus.beats.size() != CHIRPS * BINS)
        fail($sformatf("%0d beats taken outside capture without FLUSH", CHIRPS * BINS - stimulus.beats.size()));

      // Sparse source, receiver mostly ready, two passes
      sink_ready_percent = 85;
      start_frame(next_cfg);
      finish_frame(32'h0, 32'h0, 80000, "frame sent ahead of its start");
      source_gap_percent = 0;
      sink_ready_percent = 100;
    endtask

    // WINDOW EDGES
    task test_window();
      rdi_config_t cfg;
      int limit;

      limit = largest_step(lanes, lanes);

      // Spread of 13 bins at the largest step, targets at both ends of the chirp
      cfg = make_config(lanes, 4, limit, 0, 1024);
      stimulus.add_target(cfg, lanes - 1, 0, 5000.0);
      stimulus.add_target(cfg, 0, 1, 4000.0);
      stimulus.add_target(cfg, lanes - 1, 120, 4000.0);
      stimulus.add_target(cfg, 0, 127, 5000.0);
      stimulus.add_target(cfg, 1, 126, 3000.0);
      stimulus.build_frame(200, 1'b0);
      run_frame(cfg, "largest positive step");

      // Negative step at the limit
      cfg = make_config(lanes, 4, -limit, 64000, 1500);
      stimulus.add_target(cfg, 0, 0, 5000.0);
      stimulus.add_target(cfg, lanes - 1, 2, 4000.0);
      stimulus.add_target(cfg, lanes - 1, 127, 5000.0);
      stimulus.add_target(cfg, 2, 125, 3000.0);
      stimulus.build_frame(200, 1'b0);
      run_frame(cfg, "largest negative step");

      // One hypothesis with a step that only a single lane allows
      cfg = make_config(1, -200, 16'h8000, 3000, 16'h7fff);
      stimulus.add_target(cfg, 0, 100, 6000.0);
      stimulus.add_target(cfg, 0, 3, 6000.0);
      stimulus.build_frame(300, 1'b0);
      run_frame(cfg, "H = 1 with step -32768");

      // Two passes with a negative step. Targets fit the rates of idle lanes in the last pass.
      cfg = make_config(lanes + 2, 300, -limit, 2000, 3500);
      stimulus.add_target(cfg, lanes + 1, 127, 5000.0);
      stimulus.add_target(cfg, lanes + 3, 40, 8000.0);
      stimulus.add_target(cfg, 2 * lanes - 1, 90, 8000.0);
      stimulus.add_target(cfg, 0, 10, 3000.0);
      stimulus.add_target(cfg, lanes, 0, 5000.0);
      stimulus.build_frame(200, 1'b0);
      run_frame(cfg, "idle lanes in the last pass");
    endtask

    // TIES
    task test_ties();
      rdi_config_t cfg;

      // Equal rates, so every hypothesis ties, across the pass boundary too
      cfg = make_config(lanes + 2, 37, 0, 1000, 0);
      stimulus.random_frame(cfg, 5, 2000);
      run_frame(cfg, "all hypotheses equal");

      // Mirrored phase rates on real samples give equal magnitudes for h and 6 - h
      cfg = make_config(7, 0, 0, -3 * 1024, 1024);
      for (int t = 0; t < 6; t++)
        stimulus.add_target(cfg, stimulus.range(0, 6), stimulus.range(0, BINS - 1), real'(stimulus.range(1000, 5000)));
      stimulus.build_frame(3000, 1'b1);
      run_frame(cfg, "mirrored phase rates");
    endtask

    // POINT-CLOUD BUS
    task test_passthrough();
      logic [31:0] value;

      // Walking one and walking zero, with register traffic alongside
      bus_mode = 2;
      bus_step = 0;
      fork
        fabric_wait(150);
        repeat (20) read_register(ID_ADDR, value);
      join
      bus_mode = 3;
      bus_step = 0;
      fabric_wait(150);

      // Random words through each reset and both
      bus_mode = 1;
      bus_update_percent = 100;
      fabric_wait(100);
      #0.21;
      core_reset(40);
      fabric_wait(20);
      #0.3;
      fabric_reset(40);
      fabric_wait(20);
      fork
        core_reset(60);
        begin
          #3.1;
          fabric_reset(30);
        end
      join
      fabric_wait(20);
      bus_mode = 0;
      fabric_wait(10);
      bus_mode = 1;
      fabric_wait(50);
      if (bus_cycles < 600) fail("too few bus cycles checked");
      expect_register(STATUS_ADDR, FLUSH, "after the resets");
      expect_register(EVENTS_ADDR, 32'h0, "after the resets");
    endtask

    // RESETS
    // Checks the core after a core reset that ended a frame, and that no event came of it.
    task check_after_core_reset(logic [31:0] required, logic [31:0] allowed, string what);
      logic [31:0] events;
      wait_status(BUSY | CAPTURE | CORE_RESET | FLUSH | HANDSHAKE, FLUSH, 30, what);
      fabric_wait(20);
      read_register(EVENTS_ADDR, events);
      if ((events & required) != required || (events & ~(required | allowed)))
        fail($sformatf("%s: EVENTS %h after a core reset, expected %h", what, events, required));
      if (events != 0) write_register(EVENTS_ADDR, events);
    endtask

    task start_reset_frame(rdi_config_t cfg);
      stimulus.random_frame(cfg, 6, 400);
      start_frame(cfg);
      stimulus.queue_frame();
    endtask

    // Moves to a given phase after the next rising edge of a clock.
    task core_phase(real phase);
      @(posedge core_clk);
      #(phase);
    endtask

    task fabric_phase(real phase);
      @(posedge fabric_clk);
      #(phase);
    endtask

    task test_resets();
      rdi_config_t cfg;
      logic [31:0] value;
      logic [31:0] events;
      longint start;
      longint discarded;
      int point;
      int choice;
      int core_length;
      int fabric_length;
      bit finished;

      // Core reset in capture. A start during the reset is dropped, and a beat offered in the first
      // cycle after the pin rises is held, then discarded.
      cfg = make_config(lanes, -50, 20, 100, 1500);
      start_reset_frame(cfg);
      while (model.chirp < 11) @(posedge core_clk);
      write_register(EVENTS_ADDR, ALL_EVENTS);
      started_pending = 1'b0;
      stimulus.beats = stimulus.beats[0:0];
      core_phase(0.05);
      fork
        core_reset(40);
        begin
          wait_status(CORE_RESET, CORE_RESET, 30, "CORE_RESET during a core reset");
          write_register(COMMAND_ADDR, START);
          read_register(STATUS_ADDR, value);
          if (value & HANDSHAKE) fail("a start during a core reset raised HANDSHAKE");
          if (value & (BUSY | CAPTURE)) fail($sformatf("STATUS %h during a core reset", value));
        end
        begin
          @(posedge core_rst_n);
          stimulus.beats.push_back({1'b1, 32'h1234_5678});
        end
      join
      discarded = discarded_beats;
      wait_source_empty(40, "beats offered after a core reset");
      if (discarded_beats == discarded) fail("no beat was discarded after the core reset");
      check_after_core_reset(DROPPED, 32'h0, "core reset in capture");

      // The frame goes on. A read comes in the first cycle after the pin rises.
      note("fabric reset in capture");
      cfg = make_config(lanes - 1, 80, -25, 30000, 900);
      start_reset_frame(cfg);
      while (model.chirp < 20) @(posedge core_clk);
      fabric_phase(0.05);
      fork
        fabric_reset(16);
        begin
          @(posedge fabric_rst_n);
          read_register(ID_ADDR, value);
          if (value[31:16] != 16'h5244) fail($sformatf("ID %h read right after a fabric reset", value));
        end
      join
      started_pending = 1'b0;
      check_fabric_reset_values("fabric reset in capture");
      read_register(EVENTS_ADDR, value);
      if (value != 0) fail($sformatf("EVENTS %h right after a fabric reset in capture", value));
      read_register(STATUS_ADDR, value);
      if (value != (BUSY | CAPTURE)) fail($sformatf("STATUS %h after a fabric reset in capture", value));
      finish_frame(32'h0, 32'h0, 40000, "fabric reset in capture");

      note("core reset in processing");
      cfg = make_config(2, 10, 100, 0, 20000);
      start_reset_frame(cfg);
      wait_source_empty(10000, "frame before a core reset in processing");
      core_wait(1500);
      check_events(STARTED, 32'h0, "before a core reset in processing");
      started_pending = 1'b0;
      core_phase(0.4);
      core_reset(16);
      check_after_core_reset(32'h0, 32'h0, "core reset in processing");

      note("fabric reset in processing");
      cfg = make_config(lanes, -128, 0, 65000, 13);
      start_reset_frame(cfg);
      wait_source_empty(10000, "frame before a fabric reset in processing");
      core_wait(2000);
      fabric_phase(0.6);
      fabric_reset(16);
      started_pending = 1'b0;
      fabric_wait(3);
      check_fabric_reset_values("fabric reset in processing");
      expect_register(STATUS_ADDR, BUSY, "fabric reset in processing");
      expect_register(EVENTS_ADDR, 32'h0, "fabric reset in processing");
      finish_frame(32'h0, 32'h0, 20000, "fabric reset in processing");

      note("core reset in the drain, with a beat held");
      cfg = make_config(3, 0, -50, 1000, 1000);
      sink_ready_percent = 50;
      start_reset_frame(cfg);
      while (beats_received % BINS < 40) @(posedge core_clk);
      check_events(STARTED, 32'h0, "before a core reset in the drain");
      started_pending = 1'b0;
      sink_hold = 1'b1;
      core_wait(3);
      core_phase(0.2);
      core_reset(16);
      sink_hold = 1'b0;
      check_after_core_reset(32'h0, 32'h0, "core reset in the drain");
      sink_ready_percent = 100;

      note("fabric reset in the drain");
      cfg = make_config(lanes, 700, -1, 32768, 32768);
      sink_ready_percent = 30;
      start_reset_frame(cfg);
      while (beats_received % BINS < 60) @(posedge core_clk);
      fabric_phase(0.5);
      fabric_reset(16);
      started_pending = 1'b0;
      finish_frame(32'h0, 32'h0, 20000, "fabric reset in the drain");
      sink_ready_percent = 100;

      note("both resets in capture, the core leaving first");
      cfg = make_config(4, 0, 33, 0, 4000);
      start_reset_frame(cfg);
      while (model.chirp < 3) @(posedge core_clk);
      stimulus.beats = stimulus.beats[0:0];
      fabric_phase(0.3);
      fork
        fabric_reset(16);
        begin
          #2.2;
          core_reset(16);
        end
      join
      fabric_wait(8);
      expect_register(STATUS_ADDR, FLUSH, "after both resets");
      expect_register(EVENTS_ADDR, 32'h0, "after both resets");
      wait_source_empty(100, "after both resets");

      note("both resets at the same instant");
      core_phase(0.3);
      fork
        core_reset(16);
        fabric_reset(16);
      join
      fabric_wait(8);
      expect_register(STATUS_ADDR, FLUSH, "after simultaneous resets");
      expect_register(EVENTS_ADDR, 32'h0, "after simultaneous resets");

      // The fabric sees the core in reset.
      note("both resets, the fabric leaving first");
      core_phase(0.7);
      fork
        core_reset(60);
        begin
          #3.0;
          fabric_reset(16);
          fabric_wait(6);
          read_register(STATUS_ADDR, value);
          if ((value & (CORE_RESET | BUSY | CAPTURE | HANDSHAKE)) != CORE_RESET)
            fail($sformatf("STATUS %h with the core still in reset", value));
        end
      join
      fabric_wait(8);
      expect_register(STATUS_ADDR, FLUSH, "after both resets, the core last");
      expect_register(EVENTS_ADDR, 32'h0, "after both resets, the core last");

      cfg = make_config(lanes, -20, 7, 123, 4567);
      stimulus.random_frame(cfg, 6, 400);
      run_frame(cfg, "frame after both resets");

      note("random resets at random points of random traffic");
      for (int round = 0; round < 2; round++) begin
        cfg = stimulus.random_config(lanes, lanes);
        source_gap_percent = stimulus.range(0, 30);
        sink_ready_percent = stimulus.range(50, 100);
        start_reset_frame(cfg);
        wait_status(BUSY, BUSY, 40, "random frame");
        point = stimulus.range(0, 10000);
        choice = stimulus.range(0, 2);
        core_length = stimulus.range(16, 40);
        fabric_length = stimulus.range(16, 40);
        start = core_cycle;
        while (core_cycle - start < point && (capture_active || expected_queue.size() != 0)) @(posedge core_clk);
        #(stimulus.unit() * core_period);
        $display("random reset %0d: choice %0d at core cycle %0d of the frame", round, choice, core_cycle - start);
        case (choice)
          0: core_reset(core_length);
          1: fabric_reset(fabric_length);
          default: fork
            core_reset(core_length);
            begin
              #(stimulus.unit() * 10.0);
              fabric_reset(fabric_length);
            end
          join
        endcase
        started_pending = 1'b0;
        if (choice == 1) begin
          // The frame runs to its end and must match. FRAME_DONE may be lost if it came during the reset.
          if (capture_active || expected_queue.size() != 0) begin
            wait_frame_end(40000, "random fabric reset", finished);
            wait_status(BUSY | HANDSHAKE, 32'h0, 100, "after a random fabric reset");
            read_register(EVENTS_ADDR, events);
            if (last_detection_time > fabric_reset_rise_time + 6.0 * fabric_period && !(events & FRAME_DONE))
              fail("FRAME_DONE missing after a fabric reset");
          end
          wait_status(BUSY | HANDSHAKE, 32'h0, 100, "after a random fabric reset");
        end else begin
          wait_source_empty(12000, "old frame after a random reset");
          check_after_core_reset(32'h0, STARTED | FRAME_DONE, "random reset");
        end
        write_register(EVENTS_ADDR, ALL_EVENTS);
        source_gap_percent = 0;
        sink_ready_percent = 100;
        cfg = stimulus.random_config(lanes, lanes);
        stimulus.random_frame(cfg, 6, 400);
        run_frame(cfg, "frame after a random reset");
      end
    endtask

    // START HANDSHAKE
    // A frame of a few chirps, then an abort, processed with the configuration of its start.
    task short_frame(string what);
      logic [31:0] events;
      for (int c = 0; c < 4; c++) stimulus.queue_chirp(c, BINS, BINS - 1);
      wait_source_empty(3000, what);
      write_register(COMMAND_ADDR, ABORT);
      take_events(ABORTED | FORMAT_ERROR, STARTED, 40, what, events);
      model.abort();
      capture_active = 1'b0;
      expect_frame();
      finish_frame(32'h0, STARTED, 20000, what);
    endtask

    task test_handshake();
      rdi_config_t cfg;
      rdi_config_t other;
      logic [31:0] status;
      logic [31:0] events;
      logic [31:0] id;

      // Configuration writes back to back after a start, at odd and even cycles
      for (int phase = 0; phase < 2; phase++) begin
        cfg = make_config(lanes - 1 + phase, 150 - 300 * phase, 9 + phase, 12000 * phase, 3000 + 500 * phase);
        other = make_config(lanes + 3, -2, -1, 1, 32767);
        stimulus.random_frame(cfg, 6, 400);
        write_config(cfg);
        frame_config = cfg;
        model.clear();
        read_register(STATUS_ADDR, status);
        write_register(COMMAND_ADDR, START);
        if (phase == 1) @(negedge fabric_clk);
        for (int write_index = 0; write_index < 15; write_index++)
          case (write_index % 5)
            0: write_register(HYP_COUNT_ADDR, other.hyp_count);
            1: write_register(SHIFT_BASE_ADDR, other.shift_base);
            2: write_register(SHIFT_STEP_ADDR, other.shift_step);
            3: write_register(PHASE_BASE_ADDR, other.phase_base);
            default: write_register(PHASE_STEP_ADDR, other.phase_step);
          endcase
        if (status & FLUSH) begin
          take_events(STARTED, 32'h0, 60, "start with FLUSH set", events);
          started_pending = 1'b0;
        end else begin
          started_pending = 1'b1;
        end
        capture_active = 1'b1;
        stimulus.queue_frame();
        expect_register(HYP_COUNT_ADDR, other.hyp_count, "configuration written during a frame");
        expect_register(PHASE_STEP_ADDR, other.phase_step, "configuration written during a frame");
        finish_frame(32'h0, 32'h0, 40000, $sformatf("configuration writes after a start, phase %0d", phase));
      end

      // Fabric reset at each step of the handshake
      for (int delay = 0; delay < 10; delay++) begin
        cfg = make_config(1 + delay % lanes, 60 * delay - 300, 11 - delay, 5000 * delay, 1700 + 100 * delay);
        stimulus.random_frame(cfg, 6, 400);
        wait_status(BUSY | CAPTURE | HANDSHAKE, 32'h0, 40, "idle before a start");
        write_config(cfg);
        frame_config = cfg;
        model.clear();
        write_register(COMMAND_ADDR, START);
        repeat (delay) @(negedge fabric_clk);
        #0.2;
        fabric_reset(16);
        fabric_wait(2);
        wait_status(HANDSHAKE, 32'h0, 40, $sformatf("fabric reset %0d cycles into the handshake", delay));
        fabric_wait(4);
        read_register(STATUS_ADDR, status);
        read_register(EVENTS_ADDR, events);
        if (events & ~(STARTED | DROPPED)) fail($sformatf("EVENTS %h after a fabric reset in the handshake", events));
        if (status & CAPTURE) begin
          if (events & DROPPED) fail("DROPPED with the frame started");
          started_pending = 1'b0;
          capture_active = 1'b1;
          if (events != 0) write_register(EVENTS_ADDR, events);
          short_frame($sformatf("frame after a fabric reset %0d cycles into the handshake", delay));
        end else begin
          if (status & ~FLUSH) fail($sformatf("STATUS %h with the start not carried out", status));
          if (events & STARTED) fail("STARTED without a frame");
          if (events != 0) write_register(EVENTS_ADDR, events);
        end
      end

      // Core reset at each step of the handshake, and just before it
      for (int delay = -3; delay < 12; delay++) begin
        cfg = make_config(2, 5, 5, 5, 5);
        write_config(cfg);
        write_register(EVENTS_ADDR, ALL_EVENTS);
        if (delay < 0) begin
          fork
            core_reset(16);
            begin
              repeat (-delay) @(negedge fabric_clk);
              write_register(COMMAND_ADDR, START);
            end
          join
        end else begin
          write_register(COMMAND_ADDR, START);
          repeat (delay) @(negedge fabric_clk);
          #0.2;
          core_reset(16);
        end
        wait_status(HANDSHAKE | BUSY | CORE_RESET, 32'h0, 40, $sformatf("core reset %0d cycles into the handshake", delay));
        read_register(STATUS_ADDR, status);
        if (status != FLUSH) fail($sformatf("STATUS %h after a core reset in the handshake", status));
        read_register(EVENTS_ADDR, events);
        if (events & ~(STARTED | DROPPED)) fail($sformatf("EVENTS %h after a core reset in the handshake", events));
        if (delay < 0 && !(events & DROPPED))
          fail($sformatf("start %0d cycles after a core reset began was not dropped", -delay));
        if (events != 0) write_register(EVENTS_ADDR, events);
      end

      // The block still works
      read_register(ID_ADDR, id);
      cfg = make_config(lanes, 33, -17, 777, 2222);
      stimulus.random_frame(cfg, 6, 400);
      run_frame(cfg, "frame after the handshake resets");
    endtask

    // MALFORMED CHIRPS
    task test_malformed();
      rdi_config_t cfg;
      logic [31:0] status;
      logic [31:0] events;

      // Overlong and early chirps in one frame
      cfg = make_config(lanes, 64, 12, 300, 2600);
      stimulus.random_frame(cfg, 6, 400);
      start_frame(cfg);
      for (int c = 0; c < CHIRPS; c++)
        case (c)
          5: stimulus.queue_chirp(c, 131, 130);
          9: stimulus.queue_chirp(c, 6, 5);
          20: stimulus.queue_chirp(c, 102, 101);
          31: stimulus.queue_chirp(c, 130, 129);
          default: stimulus.queue_chirp(c, BINS, BINS - 1);
        endcase
      // Zero fill after an early spec_tlast holds the source for at most 66 cycles
      while (model.chirp < 9) @(posedge core_clk);
      longest_spec_gap = 0;
      while (model.chirp < 21) @(posedge core_clk);
      if (longest_spec_gap > 67) fail($sformatf("spec_tready low for %0d cycles in capture", longest_spec_gap - 1));
      wait_source_empty(10000, "overlong last chirp");

      // Clearing FORMAT_ERROR leaves the flag of the frame in processing
      expect_register(STATUS_ADDR, BUSY | FLUSH, "processing a malformed frame");
      check_events(FORMAT_ERROR | (started_pending ? STARTED : 32'h0), 32'h0, "malformed frame");
      started_pending = 1'b0;
      finish_frame(32'h0, 32'h0, 20000, "malformed frame");
      read_register(STATUS_ADDR, status);
      if (status != FLUSH) fail($sformatf("STATUS %h after a malformed frame", status));

      // A clean frame after it, which also leaves data in every chirp for the zero fill below
      cfg = make_config(lanes, -64, 12, 300, 2600);
      stimulus.random_frame(cfg, 6, 400);
      run_frame(cfg, "clean frame after a malformed one");

      // An abort that arrives while the zeros after an early spec_tlast are written
      cfg = make_config(lanes, -40, 8, 900, 3100);
      stimulus.random_frame(cfg, 4, 300);
      start_frame(cfg);
      for (int c = 0; c < 6; c++) stimulus.queue_chirp(c, BINS, BINS - 1);
      stimulus.queue_chirp(6, 1, 0);
      while (model.chirp < 7) @(posedge core_clk);
      write_register(COMMAND_ADDR, ABORT);
      take_events(ABORTED | FORMAT_ERROR, STARTED, 40, "abort during a zero fill", events);
      started_pending = 1'b0;
      model.abort();
      capture_active = 1'b0;
      expect_frame();
      finish_frame(32'h0, 32'h0, 20000, "abort during a zero fill");

      // Core reset in capture, the rest of the old frame flushed, then a clean frame
      cfg = make_config(lanes, 0, 3, 0, 1000);
      stimulus.random_frame(cfg, 6, 400);
      start_frame(cfg);
      stimulus.queue_frame();
      while (model.chirp < 14) @(posedge core_clk);
      write_register(EVENTS_ADDR, ALL_EVENTS);
      started_pending = 1'b0;
      core_phase(0.3);
      core_reset(16);
      wait_source_empty(5000, "rest of a frame after a core reset");
      check_after_core_reset(32'h0, 32'h0, "core reset in capture");
      cfg = make_config(lanes, 0, -3, 0, 1000);
      stimulus.random_frame(cfg, 6, 400);
      run_frame(cfg, "clean frame after a flushed one");

      // A chirp without spec_tlast, ended by an abort. Zeros replace the clean frame before.
      cfg = make_config(2, 30, 40, 100, 5000);
      stimulus.random_frame(cfg, 4, 300);
      start_frame(cfg);
      for (int c = 0; c < 6; c++) stimulus.queue_chirp(c, BINS, BINS - 1);
      stimulus.queue_chirp(6, 300, -1);
      wait_source_empty(5000, "chirp without spec_tlast");
      core_wait(50);
      expect_register(STATUS_ADDR, BUSY | CAPTURE | FLUSH, "waiting for spec_tlast");
      write_register(COMMAND_ADDR, ABORT);
      take_events(ABORTED | FORMAT_ERROR, STARTED, 40, "abort of a chirp without spec_tlast", events);
      started_pending = 1'b0;
      model.abort();
      capture_active = 1'b0;
      expect_frame();
      finish_frame(32'h0, 32'h0, 20000, "aborted frame");
      expect_register(STATUS_ADDR, FLUSH, "after the aborted frame");
    endtask

    // MULTI-PASS
    task test_multipass();
      rdi_config_t cfg;
      int hyp_count;

      // Large values everywhere in the detection buffer
      cfg = make_config(lanes, 0, 0, 0, 0);
      for (int b = 0; b < BINS; b++) stimulus.add_target(cfg, 0, b, 30000.0);
      stimulus.build_frame(0, 1'b0);
      run_frame(cfg, "strong frame");

      // Three passes, bin 127 won in pass 0
      hyp_count = 2 * lanes + 1;
      cfg = make_config(hyp_count, -200, -9, 1000, 5000);
      stimulus.add_target(cfg, 1, 127, 12000.0);
      stimulus.add_target(cfg, hyp_count - 1, 60, 4000.0);
      stimulus.add_target(cfg, lanes, 5, 4000.0);
      stimulus.build_frame(300, 1'b0);
      run_frame(cfg, "bin 127 in pass 0");

      // Bin 127 wins in the last pass, weaker than what the previous frame left there
      cfg = make_config(hyp_count, -200, -9, 1000, 5000);
      stimulus.add_target(cfg, hyp_count - 1, 127, 6000.0);
      stimulus.add_target(cfg, 0, 126, 2000.0);
      stimulus.add_target(cfg, lanes + 1, 20, 2000.0);
      stimulus.build_frame(300, 1'b0);
      run_frame(cfg, "bin 127 in the last pass");
    endtask

    // RANDOM
    task test_random();
      rdi_config_t cfg;
      logic [31:0] value;

      for (int frame = 0; frame < 3; frame++) begin
        cfg = stimulus.random_config((frame == 2) ? 2 * lanes : lanes, lanes);
        stimulus.random_frame(cfg, stimulus.range(0, 12), stimulus.range(0, 3000));
        source_gap_percent = stimulus.range(0, 50);
        sink_ready_percent = stimulus.range(10, 100);
        $display("random frame %0d: %s, gaps %0d%%, ready %0d%%", frame, describe_config(cfg),
                 source_gap_percent, sink_ready_percent);
        start_frame(cfg);
        stimulus.queue_frame();
        // Configuration writes during the frame apply to the next one only
        write_config(stimulus.random_config(32, lanes));
        read_register(STATUS_ADDR, value);
        finish_frame(32'h0, 32'h0, 80000, $sformatf("random frame %0d", frame));
      end
      source_gap_percent = 0;
      sink_ready_percent = 100;
    endtask
  endclass

  rdi_sequences sequences = new();

  // RUN SELECTION
  initial begin
    longint unsigned seed;
    string name;

    if ($value$plusargs("seed=%d", seed)) begin
      stimulus.state ^= seed * 64'h9e3779b97f4a7c15;
      flow_state ^= seed * 64'hbf58476d1ce4e5b9;
      bus_state ^= seed * 64'h94d049bb133111eb;
      repeat (4) begin
        void'(stimulus.next());
        void'(xorshift(flow_state));
        void'(xorshift(bus_state));
      end
    end
    if ($value$plusargs("test=%s", name)) test_name = name;

    sequences.power_on();
    case (test_name)
      "workload": begin
        watchdog_limit = 60000;
        sequences.test_workload();
      end
      "registers": begin
        watchdog_limit = 40000;
        sequences.test_registers();
      end
      "backpressure": begin
        watchdog_limit = 60000;
        sequences.test_backpressure();
      end
      "window": begin
        watchdog_limit = 60000;
        sequences.test_window();
      end
      "ties": begin
        watchdog_limit = 40000;
        sequences.test_ties();
      end
      "passthrough": begin
        watchdog_limit = 5000;
        sequences.test_passthrough();
      end
      "resets": begin
        watchdog_limit = 160000;
        sequences.test_resets();
      end
      "handshake": begin
        watchdog_limit = 160000;
        sequences.test_handshake();
      end
      "malformed": begin
        watchdog_limit = 80000;
        sequences.test_malformed();
      end
      "multipass": begin
        watchdog_limit = 60000;
        sequences.test_multipass();
      end
      "random": begin
        watchdog_limit = 100000;
        sequences.test_random();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    sequences.core_wait(20);
    if (expected_queue.size() != 0) fail($sformatf("%0d detection beats never came", expected_queue.size()));
    finish_run();
  end

endmodule
