Top layer trials: the long buses on their planned layers
=========================================================

Release 1.4 holds the top's long runs to the bus plan's layers by a range for each net, in place
of the corridors' capacity cuts (bus plan document, section Layers). The RTL, the bank
(``bank_eco_2``), the outline, the pins and the floorplan are those of release 1.3. One plan was
enough: the first global route of ``top_place_19`` had no overflow in the spine, the pin bands or
the north channel, and placed timing was near the repair's aim, so it went on to detailed
routing. Its routed database then needed two more ECO steps, which are part of the flow.

Runs
----

``top_place_19``
   Placement with the changed repeater script (trees for nets over 94 um, nets left open to the
   repairs) and the layer ranges set at its end. The script built 1,167 repeaters against 933 in
   release 1.3, most of the new ones (460 against 247) on return nets between 94 and 100 um,
   which used to keep their placement buffers. Longest planned stage 98.5 um. 3,237 nets ranged,
   all M4 to M7. Placed setup -25.4 ps (release 1.3: +16.0 ps), which the tree's repair took to
   -1.5 ps (``top_cts_13``).
``top_grt_18``
   3,133 nets ranged again on the tree's database. The first global route ended 68 tracks over
   the router's adjusted capacity, all on edges with free tracks and all in the foot band below
   y 12 um (x 220 to 320 um, under the south pins and the clock trunk), against 327 over the cut
   capacity in release 1.3. Of the 1,053 nets through those edges, 6 carry a range, so the band's
   overflow comes from the foot's own wiring, not from the ranges. After the repair: setup
   +9.9 ps, hold +10.1 ps.
``top_route_16``
   Detailed route with 3,257 nets ranged, no violation. Setup +34.9 ps, hold -3.1 ps at the fast
   corner on ``axi_wdata[10]`` into its AXI register, a short path that the global route's
   estimate read at the 10 ps hold margin. The layer check found 2 ranged nets with 0.2 um under
   their range beyond pin access. No bank pin reads over the slew target of 300 ps, so the slew
   step adds nothing.
``top_eco_2``
   Slew step (nothing) and a new hold step: a ``BUFx2`` ahead of the two endpoints under 5 ps
   (``w_data[10]`` at -3.1 and ``w_data[15]`` at +2.1 ps), hold +6.8 ps. Flat timing +3.6 / +7.3 ps.
   Not kept: the new snoop trace of ``make bus-plan`` counts the repairs' own stages, and the
   long-net list held 60 nets over 100 um, among them a snoop net of 184.5 um behind a setup
   repair buffer (``net3581``) on a control net with more than 24 loads, which the plan leaves to
   the repairs.
``top_eco_3``
   As ``top_eco_2`` with a length step between the two: a repeater on each net of the seven buses
   whose driver reaches a load over 98 um, halfway or at most 90 um along, in up to four rounds.
   A first version put the repeater at 90 um and outside the fence of the head, where
   legalization moved it 15 um further out and the stage grew in each round. Placed halfway and
   joined to the fence's group, 36 repeaters in two rounds left no such net. Setup +34.9 ps, hold
   +6.9 ps, layer check unchanged. Kept for release 1.4.

.. list-table:: Before and after, top
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (``top_eco_1``)
     - release 1.4 (``top_eco_3``)
   * - first global route over the adjusted capacity, all
     - 327 tracks (cut capacity)
     - 68 tracks
   * - by layer
     - M3 319, M4 5, M6 2, M7 1
     - M2 6, M3 1, M4 47, M6 14
   * - foot band / lower spine / pin band of pair 0, 1, 2, 3 / upper spine / north channel
     - 5 / 0 / 0, 178, 0, 0 / 144 / 0
     - 68 / 0 / 0, 0, 0, 0 / 0 / 0
   * - ranged nets with wire under the range beyond 1 um of their pins
     - 1,785 of 2,892, 33,683 um (no range set; read against the same kind of list)
     - 2 of 3,257, 0.2 um
   * - share on run and entry layers: lookup, return, recall, completion, snoop, acknowledge,
       credit
     - 95, 72, 86, 76, 80, 83, 83% (94, 72, 83, 76, 59, 56, 54% as release 1.3 measured it)
     - 100% each
   * - share on run layers alone, same order
     - 55, 52, 71, 50, 59, 57, 54%
     - 59, 73, 85, 72, 74, 70, 69%
   * - longest stage of any bus
     - 109.7 um (recall)
     - 97.9 um (snoop)
   * - planned repeaters
     - 933
     - 1,167, and 36 from the ECO's length step
   * - bus plan departures
     - 8
     - 0
   * - routed setup / hold, stage report
     - +18.1 / +4.9 ps
     - +34.9 / -3.1 ps, +6.9 ps after the hold step
   * - flat timing setup / hold
     - +0.8 ps (``ack_node[3]``) / +5.1 ps
     - +3.6 ps (bank 5's victim select) / +7.5 ps
   * - acknowledge pins, bus plan setup
     - +0.8 ps (``ack_node[3]``, 8 hold buffers)
     - +29.5 ps (``ack_id[3]``); ``ack_node[3]`` has 7 hold buffers
   * - recall hold, foot to head, fast / hold buffers on the recall segments
     - +34.9 ps / 70
     - +46.1 ps / 93
   * - foot classes, setup at slow after the ECO: in-flight check (port), request pins, result
       pins, AXI registers, return outputs, completion outputs
     - +75.0, +55.1, +112.0, +131.8, +83.4, +95.2 ps
     - +49.4, +109.0, +104.7, +97.5, +58.4, +36.3 ps (completion outputs +62.5 ps before the
       ECO's length step)
   * - top cells / SLVT / hold buffers
     - 54,060 / 15.9% / 0.90%
     - 54,582 / 14.3% / 0.96%
   * - slew ECO buffers
     - 5
     - 0

Release 1.3's shares in the first column were measured again with release 1.4's measurement
(long-run nets only, the channel buses' entry layers M5 and M7, the snoop traced back) on the
layout of ``top_eco_1``. "Lower spine" is the spine beside the lowest pair above its pin band, "pin band" the spine's
8.58 um above each pair's south edge, and "upper spine" the rest of the spine up to the north
pair's top (``scripts/congestion_map.py --pin-band 8.58`` on the first route's congestion report).
Release 1.3's regions here are read from its report the same way, so they differ from the
"lower spine" of ``runs/top_foot_trials.rst``, which was the spine's lowest 115 um. The layer
totals come from the router's final congestion table.

Fallback without the range
--------------------------

The global route script was run alone on ``top_cts_13``'s database with ``NET_LAYERS_TCL``
empty and the nets' stored ranges removed, as another layout tool would see the database. It
listed 3,133 long runs, printed that no range was set, and cut the corridors as in release 1.3:

.. code-block:: text

   long_nets: no layer range at grt, NET_LAYERS_TCL is empty
   global_route: spine corridor (214.056, 123.408) to (250.020, 402.048), M3 capacity cut by 0.8
   global_route: channel corridor (250.020, 402.048) to (443.076, 413.640), M2 capacity cut by 0.8

Its first route ended 388 tracks over the adjusted (cut) capacity, all on edges with free
tracks. That database was not routed further.

Not checked
-----------

The foot band's 68 tracks were not reduced: detailed routing ended clean, and the router reads
all of them as edges with free tracks. Whether the 25% reserve that the router keeps on every
layer could be smaller in the spine was not tried.
