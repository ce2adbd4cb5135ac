Spine and channel repeaters by plan
===================================

Up to release 1.0 no bus of the top had repeaters of its own. Placement and the repairs buffered
the long wires with ``BUFx2``, ``BUFx3`` and small inverters in all three Vts, where *Port
budgets* (section Spine wire) assumed LVT ``BUFx12f`` about 100 um apart. These runs build that
assumption into the flow (bus plan, section Repeaters) and take the top from placement to the
final GDS with it. Setup is read at the slow corner and hold at the fast one, the stage reports
as in the runs table, and flat timing and the bus plan with ``make flat-timing`` and
``make bus-plan`` on the final layouts. The bank is ``bank_eco_1`` throughout.

First run
---------

``top_route_5`` built the repeaters right after global placement, all on one trunk line down the
middle of the spine and along the middle of the north channel, and cut the M3 capacity of the
whole spine and the M2 capacity of the whole north channel by 80%. Two things went wrong.

Detailed placement moved some ends of the planned nets after the plan was made. Cells that global
placement had left in the head's region without being members of it were pushed out into the
north channel, so a recall stage grew to 132.5 um and five snoop stages to up to 105.9 um. The
global route ended 801 tracks over the adjusted capacity, all on edges with free tracks, in two
places: 441 tracks of M2 in the mesh corner, where the channel's cut also hit the port registers'
own wiring, and 356 tracks of M3 in the middle column of the spine, where every repeater stood.
Detailed routing ended with no violation. Flat timing missed by 15.4 ps on the acknowledge pins
(see below), so ``make bus-plan`` stopped without a table.

Second run
----------

``top_route_6`` builds the repeaters after detailed placement, from the legal places of the nets'
ends, and places the other cells again around them. Each net takes its own lane of the trunk (24 um
wide in the spine, 8 um in the channel), and the channel's M2 cut stops at the mesh fence. The
first global route then ended 337 tracks over on 330 edges and the route after the repairs 515
tracks on 489, all with free tracks and nearly all M3 in the spine. Detailed routing ended with no
violation, every one of the 945 planned repeaters was still where the placement put it, with its
cell, FIRM and dont_touch, and every stage but two is within 100 um.

.. code-block:: text

   bus          repeaters  cells                  nets  longest_um  over_spacing
   lookup       145        145 BUFx12f_ASAP7_75t_L  195   96.8        0
   return       370        370 BUFx12f_ASAP7_75t_L  740   95.8        0
   recall       117        117 BUFx12f_ASAP7_75t_L  176   97.5        0
   completion   8          8 BUFx12f_ASAP7_75t_L    14    95.7        0
   snoop        203        203 BUFx12f_ASAP7_75t_L  302   102.5       2
   acknowledge  99         99 BUFx12f_ASAP7_75t_L   132   97.1        0
   credit       3          3 BUFx12f_ASAP7_75t_L    4     94.7        0

The two long snoop stages start at gates beside the head region (x = 248 to 250 um) that the
placement's setup repair moved after the plan.

.. list-table:: Stage reports and checks
   :header-rows: 1

   * - figure
     - ``top_route_4`` (release)
     - ``top_route_5``
     - ``top_route_6``
   * - placed setup / hold, ps
     - --
     - +36.4 / +8.1
     - +32.1 / +7.0
   * - clock tree setup (TNS) / hold, ps
     - --
     - -79.7 (-215.3) / +2.4
     - -67.4 (-115.7) / +6.6
   * - global route setup / hold, ps
     - --
     - -18.0 / +1.2
     - -15.1 / +1.3
   * - global route overflow, tracks
     - 15
     - 801
     - 515
   * - routed setup / hold, ps
     - +17.1 / +10.6
     - -3.4 / +7.8
     - +8.2 / +7.6
   * - router violations
     - 0
     - 0
     - 0
   * - flat timing setup (slow) / hold (fast), ps
     - +5.9 / +10.6
     - -15.4 / +7.8
     - +3.1 / +7.6
   * - clock insertion / skew (slow), ps
     - 592.2 / 48.1
     - 613.5 / 54.5
     - 601.6 / 52.3
   * - SLVT share of cells
     - 10.6%
     - 11.7%
     - 11.2%
   * - hold buffers, share of cell area
     - 1.11%
     - 1.20%
     - 1.19%

Bus segments
------------

Against the release table, the second run gains setup on every lookup segment (+70 to +122 ps),
on every return segment (+6 to +56 ps), on recall (+56.1 ps, now 158.0) and on completion
(+76.1 ps). The losses are:

- snoop, head to the mesh registers, 57.4 ps against 86.1. The worst path runs from a context
  file's read port through an ``AO32x2`` that drives the first stage of its tree, about 90 um, in
  68 ps, and then through the popcount of ``snp_count`` beside the mesh registers.
- acknowledge, mesh registers to the head, 113.6 against 128.7, and snoop, mesh registers to the
  pins, 117.5 against 126.6.
- request pins to the port register, 3.1 against 55.6. The path carries six hold buffers, because
  the port register's clock arrives 95 ps before the port budgets' reference. That is the clock
  tree of this placement, not a planned wire.
- hold at the fast corner fell by up to 18 ps on some lookup and return segments, and by 12.3 ps on
  completion (30.1), with the shorter delay of the stronger repeaters. Every segment keeps at
  least 24.9 ps.

The acknowledge pins into their mesh registers decide flat timing in both runs, as in the release
(+7.7 ps in ``top_route_6``, -15.4 in ``top_route_5``). Their hold buffers make up for a mesh
register clock that arrives about 100 ps before the reference.

Layers
------

Share of each bus's routed length in ``top_route_6``, from the wires that ``make bus-plan`` traces
(for the lookup and return buses the largest per-bank rows):

.. list-table::
   :header-rows: 1

   * - bus
     - on the long-run layers
     - on the planned layers, entries included
     - M3 (spine) or M2 (channel)
   * - lookup
     - 61% (M5, M7)
     - 96%
     - 3%
   * - return
     - 60% (M5, M7)
     - 75%
     - 24%
   * - recall
     - 71% (M5, M7)
     - 88%
     - 11%
   * - snoop
     - 67% (M4, M6)
     - 67%
     - 24%
   * - acknowledge
     - 56% (M4, M6)
     - 56%
     - 16%
   * - credit
     - 42% (M4, M6)
     - 42%
     - 28%

The return bus keeps most of its M3, on the short nets from the bank pins to the OR gates, which
are under 100 um and keep their placement buffers. The traced snoop segment ends at the gates
beside the mesh registers, so it holds only their short inputs and not the planned trees.

A repeater beside each driver
-----------------------------

``top_route_7`` added a repeater beside every gate or register that drives a planned tree, so
that the ``AO32x2`` of the snoop drives 2 um rather than 90. It took 1,259 repeaters, and the
extra ones beside the foot's drivers crowded the foot: the placed top missed by 33.3 ps
(-464.3 ps TNS) on foot paths (``u_age`` into ``replay_pick``), and an acknowledge repeater found
its nearest free site outside the mesh fence, 208 um from its driver. Not kept.

The tree of ``top_route_6`` was then rebuilt from the same scripts, after the trial, with the
same figures at every stage and the same bus table, and the build holds that layout.

With the foot region and the reset stages
-----------------------------------------

``top_route_8`` tried the other half of the plan on its own, on the release flow without planned
repeaters and at 4 threads. A region under the spine's foot, 17 rows tall, held the foot's issue,
return and completion registers and the 354 cells that feed only them or are fed only by them,
and each bank's last reset stage was fixed in the spine row of its ``rst_n`` pin, with the shared
stage on the spine's centre line. It routed at +14.0 ps setup and +8.2 ps hold with 36 tracks of
overflow.

Together with the planned repeaters the foot region failed twice. At a density of 0.5
(``top_place_13``) the placement's region check failed on one cell after the setup repair, and at
0.35 (``top_grt_9``) the global route failed, with 2,278 nets across the edge of the spine between
y = 72 and 165 um against 1,952 tracks:

.. code-block:: text

   [WARNING GRT-1285] 2278 nets must cross the edge of the area from (213.2, 72.4) to (250.2, 165.3) um,
   but at these settings the router counts 1952 tracks across it, so the route can't finish.

With the foot's bus registers held at the foot, every lookup, return, recall and completion bit
runs the whole height of the lower spine, where the free placement had kept the return and
completion registers beside the pairs that they serve, and the corridor's cut of M3 leaves too few
vertical tracks there for all of them. The region was therefore left out, and the foot's bus
registers stay free as in release 1.0.

Kept: repeaters and reset stages
--------------------------------

``top_route_10`` keeps the planned repeaters and the fixed reset stages, without the foot region.
Every bank's last stage stands 3.7 or 3.8 um from its ``rst_n`` pin (129 and 83 um for banks 3 and
4 in release 1.0), and the floorplan check (``make check-floorplan``) fails on a stage more than
60 um from its pin or a shared stage away from its planned point. It routed at +20.8 ps setup and
+8.8 ps hold, but sign-off's ``slack`` check, run on it with the figures to record, failed:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 500 s
           fail setup/func/SS: -0.006542 ns (at least 0), scan_in[6] to u_bank6/scan_in[0]; 1 of 21391 endpoints miss

Sign-off launches the port paths from a later reference register than the stage reports (615 ps
against 589 ps at the slow corner) and reads the bank through its timing view, and flat timing
gave the same path +3.8 ps. Its nine buffers were already SLVT ``BUFx12f``, so the
threshold swap had nothing to offer. ``top_route_11`` therefore repeats the global route and
detailed routing of ``top_route_10`` with the repair after the global route aiming 25 ps further
(``flow/cunene_sf/global_route.tcl``). The repeaters and reset stages are those of
``top_route_10``:

.. code-block:: text

   bus          repeaters  cells                  nets  longest_um  over_spacing
   lookup       142        142 BUFx12f_ASAP7_75t_L  191   97.4        0
   return       350        350 BUFx12f_ASAP7_75t_L  700   97.1        0
   recall       132        132 BUFx12f_ASAP7_75t_L  208   98.9        0
   completion   12         12 BUFx12f_ASAP7_75t_L   19    97.3        0
   snoop        208        208 BUFx12f_ASAP7_75t_L  309   99.4        0
   acknowledge  99         99 BUFx12f_ASAP7_75t_L   132   95.8        0
   credit       3          3 BUFx12f_ASAP7_75t_L    4     95.4        0

.. list-table:: Kept run against the release
   :header-rows: 1

   * - figure
     - ``top_route_4`` (release 1.0)
     - ``top_route_10``
     - ``top_route_11``
   * - placed setup / hold, ps
     - --
     - +26.1 / +4.6
     - same placement
   * - clock tree setup (TNS) / hold, ps
     - --
     - -60.1 (-115.6) / +3.2
     - same tree
   * - global route setup / hold, ps
     - --
     - -71.6 / +1.0
     - -42.0 / +1.0
   * - global route overflow, tracks
     - 15
     - 1,503
     - 1,570
   * - routed setup / hold, ps
     - +17.1 / +10.6
     - +20.8 / +8.8
     - +50.2 / +8.8
   * - router violations
     - 0
     - 0
     - 0
   * - flat timing setup (slow) / hold (fast), ps
     - +5.9 / +10.6
     - +0.2 / +8.9
     - +5.9 / +8.9
   * - clock insertion / skew (slow), ps
     - 592.2 / 48.1
     - 599.6 / 56.2
     - 599.9 / 56.4
   * - SLVT share of cells
     - 10.6%
     - 16.3%
     - 14.7%
   * - hold buffers, share of cell area
     - 1.11%
     - 1.29%
     - 1.30%

The overflow is counted against the corridor's reduced M3 capacity, and every edge over it still
had free tracks. Detailed routing ended with no violation. Flat timing's worst setup path of
``top_route_11`` lies inside bank 7 (the victim select, +5.9 ps as in release 1.0), and the
acknowledge inputs, which kept only 0.2 ps in ``top_route_10``, are no longer the worst.

``top_route_6`` was also built again from the committed scripts at 6 threads and gave the same
figures at every stage.

Not checked
-----------

The sign-off command, the gate-level simulations and the latency bench were not run on the
layouts of ``top_route_5`` to ``top_route_9``. ``top_route_11`` is the layout of release 1.1, whose
runs are recorded with the release. The stations table is unchanged: no bus needed one, so the
latency stays at 9 request and 4 recall cycles.
