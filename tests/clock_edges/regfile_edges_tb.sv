// Clock edges at the register file's read and write clocks against their enables, and its read data
`timescale 1ns / 1ps

module regfile_edges_tb;

  logic clk = 1'b0;
  logic test_enable = 1'b0;
  logic read_enable = 1'b0;
  logic [5:0] read_address = '0;
  logic [63:0] read_data;
  logic write_enable = 1'b0;
  logic [5:0] write_address = '0;
  logic [63:0] write_data = '0;

  always #0.5 clk = ~clk;

  sf_regfile_64x64 dut (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Behavioural register file. Nothing is known before the first write of an address, nor after
  // shift, whose contents are undefined.
  logic [63:0] memory [64];
  bit known [64];
  logic [63:0] expected;
  bit expected_known = 1'b0;

  int cycle = 0;
  int errors = 0;
  int read_edge_errors = 0;
  int write_edge_errors = 0;
  int data_errors = 0;
  int read_edges = 0;
  int write_edges = 0;
  int both_cycles = 0;
  int read_cycles = 0;
  int write_cycles = 0;
  int idle_cycles = 0;
  int shift_cycles = 0;
  int data_checks = 0;
  bit checking = 1'b0;

  always @(posedge dut.u_macro.rclk) read_edges++;
  always @(posedge dut.u_macro.wclk) write_edges++;

  // What was in force at the rising edge
  logic shift_at_edge;
  logic read_at_edge;
  logic write_at_edge;
  logic [5:0] read_address_at_edge;
  logic [5:0] write_address_at_edge;
  logic [63:0] write_data_at_edge;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    shift_at_edge <= test_enable;
    read_at_edge <= read_enable;
    write_at_edge <= write_enable;
    read_address_at_edge <= read_address;
    write_address_at_edge <= write_address;
    write_data_at_edge <= write_data;
  end

  // Edges from one falling edge of clk to the next, then the model
  always @(negedge clk) begin
    if (checking) begin
      if (shift_at_edge) begin
        shift_cycles++;
        if (read_edges != 1 || write_edges != 1) begin
          read_edge_errors += read_edges != 1;
          write_edge_errors += write_edges != 1;
          if (read_edge_errors + write_edge_errors <= 5) begin
            $display("FAIL cycle %0d in shift: %0d read clock edges, %0d write clock edges", cycle,
                     read_edges, write_edges);
          end
        end
        for (int a = 0; a < 64; a++) known[a] = 1'b0;
        expected_known = 1'b0;
      end
      else begin
        if (read_at_edge && write_at_edge) both_cycles++;
        else if (read_at_edge) read_cycles++;
        else if (write_at_edge) write_cycles++;
        else idle_cycles++;
        if (read_edges != int'(read_at_edge)) begin
          read_edge_errors++;
          if (read_edge_errors <= 5) begin
            $display("FAIL cycle %0d: %0d read clock edges with read_enable %b", cycle, read_edges,
                     read_at_edge);
          end
        end
        if (write_edges != int'(write_at_edge)) begin
          write_edge_errors++;
          if (write_edge_errors <= 5) begin
            $display("FAIL cycle %0d: %0d write clock edges with write_enable %b", cycle,
                     write_edges, write_at_edge);
          end
        end
        if (read_at_edge) begin
          expected = memory[read_address_at_edge];
          expected_known = known[read_address_at_edge];
        end
        if (write_at_edge) begin
          memory[write_address_at_edge] = write_data_at_edge;
          known[write_address_at_edge] = 1'b1;
        end
        if (expected_known) begin
          data_checks++;
          if (read_data !== expected) begin
            data_errors++;
            if (data_errors <= 5) begin
              $display("FAIL cycle %0d: read data %h, expected %h", cycle, read_data, expected);
            end
          end
        end
      end
    end
    read_edges = 0;
    write_edges = 0;
  end

  // Random enables and addresses. A read and a write of one address at one edge give undefined
  // data, so the write then goes elsewhere.
  task automatic random_cycles(int count, int read_percent, int write_percent);
    logic read;
    logic write;
    logic [5:0] raddr;
    logic [5:0] waddr;
    repeat (count) begin
      @(negedge clk);
      read = $urandom_range(0, 99) < read_percent;
      write = $urandom_range(0, 99) < write_percent;
      raddr = $urandom_range(0, 99) < 50 ? 6'($urandom_range(0, 7)) : 6'($urandom);
      waddr = $urandom_range(0, 99) < 50 ? 6'($urandom_range(0, 7)) : 6'($urandom);
      if (read && write && raddr == waddr) waddr = waddr + 6'd1;
      read_enable <= read;
      write_enable <= write;
      read_address <= raddr;
      write_address <= waddr;
      write_data <= {$urandom, $urandom};
    end
  endtask

  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    $display("register file clock edges, %0d cycles", cycles);

    for (int a = 0; a < 64; a++) known[a] = 1'b0;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    random_cycles(cycles / 2, 40, 40);

    // Shift with random enables, then writes again before the data is checked
    @(negedge clk);
    test_enable <= 1'b1;
    random_cycles(50, 50, 50);
    @(negedge clk);
    test_enable <= 1'b0;
    random_cycles(cycles / 2, 40, 40);

    @(negedge clk);
    read_enable <= 1'b0;
    write_enable <= 1'b0;
    repeat (3) @(negedge clk);

    errors = read_edge_errors + write_edge_errors + data_errors;
    $display("cycles: %0d read and write, %0d read, %0d write, %0d idle, %0d in shift", both_cycles,
             read_cycles, write_cycles, idle_cycles, shift_cycles);
    $display("read data checked in %0d cycles", data_checks);
    $display("errors: %0d read clock, %0d write clock, %0d data", read_edge_errors,
             write_edge_errors, data_errors);
    if (both_cycles == 0 || read_cycles == 0 || write_cycles == 0 || idle_cycles == 0 ||
        shift_cycles == 0 || data_checks < cycles / 2) begin
      errors++;
      $display("FAIL a kind of cycle was never reached");
    end
    if (errors != 0) $fatal(1, "register file clock edges failed with %0d errors", errors);
    $display("PASS register file clock edges");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "register file clock edges timed out");
  end

endmodule
