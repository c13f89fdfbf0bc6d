// Unit testbench of the processing engine against a direct model of the processing formulas.
module rdi_engine_tb;

  parameter int LANES = 5;

  localparam real PI             = 3.14159265358979323846;
  localparam int  WATCHDOG       = 2_000_000;
  localparam int  WINDOW_SPREAD  = 3328;          // 13 bins with 8 fractional bits

  // DUT
  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                scan_en = 1'b0;
  logic [5:0]          hyp_count = '0;
  logic [15:0]         shift_base = '0;
  logic [15:0]         shift_step = '0;
  logic [15:0]         phase_base = '0;
  logic [15:0]         phase_step = '0;
  logic                start = 1'b0;
  logic                busy;
  logic                wr_en = 1'b0;
  logic [4:0]          wr_chirp = '0;
  logic [5:0]          wr_word = '0;
  logic [63:0]         wr_data = '0;
  logic                res_valid;
  logic [6:0]          res_bin;
  logic                res_first_pass;
  logic                res_last_pass;
  logic [5:0]          res_hyp_base;
  logic [LANES-1:0]    res_lane_valid;
  logic [LANES*32-1:0] res_acc_i;
  logic [LANES*32-1:0] res_acc_q;

  always #1 clk = ~clk;

  rdi_engine #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hyp_count      (hyp_count),
    .shift_base     (shift_base),
    .shift_step     (shift_step),
    .phase_base     (phase_base),
    .phase_step     (phase_step),
    .start          (start),
    .busy           (busy),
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

  // TRIG TABLE UNDER TEST ON ITS OWN
  logic [9:0]        trig_phase = '0;
  logic signed [9:0] trig_cosine;
  logic signed [9:0] trig_sine;

  rdi_trig u_trig (
    .clk    (clk),
    .phase  (trig_phase),
    .cosine (trig_cosine),
    .sine   (trig_sine)
  );

  // BOOKKEEPING
  longint cycle = 0;
  int     errors = 0;
  int     frames_checked = 0;
  int     results_checked = 0;
  int     widest_offset = 0;                      // largest pair offset of a valid lane in its window

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // MODEL
  int cos_table [1024];
  int sin_table [1024];
  int store_i [32][128];
  int store_q [32][128];

  int frame_hyp_count;
  int frame_shift_base;
  int frame_shift_step;
  int frame_phase_base;
  int frame_phase_step;

  function automatic int sample(bit quadrature, int chirp, int position_bin);
    if (position_bin < 0 || position_bin > 127) begin
      return 0;
    end
    return quadrature ? store_q[chirp][position_bin] : store_i[chirp][position_bin];
  endfunction

  function automatic longint interpolate(longint near, longint far, longint weight);
    longint value;
    value = (near * (16 - weight) + far * weight + 8) >>> 4;
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return value;
  endfunction

  // Pair offset of a valid lane from the start of the window of its pass.
  function automatic void note_offsets(int pass, int hypothesis, int bin);
    int     base_hypothesis;
    longint base_position;
    longint position;
    int     offset;
    base_hypothesis = frame_shift_step >= 0 ? pass * LANES : (pass * LANES + LANES < frame_hyp_count ?
                                                               pass * LANES + LANES : frame_hyp_count) - 1;
    for (int chirp = 0; chirp < 32; chirp++) begin
      base_position = 256 * bin + chirp * (longint'(frame_shift_base) + longint'(base_hypothesis) * frame_shift_step);
      position      = 256 * bin + chirp * (longint'(frame_shift_base) + longint'(hypothesis) * frame_shift_step);
      offset        = int'((position >>> 8) - ((base_position >>> 8) & ~longint'(1)));
      if (offset < 0 || offset > 14) begin
        fail($sformatf("h %0d bin %0d chirp %0d lies at offset %0d of its window", hypothesis, bin, chirp, offset));
      end
      if (offset > widest_offset) begin
        widest_offset = offset;
      end
    end
  endfunction

  function automatic void model_bin(int hypothesis, int bin, output longint acc_i, output longint acc_q);
    longint rate;
    longint phase_rate;
    longint position;
    longint weight;
    longint x_i;
    longint x_q;
    int     n;
    int     turn;
    rate       = longint'(frame_shift_base) + longint'(hypothesis) * frame_shift_step;
    phase_rate = (longint'(frame_phase_base) + longint'(hypothesis) * frame_phase_step) & 'hffff;
    acc_i      = 0;
    acc_q      = 0;
    for (int chirp = 0; chirp < 32; chirp++) begin
      position = 256 * bin + chirp * rate;
      n        = int'(position >>> 8);
      weight   = (position >>> 4) & 15;
      x_i      = interpolate(sample(0, chirp, n), sample(0, chirp, n + 1), weight);
      x_q      = interpolate(sample(1, chirp, n), sample(1, chirp, n + 1), weight);
      turn     = int'(((chirp * phase_rate) & 'hffff) >> 6);
      acc_i   += x_i * cos_table[turn] + x_q * sin_table[turn];
      acc_q   += x_q * cos_table[turn] - x_i * sin_table[turn];
    end
  endfunction

  // RESULT MONITOR
  bit     frame_active = 1'b0;
  bit     check_values = 1'b0;
  bit     known_checks = 1'b0;
  int     result_total;
  int     result_count;
  longint start_cycle;
  longint first_result_cycle;
  longint last_result_cycle;
  longint previous_result_cycle;
  logic [6:0]          held_bin;
  logic                held_first_pass;
  logic                held_last_pass;
  logic [5:0]          held_hyp_base;
  logic [LANES-1:0]    held_lane_valid;
  logic [LANES*32-1:0] held_acc_i;
  logic [LANES*32-1:0] held_acc_q;

  task automatic take_result();
    int     pass;
    int     bin;
    int     hypothesis;
    bit     lane_expected;
    longint acc_i;
    longint acc_q;
    pass = result_count / 128;
    bin  = result_count % 128;
    if (result_count >= result_total) begin
      fail("result pulse after the last result of the frame");
      return;
    end
    if (result_count > 0 && cycle - previous_result_cycle < 32) begin
      fail($sformatf("result pulses %0d cycles apart", cycle - previous_result_cycle));
    end
    if (res_bin !== 7'(bin) || res_first_pass !== (pass == 0) || res_hyp_base !== 6'(pass * LANES)) begin
      fail($sformatf("result tags bin %0d first %0b base %0d, expected pass %0d bin %0d", res_bin,
                     res_first_pass, res_hyp_base, pass, bin));
    end
    if (res_last_pass !== (result_count / 128 == result_total / 128 - 1)) begin
      fail($sformatf("last-pass flag %0b in pass %0d", res_last_pass, pass));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      hypothesis    = pass * LANES + lane;
      lane_expected = hypothesis < frame_hyp_count;
      if (res_lane_valid[lane] !== lane_expected) begin
        fail($sformatf("lane %0d valid %0b in pass %0d", lane, res_lane_valid[lane], pass));
      end
      if (check_values && lane_expected) begin
        note_offsets(pass, hypothesis, bin);
        model_bin(hypothesis, bin, acc_i, acc_q);
        if ($signed(res_acc_i[32*lane +: 32]) !== 32'(acc_i) || $signed(res_acc_q[32*lane +: 32]) !== 32'(acc_q)) begin
          fail($sformatf("h %0d bin %0d: acc %0d %0d, expected %0d %0d", hypothesis, bin,
                         $signed(res_acc_i[32*lane +: 32]), $signed(res_acc_q[32*lane +: 32]), acc_i, acc_q));
        end
        results_checked++;
      end
    end
    if (result_count == 0) begin
      first_result_cycle = cycle;
    end
    previous_result_cycle = cycle;
    last_result_cycle     = cycle;
    result_count++;
    held_bin        = res_bin;
    held_first_pass = res_first_pass;
    held_last_pass  = res_last_pass;
    held_hyp_base   = res_hyp_base;
    held_lane_valid = res_lane_valid;
    held_acc_i      = res_acc_i;
    held_acc_q      = res_acc_q;
  endtask

  always @(negedge clk) begin
    if (known_checks && $isunknown({busy, res_valid, res_bin, res_first_pass, res_last_pass, res_hyp_base,
                                    res_lane_valid})) begin
      fail("unknown control output");
    end
    if (frame_active) begin
      if (cycle > start_cycle && (result_count < result_total || cycle <= last_result_cycle + 1) && busy !== 1'b1) begin
        fail("busy low during the frame");
      end
      if (result_count == result_total && cycle >= last_result_cycle + 2 && busy !== 1'b0) begin
        fail("busy high after the frame");
      end
      if (res_valid === 1'b1) begin
        take_result();
      end else if (result_count > 0) begin
        if (res_bin !== held_bin || res_first_pass !== held_first_pass || res_last_pass !== held_last_pass ||
            res_hyp_base !== held_hyp_base || res_lane_valid !== held_lane_valid) begin
          fail("result tags changed between pulses");
        end
        if (check_values && (res_acc_i !== held_acc_i || res_acc_q !== held_acc_q)) begin
          fail("result sums changed between pulses");
        end
      end
    end else if (known_checks && !rst && (res_valid !== 1'b0 || busy !== 1'b0)) begin
      fail("result or busy outside a frame");
    end
  end

  // The store is read only while busy.
  for (genvar bank = 0; bank < 8; bank++) begin : g_read_check
    always @(negedge clk) begin
      if (known_checks && !rst && dut.u_store.g_bank[bank].chip_enable && !dut.u_store.g_bank[bank].write_enable &&
          !busy) begin
        fail($sformatf("bank %0d read while not busy", bank));
      end
    end
  end

  // STIMULUS
  function automatic int random_sample();
    case ($urandom_range(7))
      0: return 32767;
      1: return -32768;
      2: return $urandom_range(200) - 100;
      default: return int'($signed(16'($urandom)));
    endcase
  endfunction

  task automatic write_store();
    for (int chirp = 0; chirp < 32; chirp++) begin
      for (int bin = 0; bin < 128; bin++) begin
        store_i[chirp][bin] = random_sample();
        store_q[chirp][bin] = random_sample();
      end
    end
    for (int chirp = 0; chirp < 32; chirp++) begin
      for (int word = 0; word < 64; word++) begin
        while ($urandom_range(9) == 0) begin
          @(negedge clk);
          wr_en = 1'b0;
        end
        @(negedge clk);
        wr_en    = 1'b1;
        wr_chirp = 5'(chirp);
        wr_word  = 6'(word);
        wr_data  = {16'(store_q[chirp][2*word+1]), 16'(store_i[chirp][2*word+1]),
                    16'(store_q[chirp][2*word]), 16'(store_i[chirp][2*word])};
      end
    end
    @(negedge clk);
    wr_en   = 1'b0;
    wr_data = {$urandom, $urandom};
  endtask

  task automatic run_frame(int hypotheses, int base, int step, int phase_start, int phase_increment,
                           bit values);
    int passes;
    passes           = (hypotheses + LANES - 1) / LANES;
    frame_hyp_count  = hypotheses;
    frame_shift_base = base;
    frame_shift_step = step;
    frame_phase_base = phase_start & 'hffff;
    frame_phase_step = phase_increment & 'hffff;
    @(negedge clk);
    hyp_count     = 6'(hypotheses);
    shift_base    = 16'(base);
    shift_step    = 16'(step);
    phase_base    = 16'(phase_start);
    phase_step    = 16'(phase_increment);
    check_values  = values;
    result_total  = passes * 128;
    result_count  = 0;
    start_cycle   = cycle;
    frame_active  = 1'b1;
    start         = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (result_count < result_total && cycle - start_cycle < passes * 4096 + 1000) begin
      @(negedge clk);
    end
    if (result_count != result_total) begin
      fail($sformatf("frame H %0d gave %0d results of %0d", hypotheses, result_count, result_total));
    end else begin
      if (last_result_cycle - start_cycle > passes * 4096 + 64) begin
        fail($sformatf("frame took %0d cycles, allowed %0d", last_result_cycle - start_cycle, passes * 4096 + 64));
      end
      $display("frame H %0d base %0d step %0d phase %0d %0d: first result %0d, last %0d cycles after start",
               hypotheses, base, step, frame_phase_base, frame_phase_step, first_result_cycle - start_cycle,
               last_result_cycle - start_cycle);
    end
    repeat (40) begin
      @(negedge clk);
    end
    if (dut.lane_clock_enable !== 1'b0) begin
      fail("lane clock still enabled after the frame");
    end
    frame_active = 1'b0;
    frames_checked++;
    shift_base = 16'($urandom);
    shift_step = 16'($urandom);
  endtask

  task automatic random_frame();
    int hypotheses;
    int spread_lanes;
    int step_limit;
    int step;
    int base;
    hypotheses   = $urandom_range(32, 1);
    spread_lanes = (hypotheses < LANES ? hypotheses : LANES) - 1;
    step_limit   = spread_lanes == 0 ? 32767 : WINDOW_SPREAD / (31 * spread_lanes);
    step         = $urandom_range(2 * step_limit) - step_limit;
    case ($urandom_range(3))
      0: base = int'($signed(16'($urandom)));
      1: base = $urandom_range(2048) - 1024;
      2: base = $urandom_range(200) - 100;
      default: base = $urandom_range(32767, 32000) * ($urandom_range(1) ? 1 : -1);
    endcase
    run_frame(hypotheses, base, step, $urandom, $urandom, 1'b1);
  endtask

  // The lanes are cleared from the second edge of reset on, once their clock gate has opened.
  task automatic apply_reset(int length);
    @(negedge clk);
    rst          = 1'b1;
    frame_active = 1'b0;
    repeat (2) begin
      @(negedge clk);
    end
    repeat (length - 2) begin
      @(negedge clk);
      if (busy !== 1'b0 || res_valid !== 1'b0 || res_lane_valid !== '0 || dut.lane_clock_enable !== 1'b1) begin
        fail("engine not cleared in reset");
      end
    end
    rst = 1'b0;
  endtask

  // SEQUENCE
  int seed;
  int random_frames;
  int spread_max;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("frames=%d", random_frames)) begin
      random_frames = 4;
    end
    void'($urandom(seed));
    for (int turn = 0; turn < 1024; turn++) begin
      cos_table[turn] = int'($floor(511.0 * $cos(2.0 * PI * turn / 1024.0) + 0.5));
      sin_table[turn] = int'($floor(511.0 * $sin(2.0 * PI * turn / 1024.0) + 0.5));
    end
    spread_max = WINDOW_SPREAD / (31 * (LANES - 1));

    // power-up reset, unknown for its first cycles
    repeat (3) begin
      @(negedge clk);
    end
    known_checks = 1'b1;
    apply_reset(16);

    // trig table against the formula
    for (int turn = 0; turn < 1024 + 2; turn++) begin
      @(negedge clk);
      if (turn >= 2 && (trig_cosine !== 10'(cos_table[turn-2]) || trig_sine !== 10'(sin_table[turn-2]))) begin
        fail($sformatf("trig k %0d gives %0d %0d, expected %0d %0d", turn - 2, trig_cosine, trig_sine,
                       cos_table[turn-2], sin_table[turn-2]));
      end
      trig_phase = 10'(turn);
    end

    // frame over a store that was never written, control outputs only
    run_frame(LANES + 1, 64, spread_max, 0, 0, 1'b0);

    write_store();
    run_frame(2 * LANES + 1, 0, -spread_max, 12345, 999, 1'b1);          // off bin 0, base from the last valid lane
    run_frame(32, 4 * 256, spread_max, 40000, 65535, 1'b1);               // off bin 127, all hypotheses
    run_frame(1, -32768, 32767, 0, 32768, 1'b1);                          // one lane, any step
    run_frame(LANES, 32767, -spread_max, 1, 64, 1'b1);
    run_frame(2, -300, -(WINDOW_SPREAD / 31), 65535, 65535, 1'b1);         // widest spread of two lanes
    run_frame(LANES - 1, 129, -(WINDOW_SPREAD / (31 * (LANES - 2))), 777, 3333, 1'b1);
    run_frame(3 * LANES - 1, -5000, spread_max, 100, 7, 1'b1);

    for (int frame = 0; frame < random_frames; frame++) begin
      if (frame % 2 == 0) begin
        write_store();
      end
      random_frame();
    end

    // reset in the middle of a frame, then a clean frame
    fork
      run_frame(32, 512, -spread_max, 5, 6, 1'b1);
    join_none
    repeat ($urandom_range(9000, 5000)) begin
      @(negedge clk);
    end
    disable fork;
    apply_reset(16);
    repeat (200) begin
      @(negedge clk);
    end
    write_store();
    random_frame();

    $display("%0d frames, %0d lane results compared, widest pair offset %0d, %0d errors (LANES %0d, seed %0d)",
             frames_checked, results_checked, widest_offset, errors, LANES, seed);
    if (errors == 0) begin
      $display("ENGINE TEST PASS");
    end else begin
      $display("ENGINE TEST FAIL");
      $fatal(1, "engine test failed");
    end
    $finish;
  end

  initial begin
    #(2 * WATCHDOG);
    $display("ENGINE TEST FAIL");
    $fatal(1, "watchdog");
  end

endmodule
