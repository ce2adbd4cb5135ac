Filter bank, first layouts
==========================

These runs took the bank from its first synthesis through the floorplan, the scan swap,
placement, the clock tree and routing, at 833.33 ps with both corners loaded. Placed figures are
at the slow corner with 5% OCV, 25 ps setup uncertainty and ideal clocks, on wires estimated from
the placement and before any setup repair, which the flow runs only from the clock tree on. Routed
figures come from extracted wires in all three modes. The macros' Liberty is typical only, so
every figure that includes a macro path is an estimate.

Size
----

The first synthesis at 16 ways gave 7,585 cells and 1,529 registers in 978 um2, far below the
27,000 cells that the *Cunene-SF design plan* (section Sizes) expects for a bank. The eight macros
(11,236 um2) therefore set the size. Their row fixes the width at 214.056 um, and 62% starting
utilization leaves a band of only 8.88 um under them, so the bank is 92.88 um tall instead of
about 110 um. All 154 signal pins fit on the east edge beside the band, on M4 and M6 one track
apart.

Reset budget and adder cells
----------------------------

``bank_place_1`` missed by 52.4 ps (TNS -1,859 ps):

.. code-block:: text

   wr_enable    rst_n                    -52.4  -140.8  logic 40  buffers 140  wire 112  setup 67  launch 450
   wr_data      b2_tag                   -52.2  -766.1  logic 461 buffers 106  wire 198  setup 37
   tag_error    g_slice[5] macro rd_out  -50.4   -50.4  logic 356 wire 232  launch 240

``rst_n`` had the lookup bus's 450 ps, but it reaches about 300 registers and gates the
reduction's valid, so its tree and logic need more than the 358 ps left inside. The document
*Port budgets* now gives it 200 ps. The parity trees were mapped onto ``FAx1`` as three-input
XORs, at 150 to 230 ps a stage and up to 290 ps of slew, so ``FAx1`` is now barred in synthesis
and layout. ``bank_place_2`` then missed by 58.2 ps, with half the TNS.

Threshold voltages
------------------

With LVT, RVT and SLVT, the repair after the tree and after global routing swapped cells to SLVT
until they were 29.7% of the cells, over the limit of 28%. Without SLVT the bank still closes:

.. list-table::
   :header-rows: 1

   * - run
     - Vt
     - placed WNS
     - routed WNS
     - routed hold
     - SLVT
     - hold buffers
   * - ``bank_route_2``
     - LVT RVT SLVT
     - -58.2 ps
     - +29.0 ps
     - +9.6 ps
     - 29.7%
     - 1.91%
   * - ``bank_route_3``
     - LVT RVT
     - -81.9 ps
     - +17.3 ps
     - +10.2 ps
     - 0%
     - 1.29%

``bank_route_3`` routed with no router violation, at 65.9% utilization. Global routing reported
an overflow of 687 tracks, most of it on M6 and M3 where the slices meet the macros' pin edges
(the tightest spot at 143.6, 21.7 um, beside the pins of the sixth macro), which detailed routing
resolved.

Placed paths for the RTL
------------------------

The placed misses of ``bank_place_3`` show where the RTL leaves the repair least room:

.. code-block:: text

   wr_data            g_slice[7].tag_error   -81.9  -2082.4  94 ends  logic 414  buffers 159  wire 213
   g_slice[3].key     g_slice[3] macro rd_out -41.0   -41.0           logic 442  wire 115  launch 240
   g_slice[6].hit     b0_tag                  -40.9   -40.9           logic 230  buffers 367  wire 152
   rt_vic_opcode      g_slice[1].key          -24.6   -24.6           logic 566  wire 141

- B2 to B3, the write row: the slice flags and sharer keys go through the priority picks and the
  fewest-sharers tree to the chosen way, which then selects 128 bits of the merged row into
  ``wr_data`` through buffer trees of fanout 26 to 28. The slice registers still hold the row in
  the write cycle B4, so the merge could move behind the B3 registers (register the new entry and
  the chosen way, select in B4), which takes the 128-bit select out of this cycle.
- B1 to B2, the sharer count: a macro read (240 ps with the derate) followed by the 32-bit count.
  The macros' early clock branch, which is not built yet, gives this path about 60 ps.
- B0 to B2, the lookup tag to the way compares: ``b0_tag`` feeds sixteen 26-bit comparators over
  the whole width of the bank, and its buffer tree takes 260 to 440 ps. B0 holds a lookup for two
  cycles, so a copy of the tag registered in each slice at B1 would give the broadcast a cycle of
  its own.
- B2 to B3, the victim: the same keys select the victim's tag, sharers and opcode into the return
  registers.

Unchecked
---------

The macros' clock pins are to hang on an early branch of the bank's tree, about 60 ps ahead of
the registers that drive them, which gives the read paths into B2 that much and covers most of the
macros' 50 ps input hold. The stock tree put them on the register tree instead, and that is not
changed yet. No GDS, sign-off run or IR analysis was made on these layouts. The early sign-off run
on the placed DEF passed its constraint, exception and tap checks in all three modes.
