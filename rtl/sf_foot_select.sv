// One-hot select over the table entries
module sf_foot_select import sf_pkg::*; #(
  parameter int WIDTH = 1
) (
  input  logic [ENTRIES-1:0]            select,
  input  logic [ENTRIES-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]              result
);

  for (genvar b = 0; b < WIDTH; b++) begin : gen_bit
    logic [ENTRIES-1:0] column;
    for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
      assign column[i] = data[i][b];
    end
    assign result[b] = |(column & select);
  end

endmodule
