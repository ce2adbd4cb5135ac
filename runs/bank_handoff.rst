Filter bank, macro clock and hand-off
=====================================

These runs took the bank RTL with a tag copy in each slice and the shorter B2 to B3 path
(``bank_synth_4``, 9,330 cells and 1,745 registers) through an early clock branch for the macros,
a new placement density, the final stage, the views for the top and a sign-off run of timing,
layout and decks. Routed figures are from extracted wires, setup at the slow corner and hold at
the fast one. Clock arrivals are taken midway between early and late, as the port budgets take
them.

Early macro clock
-----------------

The stock tree builder put the macros on the register tree, which left them about as late as the
registers. Their 50 ps input hold was then covered by hold buffers on the address and write data,
and the macro read paths into B2 got no help. The flow now takes the macros' clock pins off the
clock before the tree is built, builds the register tree, and then hangs the macros on a branch of
their own: a root buffer in the band, a buffer at the foot of each pair's channel and one beside
the pair's clock pins, which lie at the top of the macros. The root is tapped from the tree net,
and each stage takes LVT or RVT, so that the macros lead the registers' mean by 60 ps at the slow
corner within 10 ps. Of the choices in that window, the one with the largest lead at the fast
corner is kept. The clock tree step reports:

.. code-block:: text

   macro_clock: root on clknet_0_clk, 4 clusters, cells BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx24_ASAP7_75t_L
   macro_clock: slow registers 269.7 ps (264.8 to 277.0), macros 210.7 ps (207.7 to 213.8), lead 58.9 ps
   macro_clock: fast registers 150.4 ps (144.6 to 157.7), macros 129.6 ps (126.6 to 132.7), lead 20.8 ps

To compare the two trees, the same placement (that of ``bank_grt_8``) was routed once with the
stock tree (``bank_route_4``) and once with the branch (``bank_route_5``):

.. list-table:: Routed, same placement
   :header-rows: 1

   * -
     - stock tree
     - early branch
   * - registers, slow, min / mean / max
     - 259.1 / 271.3 / 279.3 ps
     - 259.8 / 268.4 / 280.3 ps
   * - macros, slow, mean
     - 261.5 ps
     - 203.8 ps
   * - macro lead, slow / fast
     - 9.8 / 0.9 ps
     - 64.6 / 24.6 ps
   * - hold buffers
     - 1,477, 6.59% of cell area
     - 524, 2.37%
   * - worst hold at a macro input
     - 19.8 ps
     - 28.9 ps
   * - setup WNS, hold WNS
     - -4.8 ps, +4.7 ps
     - +15.8 ps, +11.4 ps
   * - cells, cell area
     - 12,996, 1,810.9 um2
     - 12,194, 1,760.2 um2

Of the 1,477 hold buffers of the stock tree, 456 drove a macro input directly, and of the 524 that
remain with the branch, 192. Note that the lead at the fast corner is only about a third of the slow one, because the
branch is mostly long wire, whose delay does not scale with the corner, while the register tree is
mostly cells. An all-RVT branch from the same tap came to about 30 ps at the slow corner and under
10 ps at the fast one, so the branch starts from LVT cells.

The first sign-off run on the branch failed power and parasitics:

.. code-block:: text

   ERROR power   yosys exited with 1: final.v:42396: ERROR: Cannot add cell `\clkbuf_macro_foot_0'
                 because a signal with the same name was already created
   FAIL  parasitics   9 of 13188 loaded nets have no or partial parasitics: clkbuf_macro_foot_0, ...

The branch's nets had the names of their drivers, which Verilog does not allow. They are now named
``clknet_macro_*``, and both checks pass.

Placement density
-----------------

At a density of 0.60 the routed bank missed by 140.6 ps. The worst paths run from the B2 slice
keys to the B3 victim registers (``rt_vic_sharers``, ``rt_vic_tag``, ``rt_way``), through logic in
all four channels near the top of the macros, and cross the macros between channels up to four
times. Synthesis had put the same paths at -30 ps. Their slack at global route changed widely with
the density alone:

.. list-table:: Global route, placement density
   :header-rows: 1

   * - density
     - 0.50
     - 0.55
     - 0.60
     - 0.65
     - 0.70
     - 0.75
     - 0.80
   * - WNS, ps
     - -39.7
     - -104.2
     - -148.5
     - -127.7
     - -24.7
     - -53.5
     - -22.4
   * - overflow, tracks
     - 24
     - 105
     - 229
     - 37
     - 500
     - 4
     - 688

At 0.70 and 0.80 the worst end is no longer the victim select but ``scan_en`` into the write clock
gate's enable, which only the flow's own mode times at speed. Sign-off holds ``scan_en`` at a
constant in every mode. We kept 0.70, which routes with less overflow than 0.80 and no router
violation. The swing is large enough that the density should be swept again whenever the RTL
changes.

Final stage and views
---------------------

The final stage writes ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in
``build/sf_bank``. The kit has no layout of ``fakeram_256x128``, so its eight cells are empty in the
GDS, and sign-off takes them by their LEF pins. The abstract ``sf_bank.lef`` has every M6 stripe as
a supply pin. The Liberty views ``sf_bank_slow.lib``, ``sf_bank_typical.lib`` and
``sf_bank_fast.lib`` are each written with only that corner's libraries loaded, from the bank's SDC
without its driving cells, and in the flow's mode, so that they hold the scan arcs too.

.. list-table:: Clock of the views
   :header-rows: 1

   * - corner
     - min clock tree path
     - max clock tree path
     - minimum period
   * - slow
     - 180.8 ps
     - 272.1 ps
     - 811.4 ps
   * - typical
     - 136.5 ps
     - 195.9 ps
     - 625.8 ps
   * - fast
     - 111.6 ps
     - 154.6 ps
     - 545.1 ps

The minimum path is that of the macros, which lead by design. The views keep the bank's 5% derates
in their setup and hold constraints (the hold of ``lk_tag[3]`` is 165 ps at the slow corner with
them and 145 ps without), while the clock-to-output arcs come without them.

Sign-off
--------

``signoff run signoff/sf_bank.toml --only timing,layout,decks`` on ``bank_route_5`` passes every
check that it runs. Setup keeps 31.5 ps and hold 11.4 ps (func and capture, fast corner), the
register skew is 19.9 ps, the worst clock pin slew 30.1 ps, and the static IR drop 0.39% (2.75 mV)
at 52.8 mW, of which 50.9 mW are in the macros. The power run builds the top's bench, which
needed the head's register file model in the bank's configuration as well. The drc deck ran on 44
of the die's 220 windows.

Unchecked
---------

The function and logic groups (bench, gate simulation, equivalence, RTL and structure checks) and
the lock were not run on this layout. The macros' timing is their typical view with a 10% derate,
so every path through them is an estimate, and their hold into the macros at the fast corner is
only partly covered by the branch.

Abutment cuts and the threshold-swap ECO
----------------------------------------

The top's whole run on ``top_route_2`` found 1,342 V1.S.1 markers (V1 spacing on parallel M2
tracks, 27 nm) on the three lines where bank pairs abut. There the north row's rail of one bank
and the south row's rail of the next lie on one line, each with a row of V1 cuts. The bank's
default cut pitch of 36 nm centres each array on its row segment, and the rows in the channels
between the macros start 18.738 um in, half a cut off the full-width rows. A first fix that
removed the north rows in the channels with their taps changed the placement, and the routed
bank then missed setup by 118.5 ps on the victim select (an experiment in a scratch copy, not
kept). The fix taken sets the M1 to M2 cut pitch to one site, 54 nm, so that every row segment
starts and ends on the cut grid. The placement stayed as it was.

.. list-table::
   :header-rows: 1

   * - run
     - stage report setup / hold
     - sign-off setup / hold
     - note
   * - ``bank_route_6``
     - -0.5 / +6.5 ps
     - +21.5 / +10.5 ps, whole run PASS
     - cut pitch 54 nm; same placement as ``bank_route_5``, tree and routing differ
   * - ``bank_eco_1``
     - +5.9 / +6.5 ps
     - +25.5 / +10.5 ps, whole run PASS, 52.8 mW
     - four cells swapped from RVT to LVT on ``bank_route_6``

The stage report of ``bank_route_6`` missed by 0.5 ps on ``g_slice[7].key[8]`` into
``rt_vic_tag[15]``, and flat timing across both levels saw the same path. Sign-off's own timing
of the same layout kept 21.5 ps: the stage report times both corners in one session with one
set of extraction rules, and is the stricter of the two. The slack gate reads the stage report,
so the miss was closed by ECO on the routed database (``make eco``, ``flow/vt_swap.tcl``): on
each path under 5 ps the slowest RVT logic cell that keeps 20 ps of hold slack at its pins moves
to its LVT twin, which has the same footprint and pins, so no cell or wire moves. Four OA222x2
and OA332x1 cells were swapped, and the bank still has no SLVT cell. A probe of the merged top
GDS found no V1 cut pair closer than 27 nm across the abutment lines.
