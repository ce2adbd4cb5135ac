// One macro of the bank with its B2 checks of two ways and the merge of its B4 write
module sf_bank_slice
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       read,
  input  logic [SET_BITS-1:0]        read_set,
  input  logic                       write,
  input  logic [SET_BITS-1:0]        write_set,
  input  logic [1:0][3:0]            write_way,
  input  logic [ENTRY_WIDTH-1:0]     write_entry,
  input  logic [TAG_BITS-1:0]        lookup_tag,
  output logic [2*ENTRY_WIDTH-1:0]   row,
  output logic [1:0]                 tag_error,
  output logic [1:0]                 row_error,
  output logic [1:0]                 valid,
  output logic [1:0]                 hit,
  output logic [1:0][5:0]            key
);

  logic [SET_BITS-1:0] address;
  logic [2*ENTRY_WIDTH-1:0] write_row;
  logic [2*ENTRY_WIDTH-1:0] read_data;
  logic lookup_clk;
  logic capture_clk;
  logic b1_valid;
  logic [TAG_BITS-1:0] b1_tag;
  logic [1:0][ENTRY_WIDTH-1:0] entry;
  logic [1:0] entry_tag_error;
  logic [1:0] entry_row_error;
  logic [1:0] entry_valid;
  logic [1:0] entry_hit;
  logic [1:0][5:0] entry_key;

  // B4 row, merged from the row that the B2 registers still hold. The next lookup reloads them
  // at the write's own edge at the earliest.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int q = 0; q < 4; q++) begin
        write_row[ENTRY_WIDTH*h + 16*q +: 16] = write_way[h][q] ? write_entry[16*q +: 16]
                                                               : row[ENTRY_WIDTH*h + 16*q +: 16];
      end
    end
  end

  // Macro
  assign address = write ? write_set : read_set;

  sf_sram_256x128 u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .read       (read),
    .write      (write),
    .address    (address),
    .write_data (write_row),
    .read_data  (read_data)
  );

  // B1 copies of the lookup, so the compares start from flip-flops inside the slice
  sf_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    b1_tag <= lookup_tag;
  end

  always_ff @(posedge clk) begin
    b1_valid <= read;
  end

  // Parity, tag compare and sharer count per way
  assign entry = read_data;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      entry_tag_error[h] = ^{entry[h][PARITY_LSB], entry[h][TAG_LSB +: TAG_BITS]};
      entry_row_error[h] = ^{entry[h][PARITY_LSB+1], entry[h][STATE_LSB +: 2]}
                         | ^{entry[h][PARITY_LSB+2], entry[h][SHARERS_LSB +: 16]}
                         | ^{entry[h][PARITY_LSB+3], entry[h][SHARERS_LSB+16 +: 16]};
      entry_valid[h] = entry[h][STATE_LSB +: 2] != STATE_INVALID;
      entry_hit[h] = entry_valid[h] && entry[h][TAG_LSB +: TAG_BITS] == b1_tag;
      // The key is the bare count. The reduction takes an invalid way ahead of it, so the
      // key needs no valid gate, which is the last step of this cycle's longest path.
      entry_key[h] = 6'($countones(entry[h][SHARERS_LSB +: CORES]));
    end
  end

  // B2 registers, loaded only in the cycle after a read
  sf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (b1_valid),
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
