// Return register, result assembly and the recall bus
//
// The return register takes the bank's return together with the fields of the entry that the
// delay line names. Malformed requests return here without a bank. In the next cycle the
// result register is loaded, and a victim starts its recall: the line is rebuilt for the head
// and entered into the CAM at the lookup's recall index.
module sf_foot_result import sf_pkg::*; #(
  parameter int KEY_BITS = TAG_BITS + SET_BITS + BANK_BITS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [SLICE_BITS-1:0]               cfg_slice_id,

  input  logic                                delay_valid,
  input  logic [ENTRY_BITS-1:0]               delay_entry,
  input  logic [1:0]                          delay_error,
  input  logic [SET_BITS-1:0]                 delay_set,
  input  logic [BANK_BITS-1:0]                delay_bank,
  input  logic [ENTRIES-1:0][7:0]             entry_core,
  input  logic [ENTRIES-1:0][15:0]            entry_txn,
  input  logic [ENTRIES-1:0][RECALL_BITS-1:0] entry_index,

  input  logic                                rt_valid,
  input  logic                                rt_hit,
  input  logic                                rt_alloc,
  input  logic [CORES-1:0]                    rt_sharers,
  input  logic                                rt_err_tag,
  input  logic                                rt_err_row,
  input  logic [3:0]                          rt_way,
  input  logic                                rt_vic_valid,
  input  logic [TAG_BITS-1:0]                 rt_vic_tag,
  input  logic [CORES-1:0]                    rt_vic_sharers,
  input  logic [1:0]                          rt_vic_opcode,

  output logic                                return_valid,
  output logic                                return_lookup,
  output logic                                return_wakes,
  output logic [SET_BITS+BANK_BITS-1:0]       return_place,
  output logic [ENTRIES-1:0]                  return_entry,
  output logic [ENTRY_BITS-1:0]               return_number,
  output logic                                return_result,
  output logic                                return_recall,
  output logic [RECALL_BITS-1:0]              return_index,
  output logic [RECALLS-1:0]                  return_index_hot,
  output logic [KEY_BITS-1:0]                 victim_key,
  output logic                                release_valid,
  output logic                                bus_valid,

  output logic                                rsp_valid,
  output logic [15:0]                         rsp_txn,
  output logic [7:0]                          rsp_core,
  output logic [7:0]                          rsp_status,
  output logic [31:0]                         rsp_sharers,

  output logic                                rc_valid,
  output logic [RECALL_BITS-1:0]              rc_index,
  output logic [LINE_BITS-1:0]                rc_line,
  output logic [CORES-1:0]                    rc_targets,
  output logic [1:0]                          rc_opcode,
  output logic [ENTRY_BITS-1:0]               rc_entry,

  output logic                                ev_hit,
  output logic                                ev_recall,
  output logic                                ev_request_error,
  output logic                                ev_parity_error,
  output logic [1:0]                          ev_parity_kind,
  output logic [BANK_BITS-1:0]                ev_parity_bank,
  output logic [SET_BITS-1:0]                 ev_parity_set,
  output logic [3:0]                          ev_parity_way,
  output logic [TAG_BITS-1:0]                 ev_parity_tag
);

  // Fields of the returning entry
  logic [ENTRIES-1:0] delay_hot;
  logic [7:0]         select_core;
  logic [15:0]        select_txn;
  logic [RECALL_BITS-1:0] select_index;

  assign delay_hot = ENTRIES'(1) << delay_entry;

  sf_foot_select #(.WIDTH(8)) u_core (
    .select (delay_hot),
    .data   (entry_core),
    .result (select_core)
  );

  sf_foot_select #(.WIDTH(16)) u_txn (
    .select (delay_hot),
    .data   (entry_txn),
    .result (select_txn)
  );

  sf_foot_select #(.WIDTH(RECALL_BITS)) u_index (
    .select (delay_hot),
    .data   (entry_index),
    .result (select_index)
  );

  // Return register
  logic [1:0]           return_error;
  logic [SET_BITS-1:0]  return_set;
  logic [BANK_BITS-1:0] return_bank;
  logic [7:0]           return_core;
  logic [15:0]          return_txn;

  logic                 bus_hit;
  logic                 bus_alloc;
  logic [CORES-1:0]     bus_sharers;
  logic                 bus_err_tag;
  logic                 bus_err_row;
  logic [3:0]           bus_way;
  logic                 bus_vic_valid;
  logic [TAG_BITS-1:0]  bus_vic_tag;
  logic [CORES-1:0]     bus_vic_sharers;
  logic [1:0]           bus_vic_opcode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_entry <= delay_hot;
    return_number <= delay_entry;
    return_error <= delay_error;
    return_set <= delay_set;
    return_bank <= delay_bank;
    return_core <= select_core;
    return_txn <= select_txn;
    return_index <= select_index;
    return_index_hot <= RECALLS'(1) << select_index;
    bus_valid <= rt_valid;
    bus_hit <= rt_hit;
    bus_alloc <= rt_alloc;
    bus_sharers <= rt_sharers;
    bus_err_tag <= rt_err_tag;
    bus_err_row <= rt_err_row;
    bus_way <= rt_way;
    bus_vic_valid <= rt_vic_valid;
    bus_vic_tag <= rt_vic_tag;
    bus_vic_sharers <= rt_vic_sharers;
    bus_vic_opcode <= rt_vic_opcode;
  end

  // Outcome of the return
  logic foot_answer;
  logic parity_error;

  assign foot_answer = return_error != 2'd0;
  assign return_lookup = return_valid & ~foot_answer;
  assign return_recall = return_lookup & bus_vic_valid;
  assign return_result = foot_answer | ~bus_err_row;
  assign return_wakes = return_lookup & ~bus_err_row;
  assign return_place = {return_set, return_bank};
  assign release_valid = return_lookup & return_result & ~bus_vic_valid;
  assign parity_error = bus_err_tag | bus_err_row;
  assign victim_key = {bus_vic_tag, return_set, return_bank};

  // Result register
  logic [7:0]       status;
  logic [CORES-1:0] sharers;

  always_comb begin
    if (foot_answer) begin
      status = {2'b00, return_error, 4'b0000};
      sharers = '0;
    end else if (bus_err_tag) begin
      status = {ERROR_TAG_PARITY, 4'b0000};
      sharers = '0;
    end else begin
      status = {4'b0000, 1'b0, bus_vic_valid, bus_alloc, bus_hit};
      sharers = bus_sharers;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= return_valid & return_result;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid && return_result) begin
      rsp_txn <= return_txn;
      rsp_core <= return_core;
      rsp_status <= status;
      rsp_sharers <= sharers;
    end
  end

  // Recall bus, registered by the head
  assign rc_valid = return_recall;
  assign rc_index = return_index;
  assign rc_line = {bus_vic_tag, return_set, return_bank ^ bus_vic_tag[2:0] ^ bus_vic_tag[5:3], cfg_slice_id};
  assign rc_targets = bus_vic_sharers;
  assign rc_opcode = bus_vic_opcode;
  assign rc_entry = return_number;

  // Events
  assign ev_hit = rsp_valid & rsp_status[0];
  assign ev_request_error = rsp_valid & (rsp_status[7:4] != ERROR_NONE) & (rsp_status[7:4] != ERROR_TAG_PARITY);
  assign ev_recall = return_recall;
  assign ev_parity_error = return_lookup & parity_error;
  assign ev_parity_kind = bus_err_tag ? 2'd1 : 2'd2;
  assign ev_parity_bank = return_bank;
  assign ev_parity_set = return_set;
  assign ev_parity_way = bus_way;
  assign ev_parity_tag = bus_vic_tag;

endmodule
