// Clock crossings: command handshake with its snapshot, core events and core status levels.
module rdi_cdc (
  // FABRIC SIDE
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        send,
  input  logic        send_abort,
  input  logic [5:0]  hyp_count,
  input  logic [15:0] shift_base,
  input  logic [15:0] shift_step,
  input  logic [15:0] phase_base,
  input  logic [15:0] phase_step,
  output logic        handshake,
  output logic        fabric_busy,
  output logic        fabric_capture,
  output logic        fabric_core_reset,
  output logic        fabric_flush,
  output logic [4:0]  fabric_events,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        command_valid,
  output logic        command_abort,
  output logic [5:0]  command_hyp_count,
  output logic [15:0] command_shift_base,
  output logic [15:0] command_shift_step,
  output logic [15:0] command_phase_base,
  output logic [15:0] command_phase_step,
  input  logic        core_busy,
  input  logic        core_capture,
  input  logic        core_reset,
  input  logic        core_flush,
  input  logic [4:0]  core_events
);

  // COMMAND SNAPSHOT
  // Loaded only by a command and never reset, so that the core can take it at any time until the
  // handshake ends.
  always_ff @(posedge fabric_clk) begin
    if (send) begin
      command_abort      <= send_abort;
      command_hyp_count  <= hyp_count;
      command_shift_base <= shift_base;
      command_shift_step <= shift_step;
      command_phase_base <= phase_base;
      command_phase_step <= phase_step;
    end
  end

  // COMMAND REQUEST
  logic command_req;
  logic command_ack;
  logic command_ack_fabric;
  logic command_req_core;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      command_req <= 1'b0;
    end else if (send) begin
      command_req <= 1'b1;
    end else if (command_ack_fabric) begin
      command_req <= 1'b0;
    end
  end

  assign handshake = command_req | command_ack_fabric;

  rdi_sync u_command_req_sync (
    .clk      (core_clk),
    .async_in (command_req),
    .sync_out (command_req_core)
  );

  // COMMAND ACKNOWLEDGE
  // The acknowledge is cleared in reset, so a request still high when the core leaves reset gives one
  // more command pulse, which frame control reports as dropped.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      command_ack <= 1'b0;
    end else begin
      command_ack <= command_req_core;
    end
  end

  assign command_valid = command_req_core & ~command_ack & ~core_rst;

  rdi_sync u_command_ack_sync (
    .clk      (fabric_clk),
    .async_in (command_ack),
    .sync_out (command_ack_fabric)
  );

  // EVENT REQUEST
  // Events collect in a pending vector while a transfer is under way. The data register changes only
  // when a new request is raised, and the fabric samples it only on the rising request.
  logic       event_req;
  logic       event_ack;
  logic       event_req_fabric;
  logic       event_ack_core;
  logic [4:0] event_pending;
  logic [4:0] event_collected;
  logic [4:0] event_data;
  logic       event_launch;

  assign event_collected = event_pending | core_events;
  assign event_launch    = ~core_rst & ~event_req & ~event_ack_core & (event_collected != 5'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_pending <= '0;
    end else if (event_launch) begin
      event_pending <= '0;
    end else begin
      event_pending <= event_collected;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_req <= 1'b0;
    end else if (event_launch) begin
      event_req <= 1'b1;
    end else if (event_ack_core) begin
      event_req <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (event_launch) begin
      event_data <= event_collected;
    end
  end

  rdi_sync u_event_req_sync (
    .clk      (fabric_clk),
    .async_in (event_req),
    .sync_out (event_req_fabric)
  );

  // EVENT ACKNOWLEDGE
  // The acknowledge follows the request even in a fabric reset. A request that was taken before the
  // reset is then not taken again, and one that arrives during the reset is absorbed.
  always_ff @(posedge fabric_clk) begin
    event_ack <= event_req_fabric;
  end

  assign fabric_events = (event_req_fabric && !event_ack && !fabric_rst) ? event_data : 5'd0;

  rdi_sync u_event_ack_sync (
    .clk      (core_clk),
    .async_in (event_ack),
    .sync_out (event_ack_core)
  );

  // STATUS LEVELS
  rdi_sync u_busy_sync (
    .clk      (fabric_clk),
    .async_in (core_busy),
    .sync_out (fabric_busy)
  );

  rdi_sync u_capture_sync (
    .clk      (fabric_clk),
    .async_in (core_capture),
    .sync_out (fabric_capture)
  );

  rdi_sync u_core_reset_sync (
    .clk      (fabric_clk),
    .async_in (core_reset),
    .sync_out (fabric_core_reset)
  );

  rdi_sync u_flush_sync (
    .clk      (fabric_clk),
    .async_in (core_flush),
    .sync_out (fabric_flush)
  );

endmodule
