// Frame capture from the spectrum stream into the chirp store.
module rdi_capture (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        rst,
  input  logic        scan_en,

  // SPECTRUM INPUT
  input  logic [31:0] spec_tdata,
  input  logic        spec_tvalid,
  input  logic        spec_tlast,
  output logic        spec_tready,

  // FRAME CONTROL
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic        flush,
  output logic        done,
  output logic        format_error,

  // CHIRP STORE WRITE
  output logic        wr_en,
  output logic [4:0]  wr_chirp,
  output logic [5:0]  wr_word,
  output logic [63:0] wr_data
);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    DISCARD,
    FILL
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic [4:0]  chirp;
  logic [4:0]  chirp_next;
  logic [6:0]  beat;                 // next bin of the chirp
  logic [6:0]  beat_next;
  logic [5:0]  fill_word;
  logic [5:0]  fill_word_next;
  logic        fill_to_end;          // zero fill runs to the end of the frame
  logic        fill_to_end_next;
  logic        fill_keep_even;       // first fill word carries the held even bin
  logic        fill_keep_even_next;
  logic        abort_pending;
  logic        ready_next;
  logic [31:0] even_data;

  // BEAT DECODE
  logic accept;
  logic take;
  logic at_last_bin;
  logic at_last_pair;
  logic last_chirp;
  logic early_last;
  logic missing_last;
  logic chirp_complete;
  logic fill_complete;
  logic fill_through;
  logic chirp_end;
  logic frame_end;
  logic flush_soon;

  assign accept         = spec_tvalid & spec_tready;
  assign take           = accept & (mode == RECEIVE);
  assign at_last_bin    = (beat == 7'd127);
  assign at_last_pair   = (beat == 7'd126);
  assign last_chirp     = (chirp == 5'd31);
  assign early_last     = take & spec_tlast & ~at_last_bin;
  assign missing_last   = take & ~spec_tlast & at_last_bin;
  assign fill_through   = fill_to_end | abort_pending;

  // A chirp is complete once word 63 has been written, by its last beat or by an early TLAST on
  // bin 126 whose zero partner fills the word.
  assign chirp_complete = take & (at_last_bin | (spec_tlast & at_last_pair));
  assign fill_complete  = (mode == FILL) & (fill_word == 6'd63);
  assign chirp_end      = chirp_complete | fill_complete;
  assign frame_end      = chirp_end & last_chirp;

  // Flush is about to be set by a format error on its way to frame control.
  assign flush_soon = flush | format_error | early_last | missing_last;

  // MODE
  always_comb begin
    mode_next           = mode;
    chirp_next          = chirp;
    fill_word_next      = fill_word;
    fill_to_end_next    = fill_to_end;
    fill_keep_even_next = 1'b0;

    case (mode)
      IDLE: begin
        if (frame_start) begin
          mode_next        = RECEIVE;
          chirp_next       = 5'd0;
          fill_to_end_next = 1'b0;
        end
      end

      RECEIVE: begin
        if (abort_pending) begin
          mode_next           = FILL;
          fill_word_next      = beat[6:1];
          fill_keep_even_next = beat[0];
          fill_to_end_next    = 1'b1;
        end else if (chirp_complete) begin
          chirp_next = chirp + 5'd1;
          if (last_chirp) begin
            mode_next = IDLE;
          end else if (missing_last) begin
            mode_next = DISCARD;
          end
        end else if (early_last) begin
          mode_next      = FILL;
          fill_word_next = beat[6:1] + 6'd1;
        end
      end

      DISCARD: begin
        if (abort_pending) begin
          mode_next        = FILL;
          fill_word_next   = 6'd0;
          fill_to_end_next = 1'b1;
        end else if (accept && spec_tlast) begin
          mode_next = RECEIVE;
        end
      end

      FILL: begin
        fill_to_end_next = fill_through;
        fill_word_next   = fill_word + 6'd1;
        if (fill_complete) begin
          chirp_next = chirp + 5'd1;
          if (last_chirp) begin
            mode_next = IDLE;
          end else if (!fill_through) begin
            mode_next = RECEIVE;
          end
        end
      end

      default: mode_next = IDLE;
    endcase
  end

  // BEAT COUNTER
  // Every TLAST restarts the count, and a missing TLAST wraps it from 127 to 0.
  always_comb begin
    if (frame_start || fill_complete) begin
      beat_next = 7'd0;
    end else if (take) begin
      beat_next = spec_tlast ? 7'd0 : beat + 7'd1;
    end else begin
      beat_next = beat;
    end
  end

  // The ready of the next cycle depends on the beat taken in this one, so an early TLAST stops the
  // stream at once. An abort closes the port for the cycle in which its fill is set up.
  always_comb begin
    if (frame_abort) begin
      ready_next = 1'b0;
    end else begin
      case (mode_next)
        RECEIVE: ready_next = 1'b1;
        DISCARD: ready_next = 1'b1;
        FILL:    ready_next = 1'b0;
        default: ready_next = flush_soon;
      endcase
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      spec_tready <= 1'b0;
    end else begin
      spec_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode           <= IDLE;
      chirp          <= '0;
      beat           <= '0;
      fill_word      <= '0;
      fill_to_end    <= 1'b0;
      fill_keep_even <= 1'b0;
      abort_pending  <= 1'b0;
      done           <= 1'b0;
      format_error   <= 1'b0;
      wr_en          <= 1'b0;
    end else begin
      mode           <= mode_next;
      chirp          <= chirp_next;
      beat           <= beat_next;
      fill_word      <= fill_word_next;
      fill_to_end    <= fill_to_end_next;
      fill_keep_even <= fill_keep_even_next;
      abort_pending  <= frame_abort;
      done           <= frame_end;
      format_error   <= early_last | missing_last;
      wr_en          <= (take & (beat[0] | spec_tlast)) | (mode == FILL);
    end
  end

  // DATA PATH CLOCK
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = rst | (mode != IDLE);

  rdi_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // BIN PAIRING
  // An even bin waits for its odd partner. A TLAST on an even bin, or an abort with an even bin held,
  // writes the bin with a zero partner because the banks have no write mask.
  always_ff @(posedge datapath_clk) begin
    if (take && !beat[0]) begin
      even_data <= spec_tdata;
    end
  end

  always_ff @(posedge datapath_clk) begin
    wr_chirp <= chirp;
    if (mode == FILL) begin
      wr_word <= fill_word;
      wr_data <= {32'd0, fill_keep_even ? even_data : 32'd0};
    end else if (beat[0]) begin
      wr_word <= beat[6:1];
      wr_data <= {spec_tdata, even_data};
    end else begin
      wr_word <= beat[6:1];
      wr_data <= {32'd0, spec_tdata};
    end
  end

endmodule
