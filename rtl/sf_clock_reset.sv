// clk_axi gate, reset synchronizers, scan bypass of the resets and the bank reset pipeline.
// The gate passes a clk edge when axi_phase was high in the cycle before and the gate did not pass
// the previous edge, so clk_axi edges are never closer than two clk cycles. Both resets are
// synchronized on clk. In scan_mode the reset registers behind the synchronizers take the pins.
module sf_clock_reset
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             axi_phase,
  input  logic             rst_n,
  input  logic             rst_axi_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  output logic             clk_axi,
  output logic             main_rst_n,
  output logic             main_open_axi,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             axi_rst_n
);

  logic gate_enable;
  logic gate_enable_q;
  logic main_sync;
  logic main_reset_next;
  logic main_reset_q;
  logic axi_sync;
  logic axi_reset_source;
  logic bank_reset_stage;

  // clk_axi gate
  // The previous enable has no reset, because it clears in the first cycle with axi_phase low.
  assign gate_enable = axi_phase && !gate_enable_q;

  always_ff @(posedge clk) begin
    gate_enable_q <= gate_enable;
  end

  sf_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // Synchronizers and scan bypass
  sf_sync u_main_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (main_sync)
  );

  sf_sync u_axi_sync (
    .clk (clk),
    .d   (rst_axi_n),
    .q   (axi_sync)
  );

  // The scan bypass is registered, so the reset pins reach only the synchronizers' first stages
  // and this one flip-flop, and the main-domain reset tree starts from a flip-flop.
  // The pins pass the bypass only through an AND with scan_mode, kept as a cell, so that with
  // scan_mode low no gate that the asynchronous pin can glitch feeds the reset registers. A mux
  // written in RTL was folded into an OA222 that still read rst_n.
  logic main_test_reset;
  logic axi_test_reset;

  AND2x2_ASAP7_75t_R u_main_bypass (
    .A (rst_n),
    .B (scan_mode),
    .Y (main_test_reset)
  );

  AND2x2_ASAP7_75t_R u_axi_bypass (
    .A (rst_axi_n),
    .B (scan_mode),
    .Y (axi_test_reset)
  );

  assign main_reset_next = main_test_reset | (main_sync && !scan_mode);

  always_ff @(posedge clk) begin
    main_reset_q <= main_reset_next;
  end

  assign main_rst_n = main_reset_q;

  // Main reset seen from clk_axi, for the AXI4-Lite readies
  // This flop takes the reset register's next value, so with axi_phase toggling it falls no later
  // than the reset register's loads and rises no earlier. The readies then come straight from
  // clk_axi flops and keep the whole output budget.
  always_ff @(posedge clk_axi) begin
    main_open_axi <= main_reset_next;
  end
  assign axi_reset_source = axi_test_reset | (axi_sync && !scan_mode);

  // Bank reset pipeline. The last stage has one flip-flop for each bank, to be placed beside
  // that bank's rst_n pin, because the bank leaves only 200 ps of the cycle to the wire outside.
  always_ff @(posedge clk) begin
    bank_reset_stage <= main_rst_n;
    bank_rst_n <= {BANKS{bank_reset_stage}};
  end

  // AXI reset on clk_axi
  always_ff @(posedge clk_axi) begin
    axi_rst_n <= axi_reset_source;
  end

`ifndef SYNTHESIS
  // Never two gated edges in a row in functional mode
  assert property (@(posedge clk) !scan_en |-> !(gate_enable && gate_enable_q))
    else $error("clk_axi gate enabled in two cycles in a row");
`endif

endmodule
