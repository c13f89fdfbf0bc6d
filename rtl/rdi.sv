// Range-Doppler migration-compensated integrator, top level.
module rdi #(
  parameter int LANES = 6
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // SPECTRUM INPUT
  input  logic [31:0]  spec_tdata,
  input  logic         spec_tvalid,
  input  logic         spec_tlast,
  output logic         spec_tready,

  // DETECTION OUTPUT
  output logic [63:0]  det_tdata,
  output logic         det_tvalid,
  output logic         det_tlast,
  input  logic         det_tready,

  // REGISTER PORT
  input  logic         ctrl_req,
  input  logic         ctrl_we,
  input  logic [7:0]   ctrl_addr,
  input  logic [31:0]  ctrl_wdata,
  output logic         ctrl_ack,
  output logic [31:0]  ctrl_rdata,
  output logic         ctrl_irq,

  // POINT-CLOUD BUS
  input  logic [127:0] pcw_in_data,
  input  logic [15:0]  pcw_in_side,
  output logic [127:0] pcw_out_data,
  output logic [15:0]  pcw_out_side,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_port_rst;
  logic core_rst;
  logic fabric_port_rst;
  logic fabric_rst;

  rdi_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .port_rst  (core_port_rst),
    .logic_rst (core_rst)
  );

  rdi_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_pin (fabric_rst_n),
    .port_rst  (fabric_port_rst),
    .logic_rst (fabric_rst)
  );

  // REGISTER PORT
  logic [5:0]  reg_hyp_count;
  logic [15:0] reg_shift_base;
  logic [15:0] reg_shift_step;
  logic [15:0] reg_phase_base;
  logic [15:0] reg_phase_step;
  logic        send;
  logic        send_abort;
  logic        handshake;
  logic        fabric_busy;
  logic        fabric_capture;
  logic        fabric_core_reset;
  logic        fabric_flush;
  logic [4:0]  fabric_events;

  rdi_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk          (fabric_clk),
    .port_rst     (fabric_port_rst),
    .rst          (fabric_rst),
    .ctrl_req     (ctrl_req),
    .ctrl_we      (ctrl_we),
    .ctrl_addr    (ctrl_addr),
    .ctrl_wdata   (ctrl_wdata),
    .ctrl_ack     (ctrl_ack),
    .ctrl_rdata   (ctrl_rdata),
    .ctrl_irq     (ctrl_irq),
    .hyp_count    (reg_hyp_count),
    .shift_base   (reg_shift_base),
    .shift_step   (reg_shift_step),
    .phase_base   (reg_phase_base),
    .phase_step   (reg_phase_step),
    .send         (send),
    .send_abort   (send_abort),
    .handshake    (handshake),
    .core_busy    (fabric_busy),
    .core_capture (fabric_capture),
    .core_reset   (fabric_core_reset),
    .core_flush   (fabric_flush),
    .core_events  (fabric_events)
  );

  // CLOCK CROSSING
  logic        command_valid;
  logic        command_abort;
  logic [5:0]  command_hyp_count;
  logic [15:0] command_shift_base;
  logic [15:0] command_shift_step;
  logic [15:0] command_phase_base;
  logic [15:0] command_phase_step;
  logic        core_busy;
  logic        core_capture;
  logic        core_reset;
  logic        flush;
  logic [4:0]  core_events;

  rdi_cdc u_cdc (
    .fabric_clk         (fabric_clk),
    .fabric_rst         (fabric_rst),
    .send               (send),
    .send_abort         (send_abort),
    .hyp_count          (reg_hyp_count),
    .shift_base         (reg_shift_base),
    .shift_step         (reg_shift_step),
    .phase_base         (reg_phase_base),
    .phase_step         (reg_phase_step),
    .handshake          (handshake),
    .fabric_busy        (fabric_busy),
    .fabric_capture     (fabric_capture),
    .fabric_core_reset  (fabric_core_reset),
    .fabric_flush       (fabric_flush),
    .fabric_events      (fabric_events),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .command_valid      (command_valid),
    .command_abort      (command_abort),
    .command_hyp_count  (command_hyp_count),
    .command_shift_base (command_shift_base),
    .command_shift_step (command_shift_step),
    .command_phase_base (command_phase_base),
    .command_phase_step (command_phase_step),
    .core_busy          (core_busy),
    .core_capture       (core_capture),
    .core_reset         (core_reset),
    .core_flush         (flush),
    .core_events        (core_events)
  );

  // FRAME CONTROL
  logic [5:0]  hyp_count;
  logic [15:0] shift_base;
  logic [15:0] shift_step;
  logic [15:0] phase_base;
  logic [15:0] phase_step;
  logic        capture_start;
  logic        capture_abort;
  logic        capture_done;
  logic        format_error;
  logic        engine_start;
  logic        detections_written;
  logic        drain_start;
  logic        drain_done;
  logic        frame_error;

  rdi_frame u_frame (
    .clk                (core_clk),
    .rst                (core_rst),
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
    .status_busy        (core_busy),
    .status_capture     (core_capture),
    .status_core_reset  (core_reset),
    .events             (core_events)
  );

  // CAPTURE
  logic        wr_en;
  logic [4:0]  wr_chirp;
  logic [5:0]  wr_word;
  logic [63:0] wr_data;

  rdi_capture u_capture (
    .clk          (core_clk),
    .port_rst     (core_port_rst),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .spec_tdata   (spec_tdata),
    .spec_tvalid  (spec_tvalid),
    .spec_tlast   (spec_tlast),
    .spec_tready  (spec_tready),
    .frame_start  (capture_start),
    .frame_abort  (capture_abort),
    .flush        (flush),
    .done         (capture_done),
    .format_error (format_error),
    .wr_en        (wr_en),
    .wr_chirp     (wr_chirp),
    .wr_word      (wr_word),
    .wr_data      (wr_data)
  );

  // ENGINE
  logic                   res_valid;
  logic [6:0]             res_bin;
  logic                   res_first_pass;
  logic                   res_last_pass;
  logic [5:0]             res_hyp_base;
  logic [LANES-1:0]       res_lane_valid;
  logic [LANES*32-1:0]    res_acc_i;
  logic [LANES*32-1:0]    res_acc_q;

  rdi_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .hyp_count      (hyp_count),
    .shift_base     (shift_base),
    .shift_step     (shift_step),
    .phase_base     (phase_base),
    .phase_step     (phase_step),
    .start          (engine_start),
    .busy           (),
    .wr_en          (wr_en),
    .wr_chirp       (wr_chirp),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .res_valid      (res_valid),
    .res_bin        (res_bin),
    .res_first_pass (res_first_pass),
    .res_last_pass  (res_last_pass),
    .res_hyp_base   (res_hyp_base),
    .res_lane_valid (res_lane_valid),
    .res_acc_i      (res_acc_i),
    .res_acc_q      (res_acc_q)
  );

  // DETECTION
  rdi_detect #(
    .LANES (LANES)
  ) u_detect (
    .clk                (core_clk),
    .port_rst           (core_port_rst),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .res_valid          (res_valid),
    .res_bin            (res_bin),
    .res_first_pass     (res_first_pass),
    .res_last_pass      (res_last_pass),
    .res_hyp_base       (res_hyp_base),
    .res_lane_valid     (res_lane_valid),
    .res_acc_i          (res_acc_i),
    .res_acc_q          (res_acc_q),
    .frame_error        (frame_error),
    .detections_written (detections_written),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .det_tdata          (det_tdata),
    .det_tvalid         (det_tvalid),
    .det_tlast          (det_tlast),
    .det_tready         (det_tready)
  );

  // POINT-CLOUD BUS
  rdi_passthru u_passthru (
    .clk      (fabric_clk),
    .in_data  (pcw_in_data),
    .in_side  (pcw_in_side),
    .out_data (pcw_out_data),
    .out_side (pcw_out_side)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
