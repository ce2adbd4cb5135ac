// Snoop issue: credits, queue, bypass and the snoop output register.
// A recall in the recall register goes straight to the snoop register when the queue is empty,
// no queued snoop is being read and a credit is held. Otherwise its index joins the queue, and the
// queue head is read from the context register files when a credit is held, so its snoop leaves
// one cycle after the read. A credit is taken at the edge where the snoop is committed, that is at
// the snoop register load for the bypass and at the context read for the queue.
module sf_head_snoop
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_enable,
  input  logic [7:0]             cfg_node_id,
  input  logic [5:0]             cfg_credits,
  input  logic                   credit_return,

  // Recall register
  input  logic                   recall_valid,
  input  logic [RECALL_BITS-1:0] recall_index,
  input  logic [LINE_BITS-1:0]   recall_line,
  input  logic [CORES-1:0]       recall_targets,
  input  logic [1:0]             recall_opcode,

  // Context read port
  output logic                   context_read,
  output logic [RECALL_BITS-1:0] context_read_index,
  input  logic [LINE_BITS-1:0]   context_line,
  input  logic [CORES-1:0]       context_targets,
  input  logic [1:0]             context_opcode,

  // Snoop leaves, to the recall state
  output logic                   snoop_sent,
  output logic [RECALL_BITS-1:0] snoop_sent_index,

  output logic                   snp_valid,
  output logic [LINE_BITS-1:0]   snp_addr,
  output logic [CORES-1:0]       snp_targets,
  output logic [5:0]             snp_count,
  output logic [RECALL_BITS-1:0] snp_id,
  output logic [1:0]             snp_opcode,
  output logic [7:0]             snp_node,
  output logic [5:0]             status_credits
);

  logic [5:0]             credits;
  logic                   credit_held;
  logic                   queue_empty;
  logic [RECALL_BITS-1:0] queue_head;
  logic                   read_pending;
  logic [RECALL_BITS-1:0] read_index;
  logic                   bypass;
  logic                   queue_issue;
  logic                   issue;
  logic [5:0]             recall_count;
  logic [5:0]             context_count;

  // Population count as an adder tree
  function automatic logic [5:0] count_targets(input logic [CORES-1:0] targets);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, targets[2*i]} + {1'b0, targets[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // Issue choice
  assign credit_held = (credits != '0);
  assign bypass = recall_valid && queue_empty && !read_pending && credit_held;
  assign queue_issue = !queue_empty && credit_held;
  assign issue = bypass || queue_issue;

  sf_head_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (recall_valid && !bypass),
    .push_index (recall_index),
    .pop        (queue_issue),
    .empty      (queue_empty),
    .head_index (queue_head)
  );

  assign context_read = queue_issue;
  assign context_read_index = queue_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= queue_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_issue) begin
      read_index <= queue_head;
    end
  end

  // Credit count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (!cfg_enable) begin
      credits <= cfg_credits;
    end else if (credit_return && !issue && credits != cfg_credits) begin
      credits <= credits + 1'b1;
    end else if (issue && !credit_return) begin
      credits <= credits - 1'b1;
    end
  end

  // STATUS shows no credits until ENABLE is set, although the count follows SNOOP_CREDITS before
  assign status_credits = cfg_enable ? credits : '0;

  // Both counts are formed before the choice, which keeps the credit test off the adder tree
  assign recall_count = count_targets(recall_targets);
  assign context_count = count_targets(context_targets);

  // Snoop output register
  assign snoop_sent = bypass || read_pending;
  assign snoop_sent_index = bypass ? recall_index : read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
    end else begin
      snp_valid <= snoop_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_sent) begin
      snp_addr <= bypass ? recall_line : context_line;
      snp_targets <= bypass ? recall_targets : context_targets;
      snp_count <= bypass ? recall_count : context_count;
      snp_id <= snoop_sent_index;
      snp_opcode <= bypass ? recall_opcode : context_opcode;
      snp_node <= cfg_node_id;
    end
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

  // Credit rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) issue |-> credit_held)
    else $error("snoop issued without a credit");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) cfg_enable && $past(cfg_enable) |-> credits <= cfg_credits)
    else $error("credit count above SNOOP_CREDITS");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(bypass && read_pending))
    else $error("bypass and queued snoop in one cycle");
`endif

endmodule
