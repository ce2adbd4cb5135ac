// Head of the spine: recall register, recall context, snoop issue and acknowledges.
// A recall from the foot is taken into the recall register and, at the same edge, its context is
// written into two register files at its index. The snoop is built from the recall register when
// it can leave at once, and from the register files otherwise. Acknowledges and returned credits
// are registered at the port and are ignored until the banks have finished their sweep.
module sf_head
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   banks_ready,
  input  logic                   cfg_enable,
  input  logic [7:0]             cfg_node_id,
  input  logic [5:0]             cfg_credits,

  input  logic                   rc_valid,
  input  logic [RECALL_BITS-1:0] rc_index,
  input  logic [LINE_BITS-1:0]   rc_line,
  input  logic [CORES-1:0]       rc_targets,
  input  logic [1:0]             rc_opcode,
  input  logic [ENTRY_BITS-1:0]  rc_entry,

  output logic                   cp_valid,
  output logic [RECALL_BITS-1:0] cp_index,

  output logic                   snp_valid,
  output logic [LINE_BITS-1:0]   snp_addr,
  output logic [CORES-1:0]       snp_targets,
  output logic [5:0]             snp_count,
  output logic [RECALL_BITS-1:0] snp_id,
  output logic [1:0]             snp_opcode,
  output logic [7:0]             snp_node,
  input  logic                   snp_credit,

  input  logic                   ack_valid,
  input  logic [7:0]             ack_node,
  input  logic [7:0]             ack_src,
  input  logic [7:0]             ack_id,
  input  logic [7:0]             ack_resp,

  output logic                   ev_ack_error,
  output logic [31:0]            ev_ack_info,
  output logic [5:0]             status_credits
);

  localparam int LINE_SPARE = 64 - LINE_BITS - 2 - ENTRY_BITS;
  localparam int TARGET_SPARE = 64 - CORES;

  logic                   recall_valid;
  logic [RECALL_BITS-1:0] recall_index;
  logic [LINE_BITS-1:0]   recall_line;
  logic [CORES-1:0]       recall_targets;
  logic [1:0]             recall_opcode;

  logic                   credit_return;
  logic                   ack_taken;
  logic [7:0]             ack_node_q;
  logic [7:0]             ack_src_q;
  logic [7:0]             ack_id_q;
  logic [7:0]             ack_resp_q;

  logic                   context_read;
  logic [RECALL_BITS-1:0] context_read_index;
  logic [63:0]            line_word;
  logic [63:0]            target_word;
  logic                   snoop_sent;
  logic [RECALL_BITS-1:0] snoop_sent_index;
  logic                   unused_bits;

  // Recall register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_valid <= 1'b0;
    end else begin
      recall_valid <= rc_valid;
    end
  end

  always_ff @(posedge clk) begin
    recall_index <= rc_index;
    recall_line <= rc_line;
    recall_targets <= rc_targets;
    recall_opcode <= rc_opcode;
  end

  // Port registers of the mesh stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      ack_taken <= 1'b0;
    end else begin
      credit_return <= snp_credit && banks_ready;
      ack_taken <= ack_valid && banks_ready;
    end
  end

  always_ff @(posedge clk) begin
    ack_node_q <= ack_node;
    ack_src_q <= ack_src;
    ack_id_q <= ack_id;
    ack_resp_q <= ack_resp;
  end

  // Recall context, written from the recall bus
  sf_regfile_64x64 u_context_line (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (context_read),
    .read_address  (context_read_index),
    .read_data     (line_word),
    .write_enable  (rc_valid && rst_n),
    .write_address (rc_index),
    .write_data    ({LINE_SPARE'(0), rc_entry, rc_opcode, rc_line})
  );

  sf_regfile_64x64 u_context_targets (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (context_read),
    .read_address  (context_read_index),
    .read_data     (target_word),
    .write_enable  (rc_valid && rst_n),
    .write_address (rc_index),
    .write_data    ({TARGET_SPARE'(0), rc_targets})
  );

  // The stored entry and the spare bits have no reader
  assign unused_bits = ^{line_word[63:LINE_BITS+2], target_word[63:CORES]};

  sf_head_snoop u_snoop (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_node_id        (cfg_node_id),
    .cfg_credits        (cfg_credits),
    .credit_return      (credit_return),
    .recall_valid       (recall_valid),
    .recall_index       (recall_index),
    .recall_line        (recall_line),
    .recall_targets     (recall_targets),
    .recall_opcode      (recall_opcode),
    .context_read       (context_read),
    .context_read_index (context_read_index),
    .context_line       (line_word[LINE_BITS-1:0]),
    .context_targets    (target_word[CORES-1:0]),
    .context_opcode     (line_word[LINE_BITS+1:LINE_BITS]),
    .snoop_sent         (snoop_sent),
    .snoop_sent_index   (snoop_sent_index),
    .snp_valid          (snp_valid),
    .snp_addr           (snp_addr),
    .snp_targets        (snp_targets),
    .snp_count          (snp_count),
    .snp_id             (snp_id),
    .snp_opcode         (snp_opcode),
    .snp_node           (snp_node),
    .status_credits     (status_credits)
  );

  sf_head_recall u_recall (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_node_id      (cfg_node_id),
    .start_valid      (recall_valid),
    .start_index      (recall_index),
    .start_targets    (recall_targets),
    .snoop_sent       (snoop_sent),
    .snoop_sent_index (snoop_sent_index),
    .ack_valid        (ack_taken),
    .ack_node         (ack_node_q),
    .ack_src          (ack_src_q),
    .ack_id           (ack_id_q),
    .ack_resp         (ack_resp_q),
    .cp_valid         (cp_valid),
    .cp_index         (cp_index),
    .ev_ack_error     (ev_ack_error),
    .ev_ack_info      (ev_ack_info)
  );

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

  // A queued read always follows its own write by two edges or more
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(context_read && rc_valid && context_read_index == rc_index))
    else $error("context read and write at one index in one cycle");
`endif

endmodule
