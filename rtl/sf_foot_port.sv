// Request port register, shared with replays, and the request handshake
//
// A new request gets the lowest free table entry when it is accepted and takes it at the next
// edge, with its check. Its bank, set, lookup opcode and error code are worked out on the way
// in, so that the check starts from flip-flops. req_ready is low whenever a replay is loaded
// instead, and most of it comes from a flip-flop loaded from the next state, where the late
// handshake and check outcome only select among terms formed ahead of them. The enable and
// the reserve compare are applied as they are now, so that a change of either counts at once.
module sf_foot_port import sf_pkg::*; #(
  parameter int KEY_BITS = TAG_BITS + SET_BITS + BANK_BITS,
  parameter int PLACE_BITS = SET_BITS + BANK_BITS,
  parameter int KEY_COPIES = 4,
  parameter int PLACE_COPIES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    req_valid,
  output logic                    req_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]             req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]              req_opcode,
  input  logic [7:0]              req_core,
  input  logic [15:0]             req_txn,

  input  logic                    cfg_enable,
  input  logic [SLICE_BITS-1:0]   cfg_slice_id,
  input  logic                    banks_ready,

  input  logic [ENTRIES-1:0]      busy,
  input  logic [ENTRIES-1:0]      busy_next,
  input  logic                    ready_any_next,
  input  logic                    room_idle_next,
  input  logic                    room_busy_next,
  input  logic                    one_recall_next,
  input  logic                    two_recalls_next,
  input  logic                    recall_room,
  input  logic                    replay_go,
  input  logic [ENTRIES-1:0]      replay_pick,
  input  logic [KEY_BITS-1:0]     replay_key,

  output logic                    accept,
  output logic [ENTRIES-1:0]      free_pick,
  output logic [ENTRIES-1:0]      allocate,
  output logic                    port_valid,
  output logic                    port_replay,
  output logic [ENTRIES-1:0]      port_entry,
  output logic [KEY_BITS-1:0]     port_key,
  output logic [KEY_COPIES-1:0][KEY_BITS-1:0] port_key_copy,
  output logic [PLACE_COPIES-1:0][PLACE_BITS-1:0] port_place_copy,
  output logic [1:0]              port_op,
  output logic [7:0]              port_core,
  output logic [15:0]             port_txn,
  output logic [1:0]              port_error,

  output logic                    ev_request,
  output logic                    ev_replay
);

  // Lowest free entry, past the one that the port register holds
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] lower_free;
  logic               port_new;

  assign port_new = port_valid & ~port_replay;
  assign allocate = port_new ? port_entry : '0;
  assign free = ~busy & ~allocate;

  assign lower_free[0] = 1'b0;

  for (genvar i = 1; i < ENTRIES; i++) begin : gen_lower
    assign lower_free[i] = |free[i-1:0];
  end

  assign free_pick = free & ~lower_free;

  // Next state of the free entries
  logic [ENTRIES-1:0] free_next;
  logic [ENTRIES-1:0] lower_free_next;

  assign free_next = ~busy_next;
  assign lower_free_next[0] = 1'b0;

  for (genvar i = 1; i < ENTRIES; i++) begin : gen_lower_next
    assign lower_free_next[i] = |free_next[i-1:0];
  end

  // req_ready at the next edge, worked out for each outcome of the handshake and of the
  // check, which both come late. A replay-ready entry at the next edge holds req_ready low
  // while a recall index is left for it.
  logic open;
  logic room_after_accept;
  logic room_after_replay;
  logic room_after_idle;
  logic ready_next;

  assign open = cfg_enable & banks_ready;
  assign room_after_accept = open & (|(free_next & lower_free_next)) & room_busy_next;
  assign room_after_replay = open & (|free_next) & room_busy_next;
  assign room_after_idle = open & (|free_next) & room_idle_next;

  assign accept = req_valid & req_ready;

  always_comb begin
    if (accept) begin
      ready_next = room_after_accept & ~(ready_any_next & two_recalls_next);
    end else if (replay_go) begin
      ready_next = room_after_replay & ~(ready_any_next & two_recalls_next);
    end else begin
      ready_next = room_after_idle & ~(ready_any_next & one_recall_next);
    end
  end

  // Handshake
  logic ready_registered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_registered <= 1'b0;
    end else begin
      ready_registered <= ready_next;
    end
  end

  assign req_ready = ready_registered & open & recall_room;

  // Address fields and checks of a new request
  logic [LINE_BITS-1:0]  line;
  logic [BANK_BITS-1:0]  bank;
  logic [KEY_BITS-1:0]   new_key;
  logic                  misrouted;
  logic                  bad_opcode;
  logic                  bad_core;
  logic [1:0]            error;

  assign line = req_addr[47:6];
  assign bank = line[7:5] ^ line[18:16] ^ line[21:19];
  assign new_key = {line[41:16], line[15:8], bank};

  assign misrouted = line[SLICE_BITS-1:0] != cfg_slice_id;
  assign bad_opcode = (req_opcode == 8'h00) | (req_opcode > OPCODE_QUERY);
  assign bad_core = req_core >= 8'(CORES);

  always_comb begin
    if (misrouted) begin
      error = ERROR_MISROUTED[1:0];
    end else if (bad_opcode) begin
      error = ERROR_OPCODE[1:0];
    end else if (bad_core) begin
      error = ERROR_CORE[1:0];
    end else begin
      error = ERROR_NONE[1:0];
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept | replay_go;
    end
  end

  // The copies of the key split its fan-out over the compares. Synthesis must keep them apart.
  logic [KEY_BITS-1:0] key;

  assign key = replay_go ? replay_key : new_key;

  always_ff @(posedge clk) begin
    port_replay <= replay_go;
    port_entry <= replay_go ? replay_pick : free_pick;
    port_key <= key;
    port_key_copy <= {KEY_COPIES{key}};
    port_place_copy <= {PLACE_COPIES{key[PLACE_BITS-1:0]}};
    port_error <= replay_go ? ERROR_NONE[1:0] : error;
  end

  // Lookup opcode
  logic [1:0] op;

  always_comb begin
    case (req_opcode)
      OPCODE_READ_SHARED: op = LOOKUP_READ_SHARED;
      OPCODE_READ_UNIQUE: op = LOOKUP_READ_UNIQUE;
      OPCODE_EVICT: op = LOOKUP_EVICT;
      default: op = LOOKUP_QUERY;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!replay_go) begin
      port_op <= op;
      port_core <= req_core;
      port_txn <= req_txn;
    end
  end

  assign ev_request = port_valid & ~port_replay;
  assign ev_replay = port_valid & port_replay;

endmodule
