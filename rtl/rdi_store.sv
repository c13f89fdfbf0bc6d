// Chirp store: eight banks of 256 words of two bins, written by capture and read by the window.
module rdi_store (
  input  logic             clk,
  input  logic             rst,

  // CAPTURE WRITE
  input  logic             wr_en,
  input  logic [4:0]       wr_chirp,
  input  logic [5:0]       wr_word,
  input  logic [63:0]      wr_data,

  // S2 READ
  input  logic [7:0]       bank_read,
  input  logic [7:0][7:0]  bank_address,

  // S4 READ DATA
  output logic [7:0]       bank_data_valid,
  output logic [7:0][63:0] bank_data
);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        write_here;
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic        read_issued;
    logic        data_valid;
    logic [63:0] data;

    assign write_here = wr_en & (wr_word[2:0] == 3'(bank));

    // S3 MACRO PINS
    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable  <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable  <= write_here | bank_read[bank];
        write_enable <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      address <= write_here ? {wr_chirp, wr_word[5:3]} : bank_address[bank];
      if (write_here) begin
        write_data <= wr_data;
      end
    end

    rdi_sram_256x64 u_bank (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data)
    );

    // S4 READ DATA
    // The macro output is only defined in the cycle after a read, so a valid bit follows each read.
    always_ff @(posedge clk) begin
      if (rst) begin
        read_issued <= 1'b0;
        data_valid  <= 1'b0;
      end else begin
        read_issued <= chip_enable & ~write_enable;
        data_valid  <= read_issued;
      end
    end

    always_ff @(posedge clk) begin
      data <= read_data;
    end

    assign bank_data_valid[bank] = data_valid;
    assign bank_data[bank]       = data;
  end

endmodule
