// Single-port 256 x 128 SRAM of the bank
module sf_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic enable;
  logic macro_clk;

  // The macro is enabled only in a cycle that reads or writes, and its clock pin toggles only then:
  // the macro's Liberty charges every edge at its clock pin, enabled or not. The gate's test enable
  // is scan_en, as for the registers' gates, so that in scan shift the macro clock runs every cycle
  // and the gate's latch holds no state that the chains cannot set; in capture the clock follows
  // the enable that the chains loaded.
  assign enable = read | write;

  sf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
