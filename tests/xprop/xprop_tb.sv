// Four-state run from an unknown start, checking that resets leave no control output unknown.
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_HALF_NS = 0.444;
  localparam real FABRIC_HALF_NS = 0.833;
  localparam int  RESET_CYCLES = 16;       // minimum length in each domain
  localparam int  CORE_CYCLES = 1500;      // after release
  localparam int  CHECK_FROM_EDGE = 6;     // each domain is wholly in reset from its fifth edge
  localparam int  PASSTHRU_UNKNOWN = 8;    // fabric cycles with the bus input unknown
  localparam int  ACK_TIMEOUT = 16;
  localparam int  ERRORS_SHOWN = 20;

  // DUT
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [31:0]  spec_tdata = '0;
  logic         spec_tvalid = 1'b0;
  logic         spec_tlast = 1'b0;
  logic         det_tready = 1'b0;
  logic         ctrl_req = 1'b0;
  logic         ctrl_we = 1'b0;
  logic [7:0]   ctrl_addr = '0;
  logic [31:0]  ctrl_wdata = '0;
  logic [127:0] pcw_in_data;
  logic [15:0]  pcw_in_side;

  logic         spec_tready;
  logic [63:0]  det_tdata;
  logic         det_tvalid;
  logic         det_tlast;
  logic         ctrl_ack;
  logic [31:0]  ctrl_rdata;
  logic         ctrl_irq;
  logic [127:0] pcw_out_data;
  logic [15:0]  pcw_out_side;
  logic [7:0]   scan_out;

  rdi dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .spec_tdata   (spec_tdata),
    .spec_tvalid  (spec_tvalid),
    .spec_tlast   (spec_tlast),
    .spec_tready  (spec_tready),
    .det_tdata    (det_tdata),
    .det_tvalid   (det_tvalid),
    .det_tlast    (det_tlast),
    .det_tready   (det_tready),
    .ctrl_req     (ctrl_req),
    .ctrl_we      (ctrl_we),
    .ctrl_addr    (ctrl_addr),
    .ctrl_wdata   (ctrl_wdata),
    .ctrl_ack     (ctrl_ack),
    .ctrl_rdata   (ctrl_rdata),
    .ctrl_irq     (ctrl_irq),
    .pcw_in_data  (pcw_in_data),
    .pcw_in_side  (pcw_in_side),
    .pcw_out_data (pcw_out_data),
    .pcw_out_side (pcw_out_side),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;

  int core_edges = 0;
  int fabric_edges = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $error("%s", message);
    end
  endfunction

  always @(posedge core_clk) core_edges++;
  always @(posedge fabric_clk) fabric_edges++;

  // UNKNOWN CHECKS
  // Outputs are sampled mid-cycle, where they hold what the next rising edge will see.
  always @(negedge core_clk) begin
    if (core_edges >= CHECK_FROM_EDGE) begin
      if ($isunknown({spec_tready, det_tvalid, det_tlast})) begin
        fail($sformatf("core cycle %0d: spec_tready %b, det_tvalid %b, det_tlast %b", core_edges,
                       spec_tready, det_tvalid, det_tlast));
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_edges >= CHECK_FROM_EDGE) begin
      if ($isunknown({ctrl_ack, ctrl_irq})) begin
        fail($sformatf("fabric cycle %0d: ctrl_ack %b, ctrl_irq %b", fabric_edges, ctrl_ack, ctrl_irq));
      end else if (ctrl_ack && $isunknown(ctrl_rdata)) begin
        fail($sformatf("fabric cycle %0d: ctrl_rdata %h while ctrl_ack is high", fabric_edges,
                       ctrl_rdata));
      end
    end
  end

  // POINT-CLOUD BUS
  // The bus has no reset: its outputs must be known, and equal, two cycles after known inputs.
  logic [143:0] bus_driven [2];
  int           bus_checked = 0;

  initial begin
    bus_driven[0] = 'x;
    bus_driven[1] = 'x;
  end

  always @(negedge fabric_clk) begin
    if (!$isunknown(bus_driven[1])) begin
      bus_checked++;
      if ({pcw_out_side, pcw_out_data} !== bus_driven[1]) begin
        fail($sformatf("fabric cycle %0d: point-cloud bus out %h, in two cycles before %h",
                       fabric_edges, {pcw_out_side, pcw_out_data}, bus_driven[1]));
      end
    end
    if (fabric_edges >= PASSTHRU_UNKNOWN) begin
      {pcw_in_side, pcw_in_data} = {16'($urandom), $urandom, $urandom, $urandom, $urandom};
    end
    bus_driven[1] = bus_driven[0];
    bus_driven[0] = {pcw_in_side, pcw_in_data};
  end

  // SPECTRUM SOURCE AND DETECTION SINK
  // Beats carry random data, with spec_tlast on bin 127 of each chirp, and the sink stalls at random.
  // A beat that was not taken stays on the port.
  bit spectrum_on = 1'b0;
  bit beat_taken = 1'b0;
  int beat = 0;
  int beats_taken = 0;

  always @(negedge core_clk) begin
    bit holding;
    holding = spec_tvalid && !beat_taken;
    if (beat_taken) begin
      beat = (beat + 1) % 128;
      beats_taken++;
    end
    if (!holding) begin
      spec_tvalid = spectrum_on && $urandom % 4 != 0;
      spec_tdata = $urandom;
      spec_tlast = spec_tvalid && beat == 127;
    end
    beat_taken = spec_tvalid && spec_tready === 1'b1;
    det_tready = core_rst_n && $urandom % 3 != 0;
  end

  // REGISTER MASTER
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
    int waited;
    @(negedge fabric_clk);
    ctrl_req = 1'b1;
    ctrl_we = write;
    ctrl_addr = address;
    ctrl_wdata = data;
    waited = 0;
    do begin
      @(negedge fabric_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no ctrl_ack for the %s of 0x%02h", write ? "write" : "read", address));
        break;
      end
    end while (ctrl_ack !== 1'b1);
    $display("fabric cycle %0d: %s 0x%02h = %h", fabric_edges, write ? "write" : "read ", address,
             write ? data : ctrl_rdata);

    // The request is held through the edge that samples ctrl_ack.
    @(negedge fabric_clk);
    ctrl_req = 1'b0;
    ctrl_we = 1'($urandom);
    ctrl_addr = 8'($urandom);
    ctrl_wdata = $urandom;
  endtask

  task automatic idle_fabric(int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  // SEQUENCE
  initial begin
    // Both resets from time zero, released on their own clocks.
    repeat (RESET_CYCLES + 4) @(negedge fabric_clk);
    if (core_edges < RESET_CYCLES || fabric_edges < RESET_CYCLES) begin
      $fatal(1, "reset shorter than %0d cycles", RESET_CYCLES);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;

    register_access(1'b0, 8'h00, '0);                  // ID
    idle_fabric(8);
    register_access(1'b0, 8'h08, '0);                  // STATUS
    register_access(1'b0, 8'h0C, '0);                  // EVENTS
    register_access(1'b1, 8'h10, 32'h0000_003F);       // IRQ_ENABLE, all events
    register_access(1'b1, 8'h14, 32'd4);               // HYP_COUNT
    register_access(1'b1, 8'h18, 32'h0000_0180);       // SHIFT_BASE, 1.5 bins per chirp
    register_access(1'b1, 8'h1C, 32'h0000_0014);       // SHIFT_STEP, within the window rule
    register_access(1'b1, 8'h20, 32'($urandom) & 32'hFFFF);
    register_access(1'b1, 8'h24, 32'($urandom) & 32'hFFFF);
    register_access(1'b0, 8'h14, '0);
    register_access(1'b1, 8'h04, 32'h0000_0001);       // COMMAND, start
    idle_fabric(16);
    spectrum_on = 1'b1;
    register_access(1'b0, 8'h08, '0);
    register_access(1'b0, 8'h0C, '0);
    register_access(1'b1, 8'h0C, 32'h0000_0002);       // clear STARTED

    while (core_edges < CORE_CYCLES) begin
      case ($urandom % 4)
        0: register_access(1'b0, 8'($urandom % 11) << 2, '0);
        1: register_access(1'b0, 8'h08, '0);
        2: register_access(1'b0, 8'h0C, '0);
        default: idle_fabric(1 + $urandom % 8);
      endcase
    end

    $display("%0d core and %0d fabric cycles, %0d beats taken, %0d bus words compared", core_edges,
             fabric_edges, beats_taken, bus_checked);
    if (bus_checked < 100) begin
      fail($sformatf("only %0d point-cloud bus words compared", bus_checked));
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
