// Pass, bin and chirp counters of the engine with the lane rates of each pass.
module rdi_sequencer #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst,

  // FRAME
  input  logic [5:0]             hyp_count,
  input  logic [15:0]            shift_base,
  input  logic [15:0]            shift_step,
  input  logic [15:0]            phase_base,
  input  logic [15:0]            phase_step,
  input  logic                   start,
  input  logic                   result_done,        // last result of the frame on the lane outputs
  output logic                   busy,
  output logic                   lane_clock_enable,

  // S0 TOKEN
  output logic [LANES-1:0]       chirp_first,        // one copy for each lane
  output logic                   chirp_last,
  output logic [6:0]             bin,
  output logic [LANES-1:0][21:0] shift_rate,
  output logic [LANES-1:0][15:0] phase_rate,
  output logic [LANES-1:0]       lane_valid,
  output logic [5:0]             hyp_base,
  output logic                   first_pass,
  output logic                   last_pass,

  // S1 WINDOW READ
  output logic                   read_valid,
  output logic [4:0]             read_chirp,
  output logic [2:0]             base_lane
);

  // RATE STEPS
  logic signed [21:0]            shift_base_wide;
  logic signed [21:0]            shift_step_wide;
  logic [LANES-1:0][21:0]        shift_lane_step;    // lane * SHIFT_STEP
  logic [LANES-1:0][15:0]        phase_lane_step;    // lane * PHASE_STEP
  logic [21:0]                   shift_pass_step;    // LANES * SHIFT_STEP
  logic [15:0]                   phase_pass_step;    // LANES * PHASE_STEP

  assign shift_base_wide = {{6{shift_base[15]}}, shift_base};
  assign shift_step_wide = {{6{shift_step[15]}}, shift_step};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shift_lane_step[lane] = shift_step_wide * 22'(lane);
      phase_lane_step[lane] = phase_step * 16'(lane);
    end
  end

  // PASS BOOKKEEPING
  logic       setup;                                 // first rates being formed
  logic       running;                               // S0 holds a token
  logic [4:0] chirp;
  logic [6:0] remaining;                             // H - pass * LANES
  logic [6:0] remaining_next;
  logic       chirp_end;
  logic       pass_end;
  logic       frame_end;
  logic       accept;
  logic [2:0] base_lane_pass;

  assign accept         = start & ~busy;
  assign chirp_end      = running & (chirp == 5'd31);
  assign pass_end       = chirp_end & (bin == 7'd127);
  assign frame_end      = pass_end & last_pass;
  assign remaining_next = accept ? {1'b0, hyp_count} : remaining - 7'(LANES);

  function automatic logic [2:0] last_valid_lane(logic [6:0] count);
    if (count >= 7'(LANES)) begin
      return 3'(LANES - 1);
    end
    return 3'(count - 7'd1);
  endfunction

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      setup       <= 1'b0;
      running     <= 1'b0;
      chirp       <= '0;
      bin         <= '0;
      chirp_first <= '0;
      chirp_last  <= 1'b0;
    end else if (accept) begin
      setup       <= 1'b1;
      chirp       <= '0;
      bin         <= '0;
    end else if (setup) begin
      setup       <= 1'b0;
      running     <= 1'b1;
      chirp_first <= '1;
    end else if (running) begin
      chirp       <= chirp + 5'd1;
      chirp_first <= {LANES{chirp_end & ~frame_end}};
      chirp_last  <= (chirp == 5'd30);
      if (chirp_end) begin
        bin <= bin + 7'd1;
      end
      if (frame_end) begin
        running <= 1'b0;
      end
    end
  end

  // PASS VALUES
  // They change on the edge that brings bin 0 chirp 0 of the next pass into S0, so the lanes take
  // the new rates exactly when that token enters S1.
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining      <= '0;
      lane_valid     <= '0;
      hyp_base       <= '0;
      first_pass     <= 1'b0;
      last_pass      <= 1'b0;
      base_lane_pass <= '0;
    end else if (accept || (pass_end && !last_pass)) begin
      remaining      <= remaining_next;
      hyp_base       <= accept ? 6'd0 : hyp_base + 6'(LANES);
      first_pass     <= accept;
      last_pass      <= remaining_next <= 7'(LANES);
      base_lane_pass <= shift_step[15] ? last_valid_lane(remaining_next) : 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= 7'(lane) < remaining_next;
      end
    end
  end

  // RATES
  // The first rates are formed over two edges, the lane multiples of the steps at the start and the
  // bases added in setup, so that no cycle holds a multiple and a sum in series.
  always_ff @(posedge clk) begin
    if (accept) begin
      shift_pass_step <= shift_step_wide * 22'(LANES);
      phase_pass_step <= phase_step * 16'(LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      shift_rate <= shift_lane_step;
      phase_rate <= phase_lane_step;
    end else if (setup) begin
      for (int lane = 0; lane < LANES; lane++) begin
        shift_rate[lane] <= shift_rate[lane] + shift_base_wide;
        phase_rate[lane] <= phase_rate[lane] + phase_base;
      end
    end else if (pass_end) begin
      for (int lane = 0; lane < LANES; lane++) begin
        shift_rate[lane] <= shift_rate[lane] + shift_pass_step;
        phase_rate[lane] <= phase_rate[lane] + phase_pass_step;
      end
    end
  end

  // S1 WINDOW READ
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    read_chirp <= chirp;
    base_lane  <= base_lane_pass;
  end

  // BUSY AND LANE CLOCK
  // The lane clock runs through reset so that the lanes' synchronous resets act, and stops one
  // edge after the last result pulse has cleared.
  logic finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy              <= 1'b0;
      finishing         <= 1'b0;
      lane_clock_enable <= 1'b1;
    end else begin
      finishing         <= busy & result_done;
      lane_clock_enable <= busy & ~finishing;
      if (accept) begin
        busy <= 1'b1;
      end else if (finishing) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
