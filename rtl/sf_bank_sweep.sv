// Writes every row of the bank to zero after reset, one row a cycle
module sf_bank_sweep
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                active,
  output logic [SET_BITS-1:0] row,
  output logic                done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      row <= '0;
      done <= 1'b0;
    end
    else begin
      if (active) begin
        row <= row + 1'b1;
      end
      if (active && row == SET_BITS'(SETS - 1)) begin
        active <= 1'b0;
      end
      // Raised one cycle after the last row was loaded, as the macros take that write.
      done <= !active;
    end
  end

endmodule
