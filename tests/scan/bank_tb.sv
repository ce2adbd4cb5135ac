// Scan shift of the bank netlist alone
module tb;
  timeunit 1ns;
  timeprecision 1ps;
  import scan_chains::*;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  sf_bank u_bank (
    .clk       (clk),
    .rst_n     (1'b1),
    .init_done (),
    .lk_valid  (1'b0),
    .lk_set    (8'd0),
    .lk_tag    (26'd0),
    .lk_op     (2'd0),
    .lk_core   (5'd0),
    .lk_inject (2'd0),
    .rt_valid  (),
    .rt_hit    (),
    .rt_alloc  (),
    .rt_sharers (),
    .rt_err_tag (),
    .rt_err_row (),
    .rt_way    (),
    .rt_vic_valid (),
    .rt_vic_tag (),
    .rt_vic_sharers (),
    .rt_vic_opcode (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
endmodule
