// Foot of Cunene-SF: request port, in-flight table, check, recalls, scheduler and results
//
// Every accepted request takes a table entry and is checked in the next cycle against the
// entries whose lookups have not returned and the victims under recall. A request that
// conflicts waits on its predecessor. It loads the port register again at the edge at which it
// becomes replay-ready and is checked in the next cycle. One that passes
// takes a recall index, is queued for its bank and is issued when the slot scheduler picks it.
// The fixed bank latency gives each issue its own return slot, where the result is built and
// a victim's recall starts.
module sf_foot import sf_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [47:0]            req_addr,
  input  logic [7:0]             req_opcode,
  input  logic [7:0]             req_core,
  input  logic [15:0]            req_txn,

  output logic                   rsp_valid,
  output logic [15:0]            rsp_txn,
  output logic [7:0]             rsp_core,
  output logic [7:0]             rsp_status,
  output logic [31:0]            rsp_sharers,

  input  logic                   cfg_enable,
  input  logic [4:0]             cfg_slice_id,
  input  logic [5:0]             cfg_reserve,
  input  logic [1:0]             cfg_inject,
  output logic                   inject_taken,
  input  logic                   banks_ready,
  output logic [6:0]             status_free_recalls,

  output logic [7:0]             lk_valid,
  output logic [7:0]             lk_set,
  output logic [25:0]            lk_tag,
  output logic [1:0]             lk_op,
  output logic [4:0]             lk_core,
  output logic [1:0]             lk_inject,

  input  logic                   rt_valid,
  input  logic                   rt_hit,
  input  logic                   rt_alloc,
  input  logic [31:0]            rt_sharers,
  input  logic                   rt_err_tag,
  input  logic                   rt_err_row,
  input  logic [3:0]             rt_way,
  input  logic                   rt_vic_valid,
  input  logic [25:0]            rt_vic_tag,
  input  logic [31:0]            rt_vic_sharers,
  input  logic [1:0]             rt_vic_opcode,

  output logic                   rc_valid,
  output logic [5:0]             rc_index,
  output logic [41:0]            rc_line,
  output logic [31:0]            rc_targets,
  output logic [1:0]             rc_opcode,
  output logic [4:0]             rc_entry,

  input  logic                   cp_valid,
  input  logic [5:0]             cp_index,

  output logic                   ev_request,
  output logic                   ev_hit,
  output logic                   ev_recall,
  output logic                   ev_replay,
  output logic                   ev_request_error,
  output logic                   ev_parity_error,
  output logic [1:0]             ev_parity_kind,
  output logic [2:0]             ev_parity_bank,
  output logic [7:0]             ev_parity_set,
  output logic [3:0]             ev_parity_way,
  output logic [25:0]            ev_parity_tag
);

  localparam int KEY_BITS = TAG_BITS + SET_BITS + BANK_BITS;
  localparam int PLACE_BITS = SET_BITS + BANK_BITS;
  localparam int KEY_COPIES = 4;
  localparam int PLACE_COPIES = 2;

  // Port register
  logic                                   accept;
  logic [ENTRIES-1:0]                     free_pick;
  logic [ENTRIES-1:0]                     allocate;
  logic                                   port_valid;
  logic                                   port_replay;
  logic [ENTRIES-1:0]                     port_entry;
  logic [KEY_BITS-1:0]                    port_key;
  logic [KEY_COPIES-1:0][KEY_BITS-1:0]    port_key_copy;
  logic [PLACE_COPIES-1:0][PLACE_BITS-1:0] port_place_copy;
  logic [PLACE_BITS-1:0]                  new_place;
  logic [PLACE_BITS-1:0]                  port_wake_place;
  logic [1:0]          port_op;
  logic [7:0]          port_core;
  logic [15:0]         port_txn;
  logic [1:0]          port_error;

  // Table
  logic [ENTRIES-1:0]                  busy;
  logic [ENTRIES-1:0]                  leaving;
  logic [ENTRIES-1:0]                  waiting;
  logic [ENTRIES-1:0]                  ready;
  logic                                ready_any;
  logic                                ready_soon;
  logic                                hit_ahead;
  logic                                ready_any_next;
  logic                                index_next;
  logic                                checked_first;
  logic [ENTRIES-1:0]                  kept_oldest;
  logic [KEY_BITS-1:0]                 kept_key;
  logic [ENTRIES-1:0]                  queued;
  logic [ENTRIES-1:0]                  inflight;
  logic [ENTRIES-1:0]                  malformed;
  logic [ENTRIES-1:0][BANKS-1:0]       entry_banks;
  logic [ENTRIES-1:0][BANKS-1:0]       entry_banks_next;
  logic [ENTRIES-1:0][KEY_BITS-1:0]    entry_key;
  logic [ENTRIES-1:0][PLACE_BITS-1:0]  entry_place;
  logic [ENTRIES-1:0][1:0]             entry_op;
  logic [ENTRIES-1:0][7:0]             entry_core;
  logic [ENTRIES-1:0][CORE_BITS-1:0]   entry_lookup_core;
  logic [ENTRIES-1:0][15:0]            entry_txn;
  logic [ENTRIES-1:0][1:0]             entry_error;
  logic [ENTRIES-1:0][RECALL_BITS-1:0] entry_index;
  logic [ENTRIES-1:0]                  entry_pred_recall;
  logic [ENTRIES-1:0][RECALL_BITS-1:0] entry_pred_id;
  logic [ENTRIES-1:0][ENTRIES-1:0]     older;
  logic [ENTRIES-1:0][ENTRIES-1:0]     younger;

  // Check
  logic                   check_queue;
  logic                   check_take;
  logic                   check_wait;
  logic                   check_ready;
  logic                   check_woken;
  logic                   entry_hit;
  logic [ENTRIES-1:0]     entry_match;
  logic [ENTRIES-1:0]     place_equal;
  logic [RECALL_BITS-1:0] recall_id;
  logic [RECALLS-1:0]     cam_match;
  logic                   victim_match;

  // Replays
  logic                replay_go;

  // Recall indexes and CAM
  logic [RECALL_BITS-1:0]           take_index;
  logic                             index_any;
  logic                             index_spare;
  logic                             room_next;
  logic [RECALLS-1:0]               recall_free;
  logic [RECALLS-1:0]               cam_valid;
  logic [RECALLS-1:0][KEY_BITS-1:0] cam_key;

  // Issue and return
  logic                   issue_go;
  logic [ENTRIES-1:0]     issue_pick;
  logic                   delay_valid;
  logic [ENTRY_BITS-1:0]  delay_entry;
  logic [1:0]             delay_error;
  logic [SET_BITS-1:0]    delay_set;
  logic [BANK_BITS-1:0]   delay_bank;
  logic                   return_valid;
  logic                   return_lookup;
  logic                   return_wakes;
  logic [PLACE_BITS-1:0]  return_place;
  logic [ENTRIES-1:0]     return_entry;
  logic [ENTRY_BITS-1:0]  return_number;
  logic                   return_result;
  logic                   return_recall;
  logic [RECALL_BITS-1:0] return_index;
  logic [RECALLS-1:0]     return_index_hot;
  logic [KEY_BITS-1:0]    victim_key;
  logic                   release_valid;
  logic                   bus_valid;
  logic [ENTRIES-1:0]     returning;
  logic [ENTRIES-1:0]     returning_younger;

  // Completion register. The completion bus comes down the whole spine, so it is taken into
  // a register before it reaches the check, the CAM and the recall indexes.
  logic                   completion_valid;
  logic [RECALL_BITS-1:0] completion_index;
  logic [RECALLS-1:0]     completion_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= cp_valid;
    end
  end

  always_ff @(posedge clk) begin
    completion_index <= cp_index;
    completion_hot <= RECALLS'(1) << cp_index;
  end

  // Local copy of SLICE_ID, which is fixed while requests are let in. It keeps the
  // configuration register off the recall bus, which the head registers.
  logic [SLICE_BITS-1:0] slice_id;

  always_ff @(posedge clk) begin
    slice_id <= cfg_slice_id;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    assign entry_place[i] = entry_key[i][PLACE_BITS-1:0];
    assign entry_lookup_core[i] = entry_core[i][CORE_BITS-1:0];
  end

  sf_foot_port #(
    .KEY_COPIES   (KEY_COPIES),
    .PLACE_COPIES (PLACE_COPIES)
  ) u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_opcode   (req_opcode),
    .req_core     (req_core),
    .req_txn      (req_txn),
    .cfg_enable   (cfg_enable),
    .cfg_slice_id (slice_id),
    .banks_ready  (banks_ready),
    .busy         (busy),
    .leaving      (leaving),
    .ready_soon   (ready_soon),
    .check_woken  (check_woken),
    .room_next    (room_next),
    .replay_go    (replay_go),
    .checked_first (checked_first),
    .kept_oldest  (kept_oldest),
    .kept_key     (kept_key),
    .accept       (accept),
    .free_pick    (free_pick),
    .allocate     (allocate),
    .port_valid   (port_valid),
    .port_replay  (port_replay),
    .port_entry   (port_entry),
    .port_key     (port_key),
    .port_key_copy   (port_key_copy),
    .port_place_copy (port_place_copy),
    .port_wake_place (port_wake_place),
    .new_place    (new_place),
    .port_op      (port_op),
    .port_core    (port_core),
    .port_txn     (port_txn),
    .port_error   (port_error),
    .ev_request   (ev_request),
    .ev_replay    (ev_replay)
  );

  // The oldest entry that is replay-ready at the next edge loads the port register, while a
  // recall index is left for its check
  assign replay_go = ready_any_next & index_next;

  sf_foot_age u_age (
    .clk      (clk),
    .allocate (allocate),
    .older    (older),
    .younger  (younger)
  );

  assign returning = (return_valid && return_result) ? return_entry : '0;

  // Row of the age matrix for the returning entry, which the table registers ahead of the check
  logic [ENTRIES-1:0] return_younger;

  assign returning_younger = return_younger;

  sf_foot_check #(
    .KEY_COPIES   (KEY_COPIES),
    .PLACE_COPIES (PLACE_COPIES)
  ) u_check (
    .port_valid     (port_valid),
    .port_replay    (port_replay),
    .port_error     (port_error),
    .port_key_copy   (port_key_copy),
    .port_place_copy (port_place_copy),
    .port_wake_place (port_wake_place),
    .compare_new    ((waiting | ready | queued | inflight) & ~malformed),
    .compare_replay ((queued | inflight) & ~malformed),
    .entry_place    (entry_place),
    .returning      (returning),
    .returning_younger (returning_younger),
    .return_wakes   (return_wakes),
    .return_place   (return_place),
    .hit_ahead      (hit_ahead),
    .cam_valid      (cam_valid),
    .cam_key        (cam_key),
    .victim_valid   (return_recall),
    .victim_key     (victim_key),
    .victim_index   (return_index),
    .cp_valid       (completion_valid),
    .cp_index       (completion_hot),
    .index_any      (index_any),
    .index_spare    (index_spare),
    .check_queue    (check_queue),
    .check_take     (check_take),
    .check_wait     (check_wait),
    .check_ready    (check_ready),
    .check_woken    (check_woken),
    .entry_hit      (entry_hit),
    .entry_match    (entry_match),
    .place_equal    (place_equal),
    .recall_id      (recall_id),
    .cam_match      (cam_match),
    .victim_match   (victim_match)
  );

  sf_foot_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .allocate          (allocate),
    .port_valid        (port_valid),
    .port_replay       (port_replay),
    .port_entry        (port_entry),
    .port_key          (port_key),
    .port_op           (port_op),
    .port_core         (port_core),
    .port_txn          (port_txn),
    .port_error        (port_error),
    .check_queue       (check_queue),
    .check_wait        (check_wait),
    .cam_match         (cam_match),
    .victim_match      (victim_match),
    .victim_index      (return_index),
    .place_equal       (place_equal),
    .return_lookup     (return_lookup),
    .check_ready       (check_ready),
    .entry_hit         (entry_hit),
    .entry_match       (entry_match),
    .recall_id         (recall_id),
    .take_index        (take_index),
    .older             (older),
    .younger           (younger),
    .returning         (returning),
    .returning_younger (returning_younger),
    .replay_go         (replay_go),
    .issue_go          (issue_go),
    .issue_pick        (issue_pick),
    .return_valid      (return_valid),
    .return_entry      (return_entry),
    .return_number     (return_number),
    .return_result     (return_result),
    .return_index      (return_index),
    .cp_valid          (completion_valid),
    .cp_index          (completion_index),
    .delay_valid       (delay_valid),
    .delay_entry       (delay_entry),
    .cp_next_valid     (cp_valid),
    .cp_next_index     (cp_index),
    .new_place         (new_place),
    .busy              (busy),
    .leaving           (leaving),
    .waiting           (waiting),
    .ready             (ready),
    .ready_any         (ready_any),
    .ready_soon        (ready_soon),
    .hit_ahead         (hit_ahead),
    .return_younger    (return_younger),
    .ready_any_next    (ready_any_next),
    .checked_first     (checked_first),
    .kept_oldest       (kept_oldest),
    .kept_key          (kept_key),
    .queued            (queued),
    .inflight          (inflight),
    .malformed         (malformed),
    .entry_banks       (entry_banks),
    .entry_banks_next  (entry_banks_next),
    .entry_key         (entry_key),
    .entry_op          (entry_op),
    .entry_core        (entry_core),
    .entry_txn         (entry_txn),
    .entry_error       (entry_error),
    .entry_index       (entry_index),
    .entry_pred_recall (entry_pred_recall),
    .entry_pred_id     (entry_pred_id)
  );

  sf_foot_recall u_recall (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_reserve     (cfg_reserve),
    .take            (check_take),
    .take_index      (take_index),
    .release_valid   (release_valid),
    .release_index   (return_index_hot),
    .cp_valid        (completion_valid),
    .cp_index        (completion_hot),
    .port_valid_next (accept | replay_go),
    .index_any       (index_any),
    .index_spare     (index_spare),
    .index_next      (index_next),
    .room_next       (room_next),
    .free            (recall_free),
    .free_count      (status_free_recalls)
  );

  sf_foot_cam u_cam (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (return_recall),
    .write_index (return_index_hot),
    .write_key   (victim_key),
    .cp_valid    (completion_valid),
    .cp_index    (completion_hot),
    .valid       (cam_valid),
    .key         (cam_key)
  );

  sf_foot_sched u_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_inject   (cfg_inject),
    .inject_taken (inject_taken),
    .queued       (queued),
    .malformed    (malformed),
    .entry_banks  (entry_banks),
    .entry_banks_next (entry_banks_next),
    .entry_key    (entry_key),
    .entry_op     (entry_op),
    .entry_core   (entry_lookup_core),
    .entry_error  (entry_error),
    .older        (older),
    .issue_go     (issue_go),
    .issue_pick   (issue_pick),
    .lk_valid     (lk_valid),
    .lk_set       (lk_set),
    .lk_tag       (lk_tag),
    .lk_op        (lk_op),
    .lk_core      (lk_core),
    .lk_inject    (lk_inject),
    .delay_valid  (delay_valid),
    .delay_entry  (delay_entry),
    .delay_error  (delay_error),
    .delay_set    (delay_set),
    .delay_bank   (delay_bank)
  );

  sf_foot_result u_result (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_slice_id     (slice_id),
    .delay_valid      (delay_valid),
    .delay_entry      (delay_entry),
    .delay_error      (delay_error),
    .delay_set        (delay_set),
    .delay_bank       (delay_bank),
    .entry_core       (entry_core),
    .entry_txn        (entry_txn),
    .entry_index      (entry_index),
    .rt_valid         (rt_valid),
    .rt_hit           (rt_hit),
    .rt_alloc         (rt_alloc),
    .rt_sharers       (rt_sharers),
    .rt_err_tag       (rt_err_tag),
    .rt_err_row       (rt_err_row),
    .rt_way           (rt_way),
    .rt_vic_valid     (rt_vic_valid),
    .rt_vic_tag       (rt_vic_tag),
    .rt_vic_sharers   (rt_vic_sharers),
    .rt_vic_opcode    (rt_vic_opcode),
    .return_valid     (return_valid),
    .return_lookup    (return_lookup),
    .return_wakes     (return_wakes),
    .return_place     (return_place),
    .return_entry     (return_entry),
    .return_number    (return_number),
    .return_result    (return_result),
    .return_recall    (return_recall),
    .return_index     (return_index),
    .return_index_hot (return_index_hot),
    .victim_key       (victim_key),
    .release_valid    (release_valid),
    .bus_valid        (bus_valid),
    .rsp_valid        (rsp_valid),
    .rsp_txn          (rsp_txn),
    .rsp_core         (rsp_core),
    .rsp_status       (rsp_status),
    .rsp_sharers      (rsp_sharers),
    .rc_valid         (rc_valid),
    .rc_index         (rc_index),
    .rc_line          (rc_line),
    .rc_targets       (rc_targets),
    .rc_opcode        (rc_opcode),
    .rc_entry         (rc_entry),
    .ev_hit           (ev_hit),
    .ev_recall        (ev_recall),
    .ev_request_error (ev_request_error),
    .ev_parity_error  (ev_parity_error),
    .ev_parity_kind   (ev_parity_kind),
    .ev_parity_bank   (ev_parity_bank),
    .ev_parity_set    (ev_parity_set),
    .ev_parity_way    (ev_parity_way),
    .ev_parity_tag    (ev_parity_tag)
  );

`ifndef SYNTHESIS

  // Lookups past the check that share a bank and set, and holders of each recall index
  logic               place_clash;
  logic [RECALLS-1:0] index_shared;
  logic [RECALLS-1:0] index_lost;

  always_comb begin
    logic [ENTRIES-1:0] issued;
    issued = (queued | inflight) & ~malformed;
    place_clash = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (issued[i] && issued[j] && entry_place[i] == entry_place[j]) begin
          place_clash = 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic [ENTRIES-1:0] holds;
    int holders;
    holds = (queued | inflight) & ~malformed;
    for (int k = 0; k < RECALLS; k++) begin
      holders = int'(recall_free[k]) + int'(cam_valid[k]);
      for (int i = 0; i < ENTRIES; i++) begin
        if (holds[i] && entry_index[i] == RECALL_BITS'(k)) begin
          holders++;
        end
      end
      index_shared[k] = holders > 1;
      index_lost[k] = holders == 0;
    end
  end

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

  // An accepted request is checked at the next edge, and its entry is written at the one after
  a_check_follows: assert property (accept |=> port_valid && !port_replay && port_entry == $past(free_pick));
  a_check_one_cycle: assert property (port_valid |=> |($past(port_entry) & (waiting | ready | queued
                                                                       | (port_replay ? port_entry : '0))));

  a_bank_spacing: assert property ((lk_valid & ($past(lk_valid, 1) | $past(lk_valid, 3))) == '0);
  a_lookup_one_hot: assert property ($onehot0(lk_valid));
  a_place_single: assert property (!place_clash);

  // Each result frees exactly one entry, and nothing else frees one
  a_one_result: assert property ($countones($past(busy) & ~busy) == int'(rsp_valid));

  a_index_single: assert property (index_shared == '0);
  a_index_held: assert property (index_lost == '0);
  a_free_count: assert property (int'(status_free_recalls) == $countones(recall_free));

  // A bank lookup has its return in its slot, and malformed entries never reach a bank
  a_return_slot: assert property (return_lookup |-> bus_valid);
  a_return_entry: assert property (return_valid |-> |(return_entry & inflight));
  a_no_stray_return: assert property (!return_lookup |-> !bus_valid);
  a_recall_row: assert property (return_lookup && bus_valid && u_result.bus_err_row |-> u_result.bus_vic_valid);
  a_recall_tag: assert property (return_lookup && bus_valid && u_result.bus_err_tag |-> !u_result.bus_vic_valid);

  // A line is under at most one recall
  a_recall_match: assert property (port_valid |-> $onehot0({cam_match, victim_match}));

  // Waiting entries name a predecessor that is still busy, or a recall that is active, from
  // the edge after their check
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_waiting
    a_predecessor: assert property (waiting[i] && !u_table.staged_here[i] |->
      (entry_pred_recall[i] ? cam_valid[entry_pred_id[i]] : busy[entry_pred_id[i][ENTRY_BITS-1:0]]));
  end

  // Picks against their plain forms. A replay in the port register is older than every entry
  // left replay-ready, and a replay-ready entry with an index left for it is never passed over.
  logic [ENTRIES-1:0]  bank_blocked;
  logic [ENTRIES-1:0]  port_older;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_blocked
    assign bank_blocked[i] = |(entry_banks[i] & (lk_valid | $past(lk_valid, 2)));
  end

  sf_foot_select #(.WIDTH(ENTRIES)) u_port_older (
    .select (port_entry),
    .data   (older),
    .result (port_older)
  );

  a_replay_oldest: assert property (port_valid && port_replay |-> (ready & port_older) == '0);
  a_replay_taken: assert property (|ready && index_any |-> port_valid && port_replay);
  a_bank_free: assert property ((queued & (u_sched.bank_free ^ ~bank_blocked)) == '0);
  a_port_single: assert property (!(accept && replay_go));
  a_ready_fast: assert property (u_port.room_ready |-> req_ready == !ready_any_next);
  a_hit_ahead: assert property (port_valid |-> hit_ahead == entry_hit);

  logic [ENTRIES-1:0] younger_plain;

  sf_foot_select #(.WIDTH(ENTRIES)) u_younger_plain (
    .select (return_entry),
    .data   (younger),
    .result (younger_plain)
  );

  a_return_younger: assert property (return_valid |-> ((return_younger ^ younger_plain) & busy) == '0);

  // req_ready against its plain form, with the configuration of the cycle before. The replay
  // term is read one edge later: an entry replay-ready at that edge is in the port register or
  // still in the replay-ready set.
  logic                 reset_last;
  logic                 enable_last;
  logic                 banks_last;
  logic [5:0]           reserve_last;
  logic [RECALL_BITS:0] recall_available;
  logic                 room_plain;

  always_ff @(posedge clk) begin
    reset_last <= rst_n;
    enable_last <= cfg_enable;
    banks_last <= banks_ready;
    reserve_last <= cfg_reserve;
  end

  assign recall_available = status_free_recalls - (RECALL_BITS+1)'(port_valid && status_free_recalls != '0);
  assign room_plain = enable_last && banks_last && |(~busy & ~allocate) && recall_available > {1'b0, reserve_last};

  a_ready_form: assert property (reset_last && rst_n |=>
    $past(req_ready) == ($past(room_plain) && !((port_valid && port_replay) || |ready)));
  a_ready_any: assert property (ready_any == |ready);

  // Every busy entry is in at most one state
  a_states: assert property (((waiting & ready) | (waiting & queued) | (waiting & inflight) | (ready & queued)
                              | (ready & inflight) | (queued & inflight)
                              | ((waiting | ready | queued | inflight) & ~busy)) == '0);

`endif

endmodule
