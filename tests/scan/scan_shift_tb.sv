// Scan shift through every chain of the routed netlist, checked against the traced chain table.
`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real HALF_PERIOD_NS = 5.0;  // 100 MHz shift clock on both domains
  localparam int  WALK_BITS = 64;
  localparam int  RANDOM_BITS = 512;
  localparam int  ERRORS_SHOWN = 20;

  // DUT
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [31:0]  spec_tdata;
  logic         spec_tvalid;
  logic         spec_tlast;
  logic         det_tready;
  logic         ctrl_req;
  logic         ctrl_we;
  logic [7:0]   ctrl_addr;
  logic [31:0]  ctrl_wdata;
  logic [127:0] pcw_in_data;
  logic [15:0]  pcw_in_side;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  wire          spec_tready;
  wire  [63:0]  det_tdata;
  wire          det_tvalid;
  wire          det_tlast;
  wire          ctrl_ack;
  wire  [31:0]  ctrl_rdata;
  wire          ctrl_irq;
  wire  [127:0] pcw_out_data;
  wire  [15:0]  pcw_out_side;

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
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // Both domains shift in phase, as on the tester.
  always #(HALF_PERIOD_NS) begin
    core_clk = ~core_clk;
    fabric_clk = ~fabric_clk;
  end

  // FUNCTIONAL INPUTS
  // Random values on every functional input show that shift mode ignores them.
  task automatic randomize_functional_inputs();
    core_rst_n = 1'($urandom);
    fabric_rst_n = 1'($urandom);
    spec_tdata = $urandom;
    spec_tvalid = 1'($urandom);
    spec_tlast = 1'($urandom);
    det_tready = 1'($urandom);
    ctrl_req = 1'($urandom);
    ctrl_we = 1'($urandom);
    ctrl_addr = 8'($urandom);
    ctrl_wdata = $urandom;
    pcw_in_data = {$urandom, $urandom, $urandom, $urandom};
    pcw_in_side = 16'($urandom);
  endtask

  // SHIFT AND COMPARE
  // A single one, then random bits. The bit driven before edge n leaves the chain after edge
  // n + LENGTH - 1 and is compared at the next falling edge. Every flop inverts through QN, so the
  // chain's polarity comes from the table.
  int max_length;
  int cycles;
  int errors = 0;
  int compared [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > max_length) begin
        max_length = LENGTH[chain];
      end
      compared[chain] = 0;
    end
    cycles = WALK_BITS + RANDOM_BITS + max_length;
    $display("Shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, max_length);

    scan_in = '0;
    randomize_functional_inputs();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - LENGTH[chain];
        if (position >= 0 && position < sent[chain].size()) begin
          logic expected;
          expected = sent[chain][position] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= ERRORS_SHOWN) begin
              $error("chain %0d: cycle %0d, bit %0d shifted out as %b, expected %b", chain, cycle,
                     position, scan_out[chain], expected);
            end
          end
        end
      end

      randomize_functional_inputs();
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = cycle < WALK_BITS ? cycle == 0 : 1'($urandom);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", compared[chain]);
      if (compared[chain] < WALK_BITS + RANDOM_BITS) begin
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
