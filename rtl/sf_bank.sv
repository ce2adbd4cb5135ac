// The filter bank keeps 256 sets of WAYS ways, two ways to a row in each of WAYS/2 single-port
// macros. A lookup is registered at the pins (B0), reads its set's row in every macro (B1), is
// checked way by way in the macro slices (B2) and reduced in B3, whose registers drive the return
// bus and hold the chosen way and its new entry. In the next cycle (B4) the chosen macro's slice
// merges that entry into the row it still holds and writes it. Lookups come at least two cycles
// apart and never three, so we write between reads and B0 still holds a lookup while its row is
// read. After reset the bank writes zero to every row before it raises init_done.
module sf_bank
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  output logic                        init_done,
  input  logic                        lk_valid,
  input  logic [SET_BITS-1:0]         lk_set,
  input  logic [TAG_BITS-1:0]         lk_tag,
  input  logic [1:0]                  lk_op,
  input  logic [CORE_BITS-1:0]        lk_core,
  input  logic [1:0]                  lk_inject,
  output logic                        rt_valid,
  output logic                        rt_hit,
  output logic                        rt_alloc,
  output logic [CORES-1:0]            rt_sharers,
  output logic                        rt_err_tag,
  output logic                        rt_err_row,
  output logic [3:0]                  rt_way,
  output logic                        rt_vic_valid,
  output logic [TAG_BITS-1:0]         rt_vic_tag,
  output logic [CORES-1:0]            rt_vic_sharers,
  output logic [1:0]                  rt_vic_opcode,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched in the layout
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // B0 lookup register
  logic b0_valid;
  logic [SET_BITS-1:0] b0_set;
  logic [TAG_BITS-1:0] b0_tag;
  logic [1:0] b0_op;
  logic [CORE_BITS-1:0] b0_core;
  logic [1:0] b0_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
    end
    else begin
      b0_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      b0_set <= lk_set;
      b0_tag <= lk_tag;
      b0_op <= lk_op;
      b0_core <= lk_core;
      b0_inject <= lk_inject;
    end
  end

  // B1 and B2 stage control
  logic b1_valid;
  logic b2_valid;
  logic [SET_BITS-1:0] b2_set;
  logic [TAG_BITS-1:0] b2_tag;
  logic [1:0] b2_op;
  logic [CORE_BITS-1:0] b2_core;
  logic [1:0] b2_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
    end
    else begin
      b1_valid <= b0_valid;
      b2_valid <= b1_valid;
    end
  end

  // B0 loads at most every other edge, so it still holds a lookup at that lookup's B2 edge,
  // where the slices take its tag compare and these registers take its context.
  always_ff @(posedge clk) begin
    b2_set <= b0_set;
    b2_tag <= b0_tag;
    b2_op <= b0_op;
    b2_core <= b0_core;
    b2_inject <= b0_inject;
  end

  // Sweep after reset
  logic sweep_active;
  logic [SET_BITS-1:0] sweep_row;

  sf_bank_sweep u_sweep (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (sweep_active),
    .row    (sweep_row),
    .done   (init_done)
  );

  // Macro slices
  logic [MACROS-1:0] wr_enable;
  logic [SET_BITS-1:0] wr_set;
  logic [WAYS-1:0][3:0] wr_way;
  logic [ENTRY_WIDTH-1:0] wr_entry;
  logic [MACROS-1:0][2*ENTRY_WIDTH-1:0] slice_row;
  logic [WAYS-1:0] slice_tag_error;
  logic [WAYS-1:0] slice_row_error;
  logic [WAYS-1:0] slice_valid;
  logic [WAYS-1:0] slice_hit;
  logic [WAYS-1:0][5:0] slice_key;

  for (genvar m = 0; m < MACROS; m++) begin : g_slice
    sf_bank_slice u_slice (
      .clk         (clk),
      .scan_en     (scan_en),
      .read        (b0_valid),
      .read_set    (b0_set),
      .write       (wr_enable[m]),
      .write_set   (wr_set),
      .write_way   (wr_way[2*m +: 2]),
      .write_entry (wr_entry),
      .lookup_tag  (b0_tag),
      .row         (slice_row[m]),
      .tag_error   (slice_tag_error[2*m +: 2]),
      .row_error   (slice_row_error[2*m +: 2]),
      .valid       (slice_valid[2*m +: 2]),
      .hit         (slice_hit[2*m +: 2]),
      .key         (slice_key[2*m +: 2])
    );
  end

  // B3 reduction. Its outputs are kept as nets, so that synthesis applies the reset of the
  // return registers at their inputs and does not fold rst_n, which comes late, into the picks.
  (* keep *) logic [MACROS-1:0] next_write_macro;
  (* keep *) logic [WAYS-1:0] next_write_way;
  (* keep *) logic [ENTRY_WIDTH-1:0] next_write_entry;
  (* keep *) logic next_hit;
  (* keep *) logic next_alloc;
  (* keep *) logic [CORES-1:0] next_sharers;
  (* keep *) logic next_err_tag;
  (* keep *) logic next_err_row;
  (* keep *) logic [3:0] next_way;
  (* keep *) logic next_vic_valid;
  (* keep *) logic [TAG_BITS-1:0] next_vic_tag;
  (* keep *) logic [CORES-1:0] next_vic_sharers;
  (* keep *) logic [1:0] next_vic_opcode;

  sf_bank_reduce u_reduce (
    .valid           (b2_valid),
    .op              (b2_op),
    .core            (b2_core),
    .inject          (b2_inject),
    .tag             (b2_tag),
    .rows            (slice_row),
    .tag_error       (slice_tag_error),
    .row_error       (slice_row_error),
    .way_valid       (slice_valid),
    .hit             (slice_hit),
    .key             (slice_key),
    .write_macro     (next_write_macro),
    .write_way       (next_write_way),
    .write_entry     (next_write_entry),
    .ret_hit         (next_hit),
    .ret_alloc       (next_alloc),
    .ret_sharers     (next_sharers),
    .ret_err_tag     (next_err_tag),
    .ret_err_row     (next_err_row),
    .ret_way         (next_way),
    .ret_vic_valid   (next_vic_valid),
    .ret_vic_tag     (next_vic_tag),
    .ret_vic_sharers (next_vic_sharers),
    .ret_vic_opcode  (next_vic_opcode)
  );

  // B3 return registers. They clear from the first reset edge, so a lookup in flight at the reset
  // never leaves a return on the bus with rt_valid low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
      rt_hit <= 1'b0;
      rt_alloc <= 1'b0;
      rt_sharers <= '0;
      rt_err_tag <= 1'b0;
      rt_err_row <= 1'b0;
      rt_way <= '0;
      rt_vic_valid <= 1'b0;
      rt_vic_tag <= '0;
      rt_vic_sharers <= '0;
      rt_vic_opcode <= '0;
    end
    else begin
      rt_valid <= b2_valid;
      rt_hit <= next_hit;
      rt_alloc <= next_alloc;
      rt_sharers <= next_sharers;
      rt_err_tag <= next_err_tag;
      rt_err_row <= next_err_row;
      rt_way <= next_way;
      rt_vic_valid <= next_vic_valid;
      rt_vic_tag <= next_vic_tag;
      rt_vic_sharers <= next_vic_sharers;
      rt_vic_opcode <= next_vic_opcode;
    end
  end

  // B3 write registers, shared with the sweep
  logic wr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_enable <= '0;
    end
    else begin
      wr_enable <= {MACROS{sweep_active}} | next_write_macro;
    end
  end

  always_ff @(posedge clk) begin
    wr_set <= sweep_active ? sweep_row : b2_set;
  end

  sf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (b2_valid || sweep_active),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  // Each way's select has a copy for every quarter of the entry, so none drives more than 16
  // of the merge's multiplexers. The sweep writes zero into both ways of every macro.
  always_ff @(posedge wr_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      wr_way[w] <= {4{sweep_active || next_write_way[w]}};
    end
    wr_entry <= sweep_active ? '0 : next_write_entry;
  end

`ifndef SYNTHESIS
  // Lookup rules, once the reset has been low for four edges in a row, because the state before
  // it is undefined. A random start state of the top's reset pipeline can give the bank a single
  // low edge first, which clears nothing upstream of the bank.
  logic [2:0] reset_edges;
  logic       reset_seen;

  initial begin
    reset_edges = '0;
    reset_seen = 1'b0;
  end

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

  a_lookup_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    lk_valid |-> !b0_valid)
    else $error("lookup one cycle after the previous one");

  a_lookup_after_sweep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    lk_valid |-> init_done)
    else $error("lookup before the sweep is done");

  a_read_in_write_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    b0_valid |-> wr_enable == '0)
    else $error("macro read in a write cycle");

  a_read_pending_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    b0_valid && b2_valid |-> b0_set != b2_set)
    else $error("lookup reads set %0d while its write is pending", b0_set);
`endif

endmodule
