// Unit testbench of the filter bank, checked against a reference model
`timescale 1ns / 1ps

module sf_bank_unit_tb;
  import sf_pkg::*;

  typedef struct packed {
    logic            hit;
    logic            alloc;
    logic [31:0]     sharers;
    logic            err_tag;
    logic            err_row;
    logic [3:0]      way;
    logic            vic_valid;
    logic [25:0]     vic_tag;
    logic [31:0]     vic_sharers;
    logic [1:0]      vic_opcode;
  } result_t;

  // Clock and design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init_done;
  logic lk_valid = 1'b0;
  logic [SET_BITS-1:0] lk_set = '0;
  logic [TAG_BITS-1:0] lk_tag = '0;
  logic [1:0] lk_op = '0;
  logic [CORE_BITS-1:0] lk_core = '0;
  logic [1:0] lk_inject = '0;
  logic rt_valid;
  logic rt_hit;
  logic rt_alloc;
  logic [CORES-1:0] rt_sharers;
  logic rt_err_tag;
  logic rt_err_row;
  logic [3:0] rt_way;
  logic rt_vic_valid;
  logic [TAG_BITS-1:0] rt_vic_tag;
  logic [CORES-1:0] rt_vic_sharers;
  logic [1:0] rt_vic_opcode;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;

  sf_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .lk_valid       (lk_valid),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (rt_valid),
    .rt_hit         (rt_hit),
    .rt_alloc       (rt_alloc),
    .rt_sharers     (rt_sharers),
    .rt_err_tag     (rt_err_tag),
    .rt_err_row     (rt_err_row),
    .rt_way         (rt_way),
    .rt_vic_valid   (rt_vic_valid),
    .rt_vic_tag     (rt_vic_tag),
    .rt_vic_sharers (rt_vic_sharers),
    .rt_vic_opcode  (rt_vic_opcode),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // Reference model of the sets
  logic [ENTRY_WIDTH-1:0] model [SETS][WAYS];

  int errors = 0;
  int checked = 0;
  int cycle = 0;

  // Coverage of the cases that the run must reach
  int seen_hit = 0;
  int seen_alloc_free = 0;
  int seen_victim_shared = 0;
  int seen_victim_unique = 0;
  int seen_victim_tie = 0;
  int seen_err_tag = 0;
  int seen_err_row = 0;
  int seen_evict_empty = 0;
  int seen_query_hit = 0;
  int seen_keep_unique = 0;
  int seen_gap2 = 0;
  int seen_gap4 = 0;
  int seen_two_bad = 0;

  function automatic logic [ENTRY_WIDTH-1:0] make_entry(logic [25:0] tag, logic [1:0] state,
                                                        logic [31:0] sharers);
    return {^sharers[31:16], ^sharers[15:0], ^state, ^tag, sharers, state, tag};
  endfunction

  function automatic result_t model_lookup(int set, logic [25:0] tag, logic [1:0] op, int core,
                                           logic [1:0] inject);
    result_t r;
    logic [ENTRY_WIDTH-1:0] e;
    logic [31:0] mask;
    logic [31:0] sharers;
    int bad_tag;
    int bad_row;
    int hit_way;
    int target;
    int fewest;
    int ties;
    logic write;
    r = '0;
    mask = 32'd1 << core;
    bad_tag = -1;
    bad_row = -1;
    hit_way = -1;
    write = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      e = model[set][w];
      if (bad_tag < 0 && (^e[25:0]) != e[60]) bad_tag = w;
      if (bad_row < 0 && ((^e[27:26]) != e[61] || (^e[43:28]) != e[62] || (^e[59:44]) != e[63]))
        bad_row = w;
      if (hit_way < 0 && e[27:26] != 2'd0 && e[25:0] == tag) hit_way = w;
    end
    if (bad_tag >= 0) begin
      r.err_tag = 1'b1;
      r.way = 4'(bad_tag);
      r.vic_tag = model[set][bad_tag][25:0];
      model[set][bad_tag] = '0;
      seen_err_tag++;
      return r;
    end
    if (bad_row >= 0) begin
      e = model[set][bad_row];
      r.err_row = 1'b1;
      r.way = 4'(bad_row);
      r.vic_valid = 1'b1;
      r.vic_tag = e[25:0];
      r.vic_sharers = '1;
      r.vic_opcode = 2'd3;
      model[set][bad_row] = '0;
      seen_err_row++;
      return r;
    end
    if (hit_way >= 0) begin
      e = model[set][hit_way];
      sharers = e[59:28];
      r.hit = 1'b1;
      r.way = 4'(hit_way);
      r.sharers = sharers;
      seen_hit++;
      target = hit_way;
      case (op)
        2'd0: begin
          if (sharers == mask && e[27:26] == 2'd2) seen_keep_unique++;
          e = make_entry(tag, sharers == mask ? e[27:26] : 2'd1, sharers | mask);
          write = 1'b1;
        end
        2'd1: begin
          e = make_entry(tag, 2'd2, mask);
          write = 1'b1;
        end
        2'd2: begin
          e = make_entry(tag, e[27:26], sharers & ~mask);
          if ((sharers & ~mask) == 0) begin
            e = '0;
            seen_evict_empty++;
          end
          write = 1'b1;
        end
        default: seen_query_hit++;
      endcase
    end
    else if (op == 2'd0 || op == 2'd1) begin
      target = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (target < 0 && model[set][w][27:26] == 2'd0) target = w;
      end
      if (target >= 0) begin
        seen_alloc_free++;
      end
      else begin
        fewest = 99;
        ties = 0;
        for (int w = 0; w < WAYS; w++) begin
          if ($countones(model[set][w][59:28]) < fewest) begin
            fewest = $countones(model[set][w][59:28]);
            target = w;
          end
        end
        for (int w = 0; w < WAYS; w++) begin
          if ($countones(model[set][w][59:28]) == fewest) ties++;
        end
        if (ties > 1) seen_victim_tie++;
        e = model[set][target];
        r.vic_valid = 1'b1;
        r.vic_tag = e[25:0];
        r.vic_sharers = e[59:28];
        r.vic_opcode = e[27:26] == 2'd2 ? 2'd2 : 2'd1;
        if (e[27:26] == 2'd2) seen_victim_unique++;
        else seen_victim_shared++;
      end
      r.alloc = 1'b1;
      r.way = 4'(target);
      e = make_entry(tag, 2'd2, mask);
      write = 1'b1;
    end
    if (write) begin
      if (inject == 2'd1) e[60] = ~e[60];
      if (inject == 2'd2) e[62] = ~e[62];
      model[set][target] = e;
    end
    return r;
  endfunction

  // Expected returns, checked at the negative edge three cycles after the lookup's B0 edge
  result_t expected [$];
  int expected_cycle [$];

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    result_t seen;
    seen = {rt_hit, rt_alloc, rt_sharers, rt_err_tag, rt_err_row, rt_way, rt_vic_valid, rt_vic_tag,
            rt_vic_sharers, rt_vic_opcode};
    if (expected_cycle.size() > 0 && expected_cycle[0] == cycle) begin
      if (!rt_valid || seen !== expected[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL cycle %0d: return valid %b\n  seen     %p\n  expected %p", cycle, rt_valid,
                   seen, expected[0]);
        end
      end
      checked++;
      void'(expected.pop_front());
      void'(expected_cycle.pop_front());
    end
    else if (rst_n || cycle > 0) begin
      if (rt_valid !== 1'b0 || seen !== '0) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL cycle %0d: return not zero without a lookup: valid %b %p", cycle, rt_valid,
                   seen);
        end
      end
    end
  end

  // Backdoor views of the macros
  event scan_macros;
  event load_set;
  int load_set_index;
  int dirty_rows [MACROS];
  int stale_rows [MACROS];
  int sweep_writes [MACROS];
  bit sweeping = 1'b0;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    always @(load_set) begin
      dut.g_slice[m].u_slice.u_sram.u_macro.mem[load_set_index] =
        {model[load_set_index][2*m+1], model[load_set_index][2*m]};
    end

    always @(scan_macros) begin
      dirty_rows[m] = 0;
      stale_rows[m] = 0;
      for (int i = 0; i < SETS; i++) begin
        if (dut.g_slice[m].u_slice.u_sram.u_macro.mem[i] !== '0) dirty_rows[m]++;
        if (dut.g_slice[m].u_slice.u_sram.u_macro.mem[i] !== {model[i][2*m+1], model[i][2*m]})
          stale_rows[m]++;
      end
    end

    always @(posedge clk) begin
      if (sweeping && dut.g_slice[m].u_slice.u_sram.write) begin
        if (dut.g_slice[m].u_slice.u_sram.address != 8'(sweep_writes[m])) begin
          errors++;
          $display("FAIL sweep of macro %0d writes row %0d in place of %0d", m,
                   dut.g_slice[m].u_slice.u_sram.address, sweep_writes[m]);
        end
        if (dut.g_slice[m].u_slice.u_sram.write_data != '0) begin
          errors++;
          $display("FAIL sweep of macro %0d writes nonzero data", m);
        end
        sweep_writes[m]++;
      end
    end
  end

  function automatic int count_dirty();
    int total;
    total = 0;
    for (int m = 0; m < MACROS; m++) total += dirty_rows[m];
    return total;
  endfunction

  // Stimulus
  int previous_set = -1;
  int previous_gap = 4;
  logic [25:0] tag_pool [24];
  int hot_sets [3];

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      lk_valid <= 1'b0;
      lk_set <= 8'($urandom);
      lk_tag <= 26'($urandom);
      lk_op <= 2'($urandom);
      lk_core <= 5'($urandom);
      lk_inject <= 2'($urandom);
    end
  endtask

  // One lookup, followed by gap - 1 idle cycles on the bus
  task automatic lookup(int set, logic [25:0] tag, logic [1:0] op, int core, logic [1:0] inject,
                        int gap);
    @(negedge clk);
    lk_valid <= 1'b1;
    lk_set <= 8'(set);
    lk_tag <= tag;
    lk_op <= op;
    lk_core <= 5'(core);
    lk_inject <= inject;
    expected.push_back(model_lookup(set, tag, op, core, inject));
    expected_cycle.push_back(cycle + 4);
    previous_set = set;
    if (gap == 2) seen_gap2++;
    if (gap == 4) seen_gap4++;
    idle(gap - 1);
  endtask

  // Wait for the last return, then compare every row of every macro with the model
  task automatic drain();
    int stale;
    idle(6);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d returns never came", expected.size());
      expected.delete();
      expected_cycle.delete();
    end
    -> scan_macros;
    #0.1;
    stale = 0;
    for (int m = 0; m < MACROS; m++) stale += stale_rows[m];
    if (stale != 0) begin
      errors++;
      $display("FAIL %0d macro rows differ from the model", stale);
    end
  endtask

  // Reset, then the sweep, which must zero every row and raise init_done after 256 cycles
  task automatic reset_and_sweep(int low_cycles);
    int wait_cycles;
    @(negedge clk);
    rst_n <= 1'b0;
    expected.delete();
    expected_cycle.delete();
    repeat (low_cycles) @(negedge clk);
    if (init_done !== 1'b0) begin
      errors++;
      $display("FAIL init_done high in reset");
    end
    -> scan_macros;
    #0.1;
    if (count_dirty() == 0) begin
      errors++;
      $display("FAIL macros already clear before the sweep, so the sweep test is vacuous");
    end
    for (int m = 0; m < MACROS; m++) sweep_writes[m] = 0;
    rst_n <= 1'b1;
    sweeping = 1'b1;
    wait_cycles = 0;
    while (init_done !== 1'b1 && wait_cycles < 400) begin
      idle(1);
      wait_cycles++;
    end
    sweeping = 1'b0;
    if (wait_cycles != 257) begin
      errors++;
      $display("FAIL init_done after %0d cycles, expected 257", wait_cycles);
    end
    -> scan_macros;
    #0.1;
    if (count_dirty() != 0) begin
      errors++;
      $display("FAIL %0d rows not zero after the sweep", count_dirty());
    end
    for (int m = 0; m < MACROS; m++) begin
      if (sweep_writes[m] != SETS) begin
        errors++;
        $display("FAIL macro %0d took %0d sweep writes", m, sweep_writes[m]);
      end
    end
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) model[s][w] = '0;
    end
    $display("sweep: init_done %0d cycles after reset release, all %0d rows of %0d macros zero",
             wait_cycles, SETS, MACROS);
  endtask

  task automatic expect_last(string what, logic cond);
    if (!cond) begin
      errors++;
      $display("FAIL directed: %s", what);
    end
  endtask

  // Known sequences on a few sets, with the outcome checked by hand as well as by the model
  task automatic directed();
    result_t r;
    int set;
    set = 5;
    lookup(set, 26'h0000a11, LOOKUP_READ_SHARED, 1, INJECT_NONE, 4);
    r = expected[$];
    expect_last("first fill takes way 0", r.alloc && r.way == 0 && !r.vic_valid);
    lookup(set, 26'h0000a11, LOOKUP_READ_SHARED, 2, INJECT_NONE, 4);
    r = expected[$];
    expect_last("second reader hits", r.hit && r.sharers == 32'h2);
    lookup(set, 26'h0000a11, LOOKUP_QUERY, 7, INJECT_NONE, 4);
    r = expected[$];
    expect_last("query sees two sharers", r.hit && r.sharers == 32'h6);
    lookup(set, 26'h0000a11, LOOKUP_EVICT, 1, INJECT_NONE, 4);
    lookup(set, 26'h0000a11, LOOKUP_EVICT, 2, INJECT_NONE, 4);
    lookup(set, 26'h0000a11, LOOKUP_QUERY, 2, INJECT_NONE, 4);
    r = expected[$];
    expect_last("line gone after the last evict", !r.hit && !r.alloc);

    // Fill a set so that way 3 alone has one sharer and ways 1 and 2 tie at two
    set = 9;
    for (int w = 0; w < WAYS; w++) begin
      lookup(set, 26'h100 + 26'(w), w % 2 == 0 ? LOOKUP_READ_SHARED : LOOKUP_READ_UNIQUE, w, 0, 4);
    end
    for (int w = 0; w < WAYS; w++) begin
      for (int c = 0; c < (w == 3 ? 0 : w == 1 || w == 2 ? 1 : w + 2); c++) begin
        lookup(set, 26'h100 + 26'(w), LOOKUP_READ_SHARED, 31 - c, INJECT_NONE, 4);
      end
    end
    lookup(set, 26'h2ff, LOOKUP_READ_UNIQUE, 4, INJECT_NONE, 4);
    r = expected[$];
    expect_last("victim is way 3, a UNIQUE line with one sharer",
                r.alloc && r.way == 3 && r.vic_valid && r.vic_tag == 26'h103 && r.vic_opcode == 2 &&
                r.vic_sharers == 32'h8);
    lookup(set, 26'h2ff, LOOKUP_READ_SHARED, 5, INJECT_NONE, 4);
    lookup(set, 26'h3ff, LOOKUP_READ_UNIQUE, 4, INJECT_NONE, 4);
    r = expected[$];
    expect_last("victim is way 1, the lowest of three SHARED lines with two sharers",
                r.alloc && r.way == 1 && r.vic_valid && r.vic_tag == 26'h101 && r.vic_opcode == 1);

    // Tag parity: injected on a fill, found and cleared by the next lookup of the set
    set = 17;
    lookup(set, 26'h0bad, LOOKUP_READ_SHARED, 3, INJECT_TAG, 4);
    lookup(set, 26'h0bad, LOOKUP_QUERY, 3, INJECT_NONE, 4);
    r = expected[$];
    expect_last("tag parity error on way 0", r.err_tag && r.way == 0 && !r.hit && !r.vic_valid);
    lookup(set, 26'h0bad, LOOKUP_QUERY, 3, INJECT_NONE, 4);
    r = expected[$];
    expect_last("way cleared after the tag error", r == '0);

    // Sharer parity: injected on a hit, recalled from every core
    lookup(set, 26'h0bee, LOOKUP_READ_SHARED, 3, INJECT_NONE, 4);
    lookup(set, 26'h0bee, LOOKUP_READ_SHARED, 8, INJECT_SHARERS, 4);
    lookup(set, 26'h0123, LOOKUP_EVICT, 3, INJECT_NONE, 4);
    r = expected[$];
    expect_last("sharer parity error recalled",
                r.err_row && r.vic_valid && r.vic_tag == 26'h0bee && r.vic_sharers == '1 &&
                r.vic_opcode == 3);

    // Injection on a lookup that writes nothing is dropped
    lookup(set, 26'h0bee, LOOKUP_QUERY, 3, INJECT_TAG, 4);
    lookup(set, 26'h0bee, LOOKUP_EVICT, 3, INJECT_SHARERS, 4);
    lookup(set, 26'h0bee, LOOKUP_QUERY, 3, INJECT_NONE, 2);
    r = expected[$];
    expect_last("dropped injections leave no error", r == '0);

    // Ways damaged in two bits of one parity group, which parity cannot see, loaded behind the
    // bank. The lowest invalid way is taken even if it still has sharers, and in a full set a
    // valid way with no sharers is the victim.
    set = 33;
    for (int w = 0; w < WAYS; w++) begin
      model[set][w] = make_entry(26'h300 + 26'(w), 2'd1, 32'h3 << w);
    end
    model[set][6] = make_entry(26'h306, 2'd1, 32'h0);
    model[set][2] = make_entry(26'h302, 2'd0, 32'h3);
    model[set][5] = '0;
    load_set_index = set;
    -> load_set;
    #0.1;
    lookup(set, 26'h3a0, LOOKUP_READ_SHARED, 9, INJECT_NONE, 4);
    r = expected[$];
    expect_last("invalid way with sharers taken first", r.alloc && r.way == 2 && !r.vic_valid);
    lookup(set, 26'h3a1, LOOKUP_READ_SHARED, 9, INJECT_NONE, 4);
    r = expected[$];
    expect_last("next invalid way taken", r.alloc && r.way == 5 && !r.vic_valid);
    lookup(set, 26'h3a2, LOOKUP_READ_UNIQUE, 9, INJECT_NONE, 4);
    r = expected[$];
    expect_last("valid way with no sharers is the victim, ahead of the new lines with one",
                r.alloc && r.way == 6 && r.vic_valid && r.vic_tag == 26'h306 && r.vic_sharers == '0 &&
                r.vic_opcode == 1);
    two_bad_ways();
    every_way();
    drain();
  endtask

  // The way of every allocation, loaded behind the bank in one set a case: each way as the
  // lowest invalid way with another hole above it, and each way as the victim with the fewest
  // sharers, alone and tied with a way above it. The return carries the way number, which the
  // top takes only into the error capture, so only this bench sees it for an allocation.
  task automatic every_way();
    result_t r;
    int set;
    int other;
    for (int v = 0; v < WAYS; v++) begin
      for (int kind = 0; kind < 3; kind++) begin
        set = 60 + 3 * v + kind;
        other = v + 1 + (v + kind) % (WAYS - 1);
        for (int w = 0; w < WAYS; w++) begin
          model[set][w] = make_entry(26'h700 + 26'(32 * v + w), w % 2 == 0 ? 2'd1 : 2'd2,
                                     32'h3 << (w % 31));
        end
        if (kind == 0) begin
          model[set][v] = '0;
          if (other < WAYS) model[set][other] = '0;
        end
        else begin
          model[set][v] = make_entry(26'h700 + 26'(32 * v + v), 2'd1, 32'h1 << (v + 3));
          if (kind == 2 && other < WAYS)
            model[set][other] = make_entry(26'h700 + 26'(32 * v + other), 2'd2, 32'h1 << (other % 31));
        end
        load_set_index = set;
        -> load_set;
        #0.1;
        lookup(set, 26'h3300000 + 26'(v), kind == 1 ? LOOKUP_READ_UNIQUE : LOOKUP_READ_SHARED, v, INJECT_NONE, 2);
        r = expected[$];
        expect_last($sformatf("%s way %0d", kind == 0 ? "lowest invalid" : kind == 1 ? "victim" : "tied victim", v),
                    r.alloc && r.way == 4'(v) && r.vic_valid == (kind != 0) &&
                    (kind == 0 || r.vic_tag == 26'h700 + 26'(32 * v + v)));
      end
    end
  endtask

  // Two bad ways in one set, loaded behind the bank, which the ports cannot make. The interface's
  // parity rules: a lookup acts on at most one bad way, a tag error before a state or sharer
  // error, the lowest way among errors of one kind, and the other bad way stays as it is until
  // a later lookup of the set. A way whose tag and sharer parity both fail has a tag error. The
  // ways are chosen from WAYS, so the case runs at 8, 12 and 16 ways.
  logic [25:0] tag_of_way [WAYS];

  task automatic load_bad_set(int set, int tag_way, int row_way, int second_way, bit second_tag);
    for (int w = 0; w < WAYS; w++) begin
      model[set][w] = make_entry(26'h500 + 26'(16 * set + w), w % 3 == 0 ? 2'd2 : 2'd1,
                                 32'h1 << w | 32'h1 << (31 - w));
    end
    if (tag_way >= 0) model[set][tag_way][60] = ~model[set][tag_way][60];
    if (row_way >= 0) model[set][row_way][62] = ~model[set][row_way][62];
    if (second_way >= 0) begin
      if (second_tag) model[set][second_way][7] = ~model[set][second_way][7];
      else model[set][second_way][61] = ~model[set][second_way][61];
    end
    for (int w = 0; w < WAYS; w++) tag_of_way[w] = model[set][w][25:0];
    load_set_index = set;
    -> load_set;
    #0.1;
  endtask

  task automatic two_bad_ways();
    result_t r;
    int set;
    int low;
    int high;
    // Two state or sharer errors in ways of different macros: the lower first, met by a hit and
    // then by an allocating miss with an injection, which it drops; each is recalled from every
    // core and written invalid
    set = 41;
    low = 1;
    high = WAYS - 4;
    load_bad_set(set, -1, high, low, 1'b0);
    lookup(set, tag_of_way[high], LOOKUP_READ_SHARED, 6, INJECT_NONE, 4);
    r = expected[$];
    expect_last("two row errors: the lower way first",
                r.err_row && r.way == 4'(low) && r.vic_valid && r.vic_tag == tag_of_way[low] &&
                r.vic_sharers == '1 && r.vic_opcode == 3 && !r.hit && !r.alloc);
    lookup(set, 26'h3ffffff, LOOKUP_READ_UNIQUE, 6, INJECT_TAG, 4);
    r = expected[$];
    expect_last("two row errors: the higher way at the next lookup, the injection dropped",
                r.err_row && r.way == 4'(high) && r.vic_tag == tag_of_way[high] && !r.alloc);
    lookup(set, tag_of_way[high], LOOKUP_QUERY, 6, INJECT_NONE, 4);
    r = expected[$];
    expect_last("two row errors: set clean after two lookups", r == '0);

    // Both ways of one macro row, which the write of the first puts back around the second
    set = 42;
    low = WAYS / 2;
    load_bad_set(set, -1, low, low + 1, 1'b0);
    lookup(set, tag_of_way[0], LOOKUP_EVICT, 0, INJECT_SHARERS, 4);
    r = expected[$];
    expect_last("one macro row: the even way first", r.err_row && r.way == 4'(low) && r.vic_tag == tag_of_way[low]);
    lookup(set, tag_of_way[low + 1], LOOKUP_QUERY, 9, INJECT_NONE, 4);
    r = expected[$];
    expect_last("one macro row: the odd way still bad after the write of the even one",
                r.err_row && r.way == 4'(low + 1) && r.vic_tag == tag_of_way[low + 1]);

    // A tag error in a higher way goes before a sharer error in a lower one
    set = 43;
    high = WAYS - 3;
    load_bad_set(set, high, 2, -1, 1'b0);
    lookup(set, tag_of_way[2], LOOKUP_READ_SHARED, 1, INJECT_NONE, 4);
    r = expected[$];
    expect_last("tag error in the higher way before the row error at way 2",
                r.err_tag && r.way == 4'(high) && r.vic_tag == tag_of_way[high] && !r.vic_valid && !r.err_row);
    lookup(set, tag_of_way[2], LOOKUP_READ_SHARED, 1, INJECT_NONE, 4);
    r = expected[$];
    expect_last("then the row error at way 2", r.err_row && r.way == 2 && r.vic_valid);
    lookup(set, tag_of_way[high], LOOKUP_QUERY, 1, INJECT_NONE, 4);
    r = expected[$];
    expect_last("tag and row errors: set clean after two lookups", r == '0);

    // Tag and sharer errors in the two ways of one macro, the tag error in the odd way
    set = 44;
    load_bad_set(set, 7, 6, -1, 1'b0);
    lookup(set, tag_of_way[6], LOOKUP_QUERY, 3, INJECT_NONE, 4);
    r = expected[$];
    expect_last("one macro: the tag error at way 7 first", r.err_tag && r.way == 7 && !r.err_row);
    lookup(set, tag_of_way[6], LOOKUP_QUERY, 3, INJECT_NONE, 4);
    r = expected[$];
    expect_last("one macro: then the row error at way 6", r.err_row && r.way == 6);

    // A way with both kinds counts as a tag error, ahead of a row error in a lower way
    set = 45;
    load_bad_set(set, 4, 4, 1, 1'b0);
    lookup(set, 26'h2222222, LOOKUP_READ_SHARED, 2, INJECT_NONE, 4);
    r = expected[$];
    expect_last("both kinds in way 4: a tag error", r.err_tag && r.way == 4 && r.vic_tag == tag_of_way[4]);
    lookup(set, 26'h2222222, LOOKUP_READ_SHARED, 2, INJECT_NONE, 4);
    r = expected[$];
    expect_last("then the row error at way 1", r.err_row && r.way == 1);

    // Two tag errors, the lower first
    set = 46;
    high = WAYS - 1;
    load_bad_set(set, high, -1, 2, 1'b1);
    lookup(set, tag_of_way[high], LOOKUP_READ_UNIQUE, 4, INJECT_NONE, 4);
    r = expected[$];
    expect_last("two tag errors: way 2 first", r.err_tag && r.way == 2 && r.vic_tag == tag_of_way[2]);
    lookup(set, tag_of_way[high], LOOKUP_READ_UNIQUE, 4, INJECT_NONE, 4);
    r = expected[$];
    expect_last("two tag errors: then the last way", r.err_tag && r.way == 4'(high) && r.vic_tag == tag_of_way[high]);
    seen_two_bad++;
  endtask

  task automatic random_traffic(int count, bit flip);
    int set;
    int gap;
    int pick;
    logic [1:0] op;
    logic [1:0] inject;
    int core;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(0, 99);
      gap = pick < 45 ? 2 : pick < 90 ? 4 : $urandom_range(5, 7);
      do begin
        set = $urandom_range(0, 99) < 70 ? hot_sets[$urandom_range(0, 2)] : $urandom_range(0, 255);
      end while (previous_gap == 2 && set == previous_set);
      pick = $urandom_range(0, 99);
      op = pick < 35 ? LOOKUP_READ_SHARED : pick < 50 ? LOOKUP_READ_UNIQUE :
           pick < 85 ? LOOKUP_EVICT : LOOKUP_QUERY;
      pick = $urandom_range(0, 99);
      inject = pick < 2 ? INJECT_TAG : pick < 4 ? INJECT_SHARERS : INJECT_NONE;
      core = $urandom_range(0, 99) < 60 ? $urandom_range(0, 3) : $urandom_range(0, 31);
      // The gap runs from this lookup to the next, so the same-set rule looks one lookup back.
      lookup(set, tag_pool[$urandom_range(0, 23)], op, core, inject, gap);
      previous_gap = gap;
      if (flip && n == count / 2) begin
        dut.g_slice[0].u_slice.u_sram.u_macro.mem[hot_sets[0]][40] =
          ~dut.g_slice[0].u_slice.u_sram.u_macro.mem[hot_sets[0]][40];
        $display("flipped bit 40 of macro 0 row %0d behind the model", hot_sets[0]);
      end
    end
    drain();
  endtask

  // Lookups that break the foot's rules, for the assertions
  task automatic broken(string name);
    case (name)
      "early": begin
        @(negedge clk);
        rst_n <= 1'b0;
        idle(8);
        rst_n <= 1'b1;
        idle(10);
        lookup(1, 26'h1, LOOKUP_QUERY, 0, INJECT_NONE, 4);
      end
      "gap1": begin
        lookup(1, 26'h1, LOOKUP_QUERY, 0, INJECT_NONE, 1);
        lookup(2, 26'h1, LOOKUP_QUERY, 0, INJECT_NONE, 4);
      end
      "gap2_same_set": begin
        lookup(1, 26'h1, LOOKUP_READ_SHARED, 0, INJECT_NONE, 2);
        lookup(1, 26'h1, LOOKUP_QUERY, 0, INJECT_NONE, 4);
      end
      "gap3": begin
        lookup(1, 26'h1, LOOKUP_READ_SHARED, 0, INJECT_NONE, 3);
        lookup(2, 26'h1, LOOKUP_QUERY, 0, INJECT_NONE, 4);
      end
      default: $fatal(1, "unknown broken case %s", name);
    endcase
    drain();
  endtask

  string broken_case;
  int lookups;

  initial begin
    if (!$value$plusargs("lookups=%d", lookups)) lookups = 20000;
    for (int i = 0; i < 24; i++) tag_pool[i] = 26'($urandom);
    for (int i = 0; i < 3; i++) hot_sets[i] = 16 * i + 40;
    $display("bank unit test, %0d ways in %0d macros", WAYS, MACROS);

    reset_and_sweep(10);
    if ($value$plusargs("broken=%s", broken_case)) begin
      broken(broken_case);
      $display("broken case %s ran without an assertion", broken_case);
      $finish;
    end
    directed();
    random_traffic(lookups, $test$plusargs("flip"));

    // A second reset with a lookup in flight, and traffic again
    lookup(hot_sets[1], tag_pool[0], LOOKUP_READ_SHARED, 0, INJECT_NONE, 2);
    reset_and_sweep(8);
    random_traffic(lookups / 4, 1'b0);

    $display("checked %0d returns, gaps of 2: %0d, of 4: %0d", checked, seen_gap2, seen_gap4);
    $display("seen: hit %0d, fill of an invalid way %0d, victim SHARED %0d, UNIQUE %0d, tie %0d",
             seen_hit, seen_alloc_free, seen_victim_shared, seen_victim_unique, seen_victim_tie);
    $display("seen: tag error %0d, row error %0d, evict to invalid %0d, query hit %0d",
             seen_err_tag, seen_err_row, seen_evict_empty, seen_query_hit);
    $display("seen: RS hit on the only sharer kept UNIQUE %0d, sets with two bad ways %0d", seen_keep_unique,
             seen_two_bad * 6);
    if (seen_hit == 0 || seen_alloc_free == 0 || seen_victim_shared == 0 || seen_victim_unique == 0 ||
        seen_victim_tie == 0 || seen_err_tag == 0 || seen_err_row == 0 || seen_evict_empty == 0 ||
        seen_query_hit == 0 || seen_keep_unique == 0 || seen_gap2 == 0 || seen_gap4 == 0 ||
        seen_two_bad == 0) begin
      errors++;
      $display("FAIL a case was never reached");
    end
    if (errors != 0) begin
      $fatal(1, "bank unit test failed with %0d errors", errors);
    end
    $display("PASS bank unit test");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "bank unit test timed out");
  end

endmodule
