// Configuration and status registers, counters and error capture, in the main clock domain.
// The AXI4-Lite slave presents one access at a time with stable fields and a toggle. An access is
// carried out at the first edge at which the toggle differs from the reply toggle, and the reply
// toggle then follows it, with the response fields stable until the next access. Event pulses are
// registered once before they are counted or captured.
module sf_config
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Access from the AXI4-Lite slave
  input  logic                  access_toggle,
  input  logic                  access_write,
  input  logic [11:0]           access_addr,
  input  logic [31:0]           access_wdata,
  input  logic [3:0]            access_wstrb,
  output logic                  reply_toggle,
  output logic                  reply_error,
  output logic [31:0]           reply_rdata,

  // Configuration
  output logic                  cfg_enable,
  output logic [SLICE_BITS-1:0] cfg_slice_id,
  output logic [7:0]            cfg_node_id,
  output logic [5:0]            cfg_reserve,
  output logic [5:0]            cfg_credits,
  output logic [1:0]            cfg_inject,
  input  logic                  inject_taken,

  // Status
  input  logic                  banks_ready,
  input  logic [6:0]            status_free_recalls,
  input  logic [5:0]            status_credits,

  // Events
  input  logic                  ev_request,
  input  logic                  ev_hit,
  input  logic                  ev_recall,
  input  logic                  ev_replay,
  input  logic                  ev_request_error,
  input  logic                  ev_parity_error,
  input  logic [1:0]            ev_parity_kind,
  input  logic [BANK_BITS-1:0]  ev_parity_bank,
  input  logic [SET_BITS-1:0]   ev_parity_set,
  input  logic [3:0]            ev_parity_way,
  input  logic [TAG_BITS-1:0]   ev_parity_tag,
  input  logic                  ev_ack_error,
  input  logic [31:0]           ev_ack_info
);

  localparam int COUNTERS = 7;
  localparam int FIELD_BITS = 6;
  localparam int SLOTS = 18;
  localparam int BYTES = 4;
  localparam logic [1:0] KIND_ACK = 2'd3;

  // Register slots, by word address
  localparam int SLOT_ID = int'(REG_ID[11:2]);
  localparam int SLOT_CTRL = int'(REG_CTRL[11:2]);
  localparam int SLOT_STATUS = int'(REG_STATUS[11:2]);
  localparam int SLOT_SLICE_ID = int'(REG_SLICE_ID[11:2]);
  localparam int SLOT_NODE_ID = int'(REG_NODE_ID[11:2]);
  localparam int SLOT_RECALL_RESERVE = int'(REG_RECALL_RESERVE[11:2]);
  localparam int SLOT_SNOOP_CREDITS = int'(REG_SNOOP_CREDITS[11:2]);
  localparam int SLOT_PARITY_INJECT = int'(REG_PARITY_INJECT[11:2]);
  localparam int SLOT_COUNTERS = int'(REG_COUNT_REQUESTS[11:2]);
  localparam int SLOT_ERROR_STATUS = int'(REG_ERROR_STATUS[11:2]);
  localparam int SLOT_ERROR_INFO = int'(REG_ERROR_INFO[11:2]);
  localparam int SLOT_HOLE = SLOT_COUNTERS + COUNTERS;

  logic                  access;
  logic [SLOTS-1:0]      hit;
  logic                  known;
  logic                  read_only;
  logic                  forbidden;
  logic                  full_strobe;
  logic                  write_error;
  logic                  write_go;
  logic [SLOTS-1:0]      write_slot;
  logic [31:0]           read_value;

  logic [FIELD_BITS-1:0] written_field;

  logic [31:0]           counters [COUNTERS];
  logic [COUNTERS-1:0]   count_events;

  logic                  parity_event;
  logic [1:0]            parity_kind;
  logic [BANK_BITS-1:0]  parity_bank;
  logic [SET_BITS-1:0]   parity_set;
  logic [3:0]            parity_way;
  logic [TAG_BITS-1:0]   parity_tag;
  logic                  ack_event;
  logic [31:0]           ack_info;

  logic                  error_valid;
  logic [1:0]            error_kind;
  logic [BANK_BITS-1:0]  error_bank;
  logic [SET_BITS-1:0]   error_set;
  logic [3:0]            error_way;
  logic [31:0]           error_info;
  logic                  error_clear;
  logic                  unused_wdata;

  // Access decode, one select for each register. Every known address is a word within the
  // first 0x48 bytes, and the word after the counters is the one hole there.
  logic in_map;

  assign access = (access_toggle != reply_toggle);
  assign written_field = access_wdata[FIELD_BITS-1:0];
  assign in_map = (access_addr[11:7] == '0) && (access_addr[1:0] == 2'd0);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_hit
    if (slot == SLOT_HOLE) begin : gen_hole
      assign hit[slot] = 1'b0;
    end else begin : gen_word
      assign hit[slot] = in_map && access_addr[6:2] == 5'(slot);
    end
  end

  assign known = |hit;
  assign read_only = hit[SLOT_ID] | hit[SLOT_STATUS] | hit[SLOT_ERROR_INFO];
  assign full_strobe = &access_wstrb;

  always_comb begin
    forbidden = 1'b0;
    if (hit[SLOT_CTRL] && cfg_enable && !access_wdata[0]) begin
      forbidden = 1'b1;
    end
    if ((hit[SLOT_SLICE_ID] || hit[SLOT_NODE_ID]) && cfg_enable) begin
      forbidden = 1'b1;
    end
    if (hit[SLOT_RECALL_RESERVE] && written_field > 6'(RESERVE_MAX)) begin
      forbidden = 1'b1;
    end
    if (hit[SLOT_SNOOP_CREDITS]
        && (cfg_enable || written_field == '0 || written_field > 6'(CREDITS_MAX))) begin
      forbidden = 1'b1;
    end
    if (hit[SLOT_PARITY_INJECT] && access_wdata[1:0] == 2'd3) begin
      forbidden = 1'b1;
    end
  end

  assign write_error = !known || read_only || !full_strobe || forbidden;
  assign write_go = access && access_write && full_strobe && !forbidden;
  assign write_slot = write_go ? hit : '0;
  assign unused_wdata = ^access_wdata[31:FIELD_BITS];

  // Read data, zero for writes and unknown addresses
  logic [SLOTS-1:0][31:0] slot_value;

  always_comb begin
    slot_value = '0;
    slot_value[SLOT_ID] = ID_VALUE;
    slot_value[SLOT_CTRL] = {31'd0, cfg_enable};
    slot_value[SLOT_STATUS] = {10'd0, status_credits, 1'b0, status_free_recalls, 7'd0, banks_ready};
    slot_value[SLOT_SLICE_ID] = {27'd0, cfg_slice_id};
    slot_value[SLOT_NODE_ID] = {24'd0, cfg_node_id};
    slot_value[SLOT_RECALL_RESERVE] = {26'd0, cfg_reserve};
    slot_value[SLOT_SNOOP_CREDITS] = {26'd0, cfg_credits};
    slot_value[SLOT_PARITY_INJECT] = {30'd0, cfg_inject};
    for (int i = 0; i < COUNTERS; i++) begin
      slot_value[SLOT_COUNTERS + i] = counters[i];
    end
    slot_value[SLOT_ERROR_STATUS] = {12'd0, error_way, error_set, 1'b0, error_bank, 1'b0, error_kind, error_valid};
    slot_value[SLOT_ERROR_INFO] = error_info;
  end

  always_comb begin
    read_value = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_value = read_value | (hit[slot] ? slot_value[slot] : '0);
    end
  end

  // Reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_toggle <= 1'b0;
    end else if (access) begin
      reply_toggle <= access_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      reply_error <= access_write ? write_error : !known;
      reply_rdata <= access_write ? '0 : read_value;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_slice_id <= '0;
      cfg_node_id <= '0;
      cfg_reserve <= 6'(RESERVE_RESET);
      cfg_credits <= 6'(CREDITS_RESET);
    end else begin
      if (write_slot[SLOT_CTRL]) begin
        cfg_enable <= cfg_enable || access_wdata[0];
      end
      if (write_slot[SLOT_SLICE_ID]) begin
        cfg_slice_id <= access_wdata[SLICE_BITS-1:0];
      end
      if (write_slot[SLOT_NODE_ID]) begin
        cfg_node_id <= access_wdata[7:0];
      end
      if (write_slot[SLOT_RECALL_RESERVE]) begin
        cfg_reserve <= written_field;
      end
      if (write_slot[SLOT_SNOOP_CREDITS]) begin
        cfg_credits <= written_field;
      end
    end
  end

  // A write in the cycle of the take sets the next injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject <= INJECT_NONE;
    end else if (write_slot[SLOT_PARITY_INJECT]) begin
      cfg_inject <= access_wdata[1:0];
    end else if (inject_taken) begin
      cfg_inject <= INJECT_NONE;
    end
  end

  // Event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_events <= '0;
      parity_event <= 1'b0;
      ack_event <= 1'b0;
    end else begin
      count_events <= {ev_parity_error, ev_ack_error, ev_request_error, ev_replay, ev_recall, ev_hit, ev_request};
      parity_event <= ev_parity_error;
      ack_event <= ev_ack_error;
    end
  end

  always_ff @(posedge clk) begin
    parity_kind <= ev_parity_kind;
    parity_bank <= ev_parity_bank;
    parity_set <= ev_parity_set;
    parity_way <= ev_parity_way;
    parity_tag <= ev_parity_tag;
    ack_info <= ev_ack_info;
  end

  // Counters, a write wins over the event of its cycle. Each counter counts in bytes, and a
  // byte steps when the event comes and every byte below it is all ones. Those all-ones flags
  // are registered along with the bytes, so the carry is never longer than a byte and the
  // counter always holds the exact count.
  logic [COUNTERS-1:0][BYTES-2:0] ones;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      for (int k = 0; k < BYTES; k++) begin
        logic step;
        step = count_events[i];
        for (int j = 0; j < k; j++) begin
          step = step & ones[i][j];
        end
        if (!rst_n) begin
          counters[i][8*k +: 8] <= '0;
          if (k < BYTES - 1) begin
            ones[i][k] <= 1'b0;
          end
        end else if (write_slot[SLOT_COUNTERS + i]) begin
          counters[i][8*k +: 8] <= access_wdata[8*k +: 8];
          if (k < BYTES - 1) begin
            ones[i][k] <= &access_wdata[8*k +: 8];
          end
        end else if (step) begin
          counters[i][8*k +: 8] <= counters[i][8*k +: 8] + 8'd1;
          if (k < BYTES - 1) begin
            ones[i][k] <= counters[i][8*k +: 8] == 8'hFE;
          end
        end
      end
    end
  end

  // Error capture, parity ahead of acknowledges
  assign error_clear = write_slot[SLOT_ERROR_STATUS] && access_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_kind <= '0;
      error_bank <= '0;
      error_set <= '0;
      error_way <= '0;
      error_info <= '0;
    end else if (!error_valid && parity_event) begin
      error_valid <= 1'b1;
      error_kind <= parity_kind;
      error_bank <= parity_bank;
      error_set <= parity_set;
      error_way <= parity_way;
      error_info <= {6'd0, parity_tag};
    end else if (!error_valid && ack_event) begin
      error_valid <= 1'b1;
      error_kind <= KIND_ACK;
      error_bank <= '0;
      error_set <= '0;
      error_way <= '0;
      error_info <= ack_info;
    end else if (error_clear) begin
      error_valid <= 1'b0;
    end
  end

endmodule
