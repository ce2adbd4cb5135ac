Bus plan
========

The slice's long wires are its buses between the foot, the eight banks and the head, which run up
and down the spine, and the mesh stop's channels, which cross the north channel to the east pins.
Every one of them is registered where it starts and where it ends, and none has a pipeline station
of its own: each bus crosses in one cycle. A bank pitch is 92.88 um (the bank's height), and this
document covers every bus whose wires reach further than that. The measured figures are in the
tables at the end, which ``make bus-plan`` writes from the final layouts of both levels (runs
``top_route_4`` and ``bank_eco_1``).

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
to its pin, is under 85 um along the placed cells (reach in the wire table), so neither is a long
bus. Both are still timed and listed.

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

The bench's latency run (``test=latency``) reports 9 request cycles and 4 recall cycles on the RTL
of ``top_route_4`` (README, Targets and results); it was not run again for this document. The
recall figure assumes that a credit is held and the snoop queue is empty, so that the snoop is
built straight from the recall register. A station added to any of these buses costs one cycle of
each bound that crosses it, so the request path has room for three and the recall path for four.
The slack table shows that none is needed: the smallest setup slack of the lookup and return
segments is +92.1 ps (return from ``u_bank7``) and of the recall and snoop segments +86.1 ps, at
the slow corner.

The completion, credit, acknowledge, ``init_done`` and reset buses are on neither bound. A
completion wakes its waiting requests one cycle after it leaves the head. A credit and an
acknowledge each take one cycle into their register beside the pins and one more into the head.
The bank reset takes two stages after the main reset register, so a bank sees ``rst_n`` two
cycles after the top's own registers.

Where the buses run
-------------------

The lookup and return buses run vertically up the spine. Its 35.964 um width holds 999 tracks on
M3, 749 on M5 and 562 on M7 (*Floorplan*, section Width), and the routed wires of both buses use
mainly these three layers, with M4 and M6 for the short horizontal runs into the bank pins. The
bank pins lie in the band at the south edge of each bank, on M4 and M6, so each pair's lookup
and return wires leave the spine within the lowest 9 um of that pair. The upper three pairs'
M6 pins lie off the top's M6 tracks and get tracks of their own (*Floorplan*, section Height).

The snoop, credit and acknowledge wires run west to east through the north channel, mainly on M4
and M6 with M2 for the local connections. The snoop output registers and the acknowledge and credit
registers are fenced beside the east pins (*Floorplan*, section Port registers), so the long part
of each channel is inside the head: from the recall register and the context register files to
the snoop output registers, and from the acknowledge and credit registers back to the head's
recall and credit state.

The foot has no region of its own, so the placer has pulled some of its bus registers up the
spine. In ``top_route_4`` the foot return register stands between 57 and 269 um from the south
edge and the foot's completion register between 68 and 259 um, next to the pairs that they serve
(table of placed registers). This shortens the return and completion wires but is not a planned
station, and a new placement can move them.

The reset pipeline's shared stage stands in the spine beside pair 0. The last stage of each bank
was meant to stand within about 60 um of that bank's ``rst_n`` pin (*Port budgets*, section Inside
the bank), but nothing in the flow places it there, and in ``top_route_4`` the stages of banks 3
and 4 lie 129 and 83 um away. Their segments still keep +107.8 and +127.5 ps of setup slack at
the slow corner.

The scan chain links run from the west pins along the foot band and up the spine to each bank
(reach up to 540 um for bank 7), and from each bank's last chain flop to the first top flop of its
chain. ``scan_en`` is one buffer tree over the whole die.

Repeaters
---------

No bus has repeaters placed by hand. Placement buffers the long nets for slew and load, a setup
repair after detailed placement (``flow/cunene_sf/place_repair.tcl``) strengthens the spine and
channel wires, and the repairs after the clock tree and the global route add hold buffers and fix
what is left.
The lookup bus is a tree: each bit is buffered from the issue register up the spine, with a branch
into each pair. The return bus has its OR at each pair and buffers between the pairs.

Most of the repeaters on the lookup, return and recall buses are ``BUFx2``, ``BUFx3`` and small
inverters, in all three threshold voltages, and no stage is longer than about 130 um (run
``top_route_4``). *Port budgets* (section Spine wire) assumed ``BUFx12f`` LVT repeaters about
100 um apart. The built spine differs from that assumption but still meets the same budgets. Hold
buffers sit mainly on the acknowledge inputs (about six each), the request inputs, the recall bus
and behind the bank's lookup pins.

Feedthroughs
------------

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
- The channel costs 11.91 um of die height and has about 410 free horizontal tracks on M4 and M6,
  of which the 131 wires take about a third (*Floorplan*, section Height). It also holds the port
  registers of the mesh stop beside their pins, which keeps the 420 ps port budgets for the pins'
  own wires.

Mirrored banks
--------------

The east bank of each pair is the west bank mirrored about its vertical axis (MY). Because every
bank pin sits on the edge that faces the spine, the mirror moves the pins to the other side of the
bank but keeps each one at the same height, so the pins of both banks of a pair face each other
across the spine in the same order. The table of bank pairs at the end confirms this from the
top's final DEF: every one of the 154 pins lies at the same height in both banks and within
0.042 um of the spine's edge. A lookup bit therefore reaches both banks of a pair by one horizontal
run across the spine at that pin's height, and each return bit of the two banks meets at its OR
without crossing another bit. The order would be reversed only for pins on a north or south
edge.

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
gates to the registers at its ends. For the buses into and out of the head and the request pins
the trace stops at the first gate, so the figures cover the wires to and from the head's logic
rather than that logic. ``scripts/bus_table.py`` takes the traced nets and measures their routed
length by layer in the final DEFs, counts the buffers and inverters on them, and writes the tables
below. A stage is one net, from its driver to the farthest of its loads on the segment, measured
between the cells' placed corners (lower left). The reach is the longest chain of stages from one
end of the segment to the other, so it can exceed the straight distance. Per-bank rows of the
lookup and return buses share the tree and the OR chain, so their lengths can't be added up.

``tests/bus_plan/run.sh`` runs the target once on the layouts and then checks that it fails on a
netlist whose completion registers are renamed, on missing top parasitics, and on a slack report
that is cut short or holds a line that can't be read.

Not measured here: the shift and capture modes (scan segments are timed at the functional period,
which is stricter than shift), setup of ``scan_en`` (it is false at the functional period in impl
and constant in every sign-off mode), the typical corner, and the latency bench.

Measured figures
----------------

.. include:: bus_plan_slack.rst
