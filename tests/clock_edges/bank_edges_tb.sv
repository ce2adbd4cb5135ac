// Clock edges at the bank's macros against their enables, and returns against an ungated bank
`timescale 1ns / 1ps

module bank_edges_tb;
  import sf_pkg::*;

  typedef logic [1 + 1 + 1 + CORES + 1 + 1 + 4 + 1 + TAG_BITS + CORES + 2 - 1:0] returns_t;

  // Clock and stimulus
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic lk_valid = 1'b0;
  logic [SET_BITS-1:0] lk_set = '0;
  logic [TAG_BITS-1:0] lk_tag = '0;
  logic [1:0] lk_op = '0;
  logic [CORE_BITS-1:0] lk_core = '0;
  logic [1:0] lk_inject = '0;

  always #0.5 clk = ~clk;

  // Bank under test and the reference bank
  logic init_done;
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

  logic ref_init_done;
  logic ref_rt_valid;
  logic ref_rt_hit;
  logic ref_rt_alloc;
  logic [CORES-1:0] ref_rt_sharers;
  logic ref_rt_err_tag;
  logic ref_rt_err_row;
  logic [3:0] ref_rt_way;
  logic ref_rt_vic_valid;
  logic [TAG_BITS-1:0] ref_rt_vic_tag;
  logic [CORES-1:0] ref_rt_vic_sharers;
  logic [1:0] ref_rt_vic_opcode;
  logic [BANK_SCAN_CHAINS-1:0] ref_scan_out;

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
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  sf_bank_ungated reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (ref_init_done),
    .lk_valid       (lk_valid),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (ref_rt_valid),
    .rt_hit         (ref_rt_hit),
    .rt_alloc       (ref_rt_alloc),
    .rt_sharers     (ref_rt_sharers),
    .rt_err_tag     (ref_rt_err_tag),
    .rt_err_row     (ref_rt_err_row),
    .rt_way         (ref_rt_way),
    .rt_vic_valid   (ref_rt_vic_valid),
    .rt_vic_tag     (ref_rt_vic_tag),
    .rt_vic_sharers (ref_rt_vic_sharers),
    .rt_vic_opcode  (ref_rt_vic_opcode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (ref_scan_out)
  );

  // Run state
  int cycle = 0;
  int errors = 0;
  int edge_errors = 0;
  int pin_errors = 0;
  int shift_errors = 0;
  int return_errors = 0;
  bit checking = 1'b0;
  bit comparing = 1'b0;
  bit sweeping = 1'b0;
  int compared = 0;
  int returns_seen = 0;
  int lookups_sent = 0;

  int enabled_cycles [MACROS];
  int idle_cycles [MACROS];
  int shift_cycles [MACROS];
  int sweep_edges [MACROS];
  int lookup_writes [MACROS];

  always @(posedge clk) cycle <= cycle + 1;

  // Edges at each macro's clock pin, counted from one falling edge of clk to the next and checked
  // against the enable in force at the rising edge between them
  for (genvar m = 0; m < MACROS; m++) begin : g_count
    int edges = 0;
    logic read_at_edge;
    logic write_at_edge;
    logic ce_at_edge;
    logic we_at_edge;
    logic shift_at_edge;

    always @(posedge dut.g_slice[m].u_slice.u_sram.u_macro.clk) edges++;

    always @(posedge clk) begin
      read_at_edge <= dut.g_slice[m].u_slice.u_sram.read;
      write_at_edge <= dut.g_slice[m].u_slice.u_sram.write;
      ce_at_edge <= dut.g_slice[m].u_slice.u_sram.u_macro.ce_in;
      we_at_edge <= dut.g_slice[m].u_slice.u_sram.u_macro.we_in;
      shift_at_edge <= scan_en;
    end

    always @(negedge clk) begin
      if (checking) begin
        if (ce_at_edge !== (read_at_edge | write_at_edge) || we_at_edge !== write_at_edge) begin
          pin_errors++;
          if (pin_errors <= 5) begin
            $display("FAIL macro %0d pins in cycle %0d: ce_in %b we_in %b, read %b write %b", m, cycle,
                     ce_at_edge, we_at_edge, read_at_edge, write_at_edge);
          end
        end
        if (shift_at_edge) begin
          shift_cycles[m]++;
          if (edges != 1) begin
            shift_errors++;
            if (shift_errors <= 5) begin
              $display("FAIL macro %0d took %0d clock edges in shift cycle %0d", m, edges, cycle);
            end
          end
        end
        else begin
          if (read_at_edge | write_at_edge) enabled_cycles[m]++;
          else idle_cycles[m]++;
          if (write_at_edge && !sweeping) lookup_writes[m]++;
          if (sweeping) sweep_edges[m] += edges;
          if (edges != int'(read_at_edge | write_at_edge)) begin
            edge_errors++;
            if (edge_errors <= 5) begin
              $display("FAIL macro %0d took %0d clock edges in cycle %0d with read %b write %b", m,
                       edges, cycle, read_at_edge, write_at_edge);
            end
          end
        end
      end
      edges = 0;
    end
  end

  // Returns of both banks, cycle by cycle
  returns_t returns;
  returns_t ref_returns;

  assign returns = {rt_valid, rt_hit, rt_alloc, rt_sharers, rt_err_tag, rt_err_row, rt_way,
                    rt_vic_valid, rt_vic_tag, rt_vic_sharers, rt_vic_opcode};
  assign ref_returns = {ref_rt_valid, ref_rt_hit, ref_rt_alloc, ref_rt_sharers, ref_rt_err_tag,
                        ref_rt_err_row, ref_rt_way, ref_rt_vic_valid, ref_rt_vic_tag,
                        ref_rt_vic_sharers, ref_rt_vic_opcode};

  always @(negedge clk) begin
    if (comparing) begin
      compared++;
      if (rt_valid) returns_seen++;
      if (returns !== ref_returns || init_done !== ref_init_done) begin
        return_errors++;
        if (return_errors <= 5) begin
          $display("FAIL returns differ in cycle %0d\n  gated   %h init_done %b", cycle, returns,
                   init_done);
          $display("  ungated %h init_done %b", ref_returns, ref_init_done);
        end
      end
    end
  end

  // Stimulus
  logic [TAG_BITS-1:0] tag_pool [32];
  int hot_sets [4];
  int previous_set = -1;
  int previous_gap = 4;

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      lk_valid <= 1'b0;
      lk_set <= SET_BITS'($urandom);
      lk_tag <= TAG_BITS'($urandom);
      lk_op <= 2'($urandom);
      lk_core <= CORE_BITS'($urandom);
      lk_inject <= 2'($urandom);
    end
  endtask

  // Lookups come two cycles apart with a new set, or four or more apart. Three apart would read
  // a macro in the cycle that it writes the first lookup's row.
  task automatic random_lookups(int count);
    int pick;
    int gap;
    int set;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(0, 99);
      gap = pick < 50 ? 2 : pick < 85 ? 4 : $urandom_range(5, 9);
      do begin
        set = $urandom_range(0, 99) < 75 ? hot_sets[$urandom_range(0, 3)] : $urandom_range(0, SETS - 1);
      end while (previous_gap == 2 && set == previous_set);
      pick = $urandom_range(0, 99);

      @(negedge clk);
      lk_valid <= 1'b1;
      lk_set <= SET_BITS'(set);
      lk_tag <= tag_pool[$urandom_range(0, 31)];
      lk_op <= pick < 35 ? LOOKUP_READ_SHARED : pick < 55 ? LOOKUP_READ_UNIQUE :
               pick < 85 ? LOOKUP_EVICT : LOOKUP_QUERY;
      lk_core <= $urandom_range(0, 99) < 60 ? CORE_BITS'($urandom_range(0, 3)) : CORE_BITS'($urandom);
      pick = $urandom_range(0, 99);
      lk_inject <= pick < 2 ? 2'd1 : pick < 4 ? 2'd2 : 2'd0;
      lookups_sent++;
      idle(gap - 1);

      previous_set = set;
      previous_gap = gap;
    end
    idle(8);
  endtask

  // Reset with the comparison of returns from its first edge, then the sweep
  task automatic reset_and_sweep(int low_cycles);
    int wait_cycles;
    @(negedge clk);
    rst_n <= 1'b0;
    lk_valid <= 1'b0;
    @(negedge clk);
    comparing = 1'b1;
    repeat (low_cycles - 1) @(negedge clk);
    checking = 1'b1;
    for (int m = 0; m < MACROS; m++) sweep_edges[m] = 0;
    sweeping = 1'b1;
    rst_n <= 1'b1;
    wait_cycles = 0;
    while (init_done !== 1'b1 && wait_cycles < 400) begin
      idle(1);
      wait_cycles++;
    end
    idle(2);
    sweeping = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      if (sweep_edges[m] != SETS) begin
        errors++;
        $display("FAIL macro %0d took %0d clock edges in the sweep, expected %0d", m, sweep_edges[m],
                 SETS);
      end
    end
    $display("sweep: init_done %0d cycles after reset release, %0d edges at each macro", wait_cycles,
             sweep_edges[0]);
  endtask

  // Shift with lookups in flight as scan_en rises. The banks' state afterwards is undefined, so
  // their returns are not compared until the next reset.
  task automatic shift(int cycles);
    int start;
    start = shift_cycles[0];
    @(negedge clk);
    lk_valid <= 1'b1;
    lk_set <= SET_BITS'(hot_sets[0]);
    @(negedge clk);
    lk_valid <= 1'b0;
    comparing = 1'b0;
    scan_en <= 1'b1;
    idle(cycles);
    @(negedge clk);
    scan_en <= 1'b0;
    idle(4);
    $display("shift: %0d cycles with scan_en high", shift_cycles[0] - start);
  endtask

  int lookups;

  initial begin
    if (!$value$plusargs("lookups=%d", lookups)) lookups = 4000;
    for (int i = 0; i < 32; i++) tag_pool[i] = TAG_BITS'($urandom);
    for (int i = 0; i < 4; i++) hot_sets[i] = 16 * i + 7;
    $display("bank clock edges, %0d ways in %0d macros, %0d lookups", WAYS, MACROS, lookups);

    reset_and_sweep(10);
    random_lookups(lookups);
    shift(40);
    reset_and_sweep(8);
    random_lookups(lookups / 4);

    errors += edge_errors + pin_errors + shift_errors + return_errors;
    $display("cycles checked at each macro: %0d enabled, %0d idle, %0d in shift, of macro 0",
             enabled_cycles[0], idle_cycles[0], shift_cycles[0]);
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %0d: %0d enabled cycles, %0d idle, %0d lookup writes, %0d shift", m,
               enabled_cycles[m], idle_cycles[m], lookup_writes[m], shift_cycles[m]);
      if (enabled_cycles[m] == 0 || idle_cycles[m] == 0 || lookup_writes[m] == 0 ||
          shift_cycles[m] == 0) begin
        errors++;
        $display("FAIL macro %0d missed a kind of cycle", m);
      end
    end
    $display("returns compared in %0d cycles, %0d valid, %0d lookups sent", compared, returns_seen,
             lookups_sent);
    if (returns_seen != lookups_sent) begin
      errors++;
      $display("FAIL %0d returns for %0d lookups", returns_seen, lookups_sent);
    end
    $display("errors: %0d edge, %0d pin, %0d shift, %0d return", edge_errors, pin_errors,
             shift_errors, return_errors);
    if (errors != 0) $fatal(1, "bank clock edges failed with %0d errors", errors);
    $display("PASS bank clock edges");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "bank clock edges timed out");
  end

endmodule
