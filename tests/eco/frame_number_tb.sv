// Unit testbench of the frame number of the frame control, through many wraps.
module rdi_frame_number_tb;

  localparam int WATCHDOG_CYCLES = 200_000;
  localparam int LONG_RUN_STARTS = 530;    // two wraps of the frame number, the first start aside
  localparam int ERRORS_SHOWN = 20;

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        command_valid = 1'b0;
  logic        command_abort = 1'b0;
  logic [5:0]  command_hyp_count = '0;
  logic [15:0] command_shift_base = '0;
  logic [15:0] command_shift_step = '0;
  logic [15:0] command_phase_base = '0;
  logic [15:0] command_phase_step = '0;
  logic        capture_done = 1'b0;
  logic        format_error = 1'b0;
  logic        detections_written = 1'b0;
  logic        drain_done = 1'b0;

  logic [5:0]  hyp_count;
  logic [15:0] shift_base;
  logic [15:0] shift_step;
  logic [15:0] phase_base;
  logic [15:0] phase_step;
  logic        capture_start;
  logic        capture_abort;
  logic        flush;
  logic        engine_start;
  logic        drain_start;
  logic        frame_error;
  logic        status_busy;
  logic        status_capture;
  logic        status_core_reset;
  logic [4:0]  events;
  logic [7:0]  frame_number;

  rdi_frame dut (
    .clk                (clk),
    .rst                (rst),
    .command_valid      (command_valid),
    .command_abort      (command_abort),
    .command_hyp_count  (command_hyp_count),
    .command_shift_base (command_shift_base),
    .command_shift_step (command_shift_step),
    .command_phase_base (command_phase_base),
    .command_phase_step (command_phase_step),
    .hyp_count          (hyp_count),
    .shift_base         (shift_base),
    .shift_step         (shift_step),
    .phase_base         (phase_base),
    .phase_step         (phase_step),
    .capture_start      (capture_start),
    .capture_abort      (capture_abort),
    .capture_done       (capture_done),
    .format_error       (format_error),
    .flush              (flush),
    .engine_start       (engine_start),
    .detections_written (detections_written),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .frame_error        (frame_error),
    .status_busy        (status_busy),
    .status_capture     (status_capture),
    .status_core_reset  (status_core_reset),
    .events             (events),
    .frame_number       (frame_number)
  );

  always #1 clk = ~clk;

  int    cycle = 0;
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= ERRORS_SHOWN) begin
      $display("FRAME UNIT FAIL: %s", message);
      $error("%s", message);
    end
  endfunction

  // REFERENCE
  // The frame's stage is kept only to know when the core is idle. Frames after a core reset are
  // numbered from 0, and the number before the first start is 255.
  typedef enum int {
    STAGE_IDLE,
    STAGE_CAPTURE,
    STAGE_PROCESS,
    STAGE_DRAIN
  } stage_t;

  stage_t stage = STAGE_IDLE;
  int     stage_wait = 0;              // cycles before the stage's done pulse
  bit     reset_flag = 1'b0;
  bit     reset_seen = 1'b0;
  int     starts_since_reset = 0;

  int frames = 0;
  int resets = 0;
  int wraps = 0;
  int most_wraps_in_run = 0;
  int longest_run = 0;
  int starts_dropped_busy = 0;
  int aborts_in_capture = 0;
  int aborts_outside_capture = 0;
  int stale_starts = 0;

  function automatic logic [7:0] expected_frame();
    return 8'((starts_since_reset + 255) % 256);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (reset_seen && !reset_flag) begin
        resets++;
      end
      reset_seen = 1'b1;
      stage = STAGE_IDLE;
      starts_since_reset = 0;
    end else if (command_valid && reset_flag) begin
      stale_starts++;
    end else if (command_valid && command_abort) begin
      if (stage == STAGE_CAPTURE) begin
        aborts_in_capture++;
      end else begin
        aborts_outside_capture++;
      end
    end else if (command_valid && stage != STAGE_IDLE) begin
      starts_dropped_busy++;
    end else if (command_valid) begin
      frames++;
      starts_since_reset++;
      if (starts_since_reset > 1 && (starts_since_reset - 1) % 256 == 0) begin
        wraps++;
        most_wraps_in_run = (starts_since_reset - 1) / 256 > most_wraps_in_run ?
                            (starts_since_reset - 1) / 256 : most_wraps_in_run;
      end
      if (starts_since_reset > longest_run) begin
        longest_run = starts_since_reset;
      end
      stage = STAGE_CAPTURE;
      stage_wait = $urandom_range(10, 0);
    end

    // Done pulses, driven below from the stage
    if (!rst) begin
      case (stage)
        STAGE_CAPTURE: if (capture_done) begin
          stage = STAGE_PROCESS;
          stage_wait = $urandom_range(4, 0);
        end
        STAGE_PROCESS: if (detections_written) begin
          stage = STAGE_DRAIN;
          stage_wait = $urandom_range(4, 0);
        end
        STAGE_DRAIN: if (drain_done) begin
          stage = STAGE_IDLE;
        end
        default: ;
      endcase
      if (stage_wait > 0 && $urandom_range(3, 0) != 0) begin
        stage_wait--;
      end
    end
    reset_flag = rst;
  end

  // CHECKS
  logic [7:0] last_frame_number;

  always @(negedge clk) begin
    if (reset_seen) begin
      if (frame_number !== expected_frame()) begin
        fail($sformatf("cycle %0d: frame_number %0d, expected %0d (start count %0d since the core reset)",
                       cycle, frame_number, expected_frame(), starts_since_reset));
      end
      if (status_busy !== (stage != STAGE_IDLE)) begin
        fail($sformatf("cycle %0d: status_busy %b, the reference has the core %s", cycle, status_busy,
                       stage == STAGE_IDLE ? "idle" : "busy"));
      end
      if (last_frame_number == 8'd255 && frame_number == 8'd0 && starts_since_reset > 1) begin
        $display("cycle %0d: frame number wrapped after %0d starts", cycle, starts_since_reset - 1);
      end
    end
    last_frame_number = frame_number;
  end

  // ENVIRONMENT
  // Capture, engine and detection answer at once or after a few cycles, so a frame takes a handful.
  always @(negedge clk) begin
    capture_done <= stage == STAGE_CAPTURE && stage_wait == 0;
    detections_written <= stage == STAGE_PROCESS && stage_wait == 0;
    drain_done <= stage == STAGE_DRAIN && stage_wait == 0;
    format_error <= stage == STAGE_CAPTURE && $urandom_range(15, 0) == 0;
  end

  // COMMANDS
  // Starts come often while idle and sometimes while busy, and aborts at any stage.
  bit commands_on = 1'b1;

  task automatic drive_command();
    int draw;
    draw = $urandom_range(99, 0);
    command_valid = 1'b0;
    command_abort = 1'b0;
    if (commands_on) begin
      if (stage == STAGE_IDLE) begin
        command_valid = draw < 50;
        command_abort = draw < 6;
      end else begin
        command_valid = draw < 25;
        command_abort = draw < 10 + (stage == STAGE_CAPTURE ? 5 : 0);
      end
    end
    {command_hyp_count, command_shift_base, command_shift_step} = {6'($urandom), 32'($urandom)};
    {command_phase_base, command_phase_step} = $urandom;
  endtask

  // Starts until the run has the given number since the last core reset, then a core reset at a
  // random point of the frame in progress. The first cycle after the reset always carries a stale
  // start.
  task automatic run_frames(int starts, bit then_reset);
    while (starts_since_reset < starts) begin
      @(negedge clk);
      drive_command();
    end
    if (then_reset) begin
      repeat ($urandom_range(12, 0)) begin
        @(negedge clk);
        drive_command();
      end
      @(negedge clk);
      rst = 1'b1;
      repeat ($urandom_range(6, 1)) begin
        drive_command();
        @(negedge clk);
      end
      rst = 1'b0;
      drive_command();
      command_valid = 1'b1;
      command_abort = 1'b0;
    end
  endtask

  // SEQUENCE
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;

    run_frames($urandom_range(60, 5), 1'b1);
    run_frames($urandom_range(LONG_RUN_STARTS + 60, LONG_RUN_STARTS), 1'b1);
    run_frames($urandom_range(60, 5), 1'b1);
    run_frames($urandom_range(300, 258), 1'b1);
    run_frames($urandom_range(60, 5), 1'b0);

    // Let the last frame end, then idle with no command
    commands_on = 1'b0;
    command_valid = 1'b0;
    wait (stage == STAGE_IDLE);
    repeat (8) begin
      @(negedge clk);
    end

    $display("seed %0d: %0d frames, %0d wraps, %0d in the longest run of %0d starts, %0d core resets, %0d cycles",
             seed, frames, wraps, most_wraps_in_run, longest_run, resets, cycle);
    $display("%0d starts dropped while busy, %0d stale starts, %0d aborts in capture and %0d outside",
             starts_dropped_busy, stale_starts, aborts_in_capture, aborts_outside_capture);
    if (frames < 300) fail($sformatf("only %0d frames", frames));
    if (most_wraps_in_run < 2) fail($sformatf("no run with two wraps, at most %0d", most_wraps_in_run));
    if (resets < 3) fail($sformatf("only %0d core resets after the first", resets));
    if (starts_dropped_busy == 0) fail("no start while busy");
    if (stale_starts == 0) fail("no stale start");
    if (aborts_in_capture == 0) fail("no abort in capture");
    if (aborts_outside_capture == 0) fail("no abort outside capture");
    if (errors == 0) begin
      $display("FRAME UNIT PASS");
    end else begin
      $display("FRAME UNIT FAIL: %0d errors, the first: %s", errors, first_error);
    end
    $finish;
  end

  initial begin
    #(2 * WATCHDOG_CYCLES);
    fail($sformatf("watchdog at cycle %0d", cycle));
    $display("FRAME UNIT FAIL: watchdog");
    $finish;
  end

endmodule
