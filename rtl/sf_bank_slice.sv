// One macro of the bank with its B2 checks of two ways
module sf_bank_slice
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       read,
  input  logic [SET_BITS-1:0]        read_set,
  input  logic                       write,
  input  logic [SET_BITS-1:0]        write_set,
  input  logic [2*ENTRY_WIDTH-1:0]   write_row,
  input  logic                       capture,
  input  logic [TAG_BITS-1:0]        lookup_tag,
  output logic [2*ENTRY_WIDTH-1:0]   row,
  output logic [1:0]                 tag_error,
  output logic [1:0]                 row_error,
  output logic [1:0]                 valid,
  output logic [1:0]                 hit,
  output logic [1:0][5:0]            key
);

  logic [SET_BITS-1:0] address;
  logic [2*ENTRY_WIDTH-1:0] read_data;
  logic capture_clk;
  logic [1:0][ENTRY_WIDTH-1:0] entry;
  logic [1:0] entry_tag_error;
  logic [1:0] entry_row_error;
  logic [1:0] entry_valid;
  logic [1:0] entry_hit;
  logic [1:0][5:0] entry_key;

  // Macro
  assign address = write ? write_set : read_set;

  sf_sram_256x128 u_sram (
    .clk        (clk),
    .read       (read),
    .write      (write),
    .address    (address),
    .write_data (write_row),
    .read_data  (read_data)
  );

  // Parity, tag compare and sharer count per way
  assign entry = read_data;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      entry_tag_error[h] = ^{entry[h][PARITY_LSB], entry[h][TAG_LSB +: TAG_BITS]};
      entry_row_error[h] = ^{entry[h][PARITY_LSB+1], entry[h][STATE_LSB +: 2]}
                         | ^{entry[h][PARITY_LSB+2], entry[h][SHARERS_LSB +: 16]}
                         | ^{entry[h][PARITY_LSB+3], entry[h][SHARERS_LSB+16 +: 16]};
      entry_valid[h] = entry[h][STATE_LSB +: 2] != STATE_INVALID;
      entry_hit[h] = entry_valid[h] && entry[h][TAG_LSB +: TAG_BITS] == lookup_tag;
      // Invalid ways get key 0 and valid ones the count plus one, so an invalid way always
      // wins the fewest-sharers pick, even over a corrupted valid way with no sharers.
      entry_key[h] = entry_valid[h] ? 6'($countones(entry[h][SHARERS_LSB +: CORES])) + 6'd1 : 6'd0;
    end
  end

  // B2 registers, loaded only in the cycle after a read
  sf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    row <= read_data;
    tag_error <= entry_tag_error;
    row_error <= entry_row_error;
    valid <= entry_valid;
    hit <= entry_hit;
    key <= entry_key;
  end

endmodule
