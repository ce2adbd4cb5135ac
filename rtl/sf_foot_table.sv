// In-flight table of 32 entries
//
// An entry is busy from its first check until its result leaves. In between it is waiting on
// its predecessor, replay-ready, checked again from the port register, queued or in flight. A
// waiting entry wakes when its predecessor entry returns with a result or its predecessor recall
// completes. A lookup that found a bad state or sharer parity returns without a result and
// waits on its own recall, and entries waiting on it keep waiting. The oldest replay-ready
// entry is kept in a register, formed from the next states, so the replay pick takes no time
// of the cycle in which the replay loads the port register.
module sf_foot_table import sf_pkg::*; #(
  parameter int KEY_BITS = TAG_BITS + SET_BITS + BANK_BITS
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

  output logic [ENTRIES-1:0]                  busy,
  output logic [ENTRIES-1:0]                  leaving,
  output logic [ENTRIES-1:0]                  waiting,
  output logic [ENTRIES-1:0]                  ready,
  output logic                                ready_any,
  output logic                                ready_any_next,
  output logic [ENTRIES-1:0]                  replay_pick,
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
  // compares kept here, and until then it is woken from them directly.
  logic                   staged_valid;
  logic [ENTRIES-1:0]     staged_entry;
  logic                   staged_hit;
  logic [ENTRIES-1:0]     staged_match;
  logic [RECALL_BITS-1:0] staged_recall;
  logic [ENTRIES-1:0]     staged_here;
  logic                   staged_wake;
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

  // The youngest match returns now if nothing younger matched, as in the check
  assign staged_wake = staged_hit ? ((|(staged_match & returning)) & ~|(staged_match & returning_younger))
                                  : (cp_valid & (staged_recall == cp_index));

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

  // Wake-up
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_wake
    logic entry_done;
    logic recall_done;
    logic known_wake;

    assign entry_done = return_valid & return_result & (entry_pred_id[i][ENTRY_BITS-1:0] == return_number);
    assign recall_done = cp_valid & (entry_pred_id[i] == cp_index);
    assign known_wake = entry_pred_recall[i] ? recall_done : entry_done;
    assign wake[i] = waiting[i] & (staged_here[i] ? staged_wake : known_wake);
  end

  // States
  logic [ENTRIES-1:0] ready_kept;
  logic               ready_kept_any;
  logic               ready_checked;

  assign ready_kept = (ready & ~(replay_go ? replay_pick : '0)) | wake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      waiting <= '0;
      ready <= '0;
      queued <= '0;
      inflight <= '0;
      ready_kept_any <= 1'b0;
      ready_checked <= 1'b0;
    end else begin
      busy <= busy_next;
      waiting <= (waiting & ~wake) | (check_wait ? check_here : '0) | parks;
      ready <= ready_kept | (check_ready ? check_here : '0);
      queued <= (queued & ~(issue_go ? issue_pick : '0)) | (check_queue ? check_here : '0);
      inflight <= (inflight | (issue_go ? issue_pick : '0)) & ~returns;
      ready_kept_any <= |ready_kept;
      ready_checked <= check_ready;
    end
  end

  // Any replay-ready entry, now from two flip-flops and at the next edge
  assign ready_any = ready_kept_any | ready_checked;
  assign ready_any_next = (|ready_kept) | check_ready;

  // Oldest replay-ready entry at the next edge. Among the entries that stay ready the current
  // ages hold. The checked entry goes first when it becomes ready and none of them is older,
  // which for a new request means that none is left, because it is the youngest.
  logic [ENTRIES-1:0] kept_oldest;
  logic [ENTRIES-1:0] checked_row;
  logic               checked_first;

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

  assign checked_first = check_ready & ~|(ready_kept & (port_replay ? checked_row : '1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pick <= '0;
    end else begin
      replay_pick <= checked_first ? port_entry : kept_oldest;
    end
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
      if (staged_here[i]) begin
        entry_pred_recall[i] <= ~staged_hit;
        entry_pred_id[i] <= staged_hit ? {1'b0, staged_number} : staged_recall;
      end else if (parks[i]) begin
        entry_pred_recall[i] <= 1'b1;
        entry_pred_id[i] <= return_index;
      end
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

endmodule
