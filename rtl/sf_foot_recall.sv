// Recall indexes: free set, count and the reserve
//
// A lookup takes the registered pick when it passes the check, and gives its index back with
// its result unless it made a recall, in which case the completion frees it. Every flag that the
// port and the check read about the count is registered, formed from the next count and the
// reserve as it is now, and a replay loads the port register when index_next says that an index
// is left for its check. The take and the next port register come late, so they only select
// among compares made ahead of them, and cfg_reserve meets nothing but those compares.
module sf_foot_recall import sf_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [5:0]             cfg_reserve,

  input  logic                   take,
  output logic [RECALL_BITS-1:0] take_index,
  input  logic                   release_valid,
  input  logic [RECALLS-1:0]     release_index,
  input  logic                   cp_valid,
  input  logic [RECALLS-1:0]     cp_index,
  input  logic                   port_valid_next,

  output logic                   index_any,
  output logic                   index_spare,
  output logic                   index_next,
  output logic                   room_next,
  output logic [RECALLS-1:0]     free,
  output logic [RECALL_BITS:0]   free_count
);

  localparam int COUNT_BITS = RECALL_BITS + 1;

  // Lowest set bit, by groups of eight so that the depth stays flat
  function automatic logic [RECALLS-1:0] lowest(input logic [RECALLS-1:0] vector);
    logic [7:0]         group_any;
    logic [7:0]         group_below;
    logic [RECALLS-1:0] below;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[g*8 +: 8];
    end
    for (int g = 0; g < 8; g++) begin
      group_below[g] = 1'b0;
      for (int h = 0; h < g; h++) begin
        group_below[g] = group_below[g] | group_any[h];
      end
    end
    for (int k = 0; k < RECALLS; k++) begin
      below[k] = group_below[k / 8];
      for (int j = (k / 8) * 8; j < k; j++) begin
        below[k] = below[k] | vector[j];
      end
    end
    return vector & ~below;
  endfunction

  function automatic logic [RECALL_BITS-1:0] number(input logic [RECALLS-1:0] hot);
    logic [RECALL_BITS-1:0] result;
    result = '0;
    for (int b = 0; b < RECALL_BITS; b++) begin
      for (int k = 0; k < RECALLS; k++) begin
        if (k[b]) begin
          result[b] = result[b] | hot[k];
        end
      end
    end
    return result;
  endfunction

  // Next pick. An index freed in this cycle is preferred to a search of the free set, so that
  // the search runs on registers alone. The freed index was not free, so it is never the one
  // taken now.
  logic [RECALLS-1:0]     pick;
  logic [RECALLS-1:0]     release_hot;
  logic [RECALLS-1:0]     cp_hot;
  logic [RECALLS-1:0]     second;
  logic [RECALLS-1:0]     freed_hot;
  logic                   freed_any;
  logic [RECALLS-1:0]     pick_taken;
  logic [RECALLS-1:0]     pick_kept;

  assign release_hot = release_valid ? release_index : '0;
  assign cp_hot = cp_valid ? cp_index : '0;
  assign second = lowest(free & ~pick);

  assign freed_any = release_valid | cp_valid;
  assign freed_hot = release_valid ? release_index : cp_hot;

  assign pick_taken = freed_any ? freed_hot : second;
  assign pick_kept = index_any ? pick : freed_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      pick <= RECALLS'(1);
    end else begin
      free <= (free | release_hot | cp_hot) & ~(take ? pick : '0);
      pick <= take ? pick_taken : pick_kept;
    end
  end

  assign take_index = number(pick);

  // Count without the take, and the compares with the reserve ahead of it. With m indexes freed
  // in this cycle, the next count less k is above the reserve when free_count + m - k - 1 is at
  // least cfg_reserve, which is above[m - k + 2]. The count is kept with the five offsets that
  // these compares need, so that cfg_reserve meets nothing but a magnitude compare.
  localparam int OFFSETS = 5;

  logic [1:0]                          freed;
  logic [COUNT_BITS-1:0]               count_kept;
  logic [COUNT_BITS-1:0]               count_taken;
  logic [OFFSETS-1:0][COUNT_BITS:0]    offset_count;
  logic [OFFSETS-1:0]                  above;
  logic [2:0]                          beyond;

  assign freed = 2'(release_valid) + 2'(cp_valid);
  assign count_kept = free_count + COUNT_BITS'(freed);
  assign count_taken = count_kept - COUNT_BITS'(1);

  // offset_count[q] is free_count + q - 3, with its sign bit on top
  always_ff @(posedge clk) begin
    for (int q = 0; q < OFFSETS; q++) begin
      if (!rst_n) begin
        offset_count[q] <= (COUNT_BITS+1)'(RECALLS + q - 3);
      end else begin
        offset_count[q] <= take ? (COUNT_BITS+1)'(count_taken) + (COUNT_BITS+1)'(q - 3)
                                : (COUNT_BITS+1)'(count_kept) + (COUNT_BITS+1)'(q - 3);
      end
    end
  end

  for (genvar q = 0; q < OFFSETS; q++) begin : gen_above
    assign above[q] = !offset_count[q][COUNT_BITS] && offset_count[q][COUNT_BITS-1:0] >= {1'b0, cfg_reserve};
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      beyond[k] = above[int'(freed) + 2 - k];
    end
  end

  // left[k]: the next count without the take is at least k
  logic [2:0] left;

  assign left = {count_kept >= COUNT_BITS'(2), count_kept >= COUNT_BITS'(1), 1'b1};

  // Late selects
  logic [1:0] late;

  assign late = 2'(take) + 2'(port_valid_next);
  assign room_next = beyond[late];
  assign index_next = left[1 + int'(take)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_BITS'(RECALLS);
      index_any <= 1'b1;
      index_spare <= 1'b1;
    end else begin
      free_count <= take ? count_taken : count_kept;
      index_any <= index_next;
      index_spare <= beyond[int'(take)];
    end
  end

`ifndef SYNTHESIS
  // Assertions hold once the reset has been low for four edges in a row. A random start state
  // can give the synchronized reset a single low edge first, which clears nothing that comes
  // from the banks.
  logic [2:0] reset_edges;
  logic       reset_seen;

  initial begin
    reset_edges = '0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  default clocking @(posedge clk); endclocking
  default disable iff (rst_n !== 1'b1 || !reset_seen);

  a_pick_free: assert property ($onehot0(pick) && (pick & ~free) == '0 && (free == '0 || pick != '0));
  a_index_any: assert property (index_any == (free_count != '0));
  for (genvar q = 0; q < OFFSETS; q++) begin : gen_offset
    a_offset: assert property (int'($signed(offset_count[q])) == int'(free_count) + q - 3);
  end
`endif

endmodule
