// One-cycle check of the port register against the table and the recalls
//
// A new request is compared with every entry whose lookup has not returned, a replay only with
// queued and issued ones, and both with every victim under recall and the victim in the return
// register. Entries are compared on bank and set alone, which covers the line compare, because
// equal lines always have equal banks and sets. A conflict goes straight to replay-ready when
// its predecessor, the youngest matching entry or else the matching recall, returns or
// completes in this cycle. The table picks that predecessor from the compares in the next one.
// check_woken repeats that wake-up outcome on compares of its own, for req_ready, which leaves
// the slice in the same cycle.
module sf_foot_check import sf_pkg::*; #(
  parameter int KEY_BITS = TAG_BITS + SET_BITS + BANK_BITS,
  parameter int PLACE_BITS = SET_BITS + BANK_BITS,
  parameter int KEY_COPIES = 4,
  parameter int PLACE_COPIES = 2
) (
  input  logic                             port_valid,
  input  logic                             port_replay,
  input  logic [1:0]                       port_error,
  input  logic [KEY_COPIES-1:0][KEY_BITS-1:0]     port_key_copy,
  input  logic [PLACE_COPIES-1:0][PLACE_BITS-1:0] port_place_copy,
  input  logic [PLACE_BITS-1:0]            port_wake_place,

  input  logic [ENTRIES-1:0]               compare_new,
  input  logic [ENTRIES-1:0]               compare_replay,
  input  logic [ENTRIES-1:0][PLACE_BITS-1:0] entry_place,
  input  logic [ENTRIES-1:0]               returning,
  input  logic [ENTRIES-1:0]               returning_younger,
  input  logic                             return_wakes,
  input  logic [PLACE_BITS-1:0]            return_place,
  input  logic                             hit_ahead,

  input  logic [RECALLS-1:0]               cam_valid,
  input  logic [RECALLS-1:0][KEY_BITS-1:0] cam_key,
  input  logic                             victim_valid,
  input  logic [KEY_BITS-1:0]              victim_key,
  input  logic [RECALL_BITS-1:0]           victim_index,
  input  logic                             cp_valid,
  input  logic [RECALLS-1:0]               cp_index,

  input  logic                             index_any,
  input  logic                             index_spare,

  output logic                             check_queue,
  output logic                             check_take,
  output logic                             check_wait,
  output logic                             check_ready,
  output logic                             check_woken,
  output logic                             entry_hit,
  output logic [ENTRIES-1:0]               entry_match,
  output logic [ENTRIES-1:0]               place_equal,
  output logic [RECALL_BITS-1:0]           recall_id,
  output logic [RECALLS-1:0]               cam_match,
  output logic                             victim_match
);

  // Entry compares, a group of entries on each copy of the set and bank
  logic [ENTRIES-1:0] compare;

  assign compare = port_replay ? compare_replay : compare_new;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    assign place_equal[i] = entry_place[i] == port_place_copy[i * PLACE_COPIES / ENTRIES];
  end

  assign entry_match = compare & place_equal;

  // Recall compares, a group of CAM entries on each copy
  for (genvar k = 0; k < RECALLS; k++) begin : gen_recall
    assign cam_match[k] = cam_valid[k] & (cam_key[k] == port_key_copy[k * KEY_COPIES / RECALLS]);
  end

  assign victim_match = victim_valid & (victim_key == port_key_copy[KEY_COPIES-1]);

  // Number of the matching recall
  logic [RECALL_BITS-1:0] cam_number;

  always_comb begin
    cam_number = '0;
    for (int b = 0; b < RECALL_BITS; b++) begin
      for (int k = 0; k < RECALLS; k++) begin
        if (k[b]) begin
          cam_number[b] = cam_number[b] | cam_match[k];
        end
      end
    end
  end

  // Matching recall and same-cycle wake-up
  logic               recall_hit;
  logic [RECALLS-1:0] cp_hot;
  logic               woken;

  assign entry_hit = |entry_match;
  assign recall_hit = (|cam_match) | victim_match;
  assign cp_hot = cp_valid ? cp_index : '0;
  assign recall_id = victim_match ? victim_index : cam_number;

  // The youngest match returns now if it is the returning entry and nothing younger matched
  logic entry_woken;

  assign entry_woken = (|(entry_match & returning)) & ~|(entry_match & returning_younger);
  assign woken = entry_hit ? entry_woken : |(cam_match & cp_hot);

  // Outcome
  logic malformed;
  logic conflict;
  logic index_ok;

  assign malformed = port_error != 2'd0;
  assign conflict = ~malformed & (entry_hit | recall_hit);
  assign index_ok = port_replay ? index_any : index_spare;

  assign check_queue = port_valid & (malformed | (~conflict & index_ok));
  assign check_take = port_valid & ~malformed & ~conflict & index_ok;
  assign check_wait = port_valid & conflict & ~woken;
  assign check_ready = port_valid & ~malformed & ((conflict & woken) | (~conflict & ~index_ok));

  // Wake-up in the check cycle for req_ready, from compares that the table made in the cycle
  // before where it can. A check on the return's set is woken by it
  // unless a younger entry on that set matches too. Such an entry waits on the return, or on
  // one that does, so the return wakes an entry in any case, and req_ready is low either way.
  logic wake_return;
  logic wake_done;

  assign wake_return = return_wakes & (return_place == port_wake_place);
  assign wake_done = |(cam_match & cp_hot) & ~hit_ahead;
  assign check_woken = port_valid & ~malformed & (wake_return | wake_done);

endmodule
