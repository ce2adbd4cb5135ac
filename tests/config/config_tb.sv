// Unit bench of sf_config behind sf_axi_slave and sf_clock_reset: SLVERR cases, enable rules,
// counters, error capture and both resets
`timescale 1ns/1ps

module config_tb;
  import sf_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        axi_phase = 1'b0;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        clk_axi;
  logic        main_rst_n;
  logic        main_open_axi;
  logic [BANKS-1:0] bank_rst_n;
  logic        axi_rst_n;
  logic        access_toggle;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        reply_toggle;
  logic        reply_error;
  logic [31:0] reply_rdata;

  logic                  cfg_enable;
  logic [SLICE_BITS-1:0] cfg_slice_id;
  logic [7:0]            cfg_node_id;
  logic [5:0]            cfg_reserve;
  logic [5:0]            cfg_credits;
  logic [1:0]            cfg_inject;
  logic                  inject_taken = 1'b0;
  logic                  banks_ready = 1'b0;

  logic [6:0]  ev_bus = '0;
  logic [1:0]  ev_parity_kind = '0;
  logic [2:0]  ev_parity_bank = '0;
  logic [7:0]  ev_parity_set = '0;
  logic [3:0]  ev_parity_way = '0;
  logic [25:0] ev_parity_tag = '0;
  logic [31:0] ev_ack_info = '0;

  always #0.4167 clk = ~clk;

  // The home node toggles axi_phase in every cycle, resets included
  always @(negedge clk) axi_phase <= ~axi_phase;

  sf_clock_reset u_clock_reset (
    .clk        (clk),
    .axi_phase  (axi_phase),
    .rst_n      (rst_n),
    .rst_axi_n  (rst_axi_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .clk_axi    (clk_axi),
    .main_rst_n (main_rst_n),
    .main_open_axi (main_open_axi),
    .bank_rst_n (bank_rst_n),
    .axi_rst_n  (axi_rst_n)
  );

  sf_axi_slave u_axi_slave (
    .clk_axi       (clk_axi),
    .rst_n         (axi_rst_n),
    .main_rst_n    (main_rst_n),
    .main_open     (main_open_axi),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .access_toggle (access_toggle),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .reply_toggle  (reply_toggle),
    .reply_error   (reply_error),
    .reply_rdata   (reply_rdata)
  );

  sf_config u_config (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .access_toggle       (access_toggle),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_wstrb        (access_wstrb),
    .reply_toggle        (reply_toggle),
    .reply_error         (reply_error),
    .reply_rdata         (reply_rdata),
    .cfg_enable          (cfg_enable),
    .cfg_slice_id        (cfg_slice_id),
    .cfg_node_id         (cfg_node_id),
    .cfg_reserve         (cfg_reserve),
    .cfg_credits         (cfg_credits),
    .cfg_inject          (cfg_inject),
    .inject_taken        (inject_taken),
    .banks_ready         (banks_ready),
    .status_free_recalls (7'd64),
    .status_credits      (6'd8),
    .ev_request          (ev_bus[0]),
    .ev_hit              (ev_bus[1]),
    .ev_recall           (ev_bus[2]),
    .ev_replay           (ev_bus[3]),
    .ev_request_error    (ev_bus[4]),
    .ev_parity_error     (ev_bus[6]),
    .ev_parity_kind      (ev_parity_kind),
    .ev_parity_bank      (ev_parity_bank),
    .ev_parity_set       (ev_parity_set),
    .ev_parity_way       (ev_parity_way),
    .ev_parity_tag       (ev_parity_tag),
    .ev_ack_error        (ev_bus[5]),
    .ev_ack_info         (ev_ack_info)
  );

  int failures = 0;
  int checks = 0;
  int clk_edges = 0;
  int axi_edges = 0;
  int last_axi_edge = -10;

  always @(posedge clk) clk_edges <= clk_edges + 1;

  // clk_axi edges stay two clk cycles apart
  always @(posedge clk_axi) begin
    axi_edges <= axi_edges + 1;
    if (clk_edges - last_axi_edge < 2) begin
      failures++;
      $display("FAIL: clk_axi edges %0d clk cycles apart", clk_edges - last_axi_edge);
    end
    last_axi_edge <= clk_edges;
  end

  // Every bank's reset follows the main reset by exactly two clk edges
  logic [1:0] main_reset_history;
  int bank_reset_checks = 0;

  always @(posedge clk) begin
    main_reset_history <= {main_reset_history[0], main_rst_n};
    if (clk_edges > 4) begin
      bank_reset_checks++;
      if (bank_rst_n !== {BANKS{main_reset_history[1]}}) begin
        failures++;
        $display("FAIL at %0t: bank resets %b, main reset two edges before %b", $time, bank_rst_n,
                 main_reset_history[1]);
      end
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: %h, expected %h", what, seen, wanted));
    end
  endtask

  // AXI4-Lite master, driving after the falling edge of clk_axi
  task automatic send_address(input logic [11:0] addr);
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    forever begin
      @(posedge clk_axi);
      if (axi_awready) break;
    end
    @(negedge clk_axi);
    axi_awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    forever begin
      @(posedge clk_axi);
      if (axi_wready) break;
    end
    @(negedge clk_axi);
    axi_wvalid = 1'b0;
  endtask

  logic [1:0]  write_resp;
  logic [1:0]  read_resp;
  logic [31:0] read_data;

  task automatic write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int data_lead);
    @(negedge clk_axi);
    fork
      begin
        repeat (data_lead) @(negedge clk_axi);
        send_address(addr);
      end
      send_data(data, strobe);
    join
    forever begin
      @(posedge clk_axi);
      if (axi_bvalid && axi_bready) break;
    end
    write_resp = axi_bresp;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] wanted);
    write_raw(addr, data, 4'hF, 0);
    expect_value($sformatf("write %h response", addr), 32'(write_resp), 32'(wanted));
  endtask

  task automatic read_raw(input logic [11:0] addr);
    @(negedge clk_axi);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    forever begin
      @(posedge clk_axi);
      if (axi_arready) break;
    end
    @(negedge clk_axi);
    axi_arvalid = 1'b0;
    forever begin
      @(posedge clk_axi);
      if (axi_rvalid && axi_rready) break;
    end
    read_data = axi_rdata;
    read_resp = axi_rresp;
  endtask

  task automatic read(input logic [11:0] addr, input logic [31:0] wanted, input logic [1:0] wanted_resp);
    read_raw(addr);
    expect_value($sformatf("read %h response", addr), 32'(read_resp), 32'(wanted_resp));
    expect_value($sformatf("read %h data", addr), read_data, wanted);
  endtask

  task automatic pulse(input int event_bit, input int times);
    repeat (times) begin
      @(negedge clk);
      ev_bus[event_bit] = 1'b1;
      @(negedge clk);
      ev_bus[event_bit] = 1'b0;
    end
  endtask

  task automatic reset_main();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Reset values and decode
  task automatic test_reset_values();
    read(REG_ID, ID_VALUE, OKAY);
    read(REG_CTRL, 32'h0, OKAY);
    read(REG_STATUS, 32'h0008_4000, OKAY);
    banks_ready = 1'b1;
    read(REG_STATUS, 32'h0008_4001, OKAY);
    read(REG_SLICE_ID, 32'h0, OKAY);
    read(REG_NODE_ID, 32'h0, OKAY);
    read(REG_RECALL_RESERVE, 32'd4, OKAY);
    read(REG_SNOOP_CREDITS, 32'd8, OKAY);
    read(REG_PARITY_INJECT, 32'h0, OKAY);
    for (int i = 0; i < 7; i++) begin
      read(REG_COUNT_REQUESTS + 12'(4 * i), 32'h0, OKAY);
    end
    read(REG_ERROR_STATUS, 32'h0, OKAY);
    read(REG_ERROR_INFO, 32'h0, OKAY);
  endtask

  // Every SLVERR case, each of which leaves the registers unchanged
  task automatic test_errors();
    read(12'h005, 32'h0, SLVERR);
    read(12'h016, 32'h0, SLVERR);
    read(12'h03C, 32'h0, SLVERR);
    read(12'h048, 32'h0, SLVERR);
    read(12'hFFC, 32'h0, SLVERR);
    write(12'h00D, 32'h5, SLVERR);
    write(12'h03C, 32'h5, SLVERR);
    write(12'h800, 32'h5, SLVERR);
    write(REG_ID, 32'h5, SLVERR);
    write(REG_STATUS, 32'h5, SLVERR);
    write(REG_ERROR_INFO, 32'h5, SLVERR);
    write_raw(REG_SLICE_ID, 32'h5, 4'h7, 0);
    expect_value("partial strobe", 32'(write_resp), 32'(SLVERR));
    write_raw(REG_SLICE_ID, 32'h5, 4'h0, 0);
    expect_value("empty strobe", 32'(write_resp), 32'(SLVERR));
    read(REG_SLICE_ID, 32'h0, OKAY);
    write(REG_RECALL_RESERVE, 32'd49, SLVERR);
    write(REG_RECALL_RESERVE, 32'd63, SLVERR);
    read(REG_RECALL_RESERVE, 32'd4, OKAY);
    write(REG_RECALL_RESERVE, 32'd48, OKAY);
    read(REG_RECALL_RESERVE, 32'd48, OKAY);
    write(REG_RECALL_RESERVE, 32'h0000_0100, OKAY);
    read(REG_RECALL_RESERVE, 32'd0, OKAY);
    write(REG_SNOOP_CREDITS, 32'd0, SLVERR);
    write(REG_SNOOP_CREDITS, 32'd33, SLVERR);
    read(REG_SNOOP_CREDITS, 32'd8, OKAY);
    write(REG_SNOOP_CREDITS, 32'd32, OKAY);
    read(REG_SNOOP_CREDITS, 32'd32, OKAY);
    write(REG_SNOOP_CREDITS, 32'd1, OKAY);
    read(REG_SNOOP_CREDITS, 32'd1, OKAY);
    write(REG_PARITY_INJECT, 32'd3, SLVERR);
    read(REG_PARITY_INJECT, 32'd0, OKAY);
  endtask

  // Enable rules
  task automatic test_enable();
    write(REG_SLICE_ID, 32'hFFFF_FFE5, OKAY);
    write(REG_NODE_ID, 32'h1234_565A, OKAY);
    write(REG_SNOOP_CREDITS, 32'd6, OKAY);
    write(REG_CTRL, 32'h0, OKAY);
    read(REG_CTRL, 32'h0, OKAY);
    read(REG_SLICE_ID, 32'h5, OKAY);
    read(REG_NODE_ID, 32'h5A, OKAY);
    expect_value("cfg_slice_id", 32'(cfg_slice_id), 32'h5);
    expect_value("cfg_node_id", 32'(cfg_node_id), 32'h5A);
    expect_value("cfg_credits", 32'(cfg_credits), 32'd6);

    write(REG_CTRL, 32'hFFFF_FFFF, OKAY);
    read(REG_CTRL, 32'h1, OKAY);
    expect_value("cfg_enable", 32'(cfg_enable), 32'h1);
    write(REG_CTRL, 32'h0, SLVERR);
    write(REG_CTRL, 32'h2, SLVERR);
    write(REG_CTRL, 32'h1, OKAY);
    read(REG_CTRL, 32'h1, OKAY);
    write(REG_SLICE_ID, 32'h7, SLVERR);
    write(REG_NODE_ID, 32'h7, SLVERR);
    write(REG_SNOOP_CREDITS, 32'h7, SLVERR);
    read(REG_SLICE_ID, 32'h5, OKAY);
    read(REG_NODE_ID, 32'h5A, OKAY);
    read(REG_SNOOP_CREDITS, 32'd6, OKAY);

    // Writable while enabled
    write(REG_RECALL_RESERVE, 32'd9, OKAY);
    read(REG_RECALL_RESERVE, 32'd9, OKAY);
    expect_value("cfg_reserve", 32'(cfg_reserve), 32'd9);
    write(REG_PARITY_INJECT, 32'd2, OKAY);
    expect_value("cfg_inject", 32'(cfg_inject), 32'd2);
    @(negedge clk);
    inject_taken = 1'b1;
    @(negedge clk);
    inject_taken = 1'b0;
    read(REG_PARITY_INJECT, 32'd0, OKAY);
    write(REG_PARITY_INJECT, 32'd1, OKAY);
    read(REG_PARITY_INJECT, 32'd1, OKAY);
    write(REG_COUNT_HITS, 32'h1000, OKAY);
    read(REG_COUNT_HITS, 32'h1000, OKAY);
  endtask

  // Counters
  task automatic test_counters();
    int counts [7];
    for (int i = 0; i < 7; i++) begin
      write(REG_COUNT_REQUESTS + 12'(4 * i), 32'h0, OKAY);
      counts[i] = 0;
    end
    for (int i = 0; i < 7; i++) begin
      counts[i] = 3 + 2 * i;
      pulse(i, counts[i]);
    end
    repeat (4) @(negedge clk);
    for (int i = 0; i < 7; i++) begin
      read(REG_COUNT_REQUESTS + 12'(4 * i), 32'(counts[i]), OKAY);
    end

    // Events in every cycle
    @(negedge clk);
    ev_bus[0] = 1'b1;
    repeat (20) @(negedge clk);
    ev_bus[0] = 1'b0;
    repeat (4) @(negedge clk);
    read(REG_COUNT_REQUESTS, 32'(counts[0] + 20), OKAY);

    write(REG_COUNT_RECALLS, 32'hFFFF_FFFF, OKAY);
    pulse(2, 2);
    repeat (4) @(negedge clk);
    read(REG_COUNT_RECALLS, 32'h1, OKAY);
  endtask

  // Carries across byte boundaries, with events in consecutive cycles
  task automatic test_carries();
    logic [31:0] starts [6] = '{32'h0000_00FD, 32'h0000_FFFE, 32'h00FF_FFFB, 32'h0FFF_FFFF,
                                32'h1234_56FF, 32'hFFFF_FFFD};
    for (int n = 0; n < 6; n++) begin
      int i;
      int run;
      i = n % 7;
      run = 1 + n;
      write(REG_COUNT_REQUESTS + 12'(4 * i), starts[n], OKAY);
      @(negedge clk);
      ev_bus[i] = 1'b1;
      repeat (run) @(negedge clk);
      ev_bus[i] = 1'b0;
      repeat (4) @(negedge clk);
      read(REG_COUNT_REQUESTS + 12'(4 * i), starts[n] + 32'(run), OKAY);
    end
  endtask

  // Error capture
  task automatic test_capture();
    // The counter test left an acknowledge error captured, with zero fields
    write(REG_ERROR_STATUS, 32'h1, OKAY);
    read(REG_ERROR_STATUS, 32'h0000_0006, OKAY);

    // Acknowledge alone
    @(negedge clk);
    ev_ack_info = 32'h0240_175A;
    ev_bus[5] = 1'b1;
    @(negedge clk);
    ev_bus[5] = 1'b0;
    ev_ack_info = 32'hDEAD_BEEF;
    repeat (3) @(negedge clk);
    read(REG_ERROR_STATUS, 32'h0000_0007, OKAY);
    read(REG_ERROR_INFO, 32'h0240_175A, OKAY);

    // Later errors are counted, not captured
    @(negedge clk);
    ev_parity_kind = 2'd1;
    ev_parity_bank = 3'd6;
    ev_parity_set = 8'hA5;
    ev_parity_way = 4'd13;
    ev_parity_tag = 26'h2AB_CDEF;
    ev_bus[6] = 1'b1;
    @(negedge clk);
    ev_bus[6] = 1'b0;
    repeat (3) @(negedge clk);
    read(REG_ERROR_STATUS, 32'h0000_0007, OKAY);
    write(REG_ERROR_STATUS, 32'hFFFF_FFFE, OKAY);
    read(REG_ERROR_STATUS, 32'h0000_0007, OKAY);
    write(REG_ERROR_STATUS, 32'h1, OKAY);
    read(REG_ERROR_STATUS, 32'h0000_0006, OKAY);

    // Both kinds in one cycle, parity wins
    @(negedge clk);
    ev_parity_kind = 2'd2;
    ev_ack_info = 32'h0102_0304;
    ev_bus[5] = 1'b1;
    ev_bus[6] = 1'b1;
    @(negedge clk);
    ev_bus[5] = 1'b0;
    ev_bus[6] = 1'b0;
    repeat (3) @(negedge clk);
    read(REG_ERROR_STATUS, {12'h0, 4'd13, 8'hA5, 1'b0, 3'd6, 1'b0, 2'd2, 1'b1}, OKAY);
    read(REG_ERROR_INFO, 32'h02AB_CDEF, OKAY);
  endtask

  // Writes with W ahead of AW, and a read issued while a write is open
  task automatic test_ordering();
    write_raw(REG_RECALL_RESERVE, 32'd17, 4'hF, 3);
    expect_value("W ahead of AW", 32'(write_resp), 32'(OKAY));
    read(REG_RECALL_RESERVE, 32'd17, OKAY);
    fork
      write_raw(REG_RECALL_RESERVE, 32'd21, 4'hF, 1);
      read_raw(REG_ID);
    join
    expect_value("read beside a write", read_data, ID_VALUE);
    read(REG_RECALL_RESERVE, 32'd21, OKAY);

    // Responses held until ready
    axi_bready = 1'b0;
    fork
      write_raw(REG_RECALL_RESERVE, 32'd22, 4'hF, 0);
      begin
        repeat (12) @(negedge clk_axi);
        checks++;
        if (!axi_bvalid || axi_bresp != OKAY) begin
          fail("write response not held");
        end
        axi_bready = 1'b1;
      end
    join
  endtask

  // Main reset: nothing accepted, an open transfer is still answered, ENABLE is cleared
  // Run with and without an extra read, so that the access toggle meets the reset at both values
  task automatic test_main_reset(input bit extra_read);
    int edges;
    write(REG_CTRL, 32'h1, OKAY);
    if (extra_read) begin
      read(REG_ID, ID_VALUE, OKAY);
    end
    fork
      write_raw(REG_NODE_ID, 32'h77, 4'hF, 0);
      begin
        // The readies are clk_axi registers, so they are checked where a master samples them
        wait (axi_awvalid);
        rst_n = 1'b0;
        edges = 0;
        repeat (6) begin
          @(posedge clk_axi);
          edges++;
          checks++;
          if (edges >= 3 && (axi_awready || axi_wready || axi_arready)) begin
            fail($sformatf("ready high %0d clk_axi edges into the main reset", edges));
          end
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    expect_value("write open at the main reset", 32'(write_resp), 32'(SLVERR));
    repeat (6) @(negedge clk);
    read(REG_CTRL, 32'h0, OKAY);
    read(REG_NODE_ID, 32'h0, OKAY);
    read(REG_RECALL_RESERVE, 32'd4, OKAY);
  endtask

  // AXI reset alone: registers kept, the slave recovers
  task automatic test_axi_reset();
    int edges;
    write(REG_SLICE_ID, 32'h13, OKAY);
    @(negedge clk);
    rst_axi_n = 1'b0;
    repeat (8) @(negedge clk);
    checks++;
    if (axi_bvalid || axi_rvalid) begin
      fail("response valid in AXI reset");
    end
    rst_axi_n = 1'b1;
    edges = 0;
    while (!axi_awready) begin
      @(posedge clk_axi);
      edges++;
    end
    checks++;
    if (edges > 4) begin
      fail($sformatf("slave ready %0d clk_axi edges after the AXI reset", edges));
    end
    read(REG_SLICE_ID, 32'h13, OKAY);

    // A write cut by the AXI reset is dropped, and the next access is seen exactly once
    @(negedge clk_axi);
    axi_awvalid = 1'b1;
    axi_awaddr = REG_COUNT_HITS;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h55;
    axi_wstrb = 4'hF;
    @(posedge clk_axi);
    @(negedge clk);
    rst_axi_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (8) @(negedge clk);
    rst_axi_n = 1'b1;
    repeat (8) @(negedge clk);
    checks++;
    if (axi_bvalid) begin
      fail("response for a write cut by the AXI reset");
    end
    write(REG_COUNT_HITS, 32'h66, OKAY);
    read(REG_COUNT_HITS, 32'h66, OKAY);
    pulse(1, 1);
    repeat (3) @(negedge clk);
    read(REG_COUNT_HITS, 32'h67, OKAY);
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (8) @(negedge clk);

    test_reset_values();
    test_errors();
    test_enable();
    test_counters();
    test_carries();
    test_capture();
    test_ordering();
    test_main_reset(1'b0);
    test_main_reset(1'b1);
    test_axi_reset();

    checks++;
    if (axi_edges < 100) begin
      fail("too few clk_axi edges");
    end
    checks++;
    if (bank_reset_checks < 1000) begin
      fail("bank resets not checked");
    end
    $display("%0d passed, %0d failed", (checks > failures) ? checks - failures : 0, failures);
    if (failures == 0) begin
      $display("CONFIG UNIT PASS");
    end else begin
      $display("CONFIG UNIT FAIL");
      $fatal(1, "config unit bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("CONFIG UNIT FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
