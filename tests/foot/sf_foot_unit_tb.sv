// Unit testbench of sf_foot, with models of the banks and the head

module sf_foot_unit_tb;

  import sf_pkg::*;

  localparam int MODEL_WAYS = 2;
  localparam logic [4:0] SLICE = 5'd9;

  // Clock, reset and edge count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Foot ports
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [47:0] req_addr = '0;
  logic [7:0]  req_opcode = '0;
  logic [7:0]  req_core = '0;
  logic [15:0] req_txn = '0;
  logic        rsp_valid;
  logic [15:0] rsp_txn;
  logic [7:0]  rsp_core;
  logic [7:0]  rsp_status;
  logic [31:0] rsp_sharers;
  logic        cfg_enable = 1'b0;
  logic [4:0]  cfg_slice_id = SLICE;
  logic [5:0]  cfg_reserve = 6'd4;
  logic [1:0]  cfg_inject = 2'd0;
  logic        inject_taken;
  logic        banks_ready = 1'b0;
  logic [6:0]  status_free_recalls;
  logic [7:0]  lk_valid;
  logic [7:0]  lk_set;
  logic [25:0] lk_tag;
  logic [1:0]  lk_op;
  logic [4:0]  lk_core;
  logic [1:0]  lk_inject;
  logic        rc_valid;
  logic [5:0]  rc_index;
  logic [41:0] rc_line;
  logic [31:0] rc_targets;
  logic [1:0]  rc_opcode;
  logic [4:0]  rc_entry;
  logic        cp_valid = 1'b0;
  logic [5:0]  cp_index = '0;
  logic        ev_request;
  logic        ev_hit;
  logic        ev_recall;
  logic        ev_replay;
  logic        ev_request_error;
  logic        ev_parity_error;
  logic [1:0]  ev_parity_kind;
  logic [2:0]  ev_parity_bank;
  logic [7:0]  ev_parity_set;
  logic [3:0]  ev_parity_way;
  logic [25:0] ev_parity_tag;

  // Return bus, driven by the bank model
  typedef struct packed {
    logic        valid;
    logic        hit;
    logic        alloc;
    logic [31:0] sharers;
    logic        err_tag;
    logic        err_row;
    logic [3:0]  way;
    logic        vic_valid;
    logic [25:0] vic_tag;
    logic [31:0] vic_sharers;
    logic [1:0]  vic_opcode;
  } back_t;

  back_t bank_stage1 = '0;
  back_t bank_stage2 = '0;
  back_t bank_stage3 = '0;
  back_t bank_stage4 = '0;

  sf_foot dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_addr            (req_addr),
    .req_opcode          (req_opcode),
    .req_core            (req_core),
    .req_txn             (req_txn),
    .rsp_valid           (rsp_valid),
    .rsp_txn             (rsp_txn),
    .rsp_core            (rsp_core),
    .rsp_status          (rsp_status),
    .rsp_sharers         (rsp_sharers),
    .cfg_enable          (cfg_enable),
    .cfg_slice_id        (cfg_slice_id),
    .cfg_reserve         (cfg_reserve),
    .cfg_inject          (cfg_inject),
    .inject_taken        (inject_taken),
    .banks_ready         (banks_ready),
    .status_free_recalls (status_free_recalls),
    .lk_valid            (lk_valid),
    .lk_set              (lk_set),
    .lk_tag              (lk_tag),
    .lk_op               (lk_op),
    .lk_core             (lk_core),
    .lk_inject           (lk_inject),
    .rt_valid            (bank_stage4.valid),
    .rt_hit              (bank_stage4.hit),
    .rt_alloc            (bank_stage4.alloc),
    .rt_sharers          (bank_stage4.sharers),
    .rt_err_tag          (bank_stage4.err_tag),
    .rt_err_row          (bank_stage4.err_row),
    .rt_way              (bank_stage4.way),
    .rt_vic_valid        (bank_stage4.vic_valid),
    .rt_vic_tag          (bank_stage4.vic_tag),
    .rt_vic_sharers      (bank_stage4.vic_sharers),
    .rt_vic_opcode       (bank_stage4.vic_opcode),
    .rc_valid            (rc_valid),
    .rc_index            (rc_index),
    .rc_line             (rc_line),
    .rc_targets          (rc_targets),
    .rc_opcode           (rc_opcode),
    .rc_entry            (rc_entry),
    .cp_valid            (cp_valid),
    .cp_index            (cp_index),
    .ev_request          (ev_request),
    .ev_hit              (ev_hit),
    .ev_recall           (ev_recall),
    .ev_replay           (ev_replay),
    .ev_request_error    (ev_request_error),
    .ev_parity_error     (ev_parity_error),
    .ev_parity_kind      (ev_parity_kind),
    .ev_parity_bank      (ev_parity_bank),
    .ev_parity_set       (ev_parity_set),
    .ev_parity_way       (ev_parity_way),
    .ev_parity_tag       (ev_parity_tag)
  );

  // Errors and test bookkeeping
  int    errors = 0;
  int    passed = 0;
  int    failed = 0;
  int    test_errors = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    test_errors++;
    if (errors <= 30) begin
      $display("ERROR at edge %0d (%s): %s", cycle, test_name, message);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    $display("TEST %s", name);
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  // Tests drive the inputs one time unit after the rising edge, and monitors sample at the edge
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Addresses
  function automatic logic [2:0] bank_of(input logic [47:0] address);
    return address[13:11] ^ address[24:22] ^ address[27:25];
  endfunction

  function automatic logic [47:0] address_of(input logic [25:0] tag, input logic [7:0] set, input logic [2:0] bank,
                                             input logic [4:0] slice = SLICE);
    logic [2:0] field;
    field = bank ^ tag[2:0] ^ tag[5:3];
    return {tag, set, field, slice, 6'h15};
  endfunction

  function automatic logic [1:0] op_of(input logic [7:0] opcode);
    return opcode[1:0] - 2'd1;
  endfunction

  function automatic logic [3:0] error_of(input logic [47:0] address, input logic [7:0] opcode, input logic [7:0] core);
    if (address[10:6] != cfg_slice_id) begin
      return 4'd1;
    end
    if (opcode == 8'd0 || opcode > 8'd4) begin
      return 4'd2;
    end
    if (core >= 8'd32) begin
      return 4'd3;
    end
    return 4'd0;
  endfunction

  // Scoreboard of accepted requests
  typedef struct {
    logic [47:0] address;
    logic [7:0]  opcode;
    logic [7:0]  core;
    logic [3:0]  error;
    int          accepted;
    int          answered;
    bit          done;
  } request_t;

  request_t    book [int];
  int          line_order [logic [41:0]][$];
  logic [41:0] line_of_key [logic [36:0]];
  int          next_txn = 0;
  int          outstanding = 0;
  bit          check_latency = 1'b0;
  int          count_accepted = 0;
  int          count_results = 0;
  int          count_hits = 0;
  int          count_request_errors = 0;

  always @(posedge clk) begin
    if (rst_n && req_valid && req_ready) begin
      request_t request;
      int txn;
      txn = int'(req_txn);
      if (book.exists(txn) && !book[txn].done) begin
        fail($sformatf("transaction %0d accepted twice", txn));
      end
      request.address = req_addr;
      request.opcode = req_opcode;
      request.core = req_core;
      request.error = error_of(req_addr, req_opcode, req_core);
      request.accepted = cycle;
      request.answered = -1;
      request.done = 1'b0;
      book[txn] = request;
      outstanding++;
      count_accepted++;
      if (request.error == 4'd0) begin
        line_order[req_addr[47:6]].push_back(txn);
        line_of_key[{req_addr[47:22], req_addr[21:14], bank_of(req_addr)}] = req_addr[47:6];
      end
    end
  end

  // Driver
  // req_ready depends on registered state only, so it is read before the edge that samples it
  task automatic send(input logic [47:0] address, input logic [7:0] opcode, input logic [7:0] core,
                      input int gap = 0);
    bit taken;
    req_valid = 1'b1;
    req_addr = address;
    req_opcode = opcode;
    req_core = core;
    req_txn = 16'(next_txn);
    taken = 1'b0;
    while (!taken) begin
      taken = req_ready;
      step();
    end
    next_txn = (next_txn + 1) % 65536;
    req_valid = 1'b0;
    if (gap > 0) begin
      step(gap);
    end
  endtask

  // Bank model. It drives the return bus from the B3 edge, three edges after it takes a lookup,
  // from a filter of MODEL_WAYS ways per set so that victims are frequent. It also checks the
  // bank's rules: the spacing of lookups to one bank, one lookup per bank and set until it has
  // returned, and no lookup of a line under recall. Every result is matched to the lookup that
  // the model took six edges before.
  typedef struct packed {
    logic [1:0]  state;
    logic [25:0] tag;
    logic [31:0] sharers;
    logic        bad_tag;
    logic        bad_row;
  } way_t;

  typedef struct packed {
    logic [2:0]  bank;
    logic [7:0]  set;
    logic [25:0] tag;
    logic [1:0]  op;
    logic [4:0]  core;
    back_t       back;
  } lookup_t;

  way_t    filter [BANKS][SETS][MODEL_WAYS];
  int      last_issue [BANKS];
  int      set_busy_until [BANKS][SETS];
  lookup_t result_slot [int];
  lookup_t recall_slot [int];
  int      count_lookups = 0;
  int      count_injected = 0;
  int      count_parity = 0;
  int      count_row_errors = 0;
  int      count_tag_errors = 0;

  // Recall spans by line: the edge the head took the recall and the edge the foot saw its end
  int      recall_start [logic [41:0]];
  int      recall_finish [logic [41:0]];

  function automatic logic [41:0] line_from(input logic [25:0] tag, input logic [7:0] set, input logic [2:0] bank);
    logic [41:0] line;
    line = 42'(address_of(tag, set, bank) >> 6);
    if (line_of_key.exists({tag, set, bank})) begin
      line = line_of_key[{tag, set, bank}];
    end
    return line;
  endfunction

  function automatic back_t bank_lookup(input int bank, input int set, input logic [25:0] tag, input logic [1:0] op,
                                        input logic [4:0] core, input logic [1:0] inject);
    back_t       back;
    int          hit_way;
    int          bad_way;
    int          target;
    logic [31:0] core_bit;
    bit          written;
    back = '0;
    back.valid = 1'b1;
    core_bit = 32'd1 << core;
    written = 1'b0;
    target = 0;

    // Parity first: lowest bad tag, then lowest bad state or sharers
    bad_way = -1;
    for (int w = MODEL_WAYS - 1; w >= 0; w--) begin
      if (filter[bank][set][w].bad_tag) begin
        bad_way = w;
      end
    end
    if (bad_way >= 0) begin
      back.err_tag = 1'b1;
      back.way = 4'(bad_way);
      back.vic_tag = filter[bank][set][bad_way].tag;
      filter[bank][set][bad_way] = '0;
      return back;
    end
    for (int w = MODEL_WAYS - 1; w >= 0; w--) begin
      if (filter[bank][set][w].bad_row) begin
        bad_way = w;
      end
    end
    if (bad_way >= 0) begin
      back.err_row = 1'b1;
      back.way = 4'(bad_way);
      back.vic_valid = 1'b1;
      back.vic_tag = filter[bank][set][bad_way].tag;
      back.vic_sharers = '1;
      back.vic_opcode = SNOOP_INVALIDATE_ERROR;
      filter[bank][set][bad_way] = '0;
      return back;
    end

    hit_way = -1;
    for (int w = 0; w < MODEL_WAYS; w++) begin
      if (filter[bank][set][w].state != STATE_INVALID && filter[bank][set][w].tag == tag) begin
        hit_way = w;
      end
    end

    if (hit_way >= 0) begin
      way_t entry;
      entry = filter[bank][set][hit_way];
      back.hit = 1'b1;
      back.way = 4'(hit_way);
      back.sharers = entry.sharers;
      target = hit_way;
      case (op)
        LOOKUP_READ_SHARED: begin
          if (entry.sharers != core_bit) begin
            entry.state = STATE_SHARED;
          end
          entry.sharers = entry.sharers | core_bit;
          written = 1'b1;
        end
        LOOKUP_READ_UNIQUE: begin
          entry.sharers = core_bit;
          entry.state = STATE_UNIQUE;
          written = 1'b1;
        end
        LOOKUP_EVICT: begin
          entry.sharers = entry.sharers & ~core_bit;
          if (entry.sharers == '0) begin
            entry = '0;
          end else begin
            written = 1'b1;
          end
        end
        default: begin
        end
      endcase
      filter[bank][set][hit_way] = entry;
    end else if (op == LOOKUP_READ_SHARED || op == LOOKUP_READ_UNIQUE) begin
      int fewest;
      target = -1;
      for (int w = MODEL_WAYS - 1; w >= 0; w--) begin
        if (filter[bank][set][w].state == STATE_INVALID) begin
          target = w;
        end
      end
      if (target < 0) begin
        fewest = 99;
        for (int w = 0; w < MODEL_WAYS; w++) begin
          if ($countones(filter[bank][set][w].sharers) < fewest) begin
            fewest = $countones(filter[bank][set][w].sharers);
            target = w;
          end
        end
        back.vic_valid = 1'b1;
        back.vic_tag = filter[bank][set][target].tag;
        back.vic_sharers = filter[bank][set][target].sharers;
        back.vic_opcode = filter[bank][set][target].state == STATE_UNIQUE ? SNOOP_INVALIDATE_DIRTY : SNOOP_INVALIDATE;
      end
      back.alloc = 1'b1;
      back.way = 4'(target);
      filter[bank][set][target] = '{state: STATE_UNIQUE, tag: tag, sharers: core_bit, bad_tag: 1'b0, bad_row: 1'b0};
      written = 1'b1;
    end

    if (written && inject == INJECT_TAG) begin
      filter[bank][set][target].bad_tag = 1'b1;
    end
    if (written && inject == INJECT_SHARERS) begin
      filter[bank][set][target].bad_row = 1'b1;
    end
    return back;
  endfunction

  always @(posedge clk) begin
    back_t back;
    back = '0;
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        last_issue[b] = -100;
        for (int s = 0; s < SETS; s++) begin
          set_busy_until[b][s] = -100;
          for (int w = 0; w < MODEL_WAYS; w++) begin
            filter[b][s][w] = '0;
          end
        end
      end
    end else if (lk_valid != '0) begin
      int          bank;
      int          set;
      logic [41:0] line;
      lookup_t     lookup;
      bank = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (lk_valid[b]) begin
          bank = b;
        end
      end
      set = int'(lk_set);
      line = line_from(lk_tag, lk_set, 3'(bank));
      if (!$onehot(lk_valid)) begin
        fail($sformatf("lookup to several banks %b", lk_valid));
      end
      if (cycle - last_issue[bank] == 1 || cycle - last_issue[bank] == 3) begin
        fail($sformatf("bank %0d looked up %0d cycles after its last lookup", bank, cycle - last_issue[bank]));
      end
      last_issue[bank] = cycle;
      if (set_busy_until[bank][set] >= cycle) begin
        fail($sformatf("bank %0d set %0d looked up before its last lookup returned", bank, set));
      end
      set_busy_until[bank][set] = cycle + 4;
      // The lookup left the issue register one edge ago
      if (recall_start.exists(line) && recall_start[line] <= cycle - 1
          && (recall_finish[line] < 0 || recall_finish[line] >= cycle - 1)) begin
        fail($sformatf("line %h looked up while under recall", line));
      end
      if (lk_inject != INJECT_NONE) begin
        count_injected++;
        if (!inject_taken) begin
          fail("injection left without inject_taken");
        end
      end
      back = bank_lookup(bank, set, lk_tag, lk_op, lk_core, lk_inject);
      count_lookups++;
      count_parity += (back.err_tag || back.err_row) ? 1 : 0;
      count_row_errors += int'(back.err_row);
      count_tag_errors += int'(back.err_tag);
      lookup.bank = 3'(bank);
      lookup.set = lk_set;
      lookup.tag = lk_tag;
      lookup.op = lk_op;
      lookup.core = lk_core;
      lookup.back = back;
      result_slot[cycle + 6] = lookup;
      if (back.vic_valid) begin
        recall_slot[cycle + 5] = lookup;
      end
    end
    if (inject_taken && lk_valid == '0) begin
      fail("inject_taken without a lookup");
    end
    bank_stage1 <= back;
    bank_stage2 <= bank_stage1;
    bank_stage3 <= bank_stage2;
    bank_stage4 <= bank_stage3;
  end

  // Configuration model: the injection returns to 0 at the edge after it was taken
  logic [1:0] inject_write = INJECT_NONE;

  always @(posedge clk) begin
    if (inject_taken) begin
      cfg_inject <= INJECT_NONE;
    end else if (inject_write != INJECT_NONE) begin
      cfg_inject <= inject_write;
    end
  end

  task automatic write_inject(input logic [1:0] value);
    inject_write = value;
    step();
    inject_write = INJECT_NONE;
  endtask

  // Head model. A recall starts at the edge after the recall bus is driven and completes after a
  // random delay, or when a test releases it.
  bit          active [RECALLS];
  logic [41:0] active_line [RECALLS];
  int          due [RECALLS];
  bit          released [RECALLS];
  bit          hold_all = 1'b0;
  int          head_delay_min = 2;
  int          head_delay_max = 12;
  int          count_recalls = 0;
  int          count_completions = 0;
  int          last_completion_edge [logic [41:0]];

  task automatic release_recall(input int index);
    released[index] = 1'b1;
  endtask

  function automatic int active_recalls();
    int count;
    count = 0;
    for (int k = 0; k < RECALLS; k++) begin
      count += int'(active[k]);
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cp_valid <= 1'b0;
      for (int k = 0; k < RECALLS; k++) begin
        active[k] = 1'b0;
      end
    end else begin
      if (cp_valid) begin
        active[cp_index] = 1'b0;
        recall_finish[active_line[cp_index]] = cycle;
        last_completion_edge[active_line[cp_index]] = cycle;
        count_completions++;
      end
      if (rc_valid) begin
        lookup_t lookup;
        logic [41:0] expected_line;
        if (!recall_slot.exists(cycle)) begin
          fail("recall without a victim in its slot");
        end else begin
          lookup = recall_slot[cycle];
          recall_slot.delete(cycle);
          expected_line = line_from(lookup.back.vic_tag, lookup.set, lookup.bank);
          if (rc_line != expected_line) begin
            fail($sformatf("recall line %h, expected %h", rc_line, expected_line));
          end
          if (rc_targets != lookup.back.vic_sharers || rc_opcode != lookup.back.vic_opcode) begin
            fail("recall targets or opcode differ from the victim");
          end
        end
        if (active[rc_index]) begin
          fail($sformatf("recall index %0d started twice", rc_index));
        end
        if (!dut.u_table.busy[rc_entry]) begin
          fail("recall names an entry that is not busy");
        end
        active[rc_index] = 1'b1;
        active_line[rc_index] = rc_line;
        due[rc_index] = cycle + head_delay_min + int'($urandom_range(0, head_delay_max - head_delay_min));
        released[rc_index] = 1'b0;
        recall_start[rc_line] = cycle;
        recall_finish[rc_line] = -1;
        count_recalls++;
      end
      if (recall_slot.exists(cycle)) begin
        fail("victim without a recall");
        recall_slot.delete(cycle);
      end
      cp_valid <= 1'b0;
      for (int k = 0; k < RECALLS; k++) begin
        if (active[k] && due[k] <= cycle && (!hold_all || released[k])) begin
          cp_valid <= 1'b1;
          cp_index <= 6'(k);
          // Taken off the list here so that it is sent once
          due[k] = 32'h7fffffff;
          break;
        end
      end
    end
  end

  // Result checker
  always @(posedge clk) begin
    if (rst_n) begin
      lookup_t lookup;
      bit      from_bank;
      int      txn;
      from_bank = result_slot.exists(cycle);
      if (from_bank) begin
        lookup = result_slot[cycle];
        result_slot.delete(cycle);
      end
      txn = int'(rsp_txn);
      if (from_bank && lookup.back.err_row) begin
        if (rsp_valid) begin
          fail("result in the slot of a lookup that found a row parity error");
        end
      end else if (from_bank && !rsp_valid) begin
        fail("no result in the slot of a lookup");
      end
      if (rsp_valid) begin
        if (!book.exists(txn) || book[txn].done) begin
          fail($sformatf("result for unknown transaction %0d", txn));
        end else begin
          request_t request;
          logic [7:0] status;
          logic [31:0] sharers;
          request = book[txn];
          if (rsp_core != request.core) begin
            fail("rsp_core differs from req_core");
          end
          if (request.error != 4'd0) begin
            status = {request.error, 4'd0};
            sharers = '0;
            if (from_bank) begin
              fail("malformed request answered in a lookup slot");
            end
          end else if (!from_bank) begin
            fail($sformatf("transaction %0d answered without a lookup", txn));
            status = rsp_status;
            sharers = rsp_sharers;
          end else begin
            if (lookup.tag != request.address[47:22] || lookup.set != request.address[21:14]
                || lookup.bank != bank_of(request.address) || lookup.core != request.core[4:0]
                || lookup.op != op_of(request.opcode)) begin
              fail($sformatf("transaction %0d answered from another request's lookup", txn));
            end
            if (lookup.back.err_tag) begin
              status = {ERROR_TAG_PARITY, 4'd0};
              sharers = '0;
            end else begin
              status = {5'd0, lookup.back.vic_valid, lookup.back.alloc, lookup.back.hit};
              sharers = lookup.back.sharers;
            end
          end
          if (rsp_status != status || rsp_sharers != sharers) begin
            fail($sformatf("transaction %0d status %h sharers %h, expected %h %h", txn, rsp_status, rsp_sharers,
                           status, sharers));
          end
          if (check_latency && cycle - request.accepted != 9) begin
            fail($sformatf("transaction %0d latency %0d", txn, cycle - request.accepted));
          end
          if (request.error == 4'd0) begin
            logic [41:0] line;
            line = request.address[47:6];
            if (line_order[line].size() == 0 || line_order[line][0] != txn) begin
              fail($sformatf("transaction %0d answered out of order on its line", txn));
            end else begin
              void'(line_order[line].pop_front());
            end
          end
          book[txn].done = 1'b1;
          book[txn].answered = cycle;
          outstanding--;
          count_results++;
          count_hits += int'(rsp_status[0]);
          count_request_errors += int'(request.error != 4'd0);
        end
      end
    end
  end

  // Rules checked every cycle. req_ready is formed with the reserve of the cycle before.
  int         count_ready_low_reserve = 0;
  logic [5:0] reserve_before = 6'd4;

  always @(posedge clk) begin
    if (rst_n) begin
      if (req_ready && int'(status_free_recalls) <= int'(reserve_before)) begin
        fail("req_ready high with no more than RECALL_RESERVE free recall indexes");
      end
      if (!req_ready && cfg_enable && int'(status_free_recalls) <= int'(reserve_before)) begin
        count_ready_low_reserve++;
      end
      if (int'(status_free_recalls) > RECALLS) begin
        fail("free recall count above 64");
      end
    end
    reserve_before <= cfg_reserve;
  end

  // Event counts
  int ev_count_request = 0;
  int ev_count_hit = 0;
  int ev_count_recall = 0;
  int ev_count_replay = 0;
  int ev_count_request_error = 0;
  int ev_count_parity = 0;
  int ev_count_taken = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      ev_count_request += int'(ev_request);
      ev_count_hit += int'(ev_hit);
      ev_count_recall += int'(ev_recall);
      ev_count_replay += int'(ev_replay);
      ev_count_request_error += int'(ev_request_error);
      ev_count_parity += int'(ev_parity_error);
      ev_count_taken += int'(inject_taken);
      if (ev_parity_error) begin
        logic [1:0] kind;
        if (!result_slot.exists(cycle + 1)) begin
          fail("parity event without a parity lookup");
        end
        if (result_slot.exists(cycle + 1)) begin
          lookup_t lookup;
          lookup = result_slot[cycle + 1];
          kind = lookup.back.err_tag ? 2'd1 : 2'd2;
          if (ev_parity_kind != kind || ev_parity_bank != lookup.bank || ev_parity_set != lookup.set
              || ev_parity_way != lookup.back.way || ev_parity_tag != lookup.back.vic_tag) begin
            fail("parity event fields differ from the lookup");
          end
        end
      end
    end
  end

  // Coverage of the check, seen inside the foot
  int cover_woken_entry = 0;
  int cover_woken_recall = 0;
  int cover_wait_entry = 0;
  int cover_wait_recall = 0;
  int cover_no_index = 0;

  always @(posedge clk) begin
    if (rst_n && dut.port_valid) begin
      if (dut.check_ready && dut.u_check.conflict) begin
        if (!dut.entry_hit) begin
          cover_woken_recall++;
        end else begin
          cover_woken_entry++;
        end
      end
      if (dut.check_wait) begin
        if (!dut.entry_hit) begin
          cover_wait_recall++;
        end else begin
          cover_wait_entry++;
        end
      end
      if (dut.check_ready && !dut.u_check.conflict) begin
        cover_no_index++;
      end
    end
  end

  // Waiting for the foot to drain
  task automatic drain(input int limit = 4000);
    int waited;
    waited = 0;
    while ((outstanding != 0 || active_recalls() != 0 || cp_valid) && waited < limit) begin
      step();
      waited++;
    end
    if (outstanding != 0 || active_recalls() != 0) begin
      fail($sformatf("not drained after %0d cycles: %0d requests, %0d recalls", limit, outstanding, active_recalls()));
    end
    step(3);
    if (status_free_recalls != 7'd64) begin
      fail($sformatf("%0d free recall indexes when idle", status_free_recalls));
    end
    if (dut.busy != '0) begin
      fail("table entries busy when idle");
    end
  endtask

  task automatic reset_foot();
    rst_n = 1'b0;
    req_valid = 1'b0;
    step(8);
    book.delete();
    line_order.delete();
    result_slot.delete();
    recall_slot.delete();
    recall_start.delete();
    recall_finish.delete();
    outstanding = 0;
    rst_n = 1'b1;
    step(2);
  endtask

  task automatic check_events();
    if (ev_count_request != count_accepted) begin
      fail($sformatf("ev_request %0d, accepted %0d", ev_count_request, count_accepted));
    end
    if (ev_count_hit != count_hits) begin
      fail($sformatf("ev_hit %0d, hits %0d", ev_count_hit, count_hits));
    end
    if (ev_count_recall != count_recalls) begin
      fail($sformatf("ev_recall %0d, recalls %0d", ev_count_recall, count_recalls));
    end
    if (ev_count_request_error != count_request_errors) begin
      fail($sformatf("ev_request_error %0d, malformed results %0d", ev_count_request_error, count_request_errors));
    end
    if (ev_count_parity != count_parity) begin
      fail($sformatf("ev_parity_error %0d, parity lookups %0d", ev_count_parity, count_parity));
    end
    if (ev_count_taken != count_injected) begin
      fail($sformatf("inject_taken %0d, injected lookups %0d", ev_count_taken, count_injected));
    end
  endtask

  function automatic int result_edge(input int txn);
    if (!book.exists(txn) || !book[txn].done) begin
      return -1;
    end
    return book[txn].answered;
  endfunction

  // Edge-exact cases. Edges are counted from the acceptance of a case's first request.
  localparam logic [7:0] RESULT_HIT = 8'h01;
  localparam logic [7:0] RESULT_ALLOCATED = 8'h02;
  localparam logic [7:0] RESULT_RECALL = 8'h04;
  localparam logic [7:0] RESULT_MISS = 8'h00;

  bit          ready_seen [int];
  logic [7:0]  result_status [int];
  logic [31:0] result_sharers [int];

  always @(posedge clk) begin
    ready_seen[cycle] = req_ready;
    if (rst_n && rsp_valid) begin
      result_status[int'(rsp_txn)] = rsp_status;
      result_sharers[int'(rsp_txn)] = rsp_sharers;
    end
  end

  function automatic logic [47:0] line_at(input int k, input logic [7:0] set);
    return address_of(26'(64 * k), set, 3'd0);
  endfunction

  task automatic clear_set(input logic [7:0] set);
    for (int w = 0; w < MODEL_WAYS; w++) begin
      filter[0][set][w] = '0;
    end
  endtask

  task automatic wait_until(input int at_edge);
    while (cycle < at_edge) begin
      step();
    end
  endtask

  task automatic send_at(input int at_edge, input logic [47:0] address, input logic [7:0] opcode,
                         input logic [7:0] core, output int txn);
    if (cycle > at_edge) begin
      fail($sformatf("request offered after edge %0d", at_edge));
    end
    wait_until(at_edge);
    txn = next_txn;
    send(address, opcode, core);
    if (book[txn].accepted != at_edge) begin
      fail($sformatf("transaction %0d accepted at edge %0d, expected %0d", txn, book[txn].accepted, at_edge));
    end
  endtask

  task automatic expect_result(input string label, input int txn, input int base, input int offset,
                               input logic [7:0] status, input logic [31:0] sharers);
    if (result_edge(txn) < 0) begin
      fail($sformatf("%s not answered", label));
      return;
    end
    if (result_edge(txn) - base != offset) begin
      fail($sformatf("%s result at edge %0d, expected %0d", label, result_edge(txn) - base, offset));
    end
    if (result_status[txn] != status || result_sharers[txn] != sharers) begin
      fail($sformatf("%s status %h sharers %h, expected %h %h", label, result_status[txn], result_sharers[txn],
                     status, sharers));
    end
  endtask

  // req_ready is expected low in the listed cycles of the window and high in the others
  task automatic expect_ready(input int base, input int first, input int last, input int low [$]);
    for (int e = first; e <= last; e++) begin
      bit expected;
      expected = 1'b1;
      foreach (low[i]) begin
        if (low[i] == e) begin
          expected = 1'b0;
        end
      end
      if (!ready_seen.exists(base + e)) begin
        fail($sformatf("no req_ready sample for edge %0d", e));
      end else if (ready_seen[base + e] != expected) begin
        fail($sformatf("req_ready %0d in the cycle that ends at edge %0d, expected %0d", ready_seen[base + e], e,
                       expected));
      end
    end
  endtask

  function automatic int recall_of(input logic [47:0] address);
    for (int k = 0; k < RECALLS; k++) begin
      if (active[k] && active_line[k] == address[47:6]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // The head model drives cp_valid in the cycle after the edge at which a test releases the recall
  task automatic expect_completion(input logic [47:0] address, input int at_edge);
    logic [41:0] line;
    line = address[47:6];
    if (!last_completion_edge.exists(line) || last_completion_edge[line] != at_edge) begin
      fail($sformatf("completion of line %h not seen at edge %0d", line, at_edge));
    end
  endtask

  // Fill the set so that L1 (core 1) is in way 0 and the victim of the next allocation
  task automatic fill_set(input logic [7:0] set);
    clear_set(set);
    send(line_at(1, set), OPCODE_READ_SHARED, 8'd1);
    for (int k = 2; k <= MODEL_WAYS; k++) begin
      send(line_at(k, set), OPCODE_READ_SHARED, 8'd0);
    end
    drain();
  endtask

  // Directed tests
  task automatic test_latency();
    int first;
    begin_test("latency");
    check_latency = 1'b1;
    first = next_txn;
    send(address_of(26'h00123, 8'd10, 3'd2), OPCODE_READ_SHARED, 8'd1, 12);
    send(address_of(26'h00123, 8'd10, 3'd2), OPCODE_READ_SHARED, 8'd3, 12);
    send(address_of(26'h00123, 8'd10, 3'd2), OPCODE_QUERY, 8'd0, 12);
    // One request to each bank in consecutive cycles
    for (int b = 0; b < BANKS; b++) begin
      send(address_of(26'h00400 + 26'(b), 8'd20, 3'(b)), OPCODE_READ_UNIQUE, 8'(b), 0);
    end
    drain();
    if (book[first].done && book[first + 1].done) begin
      if (result_edge(first) - book[first].accepted != 9) begin
        fail("first request not answered after 9 cycles");
      end
    end
    check_latency = 1'b0;
    end_test();
  endtask

  task automatic test_malformed();
    int base;
    begin_test("malformed");
    check_latency = 1'b1;
    base = next_txn;
    send(address_of(26'h10, 8'd1, 3'd1, 5'd3), OPCODE_READ_SHARED, 8'd1, 12);
    send(address_of(26'h10, 8'd1, 3'd1), 8'h00, 8'd1, 12);
    send(address_of(26'h10, 8'd1, 3'd1), 8'h05, 8'd1, 12);
    send(address_of(26'h10, 8'd1, 3'd1), 8'hff, 8'd1, 12);
    send(address_of(26'h10, 8'd1, 3'd1), OPCODE_EVICT, 8'd32, 12);
    send(address_of(26'h10, 8'd1, 3'd1), OPCODE_QUERY, 8'hc5, 12);
    send(address_of(26'h10, 8'd1, 3'd1, 5'd0), 8'h07, 8'hff, 12);
    send(address_of(26'h10, 8'd1, 3'd1), 8'h09, 8'h80, 12);
    // A burst mixed with valid requests to one bank
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0) begin
        send(address_of(26'h20 + 26'(i), 8'd2, 3'd4), OPCODE_READ_SHARED, 8'd2, 0);
      end else begin
        send(address_of(26'h20, 8'd2, 3'd4, 5'(i)), OPCODE_READ_SHARED, 8'd2, 0);
      end
    end
    check_latency = 1'b0;
    drain();
    if (book[base].done && count_request_errors < 8) begin
      fail("malformed requests not all answered as errors");
    end
    end_test();
  endtask

  task automatic test_line_order();
    logic [47:0] address;
    begin_test("same-line order");
    address = address_of(26'h00777, 8'd33, 3'd5);
    send(address, OPCODE_READ_SHARED, 8'd1);
    send(address, OPCODE_READ_UNIQUE, 8'd2);
    send(address, OPCODE_READ_SHARED, 8'd3);
    send(address, OPCODE_EVICT, 8'd2);
    send(address, OPCODE_QUERY, 8'd0);
    send(address, OPCODE_READ_SHARED, 8'd4);
    send(address, OPCODE_EVICT, 8'd1);
    send(address, OPCODE_READ_UNIQUE, 8'd9);
    drain();
    end_test();
  endtask

  task automatic test_set_conflicts();
    begin_test("set conflicts");
    // Different lines of one bank and set, and different sets of one bank
    for (int i = 0; i < 6; i++) begin
      send(address_of(26'h01000 + 26'(i * 64), 8'd44, 3'd6), OPCODE_READ_SHARED, 8'(i));
    end
    for (int i = 0; i < 10; i++) begin
      send(address_of(26'h02000 + 26'(i), 8'(50 + i), 3'd6), OPCODE_READ_SHARED, 8'(i));
    end
    for (int i = 0; i < 12; i++) begin
      send(address_of(26'h03000 + 26'(i % 4), 8'(60 + i % 2), 3'd7), i % 2 == 0 ? OPCODE_READ_UNIQUE : OPCODE_QUERY, 8'(i));
    end
    drain();
    end_test();
  endtask

  task automatic test_recall_blocking();
    begin_test("recall-line blocking");
    for (int offset = 0; offset < 12; offset++) begin
      logic [47:0] first;
      logic [47:0] second;
      logic [47:0] evicting;
      int          victim_txn;
      int          index;
      logic [7:0]  set;
      set = 8'(100 + offset);
      first = address_of(26'h05000, set, 3'd3);
      second = address_of(26'h05001, set, 3'd3);
      evicting = address_of(26'h05002, set, 3'd3);
      send(first, OPCODE_READ_SHARED, 8'd1, 0);
      send(second, OPCODE_READ_SHARED, 8'd2, 0);
      drain();
      hold_all = 1'b1;
      send(evicting, OPCODE_READ_SHARED, 8'd3, offset);
      send(first, OPCODE_READ_SHARED, 8'd4, 0);
      victim_txn = next_txn - 1;
      step(40);
      if (active_recalls() != 1) begin
        fail("expected one recall in progress");
      end
      if (result_edge(victim_txn) >= 0) begin
        fail($sformatf("request to a line under recall answered before the completion (offset %0d)", offset));
      end
      index = -1;
      for (int k = 0; k < RECALLS; k++) begin
        if (active[k]) begin
          index = k;
        end
      end
      if (index >= 0) begin
        release_recall(index);
      end
      hold_all = 1'b0;
      drain();
      if (!last_completion_edge.exists(first[47:6])
          || result_edge(victim_txn) <= last_completion_edge[first[47:6]]) begin
        fail("request to a recalled line answered before its recall completed");
      end
      if (result_edge(victim_txn) - last_completion_edge[first[47:6]] > 16) begin
        fail($sformatf("answered %0d cycles after the completion", result_edge(victim_txn) - last_completion_edge[first[47:6]]));
      end
    end
    end_test();
  endtask

  task automatic test_reserve();
    int replay_txn;
    int blocked_txn;
    int late_txn;
    int raise_edge;
    int no_index_before;
    bit accepted;
    int first_index;
    int second_index;
    logic [47:0] victim_one;
    begin_test("reserve");
    cfg_reserve = 6'd0;
    victim_one = address_of(26'h06000, 8'd150, 3'd1);
    send(victim_one, OPCODE_READ_SHARED, 8'd1, 0);
    send(address_of(26'h06001, 8'd150, 3'd1), OPCODE_READ_SHARED, 8'd1, 0);
    send(address_of(26'h06010, 8'd151, 3'd2), OPCODE_READ_SHARED, 8'd1, 0);
    send(address_of(26'h06011, 8'd151, 3'd2), OPCODE_READ_SHARED, 8'd1, 0);
    drain();
    hold_all = 1'b1;
    // Two recalls held, one request waiting on the first
    send(address_of(26'h06002, 8'd150, 3'd1), OPCODE_READ_SHARED, 8'd2, 0);
    send(address_of(26'h06012, 8'd151, 3'd2), OPCODE_READ_SHARED, 8'd2, 12);
    send(victim_one, OPCODE_READ_SHARED, 8'd3, 12);
    replay_txn = next_txn - 1;
    step(10);
    if (active_recalls() != 2 || status_free_recalls != 7'd62) begin
      fail($sformatf("expected two recalls and 62 free indexes, got %0d and %0d", active_recalls(), status_free_recalls));
    end
    first_index = -1;
    second_index = -1;
    for (int k = 0; k < RECALLS; k++) begin
      if (active[k] && active_line[k] == victim_one[47:6]) begin
        first_index = k;
      end else if (active[k]) begin
        second_index = k;
      end
    end
    // A reserve raised at an edge still lets in a request at the next edge. That request is
    // checked under the new value and goes round as a replay, and req_ready is low after it.
    no_index_before = cover_no_index;
    if (!req_ready) begin
      fail("req_ready low before the reserve is raised");
    end
    raise_edge = cycle;
    cfg_reserve = 6'd63;
    send(address_of(26'h06030, 8'd153, 3'd3), OPCODE_READ_SHARED, 8'd6, 0);
    late_txn = next_txn - 1;
    if (book[late_txn].accepted != raise_edge) begin
      fail("request not accepted at the first edge after the reserve was raised");
    end
    if (req_ready) begin
      fail("req_ready high from the second edge after the reserve was raised");
    end
    step(20);
    if (cover_no_index != no_index_before + 1 || result_edge(late_txn) < 0) begin
      fail("request checked under a raised reserve not answered through a replay");
    end
    cfg_reserve = 6'd0;
    step(2);

    // Only replays may take the last indexes now
    cfg_reserve = 6'd63;
    step(2);
    blocked_txn = next_txn;
    req_valid = 1'b1;
    req_addr = address_of(26'h06020, 8'd152, 3'd3);
    req_opcode = OPCODE_READ_SHARED;
    req_core = 8'd5;
    req_txn = 16'(blocked_txn);
    step(5);
    if (req_ready) begin
      fail("req_ready high with 62 free indexes and a reserve of 63");
    end
    if (first_index >= 0) begin
      release_recall(first_index);
    end
    for (int i = 0; i < 40 && result_edge(replay_txn) < 0; i++) begin
      step();
      if (req_ready) begin
        fail("new request let in past the reserve");
      end
    end
    if (result_edge(replay_txn) < 0) begin
      fail("replay did not take a reserved index");
    end
    step(10);
    if (book.exists(blocked_txn)) begin
      fail("blocked request accepted while the reserve was short");
    end
    if (second_index >= 0) begin
      release_recall(second_index);
    end
    // The replay made a recall of its own, so let every recall finish
    hold_all = 1'b0;
    accepted = 1'b0;
    for (int i = 0; i < 60 && !accepted; i++) begin
      accepted = req_ready;
      step();
    end
    req_valid = 1'b0;
    next_txn = blocked_txn + 1;
    if (!accepted) begin
      fail("request not accepted once every index was free");
    end
    cfg_reserve = 6'd4;
    drain();
    end_test();
  endtask

  task automatic test_parity();
    logic [47:0] line_p;
    logic [47:0] line_t;
    int          replay_txn;
    int          later_txn;
    int          recalls_before;
    int          index;
    begin_test("parity replay");
    line_p = address_of(26'h07000, 8'd200, 3'd0);
    send(line_p, OPCODE_READ_SHARED, 8'd1, 0);
    drain();
    // A sharer parity error on the line's way
    filter[0][200][0].bad_row = 1'b1;
    hold_all = 1'b1;
    recalls_before = count_recalls;
    send(line_p, OPCODE_READ_SHARED, 8'd2, 0);
    replay_txn = next_txn - 1;
    send(line_p, OPCODE_READ_UNIQUE, 8'd3, 0);
    later_txn = next_txn - 1;
    step(30);
    if (count_recalls != recalls_before + 1) begin
      fail("parity error made no recall");
    end
    if (result_edge(replay_txn) >= 0 || result_edge(later_txn) >= 0) begin
      fail("answered before the parity recall completed");
    end
    index = -1;
    for (int k = 0; k < RECALLS; k++) begin
      if (active[k]) begin
        index = k;
      end
    end
    if (index >= 0) begin
      release_recall(index);
    end
    hold_all = 1'b0;
    drain();
    if (result_edge(replay_txn) < 0 || result_edge(later_txn) <= result_edge(replay_txn)) begin
      fail("parity replay and its follower not answered in order");
    end

    // A tag parity error
    line_t = address_of(26'h07100, 8'd201, 3'd0);
    send(line_t, OPCODE_READ_SHARED, 8'd1, 0);
    drain();
    filter[0][201][0].bad_tag = 1'b1;
    check_latency = 1'b1;
    send(line_t, OPCODE_READ_SHARED, 8'd2, 12);
    check_latency = 1'b0;
    drain();

    // Injection of both kinds through the lookup bus
    write_inject(INJECT_SHARERS);
    send(address_of(26'h07200, 8'd202, 3'd5), OPCODE_READ_SHARED, 8'd1, 0);
    send(address_of(26'h07201, 8'd203, 3'd6), OPCODE_READ_SHARED, 8'd1, 12);
    send(address_of(26'h07200, 8'd202, 3'd5), OPCODE_READ_SHARED, 8'd2, 0);
    send(address_of(26'h07200, 8'd202, 3'd5), OPCODE_QUERY, 8'd2, 0);
    drain();
    write_inject(INJECT_TAG);
    send(address_of(26'h07300, 8'd204, 3'd5), OPCODE_READ_UNIQUE, 8'd1, 12);
    send(address_of(26'h07300, 8'd204, 3'd5), OPCODE_READ_SHARED, 8'd2, 0);
    drain();
    if (count_row_errors < 2 || count_tag_errors < 2) begin
      fail($sformatf("expected parity errors of both kinds, got %0d row and %0d tag", count_row_errors, count_tag_errors));
    end
    end_test();
  endtask

  task automatic test_waiters_one_set();
    int base;
    int first;
    int second;
    int third;
    int low [$];
    begin_test("waiters on one set");
    clear_set(8'd210);
    base = cycle;
    send_at(base, line_at(1, 8'd210), OPCODE_READ_SHARED, 8'd1, first);
    send_at(base + 1, line_at(1, 8'd210), OPCODE_READ_SHARED, 8'd0, second);
    send_at(base + 7, line_at(2, 8'd210), OPCODE_READ_SHARED, 8'd1, third);
    drain();
    expect_result("X", first, base, 9, RESULT_ALLOCATED, '0);
    expect_result("Y", second, base, 17, RESULT_HIT, 32'h2);
    expect_result("Z", third, base, 25, RESULT_ALLOCATED, '0);
    low = '{8, 16};
    expect_ready(base, 0, 26, low);
    end_test();
  endtask

  // The second request is checked while the first is in flight (5, 6), in the return register
  // (7), or after it has left the table (8, 9)
  task automatic test_wake_in_check();
    begin_test("wake-up in the check cycle");
    for (int at = 5; at <= 9; at++) begin
      int          base;
      int          first;
      int          second;
      int          low [$];
      logic [7:0]  set;
      set = 8'(211 + at - 5);
      clear_set(set);
      base = cycle;
      send_at(base, line_at(1, set), OPCODE_READ_SHARED, 8'd0, first);
      send_at(base + at, line_at(1, set), OPCODE_READ_SHARED, 8'd1, second);
      drain();
      expect_result($sformatf("first of run %0d", at), first, base, 9, RESULT_ALLOCATED, '0);
      expect_result($sformatf("second of run %0d", at), second, base, at <= 8 ? 17 : at + 9, RESULT_HIT, 32'h1);
      low.delete();
      if (at <= 7) begin
        low.push_back(8);
      end
      expect_ready(base, 0, 19, low);
    end
    end_test();
  endtask

  task automatic test_set_in_flight();
    int base;
    int first;
    int second;
    int query_first;
    int query_second;
    int low [$];
    begin_test("set compare in flight");
    clear_set(8'd216);
    base = cycle;
    send_at(base, line_at(1, 8'd216), OPCODE_READ_SHARED, 8'd0, first);
    send_at(base + 2, line_at(2, 8'd216), OPCODE_READ_SHARED, 8'd1, second);
    drain();
    expect_result("first", first, base, 9, RESULT_ALLOCATED, '0);
    expect_result("second", second, base, 17, RESULT_ALLOCATED, '0);
    low = '{8};
    expect_ready(base, 0, 18, low);
    query_first = next_txn;
    send(line_at(1, 8'd216), OPCODE_QUERY, 8'd2, 12);
    query_second = next_txn;
    send(line_at(2, 8'd216), OPCODE_QUERY, 8'd2, 12);
    drain();
    expect_result("query of L1", query_first, book[query_first].accepted, 9, RESULT_HIT, 32'h1);
    expect_result("query of L2", query_second, book[query_second].accepted, 9, RESULT_HIT, 32'h2);
    end_test();
  endtask

  // The recall of L1 is released at edge 30, so the foot sees cp_valid in the cycle that ends at
  // edge 31 and wakes the waiter at edge 32.
  task automatic test_waiters_recalled_line();
    int base;
    int evicting;
    int waiter;
    int follower;
    int index;
    int low [$];
    begin_test("waiters on a recalled line");
    fill_set(8'd220);
    hold_all = 1'b1;
    base = cycle;
    send_at(base, line_at(3, 8'd220), OPCODE_READ_SHARED, 8'd0, evicting);
    send_at(base + 12, line_at(1, 8'd220), OPCODE_READ_SHARED, 8'd0, waiter);
    send_at(base + 13, line_at(4, 8'd220), OPCODE_READ_SHARED, 8'd1, follower);
    wait_until(base + 30);
    index = recall_of(line_at(1, 8'd220));
    if (index < 0) begin
      fail("no recall of L1");
    end else begin
      release_recall(index);
    end
    if (result_edge(waiter) >= 0 || result_edge(follower) >= 0) begin
      fail("waiters answered before the completion");
    end
    wait_until(base + 35);
    expect_completion(line_at(1, 8'd220), base + 31);
    wait_until(base + 52);
    hold_all = 1'b0;
    drain();
    expect_result("evicting request", evicting, base, 9, RESULT_ALLOCATED | RESULT_RECALL, '0);
    expect_result("waiter on the recall", waiter, base, 41, RESULT_ALLOCATED | RESULT_RECALL, '0);
    expect_result("waiter on the waiter", follower, base, 49, RESULT_ALLOCATED | RESULT_RECALL, '0);
    low = '{32, 40};
    expect_ready(base, 0, 50, low);
    end_test();
  endtask

  // The recall is released at edge 30, which stands for the head's edge that takes the last
  // acknowledge, and a request for the recalled line is accepted at each edge from 28 to 32. The
  // edge at which the line leaves the CAM is not given, so a request accepted at edge 31 may pass
  // at once (result at 40) or go straight to replay-ready (result at 41, req_ready low in the
  // cycle that ends at edge 32).
  task automatic test_wake_at_completion();
    begin_test("wake-up at a completion");
    for (int offset = -3; offset <= 1; offset++) begin
      int          base;
      int          evicting;
      int          request;
      int          index;
      int          at;
      int          low [$];
      logic [7:0]  set;
      set = 8'(222 + offset + 3);
      at = 31 + offset;
      fill_set(set);
      hold_all = 1'b1;
      base = cycle;
      send_at(base, line_at(3, set), OPCODE_READ_SHARED, 8'd0, evicting);
      if (at < 30) begin
        send_at(base + at, line_at(1, set), OPCODE_READ_SHARED, 8'd0, request);
      end
      wait_until(base + 30);
      index = recall_of(line_at(1, set));
      if (index < 0) begin
        fail("no recall of L1");
      end else begin
        release_recall(index);
      end
      if (at >= 30) begin
        send_at(base + at, line_at(1, set), OPCODE_READ_SHARED, 8'd0, request);
      end
      wait_until(base + 35);
      expect_completion(line_at(1, set), base + 31);
      wait_until(base + 45);
      hold_all = 1'b0;
      drain();
      expect_result($sformatf("evicting request of run %0d", at), evicting, base, 9,
                    RESULT_ALLOCATED | RESULT_RECALL, '0);
      low.delete();
      if (at == 31 && result_edge(request) - base == 40) begin
        expect_result($sformatf("request of run %0d", at), request, base, 40, RESULT_ALLOCATED | RESULT_RECALL, '0);
      end else begin
        expect_result($sformatf("request of run %0d", at), request, base, 41, RESULT_ALLOCATED | RESULT_RECALL, '0);
        if (at <= 31) begin
          low.push_back(32);
        end
      end
      expect_ready(base, 0, 42, low);
    end
    end_test();
  endtask

  // The EVICT finds a bad sharer parity, so its entry is in the return register without a result
  // in the cycle that ends at edge 8, when the younger request to L2 is checked.
  task automatic test_parity_return();
    int base;
    int evict;
    int younger;
    int index;
    int low [$];
    begin_test("parity return cycle");
    clear_set(8'd228);
    write_inject(INJECT_SHARERS);
    send(line_at(1, 8'd228), OPCODE_READ_SHARED, 8'd0);
    drain();
    if (!filter[0][228][0].bad_row) begin
      fail("injection not written into L1");
    end
    hold_all = 1'b1;
    base = cycle;
    send_at(base, line_at(1, 8'd228), OPCODE_EVICT, 8'd1, evict);
    send_at(base + 7, line_at(2, 8'd228), OPCODE_READ_SHARED, 8'd0, younger);
    wait_until(base + 30);
    index = recall_of(line_at(1, 8'd228));
    if (index < 0) begin
      fail("no parity recall of L1");
    end else begin
      release_recall(index);
    end
    if (result_edge(evict) >= 0 || result_edge(younger) >= 0) begin
      fail("answered before the parity recall completed");
    end
    wait_until(base + 35);
    expect_completion(line_at(1, 8'd228), base + 31);
    wait_until(base + 52);
    hold_all = 1'b0;
    drain();
    expect_result("EVICT replay", evict, base, 41, RESULT_MISS, '0);
    expect_result("younger request", younger, base, 49, RESULT_ALLOCATED, '0);
    low = '{32, 40};
    expect_ready(base, 0, 50, low);
    end_test();
  endtask

  task automatic test_random(input int requests, input int tags, input int sets, input int idle_percent);
    begin_test($sformatf("random %0d tags %0d sets", tags, sets));
    head_delay_min = 1;
    head_delay_max = 40;
    for (int n = 0; n < requests; n++) begin
      logic [47:0] address;
      logic [7:0]  opcode;
      logic [7:0]  core;
      int          pick;
      address = address_of(26'($urandom_range(0, tags - 1)), 8'($urandom_range(0, sets - 1)), 3'($urandom_range(0, 7)));
      pick = int'($urandom_range(0, 99));
      if (pick < 40) begin
        opcode = OPCODE_READ_SHARED;
      end else if (pick < 60) begin
        opcode = OPCODE_READ_UNIQUE;
      end else if (pick < 80) begin
        opcode = OPCODE_EVICT;
      end else if (pick < 95) begin
        opcode = OPCODE_QUERY;
      end else begin
        opcode = 8'($urandom_range(5, 255));
      end
      core = 8'($urandom_range(0, 31));
      pick = int'($urandom_range(0, 199));
      if (pick == 0) begin
        core = 8'($urandom_range(32, 255));
      end else if (pick == 1) begin
        address[10:6] = address[10:6] ^ 5'($urandom_range(1, 31));
      end
      if ($urandom_range(0, 499) == 0 && cfg_inject == INJECT_NONE) begin
        write_inject(2'($urandom_range(1, 2)));
      end
      if ($urandom_range(0, 999) == 0) begin
        cfg_reserve = 6'($urandom_range(0, 16));
      end
      send(address, opcode, core, $urandom_range(0, 99) < idle_percent ? int'($urandom_range(1, 3)) : 0);
    end
    drain(20000);
    cfg_reserve = 6'd4;
    head_delay_min = 2;
    head_delay_max = 12;
    end_test();
  endtask

  task automatic test_throughput();
    int accepted_before;
    int rate;
    begin_test("throughput");
    head_delay_min = 4;
    head_delay_max = 12;
    fork
      begin
        for (int n = 0; n < 3200; n++) begin
          send(address_of(26'($urandom()), 8'($urandom()), 3'($urandom())),
               $urandom_range(0, 2) == 0 ? OPCODE_READ_UNIQUE : OPCODE_READ_SHARED, 8'($urandom_range(0, 31)));
        end
      end
      begin
        step(1000);
        accepted_before = count_accepted;
        step(2000);
        rate = (count_accepted - accepted_before) / 2;
      end
    join
    drain(20000);
    $display("FIGURE requests_per_kcycle %0d", rate);
    if (rate < 990) begin
      fail($sformatf("%0d requests per 1000 cycles", rate));
    end
    end_test();
  endtask

  task automatic test_reset();
    begin_test("reset in traffic");
    fork
      begin
        for (int n = 0; n < 60; n++) begin
          send(address_of(26'($urandom_range(0, 7)), 8'($urandom_range(0, 3)), 3'($urandom_range(0, 7))),
               OPCODE_READ_SHARED, 8'($urandom_range(0, 31)));
        end
      end
      begin
        step(30);
      end
    join_any
    disable fork;
    reset_foot();
    step(20);
    if (rsp_valid || rc_valid || lk_valid != '0) begin
      fail("activity after reset");
    end
    if (dut.busy != '0 || status_free_recalls != 7'd64) begin
      fail("state not cleared by reset");
    end
    check_latency = 1'b1;
    send(address_of(26'h09000, 8'd7, 3'd7), OPCODE_READ_SHARED, 8'd7, 12);
    check_latency = 1'b0;
    drain();
    end_test();
  endtask

  // Run
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);
    rst_n = 1'b0;
    step(8);
    rst_n = 1'b1;
    step(3);
    if (req_ready) begin
      fail("req_ready before the banks are ready and the filter is enabled");
    end
    banks_ready = 1'b1;
    step(3);
    if (req_ready) begin
      fail("req_ready before the filter is enabled");
    end
    cfg_enable = 1'b1;
    step(2);

    test_latency();
    test_malformed();
    test_line_order();
    test_set_conflicts();
    test_recall_blocking();
    test_reserve();
    test_parity();
    test_waiters_one_set();
    test_wake_in_check();
    test_set_in_flight();
    test_waiters_recalled_line();
    test_wake_at_completion();
    test_parity_return();
    test_random(6000, 16, 4, 30);
    test_random(6000, 64, 2, 0);
    test_random(4000, 4, 1, 10);
    test_throughput();

    begin_test("events");
    check_events();
    if (ev_count_replay == 0) begin
      fail("no replay counted");
    end
    end_test();

    begin_test("coverage");
    $display("COVER woken_entry %0d woken_recall %0d wait_entry %0d wait_recall %0d no_index %0d reserve_stall %0d",
             cover_woken_entry, cover_woken_recall, cover_wait_entry, cover_wait_recall, cover_no_index,
             count_ready_low_reserve);
    $display("COVER lookups %0d recalls %0d row_errors %0d tag_errors %0d injected %0d replays %0d",
             count_lookups, count_recalls, count_row_errors, count_tag_errors, count_injected, ev_count_replay);
    if (cover_woken_entry == 0 || cover_woken_recall == 0 || cover_wait_entry == 0 || cover_wait_recall == 0
        || cover_no_index == 0) begin
      fail("a check outcome was never reached");
    end
    end_test();

    test_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) begin
      $fatal(1, "foot unit testbench failed");
    end
    $finish;
  end

  // Time-out
  initial begin
    #20000000;
    $fatal(1, "time-out");
  end

endmodule
