// Return crossbar: bank read data to the collector rows and the LSU lanes
module ulm_ret_xbar (
  input  logic [15:0][63:0] bank_read_data,
  input  logic              rd0_half,
  input  logic              rd0_err,
  input  logic              rd1_half,
  input  logic              rd1_err,
  input  logic [15:0][4:0]  lsu_word,
  input  logic [15:0]       lsu_take,
  output logic [511:0]      rd0_data,
  output logic [511:0]      rd1_data,
  output logic [511:0]      lsu_data
);

  // Register rows: lane l sits in bank 8*half + l/2, word half l%2. A read out of range
  // selects neither half and returns zero.
  logic rd0_upper;
  logic rd0_lower;
  logic rd1_upper;
  logic rd1_lower;

  assign rd0_upper = rd0_half && !rd0_err;
  assign rd0_lower = !rd0_half && !rd0_err;
  assign rd1_upper = rd1_half && !rd1_err;
  assign rd1_lower = !rd1_half && !rd1_err;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    assign rd0_data[64 * pair +: 64] = ({64{rd0_upper}} & bank_read_data[8 + pair]) | ({64{rd0_lower}} & bank_read_data[pair]);
    assign rd1_data[64 * pair +: 64] = ({64{rd1_upper}} & bank_read_data[8 + pair]) | ({64{rd1_lower}} & bank_read_data[pair]);
  end

  // LSU lanes: word w is bank w[3:0], half w[4]
  logic [31:0][31:0] words;

  for (genvar bank = 0; bank < 16; bank++) begin : g_words
    assign words[bank] = bank_read_data[bank][31:0];
    assign words[16 + bank] = bank_read_data[bank][63:32];
  end

  // Decoded selects keep the 32-to-1 select an AND-OR tree. A lane that takes no data
  // selects nothing and returns zero.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [31:0] select;
    logic [31:0] word;

    always_comb begin
      word = 32'd0;
      for (int index = 0; index < 32; index++) begin
        select[index] = lsu_take[lane] && lsu_word[lane] == 5'(index);
        word = word | ({32{select[index]}} & words[index]);
      end
    end

    assign lsu_data[32 * lane +: 32] = word;
  end

endmodule
