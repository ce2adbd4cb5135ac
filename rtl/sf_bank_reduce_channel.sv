// First level of the bank's B3 reduce: the four ways of one channel (the two macros that face each
// other across it). The channel picks its own candidate in the order of the whole reduce (tag
// parity error, state or sharer parity error, hit, lowest invalid way, fewest sharers), so that
// only the candidate's fields and the channel's flags cross to the second level in the band. The
// lowest way of a kind in the whole set lies in the lowest channel that has one, and in a full set
// with no error and no hit every channel's candidate is its fewest-sharers way, so the second level
// finds the same way as a single reduce over all ways.
module sf_bank_reduce_channel
  import sf_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  // The parity bits are checked in the slices, and no pick reads them
  input  logic [3:0][ENTRY_WIDTH-1:0] entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                  tag_error,
  input  logic [3:0]                  row_error,
  input  logic [3:0]                  way_valid,
  input  logic [3:0]                  hit,
  input  logic [3:0][5:0]             key,
  output logic                        any_tag_error,
  output logic                        any_row_error,
  output logic                        any_hit,
  output logic                        any_invalid,
  output logic [1:0]                  index,
  output logic [5:0]                  fewest_key,
  output logic [TAG_BITS-1:0]         cand_tag,
  output logic                        cand_unique,
  output logic [CORES-1:0]            cand_sharers,
  output logic [1:0]                  hit_state,
  output logic [CORES-1:0]            hit_sharers
);

  // Lowest set bit of four
  function automatic logic [3:0] lowest(input logic [3:0] request);
    return request & ~{request[2:0] | {request[1:0], 1'b0} | {request[0], 2'b0}, 1'b0};
  endfunction

  // Smallest of four keys, the lowest index on a tie
  function automatic logic [3:0] smallest(input logic [3:0][5:0] candidate);
    logic [3:0][3:0] later_smaller;
    logic [3:0] win;
    later_smaller = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        later_smaller[i][j] = candidate[j] < candidate[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      win[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          win[i] = win[i] & later_smaller[j][i];
        end
        if (j > i) begin
          win[i] = win[i] & !later_smaller[i][j];
        end
      end
    end
    return win;
  endfunction

  logic [3:0] fewest_way;
  logic [3:0] pick;

  assign any_tag_error = |tag_error;
  assign any_row_error = |row_error;
  assign any_hit = |hit;
  assign any_invalid = !(&way_valid);
  assign fewest_way = smallest(key);

  always_comb begin
    if (any_tag_error) begin
      pick = lowest(tag_error);
    end
    else if (any_row_error) begin
      pick = lowest(row_error);
    end
    else if (any_hit) begin
      pick = lowest(hit);
    end
    else if (any_invalid) begin
      pick = lowest(~way_valid);
    end
    else begin
      pick = fewest_way;
    end
  end

  // The hitting way's state and sharers also go out on their own, picked by the hit flags alone,
  // because the new entry of a hit is the bank's longest path and must not wait for the key compare
  // that the candidate's pick includes.
  logic [3:0] hit_way;

  assign hit_way = lowest(hit);

  always_comb begin
    hit_state = '0;
    hit_sharers = '0;
    for (int i = 0; i < 4; i++) begin
      hit_state = hit_state | ({2{hit_way[i]}} & entry[i][STATE_LSB +: 2]);
      hit_sharers = hit_sharers | ({CORES{hit_way[i]}} & entry[i][SHARERS_LSB +: CORES]);
    end
  end

  // The key goes out as the fewest-sharers way's whatever the pick, since the second level reads it
  // only in a full set with no error and no hit, where the pick is that way.
  always_comb begin
    index = '0;
    fewest_key = '0;
    cand_tag = '0;
    cand_unique = 1'b0;
    cand_sharers = '0;
    for (int i = 0; i < 4; i++) begin
      index = index | ({2{pick[i]}} & 2'(i));
      fewest_key = fewest_key | ({6{fewest_way[i]}} & key[i]);
      cand_tag = cand_tag | ({TAG_BITS{pick[i]}} & entry[i][TAG_LSB +: TAG_BITS]);
      cand_unique = cand_unique | (pick[i] && entry[i][STATE_LSB+1]);
      cand_sharers = cand_sharers | ({CORES{pick[i]}} & entry[i][SHARERS_LSB +: CORES]);
    end
  end

endmodule
