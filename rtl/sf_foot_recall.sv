// Recall indexes: free set, count and the reserve
//
// A lookup takes the lowest free index when it passes the check, and gives it back with its
// result unless it made a recall, in which case the index is freed by the completion. New
// requests and replays are let in against the free count less one for a check in progress,
// so an accepted request still finds its index when it is checked. That count is registered
// for req_ready, and the compares that req_ready registers are also given for the next cycle,
// with and without a check.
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
  output logic                   replay_room,
  output logic                   recall_room,
  output logic                   room_idle_next,
  output logic                   room_busy_next,
  output logic                   one_free_next,
  output logic                   two_free_next,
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

  // Free set and the lowest free index. The pick is registered, and its next value is formed
  // both with and without the current take, which arrives late. An index that is released or
  // completed in this cycle was not free, so it is never the one taken.
  logic [RECALLS-1:0] pick;
  logic [RECALLS-1:0] free_kept;
  logic [RECALLS-1:0] pick_kept;
  logic [RECALLS-1:0] pick_taken;
  logic [RECALLS-1:0] release_hot;
  logic [RECALLS-1:0] cp_hot;

  assign release_hot = release_valid ? release_index : '0;
  assign cp_hot = cp_valid ? cp_index : '0;
  assign free_kept = free | release_hot | cp_hot;
  assign pick_kept = lowest(free_kept);
  assign pick_taken = lowest(free_kept & ~pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      pick <= RECALLS'(1);
      take_index <= '0;
    end else if (take) begin
      free <= free_kept & ~pick;
      pick <= pick_taken;
      take_index <= number(pick_taken);
    end else begin
      free <= free_kept;
      pick <= pick_kept;
      take_index <= number(pick_kept);
    end
  end

  // Counts. The take arrives late, so each sum and compare is formed ahead of it.
  logic [COUNT_BITS-1:0] base;
  logic [COUNT_BITS-1:0] base_minus;
  logic [COUNT_BITS-1:0] base_minus_two;
  logic [COUNT_BITS-1:0] reserve;
  logic [COUNT_BITS-1:0] free_count_next;
  logic [COUNT_BITS-1:0] available_next;
  logic [COUNT_BITS-1:0] available;

  assign base = free_count + COUNT_BITS'(release_valid);
  assign base_minus = (base == '0) ? '0 : base - COUNT_BITS'(1);
  assign base_minus_two = (base <= COUNT_BITS'(1)) ? '0 : base - COUNT_BITS'(2);
  assign reserve = {1'b0, cfg_reserve};

  // Free count less the check in the next cycle, never below zero. The next port register is
  // known last, so it selects between the two counts.
  logic [COUNT_BITS-1:0] available_checked;
  logic [COUNT_BITS-1:0] available_idle;

  always_comb begin
    case ({cp_valid, take})
      2'b10: begin
        available_checked = base;
        available_idle = base + COUNT_BITS'(1);
      end
      2'b01: begin
        available_checked = base_minus_two;
        available_idle = base_minus;
      end
      default: begin
        available_checked = base_minus;
        available_idle = base;
      end
    endcase
  end

  assign available_next = port_valid_next ? available_checked : available_idle;

  always_comb begin
    case ({cp_valid, take})
      2'b10: begin
        free_count_next = base + COUNT_BITS'(1);
        room_idle_next = base >= reserve;
        room_busy_next = base > reserve;
        one_free_next = 1'b1;
        two_free_next = base >= COUNT_BITS'(1);
      end
      2'b01: begin
        free_count_next = base - COUNT_BITS'(1);
        room_idle_next = base > reserve + COUNT_BITS'(1);
        room_busy_next = base > reserve + COUNT_BITS'(2);
        one_free_next = base >= COUNT_BITS'(2);
        two_free_next = base >= COUNT_BITS'(3);
      end
      default: begin
        free_count_next = base;
        room_idle_next = base > reserve;
        room_busy_next = base > reserve + COUNT_BITS'(1);
        one_free_next = base >= COUNT_BITS'(1);
        two_free_next = base >= COUNT_BITS'(2);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_BITS'(RECALLS);
      available <= COUNT_BITS'(RECALLS);
    end else begin
      free_count <= free_count_next;
      available <= available_next;
    end
  end

  // At the check
  assign index_any = free_count != '0;
  assign index_spare = free_count > reserve;

  // For the port and the replay pick, with the reserve as it is now
  assign recall_room = available > reserve;
  assign replay_room = available != '0;

`ifndef SYNTHESIS
  a_pick_lowest: assert property (@(posedge clk) disable iff (!rst_n) pick == lowest(free));
`endif

endmodule
