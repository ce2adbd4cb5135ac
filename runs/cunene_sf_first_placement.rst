Slice top, first placements
===========================

These runs took the top from synthesis (banks and register files as cells) through the floorplan,
the scan swap, the pins and placement, at 833.33 ps with both corners loaded. Figures are at the
slow corner with 5% OCV, 25 ps setup uncertainty and ideal clocks, on wires estimated from the
placement, and hold at the fast corner. The bank flow wrote no abstract yet, so the bank's LEF and
Liberty were written for these runs from the placed bank (``bank_place_2``) with
``write_abstract_lef`` and ``write_timing_model``, one corner a session. Every figure that
crosses a bank pin is therefore an estimate, as is every one on a register file path.

Synthesis
---------

The top came to 44,178 cells and 10,224 registers, about 9,400 um2 without the banks and
register files, which matches the 44,000 cells that the *Cunene-SF design plan* (section Sizes)
expects for the top. The scan swap replaced 10,220 flops and kept the four synchronizer stages.

Head region
-----------

In ``top_place_1`` the placer spread the head over the whole spine (its recall state from 13 to
400 um) and put its acknowledge input registers 557 um from their pins:

.. code-block:: text

   -389.9  ack_src   -> u_head.ack_src_q   logic 0  buffers 453  wire 289  distance 557
   -387.2  ack_id    -> u_head.ack_id_q    logic 0  buffers 509  wire 229  distance 551
   -339.1  u_head.u_snoop.snp_valid -> snp_valid    buffers 338  wire 334  distance 442

From ``top_place_2`` on, the head's cells and the logic cones that only the head uses are kept
in a region at the north end of the spine. The same region for the foot, tried once with
experimental constraints, spread the foot along the band and lost about 850 ps, so only the head
has one. A region sized for a density of 0.5 (``top_place_3``) spread the head again over 140 um
of spine, and 0.7 is kept. ``top_place_5`` adds the cells to avoid to the floorplan's own timing
repair, which had brought in 7,556 of the platform's barred ``xp`` cells.

.. list-table::
   :header-rows: 1

   * - run
     - head
     - WNS
     - TNS
     - worst path outside the reset bound
   * - ``top_place_1``
     - free
     - -389.9 ps
     - -113,428 ps
     - ``ack_src`` to ``u_head.ack_src_q``, -389.9 ps
   * - ``top_place_2``
     - region to the north pair
     - -260.3 ps
     - -67,821 ps
     - ``scan_out`` in func, -80.7 ps
   * - ``top_place_3``
     - region at 0.5
     - -360.3 ps
     - -47,241 ps
     - ``scan_out`` in func, -239.8 ps
   * - ``top_place_4``
     - region at 0.7
     - -252.4 ps
     - -52,822 ps
     - ``u_foot.u_table.queued`` to ``u_foot.u_sched.lk_valid``, -125.7 ps
   * - ``top_place_5``
     - region at 0.7, cells to avoid set
     - -287.5 ps
     - -70,538 ps
     - ``scan_out`` in func, -151.7 ps

The top was synthesized again between ``top_place_1`` and ``top_place_2``, so that pair is not a
clean comparison. The later runs share one netlist, and their spread of about 100 ps in WNS comes
from placements that differ in the region alone, so a single run says little about tens of ps.

Paths of ``top_place_5``
------------------------

The placed top had 83 failing groups of endpoints. They fall into five kinds:

.. code-block:: text

   -287.5   rst_n -> u_head.u_recall.active          max_delay 400  buffers 400  wire 153  distance 539
   -151.7   u_bank7/scan_out -> scan_out[7]          output 300     buffers 268  wire 153  distance 545
    -81.6   u_foot.u_age.high_older -> u_foot.u_port.port_key_copy   logic 289  buffers 352  (61 ends)
    -64.4   u_foot.u_port.port_place_copy -> u_foot.u_recall.available logic 590
    -64.3   u_clock_reset.u_main_sync.stage2 -> axi_wready           output 750 against clk_axi
    -57.8   u_foot.u_table.entry_banks -> u_foot.u_sched.lk_valid   logic 433  wire 212  distance 35
    -52.5   u_foot.u_sched.lk_valid -> u_foot.u_sched.lk_tag         logic 452  (25 ends)
    -44.4   u_foot.u_table.entry_key -> u_foot.u_table.entry_pred_id logic 450  (131 ends)
    -44.1   u_head.u_snoop.snp_addr -> snp_addr                      output 420  distance 259
    -43.1   u_axi_slave.access_addr -> u_config.reply_rdata          clk_axi to clk

- The reset bound: the constraints bound ``rst_n`` and ``rst_axi_n`` to 400 ps from the pins to
  everything. Synthesis merged the scan bypass of the synchronized resets into larger gates, so
  the timer still sees a path from the pins through the bypass to every main-domain register in
  func, although ``scan_mode`` is held at 0. These are 57 of the 83 groups and -64,172 ps of the
  TNS. They also steer the timing-driven placement: with the bound restricted to the
  synchronizers' first stages (a trial copy of the constraints, not committed) the same flow
  reached -141.3 ps WNS and -7,906 ps TNS.
- The scan outputs are timed in func with the 300 ps budget, and the last bank flop of each chain
  is up to 545 um from its pin on the west edge.
- The foot's one-cycle paths are logic: 430 to 590 ps of gates between two registers that lie
  within 120 um of each other, behind wide fan-outs (the age matrix into the port register's
  copy, the table's queued and bank bits into the scheduler, the table keys into the
  predecessor entry, the port register into the recall index pick). These miss by up to 82 ps.
- The synchronized main reset drives ``axi_awready``, ``axi_wready`` and ``axi_arready`` through
  gates, so the AXI outputs leave from a ``clk`` register with the 750 ps budget of ``clk_axi``.
- The snoop outputs leave the head 250 to 300 um from their pins and miss by up to 44 ps.

Without the reset bound, 285 endpoints fail by -6,367 ps in all, and the worst is the scan output
at -151.7 ps. Hold met by 6.1 ps at the fast corner with no hold buffers yet. SLVT was 11.9% of
the 49,442 placed cells, and cells, taps and macros took 83.4% of the core.

Sign-off, early
---------------

``signoff run signoff/cunene_sf.toml --early build/cunene_sf/placed.def``, with the bank views
above, passed lock, placement (taps), exceptions, constrained and sdc (29 items), and ended
SIGNOFF PARTIAL. The first try failed sdc: the locked limits give port budgets only in func, and
none for ``axi_phase`` or the scan ports, so the configuration now states them for the test modes.

Not run
-------

The clock tree, routing, the drop analysis and a whole sign-off run are not run at the top yet.
The bank's own abstract, when the bank flow writes it, replaces the views above.
