Bank global-route overflow
==========================

``bank_route_6``, whose wires the signed-off ``bank_eco_1`` keeps, started detailed routing with
538 tracks of global-route overflow on 417 gcell edges. Every one of those edges had free tracks
left, and detailed routing ended with no violation, but the overflow marks the stretch of the bank
that has no routing room for a later ECO. These runs looked for where it lies and tried to remove
it at its cause without an RTL change. None of the three attempts was kept, and the bank is still
the layout of ``bank_eco_1``.

Where the overflow lies
-----------------------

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

What stays open
---------------

The bank keeps the overflow of ``bank_route_6``, all of it on edges with free tracks, and its
routed layout has no DRC violation (sign-off ``routing`` and ``drc`` on ``bank_eco_1``). An ECO in
the corridor between x = 90 and 124 um in the band will find little room. A lasting fix would hold
the shared logic in place, for example by a fence for the B0 and B3 registers at the east end of
the band, with the corridor kept clear, so that the placer has only one form to find. That was not
tried.

The trials also showed a fault in the ECO script: a failing path that ends at an output port
stopped it, because the port's pin has no cell. The script now passes over port pins and stops
with a message on any instance that it cannot find.
