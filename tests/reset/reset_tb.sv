// Reset from an all-X start with idle inputs: every control output must become and stay known
module tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime PERIOD = 0.8334ns;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int MAIN_KNOWN_EDGE = 4;
  localparam int AXI_KNOWN_EDGE = 3;
  localparam int REPORTED = 10;

  // Control outputs
  localparam int CONTROLS = 8;
  localparam string NAMES [CONTROLS] = '{"req_ready", "rsp_valid", "snp_valid", "axi_awready",
                                         "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid"};
  localparam bit ON_AXI_RESET [CONTROLS] = '{0, 0, 0, 0, 0, 0, 1, 1};

  logic clk = 0;
  logic rst_n;
  logic rst_axi_n;
  logic axi_phase = 0;
  logic scan_mode;
  logic scan_en = 0;

  logic req_ready, rsp_valid, snp_valid;
  logic axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  logic [7:0] scan_out;

  cunene_sf u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .axi_phase   (axi_phase),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_addr    (48'd0),
    .req_opcode  (8'd0),
    .req_core    (8'd0),
    .req_txn     (16'd0),
    .rsp_valid   (rsp_valid),
    .rsp_txn     (),
    .rsp_core    (),
    .rsp_status  (),
    .rsp_sharers (),
    .snp_valid   (snp_valid),
    .snp_addr    (),
    .snp_targets (),
    .snp_count   (),
    .snp_id      (),
    .snp_opcode  (),
    .snp_node    (),
    .snp_credit  (1'b0),
    .ack_valid   (1'b0),
    .ack_node    (8'd0),
    .ack_src     (8'd0),
    .ack_id      (8'd0),
    .ack_resp    (8'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  function automatic logic [CONTROLS-1:0] controls();
    return {axi_rvalid, axi_bvalid, axi_arready, axi_wready, axi_awready, snp_valid, rsp_valid, req_ready};
  endfunction

  // Clock and phase
  // axi_phase is low in the first cycle, so the clk_axi gate's own flop, which
  // has no reset, is cleared before the gate is first enabled.
  always #(PERIOD / 2) clk = !clk;

  always @(posedge clk) axi_phase <= !axi_phase;

  int edges = 0;
  int axi_edges = 0;
  always @(posedge clk) begin
    edges <= edges + 1;
    if (axi_phase) axi_edges <= axi_edges + 1;
  end

  // Resets
  // +reset_pin=x leaves rst_n unknown, for the run that must fail.
  string reset_pin = "0";
  string mode = "func";
  initial begin
    void'($value$plusargs("reset_pin=%s", reset_pin));
    void'($value$plusargs("mode=%s", mode));
    scan_mode = (mode == "capture");
    rst_n = (reset_pin == "x") ? 1'bx : 1'b0;
    rst_axi_n = 1'b0;
    $display("reset run: scan_mode %b, scan_en %b, rst_n %b and rst_axi_n 0 until after clk edge %0d",
             scan_mode, scan_en, rst_n, RESET_CYCLES);
    #(PERIOD * RESET_CYCLES);
    if (reset_pin != "x") rst_n = 1'b1;
    rst_axi_n = 1'b1;
  end

  // Check
  // Each output is sampled a tenth of a cycle before every rising edge of clk.
  // The interface document makes req_ready, rsp_valid, snp_valid and the three
  // AXI readies low from the fourth clk edge after rst_n falls, and axi_bvalid
  // and axi_rvalid low from the third clk_axi edge after rst_axi_n falls. Both
  // lie inside the minimum reset of 8 clk cycles, so from those edges on, during
  // the reset and after the release, every sample must be known.
  int errors = 0;
  int checked = 0;
  int first_known [CONTROLS];
  logic [CONTROLS-1:0] value;
  initial begin
    for (int index = 0; index < CONTROLS; index++) first_known[index] = -1;

    repeat (RESET_CYCLES + RUN_CYCLES) begin
      @(posedge clk);
      #(PERIOD * 0.9);
      value = controls();
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(value[index])) begin
          first_known[index] = -1;
        end else if (first_known[index] < 0) begin
          first_known[index] = edges;
        end
        if (ON_AXI_RESET[index] ? axi_edges >= AXI_KNOWN_EDGE : edges >= MAIN_KNOWN_EDGE) begin
          checked++;
          if ($isunknown(value[index]) || (edges <= RESET_CYCLES && value[index] !== 1'b0)) begin
            if (errors < REPORTED) begin
              $error("%s is %b after clk edge %0d", NAMES[index], value[index], edges);
            end
            errors++;
          end
        end
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (first_known[index] < 0) $display("%s never known", NAMES[index]);
      else $display("%s known from clk edge %0d, %b at the end", NAMES[index], first_known[index], value[index]);
    end
    if (errors != 0) begin
      $error("RESET FAIL: %0d of %0d samples unknown or not low in reset", errors, checked);
    end else begin
      $display("RESET PASS: %0d samples known, to %0d cycles after the release", checked, RUN_CYCLES);
    end
    $finish;
  end

endmodule
