// Scan shift of the top netlist with the banks' netlists
module tb;
  timeunit 1ns;
  timeprecision 1ps;
  import scan_chains::*;

  logic              clk;
  logic              axi_phase = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always @(posedge clk) axi_phase <= !axi_phase;

  cunene_sf u_top (
    .clk         (clk),
    .rst_n       (1'b1),
    .rst_axi_n   (1'b1),
    .axi_phase   (axi_phase),
    .req_valid   (1'b0),
    .req_ready   (),
    .req_addr    (48'd0),
    .req_opcode  (8'd0),
    .req_core    (8'd0),
    .req_txn     (16'd0),
    .rsp_valid   (),
    .rsp_txn     (),
    .rsp_core    (),
    .rsp_status  (),
    .rsp_sharers (),
    .snp_valid   (),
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
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
endmodule
