// Scan shift driver and checker: flush, walking one, alternating runs and a random tail
module scan_shift
  import scan_chains::*;
#(
  parameter realtime PERIOD = 10ns
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FLUSH = LONGEST + 16;
  localparam int WALK = CHAINS + 24;
  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES = FLUSH + PATTERN + LONGEST + 16;
  localparam int REPORTED = 5;

  bit   stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  // Chain n gets its walking one at step n and its own random seed, so that
  // two chains that were crossed give different streams at each output.
  function automatic void build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      int run = 1;
      int left = 1;
      bit value = 1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        int step = cycle - FLUSH;
        bit next = 0;
        if (step >= 0 && step < WALK) begin
          next = (step == chain);
        end else if (step >= WALK && step < WALK + 300) begin
          next = value;
          left--;
          if (left == 0) begin
            value = !value;
            run = run % 12 + 1;
            left = run;
          end
        end else if (step >= WALK + 300 && step < PATTERN) begin
          next = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
        stimulus[chain][cycle] = next;
      end
    end
  endfunction

  // Shift
  // The output is sampled before each rising edge, so a bit driven in cycle t is
  // seen at scan_out in cycle t + LENGTH.
  initial begin
    clk = 0;
    scan_in = '0;
    build_patterns();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD * 0.2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD * 0.3) clk = 1;
      #(PERIOD * 0.5) clk = 0;
    end
    check();
    $finish;
  end

  // Check
  function automatic void check();
    int failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = LENGTH[chain];
      int mismatches = 0;
      int measured = -1;
      logic flushed = response[chain][FLUSH - 1];
      string polarity;

      // Length and polarity seen at the output, from the flush and the walking one
      for (int cycle = FLUSH; cycle < CYCLES && measured < 0; cycle++) begin
        if (response[chain][cycle] !== flushed) begin
          measured = cycle - FLUSH - chain;
        end
      end
      polarity = (flushed === 1'b1) ? "inverting" : (flushed === 1'b0) ? "non-inverting" : "unknown";

      // Every bit from the first that can have left the chain
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        logic expected = stimulus[chain][cycle - length] ^ INVERT[chain];
        if (response[chain][cycle] !== expected) begin
          if (mismatches < REPORTED) begin
            $error("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, response[chain][cycle], expected);
          end
          mismatches++;
        end
      end

      if (flushed !== INVERT[chain]) begin
        $error("chain %0d: flushed zeros came out as %b, the netlist gives %b", chain, flushed, INVERT[chain]);
        mismatches++;
      end
      if (measured != length) begin
        $error("chain %0d: the walking one took %0d shifts, the netlist has %0d flops", chain, measured, length);
        mismatches++;
      end
      $display("chain %0d: %0d flops in the netlist, %0d shifts measured, %s, %0d of %0d bits wrong",
               chain, length, measured, polarity, mismatches, CYCLES - length);
      if (mismatches != 0) begin
        failed_chains++;
      end
    end

    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, CYCLES);
    end
  endfunction

endmodule
