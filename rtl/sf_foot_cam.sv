// Victim CAM, one entry per recall index
//
// An entry holds the victim line in the same compact form as the port register (tag, set and
// bank), because the slice bits of every line that is compared equal SLICE_ID and the bank
// field follows from the bank and the tag.
module sf_foot_cam import sf_pkg::*; #(
  parameter int KEY_BITS = TAG_BITS + SET_BITS + BANK_BITS
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             write,
  input  logic [RECALLS-1:0]               write_index,
  input  logic [KEY_BITS-1:0]              write_key,
  input  logic                             cp_valid,
  input  logic [RECALLS-1:0]               cp_index,

  output logic [RECALLS-1:0]               valid,
  output logic [RECALLS-1:0][KEY_BITS-1:0] key
);

  logic [RECALLS-1:0] write_hot;
  logic [RECALLS-1:0] cp_hot;

  assign write_hot = write ? write_index : '0;
  assign cp_hot = cp_valid ? cp_index : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~cp_hot) | write_hot;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RECALLS; k++) begin
      if (write_hot[k]) begin
        key[k] <= write_key;
      end
    end
  end

endmodule
