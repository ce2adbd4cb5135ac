// Snoop queue, recall indexes in start order
module sf_head_queue
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [RECALL_BITS-1:0] push_index,
  input  logic                   pop,
  output logic                   empty,
  output logic [RECALL_BITS-1:0] head_index
);

  logic [RECALL_BITS-1:0] slots [RECALLS];
  logic [RECALL_BITS-1:0] write_pointer;
  logic [RECALL_BITS-1:0] read_pointer;
  logic [RECALL_BITS:0]   fill;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= push_index;
    end
  end

  assign empty = (fill == '0);
  assign head_index = slots[read_pointer];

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

  // Every queued recall holds its own index, so the queue never overflows
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push && !pop |-> fill < (RECALL_BITS + 1)'(RECALLS))
    else $error("snoop queue overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pop |-> !empty)
    else $error("snoop queue popped while empty");
`endif

endmodule
