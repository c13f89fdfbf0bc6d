// Register port with the register map, command checks and events.
module rdi_regs #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        rst,

  // REGISTER PORT
  input  logic        ctrl_req,
  input  logic        ctrl_we,
  input  logic [7:0]  ctrl_addr,
  input  logic [31:0] ctrl_wdata,
  output logic        ctrl_ack,
  output logic [31:0] ctrl_rdata,
  output logic        ctrl_irq,

  // CONFIGURATION
  output logic [5:0]  hyp_count,
  output logic [15:0] shift_base,
  output logic [15:0] shift_step,
  output logic [15:0] phase_base,
  output logic [15:0] phase_step,

  // COMMAND HANDSHAKE
  output logic        send,
  output logic        send_abort,
  input  logic        handshake,

  // CORE STATUS AND EVENTS
  input  logic        core_busy,
  input  logic        core_capture,
  input  logic        core_reset,
  input  logic        core_flush,
  input  logic [4:0]  core_events       // aborted, format error, dropped, started, frame done
);

  localparam logic [5:0] ADDR_ID         = 6'h00;
  localparam logic [5:0] ADDR_COMMAND    = 6'h01;
  localparam logic [5:0] ADDR_STATUS     = 6'h02;
  localparam logic [5:0] ADDR_EVENTS     = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] ADDR_HYP_COUNT  = 6'h05;
  localparam logic [5:0] ADDR_SHIFT_BASE = 6'h06;
  localparam logic [5:0] ADDR_SHIFT_STEP = 6'h07;
  localparam logic [5:0] ADDR_PHASE_BASE = 6'h08;
  localparam logic [5:0] ADDR_PHASE_STEP = 6'h09;

  localparam logic [31:0] ID_VALUE = {16'h5244, 8'(LANES), 8'h01};

  // ACCESS
  logic [5:0] word_address;
  logic       access;
  logic       write;
  logic       read;

  assign word_address = ctrl_addr[7:2];

  // A request is taken only while both the port and the logic behind it are out of reset.
  assign access = ctrl_req & ~ctrl_ack & ~port_rst & ~rst;
  assign write  = access & ctrl_we;
  assign read   = access & ~ctrl_we;

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      ctrl_ack <= 1'b0;
    end else begin
      ctrl_ack <= access;
    end
  end

  // CONFIGURATION REGISTERS
  logic [5:0] irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
      hyp_count  <= '0;
      shift_base <= '0;
      shift_step <= '0;
      phase_base <= '0;
      phase_step <= '0;
    end else if (write) begin
      case (word_address)
        ADDR_IRQ_ENABLE: irq_enable <= ctrl_wdata[5:0];
        ADDR_HYP_COUNT:  hyp_count <= ctrl_wdata[5:0];
        ADDR_SHIFT_BASE: shift_base <= ctrl_wdata[15:0];
        ADDR_SHIFT_STEP: shift_step <= ctrl_wdata[15:0];
        ADDR_PHASE_BASE: phase_base <= ctrl_wdata[15:0];
        ADDR_PHASE_STEP: phase_step <= ctrl_wdata[15:0];
        default: ;
      endcase
    end
  end

  // CONFIGURATION CHECK
  // Lanes of a pass spread by 31 * spread * |step|, which must stay within 3328. We compare the step
  // against floor(3328 / (31 * spread)) for each spread, which is exact for integers and needs no
  // multiplier. The check is registered, which is exact because a start write is taken at least two
  // edges after the last configuration write.
  logic signed [15:0] step;
  logic [2:0]         spread;
  logic [7:0]         step_fits;
  logic               count_fits;
  logic               config_valid;

  assign step = shift_step;

  always_comb begin
    if (hyp_count >= 6'(LANES)) begin
      spread = 3'(LANES - 1);
    end else if (hyp_count == 6'd0) begin
      spread = 3'd0;
    end else begin
      spread = hyp_count[2:0] - 3'd1;
    end
  end

  assign step_fits[0] = 1'b1;

  for (genvar k = 1; k < 8; k++) begin : g_step_limit
    localparam logic signed [15:0] LIMIT = 16'(3328 / (31 * k));

    if (k < LANES) begin : g_lane
      assign step_fits[k] = (step <= LIMIT) && (step >= -LIMIT);
    end else begin : g_none
      assign step_fits[k] = 1'b0;
    end
  end

  assign count_fits = (hyp_count != 6'd0) && (hyp_count <= 6'd32);

  always_ff @(posedge clk) begin
    if (rst) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= count_fits & step_fits[spread];
    end
  end

  // COMMANDS
  logic command_write;
  logic command_blocked;
  logic dropped;
  logic refused;

  assign command_write   = write & (word_address == ADDR_COMMAND) & (ctrl_wdata[1] | ctrl_wdata[0]);
  assign command_blocked = handshake | core_reset;
  assign send_abort      = ctrl_wdata[1];
  assign send            = command_write & ~command_blocked & (send_abort | config_valid);
  assign dropped         = command_write & command_blocked;
  assign refused         = command_write & ~command_blocked & ~send_abort & ~config_valid;

  // EVENTS
  logic [5:0] events;
  logic [5:0] event_set;
  logic [5:0] event_clear;

  assign event_set[0] = core_events[0];
  assign event_set[1] = core_events[1];
  assign event_set[2] = core_events[2] | dropped;
  assign event_set[3] = refused;
  assign event_set[4] = core_events[3];
  assign event_set[5] = core_events[4];

  assign event_clear = (write && word_address == ADDR_EVENTS) ? ctrl_wdata[5:0] : 6'd0;

  // An event in the cycle of a clearing write wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_irq <= 1'b0;
    end else begin
      ctrl_irq <= |(events & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_STATUS:     read_value[4:0] = {core_flush, handshake, core_reset, core_capture, core_busy};
      ADDR_EVENTS:     read_value[5:0] = events;
      ADDR_IRQ_ENABLE: read_value[5:0] = irq_enable;
      ADDR_HYP_COUNT:  read_value[5:0] = hyp_count;
      ADDR_SHIFT_BASE: read_value[15:0] = shift_base;
      ADDR_SHIFT_STEP: read_value[15:0] = shift_step;
      ADDR_PHASE_BASE: read_value[15:0] = phase_base;
      ADDR_PHASE_STEP: read_value[15:0] = phase_step;
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      ctrl_rdata <= '0;
    end else if (read) begin
      ctrl_rdata <= read_value;
    end else begin
      ctrl_rdata <= '0;
    end
  end

endmodule
