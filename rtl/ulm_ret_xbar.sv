// Return crossbar: bank read data to the collector rows and the LSU lanes
module ulm_ret_xbar (
  input  logic [15:0][63:0] bank_read_data,
  input  logic              rd0_half,
  input  logic              rd0_err,
  input  logic              rd1_half,
  input  logic              rd1_err,
  input  logic [15:0][31:0] lsu_select,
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

  // LSU lanes: word w is bank w[3:0], half w[4]. Each lane's select is one-hot, or zero
  // for a lane that takes no data, which then returns zero.
  //
  // The select is built in the order of the bank row, so that few wires cross it.
  // Each group of two neighbouring pairs ORs its eight words next to the banks, and
  // the four group results are ORed in a tree whose halves meet once at the middle
  // of the row. The group and tree nets are kept, so that synthesis cannot regroup
  // the 32 words across the row.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [31:0] select;

    assign select = lsu_select[lane];

    (* keep *) logic [3:0][31:0] group_word;
    (* keep *) logic [1:0][31:0] half_word;

    for (genvar group = 0; group < 4; group++) begin : g_group
      always_comb begin
        group_word[group] = 32'd0;
        for (int side = 0; side < 2; side++) begin
          for (int pair = 2 * group; pair < 2 * group + 2; pair++) begin
            for (int high = 0; high < 2; high++) begin
              group_word[group] = group_word[group]
                                | ({32{select[16 * high + 8 * side + pair]}}
                                   & bank_read_data[8 * side + pair][32 * high +: 32]);
            end
          end
        end
      end
    end

    assign half_word[0] = group_word[0] | group_word[1];
    assign half_word[1] = group_word[2] | group_word[3];
    assign lsu_data[32 * lane +: 32] = half_word[0] | half_word[1];
  end

endmodule
