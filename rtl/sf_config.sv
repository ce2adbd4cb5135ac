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
  localparam logic [1:0] KIND_ACK = 2'd3;

  logic                  access;
  logic                  known;
  logic                  read_only;
  logic                  forbidden;
  logic                  write_error;
  logic                  read_error;
  logic                  write_ok;
  logic                  counter_hit;
  logic [2:0]            counter_select;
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

  // Access decode
  assign access = (access_toggle != reply_toggle);
  assign counter_select = access_addr[4:2];
  assign written_field = access_wdata[FIELD_BITS-1:0];

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    forbidden = 1'b0;
    counter_hit = 1'b0;
    read_value = '0;
    case (access_addr)
      REG_ID: begin
        read_only = 1'b1;
        read_value = ID_VALUE;
      end
      REG_CTRL: begin
        forbidden = cfg_enable && !access_wdata[0];
        read_value = {31'd0, cfg_enable};
      end
      REG_STATUS: begin
        read_only = 1'b1;
        read_value = {10'd0, status_credits, 1'b0, status_free_recalls, 7'd0, banks_ready};
      end
      REG_SLICE_ID: begin
        forbidden = cfg_enable;
        read_value = {27'd0, cfg_slice_id};
      end
      REG_NODE_ID: begin
        forbidden = cfg_enable;
        read_value = {24'd0, cfg_node_id};
      end
      REG_RECALL_RESERVE: begin
        forbidden = (written_field > 6'(RESERVE_MAX));
        read_value = {26'd0, cfg_reserve};
      end
      REG_SNOOP_CREDITS: begin
        forbidden = cfg_enable || (written_field == '0) || (written_field > 6'(CREDITS_MAX));
        read_value = {26'd0, cfg_credits};
      end
      REG_PARITY_INJECT: begin
        forbidden = (access_wdata[1:0] == 2'd3);
        read_value = {30'd0, cfg_inject};
      end
      REG_ERROR_STATUS: begin
        read_value = {12'd0, error_way, error_set, 1'b0, error_bank, 1'b0, error_kind, error_valid};
      end
      REG_ERROR_INFO: begin
        read_only = 1'b1;
        read_value = error_info;
      end
      REG_COUNT_REQUESTS, REG_COUNT_HITS, REG_COUNT_RECALLS, REG_COUNT_REPLAYS, REG_COUNT_REQUEST_ERRORS,
      REG_COUNT_ACK_ERRORS, REG_COUNT_PARITY_ERRORS: begin
        counter_hit = 1'b1;
        read_value = counters[counter_select];
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign write_error = !known || read_only || (access_wstrb != 4'hF) || forbidden;
  assign read_error = !known;
  assign write_ok = access && access_write && !write_error;
  assign unused_wdata = ^access_wdata[31:FIELD_BITS];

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
      reply_error <= access_write ? write_error : read_error;
      reply_rdata <= (access_write || read_error) ? '0 : read_value;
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
    end else if (write_ok) begin
      case (access_addr)
        REG_CTRL: cfg_enable <= cfg_enable || access_wdata[0];
        REG_SLICE_ID: cfg_slice_id <= access_wdata[SLICE_BITS-1:0];
        REG_NODE_ID: cfg_node_id <= access_wdata[7:0];
        REG_RECALL_RESERVE: cfg_reserve <= written_field;
        REG_SNOOP_CREDITS: cfg_credits <= written_field;
        default: ;
      endcase
    end
  end

  // A write in the cycle of the take sets the next injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject <= INJECT_NONE;
    end else if (write_ok && access_addr == REG_PARITY_INJECT) begin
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

  // Counters, a write wins over the event of its cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counters[i] <= '0;
      end else if (write_ok && counter_hit && counter_select == 3'(i)) begin
        counters[i] <= access_wdata;
      end else if (count_events[i]) begin
        counters[i] <= counters[i] + 1'b1;
      end
    end
  end

  // Error capture, parity ahead of acknowledges
  assign error_clear = write_ok && access_addr == REG_ERROR_STATUS && access_wdata[0];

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
