// Age matrix of the table entries
//
// We keep one bit per pair of entries, set when the higher-numbered entry of the pair is the
// older one. An allocation marks the new entry younger than every other, busy or not. Bits
// towards free entries are stale, so every user masks the matrix with busy entries.
module sf_foot_age import sf_pkg::*; (
  input  logic                            clk,
  input  logic [ENTRIES-1:0]              allocate,
  output logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0][ENTRIES-1:0] younger
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair(int low, int high);
    return low * ENTRIES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  logic [PAIRS-1:0] high_older;

  always_ff @(posedge clk) begin
    for (int low = 0; low < ENTRIES; low++) begin
      for (int high = low + 1; high < ENTRIES; high++) begin
        if (allocate[low]) begin
          high_older[pair(low, high)] <= 1'b1;
        end else if (allocate[high]) begin
          high_older[pair(low, high)] <= 1'b0;
        end
      end
    end
  end

  // older[i][j]: entry j is older than entry i
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = high_older[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = ~high_older[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_row
    for (genvar j = 0; j < ENTRIES; j++) begin : gen_column
      assign younger[i][j] = older[j][i];
    end
  end

endmodule
