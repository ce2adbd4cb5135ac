Top placement after the reset and foot fixes
============================================

Run ``top_place_6`` placed the top on the RTL of commit ``6c0e9a6`` with the bank's routed views
(``bank_route_5``). Against ``top_place_5`` it has the reset register behind the scan bypass, the
foot's registered replay pick, bank-free bits and ``req_ready``, the register block's byte-wise
counters, per-bank reset flip-flops, the reset bound limited to the synchronizers, and chains that
end beside their pins.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_place_5``
     - ``top_place_6``
   * - setup WNS, slow corner
     - -287.5 ps
     - -32.9 ps
   * - setup TNS
     - -70,538 ps
     - -95.8 ps
   * - hold WNS, fast corner
     - +6.1 ps
     - +8.9 ps
   * - cells
     - 49,442
     - 51,937
   * - SLVT share
     - 11.9%
     - 9.3%

Only three endpoints fail, all from the main reset register to the AXI4-Lite readies:

.. code-block:: text

   Startpoint: u_clock_reset.main_reset_q$_DFF_P_
   Endpoint: axi_wready (output port clocked by clk_axi)
                                -32.9   slack (VIOLATED)

The readies are gated by the main-domain reset, a ``clk`` signal, which reaches a ``clk_axi``
output with a 750 ps budget. Driving the readies from ``clk_axi`` flip-flops alone fixes the timing
but lets the slave accept a transfer in the edge in which the main domain enters reset, which the
resets run caught, so that version was not taken. The next fix is a ready flip-flop that is
cleared from the synchronizer one edge ahead of the main reset register. The foot's worst internal
paths now meet by 45 to 52 ps. The floorplan check is clean on this placement. The clock tree and
routing of the top were not run.
