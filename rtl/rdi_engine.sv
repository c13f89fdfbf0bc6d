// Processing engine: sequencer, chirp store, window crossbar and hypothesis lanes.
module rdi_engine #(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // FRAME
  input  logic [5:0]          hyp_count,
  input  logic [15:0]         shift_base,
  input  logic [15:0]         shift_step,
  input  logic [15:0]         phase_base,
  input  logic [15:0]         phase_step,
  input  logic                start,
  output logic                busy,

  // CHIRP STORE WRITE
  input  logic                wr_en,
  input  logic [4:0]          wr_chirp,
  input  logic [5:0]          wr_word,
  input  logic [63:0]         wr_data,

  // LANE RESULTS
  output logic                res_valid,
  output logic [6:0]          res_bin,
  output logic                res_first_pass,
  output logic                res_last_pass,
  output logic [5:0]          res_hyp_base,
  output logic [LANES-1:0]    res_lane_valid,
  output logic [LANES*32-1:0] res_acc_i,
  output logic [LANES*32-1:0] res_acc_q
);

  // SEQUENCER
  logic                   lane_clock_enable;
  logic                   result_done;
  logic [LANES-1:0]       chirp_first;
  logic                   chirp_last;
  logic [6:0]             bin;
  logic [LANES-1:0][21:0] shift_rate;
  logic [LANES-1:0][15:0] phase_rate;
  logic [LANES-1:0]       lane_valid;
  logic [5:0]             hyp_base;
  logic                   first_pass;
  logic                   last_pass;
  logic                   read_valid;
  logic [4:0]             read_chirp;
  logic [2:0]             base_lane;

  assign result_done = res_valid & res_last_pass & (res_bin == 7'd127);

  rdi_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .hyp_count         (hyp_count),
    .shift_base        (shift_base),
    .shift_step        (shift_step),
    .phase_base        (phase_base),
    .phase_step        (phase_step),
    .start             (start),
    .result_done       (result_done),
    .busy              (busy),
    .lane_clock_enable (lane_clock_enable),
    .chirp_first       (chirp_first),
    .chirp_last        (chirp_last),
    .bin               (bin),
    .shift_rate        (shift_rate),
    .phase_rate        (phase_rate),
    .lane_valid        (lane_valid),
    .hyp_base          (hyp_base),
    .first_pass        (first_pass),
    .last_pass         (last_pass),
    .read_valid        (read_valid),
    .read_chirp        (read_chirp),
    .base_lane         (base_lane)
  );

  // CHIRP STORE
  logic [7:0]       bank_read;
  logic [7:0][7:0]  bank_address;
  logic [7:0]       bank_data_valid;
  logic [7:0][63:0] bank_data;

  rdi_store u_store (
    .clk             (clk),
    .rst             (rst),
    .wr_en           (wr_en),
    .wr_chirp        (wr_chirp),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .bank_read       (bank_read),
    .bank_address    (bank_address),
    .bank_data_valid (bank_data_valid),
    .bank_data       (bank_data)
  );

  // WINDOW
  logic                   window_clk;
  logic [LANES-1:0][18:0] word_position;
  logic [2:0]             window_word;
  logic [15:0][31:0]      window;

  rdi_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  rdi_window #(
    .LANES (LANES)
  ) u_window (
    .clk             (window_clk),
    .rst             (rst),
    .read_valid      (read_valid),
    .read_chirp      (read_chirp),
    .base_lane       (base_lane),
    .word_position   (word_position),
    .bank_read       (bank_read),
    .bank_address    (bank_address),
    .window_word     (window_word),
    .bank_data_valid (bank_data_valid),
    .bank_data       (bank_data),
    .window          (window)
  );

  // LANES
  logic [LANES-1:0]       lane_res_valid;
  logic [LANES-1:0][6:0]  lane_res_bin;
  logic [LANES-1:0]       lane_res_first_pass;
  logic [LANES-1:0]       lane_res_last_pass;
  logic [LANES-1:0][5:0]  lane_res_hyp_base;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    rdi_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    rdi_lane #(
      .TAGS (lane == 0)
    ) u_lane (
      .clk            (lane_clk),
      .rst            (rst),
      .chirp_first    (chirp_first[lane]),
      .chirp_last     (chirp_last),
      .bin            (bin),
      .shift_rate     (shift_rate[lane]),
      .phase_rate     (phase_rate[lane]),
      .lane_valid     (lane_valid[lane]),
      .hyp_base       (hyp_base),
      .first_pass     (first_pass),
      .last_pass      (last_pass),
      .word_position  (word_position[lane]),
      .window_word    (window_word),
      .window         (window),
      .res_valid      (lane_res_valid[lane]),
      .res_bin        (lane_res_bin[lane]),
      .res_first_pass (lane_res_first_pass[lane]),
      .res_last_pass  (lane_res_last_pass[lane]),
      .res_hyp_base   (lane_res_hyp_base[lane]),
      .res_lane_valid (res_lane_valid[lane]),
      .res_acc_i      (res_acc_i[32*lane +: 32]),
      .res_acc_q      (res_acc_q[32*lane +: 32])
    );
  end

  // Lane 0 carries the tags that all lanes share.
  assign res_valid      = lane_res_valid[0];
  assign res_bin        = lane_res_bin[0];
  assign res_first_pass = lane_res_first_pass[0];
  assign res_last_pass  = lane_res_last_pass[0];
  assign res_hyp_base   = lane_res_hyp_base[0];

endmodule
