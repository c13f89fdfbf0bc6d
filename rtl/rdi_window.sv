// Window crossbar: bank addresses from the base lane and eight bank words into sixteen ordered bins.
module rdi_window #(
  parameter int LANES = 5
) (
  input  logic                   clk,               // gated lane clock
  input  logic                   rst,

  // S1 READ REQUEST
  input  logic                   read_valid,
  input  logic [4:0]             read_chirp,
  input  logic [2:0]             base_lane,
  input  logic [LANES-1:0][18:0] word_position,     // each lane's integer position / 2

  // S2 BANK READ
  output logic [7:0]             bank_read,
  output logic [7:0][7:0]        bank_address,
  output logic [2:0]             window_word,       // window start word modulo 8

  // S4 BANK DATA
  input  logic [7:0]             bank_data_valid,
  input  logic [7:0][63:0]       bank_data,
  output logic [15:0][31:0]      window
);

  // S2 WINDOW START AND BANK ADDRESSES
  // The window starts at word W, which holds the even bin at or below the base lane's integer
  // position. Bank k reads word W + ((k - W) mod 8), at row W / 8 when k >= W mod 8 and one row
  // later otherwise. Rows outside 0 to 7 are words outside the chirp and are not read.
  logic signed [18:0] start_word;
  logic signed [15:0] row;
  logic signed [15:0] row_next;
  logic               row_inside;
  logic               row_next_inside;

  always_comb begin
    start_word = word_position[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (base_lane == 3'(lane)) begin
        start_word = word_position[lane];
      end
    end
  end

  assign row             = start_word[18:3];
  assign row_next        = row + 16'sd1;
  assign row_inside      = (row[15:3] == '0);
  assign row_next_inside = (row_next[15:3] == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (3'(bank) < start_word[2:0]) begin
          bank_read[bank] <= read_valid & row_next_inside;
        end else begin
          bank_read[bank] <= read_valid & row_inside;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    window_word <= start_word[2:0];
    for (int bank = 0; bank < 8; bank++) begin
      if (3'(bank) < start_word[2:0]) begin
        bank_address[bank] <= {read_chirp, row_next[2:0]};
      end else begin
        bank_address[bank] <= {read_chirp, row[2:0]};
      end
    end
  end

  // ROTATION DELAY
  // Indices count cycles from S0, as in the lanes. The bank data of a token is registered in cycle 5.
  logic [5:3][2:0] rotation;

  always_ff @(posedge clk) begin
    rotation <= {rotation[4:3], window_word};
  end

  // S4 MASK, ROTATE AND REGISTER
  // Banks that were not read carry unknown data, so every word is masked with its own valid bit
  // before the rotation.
  logic [7:0][63:0] masked;
  logic [7:0][63:0] rotated_one;
  logic [7:0][63:0] rotated_two;
  logic [7:0][63:0] rotated_four;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      masked[bank] = bank_data_valid[bank] ? bank_data[bank] : 64'd0;
    end
  end

  assign rotated_one  = rotation[5][0] ? {masked[0], masked[7:1]} : masked;
  assign rotated_two  = rotation[5][1] ? {rotated_one[1:0], rotated_one[7:2]} : rotated_one;
  assign rotated_four = rotation[5][2] ? {rotated_two[3:0], rotated_two[7:4]} : rotated_two;

  always_ff @(posedge clk) begin
    window <= rotated_four;
  end

endmodule
