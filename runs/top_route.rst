Top clock tree and routing
==========================

These runs took the top from the RTL with the AXI4-Lite readies on ``clk_axi`` flip-flops through
the clock tree, global and detailed routing to the final GDS. Setup is read at the slow corner and
hold at the fast one. The placed and clock tree figures are in ``func`` on wires estimated from
the placement, the global route figures in the flow's own mode (``impl``) on the router's wires,
and the routed ones in ``func`` on extracted wires. Clock arrivals are midway between early and
late, as the port budgets take them.

Placement on the new RTL
------------------------

The new ``main_open_axi`` flip-flop takes the main reset register's next value, so ``rst_n``
reaches two registers behind its synchronizer through the scan bypass, and the synchronizer's
last stage reaches the same two. The first synthesis stopped in the constraints:

.. code-block:: text

   cunene_sf.sdc: rst_n reaches 2 endpoints besides its synchronizer, and the synchronizer 2;
   expected the one reset register for both

The check now asks that the pin and the synchronizer reach the same set of registers, and the
bound and the hold exception take all of them. Tying one more register's D to ``rst_n`` in a
copy of the netlist still stops it (3 endpoints against 2). The resets fence takes the fifth
register too. ``top_place_7`` then met with +28.8 ps, and the three readies no longer appear
among the worst paths.

Clock tree
----------

The trunk runs from ``clk`` at the southwest corner along the lowest row of the foot band to the
spine, and up the spine to its midpoint (235.68 um). From there two arms of 92.88 um reach the
split points of the lower and upper pairs, and two arms of 46.44 um each reach a tap at a pair's
centre. Every clock sink is moved to its nearest tap, and the tree builder then builds below the
four taps and the ``clk_axi`` gate, with LVT buffers only. The bank clock pins are sinks there,
and the builder balances them against the top's registers with the insertion that the bank's
Liberty view gives (``max_clock_tree_path``, 272.1 ps at the slow corner for a sharp edge).

We measured the insertion from the routed bank (``final.odb``, extracted, views SDC) with
``flow/cunene_sf/bank_insertion.tcl``:

.. list-table:: Bank clock pin to bank registers
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
   * - slow
     - 244.6 ps
     - 253.2 ps
     - 265.1 ps
   * - fast
     - 135.0 ps
     - 143.1 ps
     - 150.2 ps

The trunk's step and buffer were chosen from trials on the placed top (bank registers are the
bank pins' arrival plus the mean above):

.. list-table:: Trunk trials, slow corner
   :header-rows: 1

   * - trunk buffer, step
     - taps
     - bank registers
   * - BUFx16f, 70 um
     - 336 ps
     - 620 ps
   * - BUFx24, 100 um
     -
     - 626 ps
   * - BUFx8, 100 um
     - 389 ps
     - 673 ps
   * - BUFx12f, 100 um
     -
     - 583 ps
   * - BUFx12f, 130 um
     - 291 ps
     - 575 ps
   * - BUFx12f, 160 um
     - 288 ps
     - 572 ps

BUFx12f every 130 um at most (four steps) was kept. The taps come within 0.2 ps of each other,
11 ps over the 280 ps budgeted to the far tap.

The builder takes the clock gate's clock pin for a register of tap 0's tree, so the 154
``clk_axi`` registers came 190 ps after the rest. ``flow/cunene_sf/clock_gates.tcl`` moves the
gate to the tap tree's net that brings its registers nearest the others' mean:

.. code-block:: text

   clock_gates: u_clock_reset.u_axi_gate.u_icg on clknet_3_0_0_clknet_tap_0, its 154 registers
   11.5 ps after the others' mean, 166.9 ps before

The register files stay on the register tree as ordinary sinks, 12 ps ahead of the registers'
mean.

Repair after the tree
---------------------

``top_cts_1`` missed by 80.5 ps, with 4,600 ps of TNS. The worst ends were the scan inputs of the
far banks, which start at the west pins with a 300 ps budget and run about 520 um to bank 7:

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_bank7 (rising edge-triggered flip-flop clocked by clk)
                             -80.5   slack (VIOLATED)

The repair then judged the whole clock out of reach and stopped early (RSZ-9960), leaving foot
paths at -58 ps that a second round closed. A second round in the flow gained less (TNS
-2,016 ps, ``top_cts_2``). With the layout tool told to close every end it can reach
(``tools/repair_options.tcl``), one round left only ``scan_in[6]`` and ``scan_in[7]`` at -68.0
and -63.6 ps (``top_cts_3``). Both pass from global route on, on the routed layers.

Pin access
----------

The first global route stopped before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_head.u_context_targets.u_macro/rdata_out[0]
   (fakeregfile_64x64). 640 pins have none

The register files stood 32 nm off the top's M4 tracks, with pins two tracks apart, and the M6
pins of banks 2 to 7 lie 16, 32 and 48 nm off the M6 tracks, because 92.88 um is a whole number
of M4 periods but not of M6 ones. The register files are now lowered onto the M4 tracks (32 nm
below the top of the north pair), and each upper pair gets 84 M6 tracks of its own over the span
of its pins. The banks still abut. Pin access then found every pin.

Global route
------------

``top_grt_2`` met within 0.6 ps but overflowed by 63 tracks. 28 of the 43 congested gcells lay
along the west side of the mesh fence, where all 131 snoop and acknowledge wires enter it. The
picture showed the fence filled to its edge after placement repair and the clock leaves, with
cells piled against its west side. The rest lay at the spine foot, where the foot meets the
spine below pair 0. The fence is now sized for a density of 0.3 (18 um wide, was 11), which
left 8 gcell edges one track over their adjusted capacity, all with free tracks (``top_grt_3``):
five at the fence's north-west corner and three at the corner of pair 0 and the spine. Keep-outs
of 3 um at those corners moved the overflow into the fence and raised it to 19 tracks
(``top_grt_4``), so they were dropped. We started detailed routing from ``top_grt_3`` with those
8 tracks over, because no more tracks were missing and the router had free ones there. The router
finished with no violation.

Results
-------

.. list-table:: The stages of the routed top
   :header-rows: 1

   * -
     - ``top_place_9``
     - ``top_cts_4``
     - ``top_grt_3``
     - ``top_route_1``
   * - setup WNS, slow
     - +41.3 ps
     - -41.5 ps
     - +21.1 ps
     - +29.5 ps
   * - setup TNS
     - 0
     - -75.8 ps
     - 0
     - 0
   * - hold WNS, fast
     - +10.5 ps
     - +1.8 ps
     - +10.3 ps
     - +9.9 ps
   * - overflow, router violations
     -
     -
     - 8
     - 8, 0
   * - cells
     - 51,878
     - 52,762
     -
     - 53,239
   * - SLVT share
     - 8.9%
     - 14.6%
     -
     - 9.8%

At the clock tree the only misses are the two far scan inputs. At ``top_grt_3`` the bank pins
are reached at 335.1 ps, the bank registers at 588.3 ps and the top's registers at 592.9 ps
(575.9 to 624.8 ps) at the slow corner, and the top's registers come 18.6 ps after the bank
registers at the fast corner. Hold buffers take 0.82% of the routed cell area.

The final stage adds filler and writes ``final.odb``, ``final.def``, ``final.v`` and
``final.gds`` with the bank's GDS merged. The register files are empty in it
(``GDS_ALLOW_EMPTY``). The sign-off run of slack, electrical and clocks on ``final.def`` passed
electrical (28 items), clocks (24 items) and every slack item, with +39.1 ps of setup at the slow
corner in func and capture, +8.78 ns in shift, and +8.7 ps of hold at the fast corner. Its one failure is the pending row
``cunene_sf:slack``, under which nothing fails any more.

Not checked
-----------

Layout, decks, IR drop and flat timing across both levels were not run. Timing at the top counts
the banks by their Liberty views. The scan inputs of banks 6 and 7 pass on the routed layers but
had the least margin of any path at the clock tree, and a placement that routes them lower would
bring them back. The top's registers spread over 49 ps at the slow corner, most of it between the
taps' trees, and the tree builder does not hold that to its ``-max_skew`` of 40 ps.

Reset bypass and the second build
---------------------------------

The first whole sign-off run of the routed top failed ``crossings`` in ``func``:

.. code-block:: text

   fail reset/rst_n: rst_n to u_clock_reset.main_open_axi: stage 1 of 2 ... must feed one
   flip-flop of its own clock and nothing else

Synthesis had folded the scan bypass mux in front of the main reset register into an OA222 that
still read ``rst_n`` with ``scan_mode`` low, so case analysis could not cut the pin from the
register that resets the whole main domain, and a glitch of the asynchronous pin could reach it.
Each reset pin now enters the bypass through an AND2x2 with ``scan_mode``, instantiated in the RTL
and kept through synthesis. The whole top flow ran again at 6 threads (``top_route_2``): +10.8 ps
setup and +7.8 ps hold on extracted wires, 53,426 cells.

IR drop
-------

The same run read 5.8% of static drop on VDD and 4.8% on VSS against 2.0%. The drop is local: 199
of 195,326 grid nodes exceed 2%, all between x 218 and 248 um and y 390 and 425 um, around the two
register files at the north end of the spine, and the worst node is a register file's own
terminal. The register files' supply bars are on M4, and the core's M5 straps at a 5.4 um pitch
cross each 8.36 um macro once or twice.

A trial in a copy of the checkout (``top_ir_trial_1``) gave each register file its own M5 straps
at 0.96 um and M6 straps at 1.92 um, tied to M7. The drop rose to 14.2% and 17.5%, so the macro
grid replaced more of the core grid than it added, and the acknowledge inputs, which cross the
same corner, lost 30 ps. It was not taken, and the drop is listed as open.

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - setup
     - hold
   * - ``top_route_2``
     - 5.8%
     - 4.8%
     - +10.8 ps
     - +7.8 ps
   * - ``top_ir_trial_1``
     - 14.2%
     - 17.5%
     - -28.7 ps
     - -9.2 ps

Abutment, grid and flat timing (``top_route_3``, ``top_route_4``)
-----------------------------------------------------------------

The whole run on ``top_route_2`` left three misses: 1,342 V1.S.1 markers where the bank pairs abut,
5.8% of static drop at the register files, and flat timing 3.4 ps short on the acknowledge
inputs. The markers came from the bank's rail cuts and were removed in the bank
(``runs/bank_handoff.rst``). For the drop, a drop analysis of the grid alone, run on the routed
database with each grid variant built again and fed at all M9 straps, reproduced the pattern of
sign-off's run (the east register file's own terminal worst, then the cells just south of it)
and ranked the variants:

.. list-table::
   :header-rows: 1

   * - grid variant
     - worst node, VDD (grid alone, slow corner)
   * - as in ``top_route_2``
     - 6.9%
   * - register files' own M5 straps at 1.08 um
     - 5.0%
   * - own M5 and M6 straps, old M7 offset (as ``top_ir_trial_1``)
     - east register file's grid unconnected
   * - own M5 and M6 straps, M7 offset 4.0 um
     - 2.9%
   * - own M5 at 0.72 um and M6 at 1.35 um, M7 offset 4.0 um (taken)
     - 2.6%

The straps of a macro's grid end at the macro's edge, so with the old M7 offset the east register
file's M6 straps reached no M7 strap: that explains ``top_ir_trial_1``. ``top_route_3`` took the
last variant with the bank of ``bank_eco_1``. Its whole run read 2.48% on VDD and 2.70% on VSS,
with the east register file still worst but the banks' own terminals at 2.06% as well: the banks
draw 420 mW of the slice's 470 mW, and their current crosses the M8 and M9 mesh (1.6 um straps at
10.8 um, 0.4 ohm a square). The kit allows those layers no wider than 2 um (M8.W.5), so their
pitch was halved. With the banks' power and the bump feed points in the same grid-alone
analysis, the worst node fell from 1.5% to 0.9% (VDD) and from 1.7% to 1.0% (VSS); the
bumps were placed again on the new straps (``make top-bumps``). ``top_route_4`` is that grid.

.. list-table::
   :header-rows: 1

   * - run
     - setup / hold (stage report)
     - IR drop VDD / VSS (sign-off)
     - flat timing setup / hold
   * - ``top_route_2``
     - +10.8 / +7.8 ps
     - 5.81% / 4.78%
     - -3.4 / +28.3 ps
   * - ``top_route_3``
     - +22.1 / +6.1 ps
     - 2.48% / 2.70%
     - +5.7 / +4.3 ps
   * - ``top_route_4``
     - +17.1 / +10.6 ps
     - 1.58% / 1.76%
     - +5.9 / +10.6 ps

The flat timing miss of ``top_route_2`` did not come back: the acknowledge inputs are the worst
flat setup path still, at +5.7 and +5.9 ps. No change was made for it; the routes of the later
layouts differ.

In the whole run on ``top_route_4`` the gate-level runs of the final netlist failed from the first
random start: an assertion of ``u_bank1`` fired 2 ns in, before the bench's reset, because the
random state of the top's reset pipeline gave the bank a single low edge. The bank's assertions
now wait for four low edges in a row, as the foot's, the AXI slave's and the top's did already;
the netlists are unchanged.

The whole run on ``top_route_4`` with the bank of ``bank_eco_1``, on commit ``5121098``, ends in
SIGNOFF PASS (29 checks): setup +19.2 ps (``ack_resp[2]``, slow), hold +10.4 ps (fast), IR drop
1.58% on VDD and 1.76% on VSS at the banks' own terminals, 468.5 mW, and no judged DRC marker on
the 414 windows that the command checks (``runs/signoff_cunene_sf.txt``).
