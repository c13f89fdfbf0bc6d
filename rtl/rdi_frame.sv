// Frame control: command acceptance, frame phases, flush and the frame's error flag.
module rdi_frame (
  input  logic        clk,
  input  logic        rst,

  // COMMANDS
  input  logic        command_valid,
  input  logic        command_abort,
  input  logic [5:0]  command_hyp_count,
  input  logic [15:0] command_shift_base,
  input  logic [15:0] command_shift_step,
  input  logic [15:0] command_phase_base,
  input  logic [15:0] command_phase_step,

  // FRAME CONFIGURATION
  output logic [5:0]  hyp_count,
  output logic [15:0] shift_base,
  output logic [15:0] shift_step,
  output logic [15:0] phase_base,
  output logic [15:0] phase_step,

  // CAPTURE
  output logic        capture_start,
  output logic        capture_abort,
  input  logic        capture_done,
  input  logic        format_error,
  output logic        flush,

  // ENGINE AND DETECTION
  output logic        engine_start,
  input  logic        detections_written,
  output logic        drain_start,
  input  logic        drain_done,
  output logic        frame_error,

  // STATUS AND EVENTS
  output logic        status_busy,
  output logic        status_capture,
  output logic        status_core_reset,
  output logic [4:0]  events            // aborted, format error, dropped, started, frame done
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    PROCESS,
    DRAIN
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // RESET FLAG
  // Follows the reset by one cycle. It drives CORE_RESET and marks a command that was already
  // pending when the core left reset.
  always_ff @(posedge clk) begin
    status_core_reset <= rst;
  end

  // COMMAND DECODE
  logic stale_command;
  logic start_request;
  logic abort_request;
  logic start_taken;
  logic abort_taken;
  logic command_dropped;

  assign stale_command   = command_valid & status_core_reset;
  assign start_request   = command_valid & ~status_core_reset & ~command_abort;
  assign abort_request   = command_valid & ~status_core_reset & command_abort;
  assign start_taken     = start_request & (phase == IDLE);
  assign abort_taken     = abort_request & (phase == CAPTURE);
  assign command_dropped = stale_command
                         | (start_request & (phase != IDLE))
                         | (abort_request & (phase != CAPTURE));

  assign capture_start = start_taken;
  assign capture_abort = abort_taken;

  // PHASE
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (start_taken) begin
          phase_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (capture_done) begin
          phase_next = PROCESS;
        end
      end
      PROCESS: begin
        if (detections_written) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          phase_next = IDLE;
        end
      end
      default: phase_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase          <= IDLE;
      status_busy    <= 1'b0;
      status_capture <= 1'b0;
      engine_start   <= 1'b0;
      drain_start    <= 1'b0;
    end else begin
      phase          <= phase_next;
      status_busy    <= (phase_next != IDLE);
      status_capture <= (phase_next == CAPTURE);
      engine_start   <= (phase == CAPTURE) & capture_done;
      drain_start    <= (phase == PROCESS) & detections_written;
    end
  end

  // FRAME CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      hyp_count  <= '0;
      shift_base <= '0;
      shift_step <= '0;
      phase_base <= '0;
      phase_step <= '0;
    end else if (start_taken) begin
      hyp_count  <= command_hyp_count;
      shift_base <= command_shift_base;
      shift_step <= command_shift_step;
      phase_base <= command_phase_base;
      phase_step <= command_phase_step;
    end
  end

  // FLUSH AND ERROR FLAG
  logic frame_fault;

  assign frame_fault = format_error | abort_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush       <= 1'b1;
      frame_error <= 1'b0;
    end else if (start_taken) begin
      flush       <= 1'b0;
      frame_error <= 1'b0;
    end else if (frame_fault) begin
      flush       <= 1'b1;
      frame_error <= 1'b1;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[0] <= (phase == DRAIN) & drain_done;
      events[1] <= start_taken;
      events[2] <= command_dropped;
      events[3] <= frame_fault;
      events[4] <= abort_taken;
    end
  end

endmodule
