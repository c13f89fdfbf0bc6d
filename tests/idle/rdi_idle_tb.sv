`timescale 1ns/1ps
// Probes by bind on the kit's clock gates and chirp-store banks, since the mutant builds flatten the
// RTL and keep only kit cells and macros as instances. The idle and capture windows are therefore
// taken from the ports. RDI_IDLE_STATE_CHECK also compares them with u_frame.phase, which only the
// RTL build has.

package rdi_idle_pkg;
  typedef enum int {
    GATE_LANE,
    GATE_WINDOW,
    GATE_CAPTURE,
    GATE_DETECT,
    GATE_UNKNOWN
  } gate_kind_t;

  bit    quiet = 1'b0;
  bit    idle = 1'b0;
  string test_name = "frames";
  int    errors = 0;

  string      gate_path [$];
  gate_kind_t gate_kind [$];
  longint     gate_busy_edges [$];  // edges outside quiet, which show that a probe sees its clock
  string      bank_path [$];
  longint     bank_busy_reads [$];  // reads outside quiet

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // The instance below dut, without the probe's own name.
  function automatic string place(string path);
    int from;
    int to;
    from = 0;
    to = path.len() - 1;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        from = i + 4;
        break;
      end
    for (int i = path.len() - 1; i > from; i--)
      if (path[i] == ".") begin
        to = i - 1;
        break;
      end
    return path.substr(from, to);
  endfunction

  function automatic void violation(string message);
    errors++;
    $display("BENCH FAIL %s: %s (time %0t)", test_name, message, $realtime);
    $error("%s", message);
  endfunction

  function automatic int add_gate(string path);
    gate_kind_t kind;
    if (contains(path, "g_lane")) kind = GATE_LANE;
    else if (contains(path, "u_window_gate")) kind = GATE_WINDOW;
    else if (contains(path, "u_capture")) kind = GATE_CAPTURE;
    else if (contains(path, "u_detect")) kind = GATE_DETECT;
    else kind = GATE_UNKNOWN;
    gate_path.push_back(place(path));
    gate_kind.push_back(kind);
    gate_busy_edges.push_back(0);
    return gate_path.size() - 1;
  endfunction

  function automatic int add_bank(string path);
    bank_path.push_back(place(path));
    bank_busy_reads.push_back(0);
    return bank_path.size() - 1;
  endfunction

  function automatic void gate_edge(int id);
    if (!quiet) gate_busy_edges[id]++;
    case (gate_kind[id])
      GATE_LANE:
        if (quiet) violation($sformatf("lane clock %s rose while the core is idle or capturing", gate_path[id]));
      GATE_WINDOW:
        if (quiet) violation($sformatf("window clock %s rose while the core is idle or capturing", gate_path[id]));
      GATE_DETECT:
        if (quiet) violation($sformatf("detection clock %s rose while the core is idle or capturing", gate_path[id]));
      GATE_CAPTURE:
        if (idle) violation($sformatf("capture clock %s rose while the core is idle", gate_path[id]));
      default: ;
    endcase
  endfunction

  // One edge of a bank's clock, with the pins that the macro samples there.
  function automatic void bank_edge(int id, logic chip_enable, logic write_enable, logic [7:0] address);
    if (chip_enable !== 1'b0 && write_enable !== 1'b1) begin
      if (quiet)
        violation($sformatf("chirp store read: %s chip enable %b, write enable %b, address %0d while the core is idle or capturing",
                            bank_path[id], chip_enable, write_enable, address));
      else
        bank_busy_reads[id]++;
    end else if (chip_enable !== 1'b0 && idle) begin
      violation($sformatf("chirp store written: %s address %0d while the core is idle", bank_path[id], address));
    end
  endfunction
endpackage

// Bound into every clock gate cell.
module rdi_idle_gate_probe (
  input logic GCLK
);
  int id = -1;
  initial id = rdi_idle_pkg::add_gate($sformatf("%m"));
  always @(posedge GCLK) if (id >= 0) rdi_idle_pkg::gate_edge(id);
endmodule

// Bound into every chirp-store bank. The pins are sampled at the clock edge, as the macro does.
module rdi_idle_bank_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);
  int id = -1;
  initial id = rdi_idle_pkg::add_bank($sformatf("%m"));
  always @(posedge clk) if (id >= 0) rdi_idle_pkg::bank_edge(id, ce_in, we_in, addr_in);
endmodule

module rdi_idle_tb;
  import rdi_model_pkg::*;
  import rdi_idle_pkg::quiet;
  import rdi_idle_pkg::idle;

  bind ICGx2_ASAP7_75t_L rdi_idle_gate_probe u_idle_probe (.GCLK(GCLK));
  bind fakeram_256x64 rdi_idle_bank_probe u_idle_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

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

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  localparam logic [31:0] BUSY       = 32'h01;
  localparam logic [31:0] CAPTURE    = 32'h02;
  localparam logic [31:0] CORE_RESET = 32'h04;
  localparam logic [31:0] HANDSHAKE  = 32'h08;
  localparam logic [31:0] FLUSH      = 32'h10;

  localparam logic [31:0] FRAME_DONE = 32'h01;
  localparam logic [31:0] STARTED    = 32'h02;
  localparam logic [31:0] ALL_EVENTS = 32'h3f;

  localparam real DRIVE_DELAY = 0.1;   // inputs change this long after a rising edge
  localparam int  RESET_QUIET_EDGES = 10;  // core edges after the reset pin rises before quiet
  localparam int  DRAIN_QUIET_CYCLES = 8;  // core cycles after the last detection beat before quiet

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
  logic         det_tready = 1'b1;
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
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // RESULTS
  longint watchdog_limit = 60000;  // core cycles
  int     lanes = 0;               // read from ID
  int     frames_received = 0;
  int     beats_received = 0;
  longint discarded_beats = 0;
  longint quiet_cycles = 0;
  longint idle_cycles = 0;
  longint state_quiet_cycles = 0;  // cycles with the frame control idle or capturing, out of reset

  function automatic void fail(string message);
    rdi_idle_pkg::violation(message);
  endfunction

  // RANDOM NUMBERS
  longint unsigned data_state = 64'h2545f4914f6cdd1d;

  function automatic longint unsigned next_random();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 7;
    data_state ^= data_state << 17;
    return data_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  // CORE CYCLES AND THE RESET PIN
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  real    core_edge_time = 0.0;
  bit     core_pin_low = 1'b1;
  int     core_high_edges = 0;
  bit     reset_rearm = 1'b0;       // quiet and idle return once the core has left reset
  longint quiet_at_cycle = -1;      // quiet and idle return at this core cycle

  // FRAME MODEL AND SCOREBOARD
  rdi_frame_model model = new();
  rdi_config_t    frame_config;
  bit             capture_active = 1'b0;
  logic [64:0]    expected_queue [$];  // {last, beat}
  logic [32:0]    beats [$];           // spectrum beats to send, {last, data}

  function automatic void beat_taken(logic [31:0] data, logic last);
    if (!capture_active) begin
      discarded_beats++;
      return;
    end
    model.take_beat(data, last);
    if (model.capture_done()) begin
      // Processing may start once this beat is in, so the core is no longer known to be quiet.
      quiet = 1'b0;
      idle = 1'b0;
      capture_active = 1'b0;
      model.predict(frame_config);
      for (int b = 0; b < BINS; b++) expected_queue.push_back({b == BINS - 1, model.expected[b]});
    end
  endfunction

  // Random bins, a few of them strong: whole chirps, then a part of one without spec_tlast.
  function automatic void queue_chirps(int chirps, int partial_beats);
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    for (int j = 0; j < chirps * BINS + partial_beats; j++) begin
      sample_i = 16'(random_range(-3000, 3000));
      sample_q = 16'(random_range(-3000, 3000));
      if (j % 37 == 5) sample_i = 16'(random_range(-20000, 20000));
      beats.push_back({j < chirps * BINS && j % BINS == BINS - 1, sample_q, sample_i});
    end
  endfunction

  function automatic void queue_frame();
    queue_chirps(CHIRPS, 0);
  endfunction

  // Beats while idle, which only FLUSH takes.
  function automatic void queue_noise(int count);
    for (int j = 0; j < count; j++) beats.push_back({j % 50 == 49, 32'(next_random())});
  endfunction

  // CORE SIDE
  bit spec_taken = 1'b0;

  task automatic core_sample();
    logic [64:0] expected;
    spec_taken = spec_tvalid && spec_tready && core_rst_n;
    if (spec_taken) beat_taken(spec_tdata, spec_tlast);

    if (det_tvalid && det_tready && core_rst_n) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected detection beat %h", det_tdata));
      end else begin
        expected = expected_queue.pop_front();
        if (det_tdata !== expected[63:0] || det_tlast !== expected[64])
          fail($sformatf("detection beat %0d: expected %h last %b, got %h last %b", beats_received % BINS,
                         expected[63:0], expected[64], det_tdata, det_tlast));
        beats_received++;
        if (expected[64]) begin
          frames_received++;
          quiet_at_cycle = core_cycle + DRAIN_QUIET_CYCLES;
        end
      end
    end

    if (quiet) quiet_cycles++;
    if (idle) idle_cycles++;
`ifdef RDI_IDLE_STATE_CHECK
    // The frame control's phase is IDLE (0) or CAPTURE (1) whenever the bench calls the core quiet.
    if (quiet && (dut.u_frame.rst !== 1'b0 || 2'(dut.u_frame.phase) > 2'd1))
      fail($sformatf("bench error: quiet with the frame control in phase %0d, reset %b", dut.u_frame.phase, dut.u_frame.rst));
    if (idle && 2'(dut.u_frame.phase) != 2'd0)
      fail($sformatf("bench error: idle with the frame control in phase %0d", dut.u_frame.phase));
    if (quiet && dut.u_engine.u_sequencer.busy !== 1'b0)
      fail("bench error: quiet with the sequencer busy");
    if (dut.u_frame.rst === 1'b0 && 2'(dut.u_frame.phase) <= 2'd1) state_quiet_cycles++;
`endif
  endtask

  task automatic core_drive();
    logic [32:0] beat;
    if (spec_taken) begin
      void'(beats.pop_front());
      spec_tvalid = 1'b0;
      spec_taken = 1'b0;
    end
    if (!spec_tvalid && beats.size() > 0) begin
      beat = beats[0];
      spec_tvalid = 1'b1;
      spec_tlast = beat[32];
      spec_tdata = beat[31:0];
    end
    if (!spec_tvalid) begin
      spec_tdata = 32'(next_random());
      spec_tlast = spec_tdata[7];
    end

    if (!core_rst_n) begin
      core_pin_low = 1'b1;
      core_high_edges = 0;
      quiet = 1'b0;
      idle = 1'b0;
    end else begin
      if (core_pin_low) core_high_edges = 0;
      core_pin_low = 1'b0;
      core_high_edges++;
      if (reset_rearm && core_high_edges >= RESET_QUIET_EDGES) begin
        reset_rearm = 1'b0;
        quiet = 1'b1;
        idle = 1'b1;
      end
    end
    if (core_cycle == quiet_at_cycle) begin
      quiet = 1'b1;
      idle = 1'b1;
    end
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      core_sample();
      @(posedge core_clk);
      core_cycle++;
      core_edge_time = $realtime;
      #(DRIVE_DELAY);
      core_drive();
    end
  end

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog after %0d core cycles", core_cycle));
      $finish;
    end
  end

  // REGISTER PORT MASTER
  bit          access_queued = 1'b0;
  bit          access_complete = 1'b0;
  bit          access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_result;
  bit          ack_taken = 1'b0;

  initial begin
    forever begin
      @(negedge fabric_clk);
      if (ctrl_ack && ctrl_req && !ack_taken) begin
        access_result = ctrl_rdata;
        ack_taken = 1'b1;
        access_complete = 1'b1;
      end
      @(posedge fabric_clk);
      fabric_cycle++;
      #(DRIVE_DELAY);
      if (ack_taken) begin
        ctrl_req = 1'b0;
        ack_taken = 1'b0;
      end
      if (!ctrl_req && access_queued) begin
        ctrl_req = 1'b1;
        ctrl_we = access_write;
        ctrl_addr = access_address;
        ctrl_wdata = access_data;
        access_queued = 1'b0;
      end
      if (!ctrl_req) begin
        ctrl_wdata = 32'(next_random());
        ctrl_addr = ctrl_wdata[15:8];
        ctrl_we = ctrl_wdata[3];
      end
    end
  end

  // SEQUENCES
  class rdi_idle_sequences;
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

    task core_wait(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task fabric_wait(int cycles);
      repeat (cycles) @(posedge fabric_clk);
    endtask

    // Polls STATUS until the masked bits match, and returns it.
    task wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what, output logic [31:0] status);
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

    // Polls EVENTS until the bits are set, then clears all.
    task wait_events(logic [31:0] required, int limit, string what);
      logic [31:0] events;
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
      write_register(EVENTS_ADDR, ALL_EVENTS);
    endtask

    task wait_source_empty(int limit, string what);
      longint start;
      start = core_cycle;
      while (beats.size() != 0 || spec_tvalid) begin
        @(posedge core_clk);
        if (core_cycle - start > limit) begin
          fail($sformatf("%s: %0d spectrum beats not taken", what, beats.size()));
          return;
        end
      end
    endtask

    function rdi_config_t make_config(int hyp_count, int shift_base, int shift_step, int phase_base, int phase_step);
      rdi_config_t cfg;
      cfg.hyp_count = hyp_count & 63;
      cfg.shift_base = shift_base & 16'hffff;
      cfg.shift_step = shift_step & 16'hffff;
      cfg.phase_base = phase_base & 16'hffff;
      cfg.phase_step = phase_step & 16'hffff;
      return cfg;
    endfunction

    // Writes the configuration and starts a frame. Idle ends before the start is asked for. With
    // FLUSH set the source waits until the core has taken the start.
    task start_frame(rdi_config_t cfg);
      logic [31:0] status;
      if (!config_valid(cfg, lanes)) fail("bench error: the configuration breaks the start rules");
      write_register(HYP_COUNT_ADDR, cfg.hyp_count);
      write_register(SHIFT_BASE_ADDR, cfg.shift_base);
      write_register(SHIFT_STEP_ADDR, cfg.shift_step);
      write_register(PHASE_BASE_ADDR, cfg.phase_base);
      write_register(PHASE_STEP_ADDR, cfg.phase_step);
      wait_status(BUSY | CAPTURE | HANDSHAKE | CORE_RESET, 32'h0, 40, "idle before a start", status);
      write_register(EVENTS_ADDR, ALL_EVENTS);
      frame_config = cfg;
      model.clear();
      @(posedge core_clk);
      #(DRIVE_DELAY);
      idle = 1'b0;
      write_register(COMMAND_ADDR, START);
      if (status & FLUSH) wait_events(STARTED, 60, "start with FLUSH set");
      capture_active = 1'b1;
    endtask

    // Waits for the last detection beat and FRAME_DONE, then for the core to be idle.
    task finish_frame(longint limit, string what);
      int     target;
      longint start;
      logic [31:0] status;
      target = frames_received + 1;
      start = core_cycle;
      while (frames_received < target) begin
        @(posedge core_clk);
        if (core_cycle - start > limit) begin
          fail($sformatf("%s: frame not finished after %0d core cycles", what, limit));
          return;
        end
      end
      wait_events(FRAME_DONE, 40, what);
      wait_status(BUSY, 32'h0, 40, what, status);
    endtask

    task run_frame(rdi_config_t cfg, string what);
      start_frame(cfg);
      queue_frame();
      finish_frame(40000, what);
    endtask

    // Both resets from time zero, then the identity of the block.
    task power_on();
      logic [31:0] id;
      logic [31:0] status;
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      fabric_wait(20);
      #0.23;
      reset_rearm = 1'b1;
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      fabric_wait(8);
      read_register(ID_ADDR, id);
      lanes = id[15:8];
      if (id[31:16] != 16'h5244 || lanes < 4 || lanes > 6) fail($sformatf("ID reads %h", id));
      wait_status(32'h1f, FLUSH, 40, "STATUS after both resets", status);
    endtask

    task core_reset(int cycles);
      @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b0;
      capture_active = 1'b0;
      repeat (cycles) @(posedge core_clk);
      #0.3;
      reset_rearm = 1'b1;
      core_rst_n = 1'b1;
      expected_queue.delete();
    endtask

    // Two frames with idle time around them: one pass with a positive step, then three passes with
    // a negative one. Both rates of the base lane are negative, so a sequencer that ran on after
    // the frame would leave the window on words inside the chirp.
    task test_frames();
      core_wait(400);
      run_frame(make_config(lanes, -200, 7, 1200, 3000), "one pass");
      core_wait(600);
      run_frame(make_config(2 * lanes + 1, -90, -largest_step(lanes, lanes), 60000, 2100), "three passes");
      core_wait(600);
    endtask

    // An aborted capture, beats that FLUSH discards while idle, a core reset in processing, and a
    // clean frame after it.
    task test_interrupts();
      logic [31:0] status;
      core_wait(200);
      start_frame(make_config(lanes - 1, 0, 3, 500, 700));
      queue_chirps(5, 40);
      wait_source_empty(2000, "chirps before the abort");
      core_wait(4);
      quiet = 1'b0;
      idle = 1'b0;
      write_register(COMMAND_ADDR, ABORT);
      wait_events(32'h30, 60, "abort in capture");
      model.abort();
      capture_active = 1'b0;
      model.predict(frame_config);
      for (int b = 0; b < BINS; b++) expected_queue.push_back({b == BINS - 1, model.expected[b]});
      finish_frame(40000, "aborted frame");

      // FLUSH is set: beats offered while idle are taken and dropped, with no store access.
      queue_noise(300);
      wait_source_empty(2000, "beats while idle with FLUSH");
      if (discarded_beats < 300) fail($sformatf("only %0d beats discarded while idle", discarded_beats));
      core_wait(300);

      // A core reset in processing, then idle.
      start_frame(make_config(lanes + 1, 64, -5, 3000, 9000));
      queue_frame();
      wait_source_empty(6000, "capture before a core reset");
      core_wait(1500);
      core_reset(16);
      wait_status(32'h1f, FLUSH, 60, "after the core reset", status);
      core_wait(600);

      // The block still works.
      run_frame(make_config(1, -300, 0, 100, 0), "frame after the core reset");
      core_wait(300);
    endtask
  endclass

  rdi_idle_sequences sequences = new();

  // RUN SELECTION
  initial begin
    longint unsigned seed;
    string name;
    int lane_gates;
    int window_gates;
    int other_gates;

    if ($value$plusargs("seed=%d", seed)) begin
      data_state ^= seed * 64'h9e3779b97f4a7c15;
      repeat (4) void'(next_random());
    end
    if ($value$plusargs("test=%s", name)) rdi_idle_pkg::test_name = name;

    sequences.power_on();

    // Every probe is in place and sees its clock.
    lane_gates = 0;
    window_gates = 0;
    other_gates = 0;
    foreach (rdi_idle_pkg::gate_kind[id])
      case (rdi_idle_pkg::gate_kind[id])
        rdi_idle_pkg::GATE_LANE:    lane_gates++;
        rdi_idle_pkg::GATE_WINDOW:  window_gates++;
        rdi_idle_pkg::GATE_UNKNOWN: fail($sformatf("clock gate %s belongs to no known unit", rdi_idle_pkg::gate_path[id]));
        default:                    other_gates++;
      endcase
    if (lane_gates != lanes || window_gates != 1 || other_gates != 2 || rdi_idle_pkg::bank_path.size() != 8)
      fail($sformatf("probes: %0d lane, %0d window and %0d other clock gates, %0d banks; expected %0d, 1, 2 and 8",
                     lane_gates, window_gates, other_gates, rdi_idle_pkg::bank_path.size(), lanes));
    if (!quiet || !idle) fail("bench error: the core is not quiet after power-on");

    case (rdi_idle_pkg::test_name)
      "frames": begin
        watchdog_limit = 40000;
        sequences.test_frames();
      end
      "interrupts": begin
        watchdog_limit = 40000;
        sequences.test_interrupts();
      end
      default: fail($sformatf("unknown test %s", rdi_idle_pkg::test_name));
    endcase

    foreach (rdi_idle_pkg::gate_path[id])
      if (rdi_idle_pkg::gate_kind[id] inside {rdi_idle_pkg::GATE_LANE, rdi_idle_pkg::GATE_WINDOW}
          && rdi_idle_pkg::gate_busy_edges[id] == 0)
        fail($sformatf("clock %s never rose in processing", rdi_idle_pkg::gate_path[id]));
    foreach (rdi_idle_pkg::bank_path[id])
      if (rdi_idle_pkg::bank_busy_reads[id] == 0)
        fail($sformatf("bank %s was never read in processing", rdi_idle_pkg::bank_path[id]));
    if (!quiet || !idle) fail("bench error: the core is not quiet at the end");
    if (expected_queue.size() != 0) fail($sformatf("%0d detection beats never came", expected_queue.size()));

    $display("%0d core cycles, %0d frames, %0d detection beats checked, %0d spectrum beats discarded",
             core_cycle, frames_received, beats_received, discarded_beats);
    $display("quiet (idle or capturing) for %0d core cycles, idle for %0d; %0d clock gates and %0d banks watched",
             quiet_cycles, idle_cycles, rdi_idle_pkg::gate_path.size(), rdi_idle_pkg::bank_path.size());
`ifdef RDI_IDLE_STATE_CHECK
    $display("the frame control was idle or capturing, out of reset, for %0d core cycles", state_quiet_cycles);
`endif
    if (rdi_idle_pkg::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", rdi_idle_pkg::errors, rdi_idle_pkg::test_name);
    $finish;
  end

endmodule
