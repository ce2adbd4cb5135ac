// B3 reduction of the bank, in two levels in the same cycle. We pick the way that a lookup acts on,
// in the order tag parity error, state or sharer parity error, hit and fill, and build its new entry
// and the return. A fill takes the lowest invalid way, or, in a full set, the way with the fewest
// sharers, the lowest way on a tie. Each channel (the four ways of the two macros that face each
// other across it) first picks its own candidate in sf_bank_reduce_channel, and only the channels'
// flags, indices, fewest-sharer keys, candidate fields and hit fields meet here. Only the chosen way and the new
// entry leave here for the write, and the slices merge them into the row in B4.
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

  localparam int CHANNELS = (MACROS + 1) / 2;

  if (WAYS < 8 || WAYS > 16 || WAYS % 2 != 0) begin : g_ways_check
    $error("WAYS must be even and from 8 to 16");
  end

  // Lowest set bit of the channels
  function automatic logic [CHANNELS-1:0] lowest(input logic [CHANNELS-1:0] request);
    logic [CHANNELS-1:0] below;
    below = request << 1;
    for (int d = 1; d < CHANNELS; d = 2 * d) begin
      below = below | (below << d);
    end
    return request & ~below;
  endfunction

  // Smallest of the channels' keys, the lowest channel on a tie
  function automatic logic [CHANNELS-1:0] smallest(input logic [CHANNELS-1:0][5:0] candidate);
    logic [CHANNELS-1:0][CHANNELS-1:0] later_smaller;
    logic [CHANNELS-1:0] win;
    later_smaller = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      for (int j = i + 1; j < CHANNELS; j++) begin
        later_smaller[i][j] = candidate[j] < candidate[i];
      end
    end
    for (int i = 0; i < CHANNELS; i++) begin
      win[i] = 1'b1;
      for (int j = 0; j < CHANNELS; j++) begin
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

  // First level: the channels. A last channel with one macro is padded with two ways that are
  // valid, hold no error or hit and carry the largest key, so that they are never picked.
  logic [4*CHANNELS-1:0][ENTRY_WIDTH-1:0] pad_entry;
  logic [4*CHANNELS-1:0] pad_tag_error;
  logic [4*CHANNELS-1:0] pad_row_error;
  logic [4*CHANNELS-1:0] pad_valid;
  logic [4*CHANNELS-1:0] pad_hit;
  logic [4*CHANNELS-1:0][5:0] pad_key;

  always_comb begin
    pad_entry = '0;
    pad_tag_error = '0;
    pad_row_error = '0;
    pad_valid = '1;
    pad_hit = '0;
    pad_key = '1;
    pad_entry[WAYS-1:0] = rows;
    pad_tag_error[WAYS-1:0] = tag_error;
    pad_row_error[WAYS-1:0] = row_error;
    pad_valid[WAYS-1:0] = way_valid;
    pad_hit[WAYS-1:0] = hit;
    pad_key[WAYS-1:0] = key;
  end

  // The channels' outputs are kept as nets, so that synthesis keeps the first level apart and only
  // these wires cross between the channels.
  (* keep *) logic [CHANNELS-1:0] ch_tag_error;
  (* keep *) logic [CHANNELS-1:0] ch_row_error;
  (* keep *) logic [CHANNELS-1:0] ch_hit;
  (* keep *) logic [CHANNELS-1:0] ch_invalid;
  (* keep *) logic [CHANNELS-1:0][1:0] ch_index;
  (* keep *) logic [CHANNELS-1:0][5:0] ch_key;
  (* keep *) logic [CHANNELS-1:0][TAG_BITS-1:0] ch_tag;
  (* keep *) logic [CHANNELS-1:0] ch_unique;
  (* keep *) logic [CHANNELS-1:0][CORES-1:0] ch_sharers;
  (* keep *) logic [CHANNELS-1:0][1:0] ch_hit_state;
  (* keep *) logic [CHANNELS-1:0][CORES-1:0] ch_hit_sharers;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    sf_bank_reduce_channel u_channel (
      .entry         (pad_entry[4*c +: 4]),
      .tag_error     (pad_tag_error[4*c +: 4]),
      .row_error     (pad_row_error[4*c +: 4]),
      .way_valid     (pad_valid[4*c +: 4]),
      .hit           (pad_hit[4*c +: 4]),
      .key           (pad_key[4*c +: 4]),
      .any_tag_error (ch_tag_error[c]),
      .any_row_error (ch_row_error[c]),
      .any_hit       (ch_hit[c]),
      .any_invalid   (ch_invalid[c]),
      .index         (ch_index[c]),
      .fewest_key    (ch_key[c]),
      .cand_tag      (ch_tag[c]),
      .cand_unique   (ch_unique[c]),
      .cand_sharers  (ch_sharers[c]),
      .hit_state     (ch_hit_state[c]),
      .hit_sharers   (ch_hit_sharers[c])
    );
  end

  // Second level: the kind of pick from the channels' flags, then the channel
  logic any_tag_error;
  logic any_row_error;
  logic any_hit;
  logic any_invalid;
  logic allocating;
  logic pick_tag;
  logic pick_row;
  logic pick_hit;
  logic pick_alloc;
  logic picked;
  logic early_writes;
  logic recall;
  logic [CHANNELS-1:0] fill_channel;
  logic [CHANNELS-1:0] channel;

  assign any_tag_error = |ch_tag_error;
  assign any_row_error = |ch_row_error;
  assign any_hit = |ch_hit;
  assign any_invalid = |ch_invalid;
  assign allocating = op == LOOKUP_READ_SHARED || op == LOOKUP_READ_UNIQUE;
  assign pick_tag = valid && any_tag_error;
  assign pick_row = valid && !any_tag_error && any_row_error;
  assign pick_hit = valid && !any_tag_error && !any_row_error && any_hit;
  assign pick_alloc = valid && !any_tag_error && !any_row_error && !any_hit && allocating;
  assign picked = pick_tag || pick_row || pick_hit || pick_alloc;
  assign early_writes = pick_tag || pick_row || (pick_hit && op != LOOKUP_QUERY);
  assign recall = pick_row || (pick_alloc && !any_invalid);
  assign fill_channel = any_invalid ? lowest(ch_invalid) : smallest(ch_key);
  assign channel = ({CHANNELS{pick_tag}} & lowest(ch_tag_error))
                 | ({CHANNELS{pick_row}} & lowest(ch_row_error))
                 | ({CHANNELS{pick_hit}} & lowest(ch_hit))
                 | ({CHANNELS{pick_alloc}} & fill_channel);

  // The chosen way, its number and the candidate's fields
  logic [4*CHANNELS-1:0] chosen_way;
  logic [3:0] chosen_index;
  logic [TAG_BITS-1:0] chosen_tag;
  logic chosen_unique;
  logic [CORES-1:0] chosen_sharers;

  always_comb begin
    chosen_index = '0;
    chosen_tag = '0;
    chosen_unique = 1'b0;
    chosen_sharers = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 4; i++) begin
        chosen_way[4*c+i] = channel[c] && ch_index[c] == 2'(i);
      end
      chosen_index = chosen_index | ({4{channel[c]}} & {2'(c), ch_index[c]});
      chosen_tag = chosen_tag | ({TAG_BITS{channel[c]}} & ch_tag[c]);
      chosen_unique = chosen_unique | (channel[c] && ch_unique[c]);
      chosen_sharers = chosen_sharers | ({CORES{channel[c]}} & ch_sharers[c]);
    end
  end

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

  // Entry written on a hit. A way with bad parity is written invalid.
  logic [CORES-1:0] old_sharers;
  logic [1:0] old_state;
  logic [CORES-1:0] new_sharers;
  logic [1:0] new_state;
  logic [ENTRY_WIDTH-1:0] early_entry;

  logic [CHANNELS-1:0] hit_channel;

  assign hit_channel = lowest(ch_hit);

  always_comb begin
    old_sharers = '0;
    old_state = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      old_sharers = old_sharers | ({CORES{hit_channel[c]}} & ch_hit_sharers[c]);
      old_state = old_state | ({2{hit_channel[c]}} & ch_hit_state[c]);
    end
  end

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

  // Write
  logic writes;

  assign writes = pick_alloc || early_writes;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      write_way[w] = writes && chosen_way[w];
    end
    for (int m = 0; m < MACROS; m++) begin
      write_macro[m] = writes && (chosen_way[2*m] || chosen_way[2*m+1]);
    end
  end

  assign write_entry = ({ENTRY_WIDTH{pick_alloc}} & fill_entry) | early_entry;

  // Return. A tag parity error sends the bad way's tag, as read, for the error capture, and a victim
  // in state 3, which is never written, is recalled as possibly dirty.
  assign ret_hit = pick_hit;
  assign ret_alloc = pick_alloc;
  assign ret_sharers = {CORES{pick_hit}} & old_sharers;
  assign ret_err_tag = pick_tag;
  assign ret_err_row = pick_row;
  assign ret_way = {4{picked}} & chosen_index;
  assign ret_vic_valid = recall;
  assign ret_vic_tag = {TAG_BITS{recall || pick_tag}} & chosen_tag;
  assign ret_vic_sharers = {CORES{pick_row}} | ({CORES{recall}} & chosen_sharers);

  always_comb begin
    ret_vic_opcode = 2'd0;
    if (pick_row) begin
      ret_vic_opcode = SNOOP_INVALIDATE_ERROR;
    end
    else if (recall) begin
      ret_vic_opcode = chosen_unique ? SNOOP_INVALIDATE_DIRTY : SNOOP_INVALIDATE;
    end
  end

endmodule
