// In-flight table of 32 entries
//
// An entry is busy from its first check until its result leaves. In between it is waiting on
// its predecessor, replay-ready, checked, queued or in flight. A waiting entry wakes when its
// predecessor entry returns with a result or its predecessor recall completes. A lookup that
// found a bad state or sharer parity returns without a result and waits on its own recall, and
// entries waiting on it keep waiting. The oldest entry that is replay-ready at the next edge is
// picked from this cycle's wake-ups and check, so that it loads the port register at the edge at
// which it becomes replay-ready and is checked in the next cycle.
module sf_foot_table import sf_pkg::*; #(
  parameter int KEY_BITS = TAG_BITS + SET_BITS + BANK_BITS,
  parameter int PLACE_BITS = SET_BITS + BANK_BITS
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [ENTRIES-1:0]                  allocate,

  input  logic                                port_valid,
  input  logic                                port_replay,
  input  logic [ENTRIES-1:0]                  port_entry,
  input  logic [KEY_BITS-1:0]                 port_key,
  input  logic [1:0]                          port_op,
  input  logic [7:0]                          port_core,
  input  logic [15:0]                         port_txn,
  input  logic [1:0]                          port_error,
  input  logic                                check_queue,
  input  logic                                check_wait,
  input  logic [RECALLS-1:0]                  cam_match,
  input  logic                                victim_match,
  input  logic [RECALL_BITS-1:0]              victim_index,
  input  logic [ENTRIES-1:0]                  place_equal,
  input  logic                                return_lookup,
  input  logic                                check_ready,
  input  logic                                entry_hit,
  input  logic [ENTRIES-1:0]                  entry_match,
  input  logic [RECALL_BITS-1:0]              recall_id,
  input  logic [RECALL_BITS-1:0]              take_index,

  input  logic [ENTRIES-1:0][ENTRIES-1:0]     older,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]     younger,
  input  logic [ENTRIES-1:0]                  returning,
  input  logic [ENTRIES-1:0]                  returning_younger,

  input  logic                                replay_go,
  input  logic                                issue_go,
  input  logic [ENTRIES-1:0]                  issue_pick,

  input  logic                                return_valid,
  input  logic [ENTRIES-1:0]                  return_entry,
  input  logic [ENTRY_BITS-1:0]               return_number,
  input  logic                                return_result,
  input  logic [RECALL_BITS-1:0]              return_index,
  input  logic                                cp_valid,
  input  logic [RECALL_BITS-1:0]              cp_index,
  input  logic                                delay_valid,
  input  logic [ENTRY_BITS-1:0]               delay_entry,
  input  logic                                cp_next_valid,
  input  logic [RECALL_BITS-1:0]              cp_next_index,
  input  logic [PLACE_BITS-1:0]               new_place,

  output logic [ENTRIES-1:0]                  busy,
  output logic [ENTRIES-1:0]                  leaving,
  output logic [ENTRIES-1:0]                  waiting,
  output logic [ENTRIES-1:0]                  ready,
  output logic                                ready_any,
  output logic                                ready_soon,
  output logic                                hit_ahead,
  output logic [ENTRIES-1:0]                  return_younger,
  output logic                                ready_any_next,
  output logic                                checked_first,
  output logic [ENTRIES-1:0]                  kept_oldest,
  output logic [KEY_BITS-1:0]                 kept_key,
  output logic [ENTRIES-1:0]                  queued,
  output logic [ENTRIES-1:0]                  inflight,
  output logic [ENTRIES-1:0]                  malformed,
  output logic [ENTRIES-1:0][BANKS-1:0]       entry_banks,
  output logic [ENTRIES-1:0][BANKS-1:0]       entry_banks_next,
  output logic [ENTRIES-1:0][KEY_BITS-1:0]    entry_key,
  output logic [ENTRIES-1:0][1:0]             entry_op,
  output logic [ENTRIES-1:0][7:0]             entry_core,
  output logic [ENTRIES-1:0][15:0]            entry_txn,
  output logic [ENTRIES-1:0][1:0]             entry_error,
  output logic [ENTRIES-1:0][RECALL_BITS-1:0] entry_index,
  output logic [ENTRIES-1:0]                  entry_pred_recall,
  output logic [ENTRIES-1:0][RECALL_BITS-1:0] entry_pred_id
);

  logic [ENTRIES-1:0] check_here;
  logic [ENTRIES-1:0] busy_next;
  logic [ENTRIES-1:0] returns;
  logic [ENTRIES-1:0] leaves;
  logic [ENTRIES-1:0] parks;
  logic [ENTRIES-1:0] wake;

  assign check_here = port_valid ? port_entry : '0;
  assign returns = return_valid ? return_entry : '0;
  assign leaves = return_result ? returns : '0;
  assign parks = return_result ? '0 : returns;
  assign busy_next = (busy | allocate) & ~leaves;
  assign leaving = leaves;

  // Staged check. A request that waits gets its predecessor one edge after its check, from the
  // compares kept here.
  logic                   staged_valid;
  logic [ENTRIES-1:0]     staged_entry;
  logic                   staged_hit;
  logic [ENTRIES-1:0]     staged_match;
  logic [RECALL_BITS-1:0] staged_recall;
  logic [ENTRIES-1:0]     staged_here;
  logic [ENTRIES-1:0]     staged_youngest;
  logic [ENTRY_BITS-1:0]  staged_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= check_wait;
    end
  end

  always_ff @(posedge clk) begin
    staged_entry <= port_entry;
    staged_hit <= entry_hit;
    staged_match <= entry_match;
    staged_recall <= recall_id;
  end

  assign staged_here = staged_valid ? staged_entry : '0;

  sf_foot_pick u_youngest (
    .candidates (staged_match),
    .ahead      (younger),
    .pick       (staged_youngest)
  );

  always_comb begin
    staged_number = '0;
    for (int b = 0; b < ENTRY_BITS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (i[b]) begin
          staged_number[b] = staged_number[b] | staged_youngest[i];
        end
      end
    end
  end

  // Wake-up. The entries that the next return or completion wakes are found a cycle ahead, from
  // the next predecessors, the delay line and the completion bus ahead of its register, so that
  // only the return's parity flag is left for the cycle of the wake-up. An entry checked now that
  // waits is woken from the check's compares, since its predecessor is written at the next edge,
  // and that late outcome gets flip-flops of its own.
  logic [ENTRIES-1:0]                  stay_waiting;
  logic [ENTRIES-1:0]                  pred_recall_next;
  logic [ENTRIES-1:0][RECALL_BITS-1:0] pred_id_next;
  logic [ENTRIES-1:0]                  delay_hot;
  logic [ENTRIES-1:0]                  delay_younger;
  logic [RECALLS-1:0]                  cp_next_hot;
  logic                                checked_by_return;
  logic                                checked_by_completion;
  logic [ENTRIES-1:0]                  wake_return_next;
  logic [ENTRIES-1:0]                  wake_completion_next;
  logic [ENTRIES-1:0]                  wake_return;
  logic [ENTRIES-1:0]                  wake_completion;
  logic                                wake_return_any;
  logic                                wake_completion_any;
  logic                                staged_return;
  logic                                staged_completion;

  assign stay_waiting = (waiting & ~wake) | parks;
  assign delay_hot = ENTRIES'(1) << delay_entry;
  assign cp_next_hot = RECALLS'(1) << cp_next_index;

  sf_foot_select #(.WIDTH(ENTRIES)) u_delay_younger (
    .select (delay_hot),
    .data   (younger),
    .result (delay_younger)
  );

  assign checked_by_return = check_wait & entry_hit & (|(entry_match & delay_hot)) & ~|(entry_match & delay_younger);
  assign checked_by_completion = check_wait & ~entry_hit
    & ((|(cam_match & cp_next_hot)) | (victim_match & (victim_index == cp_next_index)));

  // The entry in its staged cycle takes its predecessor from the staged compares at the next
  // edge, and a parked one its own recall, so their wake-ups are formed from those directly.
  logic staged_on_return;
  logic staged_on_completion;
  logic park_on_completion;

  assign staged_on_return = staged_hit & (|(staged_match & delay_hot)) & ~|(staged_match & delay_younger);
  assign staged_on_completion = ~staged_hit & (staged_recall == cp_next_index);
  assign park_on_completion = return_index == cp_next_index;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_wake
    assign pred_recall_next[i] = staged_here[i] ? ~staged_hit : (parks[i] | entry_pred_recall[i]);
    assign pred_id_next[i] = staged_here[i] ? (staged_hit ? {1'b0, staged_number} : staged_recall)
                           : parks[i] ? return_index : entry_pred_id[i];
    assign wake_return_next[i] = delay_valid & stay_waiting[i]
      & (staged_here[i] ? staged_on_return
                        : ~parks[i] & ~entry_pred_recall[i] & (entry_pred_id[i][ENTRY_BITS-1:0] == delay_entry));
    assign wake_completion_next[i] = cp_next_valid & stay_waiting[i]
      & (staged_here[i] ? staged_on_completion
         : parks[i] ? park_on_completion
         : entry_pred_recall[i] & (entry_pred_id[i] == cp_next_index));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_return <= '0;
      wake_completion <= '0;
      wake_return_any <= 1'b0;
      wake_completion_any <= 1'b0;
      staged_return <= 1'b0;
      staged_completion <= 1'b0;
    end else begin
      wake_return <= wake_return_next;
      wake_completion <= wake_completion_next;
      wake_return_any <= |wake_return_next;
      wake_completion_any <= |wake_completion_next;
      staged_return <= delay_valid & checked_by_return;
      staged_completion <= cp_next_valid & checked_by_completion;
    end
  end

  assign wake = (return_result ? (wake_return | (staged_return ? staged_here : '0)) : '0)
              | wake_completion | (staged_completion ? staged_here : '0);

  // States. The entry that replays from the port register leaves the replay-ready set at the
  // edge that loads it, and comes back from its check if it must replay again.
  logic [ENTRIES-1:0] ready_kept;
  logic [ENTRIES-1:0] ready_all;
  logic [ENTRIES-1:0] ready_left;
  logic [ENTRIES-1:0] replay_pick;

  assign ready_kept = ready | wake;
  assign ready_all = ready_kept | (check_ready ? check_here : '0);
  assign ready_left = ready_all & ~(replay_go ? replay_pick : '0);

  logic [ENTRIES-1:0] waiting_next;
  logic [ENTRIES-1:0] queued_next;
  logic [ENTRIES-1:0] inflight_next;

  assign waiting_next = stay_waiting | (check_wait ? check_here : '0);
  assign queued_next = (queued & ~(issue_go ? issue_pick : '0)) | (check_queue ? check_here : '0);
  assign inflight_next = (inflight | (issue_go ? issue_pick : '0)) & ~returns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      waiting <= '0;
      ready <= '0;
      queued <= '0;
      inflight <= '0;
      ready_any <= 1'b0;
    end else begin
      busy <= busy_next;
      waiting <= waiting_next;
      ready <= ready_left;
      queued <= queued_next;
      inflight <= inflight_next;
      ready_any <= |ready_left;
    end
  end

  // Any replay-ready entry at the next edge. ready_soon leaves out the check, which comes last.
  assign ready_soon = ready_any | (return_result & (wake_return_any | staged_return))
                    | wake_completion_any | staged_completion;
  assign ready_any_next = ready_soon | check_ready;

  // Oldest replay-ready entry at the next edge, and its key. Among the entries that stay ready
  // the current ages hold. The checked entry goes first when it becomes ready and none of them
  // is older, which for a new request means that none is left, because it is the youngest.
  logic [ENTRIES-1:0]  checked_row;

  sf_foot_pick u_kept_oldest (
    .candidates (ready_kept),
    .ahead      (older),
    .pick       (kept_oldest)
  );

  sf_foot_select #(.WIDTH(ENTRIES)) u_checked_row (
    .select (port_entry),
    .data   (older),
    .result (checked_row)
  );

  sf_foot_select #(.WIDTH(KEY_BITS)) u_kept_key (
    .select (kept_oldest),
    .data   (entry_key),
    .result (kept_key)
  );

  assign checked_first = check_ready & ~|(ready_kept & (port_replay ? checked_row : '1));
  assign replay_pick = checked_first ? port_entry : kept_oldest;

  // Compares for a wake-up in the next check by a completion, made now for req_ready, which
  // leaves the slice in that cycle. hit_ahead tells whether the next port register matches an
  // entry on its set, which would make it wait instead. The checked entry's next state comes
  // from the check, late in the cycle, so its part is kept apart and joined last. When a new
  // request is in the next port register, no entry is replay-ready, and the checked entry is
  // held in any case.
  logic [ENTRIES-1:0] malformed_next;
  logic [ENTRIES-1:0] new_same;
  logic [ENTRIES-1:0] issued_kept;
  logic [ENTRIES-1:0] held_kept;
  logic               checked_hit;
  logic               new_hit;
  logic               new_checked;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_next_place
    assign malformed_next[i] = allocate[i] ? (port_error != 2'd0) : malformed[i];
    assign new_same[i] = (allocate[i] ? port_key[PLACE_BITS-1:0] : entry_key[i][PLACE_BITS-1:0]) == new_place;
  end

  assign issued_kept = ((queued & ~(issue_go ? issue_pick : '0)) | inflight_next) & ~malformed_next & ~check_here;
  assign held_kept = issued_kept | (stay_waiting & ~malformed_next & ~check_here);
  assign checked_hit = |(place_equal & issued_kept);
  assign new_hit = |(new_same & held_kept);
  assign new_checked = |(new_same & check_here & ~malformed_next);

  // The lookup queued or in flight on each entry's set, for a replay in the next check. A set
  // has at most one, so its return frees the set for every entry on it.
  logic [ENTRIES-1:0]                 blocked;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] blocker;
  logic [ENTRIES-1:0]                 blocked_kept;
  logic [ENTRY_BITS-1:0]              issued_number;
  logic [ENTRY_BITS-1:0]              port_number;
  logic                               port_issued;
  logic                               kept_hit;

  always_comb begin
    issued_number = '0;
    port_number = '0;
    for (int b = 0; b < ENTRY_BITS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (i[b]) begin
          issued_number[b] = issued_number[b] | (place_equal[i] & issued_kept[i]);
          port_number[b] = port_number[b] | port_entry[i];
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_blocked
    assign blocked_kept[i] = blocked[i] & ~(return_lookup & (blocker[i] == return_number));
  end

  assign port_issued = check_queue & (port_error == 2'd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        blocked[i] <= |(place_equal & issued_kept);
        blocker[i] <= issued_number;
      end else if (port_issued && place_equal[i]) begin
        blocked[i] <= 1'b1;
        blocker[i] <= port_number;
      end else begin
        blocked[i] <= blocked_kept[i];
      end
    end
  end

  assign kept_hit = (|(kept_oldest & blocked_kept)) | (port_issued & |(kept_oldest & place_equal));

  always_ff @(posedge clk) begin
    return_younger <= delay_younger | allocate;
    hit_ahead <= checked_first ? checked_hit : ready_soon ? kept_hit : (new_hit | new_checked);
  end

  // Bank of a new entry, none for a malformed one
  logic [BANKS-1:0] port_banks;

  assign port_banks = (port_error != 2'd0) ? '0 : BANKS'(1) << port_key[BANK_BITS-1:0];

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_banks_next
    assign entry_banks_next[i] = (check_here[i] && !port_replay) ? port_banks : entry_banks[i];
  end

  // Predecessor, recall index and request fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      // Read only while the entry waits
      entry_pred_recall[i] <= pred_recall_next[i];
      entry_pred_id[i] <= pred_id_next[i];
      // Only entries that are queued or in flight hold their index
      if (check_here[i]) begin
        entry_index[i] <= take_index;
      end
      if (check_here[i] && !port_replay) begin
        entry_banks[i] <= port_banks;
        entry_key[i] <= port_key;
        entry_op[i] <= port_op;
        entry_core[i] <= port_core;
        entry_txn[i] <= port_txn;
        entry_error[i] <= port_error;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_malformed
    assign malformed[i] = entry_error[i] != 2'd0;
  end

`ifndef SYNTHESIS
  // Assertions hold once the reset has been low for four edges in a row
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

  // Wake-ups against their plain form, from the return and completion registers. An entry in
  // its staged cycle is woken by its youngest match if nothing younger matched, as in the check.
  logic               staged_plain;
  logic [ENTRIES-1:0] wake_plain;

  assign staged_plain = staged_hit ? ((|(staged_match & returning)) & ~|(staged_match & returning_younger))
                                   : (cp_valid & (staged_recall == cp_index));

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_wake_plain
    logic entry_done;
    logic recall_done;

    assign entry_done = return_valid & return_result & (entry_pred_id[i][ENTRY_BITS-1:0] == return_number);
    assign recall_done = cp_valid & (entry_pred_id[i] == cp_index);
    assign wake_plain[i] = waiting[i] & (staged_here[i] ? staged_plain
                                         : entry_pred_recall[i] ? recall_done : entry_done);
  end

  a_wake_plain: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) wake == wake_plain);
`endif

endmodule
