// Slot scheduler, issue register and the delay line of issued entries
//
// Each cycle the oldest queued entry whose bank is eligible is issued. A bank that took a
// lookup one or three cycles earlier is not eligible, because the bank reads its macros one
// cycle after the lookup arrives and writes them three cycles after that. Whether an entry's
// bank is free is registered from the banks blocked at the next edge, so the pick starts from
// flip-flops. Malformed entries are always eligible and issue to no bank. The delay line follows
// each issue to its return slot, five edges after the issue register.
module sf_foot_sched import sf_pkg::*; #(
  parameter int KEY_BITS = TAG_BITS + SET_BITS + BANK_BITS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        cfg_inject,
  output logic                              inject_taken,

  input  logic [ENTRIES-1:0]                queued,
  input  logic [ENTRIES-1:0]                malformed,
  input  logic [ENTRIES-1:0][BANKS-1:0]     entry_banks,
  input  logic [ENTRIES-1:0][BANKS-1:0]     entry_banks_next,
  input  logic [ENTRIES-1:0][KEY_BITS-1:0]  entry_key,
  input  logic [ENTRIES-1:0][1:0]           entry_op,
  input  logic [ENTRIES-1:0][CORE_BITS-1:0] entry_core,
  input  logic [ENTRIES-1:0][1:0]           entry_error,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]   older,

  output logic                              issue_go,
  output logic [ENTRIES-1:0]                issue_pick,

  output logic [BANKS-1:0]                  lk_valid,
  output logic [SET_BITS-1:0]               lk_set,
  output logic [TAG_BITS-1:0]               lk_tag,
  output logic [1:0]                        lk_op,
  output logic [CORE_BITS-1:0]              lk_core,
  output logic [1:0]                        lk_inject,

  output logic                              delay_valid,
  output logic [ENTRY_BITS-1:0]             delay_entry,
  output logic [1:0]                        delay_error,
  output logic [SET_BITS-1:0]               delay_set,
  output logic [BANK_BITS-1:0]              delay_bank
);

  localparam int FIELD_BITS = ENTRY_BITS + 2 + KEY_BITS + 2 + CORE_BITS;

  // Delay line, stage 0 is the issue register
  logic [4:0]                      stage_valid;
  logic [4:0][ENTRY_BITS-1:0]      stage_entry;
  logic [4:0][1:0]                 stage_error;
  logic [4:0][SET_BITS-1:0]        stage_set;
  logic [4:0][BANK_BITS-1:0]       stage_bank;
  logic [BANKS-1:0]                stage_banks;

  // Eligible entries. The banks blocked at the next edge are the one picked now and the one
  // that the issue register held a cycle ago.
  logic [BANKS-1:0]   blocked_next;
  logic [ENTRIES-1:0] bank_free;
  logic [ENTRIES-1:0] eligible;
  logic [BANKS-1:0]   issue_banks;

  assign blocked_next = issue_banks | stage_banks;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      bank_free[i] <= ~|(entry_banks_next[i] & blocked_next);
    end
  end

  assign eligible = queued & bank_free;

  // Oldest eligible entry
  sf_foot_pick u_oldest (
    .candidates (eligible),
    .ahead      (older),
    .pick       (issue_pick)
  );

  assign issue_go = |eligible;

  // Fields of the picked entry
  logic [ENTRIES-1:0][FIELD_BITS-1:0] entry_fields;
  logic [FIELD_BITS-1:0]              fields;
  logic                               issue_lookup;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_fields
    assign entry_fields[i] = {ENTRY_BITS'(i), entry_error[i], entry_key[i], entry_op[i], entry_core[i]};
  end

  sf_foot_select #(.WIDTH(FIELD_BITS)) u_fields (
    .select (issue_pick),
    .data   (entry_fields),
    .result (fields)
  );

  sf_foot_select #(.WIDTH(BANKS)) u_banks (
    .select (issue_pick),
    .data   (entry_banks),
    .result (issue_banks)
  );

  assign issue_lookup = |(issue_pick & ~malformed);

  logic [ENTRY_BITS-1:0] pick_entry;
  logic [1:0]            pick_error;
  logic [TAG_BITS-1:0]   pick_tag;
  logic [SET_BITS-1:0]   pick_set;
  logic [BANK_BITS-1:0]  pick_bank;
  logic [1:0]            pick_op;
  logic [CORE_BITS-1:0]  pick_core;

  assign {pick_entry, pick_error, pick_tag, pick_set, pick_bank, pick_op, pick_core} = fields;

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      lk_valid <= '0;
      lk_inject <= INJECT_NONE;
    end else begin
      stage_valid[0] <= issue_go;
      lk_valid <= issue_banks;
      // The configuration clears the injection only at the edge after it was taken, so the next
      // issue must not take it again
      lk_inject <= (issue_lookup && !inject_taken) ? cfg_inject : INJECT_NONE;
    end
  end

  // Loaded in every cycle, and read only with a valid issue
  always_ff @(posedge clk) begin
    stage_entry[0] <= pick_entry;
    stage_error[0] <= pick_error;
    stage_set[0] <= pick_set;
    stage_bank[0] <= pick_bank;
    lk_tag <= pick_tag;
    lk_op <= pick_op;
    lk_core <= pick_core;
  end

  assign lk_set = stage_set[0];
  assign inject_taken = |lk_inject;

  // Stages 1 to 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[4:1] <= '0;
      stage_banks <= '0;
    end else begin
      stage_valid[4:1] <= stage_valid[3:0];
      stage_banks <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry[4:1] <= stage_entry[3:0];
    stage_error[4:1] <= stage_error[3:0];
    stage_set[4:1] <= stage_set[3:0];
    stage_bank[4:1] <= stage_bank[3:0];
  end

  assign delay_valid = stage_valid[4];
  assign delay_entry = stage_entry[4];
  assign delay_error = stage_error[4];
  assign delay_set = stage_set[4];
  assign delay_bank = stage_bank[4];

endmodule
