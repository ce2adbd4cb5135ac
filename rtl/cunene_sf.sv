// Cunene-SF slice top: clocks and resets, configuration, foot, head and the eight banks on the spine
module cunene_sf
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_axi_n,
  input  logic                   axi_phase,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [47:0]            req_addr,
  input  logic [7:0]             req_opcode,
  input  logic [7:0]             req_core,
  input  logic [15:0]            req_txn,

  output logic                   rsp_valid,
  output logic [15:0]            rsp_txn,
  output logic [7:0]             rsp_core,
  output logic [7:0]             rsp_status,
  output logic [CORES-1:0]       rsp_sharers,

  output logic                   snp_valid,
  output logic [LINE_BITS-1:0]   snp_addr,
  output logic [CORES-1:0]       snp_targets,
  output logic [5:0]             snp_count,
  output logic [RECALL_BITS-1:0] snp_id,
  output logic [1:0]             snp_opcode,
  output logic [7:0]             snp_node,
  input  logic                   snp_credit,

  input  logic                   ack_valid,
  input  logic [7:0]             ack_node,
  input  logic [7:0]             ack_src,
  input  logic [7:0]             ack_id,
  input  logic [7:0]             ack_resp,

  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int RETURN_BITS = 3 + CORES + 2 + 4 + 1 + TAG_BITS + CORES + 2;
  localparam int PAIRS = BANKS / 2;

  // Clocks and resets
  logic                   clk_axi;
  logic                   main_rst_n;
  logic                   main_open_axi;
  logic [BANKS-1:0]       bank_rst_n;
  logic                   axi_rst_n;

  // Register access
  logic                   access_toggle;
  logic                   access_write;
  logic [11:0]            access_addr;
  logic [31:0]            access_wdata;
  logic [3:0]             access_wstrb;
  logic                   reply_toggle;
  logic                   reply_error;
  logic [31:0]            reply_rdata;

  // Configuration, status and events
  logic                   cfg_enable;
  logic [SLICE_BITS-1:0]  cfg_slice_id;
  logic [7:0]             cfg_node_id;
  logic [5:0]             cfg_reserve;
  logic [5:0]             cfg_credits;
  logic [1:0]             cfg_inject;
  logic                   inject_taken;
  logic                   banks_ready;
  logic [6:0]             status_free_recalls;
  logic [5:0]             status_credits;
  logic                   ev_request;
  logic                   ev_hit;
  logic                   ev_recall;
  logic                   ev_replay;
  logic                   ev_request_error;
  logic                   ev_parity_error;
  logic [1:0]             ev_parity_kind;
  logic [BANK_BITS-1:0]   ev_parity_bank;
  logic [SET_BITS-1:0]    ev_parity_set;
  logic [3:0]             ev_parity_way;
  logic [TAG_BITS-1:0]    ev_parity_tag;
  logic                   ev_ack_error;
  logic [31:0]            ev_ack_info;

  // Lookup bus
  logic [BANKS-1:0]       lk_valid;
  logic [SET_BITS-1:0]    lk_set;
  logic [TAG_BITS-1:0]    lk_tag;
  logic [1:0]             lk_op;
  logic [CORE_BITS-1:0]   lk_core;
  logic [1:0]             lk_inject;

  // Return bus at the foot
  logic                   rt_valid;
  logic                   rt_hit;
  logic                   rt_alloc;
  logic [CORES-1:0]       rt_sharers;
  logic                   rt_err_tag;
  logic                   rt_err_row;
  logic [3:0]             rt_way;
  logic                   rt_vic_valid;
  logic [TAG_BITS-1:0]    rt_vic_tag;
  logic [CORES-1:0]       rt_vic_sharers;
  logic [1:0]             rt_vic_opcode;

  // Recall and completion buses
  logic                   rc_valid;
  logic [RECALL_BITS-1:0] rc_index;
  logic [LINE_BITS-1:0]   rc_line;
  logic [CORES-1:0]       rc_targets;
  logic [1:0]             rc_opcode;
  logic [ENTRY_BITS-1:0]  rc_entry;
  logic                   cp_valid;
  logic [RECALL_BITS-1:0] cp_index;

  // Bank outputs
  logic [BANKS-1:0]       init_done;
  logic [BANKS-1:0]       bank_rt_valid;
  logic [BANKS-1:0]       bank_rt_hit;
  logic [BANKS-1:0]       bank_rt_alloc;
  logic [CORES-1:0]       bank_rt_sharers [BANKS];
  logic [BANKS-1:0]       bank_rt_err_tag;
  logic [BANKS-1:0]       bank_rt_err_row;
  logic [3:0]             bank_rt_way [BANKS];
  logic [BANKS-1:0]       bank_rt_vic_valid;
  logic [TAG_BITS-1:0]    bank_rt_vic_tag [BANKS];
  logic [CORES-1:0]       bank_rt_vic_sharers [BANKS];
  logic [1:0]             bank_rt_vic_opcode [BANKS];
  logic [BANKS-1:0]       bank_scan_link;

  logic [RETURN_BITS-1:0] bank_return [BANKS];
  logic [RETURN_BITS-1:0] spine_return [PAIRS];

  sf_clock_reset u_clock_reset (
    .clk        (clk),
    .axi_phase  (axi_phase),
    .rst_n      (rst_n),
    .rst_axi_n  (rst_axi_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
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
    .status_free_recalls (status_free_recalls),
    .status_credits      (status_credits),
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
    .ev_parity_tag       (ev_parity_tag),
    .ev_ack_error        (ev_ack_error),
    .ev_ack_info         (ev_ack_info)
  );

  sf_foot u_foot (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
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
    .rt_valid            (rt_valid),
    .rt_hit              (rt_hit),
    .rt_alloc            (rt_alloc),
    .rt_sharers          (rt_sharers),
    .rt_err_tag          (rt_err_tag),
    .rt_err_row          (rt_err_row),
    .rt_way              (rt_way),
    .rt_vic_valid        (rt_vic_valid),
    .rt_vic_tag          (rt_vic_tag),
    .rt_vic_sharers      (rt_vic_sharers),
    .rt_vic_opcode       (rt_vic_opcode),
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

  sf_head u_head (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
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

  // Banks, each with its two scan chains in series
  sf_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .init_done      (init_done[0]),
    .lk_valid       (lk_valid[0]),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (bank_rt_valid[0]),
    .rt_hit         (bank_rt_hit[0]),
    .rt_alloc       (bank_rt_alloc[0]),
    .rt_sharers     (bank_rt_sharers[0]),
    .rt_err_tag     (bank_rt_err_tag[0]),
    .rt_err_row     (bank_rt_err_row[0]),
    .rt_way         (bank_rt_way[0]),
    .rt_vic_valid   (bank_rt_vic_valid[0]),
    .rt_vic_tag     (bank_rt_vic_tag[0]),
    .rt_vic_sharers (bank_rt_vic_sharers[0]),
    .rt_vic_opcode  (bank_rt_vic_opcode[0]),
    .scan_en        (scan_en),
    .scan_in        ({bank_scan_link[0], scan_in[0]}),
    .scan_out       ({scan_out[0], bank_scan_link[0]})
  );

  sf_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .init_done      (init_done[1]),
    .lk_valid       (lk_valid[1]),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (bank_rt_valid[1]),
    .rt_hit         (bank_rt_hit[1]),
    .rt_alloc       (bank_rt_alloc[1]),
    .rt_sharers     (bank_rt_sharers[1]),
    .rt_err_tag     (bank_rt_err_tag[1]),
    .rt_err_row     (bank_rt_err_row[1]),
    .rt_way         (bank_rt_way[1]),
    .rt_vic_valid   (bank_rt_vic_valid[1]),
    .rt_vic_tag     (bank_rt_vic_tag[1]),
    .rt_vic_sharers (bank_rt_vic_sharers[1]),
    .rt_vic_opcode  (bank_rt_vic_opcode[1]),
    .scan_en        (scan_en),
    .scan_in        ({bank_scan_link[1], scan_in[1]}),
    .scan_out       ({scan_out[1], bank_scan_link[1]})
  );

  sf_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .init_done      (init_done[2]),
    .lk_valid       (lk_valid[2]),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (bank_rt_valid[2]),
    .rt_hit         (bank_rt_hit[2]),
    .rt_alloc       (bank_rt_alloc[2]),
    .rt_sharers     (bank_rt_sharers[2]),
    .rt_err_tag     (bank_rt_err_tag[2]),
    .rt_err_row     (bank_rt_err_row[2]),
    .rt_way         (bank_rt_way[2]),
    .rt_vic_valid   (bank_rt_vic_valid[2]),
    .rt_vic_tag     (bank_rt_vic_tag[2]),
    .rt_vic_sharers (bank_rt_vic_sharers[2]),
    .rt_vic_opcode  (bank_rt_vic_opcode[2]),
    .scan_en        (scan_en),
    .scan_in        ({bank_scan_link[2], scan_in[2]}),
    .scan_out       ({scan_out[2], bank_scan_link[2]})
  );

  sf_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .init_done      (init_done[3]),
    .lk_valid       (lk_valid[3]),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (bank_rt_valid[3]),
    .rt_hit         (bank_rt_hit[3]),
    .rt_alloc       (bank_rt_alloc[3]),
    .rt_sharers     (bank_rt_sharers[3]),
    .rt_err_tag     (bank_rt_err_tag[3]),
    .rt_err_row     (bank_rt_err_row[3]),
    .rt_way         (bank_rt_way[3]),
    .rt_vic_valid   (bank_rt_vic_valid[3]),
    .rt_vic_tag     (bank_rt_vic_tag[3]),
    .rt_vic_sharers (bank_rt_vic_sharers[3]),
    .rt_vic_opcode  (bank_rt_vic_opcode[3]),
    .scan_en        (scan_en),
    .scan_in        ({bank_scan_link[3], scan_in[3]}),
    .scan_out       ({scan_out[3], bank_scan_link[3]})
  );

  sf_bank u_bank4 (
    .clk            (clk),
    .rst_n          (bank_rst_n[4]),
    .init_done      (init_done[4]),
    .lk_valid       (lk_valid[4]),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (bank_rt_valid[4]),
    .rt_hit         (bank_rt_hit[4]),
    .rt_alloc       (bank_rt_alloc[4]),
    .rt_sharers     (bank_rt_sharers[4]),
    .rt_err_tag     (bank_rt_err_tag[4]),
    .rt_err_row     (bank_rt_err_row[4]),
    .rt_way         (bank_rt_way[4]),
    .rt_vic_valid   (bank_rt_vic_valid[4]),
    .rt_vic_tag     (bank_rt_vic_tag[4]),
    .rt_vic_sharers (bank_rt_vic_sharers[4]),
    .rt_vic_opcode  (bank_rt_vic_opcode[4]),
    .scan_en        (scan_en),
    .scan_in        ({bank_scan_link[4], scan_in[4]}),
    .scan_out       ({scan_out[4], bank_scan_link[4]})
  );

  sf_bank u_bank5 (
    .clk            (clk),
    .rst_n          (bank_rst_n[5]),
    .init_done      (init_done[5]),
    .lk_valid       (lk_valid[5]),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (bank_rt_valid[5]),
    .rt_hit         (bank_rt_hit[5]),
    .rt_alloc       (bank_rt_alloc[5]),
    .rt_sharers     (bank_rt_sharers[5]),
    .rt_err_tag     (bank_rt_err_tag[5]),
    .rt_err_row     (bank_rt_err_row[5]),
    .rt_way         (bank_rt_way[5]),
    .rt_vic_valid   (bank_rt_vic_valid[5]),
    .rt_vic_tag     (bank_rt_vic_tag[5]),
    .rt_vic_sharers (bank_rt_vic_sharers[5]),
    .rt_vic_opcode  (bank_rt_vic_opcode[5]),
    .scan_en        (scan_en),
    .scan_in        ({bank_scan_link[5], scan_in[5]}),
    .scan_out       ({scan_out[5], bank_scan_link[5]})
  );

  sf_bank u_bank6 (
    .clk            (clk),
    .rst_n          (bank_rst_n[6]),
    .init_done      (init_done[6]),
    .lk_valid       (lk_valid[6]),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (bank_rt_valid[6]),
    .rt_hit         (bank_rt_hit[6]),
    .rt_alloc       (bank_rt_alloc[6]),
    .rt_sharers     (bank_rt_sharers[6]),
    .rt_err_tag     (bank_rt_err_tag[6]),
    .rt_err_row     (bank_rt_err_row[6]),
    .rt_way         (bank_rt_way[6]),
    .rt_vic_valid   (bank_rt_vic_valid[6]),
    .rt_vic_tag     (bank_rt_vic_tag[6]),
    .rt_vic_sharers (bank_rt_vic_sharers[6]),
    .rt_vic_opcode  (bank_rt_vic_opcode[6]),
    .scan_en        (scan_en),
    .scan_in        ({bank_scan_link[6], scan_in[6]}),
    .scan_out       ({scan_out[6], bank_scan_link[6]})
  );

  sf_bank u_bank7 (
    .clk            (clk),
    .rst_n          (bank_rst_n[7]),
    .init_done      (init_done[7]),
    .lk_valid       (lk_valid[7]),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_op          (lk_op),
    .lk_core        (lk_core),
    .lk_inject      (lk_inject),
    .rt_valid       (bank_rt_valid[7]),
    .rt_hit         (bank_rt_hit[7]),
    .rt_alloc       (bank_rt_alloc[7]),
    .rt_sharers     (bank_rt_sharers[7]),
    .rt_err_tag     (bank_rt_err_tag[7]),
    .rt_err_row     (bank_rt_err_row[7]),
    .rt_way         (bank_rt_way[7]),
    .rt_vic_valid   (bank_rt_vic_valid[7]),
    .rt_vic_tag     (bank_rt_vic_tag[7]),
    .rt_vic_sharers (bank_rt_vic_sharers[7]),
    .rt_vic_opcode  (bank_rt_vic_opcode[7]),
    .scan_en        (scan_en),
    .scan_in        ({bank_scan_link[7], scan_in[7]}),
    .scan_out       ({scan_out[7], bank_scan_link[7]})
  );

  assign banks_ready = &init_done;

  // Return bus, an OR along the spine from the north pair to the foot
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_return
    assign bank_return[bank] = {bank_rt_valid[bank], bank_rt_hit[bank], bank_rt_alloc[bank], bank_rt_sharers[bank],
                                bank_rt_err_tag[bank], bank_rt_err_row[bank], bank_rt_way[bank], bank_rt_vic_valid[bank],
                                bank_rt_vic_tag[bank], bank_rt_vic_sharers[bank], bank_rt_vic_opcode[bank]};
  end

  assign spine_return[PAIRS-1] = bank_return[BANKS-2] | bank_return[BANKS-1];

  for (genvar pair = 0; pair < PAIRS - 1; pair++) begin : g_spine
    assign spine_return[pair] = spine_return[pair+1] | bank_return[2*pair] | bank_return[2*pair+1];
  end

  assign {rt_valid, rt_hit, rt_alloc, rt_sharers, rt_err_tag, rt_err_row, rt_way, rt_vic_valid,
          rt_vic_tag, rt_vic_sharers, rt_vic_opcode} = spine_return[0];

`ifndef SYNTHESIS
  // One driver a cycle on the return bus, once every bank has been held in reset for four edges
  // in a row, because a random power-up state can pulse the reset pipeline for a single edge
  logic [2:0] reset_edges;
  logic reset_seen;

  initial begin
    reset_edges = '0;
  end

  always @(posedge clk) begin
    if (bank_rst_n != '0) begin
      reset_edges <= reset_seen ? reset_edges : '0;
    end
    else if (!reset_seen) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  assign reset_seen = reset_edges >= 3'd4;

  assert property (@(posedge clk) disable iff (main_rst_n !== 1'b1 || !reset_seen) $onehot0(bank_rt_valid))
    else $error("two banks return in one cycle");
`endif

endmodule
