Bus plan
========

The slice's long wires are its buses between the foot, the eight banks and the head, which run up
and down the spine, and the mesh stop's channels, which cross the north channel to the east pins.
Every one of them is registered where it starts and where it ends, and none has a pipeline station
of its own, so each bus crosses in one cycle. A bank pitch is 92.88 um (the bank's height), and
this document covers every bus whose wires reach further than that.

The plan of each long bus, that is its stations, layers, repeaters and feedthroughs, is kept in
``flow/cunene_sf/bus_plan.json``. The top's repeater script builds from it, and ``make bus-plan``
reads it again to set the built figures of the final layouts beside it, in the table of section
Built against the plan. Figures in the text come from the layouts of release 1.1 (runs
``top_route_11`` and ``bank_eco_1``) unless marked (release 1.0), except the sections Layers and
Departures and their causes, which read release 1.6's (``top_eco_7`` and ``bank_eco_2``). The
generated tables are read again from each new layout.

Buses
-----

.. list-table:: Long buses, from the RTL
   :header-rows: 1
   :widths: 14 16 24 26 20

   * - bus
     - width
     - from
     - to
     - registers on the way
   * - lookup
     - 43 shared and one ``lk_valid`` per bank (51 at the foot, 44 at each bank)
     - issue register in the foot (``u_foot.u_sched.lk_*``)
     - B0 registers of each bank (``b0_*``)
     - none
   * - return
     - 102 from each bank, joined by an OR at each pair
     - B3 registers of each bank (``rt_*``)
     - foot return register (``u_foot.u_result.bus_*``)
     - none
   * - recall
     - 88
     - foot return register, through the victim line rebuild
     - head recall register (``u_head.recall_*``) and the write ports of both context register files
     - none
   * - snoop
     - 97
     - head recall register or the context register files
     - snoop output registers beside the east pins, then ``snp_*``
     - the snoop output registers (the snoop's own edge 9)
   * - credit
     - 1
     - ``snp_credit``
     - credit register beside the pin, then the head's credit counter
     - the credit register
   * - acknowledge
     - 33
     - ``ack_*``
     - acknowledge registers beside the pins, then the head's check registers
     - the acknowledge registers
   * - completion
     - 7
     - ``u_head.u_recall.cp_*``
     - ``u_foot.completion_*``
     - none
   * - ``init_done``
     - one per bank
     - each bank's sweep register
     - ``banks_ready`` into ``req_ready``, the credit and acknowledge registers and ``STATUS``
     - none
   * - bank reset
     - one per bank
     - main reset register at the west edge
     - each bank's ``rst_n``
     - a shared stage and one stage for each bank
   * - ``scan_en``
     - 1
     - ``scan_en`` pin at the west edge
     - every scan flop and clock gate of both levels
     - none (a buffer tree)
   * - scan chains
     - 8 in, 8 out
     - ``scan_in[n]`` at the west edge
     - bank *n*'s two chains, then the top's flops of chain *n* and ``scan_out[n]``
     - the chain's own flops

The request and result channels stay within the foot band. Their pins span the spine's foot, and
the farthest wire from a request pin to its first register or gate, or from the result register
to its pin, is under 85 um along the placed cells (reach in the wire table, release 1.0), so
neither is a long bus. Both are still timed and listed.

Stations and latency
--------------------

The request and recall paths of the design plan (section Pipeline) cross the buses as follows. Each
bus takes the one cycle between the register that drives it and the register that samples it, so
the buses account for three of the 9 request cycles and all 4 recall cycles.

.. list-table:: Cycles of the two latency bounds
   :header-rows: 1
   :widths: 12 44 22 22

   * - edges
     - bus or work in the cycle
     - request (bound 12)
     - recall (bound 8)
   * - 0 to 2
     - check and issue in the foot
     - 2
     -
   * - 2 to 3
     - lookup bus
     - 1
     -
   * - 3 to 6
     - bank pipeline, B0 to B3
     - 3
     -
   * - 6 to 7
     - return bus
     - 1
     - 1
   * - 7 to 8
     - result assembly (request), recall bus (recall)
     - 1
     - 1
   * - 8 to 9
     - result channel to the cache pipeline (request), snoop built and carried across the north
       channel into the snoop output registers (recall)
     - 1
     - 1
   * - 9 to 10
     - snoop channel to the mesh stop
     -
     - 1
   * - total
     -
     - 9
     - 4

The bench's latency run (``test=latency``) reports 9 request cycles and 4 recall cycles (README, Targets
and results). The plan adds no register, so the RTL and these figures are those of release 1.0. The
recall figure assumes that a credit is held and the snoop queue is empty, so that the snoop is
built straight from the recall register. A station added to any of these buses costs one cycle of
each bound that crosses it, so the request path has room for three and the recall path for four.
The plan adds none, because every lookup, return, recall and snoop segment has positive setup
slack at the slow corner without one (slack columns of the plan table).

The completion, credit, acknowledge, ``init_done`` and reset buses are on neither bound. A
completion wakes its waiting requests one cycle after it leaves the head. A credit and an
acknowledge each take one cycle into their register beside the pins and one more into the head.
The bank reset takes two stages after the main reset register, so a bank sees ``rst_n`` two
cycles after the top's own registers. These stages are the only stations in the plan.

Plan
----

Seven buses are planned: lookup, return, recall, completion, snoop, acknowledge and credit.
Each has one entry in the plan file with the keys below. The bank reset is placed by the
floorplan instead (see Spine buses). ``init_done``, the scan chains and ``scan_en`` are not
planned. They are on neither latency bound, ``init_done`` changes once after reset, and the scan
wires carry only test data, so they keep the placement's own buffering. The measurement still
times them in the segment tables.

.. list-table:: Keys of a bus in the plan file
   :header-rows: 1
   :widths: 20 80

   * - key
     - meaning
   * - ``name``
     - bus name, as in the segment tables
   * - ``stations``
     - instance names of the registers that stand on the bus, empty for none
   * - ``layers``
     - layers of the long run
   * - ``entry_layers``
     - layers of the short runs into and out of the pins and the registers at the ends
   * - ``cell``
     - repeater master
   * - ``spacing_um``
     - longest stage, from a driver to its farthest load on the bus, in um
   * - ``feedthrough``
     - feedthrough pins, ``none`` for every bus
   * - ``prefix``
     - start of every planned repeater's instance name (``spine_lookup_`` for the lookup bus).
       Without it, no repeater of the bus counts as planned.
   * - ``pins``, ``walk``, ``gates``, ``max_loads``, ``trunk``
     - how the repeater script finds the bus's nets and where it builds their trees (see
       Repeaters)

The file also has a one-line ``description``, the trunks that the repeater trees follow and the
routing corridors (see Trunks and corridors).

Spine buses
~~~~~~~~~~~

The lookup, return, recall and completion buses, ``init_done`` and the bank reset run vertically
in the spine.
Its 35.964 um width holds 999 tracks on M3, 749 on M5 and 562 on M7, and about 679 on M5 and 497
on M7 are left once the grid's straps are taken off (*Floorplan*, section Width).
Their long runs are planned on M5 and M7, the layers that *Port budgets* (section Spine wire) timed,
and their short horizontal runs into the bank pins on M4 and M6, the layers of the pins. The bank
pins lie in the band at the south edge of each bank, from 0.3 to 8.58 um above the pair's edge, so
each pair's lookup and return wires leave the spine within that 8.28 um pin band. The band has
about 172 M4 and 129 M6 tracks, less the M6 straps. The upper three pairs' M6 pins lie off the
top's M6 tracks and get tracks of their own (*Floorplan*, section Height).

The lowest segment of the spine, beside the lowest pair, is the busiest. It carries about 350 to
450 long runs rather than one return bus of 102 bits, because the return bus's OR chain has one
level for banks 0 to 3 and two for banks 4 to 7, and the return registers stand up to y 232.5 um,
so that bank 0's own return nets run more than 100 um up the spine. That is still well inside the
free M5 and M7 tracks.

The repeater is ``BUFx12f`` LVT (``BUFx12f_ASAP7_75t_L``) with at most 100 um between stages. With
four of them, *Port budgets* times a 500 um run at about 390 ps on M5 and 335 ps on M7, inside the
450 ps budget, and shows that RVT repeaters would use up the budget on M5. The lookup bus is a
tree, so each bit is repeated up the spine with a branch into each pair. The return bus has its OR
at each pair, and its repeaters stand between the pairs.

Each bank's reset passes two registers of its own pipeline. The floorplan fixes the bank's last
stage in the spine row of its ``rst_n`` pin, within 4 um of it, where *Port budgets* (section
Inside the bank) asks for 60 um at most. The shared stage is fixed on the spine's centre line at
the height where its wire from the reset registers at the west edge is as long as its wire to the
farthest bank pin. ``make check-floorplan`` fails on a stage that stands elsewhere.

Channel buses
~~~~~~~~~~~~~

The snoop, credit and acknowledge wires run west to east through the north channel, so their long
runs are planned on the horizontal layers M4 and M6, and the short vertical runs where they leave
the head and reach their registers on M5 and M7. They take the same repeater and spacing as the
spine buses. The snoop output registers and the acknowledge and credit registers are fenced beside
the east pins (*Floorplan*, section Port registers), so the long part of each channel is inside
the head. It runs from the recall register and the context register files to the snoop output
registers, and from the acknowledge and credit registers back to the head's recall and credit
state. These registers end their buses, so they are not stations.

Feedthroughs
~~~~~~~~~~~~

No bus uses a feedthrough. The bank has 154 signal pins, all on the edge that faces the spine, and
no net of the bank joins two of its pins. The snoop and acknowledge channels cross the east column
in the north channel rather than through bank 7, for these reasons:

- The bank is one partition instanced eight times, so a feedthrough would put its pins and wires
  in all eight banks for the use of one.
- The bank's pins can only stand in the band at its south edge, because the outer macros cover
  M1 to M4 along the rest of both side edges. A feedthrough of 131 wires would need 262 more pins in
  that band, beside the 154 that it holds now, and wires across the whole width of the band.
- Over a bank, the top may only route on M7, which runs vertically, so a horizontal bus can't
  pass over the east column.
- The channel costs 11.592 um of die height and has about 241 M4 and 154 free M6 tracks, about
  395 horizontal tracks, of which the 131 wires take about a third (*Floorplan*, section Height). It also holds the port
  registers of the mesh stop beside their pins, which keeps the 420 ps port budgets for the pins'
  own wires.

Mirrored banks
~~~~~~~~~~~~~~

The east bank of each pair is the west bank mirrored about its vertical axis (MY). Because every
bank pin sits on the edge that faces the spine, the mirror moves the pins to the other side of the
bank but keeps each one at the same height, so the pins of both banks of a pair face each other
across the spine in the same order. The table of bank pairs at the end checks this pin by pin in
the top's final DEF. A lookup bit therefore reaches both banks of a pair by one horizontal run
across the spine at that pin's height, and the two banks' return bits of the same name meet at
their OR without crossing another bit. The order would be reversed only for pins on a north or
south edge. The lookup pins of a pair share one net, and so one track, at each pin height. A
return pin of each bank carries its own net, so the two facing return pins share a track only
where their turns into the spine don't overlap.

Repeaters
~~~~~~~~~

``flow/cunene_sf/repeaters.tcl`` builds the plan on the placed top, after detailed placement and
before the placement's setup repair. For each bus it finds the nets by name from the pins in the
table below, walking through buffers and at most the given number of gates, and takes every net
whose farthest load lies more than 94 um from its driver, the spacing less the 6 um margin. Such a
net loses the buffers that synthesis and placement gave it and gets a tree of LVT ``BUFx12f``
repeaters instead. A net with more than 24 loads is left to the repairs, because it is a control
net rather than a bus bit. Up to release 1.3 only nets over the full 100 um got a tree, and a
recall net a little under it was later stretched to 109.7 um by the setup repair and
legalization.

.. list-table:: Nets of each bus
   :header-rows: 1
   :widths: 14 40 14 10 22

   * - bus
     - pins
     - walk
     - gates
     - trunk
   * - lookup
     - ``u_bank*/lk_*``
     - backward
     - 1
     - spine
   * - return
     - ``u_bank*/rt_*``
     - forward
     - 2
     - spine
   * - recall
     - D of ``u_head.recall_*``, write inputs of both context files
     - backward
     - 4
     - spine
   * - completion
     - D of ``u_foot.completion_*``
     - backward
     - 2
     - spine
   * - snoop
     - D of ``u_head.u_snoop.snp_*``
     - backward
     - 2
     - north channel
   * - acknowledge
     - QN of ``u_head.ack_*``
     - forward
     - 2
     - north channel
   * - credit
     - QN of ``u_head.credit_return``
     - forward
     - 2
     - north channel

The driver serves the loads within 94 um itself. The other loads are grouped by place, and
each group is reached from the nearest repeater so far: first onto the trunk, then along it in
steps of at most 91 um, then across to the group. The trunk of the spine buses runs up the
spine's middle 24 um and that of the channel buses along the middle 8 um of the north channel.
Each net takes its own lane in that width, so that the repeaters do not pile up in one column. The
6 to 9 um left of the 100 um spacing covers the cell's legal place, the offsets of the pins from
the cells' corners and the moves of the later repairs.

Every repeater is named with its bus's prefix (``spine_lookup_``, ``spine_return_``,
``spine_recall_``, ``spine_completion_``, ``channel_snoop_``, ``channel_acknowledge_``,
``channel_credit_``) and placed on the nearest free sites, joining the head's or the mesh's region
if it stands inside one. It is then fixed (FIRM) and marked dont_touch, so that no later repair
moves, resizes or removes it. The nets of the tree are not marked. Up to release 1.3 they were,
which kept the hold repair off the tree's last nets, so the hold buffers of the recall endpoints
had to stand further back. A repair may now split a tree's net, which only shortens its stages.
``make top-route`` checks this on the routed database against the places that the placement
recorded (``build/cunene_sf/routed_repeaters.txt``) and lists every stage longer than the
spacing, and it checks the trunks and corridors again on the routed floorplan.
``tests/repeaters/run.sh`` shows the script stopping on a bus whose pins match no net, and the
check failing on a moved, resized or missing repeater, on a table cut short and on a spine trunk
pinned over the east column. A pipeline station would cost a cycle of the latency bounds. None is
planned, and the script refuses a plan that names one.

Layers
~~~~~~

The long runs are held to their planned layers net by net. ``flow/cunene_sf/long_nets.tcl`` finds
them by query on the database and writes a list of them with each net's bus, reach and range:

- every net into or out of a planned repeater, whatever its length;
- every other net of the seven buses whose driver reaches its farthest load over 20 um, found by
  the repeater script's walk with the planned repeaters passed through;
- over the same 20 um, the nets of the groups in the plan file's ``long_nets`` entry: the return
  registers' outputs to the result registers (``result``), the completion registers' outputs,
  the configuration's settings (``config``), ``init_done``, the bank resets and the scan joins
  into and out of the banks.

The range of a net is its bus's ``layers`` and ``entry_layers``, from the lowest to the highest
(M4 to M7 for every bus and group). The short nets beside the pins and the mesh registers are
left out. The acknowledge pins reach their mesh registers through a port buffer and a row of hold
buffers on nets of a few um (ten nets under 23 um on ``ack_node[3]`` in release 1.3, then the
slice's thinnest path in flat timing), where a forced range would only add cuts and landing
shapes.

The layout tool applies the range through a hook named in ``NET_LAYERS_TCL`` (see ``tools/``).
The list is written and applied at the end of placement, so that the range is kept with the nets
in the database and passed on to the buffers of every later repair, and again at the start of
the global route, the detailed route and the ECO, on the nets that the earlier stages left
(``build/cunene_sf/long_nets_<stage>.tsv``). The router may leave the range only on the way into
a pin. After the detailed route and after the ECO, ``flow/cunene_sf/layer_check.tcl`` lists the
ranged nets that still have wire under their range more than 1 um from their pins
(``routed_layers.txt`` and ``eco_layers.txt``).

With the ranges in place the corridors cut nothing, so M2 and M3 over the spine and the channel
carry the local wiring at full capacity. Where ``NET_LAYERS_TCL`` is empty, as under a tool
without a range for one net, the global route falls back on the corridors below and takes 80% of
the M3 capacity in the spine (from the second pair up) and 80% of the M2 capacity in the north
channel between the spine and the mesh fence. That was the only steering up to release 1.3. It
acted on every net in those boxes, left the buses the remaining fifth, and ended the first global
route 327 tracks over the cut capacity.

Trunks and corridors
~~~~~~~~~~~~~~~~~~~~

The trunks and corridors follow the floorplan. Each one names the feature that it runs along
(``along``), and the scripts that read the plan place it on the database in hand, from the die,
the placed ``sf_bank`` instances and the ``mesh`` region. When the foot band, the pairs or the
channel move, the trunks and corridors move with them and the plan file stays as it is. Only the
widths, layers and capacity cuts are typed.

.. list-table:: Features of the floorplan
   :header-rows: 1
   :widths: 14 40 46

   * - ``along``
     - trunk
     - corridor
   * - ``spine``
     - vertical, on the spine's centre line, midway between the east edge of the west column and
       the west edge of the east column
     - from the east edge of the west column to the west edge of the east column, and from the
       lowest bank's south edge to the highest bank's north edge
   * - ``north_channel``
     - horizontal, in the middle of the channel's rows, which start a macro halo (2 um)
       above the north pair and end at the die's top edge
     - from the spine's east edge to 2 um west of the ``mesh`` region, and from the north pair's
       top to the die's top edge

Since release 1.4 the corridors are only the fallback for a flow without a layer range for one net
(section Layers). They are still placed and checked on every floorplan, so that the fallback
stays ready. The channel corridor stops short of the mesh fence because a cut that reached into the fence
also took M2 from the port registers' own wiring (*Spine and channel repeaters by plan*). A
corridor along the spine may start at a higher pair (``from_pair``, pairs counted from 0 at the
south). Since release 1.3 the spine corridor starts at the second pair, because the foot's region
fills the spine beside the lowest pair and its own wiring needs M3 there. With the cut down to the
band, the first global route of the lower band (``top_grt_13``) ended 2,736 tracks over the cut
capacity in the spine's lowest 115 um, against 1,199 in release 1.2.

On the layout of release 1.2 (``top_route_12``), with the corridor from the lowest pair as it then
was, the figures come out as follows, next to the typed ones that the plan held up to that
release.

.. list-table:: Trunks and corridors on the final database of release 1.2, in um
   :header-rows: 1
   :widths: 22 39 39

   * - trunk or corridor
     - placed on the floorplan
     - typed in release 1.2
   * - spine trunk, 24 um wide
     - x 232.038
     - x 232.038
   * - channel trunk, 8 um wide
     - y 428.395
     - y 428.4
   * - spine corridor, M3
     - (214.056, 49.92) to (250.02, 421.44)
     - (214.056, 49.92) to (250.02, 421.44)
   * - channel corridor, M2
     - (250.02, 421.44) to (444.076, 433.35)
     - (250.02, 421.44) to (444.0, 433.35)

A trunk or corridor can still be pinned by a typed ``at_um`` or ``box_um``, which then takes the
place of the feature's figure, and a trunk without ``along`` also needs its ``direction``. Pinned
or placed, each one is checked before use. A trunk's band (``at_um`` plus and minus half of
``width_um``, across the whole die) and a corridor's box must lie inside the die and clear of
every bank, and a trunk must lie inside the feature that it runs along. ``derive_bus_plan`` in
``flow/cunene_sf/bus_plan.tcl`` does the placing and the checks for the repeater script, the
global route settings and the repeater check, and it stops with one line for each trunk or
corridor that does not fit, for example:

.. code-block:: text

   bus_plan: channel trunk at y 428.640 lies outside the die (0.000 to 413.640)

Built against the plan
----------------------

The table below is written by ``make bus-plan``. Its plan columns are copied from the plan file,
and its built columns are measured on the bus's segments at the top level, the same segments as in
the slack table. A planned tree can also feed loads off its bus, such as a scan input or a gate of
the foot next to the tree's driver, and a repair can put a buffer or two ahead of a planned
repeater. These branches are measured with the bus as one more segment, "planned branches off the
bus", which is listed in the wire table but is not timed. A net shared
by several segments of a bus (the lookup tree, the return OR chain) counts once. The wires inside
the bank belong to the bank's own layout and are listed in the wire table at the end.

- The longest stage is the longest net of the bus, from its driver's output pin to the input pin
  of its farthest load on the segment, at the places that the ECO's length step measures
  (section Measurement).
- The layer shares cover the bus's long-run nets only. These are the traced nets of the bus that
  the flow's list of long-run nets also names, so a short net inside the head's or the foot's
  logic does not count. The table gives how many nets that is and their routed length. The first
  share is the routed length on ``layers`` and ``entry_layers`` together, the second the length on
  ``layers`` alone, each over the whole routed length of those nets. The second has no limit and
  shows how much of the bus stays on its long-run layers.
- Planned repeaters are the buffers and inverters whose names start with the bus's prefix, given
  with their masters. Every other buffer and inverter on the bus is counted in the next column.
  The count must equal the bus's rows in the repeater table that the placement wrote
  (``build/cunene_sf/repeaters.tsv``).
- The slack columns give the worst segment of the bus, setup at the slow corner and hold at the
  fast corner.

A second table, under the departures, compares the list with the traced nets of each planned bus.
It gives the number of nets that the list names for the bus, the number of traced nets that it
names and their routed length, and how many of those the list gives to another bus. A line under
it counts the listed nets that are missing from the top's final DEF. The list of the final
database names none, but a list written at an earlier stage of the flow can name a few nets that a
later repair renamed or removed.

A built figure departs from the plan when:

- a stage is longer than ``spacing_um``,
- less than 90% of the routed length of the long-run nets lies on ``layers`` and ``entry_layers``
  (``BUS_LAYER_SHARE``),
- a planned repeater has another master than ``cell``, or the bus has a prefix that no repeater
  carries,
- a station is missing from the top's DEF,
- a traced net of a planned bus is not on the ECO length step's stage list (section
  Measurement), or
- a net of the bank's DEF joins two of its pins while the plan has no feedthrough.

The 90% leaves room for pin access. A stage of 100 um needs only a few um of M2 and M3 at the pins
of its driver and its loads, and the nets between a register and its first repeater are short. A
bus built to the plan should therefore stay well above 90%, and a bus routed freely falls below
it. A departure is printed in bold and listed under the table, but it does not fail ``make
bus-plan``. The target fails only on negative slack, on planned repeaters that do not match the
repeater table, on a stage that measures longer than the stage list's reach of its net, or on
inputs that it can't read.

.. include:: bus_plan_table.rst

Departures and their causes
---------------------------

On the layouts of release 1.6 (``top_eco_7`` with ``bank_eco_2``) no built figure departs from the
plan. The longest stage is 98.0 um (snoop), every bus has all of its traced long-run length on its
run and entry layers, every planned repeater is in place with its planned cell, and every segment
meets setup and hold at both corners. Every traced net of a planned bus is on the ECO length
step's stage list. The thinnest segments are the acknowledge pins into their mesh registers and
the credit pin, +8.4 and +8.6 ps of setup at the slow corner (``ack_id[3]``, ``snp_credit``); the
acknowledge inputs keep seven to nine hold buffers, which the threshold step of the ECO moved from
RVT to LVT. The head's own snoop state (queue, credits, read index, read pending) is a segment of
the snoop of its own, +24.4 ps, because the placement planned two of the snoop's repeaters on
``read_pending``'s fan-out.

Release 1.3 (``top_eco_1``) listed eight departures. This is how each went:

- Every bus but lookup had less than 90% of its length on the planned layers (return 72%, recall
  83%, completion 76%, snoop 59%, acknowledge 56%, credit 54%), because the corridors' capacity
  cuts left the lower layers a fifth of their capacity and acted on every net. The long runs now
  carry a layer range of their own (section Layers). After the ECO of release 1.6, none of the
  3,577 ranged nets has wire under its range beyond pin access (release 1.3's layout, read
  against the same list: 1,785 nets and 33,683 um). The channel buses' vertical runs count since
  their ``entry_layers`` are M5 and M7.
- A recall stage of 109.7 um behind a repair buffer on a net that was under 100 um when the plan
  was built. Trees are now planned for nets over 94 um, and the ECO's length step puts a repeater
  on any net of the seven buses' stage list whose driver's pin still reaches a load's pin over
  98 um away. In ``top_eco_7`` it added 46, mostly on control nets with more than 24 loads that
  the plan leaves to the repairs. A check after the ECO's last step lists the stages again and
  stops the build on any net over 98 um.
- The snoop segment counted none of the snoop's planned repeaters. The snoop is now traced back
  from its output registers, and its row counts all 248.

Up to release 1.3, the repeater script also marked the nets of each tree dont_touch, which kept
the hold repair off the tree's last nets, so the recall endpoints' hold buffers stood further
back. The nets are now open to the repairs, which may split them but can't lengthen a stage
beyond what the ECO's length step and the check after the ECO then measure.

The foot's bus registers have no region of their own and are free to stand up the spine, as in
release 1.0, because a region for them failed global route beside the planned repeaters
(``runs/spine_repeaters.rst``).

Measurement
-----------

``make bus-plan`` extracts the parasitics of both final databases with the same commands as
``make flat-timing``, into ``build/bus_plan/``. It then runs ``scripts/bus_slack.tcl`` once for each
corner and mode: the final netlists of both levels, each bank read with the bank's parasitics, the
top's constraints in func mode, and ``scan_en`` in impl mode, where it is not held constant. The
script finds each segment's registers, pins and ports by name, reports the worst setup and hold
slack of the paths through it, and fails if a name matches nothing, if a segment has no timed path,
if a slack is negative, or if more than 1% of the drivers have no parasitics. Bus segments count
only paths into data inputs and scan segments only paths into scan inputs.

In the slow session the script also traces each segment's nets from its pins through buffers and
gates to the registers at its ends. The snoop is traced backward from the D pins of the snoop
output registers (``u_head.u_snoop.snp_*``) through the head's logic to each of its sources, which
are the recall register (``u_head.recall_*``), the read data of the two context register files
(``u_head.u_context_*.u_macro``) and the node ID register of the configuration at the foot
(``u_config.cfg_node_id``, which becomes ``snp_node``). Each source is a segment of its own and
keeps only the nets downstream of it. The register files' read data therefore counts on the snoop
and no longer on the recall. From the acknowledge and credit registers into the head and from the
request pins, the trace stops at the first gate, so the figures cover the wires to and from the
head's logic rather than that logic. Once every segment is traced, the planned trees are followed
from the bus's nets into their branches off the bus. ``scripts/bus_table.py`` takes the traced
nets and measures their routed length by layer in the final DEFs, counts the buffers and
inverters on them, and writes the plan table above and the tables below. A stage is one net, from
its driver's output pin to the input pin of the farthest of its loads on the segment, as the
Manhattan distance between the pins' places. ``scripts/stage_pins.tcl`` writes those places from
both final databases (``build/bus_plan/pins_top.tsv`` and ``pins_bank.tsv``) with the procedures
that the ECO's length step measures with: the mean of a pin's shapes, and the middle of a port's
box. A hardened bank's pin is the pin of its abstract in the top. The reach is the longest chain
of stages from one end of the segment to the other, so it can exceed the straight distance.
Per-bank rows of the lookup and return buses share the tree and the OR chain, so their lengths
can't be added up.

The measurement and the ECO's length step see the same nets. ``make bus-plan`` writes the length
step's stage list again from the top's final database (``flow/cunene_sf/stage_nets.tcl``, into
``build/bus_plan/stage_nets.tsv``, or reads the list that ``BUS_STAGE_NETS`` names). The list
holds the nets into and out of the planned repeaters, every net that a walk from a bus's pins
meets through buffers and gates up to registers, macros, clock gates and ports, the wires
between the bus's registers and the block's ports, and the long-run group that bears the bus's
name (the foot's completion fan-out), each with its reach from the driver's pin to the farthest
load's pin. A traced net of a planned bus that the list lacks is a departure, and a stage that
measures longer than the list's reach of its net stops the target, since the two would then
measure differently. The list is a superset: it also holds nets of the buses' logic that no
segment traces.

The layer shares are measured on the flow's list of long-run nets. Before the parasitics are
extracted, ``make bus-plan`` runs ``flow/cunene_sf/long_nets.tcl`` on the top's final database and
writes the list to ``build/bus_plan/long_nets.tsv``, or it reads the list that ``BUS_LONG_NETS``
names instead. The list has a header line and one line for each net, with the net, its bus, its
kind (``tree`` for a net of a planned repeater tree, ``long`` for another net over the length
floor), its reach in um and the range of layers that the flow gave it, for example:

.. code-block:: text

   spine_recall_1_4_net8374	recall	tree	26.2	M4-M7

A net of the list counts on every bus on which the measurement traced it, whatever bus the list
gives it. Names are compared without the DEF's escapes (``\[`` is read as ``[``). The target fails
if the script fails or lists no net, if the list is missing, lacks its header, has a line that
can't be read or names a net twice for one bus, or if a planned bus has no traced net in the list.

The planned repeaters found on each bus are counted against the repeater table of the placement
(``BUS_REPEATERS``, by default ``build/cunene_sf/repeaters.tsv``). The target fails if the table is
missing or can't be read, if a bus has more or fewer planned repeaters on its segments than rows in
the table, or if a bus carries another bus's planned repeaters.

The plan file is read strictly. ``make bus-plan`` fails if the file is missing, if it isn't valid
JSON, if it lacks the description, the trunks, the corridors or a key of a bus other than
``repeater_prefix``, if a key has the wrong type, if a trunk or corridor neither runs along a
feature nor has typed figures, if a trunk or corridor does not fit the floorplan of the top's
final database, or if it plans a bus of which no segment was measured. All but the last are
checked before the parasitics are extracted, the floorplan by ``scripts/bus_floorplan.tcl``.

``tests/bus_plan/run.sh`` runs the target once on the layouts and then checks that it fails on a
netlist whose completion registers are renamed, on missing top parasitics, on a slack report that
is cut short or holds a line that can't be read, and on a plan file that is missing, cut in the
middle, lacks a bus's spacing, plans a bus that was never measured or has a trunk or corridor
with no place. Two more plans must stop the target before the parasitics: one with the channel
trunk and corridor of release 1.2 pinned 15 um above the top edge of the die in use (read from
the database's DEF), and one with the spine corridor pinned over the whole die, across the banks.
The test also checks that the lookup bus's departures are listed, and that they go when a plan
allows its built figures. For the repeater table, the target must fail on a table that is
missing, cut in a line or a snoop repeater short, and on wires that also count the register
files' read data on the recall, as the measurement of release 1.2 did. For the long-run list, it
must fail on a list that is missing, cut in the middle of a line or empty, before the
parasitics, and on one without its header line, with a net listed twice for its bus, or with only
nets of a bus that is not planned. A list whose names carry DEF escapes and that names one net
the DEF lacks must give the same plan table, with that net counted as missing. The table must
fail on a pin table that is missing, cut in a line or lacks the output pin of a traced net's
driver, and on a stage list that gives a traced net a reach of 0.0 um; a stage list without the
snoop's nets must mark the traced nets that it misses as a departure. Last, the flow's stage
check must stop on the top's database before the ECO's length step (``eco_slew.odb``) and pass
on the ECO's last database.

Not measured here: the shift and capture modes (scan segments are timed at the functional period,
which is stricter than shift), setup of ``scan_en`` (it is false at the functional period in impl
and constant in every sign-off mode), the typical corner, and the latency bench.

Measured figures
----------------

.. include:: bus_plan_slack.rst
