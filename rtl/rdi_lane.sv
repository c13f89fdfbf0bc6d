// One hypothesis lane: migration-following interpolation, Doppler rotation and chirp sums.
module rdi_lane #(
  parameter bit TAGS = 1'b0                  // this lane also keeps the shared result tags
) (
  input  logic               clk,            // gated lane clock
  input  logic               rst,

  // S0 TOKEN
  input  logic               chirp_first,
  input  logic               chirp_last,
  input  logic [6:0]         bin,
  input  logic [21:0]        shift_rate,
  input  logic [15:0]        phase_rate,
  input  logic               lane_valid,
  input  logic [5:0]         hyp_base,
  input  logic               first_pass,
  input  logic               last_pass,

  // WINDOW
  output logic [18:0]        word_position,  // S1, integer position / 2
  input  logic [2:0]         window_word,    // S2, window start word modulo 8
  input  logic [15:0][31:0]  window,         // S4, bins of the window in order

  // S9 RESULT
  output logic               res_valid,
  output logic [6:0]         res_bin,
  output logic               res_first_pass,
  output logic               res_last_pass,
  output logic [5:0]         res_hyp_base,
  output logic               res_lane_valid,
  output logic [31:0]        res_acc_i,
  output logic [31:0]        res_acc_q
);

  // PIPELINE FLAGS
  // Bit n belongs to the token that left S0 n cycles ago, as do the indices of the delays below.
  logic [9:1]  first_flag;
  logic [10:1] last_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_flag <= '0;
      last_flag  <= '0;
    end else begin
      first_flag <= {first_flag[8:1], chirp_first};
      last_flag  <= {last_flag[9:1], chirp_last};
    end
  end

  // S1 POSITION AND PHASE
  logic signed [27:0] position;
  logic [15:0]        phase;

  always_ff @(posedge clk) begin
    if (chirp_first) begin
      position <= {13'd0, bin, 8'd0};
      phase    <= 16'd0;
    end else begin
      position <= position + {{6{shift_rate[21]}}, shift_rate};
      phase    <= phase + phase_rate;
    end
  end

  assign word_position = position[27:9];

  // OFFSET, WEIGHT AND PHASE DELAYS
  // The offset in the window is formed once the window start is known, then waits with the weight
  // and the phase for the window data.
  logic [7:0]      fraction;                 // integer position bits 3:0 and weight
  logic [6:3][3:0] offset;
  logic [6:3][3:0] weight;
  logic [6:2][9:0] turn;                     // phase bits 15:6

  always_ff @(posedge clk) begin
    fraction <= position[11:4];
    turn     <= {turn[5:2], phase[15:6]};
    offset   <= {offset[5:3], fraction[7:4] - {window_word, 1'b0}};
    weight   <= {weight[5:3], fraction[3:0]};
  end

  // S5 PAIR SELECT
  logic [15:0][31:0] window_shifted;
  logic signed [15:0] near_i;
  logic signed [15:0] near_q;
  logic signed [15:0] far_i;
  logic signed [15:0] far_q;
  logic [3:0]         pair_weight;

  assign window_shifted = window >> {offset[6], 5'd0};

  always_ff @(posedge clk) begin
    near_i      <= window_shifted[0][15:0];
    near_q      <= window_shifted[0][31:16];
    far_i       <= window_shifted[1][15:0];
    far_q       <= window_shifted[1][31:16];
    pair_weight <= weight[6];
  end

  // S5 AND S6 COSINE AND SINE
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  rdi_trig u_trig (
    .clk    (clk),
    .phase  (turn[6]),
    .cosine (cosine),
    .sine   (sine)
  );

  // S6 INTERPOLATION
  function automatic logic signed [15:0] interpolate(
    logic signed [15:0] near,
    logic signed [15:0] far,
    logic [3:0]         fraction_weight
  );
    logic signed [16:0] difference;
    logic signed [21:0] total;
    logic signed [17:0] rounded;
    difference = {far[15], far} - {near[15], near};
    total      = signed'({{2{near[15]}}, near, 4'd0}) + difference * signed'({1'b0, fraction_weight})
                 + 22'sd8;
    rounded    = total[21:4];
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  always_ff @(posedge clk) begin
    sample_i <= interpolate(near_i, far_i, pair_weight);
    sample_q <= interpolate(near_q, far_q, pair_weight);
  end

  // S7 ROTATION PRODUCTS
  logic signed [25:0] product_i_cos;
  logic signed [25:0] product_q_sin;
  logic signed [25:0] product_q_cos;
  logic signed [25:0] product_i_sin;

  always_ff @(posedge clk) begin
    product_i_cos <= sample_i * cosine;
    product_q_sin <= sample_q * sine;
    product_q_cos <= sample_q * cosine;
    product_i_sin <= sample_i * sine;
  end

  // S8 ACCUMULATORS
  logic signed [31:0] acc_i;
  logic signed [31:0] acc_q;
  logic signed [31:0] kept_i;
  logic signed [31:0] kept_q;

  assign kept_i = first_flag[9] ? 32'sd0 : acc_i;
  assign kept_q = first_flag[9] ? 32'sd0 : acc_q;

  always_ff @(posedge clk) begin
    acc_i <= kept_i + {{6{product_i_cos[25]}}, product_i_cos} + {{6{product_q_sin[25]}}, product_q_sin};
    acc_q <= kept_q + {{6{product_q_cos[25]}}, product_q_cos} - {{6{product_i_sin[25]}}, product_i_sin};
  end

  // S9 RESULT
  // The lane-valid bit is taken with the last chirp at S1 and waits there, because the next pass can
  // change it before this bin leaves S8.
  logic pending_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid  <= 1'b0;
      res_lane_valid <= 1'b0;
    end else begin
      if (chirp_last) begin
        pending_valid <= lane_valid;
      end
      if (last_flag[10]) begin
        res_lane_valid <= pending_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_flag[10]) begin
      res_acc_i <= acc_i;
      res_acc_q <= acc_q;
    end
  end

  // SHARED RESULT TAGS
  if (TAGS) begin : g_tags
    logic [6:0] pending_bin;
    logic       pending_first_pass;
    logic       pending_last_pass;
    logic [5:0] pending_hyp_base;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_bin        <= '0;
        pending_first_pass <= 1'b0;
        pending_last_pass  <= 1'b0;
        pending_hyp_base   <= '0;
        res_valid          <= 1'b0;
        res_bin            <= '0;
        res_first_pass     <= 1'b0;
        res_last_pass      <= 1'b0;
        res_hyp_base       <= '0;
      end else begin
        res_valid <= last_flag[10];
        if (chirp_last) begin
          pending_bin        <= bin;
          pending_first_pass <= first_pass;
          pending_last_pass  <= last_pass;
          pending_hyp_base   <= hyp_base;
        end
        if (last_flag[10]) begin
          res_bin        <= pending_bin;
          res_first_pass <= pending_first_pass;
          res_last_pass  <= pending_last_pass;
          res_hyp_base   <= pending_hyp_base;
        end
      end
    end
  end else begin : g_no_tags
    assign res_valid      = 1'b0;
    assign res_bin        = '0;
    assign res_first_pass = 1'b0;
    assign res_last_pass  = 1'b0;
    assign res_hyp_base   = '0;
  end

endmodule
