// B3 reduction of the bank. We pick the way that a lookup acts on, in the order tag parity error,
// state or sharer parity error, hit and fill, and build its new entry and the return. A fill takes
// the lowest invalid way, or, in a full set, the way with the fewest sharers from a balanced tree
// of four-way picks, whose groups carry their winner's entry along for the victim. Only the chosen
// way and the new entry leave here for the write, and the slices merge them into the row in B4.
module sf_bank_reduce
  import sf_pkg::*;
(
  input  logic                                valid,
  input  logic [1:0]                          op,
  input  logic [CORE_BITS-1:0]                core,
  input  logic [1:0]                          inject,
  input  logic [TAG_BITS-1:0]                 tag,
  input  logic [MACROS-1:0][2*ENTRY_WIDTH-1:0] rows,
  input  logic [WAYS-1:0]                     tag_error,
  input  logic [WAYS-1:0]                     row_error,
  input  logic [WAYS-1:0]                     way_valid,
  input  logic [WAYS-1:0]                     hit,
  input  logic [WAYS-1:0][5:0]                key,
  output logic [MACROS-1:0]                   write_macro,
  output logic [WAYS-1:0]                     write_way,
  output logic [ENTRY_WIDTH-1:0]              write_entry,
  output logic                                ret_hit,
  output logic                                ret_alloc,
  output logic [CORES-1:0]                    ret_sharers,
  output logic                                ret_err_tag,
  output logic                                ret_err_row,
  output logic [3:0]                          ret_way,
  output logic                                ret_vic_valid,
  output logic [TAG_BITS-1:0]                 ret_vic_tag,
  output logic [CORES-1:0]                    ret_vic_sharers,
  output logic [1:0]                          ret_vic_opcode
);

  localparam int GROUPS = (WAYS + 3) / 4;

  if (WAYS < 8 || WAYS > 16 || WAYS % 2 != 0) begin : g_ways_check
    $error("WAYS must be even and from 8 to 16");
  end

  // Lowest set bit, with the prefix OR built by doubling
  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] request);
    logic [WAYS-1:0] below;
    below = request << 1;
    for (int d = 1; d < WAYS; d = 2 * d) begin
      below = below | (below << d);
    end
    return request & ~below;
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

  logic [WAYS-1:0][ENTRY_WIDTH-1:0] entry;
  logic any_tag_error;
  logic any_row_error;
  logic any_hit;
  logic allocating;
  logic pick_tag;
  logic pick_row;
  logic pick_hit;
  logic pick_alloc;
  logic early_writes;
  logic recall;
  logic [WAYS-1:0] tag_way;
  logic [WAYS-1:0] row_way;
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] early_way;

  assign entry = rows;

  // Priority picks
  assign tag_way = lowest(tag_error);
  assign row_way = lowest(row_error);
  assign hit_way = lowest(hit);
  assign any_tag_error = |tag_error;
  assign any_row_error = |row_error;
  assign any_hit = |hit;
  assign allocating = op == LOOKUP_READ_SHARED || op == LOOKUP_READ_UNIQUE;
  assign pick_tag = valid && any_tag_error;
  assign pick_row = valid && !any_tag_error && any_row_error;
  assign pick_hit = valid && !any_tag_error && !any_row_error && any_hit;
  assign pick_alloc = valid && !any_tag_error && !any_row_error && !any_hit && allocating;
  assign early_writes = pick_tag || pick_row || (pick_hit && op != LOOKUP_QUERY);
  assign recall = pick_row || (pick_alloc && &way_valid);
  assign early_way = ({WAYS{pick_tag}} & tag_way)
                   | ({WAYS{pick_row}} & row_way)
                   | ({WAYS{pick_hit}} & hit_way);

  // Entry written on a fill
  logic [CORES-1:0] requester;
  logic [ENTRY_WIDTH-1:0] fill_entry;

  assign requester = CORES'(1) << core;

  always_comb begin
    fill_entry[TAG_LSB +: TAG_BITS] = tag;
    fill_entry[STATE_LSB +: 2] = STATE_UNIQUE;
    fill_entry[SHARERS_LSB +: CORES] = requester;
    fill_entry[PARITY_LSB] = ^tag ^ (inject == INJECT_TAG);
    fill_entry[PARITY_LSB+1] = ^STATE_UNIQUE;
    fill_entry[PARITY_LSB+2] = ^requester[15:0] ^ (inject == INJECT_SHARERS);
    fill_entry[PARITY_LSB+3] = ^requester[31:16];
  end

  // Entry written on a hit or a parity error
  logic [ENTRY_WIDTH-1:0] hit_entry;
  logic [ENTRY_WIDTH-1:0] row_entry;
  logic [ENTRY_WIDTH-1:0] tag_entry;
  logic [CORES-1:0] old_sharers;
  logic [1:0] old_state;
  logic [CORES-1:0] new_sharers;
  logic [1:0] new_state;
  logic [ENTRY_WIDTH-1:0] early_entry;

  always_comb begin
    hit_entry = '0;
    row_entry = '0;
    tag_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_entry = hit_entry | ({ENTRY_WIDTH{hit_way[w]}} & entry[w]);
      row_entry = row_entry | ({ENTRY_WIDTH{row_way[w]}} & entry[w]);
      tag_entry = tag_entry | ({ENTRY_WIDTH{tag_way[w]}} & entry[w]);
    end
  end

  assign old_sharers = hit_entry[SHARERS_LSB +: CORES];
  assign old_state = hit_entry[STATE_LSB +: 2];

  always_comb begin
    new_sharers = requester;
    new_state = STATE_UNIQUE;
    case (op)
      LOOKUP_READ_SHARED: begin
        new_sharers = old_sharers | requester;
        new_state = old_sharers == requester ? old_state : STATE_SHARED;
      end
      LOOKUP_EVICT: begin
        new_sharers = old_sharers & ~requester;
        new_state = old_state;
      end
      default: begin
      end
    endcase
    early_entry[TAG_LSB +: TAG_BITS] = tag;
    early_entry[STATE_LSB +: 2] = new_state;
    early_entry[SHARERS_LSB +: CORES] = new_sharers;
    early_entry[PARITY_LSB] = ^tag;
    early_entry[PARITY_LSB+1] = ^new_state;
    early_entry[PARITY_LSB+2] = ^new_sharers[15:0];
    early_entry[PARITY_LSB+3] = ^new_sharers[31:16];
    // An EVICT that removes the last sharer writes the way invalid.
    if (new_sharers == '0) begin
      early_entry = '0;
    end
    early_entry[PARITY_LSB] = early_entry[PARITY_LSB] ^ (inject == INJECT_TAG);
    early_entry[PARITY_LSB+2] = early_entry[PARITY_LSB+2] ^ (inject == INJECT_SHARERS);
    // A way with bad parity is written invalid and takes no injection.
    if (!pick_hit) begin
      early_entry = '0;
    end
  end

  // Macro and way index for a hit or a parity error
  logic [MACROS-1:0] early_macro;
  logic [3:0] early_index;

  always_comb begin
    early_index = '0;
    for (int m = 0; m < MACROS; m++) begin
      early_macro[m] = early_way[2*m] || early_way[2*m+1];
    end
    for (int w = 0; w < WAYS; w++) begin
      early_index = early_index | ({4{early_way[w]}} & 4'(w));
    end
  end

  // Lowest invalid way
  logic any_invalid;
  logic [WAYS-1:0] invalid_way;
  logic [MACROS-1:0] invalid_macro;
  logic [3:0] invalid_index;

  assign any_invalid = !(&way_valid);
  assign invalid_way = lowest(~way_valid);

  always_comb begin
    invalid_index = '0;
    for (int m = 0; m < MACROS; m++) begin
      invalid_macro[m] = invalid_way[2*m] || invalid_way[2*m+1];
    end
    for (int w = 0; w < WAYS; w++) begin
      invalid_index = invalid_index | ({4{invalid_way[w]}} & 4'(w));
    end
  end

  // Fewest-sharers tree, whose winner counts only in a full set
  logic [4*GROUPS-1:0][5:0] leaf_key;
  logic [4*GROUPS-1:0][ENTRY_WIDTH-1:0] leaf_entry;
  logic [GROUPS-1:0][3:0] leaf_win;
  logic [3:0][5:0] group_key;
  logic [GROUPS-1:0][ENTRY_WIDTH-1:0] group_victim;
  logic [GROUPS-1:0][1:0] group_index;
  logic [3:0] group_win;

  always_comb begin
    leaf_key = '1;
    leaf_key[WAYS-1:0] = key;
    leaf_entry = '0;
    leaf_entry[WAYS-1:0] = entry;
    group_key = '1;
    for (int g = 0; g < GROUPS; g++) begin
      leaf_win[g] = smallest(leaf_key[4*g +: 4]);
      group_key[g] = '0;
      group_victim[g] = '0;
      group_index[g] = '0;
      for (int i = 0; i < 4; i++) begin
        group_key[g] = group_key[g] | ({6{leaf_win[g][i]}} & leaf_key[4*g+i]);
        group_victim[g] = group_victim[g] | ({ENTRY_WIDTH{leaf_win[g][i]}} & leaf_entry[4*g+i]);
        group_index[g] = group_index[g] | ({2{leaf_win[g][i]}} & 2'(i));
      end
    end
    group_win = smallest(group_key);
  end

  logic [WAYS-1:0] fewest_way;
  logic [MACROS-1:0] fewest_macro;
  logic [3:0] fewest_index;
  logic [ENTRY_WIDTH-1:0] fill_victim;

  always_comb begin
    fill_victim = '0;
    fewest_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      fewest_way[w] = group_win[w/4] && leaf_win[w/4][w%4];
    end
    for (int g = 0; g < GROUPS; g++) begin
      fill_victim = fill_victim | ({ENTRY_WIDTH{group_win[g]}} & group_victim[g]);
      fewest_index = fewest_index | ({4{group_win[g]}} & {2'(g), group_index[g]});
    end
    for (int m = 0; m < MACROS; m++) begin
      fewest_macro[m] = group_win[m/2] && (leaf_win[m/2][2*(m%2)] || leaf_win[m/2][2*(m%2)+1]);
    end
  end

  // Way, macro and index for a fill
  logic [WAYS-1:0] fill_way;
  logic [MACROS-1:0] fill_macro;
  logic [3:0] fill_index;

  assign fill_way = any_invalid ? invalid_way : fewest_way;
  assign fill_macro = any_invalid ? invalid_macro : fewest_macro;
  assign fill_index = any_invalid ? invalid_index : fewest_index;

  // Write
  assign write_way = ({WAYS{pick_alloc}} & fill_way) | ({WAYS{early_writes}} & early_way);
  assign write_macro = ({MACROS{pick_alloc}} & fill_macro) | ({MACROS{early_writes}} & early_macro);
  assign write_entry = ({ENTRY_WIDTH{pick_alloc}} & fill_entry) | early_entry;

  // Return
  logic [ENTRY_WIDTH-1:0] victim_entry;

  assign victim_entry = ({ENTRY_WIDTH{pick_row}} & row_entry)
                      | ({ENTRY_WIDTH{pick_alloc && &way_valid}} & fill_victim);
  assign ret_hit = pick_hit;
  assign ret_alloc = pick_alloc;
  assign ret_sharers = {CORES{pick_hit}} & old_sharers;
  assign ret_err_tag = pick_tag;
  assign ret_err_row = pick_row;
  assign ret_way = ({4{pick_alloc}} & fill_index) | early_index;
  assign ret_vic_valid = recall;
  // A tag parity error sends the bad way's tag, as read, for the error capture
  assign ret_vic_tag = victim_entry[TAG_LSB +: TAG_BITS]
                     | ({TAG_BITS{pick_tag}} & tag_entry[TAG_LSB +: TAG_BITS]);
  assign ret_vic_sharers = {CORES{pick_row}} | victim_entry[SHARERS_LSB +: CORES];

  // A victim in state 3, which is never written, is recalled as possibly dirty.
  always_comb begin
    ret_vic_opcode = 2'd0;
    if (pick_row) begin
      ret_vic_opcode = SNOOP_INVALIDATE_ERROR;
    end
    else if (recall) begin
      ret_vic_opcode = victim_entry[STATE_LSB+1] ? SNOOP_INVALIDATE_DIRTY : SNOOP_INVALIDATE;
    end
  end

endmodule
