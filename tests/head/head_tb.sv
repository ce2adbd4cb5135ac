// Unit bench of sf_head: snoop issue with credits and the bypass, acknowledge drops and completion
`timescale 1ns/1ps

module head_tb;
  import sf_pkg::*;

  localparam logic [7:0] NODE = 8'h5A;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   banks_ready = 1'b0;
  logic                   cfg_enable = 1'b0;
  logic [7:0]             cfg_node_id = NODE;
  logic [5:0]             cfg_credits = 6'd2;
  logic                   rc_valid = 1'b0;
  logic [RECALL_BITS-1:0] rc_index = '0;
  logic [LINE_BITS-1:0]   rc_line = '0;
  logic [CORES-1:0]       rc_targets = '0;
  logic [1:0]             rc_opcode = '0;
  logic [ENTRY_BITS-1:0]  rc_entry = '0;
  logic                   cp_valid;
  logic [RECALL_BITS-1:0] cp_index;
  logic                   snp_valid;
  logic [LINE_BITS-1:0]   snp_addr;
  logic [CORES-1:0]       snp_targets;
  logic [5:0]             snp_count;
  logic [RECALL_BITS-1:0] snp_id;
  logic [1:0]             snp_opcode;
  logic [7:0]             snp_node;
  logic                   snp_credit = 1'b0;
  logic                   ack_valid = 1'b0;
  logic [7:0]             ack_node = '0;
  logic [7:0]             ack_src = '0;
  logic [7:0]             ack_id = '0;
  logic [7:0]             ack_resp = '0;
  logic                   ev_ack_error;
  logic [31:0]            ev_ack_info;
  logic [5:0]             status_credits;

  always #0.4167 clk = ~clk;

  sf_head dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .banks_ready    (banks_ready),
    .cfg_enable     (cfg_enable),
    .cfg_node_id    (cfg_node_id),
    .cfg_credits    (cfg_credits),
    .rc_valid       (rc_valid),
    .rc_index       (rc_index),
    .rc_line        (rc_line),
    .rc_targets     (rc_targets),
    .rc_opcode      (rc_opcode),
    .rc_entry       (rc_entry),
    .cp_valid       (cp_valid),
    .cp_index       (cp_index),
    .snp_valid      (snp_valid),
    .snp_addr       (snp_addr),
    .snp_targets    (snp_targets),
    .snp_count      (snp_count),
    .snp_id         (snp_id),
    .snp_opcode     (snp_opcode),
    .snp_node       (snp_node),
    .snp_credit     (snp_credit),
    .ack_valid      (ack_valid),
    .ack_node       (ack_node),
    .ack_src        (ack_src),
    .ack_id         (ack_id),
    .ack_resp       (ack_resp),
    .ev_ack_error   (ev_ack_error),
    .ev_ack_info    (ev_ack_info),
    .status_credits (status_credits)
  );

  // Reference state
  logic [LINE_BITS-1:0] ref_line [RECALLS];
  logic [CORES-1:0]     ref_targets [RECALLS];
  logic [1:0]           ref_opcode [RECALLS];
  logic [CORES-1:0]     ref_pending [RECALLS];
  bit                   ref_active [RECALLS];
  bit                   ref_sent [RECALLS];
  bit                   ref_busy [RECALLS];
  int                   start_cycle [RECALLS];
  int                   snoop_order [$];
  logic [31:0]          expected_errors [$];
  int                   expected_completions [$];

  int cycle = 0;
  int outstanding = 0;
  int failures = 0;
  int checks = 0;
  int snoops_seen = 0;
  int completions_seen = 0;
  int errors_seen = 0;
  int last_snoop_latency = 0;
  bit check_credit_bound = 1'b1;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  function automatic int popcount(input logic [CORES-1:0] value);
    int count = 0;
    for (int i = 0; i < CORES; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // Monitor, sampling at each rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && snp_valid) begin
      int index;
      snoops_seen++;
      checks++;
      if (snoop_order.size() == 0) begin
        fail($sformatf("unexpected snoop id %0d", snp_id));
      end else begin
        index = snoop_order.pop_front();
        if (snp_id != RECALL_BITS'(index)) begin
          fail($sformatf("snoop id %0d, expected %0d", snp_id, index));
        end else if (snp_addr != ref_line[index] || snp_targets != ref_targets[index] ||
                     snp_opcode != ref_opcode[index] || snp_node != cfg_node_id ||
                     int'(snp_count) != popcount(ref_targets[index])) begin
          fail($sformatf("snoop %0d fields differ", index));
        end
        ref_sent[index] = 1'b1;
        last_snoop_latency = cycle - start_cycle[index];
      end
      outstanding++;
      if (check_credit_bound && outstanding > int'(cfg_credits)) begin
        fail($sformatf("%0d snoops outstanding against %0d credits", outstanding, cfg_credits));
      end
    end
    if (rst_n && ev_ack_error) begin
      errors_seen++;
      checks++;
      if (expected_errors.size() == 0) begin
        fail($sformatf("unexpected acknowledge error %h", ev_ack_info));
      end else begin
        logic [31:0] info;
        info = expected_errors.pop_front();
        if (info != ev_ack_info) begin
          fail($sformatf("acknowledge error info %h, expected %h", ev_ack_info, info));
        end
      end
    end
    if (rst_n && cp_valid) begin
      completions_seen++;
      checks++;
      if (expected_completions.size() == 0) begin
        fail($sformatf("unexpected completion %0d", cp_index));
      end else begin
        int index;
        index = expected_completions.pop_front();
        ref_busy[index] = 1'b0;
        if (cp_index != RECALL_BITS'(index)) begin
          fail($sformatf("completion %0d, expected %0d", cp_index, index));
        end
      end
    end
    if (rst_n && cfg_enable && status_credits > cfg_credits) begin
      fail($sformatf("credit count %0d above %0d", status_credits, cfg_credits));
    end
  end

  // Drivers, changing inputs after the falling edge
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Recall bus for the next cycle
  task automatic put_recall(input int index, input logic [CORES-1:0] targets, input logic [1:0] opcode);
    logic [LINE_BITS-1:0] line;
    line = {$urandom(), $urandom()};
    rc_valid = 1'b1;
    rc_index = RECALL_BITS'(index);
    rc_line = line;
    rc_targets = targets;
    rc_opcode = opcode;
    rc_entry = ENTRY_BITS'($urandom());
    ref_line[index] = line;
    ref_targets[index] = targets;
    ref_opcode[index] = opcode;
    ref_pending[index] = targets;
    ref_active[index] = 1'b1;
    ref_sent[index] = 1'b0;
    ref_busy[index] = 1'b1;
    start_cycle[index] = cycle;
    snoop_order.push_back(index);
  endtask

  task automatic start_recall(input int index, input logic [CORES-1:0] targets, input logic [1:0] opcode);
    @(negedge clk);
    put_recall(index, targets, opcode);
    @(negedge clk);
    rc_valid = 1'b0;
  endtask

  // One acknowledge in the next cycle, with the expected outcome
  task automatic drive_ack(input logic [7:0] node, input logic [7:0] src, input logic [7:0] id, input logic [7:0] resp,
                           input bit counted);
    ack_valid = 1'b1;
    ack_node = node;
    ack_src = src;
    ack_id = id;
    ack_resp = resp;
    if (counted) begin
      bit ok;
      int index;
      index = int'(id[5:0]);
      ok = (node == cfg_node_id) && (id < 64) && (src < 32) && (resp < 3) && ref_active[index] && ref_sent[index] &&
           ref_pending[index][src[4:0]];
      if (ok) begin
        ref_pending[index][src[4:0]] = 1'b0;
        if (ref_pending[index] == '0) begin
          ref_active[index] = 1'b0;
          expected_completions.push_back(index);
        end
      end else begin
        expected_errors.push_back({resp, id, src, node});
      end
    end
  endtask

  task automatic ack(input logic [7:0] node, input logic [7:0] src, input logic [7:0] id, input logic [7:0] resp);
    @(negedge clk);
    drive_ack(node, src, id, resp, 1'b1);
    @(negedge clk);
    ack_valid = 1'b0;
  endtask

  task automatic return_credit();
    @(negedge clk);
    snp_credit = 1'b1;
    outstanding--;
    @(negedge clk);
    snp_credit = 1'b0;
  endtask

  task automatic drain(input int cycles);
    idle(cycles);
    if (snoop_order.size() != 0 || expected_errors.size() != 0 || expected_completions.size() != 0) begin
      fail($sformatf("left over: %0d snoops, %0d errors, %0d completions", snoop_order.size(), expected_errors.size(),
                     expected_completions.size()));
    end
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    banks_ready = 1'b0;
    cfg_enable = 1'b0;
    for (int i = 0; i < RECALLS; i++) begin
      ref_active[i] = 1'b0;
      ref_sent[i] = 1'b0;
      ref_busy[i] = 1'b0;
    end
    snoop_order.delete();
    expected_errors.delete();
    expected_completions.delete();
    outstanding = 0;
    idle(3);
    if (snp_valid || cp_valid || ev_ack_error) begin
      fail("outputs active in reset");
    end
    rst_n = 1'b1;
  endtask

  // Directed: credits, bypass and queue order
  task automatic test_credits();
    cfg_credits = 6'd2;
    idle(2);
    if (status_credits != 6'd0) begin
      fail($sformatf("credits %0d shown while disabled, expected 0", status_credits));
    end
    cfg_enable = 1'b1;
    idle(1);
    checks++;
    if (status_credits != 6'd2) begin
      fail($sformatf("credits %0d after enable, expected 2", status_credits));
    end

    start_recall(5, 32'h0010_0088, SNOOP_INVALIDATE);
    idle(4);
    checks++;
    if (last_snoop_latency != 2) begin
      fail($sformatf("bypass snoop after %0d cycles, expected 2", last_snoop_latency));
    end

    // Second credit goes by bypass, the third and fourth recall wait
    @(negedge clk);
    put_recall(6, 32'hFFFF_FFFF, SNOOP_INVALIDATE_ERROR);
    @(negedge clk);
    put_recall(7, 32'h0000_0001, SNOOP_INVALIDATE_DIRTY);
    @(negedge clk);
    put_recall(8, 32'h8000_0000, SNOOP_INVALIDATE);
    @(negedge clk);
    rc_valid = 1'b0;
    idle(10);
    checks++;
    if (snoops_seen != 2 || status_credits != 0) begin
      fail($sformatf("%0d snoops and %0d credits with no credit returned", snoops_seen, status_credits));
    end

    // A queued recall has not sent its snoop
    ack(NODE, 8'd0, 8'd7, ACK_CLEAN);
    idle(3);

    return_credit();
    idle(4);
    checks++;
    if (snoops_seen != 3 || last_snoop_latency < 4) begin
      fail($sformatf("queued snoop: %0d seen, latency %0d", snoops_seen, last_snoop_latency));
    end
    return_credit();
    idle(4);

    // Returns beyond SNOOP_CREDITS are dropped
    return_credit();
    return_credit();
    return_credit();
    idle(3);
    checks++;
    if (status_credits != cfg_credits) begin
      fail($sformatf("credit count %0d after extra returns, expected %0d", status_credits, cfg_credits));
    end
    outstanding = 0;
  endtask

  // Directed: every drop rule, forwarding between consecutive acknowledges, completion
  task automatic test_acks();
    ack(NODE ^ 8'h01, 8'd3, 8'd5, ACK_CLEAN);
    ack(NODE, 8'd3, 8'd64, ACK_CLEAN);
    ack(NODE, 8'd3, 8'd197, ACK_CLEAN);
    ack(NODE, 8'd32, 8'd5, ACK_CLEAN);
    ack(NODE, 8'd3, 8'd5, 8'd3);
    ack(NODE, 8'd3, 8'd40, ACK_CLEAN);
    ack(NODE, 8'd4, 8'd5, ACK_CLEAN);

    // Recall 5 has targets 3, 7 and 20; a repeat in the next cycle is dropped
    @(negedge clk);
    drive_ack(NODE, 8'd3, 8'd5, ACK_CLEAN, 1'b1);
    @(negedge clk);
    drive_ack(NODE, 8'd3, 8'd5, ACK_DIRTY, 1'b1);
    @(negedge clk);
    drive_ack(NODE, 8'd7, 8'd5, ACK_DIRTY, 1'b1);
    @(negedge clk);
    drive_ack(NODE, 8'd20, 8'd5, ACK_NOT_HELD, 1'b1);
    @(negedge clk);
    drive_ack(NODE, 8'd20, 8'd5, ACK_CLEAN, 1'b1);
    @(negedge clk);
    ack_valid = 1'b0;
    idle(4);

    // Recall 6 targets every core, acknowledged back to back with a repeat in the middle
    @(negedge clk);
    for (int core = 0; core < CORES; core++) begin
      drive_ack(NODE, 8'(core), 8'd6, ACK_CLEAN, 1'b1);
      @(negedge clk);
      if (core == 12) begin
        drive_ack(NODE, 8'(core), 8'd6, ACK_CLEAN, 1'b1);
        @(negedge clk);
      end
    end
    ack_valid = 1'b0;
    ack(NODE, 8'd0, 8'd7, ACK_DIRTY);
    ack(NODE, 8'd31, 8'd8, ACK_CLEAN);
    ack(NODE, 8'd31, 8'd8, ACK_CLEAN);
    drain(8);
    checks++;
    if (completions_seen != 4) begin
      fail($sformatf("%0d completions, expected 4", completions_seen));
    end
  endtask

  // Directed: acknowledges and credits before the sweep ends are ignored
  task automatic test_not_ready();
    int errors_before;
    reset_all();
    errors_before = errors_seen;
    idle(2);
    @(negedge clk);
    drive_ack(NODE, 8'd1, 8'd2, ACK_CLEAN, 1'b0);
    snp_credit = 1'b1;
    @(negedge clk);
    ack_valid = 1'b0;
    snp_credit = 1'b0;
    idle(4);
    checks++;
    if (errors_seen != errors_before) begin
      fail("acknowledge taken while the banks were not ready");
    end
    banks_ready = 1'b1;
    cfg_credits = 6'd3;
    idle(2);
    ack(NODE, 8'd1, 8'd2, ACK_CLEAN);
    drain(6);
    checks++;
    if (errors_seen != errors_before + 1) begin
      fail($sformatf("%0d acknowledge errors after the sweep, expected 1", errors_seen - errors_before));
    end
  endtask

  // Random traffic against the reference state
  task automatic test_random(input int cycles);
    int free_list [$];
    int sent_list [$];
    bit last_ok_valid = 1'b0;
    logic [7:0] last_src = '0;
    logic [7:0] last_id = '0;
    cfg_credits = 6'd3;
    cfg_enable = 1'b1;
    for (int i = 0; i < RECALLS; i++) begin
      free_list.push_back(i);
    end
    @(negedge clk);
    repeat (cycles) begin
      int pick;
      int roll;
      logic [CORES-1:0] targets;

      // Indexes come back after their completion
      for (int i = 0; i < RECALLS; i++) begin
        if (!ref_busy[i] && !(i inside {free_list})) begin
          free_list.push_back(i);
        end
      end

      rc_valid = 1'b0;
      if (free_list.size() != 0 && $urandom_range(0, 99) < 20) begin
        pick = $urandom_range(0, free_list.size() - 1);
        roll = free_list[pick];
        free_list.delete(pick);
        case ($urandom_range(0, 2))
          0: targets = 32'h1 << $urandom_range(0, 31);
          1: targets = 32'hFFFF_FFFF;
          default: targets = $urandom() | 32'h1;
        endcase
        put_recall(roll, targets, (targets == 32'hFFFF_FFFF) ? SNOOP_INVALIDATE_ERROR : 2'($urandom_range(1, 2)));
      end

      snp_credit = 1'b0;
      if (outstanding > 0 && $urandom_range(0, 99) < 25) begin
        snp_credit = 1'b1;
        outstanding--;
      end

      ack_valid = 1'b0;
      sent_list.delete();
      for (int i = 0; i < RECALLS; i++) begin
        if (ref_active[i] && ref_sent[i]) begin
          sent_list.push_back(i);
        end
      end
      roll = $urandom_range(0, 99);
      if (last_ok_valid && roll < 8) begin
        drive_ack(NODE, last_src, last_id, ACK_CLEAN, 1'b1);
        last_ok_valid = 1'b0;
      end else if (sent_list.size() != 0 && roll < 70) begin
        int index;
        int core;
        index = sent_list[$urandom_range(0, sent_list.size() - 1)];
        core = $urandom_range(0, 31);
        if ($urandom_range(0, 9) != 0) begin
          while (!ref_pending[index][core]) begin
            core = (core + 1) % CORES;
          end
        end
        drive_ack(NODE, 8'(core), 8'(index), 8'($urandom_range(0, 2)), 1'b1);
        last_ok_valid = 1'b1;
        last_src = 8'(core);
        last_id = 8'(index);
      end else if (roll < 75) begin
        drive_ack(NODE ^ 8'($urandom_range(1, 255)), 8'($urandom()), 8'($urandom()), 8'($urandom()), 1'b1);
      end
      @(negedge clk);
    end
    rc_valid = 1'b0;
    ack_valid = 1'b0;
    snp_credit = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < RECALLS; i++) begin
      ref_active[i] = 1'b0;
      ref_sent[i] = 1'b0;
      ref_busy[i] = 1'b0;
    end
    idle(4);
    rst_n = 1'b1;
    idle(2);

    // Before the sweep ends
    drive_ack(NODE, 8'd0, 8'd0, ACK_CLEAN, 1'b0);
    snp_credit = 1'b1;
    @(negedge clk);
    ack_valid = 1'b0;
    snp_credit = 1'b0;
    idle(3);
    banks_ready = 1'b1;
    idle(2);

    test_credits();
    test_acks();
    test_not_ready();
    test_random(20000);

    // Let everything finish, returning every credit
    repeat (4000) begin
      @(negedge clk);
      snp_credit = 1'b0;
      ack_valid = 1'b0;
      if (outstanding > 0) begin
        snp_credit = 1'b1;
        outstanding--;
      end
      for (int i = 0; i < RECALLS; i++) begin
        if (ref_active[i] && ref_sent[i] && !ack_valid) begin
          for (int core = 0; core < CORES; core++) begin
            if (ref_pending[i][core] && !ack_valid) begin
              drive_ack(NODE, 8'(core), 8'(i), ACK_CLEAN, 1'b1);
            end
          end
        end
      end
    end
    @(negedge clk);
    ack_valid = 1'b0;
    snp_credit = 1'b0;
    drain(10);
    for (int i = 0; i < RECALLS; i++) begin
      if (ref_active[i]) begin
        fail($sformatf("recall %0d never completed", i));
      end
    end

    $display("snoops %0d, completions %0d, acknowledge errors %0d", snoops_seen, completions_seen, errors_seen);
    $display("%0d passed, %0d failed", (checks > failures) ? checks - failures : 0, failures);
    if (failures == 0) begin
      $display("HEAD UNIT PASS");
    end else begin
      $display("HEAD UNIT FAIL");
      $fatal(1, "head unit bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("HEAD UNIT FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
