// Recall state, acknowledge checking and completion.
// Each recall index has an active bit, a sent bit and the vector of targets that have not yet
// acknowledged. An acknowledge is checked in two stages after its input register: the first reads
// the state of its index, the second tests its target bit, clears it and completes the recall when
// the vector becomes zero. The first stage takes the second stage's clear into account, so two
// acknowledges to one recall in consecutive cycles see each other.
module sf_head_recall
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             cfg_node_id,

  // Recall register
  input  logic                   start_valid,
  input  logic [RECALL_BITS-1:0] start_index,
  input  logic [CORES-1:0]       start_targets,

  // Snoop leaves
  input  logic                   snoop_sent,
  input  logic [RECALL_BITS-1:0] snoop_sent_index,

  // Acknowledge input register
  input  logic                   ack_valid,
  input  logic [7:0]             ack_node,
  input  logic [7:0]             ack_src,
  input  logic [7:0]             ack_id,
  input  logic [7:0]             ack_resp,

  output logic                   cp_valid,
  output logic [RECALL_BITS-1:0] cp_index,
  output logic                   ev_ack_error,
  output logic [31:0]            ev_ack_info
);

  logic [RECALLS-1:0]     active;
  logic [RECALLS-1:0]     active_next;
  logic [RECALLS-1:0]     sent;
  logic [CORES-1:0]       pending [RECALLS];

  logic [RECALL_BITS-1:0] read_index;
  logic                   in_range;
  logic                   state_ok;
  logic [CORES-1:0]       read_row;

  logic                   check_valid;
  logic                   check_ok;
  logic [CORES-1:0]       check_row;
  logic [7:0]             check_node;
  logic [7:0]             check_src;
  logic [7:0]             check_id;
  logic [7:0]             check_resp;
  logic [RECALL_BITS-1:0] check_index;
  logic [CORE_BITS-1:0]   check_core;
  logic [CORES-1:0]       check_mask;
  logic                   accept;
  logic                   done;

  // First stage, state of the acknowledged index
  assign read_index = ack_id[RECALL_BITS-1:0];
  assign in_range = (ack_id < 8'(RECALLS)) && (ack_src < 8'(CORES)) && (ack_resp <= ACK_NOT_HELD);
  assign state_ok = (ack_node == cfg_node_id) && in_range && active[read_index] && sent[read_index];

  always_comb begin
    read_row = pending[read_index];
    if (accept && check_index == read_index) begin
      read_row = read_row & ~check_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_ok <= state_ok;
    check_row <= read_row;
    check_node <= ack_node;
    check_src <= ack_src;
    check_id <= ack_id;
    check_resp <= ack_resp;
  end

  // Second stage, target bit and completion
  assign check_index = check_id[RECALL_BITS-1:0];
  assign check_core = check_src[CORE_BITS-1:0];
  assign check_mask = CORES'(1) << check_core;
  assign accept = check_valid && check_ok && check_row[check_core];
  assign done = accept && ((check_row & ~check_mask) == '0);

  // Recall state
  always_comb begin
    active_next = active;
    if (done) begin
      active_next[check_index] = 1'b0;
    end
    if (start_valid) begin
      active_next[start_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      sent[start_index] <= 1'b0;
    end
    if (snoop_sent) begin
      sent[snoop_sent_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending[check_index][check_core] <= 1'b0;
    end
    if (start_valid) begin
      pending[start_index] <= start_targets;
    end
  end

  // Completion and acknowledge errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_valid <= 1'b0;
      ev_ack_error <= 1'b0;
    end else begin
      cp_valid <= done;
      ev_ack_error <= check_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    cp_index <= check_index;
    ev_ack_info <= {check_resp, check_id, check_src, check_node};
  end

`ifndef SYNTHESIS
  // Assertions hold once the reset has been low for four edges in a row, since a random or
  // all-ones start state looks out of reset until the synchronized reset arrives.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= '0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  // Recall index rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) start_valid |-> !active[start_index])
    else $error("recall started on an active index");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) start_valid |-> start_targets != '0)
    else $error("recall started with no targets");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) snoop_sent |-> active[snoop_sent_index] || (start_valid && start_index == snoop_sent_index))
    else $error("snoop for an inactive recall");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(active & ~active_next))
    else $error("more than one completion in a cycle");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) done |-> !(start_valid && start_index == check_index))
    else $error("recall started on the index that completes");
`endif

endmodule
