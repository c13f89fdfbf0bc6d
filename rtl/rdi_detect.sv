// Detection unit: lane magnitudes, best hypothesis per bin, detection buffer and drain.
module rdi_detect #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   port_rst,
  input  logic                   rst,
  input  logic                   scan_en,

  // LANE RESULTS
  input  logic                   res_valid,
  input  logic [6:0]             res_bin,
  input  logic                   res_first_pass,
  input  logic                   res_last_pass,
  input  logic [5:0]             res_hyp_base,
  input  logic [LANES-1:0]       res_lane_valid,
  input  logic [LANES*32-1:0]    res_acc_i,
  input  logic [LANES*32-1:0]    res_acc_q,

  // FRAME CONTROL
  input  logic                   frame_error,
  output logic                   detections_written,
  input  logic                   drain_start,
  output logic                   drain_done,

  // DETECTION OUTPUT
  output logic [63:0]            det_tdata,
  output logic                   det_tvalid,
  output logic                   det_tlast,
  input  logic                   det_tready
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int LANE_SLOTS = 2 ** LANE_BITS;

  // LANE WALK
  // The walk starts in the cycle after the result pulse and reads one lane a cycle while the engine
  // holds its results.
  logic                 walking;
  logic [LANE_BITS-1:0] walk_lane;
  logic                 walk_first;
  logic                 walk_last;
  logic [6:0]           job_bin;
  logic                 job_first_pass;
  logic                 job_last_pass;
  logic [5:0]           job_hyp_base;

  // Results padded to a power of two, so that the walk never reads past them.
  logic [LANE_SLOTS-1:0]        slot_valid;
  logic [LANE_SLOTS-1:0][31:0]  slot_i;
  logic [LANE_SLOTS-1:0][31:0]  slot_q;

  assign slot_valid = LANE_SLOTS'(res_lane_valid);
  assign slot_i     = (LANE_SLOTS * 32)'(res_acc_i);
  assign slot_q     = (LANE_SLOTS * 32)'(res_acc_q);

  assign walk_first = walking & (walk_lane == '0);
  assign walk_last  = walking & (walk_lane == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      walking   <= 1'b0;
      walk_lane <= '0;
    end else if (res_valid) begin
      walking   <= 1'b1;
      walk_lane <= '0;
    end else if (walking) begin
      walking   <= ~walk_last;
      walk_lane <= walk_lane + LANE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_bin        <= '0;
      job_first_pass <= 1'b0;
      job_last_pass  <= 1'b0;
      job_hyp_base   <= '0;
    end else if (walk_first) begin
      job_bin        <= res_bin;
      job_first_pass <= res_first_pass;
      job_last_pass  <= res_last_pass;
      job_hyp_base   <= res_hyp_base;
    end
  end

  // PIPELINE TAGS
  // Stage 1 selects the lane, 2 takes absolute values, 3 compares them and sums both orders, 4
  // selects the magnitude, and the running best is updated at the end of stage 4.
  logic [4:1]           stage_valid;
  logic [4:1]           stage_lane_valid;
  logic [4:1]           stage_first;
  logic [4:1]           stage_last;
  logic [LANE_BITS-1:0] stage_lane [4:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], walking};
    end
  end

  always_ff @(posedge clk) begin
    stage_lane_valid <= {stage_lane_valid[3:1], slot_valid[walk_lane]};
    stage_first      <= {stage_first[3:1], walk_first};
    stage_last       <= {stage_last[3:1], walk_last};
    stage_lane[1]    <= walk_lane;
    stage_lane[2]    <= stage_lane[1];
    stage_lane[3]    <= stage_lane[2];
    stage_lane[4]    <= stage_lane[3];
  end

  // DATA PATH CLOCK
  logic draining;
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = rst | walking | (|stage_valid) | draining;

  rdi_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // MAGNITUDE
  logic signed [31:0] lane_i;
  logic signed [31:0] lane_q;
  logic [31:0]        abs_i;
  logic [31:0]        abs_q;
  logic               i_major;                // |I| >= |Q|
  logic [31:0]        magnitude_i_major;
  logic [31:0]        magnitude_q_major;
  logic [31:0]        magnitude;

  always_ff @(posedge datapath_clk) begin
    lane_i <= slot_i[walk_lane];
    lane_q <= slot_q[walk_lane];
  end

  always_ff @(posedge datapath_clk) begin
    abs_i <= lane_i[31] ? 32'(-lane_i) : lane_i;
    abs_q <= lane_q[31] ? 32'(-lane_q) : lane_q;
  end

  always_ff @(posedge datapath_clk) begin
    i_major           <= (abs_i >= abs_q);
    magnitude_i_major <= abs_i + (abs_q >> 1);
    magnitude_q_major <= abs_q + (abs_i >> 1);
  end

  always_ff @(posedge datapath_clk) begin
    magnitude <= i_major ? magnitude_i_major : magnitude_q_major;
  end

  // BEST HYPOTHESIS
  // Lanes arrive in order of hypothesis, so a strict greater-than gives ties to the lower index.
  logic [31:0] best;
  logic [5:0]  best_hyp;
  logic        best_found;
  logic        best_update;
  logic        best_ready;

  assign best_update = stage_valid[4] & stage_lane_valid[4]
                     & (stage_first[4] | ~best_found | (magnitude > best));

  always_ff @(posedge datapath_clk) begin
    if (best_update) begin
      best     <= magnitude;
      best_hyp <= job_hyp_base + 6'(stage_lane[4]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_found <= 1'b0;
      best_ready <= 1'b0;
    end else begin
      if (best_update) begin
        best_found <= 1'b1;
      end else if (stage_valid[4] && stage_first[4]) begin
        best_found <= 1'b0;
      end
      best_ready <= stage_valid[4] & stage_last[4];
    end
  end

  // DETECTION BUFFER UPDATE
  // Pass 0 writes the entry without reading it. Later passes read the entry, register it, compare
  // and write only a strictly greater magnitude. The buffer pins come from registers.
  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_ACCESS,
    UPDATE_READ,
    UPDATE_COMPARE,
    UPDATE_WRITE
  } update_t;

  update_t     update_step;
  logic        update_ce;
  logic        update_we;
  logic [6:0]  update_address;
  logic [63:0] update_data;
  logic        update_final;
  logic [63:0] buffer_read_data;
  logic [31:0] stored_magnitude;
  logic        update_greater;

  assign update_greater = update_data[31:0] > stored_magnitude;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_step        <= UPDATE_IDLE;
      update_ce          <= 1'b0;
      update_we          <= 1'b0;
      update_final       <= 1'b0;
      detections_written <= 1'b0;
    end else begin
      update_ce          <= 1'b0;
      update_we          <= 1'b0;
      detections_written <= 1'b0;
      case (update_step)
        UPDATE_IDLE: begin
          if (best_ready) begin
            update_step  <= UPDATE_ACCESS;
            update_ce    <= 1'b1;
            update_we    <= job_first_pass;
            update_final <= job_last_pass & (job_bin == 7'd127);
          end
        end
        UPDATE_ACCESS: begin
          if (update_we) begin
            update_step        <= UPDATE_IDLE;
            detections_written <= update_final;
          end else begin
            update_step <= UPDATE_READ;
          end
        end
        UPDATE_READ: begin
          update_step <= UPDATE_COMPARE;
        end
        UPDATE_COMPARE: begin
          if (update_greater) begin
            update_step <= UPDATE_WRITE;
            update_ce   <= 1'b1;
            update_we   <= 1'b1;
          end else begin
            update_step        <= UPDATE_IDLE;
            detections_written <= update_final;
          end
        end
        UPDATE_WRITE: begin
          update_step        <= UPDATE_IDLE;
          detections_written <= update_final;
        end
        default: update_step <= UPDATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (best_ready) begin
      update_address <= job_bin;
      update_data    <= {24'd0, 2'd0, best_hyp, best};
    end
  end

  always_ff @(posedge clk) begin
    if (update_step == UPDATE_READ) begin
      stored_magnitude <= buffer_read_data[31:0];
    end
  end

  // DRAIN READ
  // Reads are issued while the output register, the two-entry queue and the read in flight hold
  // fewer than three beats, so the queue can't overflow and det_tready gates only enables.
  logic [7:0] drain_address;
  logic       drain_read;
  logic       read_in_flight;
  logic [6:0] read_bin;
  logic [1:0] queue_count;
  logic [2:0] occupancy;

  assign occupancy  = {2'd0, det_tvalid} + {1'b0, queue_count} + {2'd0, read_in_flight};
  assign drain_read = draining & ~drain_address[7] & (occupancy < 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      draining       <= 1'b0;
      drain_address  <= '0;
      read_in_flight <= 1'b0;
    end else begin
      if (drain_start) begin
        draining      <= 1'b1;
        drain_address <= '0;
      end else if (drain_done) begin
        draining      <= 1'b0;
      end else if (drain_read) begin
        drain_address <= drain_address + 8'd1;
      end
      read_in_flight <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    read_bin <= drain_address[6:0];
  end

  // BUFFER
  logic       buffer_ce;
  logic       buffer_we;
  logic [6:0] buffer_address;

  assign buffer_ce      = update_ce | drain_read;
  assign buffer_we      = update_we;
  assign buffer_address = draining ? drain_address[6:0] : update_address;

  rdi_sram_128x64 u_buffer (
    .clk          (clk),
    .chip_enable  (buffer_ce),
    .write_enable (buffer_we),
    .address      (buffer_address),
    .write_data   (update_data),
    .read_data    (buffer_read_data)
  );

  // OUTPUT QUEUE
  // Read data is valid only in the cycle after its read, so every read is written into the queue
  // slot under the write index. The index moves on only if the output register doesn't take the
  // beat directly, which keeps det_tready off the queue's data enables.
  logic [46:0] incoming;
  logic [46:0] queue_entry [2];
  logic [46:0] queue_head;
  logic        queue_read_index;
  logic        queue_write_index;
  logic        queue_read;
  logic        queue_write;
  logic        queue_filled;
  logic [1:0]  count_on_load;
  logic [1:0]  count_on_hold;
  logic        take;
  logic        output_load;

  assign incoming    = {read_bin, buffer_read_data[39:0]};
  assign take        = det_tvalid & det_tready;
  assign output_load = ~det_tvalid | take;
  assign queue_read  = output_load & queue_filled;
  assign queue_write = read_in_flight & ~(output_load & ~queue_filled);
  assign queue_head  = queue_entry[queue_read_index];

  // Both outcomes of the count are formed from registers, and det_tready only picks one.
  assign queue_filled  = (queue_count != 2'd0);
  assign count_on_load = queue_filled ? queue_count - 2'd1 + {1'b0, read_in_flight} : 2'd0;
  assign count_on_hold = queue_count + {1'b0, read_in_flight};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count       <= '0;
      queue_read_index  <= 1'b0;
      queue_write_index <= 1'b0;
    end else begin
      queue_count <= output_load ? count_on_load : count_on_hold;
      if (queue_read) begin
        queue_read_index <= ~queue_read_index;
      end
      if (queue_write) begin
        queue_write_index <= ~queue_write_index;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_in_flight) begin
      queue_entry[queue_write_index] <= incoming;
    end
  end

  // OUTPUT REGISTER
  logic [46:0] output_next;
  logic        output_next_valid;
  logic [48:0] output_beat;

  assign output_next       = queue_filled ? queue_head : incoming;
  assign output_next_valid = queue_filled | read_in_flight;

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      det_tvalid <= 1'b0;
      det_tlast  <= 1'b0;
    end else if (output_load) begin
      det_tvalid <= output_next_valid;
      det_tlast  <= output_next_valid & (output_next[46:40] == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_beat <= {frame_error, 1'b0, output_next};
    end
  end

  assign det_tdata = {15'd0, output_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= take & det_tlast;
    end
  end

endmodule
