// Bit-exact reference model of frame capture, integration and detection.
package rdi_model_pkg;

  // SIZES
  localparam int CHIRPS = 32;
  localparam int BINS = 128;
  localparam int MAX_HYPOTHESES = 32;
  localparam int TRIG_ENTRIES = 1024;
  localparam int WINDOW_LIMIT = 3328;  // 13 bins with 8 fractional bits

  // Register values as written, fields masked to their width.
  typedef struct {
    int hyp_count;
    int shift_base;
    int shift_step;
    int phase_base;
    int phase_step;
  } rdi_config_t;

  // TRIG TABLE
  longint cos_table [TRIG_ENTRIES];
  longint sin_table [TRIG_ENTRIES];
  bit     trig_ready = 1'b0;

  function automatic longint round_real(real value);
    return longint'($rtoi($floor(value + 0.5)));
  endfunction

  function automatic void build_trig();
    real angle;
    if (trig_ready) return;
    for (int k = 0; k < TRIG_ENTRIES; k++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(k) / real'(TRIG_ENTRIES);
      cos_table[k] = round_real(511.0 * $cos(angle));
      sin_table[k] = round_real(511.0 * $sin(angle));
    end
    trig_ready = 1'b1;
  endfunction

  // Returns an empty string when the table holds the values known by hand.
  function automatic string trig_self_check();
    build_trig();
    if (cos_table[0] != 511 || sin_table[0] != 0) return "k=0";
    if (cos_table[128] != 361 || sin_table[128] != 361) return "k=128";
    if (cos_table[256] != 0 || sin_table[256] != 511) return "k=256";
    if (cos_table[512] != -511 || sin_table[512] != 0) return "k=512";
    if (cos_table[768] != 0 || sin_table[768] != -511) return "k=768";
    if (cos_table[640] != -361 || sin_table[640] != -361) return "k=640";
    return "";
  endfunction

  // CONFIGURATION RULES
  function automatic longint signed16(int value);
    logic signed [15:0] field;
    field = value[15:0];
    return longint'(field);
  endfunction

  function automatic bit config_valid(rdi_config_t cfg, int lanes);
    int     active;
    longint magnitude;
    if (cfg.hyp_count < 1 || cfg.hyp_count > MAX_HYPOTHESES) return 1'b0;
    active = (cfg.hyp_count < lanes) ? cfg.hyp_count : lanes;
    magnitude = signed16(cfg.shift_step);
    if (magnitude < 0) magnitude = -magnitude;
    return 31 * longint'(active - 1) * magnitude <= longint'(WINDOW_LIMIT);
  endfunction

  // Largest step magnitude that the window rule accepts for a hypothesis count.
  function automatic int largest_step(int hyp_count, int lanes);
    int active;
    active = (hyp_count < lanes) ? hyp_count : lanes;
    if (active <= 1) return 32767;
    return WINDOW_LIMIT / (31 * (active - 1));
  endfunction

  function automatic logic [63:0] detection_beat(longint magnitude, int hypothesis, int bin, bit error_flag);
    logic [63:0] beat;
    beat = '0;
    beat[31:0] = magnitude[31:0];
    beat[39:32] = hypothesis[7:0];
    beat[47:40] = bin[7:0];
    beat[48] = error_flag;
    return beat;
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // FRAME MODEL
  class rdi_frame_model;
    logic [31:0] store [CHIRPS][BINS];
    bit          error_flag;
    int          chirp;
    int          beat;
    bit          discarding;
    logic [63:0] expected [BINS];

    function new();
      clear();
    endfunction

    // A frame that completes its capture writes every bin, so the store starts from zero.
    function void clear();
      for (int c = 0; c < CHIRPS; c++)
        for (int n = 0; n < BINS; n++)
          store[c][n] = '0;
      error_flag = 1'b0;
      chirp = 0;
      beat = 0;
      discarding = 1'b0;
    endfunction

    function bit capture_done();
      return chirp >= CHIRPS;
    endfunction

    // One beat taken by the block while the frame is in capture.
    function void take_beat(logic [31:0] data, bit last);
      if (capture_done()) return;

      if (discarding) begin
        if (last) discarding = 1'b0;
        return;
      end

      store[chirp][beat] = data;
      if (beat == BINS - 1) begin
        if (!last) begin
          error_flag = 1'b1;
          discarding = 1'b1;
        end
        end_chirp();
      end else if (last) begin
        error_flag = 1'b1;
        end_chirp();
      end else begin
        beat++;
      end
    endfunction

    function void end_chirp();
      chirp++;
      beat = 0;
      if (capture_done()) discarding = 1'b0;
    endfunction

    // An abort taken in capture leaves zero in every bin not yet received.
    function void abort();
      if (capture_done()) return;
      error_flag = 1'b1;
      chirp = CHIRPS;
      beat = 0;
      discarding = 1'b0;
    endfunction

    function longint sample(int c, longint n, bit quadrature);
      logic signed [15:0] part;
      if (n < 0 || n >= longint'(BINS)) return 0;
      part = quadrature ? store[c][int'(n)][31:16] : store[c][int'(n)][15:0];
      return longint'(part);
    endfunction

    function longint interpolate(int c, longint n, longint weight, bit quadrature);
      longint sum;
      sum = sample(c, n, quadrature) * (16 - weight) + sample(c, n + 1, quadrature) * weight + 8;
      return saturate16(sum >>> 4);
    endfunction

    // Detections of the stored frame for one configuration.
    function void predict(rdi_config_t cfg);
      longint best_magnitude [BINS];
      int     best_hypothesis [BINS];
      longint rate;
      longint phase_rate;
      longint position;
      longint n;
      longint weight;
      longint x_i;
      longint x_q;
      int     k;
      longint acc_i;
      longint acc_q;
      longint abs_i;
      longint abs_q;
      longint magnitude;

      build_trig();
      for (int h = 0; h < cfg.hyp_count; h++) begin
        rate = signed16(cfg.shift_base) + longint'(h) * signed16(cfg.shift_step);
        phase_rate = (longint'(cfg.phase_base) + longint'(h) * longint'(cfg.phase_step)) % 65536;
        for (int b = 0; b < BINS; b++) begin
          acc_i = 0;
          acc_q = 0;
          for (int c = 0; c < CHIRPS; c++) begin
            position = 256 * longint'(b) + longint'(c) * rate;
            n = position >>> 8;
            weight = (position >>> 4) & 15;
            x_i = interpolate(c, n, weight, 1'b0);
            x_q = interpolate(c, n, weight, 1'b1);
            k = int'(((longint'(c) * phase_rate) % 65536) / 64);
            acc_i += x_i * cos_table[k] + x_q * sin_table[k];
            acc_q += x_q * cos_table[k] - x_i * sin_table[k];
          end
          abs_i = (acc_i < 0) ? -acc_i : acc_i;
          abs_q = (acc_q < 0) ? -acc_q : acc_q;
          magnitude = (abs_i > abs_q) ? abs_i + (abs_q >> 1) : abs_q + (abs_i >> 1);
          if (h == 0 || magnitude > best_magnitude[b]) begin
            best_magnitude[b] = magnitude;
            best_hypothesis[b] = h;
          end
        end
      end

      for (int b = 0; b < BINS; b++)
        expected[b] = detection_beat(best_magnitude[b], best_hypothesis[b], b, error_flag);
    endfunction
  endclass

endpackage
