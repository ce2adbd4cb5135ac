Top foot trials: the foot band lowered to 30.528 um
===================================================

Release 1.3 takes the top's die from 201,107 to at most 192,000 um2 by lowering the foot band.
Every trial here has the same die, 464.076 x 413.64 um (191,960 um2), with a band of 30.528 um
and a north channel of 11.592 um, the RTL and bank views of release 1.2 (``bank_eco_2``), and the
foot in a region of its own around the spine foot (floorplan document, sections Height and Foot).
The trials differ in the region's density, the spine corridor's start and the south pins. Each was
read at placement with ``make foot-report`` (wires estimated from the placement, ideal clocks) and
at its first global route.

.. list-table:: Trials, against the layout of release 1.2
   :header-rows: 1
   :widths: 16 34 10 10 16 14

   * - runs
     - change
     - placed WNS
     - in-flight check, placed
     - first global route over capacity: lower spine / band / all
     - routed setup / hold
   * - ``top_place_15``, ``top_grt_12``, ``top_route_12``
     - release 1.2, band 49.92 um, no foot region
     - +18.4 ps
     - +18.4 ps
     - 1,199 / 3 / 1,445
     - +23.0 / +4.0 ps
   * - ``top_place_16``, ``top_grt_13``
     - foot region at density 0.6, spine corridor from the band
     - +39.3 ps
     - +41.4 ps
     - 2,736 / 488 / 3,486
     - not routed
   * - ``top_place_16``, ``top_grt_15``
     - as above, spine corridor from the second pair
     - +39.3 ps
     - +41.4 ps
     - 160 / 298 / 593
     - not routed
   * - ``top_place_17``, ``top_grt_14``, ``top_route_13``
     - foot region at density 0.55, corridor from the second pair
     - +26.2 ps
     - +56.7 ps
     - 141 / 8 / 278
     - +45.6 / +3.1 ps, sign-off PASS, not kept
   * - ``top_place_18``, ``top_grt_16``, ``top_route_14``
     - as ``top_place_17``, with the request and result pins at their release 1.2 places
     - +16.0 ps
     - +27.7 ps
     - 217 / 5 / 327
     - +18.1 / +4.9 ps, kept with the slew ECO (``top_eco_1``)

"Lower spine" is the spine's lowest 115 um above the band and "band" the band itself, counted
from the global router's final congestion report in tracks over the adjusted capacity, as in
release 1.2. The spine corridor cuts M3 by 0.8 to keep the long buses on M5 and M7, so most of
these tracks lie on edges with free tracks.

First placement
---------------

The first placement of the lower band stopped in the repeater plan: ``repeaters: no free site
near (220.0, 84.0)``. The spine trunk's lanes start at x = 220 um, on the foot region's edge, and
the search for a free site gave up on a place that straddled the edge. It now slides past a
region's edge as it does past a taken site.

The next placement ran, at -88.8 ps. Two causes showed in its paths and in the placement. The 141
request and result port buffers, which the flow adds just before global placement, join no group,
so the detailed placer kept them out of the foot region and they stood at its edges, 90 um from
their pins at x = 124 to 143 and 320 um. A hook after global placement now puts each port buffer
into its register's region and starts it at its pin. The foot's issue registers, whose valid bits
feed back into the scheduler, are not members either and stood above the region, and the
scheduler's paths lost up to 68 ps (``bank_free`` to ``stage_set``, 59.8 um apart and 362 um of
wire). The region now leaves a lane of 4 um along each bank edge of the spine for them.

Worst paths by class
--------------------

Setup slack in ps at the slow corner, on placed trials (``make foot-report``, estimated wires,
ideal clocks), and on the routed release 1.2 and 1.3 tops (extracted wires, built tree):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - class
     - 1.2 placed
     - ``top_place_16``
     - ``top_place_17``
     - ``top_place_18``
     - 1.2 routed
     - ``top_route_14``
   * - in-flight check, from the port register
     - +18.4
     - +41.4
     - +56.7
     - +27.7
     - +47.8
     - +75.0
   * - in-flight check, from a replay
     - +27.3
     - +70.5
     - +51.0
     - +25.4
     - +70.0
     - +88.9
   * - request pins
     - +95.1
     - +98.1
     - +118.3
     - +95.8
     - +38.0
     - +55.1
   * - result pins
     - +134.6
     - +202.4
     - +187.0
     - +228.5
     - +102.2
     - +112.0
   * - AXI slave and configuration registers
     - +60.0
     - +76.2
     - +71.7
     - +35.6
     - +119.5
     - +131.8
   * - into the issue registers
     - +29.3
     - +57.5
     - +43.8
     - +21.0
     - +47.3
     - +96.5
   * - from the return registers
     - +59.6
     - +76.6
     - +60.0
     - +46.9
     - +51.3
     - +83.4
   * - from the completion registers
     - +48.2
     - +75.0
     - +51.8
     - +58.8
     - +56.5
     - +95.2

The AXI inputs and outputs keep more than 290 ps in every trial, since they run on ``clk_axi``.
At the fast corner the routed ``top_route_14`` keeps +20.7 ps of hold on the check, +6.5 ps on the
request pins and +8.9 ps on the AXI inputs (release 1.2: +23.6, +28.5 and +17.2 ps).

The foot region holds the foot compactly. In ``top_route_14`` sf_foot's 4,796 um2 has its centroid
11.3 um from the spine foot (51 um in release 1.2), 3,150 um2 of it in the band and 675 um2 in the
spine's lowest 50 um, and the band's cells fill 27% of its 14,167 um2 (13% of release 1.2's
23,167 um2).

Density and corridor
--------------------

At density 0.6 the region's band part was 195 um wide and its rows 58 to 67% full. The first
global route (``top_grt_13``) then ended 488 tracks over on horizontal edges in the band, all at
the region's west end (x 140 to 200 um), where the foot's own wires meet those from the west pins.
Of 400 nets sampled on those edges, 335 spanned 60 um or less, so most are the foot's own. The
spine corridor, which then started at the band, added 2,736 tracks over the cut M3 in the spine's
lowest 115 um, where the foot's region now fills the spine beside the lowest pair. Starting the
corridor at the second pair took that to 160 (``top_grt_15``), and the density of 0.55 took the
band to 8 (``top_grt_14``). Both changes went into ``top_place_17``.

South pins
----------

``top_route_13`` passed sign-off (setup +47.7 ps, hold +7.3 ps, 280.17 mW), but the pin placer
had drawn the 147 request and result pins anew along the spine's foot, and every one of them
moved against release 1.2. Those pins face the home node's cache pipeline on the south edge,
which the lower band does not move, so they now keep release 1.2's places from a table
(``flow/cunene_sf/south_pins.tsv``, written by ``scripts/pin_places.py`` from ``top_route_12``'s
DEF). With the pins fixed the placement came out 10 ps tighter (``top_place_18``), but the routed
top kept +18.1 ps of setup and +4.9 ps of hold.

Slew ECO
--------

The sign-off run of ``top_route_14`` failed one item of ``electrical``: a bank pin's net into its
planned return repeater read 320.5 ps of slew at the slow corner against the 320 ps limit.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 972 s
           fail slew/func/SS: 1 pins over; worst spine_return_180_18318/A 0.3205 ns (at most 0.32)

The net runs 80 um from ``u_bank0/rt_vic_sharers[9]`` up the spine to ``spine_return_180``, whose
``BUFx12f`` input and the bank pin's own 15 fF make up half of its 32 fF. The repair after the
global route had seen it under the limit on estimated wires. A slew margin of 5% in that repair
(``top_route_15``, not kept) left these nets as they were, because their repeaters are kept out
of every repair, and after a new detailed route the worst read 323.8 ps. The fix is therefore an
ECO on the routed database (``make top-eco``, ``flow/cunene_sf/slew_eco.tcl``). It finds the
load pins over 300 ps at the slow corner whose driver is a bank pin, puts a ``BUFx4f`` 3 um from
the pin into the spine, legalizes only the new cells, and routes the changed nets again, until no
such pin is left, in at most three rounds:

.. code-block:: text

   round 1: 7 pins over 300 ps
     spine_return_180_18318/A                 320.2 ps
   ...
   round 2: 2 pins over 300 ps
     spine_return_229_18367/A                 309.9 ps
   round 3: 0 pins over 300 ps
   after: 0 pins over 300 ps, 5 buffers added
   setup 18.1 ps, hold 4.9 ps

All five buffers serve bank 0's return pins. The ECO takes under a minute and gives the same
database at 4 and 8 threads. Its result is ``top_eco_1``, whose final DEF is ``a471de6a2cb7``.

Not checked
-----------

The placed figures rest on estimated wires and ideal clocks. ``top_route_13`` was not kept, so its
sign-off run is recorded only here. The foot report's classes are defined in the checks document
(section Foot report), and the hold rows of some classes are paths that do not cross the check.
