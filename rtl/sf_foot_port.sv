// Request port register, shared with replays, and the request handshake
//
// A new request gets a free table entry when it is accepted and takes it at the next edge, with
// its check. A replay loads the register at the edge at which its entry becomes replay-ready.
// Bank, set, lookup opcode and error code are worked out on the way in, so that the check
// starts from flip-flops. req_ready is low when a replay loads the register at the next edge,
// which the table predicts from this cycle's check and wake-ups. The rest of req_ready (port
// open, an entry and a recall index above the reserve left) is a flip-flop loaded from the next
// state, so a change of the configuration counts one cycle later.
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
  input  logic [ENTRIES-1:0]      leaving,
  input  logic                    ready_soon,
  input  logic                    check_woken,
  input  logic                    room_next,
  input  logic                    replay_go,
  input  logic                    checked_first,
  input  logic [ENTRIES-1:0]      kept_oldest,
  input  logic [KEY_BITS-1:0]     kept_key,

  output logic                    accept,
  output logic [ENTRIES-1:0]      free_pick,
  output logic [ENTRIES-1:0]      allocate,
  output logic                    port_valid,
  output logic                    port_replay,
  output logic [ENTRIES-1:0]      port_entry,
  output logic [KEY_BITS-1:0]     port_key,
  output logic [KEY_COPIES-1:0][KEY_BITS-1:0] port_key_copy,
  output logic [PLACE_COPIES-1:0][PLACE_BITS-1:0] port_place_copy,
  output logic [PLACE_BITS-1:0]   port_wake_place,
  output logic [PLACE_BITS-1:0]   new_place,
  output logic [1:0]              port_op,
  output logic [7:0]              port_core,
  output logic [15:0]             port_txn,
  output logic [1:0]              port_error,

  output logic                    ev_request,
  output logic                    ev_replay
);

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      below[i] = below[i-1] | vector[i-1];
    end
    return vector & ~below;
  endfunction

  // Entry of a new request, registered. After an accept the next one is the entry that leaves
  // in this cycle, or else the lowest free entry past the one taken. The entry that leaves is
  // preferred so that the search runs on registers alone.
  logic [ENTRIES-1:0] free;
  logic               port_new;
  logic               leave_any;

  assign port_new = port_valid & ~port_replay;
  assign allocate = port_new ? port_entry : '0;
  assign free = ~busy & ~allocate;
  assign leave_any = |leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pick <= ENTRIES'(1);
    end else if (accept) begin
      free_pick <= leave_any ? leaving : lowest(free & ~free_pick);
    end else if (free_pick == '0) begin
      free_pick <= leaving;
    end
  end

  // Count of free entries, for req_ready
  localparam int COUNT_BITS = ENTRY_BITS + 1;

  logic [COUNT_BITS-1:0] free_count;
  logic [COUNT_BITS-1:0] free_count_next;

  assign free_count_next = free_count + COUNT_BITS'(leave_any) - COUNT_BITS'(port_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_BITS'(ENTRIES);
    end else begin
      free_count <= free_count_next;
    end
  end

  // Port, entry and index terms of req_ready at the next edge. After an accept the next request
  // needs a second free entry.
  logic open;
  logic entries_next;
  logic room_ready;

  assign open = cfg_enable & banks_ready;
  assign entries_next = free_count_next >= (accept ? COUNT_BITS'(2) : COUNT_BITS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_ready <= 1'b0;
    end else begin
      room_ready <= open & entries_next & room_next;
    end
  end

  // A replay-ready entry at the next edge takes the check. With room_ready high, the check can
  // only make one by a wake-up in the check cycle, which check_woken gives on its own compares.
  assign req_ready = room_ready & ~ready_soon & ~check_woken;
  assign accept = req_valid & req_ready;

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

  a_free_pick: assert property ($onehot0(free_pick) && (free_pick & ~free) == '0 && (free == '0 || free_pick != '0));
  a_free_count: assert property (int'(free_count) == $countones(~busy));
`endif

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
  assign new_place = new_key[PLACE_BITS-1:0];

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
  // The checked entry goes again when checked_first, late in the cycle, so that select comes
  // last, ahead of the register. Otherwise a replay comes from the entries that stay
  // replay-ready, and a new request only when there are none.
  logic [KEY_BITS-1:0] key;
  logic [ENTRIES-1:0]  entry;

  assign key = checked_first ? port_key : ready_soon ? kept_key : new_key;
  assign entry = checked_first ? port_entry : ready_soon ? kept_oldest : free_pick;

  always_ff @(posedge clk) begin
    port_replay <= replay_go;
    port_entry <= entry;
    port_key <= key;
    port_key_copy <= {KEY_COPIES{key}};
    port_place_copy <= {PLACE_COPIES{key[PLACE_BITS-1:0]}};
    port_wake_place <= key[PLACE_BITS-1:0];
    port_error <= (checked_first | ready_soon) ? ERROR_NONE[1:0] : error;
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
    if (accept) begin
      port_op <= op;
      port_core <= req_core;
      port_txn <= req_txn;
    end
  end

  assign ev_request = port_valid & ~port_replay;
  assign ev_replay = port_valid & port_replay;

endmodule
