// First candidate in a priority order given by a matrix
module sf_foot_pick import sf_pkg::*; (
  input  logic [ENTRIES-1:0]              candidates,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] ahead,
  output logic [ENTRIES-1:0]              pick
);

  // ahead[i][j] is set when entry j goes before entry i
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    assign pick[i] = candidates[i] & ~|(candidates & ahead[i]);
  end

endmodule
