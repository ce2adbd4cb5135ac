Bank global-route overflow
==========================

Release 1.2 removed the bank's global-route overflow at its cause, the reduce, which now works in
two levels within the same cycle. ``bank_route_21`` starts detailed routing with no overflow at
all, where ``bank_route_6`` (the wires of release 1.0 and 1.1, kept by ``bank_eco_1``) had 538
tracks over on 417 gcell edges, and it meets setup and hold with no ECO swap. The sections after
the first record how the overflow was traced and the thirteen attempts of release 1.1 that did not
remove it.

The reduce in two levels
------------------------

A channel is the two macros that face each other across the channel between them, which hold four
ways. Each channel's ``sf_bank_reduce_channel`` picks its own candidate in the order of the whole
reduce and sends the second level, in the band, its flags, the candidate's way, its
fewest-sharers key and the fields that the return and the write need. The channels' outputs are
kept as nets through synthesis, so the first level stays apart from the second, and
``make channel-cells`` reads where its cells were placed. No region was needed: the placer put
every first-level cell within its own pair of macros, because all of its inputs come from that
pair's slice registers.

.. code-block:: text

   channel 0: 526 cells, 48.0 um2, 99.9% of it between x = 0.00 and 53.51 um
   channel 1: 511 cells, 46.9 um2, 100.0% of it between x = 53.51 and 107.03 um
   channel 2: 504 cells, 45.8 um2, 100.0% of it between x = 107.03 and 160.54 um
   channel 3: 547 cells, 48.4 um2, 100.0% of it between x = 160.54 and 214.06 um
   channels: 420 kept outputs, 189.1 um2 of first-level logic, 100.0% within its own pair

(``make channel-cells`` on ``bank_route_21``, whose channels send 105 wires each.)

The first version (``bank_route_20``) sent 72 wires a channel: four flags, the way within the
channel, the fewest-sharers key, and the candidate's tag, sharers and the high bit of its state.
Global routing ended with no overflow, but the new entry of a hit now waited for the channels'
key compare, because the candidate that carried the hitting way's sharers was picked by a select
that includes the fewest-sharers pick. Setup missed by 52.6 ps on 32 ends:

.. code-block:: text

   Startpoint: g_slice[0].u_slice.key[2]$_DFF_P_
   Endpoint: wr_entry[63]$_SDFF_PP0_
   ...
                             -52.6   slack (VIOLATED)

Logically the key never reaches ``wr_entry``, since a hit's channel picks its hitting way whatever
the keys, but the path is real to timing. ``bank_route_21`` sends each channel's hitting way's
state and sharers as well, picked by the hit flags alone, 105 wires a channel in all (about 290
crossed the band before), and the second level takes the hit fields from the lowest hitting
channel. That met timing with no overflow:

.. list-table:: First global route and routed stage report
   :header-rows: 1

   * - run
     - change
     - overflow, tracks
     - setup, slow
     - hold, fast
     - cell area
   * - ``bank_route_6``
     - release 1.1 (signed off as ``bank_eco_1``)
     - 538
     - -0.5 ps (+5.9 after the ECO)
     - 6.5 ps
     - 1,734.7 um2
   * - ``bank_route_20``
     - two levels, 72 wires a channel, macro clock gates
     - 0
     - -52.6 ps
     - 10.0 ps
     - 1,653.4 um2
   * - ``bank_route_21``
     - hit fields sent apart, 105 wires a channel
     - 0
     - +3.6 ps
     - 10.0 ps
     - 1,709.5 um2

``bank_route_21`` routed with no violation, and the threshold-swap ECO found nothing to swap
(``bank_eco_2``, against four cells in ``bank_eco_1``). The same floorplan at 4 threads in place of
6 gave the identical routed DEF, and a second detailed-routing seed (7) gave other wires with the
same slack and no violation. The router writes no congestion report when nothing overflows, so
``make bank-congestion`` now reads the global route's log instead and draws the picture only if
the log's final congestion table gives no overflow (it fails on a log with overflow, on a log
that it cannot read and without a log, as ``tests/checks/run.sh`` shows). On ``bank_route_21`` it
reads ``0 / 0 / 0`` and marks no edge, so the routed bank is shown instead, with the first-level
logic in the channels and the band left to the return registers and the wires that cross it.

.. image:: ../doc/images/sf_bank_routed.png
   :alt: Routed bank of bank_route_21

*``bank_route_21`` routed, north up: the eight macros (green), the logic in the four channels and
the band along the south edge, whose east end holds the pins.*

The victim select is still the bank's tightest path: +3.6 ps in the stage report and in flat timing
(``g_slice[0].u_slice.key[7]`` to ``rt_vic_sharers[31]`` in every bank), +16.0 ps in the bank's
sign-off run, against +5.9 and +25.5 ps in release 1.1.

Pin places
----------

The bank's outline is that of release 1.1, but ``bank_route_21`` lets the pin placer order the
pins within their band on the east edge, as every earlier bank run did. Against release 1.1's LEF,
110 of the 154 signal pins moved along the edge, by 0.50 um on average and at most 4.03 um
(``lk_tag[15]``), and 43 of them changed between M4 and M6; ``clk`` stayed. The top was rebuilt on
these pins (``top_route_12``), and its floorplan, its bus plan and the repeater trees of release
1.1 stand on them: every planned repeater was placed, ``make bus-plan`` passes, and the top met
timing.

Fixing every pin at its release 1.1 place was tried, with ``place_pin`` from a table read out of
the 1.1 LEF, in seven runs (``bank_route_22`` to ``bank_route_28``). The first missed setup by
20.4 ps on the victim select, because the tree builder spread the registers over 35 ps on the new
placement. Bounding the tree's skew, and repair margins of 15, 25 and 35 ps, gave -20.7, -22.3,
-7.6, -5.6 and +6.9 ps. The run that met (``bank_route_27``) had its M6 pins 1 nm past the die
edge, since a 69 nm pin centred on a half nanometre rounds outward, and forcing the pins onto the
edge (``bank_route_28``, 70 nm pins) moved the placement enough to miss by 7.3 ps again. The
victim select has too little margin for the placement to take a fixed pin order, so the pins
were left free and the move is listed in the README as a departure from the outline and pins of
release 1.1.

Release 1.1's attempts
======================

Where the overflow lay
----------------------

``scripts/congestion_map.py`` draws the router's congestion report over the DEF's macros and cells
and sums the overflow by region:

.. code-block:: text

   congestion_map: 417 gcell edges over capacity by 538 tracks horizontal 527, vertical 11
   congestion_map: 393 of those tracks lie in the band below y = 8.88 um
   congestion_map: tracks over by 20 um column: 80:100 100:250 120:155 140:33

.. image:: ../doc/images/sf_bank_congestion.png
   :alt: Overflow of bank_route_6 over the bank's macros and cells

*Overflow of* ``bank_route_6`` *(yellow one track over, red six or more), macros grey, standard
cells blue, north up. The pins are on the east edge beside the band.*

Nearly all of it is horizontal (M6 252, M4 185, M2 90 tracks by the router's final report) and
lies between x = 90 and 124 um. That is the band under the two macros on either side of the bank's
centre line, between the second and third channels, with a tail up to about y = 36 um over the
same macros, where M6 is the only horizontal layer that the macros leave free. None lies at the
pin end of the band (east of x = 160 um), in the outer channels or at the macro pins.

Two things meet in that stretch. Every wire between the west half and the east half of the bank,
and every wire from the two west channels to the pins, must cross it, either in the band or on M6
over the macros. The placer also put the bank's shared logic there (the B0 lookup registers, the
B3 reduce and victim select and the return registers), because it is the middle of the four
channels. A count of the placed cells shows the band between x = 100 and 160 um at 45 to 62% cell
density, against about 23% in the channels, so the local wires of that logic take the same
horizontal tracks as the through wires.

Attempts
--------

Each attempt changed only the bank's floorplan script or its repair settings, ran the bank flow
from the floorplan to the routed stage report in a copy of the build, and was judged by the
overflow of the first global route and by the routed stage report (slow-corner setup, fast-corner
hold).

``bank_route_7``, cells out of the whole band.
  A soft placement blockage over the band (a density cap of 30% was set with it, but the placer
  treats a soft blockage as closed to all but buffers) sent all the shared logic up into the four
  channels. The overflow fell to 307 tracks and moved to the channels' north ends, and the victim
  select from the slices to the B3 registers then missed setup by 159 ps. Not kept.

``bank_route_8``, a routing corridor under the two middle macros.
  The same soft blockage, only between x = 90.3 and 123.75 um, leaves the rest of the band to the
  shared logic and the corridor to the through wires. The overflow fell to 23 tracks, but the
  victim select (``g_slice[7].u_slice.key`` to ``rt_vic_tag``) missed setup by 15.4 ps at the
  routed stage, and hold fell to 2.1 ps. The threshold-swap ECO found no cell to swap, because
  every logic cell on the failing paths was already LVT. Not kept.

``bank_route_9``, the corridor, with the repair aiming 15 ps further.
  With a setup margin of 15 ps in the repair after the tree and after global routing, the corridor
  of ``bank_route_8`` routed with 11 tracks of overflow and the stage report met setup by 8.1 ps,
  with hold at 3.7 ps. The corridor was then written into the floorplan script with its edges on
  the macros' edges (x = 90.308 and 123.748 um), 8 nm from those of the trial. That run
  (``bank_route_10``) placed the band's logic up the channels as ``bank_route_7`` had, overflowed
  by 402 tracks at the channels' north ends and missed setup by 142.9 ps. The same floorplan at 6
  threads did the same (missed by 133.7 ps). The corridor's result therefore turns on the placer's
  draw rather than on the floorplan, and it was not kept.

.. image:: ../doc/images/sf_bank_congestion_corridor.png
   :alt: Overflow of bank_route_9

*``bank_route_9``: the corridor clear and 11 tracks left.*

.. image:: ../doc/images/sf_bank_congestion_corridor_moved.png
   :alt: Overflow of bank_route_10

*``bank_route_10``: the same corridor 8 nm wider; the band is empty and the channels' north ends
overflow.*

.. list-table:: First global route and routed stage report
   :header-rows: 1

   * - run
     - change
     - overflow, tracks
     - setup, slow
     - hold, fast
     - cell area
   * - ``bank_route_6``
     - none (signed off as ``bank_eco_1``)
     - 538
     - -0.5 ps (+5.9 after the ECO)
     - 6.5 ps
     - 1,734.7 um2
   * - ``bank_route_7``
     - no cells in the band
     - 307
     - -159.0 ps
     - 5.7 ps
     - 1,780.5 um2
   * - ``bank_route_8``
     - corridor 90.3 to 123.75 um
     - 23
     - -15.4 ps
     - 2.1 ps
     - 1,775.6 um2
   * - ``bank_route_9``
     - corridor, setup margin 15 ps
     - 11
     - +8.1 ps
     - 3.7 ps
     - 1,785.0 um2
   * - ``bank_route_10``
     - corridor on the macro edges, setup margin 15 ps
     - 402
     - -142.9 ps
     - 2.1 ps
     - 1,756.2 um2

The trials ran at 4 threads, and ``bank_route_10`` also at 6. Their layouts were not committed, and
only their figures are kept here and in the runs table.

A region for the shared logic
-----------------------------

The next runs held the shared logic in a region, as the record above proposed. The floorplan
script took the B0, B2, B3 and return registers by name, added every logic cell whose loads all lay
among them, and gave the group a region in the band, up the enclosed channel as far as its area
needed at the given density. Some runs also kept the soft corridor of ``bank_route_8`` under the
middle macros. Each run went from the floorplan to the routed stage report, the overflow being that
of the first global route and the slack that of the routed stage report before the ECO.

.. list-table:: Regions for the shared logic
   :header-rows: 1

   * - run
     - threads
     - region (x in um, R0), density
     - overflow, tracks
     - setup, slow
     - hold, fast
   * - ``bank_route_11``
     - 4
     - band east of 160.54 and channel 3 up to 30.66 um
     - global route failed (2,015 nets cross the region's edge against 1,691 tracks)
     - placed -62.0 ps
     -
   * - ``bank_route_12``
     - 4
     - band 123.75 to 214.06
     - 851
     - -11.9 ps
     - 10.9 ps
   * - ``bank_route_13``
     - 4
     - band 123.75 to 177.26 and channel 2 up to 30.66 um, 0.5
     - 417
     - +0.1 ps
     - 10.0 ps
   * - ``bank_route_14``
     - 4
     - as 13 at 0.35 (channel 2 up to 50.67 um)
     - 713
     - -51.6 ps
     - 11.5 ps
   * - ``bank_route_15``
     - 4
     - channels 1 and 2, each up to 21.63 um
     - 684
     - +0.8 ps
     - 9.8 ps
   * - ``bank_route_16``
     - 4
     - as 13, with the corridor
     - 346
     - -34.3 ps
     - 6.8 ps
   * - ``bank_route_17``
     - 4
     - as 15 at 0.4, with the corridor
     - 552
     - -4.6 ps
     - 8.7 ps
   * - ``bank_route_18``
     - 4
     - as 16, the band reaching the east edge
     - 1,221
     - -16.3 ps
     - 4.7 ps
   * - ``bank_route_19``
     - 6
     - as 16, with a 15 ps setup margin in the repairs
     - 472
     - -16.6 ps
     - 6.4 ps

Every region moved the overflow to the nearest macro edge instead of removing it. In
``bank_route_16``, the least of them, 204 tracks lie at the pin edge of the macros at x = 123 um and
104 at x = 177 um. The cause is in the netlist. Traced back from the shared logic to the slice
registers, only 47 of the reduce's 375 um2 take inputs from a single channel, and 903 nets go
straight from the slice registers into gates that mix channels. Wherever the region stands, those
wires must cross a macro edge, where only the band (M2, M4, M6) and M6 over the macros are free.
The same floorplan at 4 and 6 threads (``bank_route_16`` and ``bank_route_19``, the latter also
with the repair margin) moved the overflow from 346 to 472 tracks and setup by about 18 ps, so the
result still turns on the placer's draw.

The pin order along the band was not tried, because no overflow lies at the east end of the band
where the pins are. The cure that the trace points to is the two-level reduce, in which each
channel selects its own candidate and only about 80 wires per channel cross the middle instead of
about 290. It is an RTL change after the freeze that may cost a bank cycle, and it was not made.
The layouts of these runs were not committed, the ECO was not run on them, and their routed cell
area was not read out.

What stayed open in release 1.1
-------------------------------

Release 1.1 kept the layout of ``bank_eco_1`` and the overflow of ``bank_route_6``. Thirteen
attempts on the floorplan and the repair, four of them above and nine with a region, did not
remove it, and the two-level reduce of release 1.2 above did.

The trials also showed a fault in the ECO script: a failing path that ends at an output port
stopped it, because the port's pin has no cell. The script now passes over port pins and stops
with a message on any instance that it cannot find.
