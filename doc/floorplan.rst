Floorplan
=========

The top of Cunene-SF holds the eight filter banks in four pairs, one pair above the other, on
both sides of a narrow spine. The foot sits in a band across the south edge, the head at the
north end of the spine, and a plain channel along the north edge takes the snoop and acknowledge
buses across the east column to the mesh stop's pins. This document derives the sizes of that
arrangement from the bank's outline and from the top's own cells. The bank's figures are those of
the bank flow (its floorplan and first placement), and the top's are those of the first placement
of the top (see the runs table).

Outline
-------

.. list-table:: Regions of the die, in um from the southwest corner
   :header-rows: 1
   :widths: 28 36 36

   * - region
     - x
     - y
   * - foot band
     - 0 to 464.076
     - 0 to 30.528
   * - west column, banks 0, 2, 4, 6 (R0)
     - 0 to 214.056
     - 30.528 to 402.048
   * - spine
     - 214.056 to 250.02
     - 30.528 to 402.048
   * - east column, banks 1, 3, 5, 7 (MY)
     - 250.02 to 464.076
     - 30.528 to 402.048
   * - north channel
     - 0 to 464.076
     - 402.048 to 413.64

Bank *b* sits in pair *b*/2, counted from the south, and vertically adjacent banks abut. The east
bank of each pair is the mirror image of its west partner, so both have their pins on the edge
that faces the spine. The core is the whole die, because the top has no ring: the banks lie flush
with the west and east edges, and the supplies come down from bumps.

Width
-----

The bank is 214.056 um wide, set by its eight macros and four pair channels. The spine between
the columns is planned at 36 um for three reasons:

- The head's two register files (8.36 um wide each) stand against the banks on either side, with
  their pins facing each other. With the 2 um row halo around each, 15.2 um of rows are left
  between them, above the 14 um below which a row would need taps of its own.
- The spine buses (lookup 51 bits at the foot, return 102, recall 88, completion 7, as built)
  need about 248 vertical wires at the foot. The spine has 999 tracks on M3, 749 on M5 and 562
  on M7, of which about 679 on M5 and 497 on M7 are free of the grid's straps. The busiest
  segment, beside the lowest pair, carries about 350 to 450 long runs, because the return OR
  chain is one level deep for banks 0 to 3 and two for banks 4 to 7 and bank 0's own return nets
  run more than 100 um up to the return registers. That leaves most of M5 and M7 for the head,
  the stations and the return bus OR.
- The placed spine holds about 4,900 um2 of cells in its 13,360 um2.

Two banks and the spine make 464.112 um, which is cut to 8,594 whole sites of 0.054 um. The die is
therefore 464.076 um wide and the spine 35.964 um.

Height
------

The die is 464.076 x 413.64 um (191,960 um2). The four pairs take 4 x 92.88 = 371.52 um, and the
foot band and the north channel share the rest. The band's height comes from the foot as it is
placed, measured with ``make foot-report`` on the routed top of release 1.2 (``top_route_12``, band
49.92 um):

.. list-table:: Placed area of the foot by unit, ``top_route_12``
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - area, um2
     - in the band
     - in the spine's lowest 50 um
   * - sf_foot
     - 4,744.8
     - 2,308.4
     - 410.0
   * - sf_config and the AXI slave
     - 514.5
     - 164.1
     - 84.4
   * - port registers (request and result)
     - 291.9
     - 181.0
     - 30.5
   * - bus registers (issue, return, completion)
     - 295.1
     - 207.7
     - 14.7
   * - planned repeaters
     - 253.8
     - 0.0
     - 3.9
   * - clock and reset cells
     - 111.5
     - 32.8
     - 7.1

All the band's cells stood between x = 180 and 290 um, at 45 to 63% of each 10 um column from
x = 190 to 280 um, and the band west and east of them was empty but for the west pins' registers.
The rest of sf_foot (2,026 um2) stood higher up the spine, with the victim CAM around y = 200 um
and some port key copies at y = 233 um. The one-cycle check therefore spanned up to 226 um there,
and its worst routed path kept +47.8 ps.

So the foot does not need a tall band. It needs a compact place around the spine foot, which
the ``foot`` region gives it (below). The region takes the foot's cells at the floorplan, 4,912
um2 of synthesized cells, at a density of 0.55, so it needs about 8,930 um2 of rows. It has a
part of width W in the band, whose rows are F - 2 um high under a band of F, and a part of height S
in the spine, whose rows are 24 um wide once a lane of 4 um is left along each bank. The two parts
are sized so that their farthest places lie equally far from the spine foot (W / 2 + F = S + 18
um). The reach that follows changes little with the band:

.. list-table:: Foot region against the band height, at density 0.55
   :header-rows: 1
   :widths: 25 25 25 25

   * - band F, um
     - band part W, um
     - spine part S, um
     - reach, um
   * - 49.92
     - 136.3
     - 100.1
     - 118.1
   * - 40.128
     - 167.6
     - 105.9
     - 123.9
   * - 30.528
     - 212.9
     - 119.0
     - 137.0
   * - 20.16
     - 294.4
     - 149.4
     - 167.4

From 49.92 to 30.528 um the reach grows by 19 um, about 15 ps at 0.78 ps per um of repeated
wire, within the +45.6 ps that the check kept at the first placement trials. Below about 25 um
the band part runs under most of both columns. The band is therefore as low as the die goal
allows with a channel as tall as before. 192,000 um2 allows 413.73 um of height, or 1,532 rows of
0.27 um (413.64 um), which leaves 42.12 um for the band and the channel together.

The density is 0.55 and not the placer's 0.6 because of the band's horizontal tracks. At 0.6 the
band part was 195 um wide, its rows 58 to 67% full, and the first global route ended 298 to 488
tracks over capacity on horizontal edges at its west end (x 140 to 200 um), where the foot's own
wires meet those from the west pins (``top_grt_13``, ``top_grt_15``). At 0.55 that fell to 8
(``top_grt_14``).

The band is 30.528 um, 159 periods of 0.192 um, the common period of the M4 (0.048 um) and M6
(0.064 um) tracks, so the lowest pair's pins lie on the top's tracks. The north channel takes the
other 11.592 um. It carries the 131 snoop and acknowledge wires on M4 and M6, which have about
400 free horizontal tracks there once the M6 straps are taken off, so the buses need about a third
of them and the rest is left for their repeaters' connections. The channel setting
(``TOP_CHANNEL_HEIGHT``) is 11.6 um. The die height is the band, the pairs and the setting cut to
whole rows, and with 12.0 um it would round to 1,533 rows and 192,086 um2, over the goal.

The placed trial of this floorplan (``top_place_17``) kept the foot within its region, and every
class of the foot's paths gained on release 1.2 (``runs/top_foot_trials.rst``).

The bank's height of 92.88 um is 483.75 track periods, so the pins of the upper three pairs lie
16, 32 and 48 nm off the top's M6 tracks (330 of the 1,232 bank pins), and the router reaches
them off grid. A bank height that is a multiple of 8.64 um, the common period of tracks and rows
(86.4 or 95.04 um), would put them on the tracks. At the first global route (``top_grt_1``) those
pins and every register file pin had no access point, so the upper pairs each get 84 M6 tracks of
their own, laid on their pins.

Head
----

The register files stand at the north end of the spine, with their top edges 32 nm below the top of
the north pair (402.048 um), which puts their M4 pins on the top's M4 tracks, the west one mirrored against bank 6 and the east one upright against
bank 7. The head's cells are kept in a region of the spine from the die's north edge down to the
top of pair 2 (328.56 um). The region takes the head's cells by name and the logic cells whose
loads or drivers all lie in the head, and its height gives them a density of 0.7 beside the rows
that the register files and their halos take. The head's port registers are left out of it (see
below).

Without the region the placer spread the head over the whole spine and sometimes into the foot
band, up to 550 um from the east pins, and the snoop outputs and acknowledge inputs missed their
budgets by up to 390 ps. A region for the foot along the whole band spread the foot and lost
about 850 ps.

Foot
----

The foot's region is built the same way as the head's, from the cells of ``u_foot`` and the logic
cells whose loads or drivers all lie in it. It is centred on the spine foot and takes the band's
rows beside the spine foot together with the spine's lowest rows, sized as derived under Height
(x 125.51 to 338.56 um in the band and up to y 149.60 um in the spine). The placer keeps every
other cell out of a region, so the region leaves a lane of 4 um along each bank edge of the spine
(``TOP_FOOT_LANE``). The lanes take the foot's issue, return and completion bus registers, the cells
on their paths to the bank pins, and the planned repeaters. Those 159 registers stay out of the
region and free to stand up the spine, as in release 1.2, because holding them at the foot
(``top_grt_9``) put 2,278 nets across the lower spine's edge against 1,952 tracks. Without the lanes
the issue registers, whose valid bits feed back into the scheduler, stood above the region and
the scheduler's paths lost up to 90 ps at placement. The configuration registers and the AXI
slave stay free, near the AXI pins and the spine.

The port buffers are added just before global placement and join no group, so at first the
request and result buffers stood 90 um from their pins, at the region's edge. A hook after global
placement (``flow/cunene_sf/port_buffers.tcl``) puts each port buffer into the region of the
register that it serves and starts it at its pin, which keeps the request and result port
registers beside their pins at the spine foot. The same hook serves the ``mesh``, ``axi_outputs``
and ``resets`` regions. The foot's and the head's regions are removed before the clock tree, so
that clock and repair buffers can stand beside the registers they serve.

Port registers
--------------

Three groups of registers are fenced beside their pins, because the wire from the logic that they
serve to the pins would take too much of their port budgets or bounds.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - region
     - registers
     - box
   * - ``mesh``
     - the head's snoop output registers, its acknowledge and credit input registers, and the
       inverters and gates between them and the pins (131 registers)
     - the north channel's rows against the east edge, as wide as the cells need at a density of
       0.3 (18 um); at 0.5 global routing overflowed at the fence (``top_grt_2``)
   * - ``axi_outputs``
     - the AXI slave's output registers (38 registers)
     - two flops wide (3 um) against the west edge, over the west pins' span (2 to 29.53 um)
   * - ``resets``
     - the synchronizers' first stages, the reset registers behind them (the main one, its
       ``clk_axi`` copy for the AXI readies and the AXI one) and the scan bypass gates (5 registers)
     - two flops wide (3 um) beside ``axi_outputs``, over the same span

All three groups are found from the ports. A register that drives an output is found back from the pin
through buffers and inverters, and the registers that an input drives are found forward through
at most two gates, which join the region with them.

The snoop and acknowledge budgets are 420 ps of the cycle, and the head's registers lie about
200 um from the east pins. The paths that the ``mesh`` region lengthens instead are the snoop
registers' inputs from the recall register and the context register files, and the acknowledge
registers' outputs into the recall state, which now cross the north channel from the spine. The
acknowledge and credit registers also take ``banks_ready``, which comes from the banks'
``init_done`` pins at the spine edge of each pair. The AXI paths run on ``clk_axi`` and have
twice the period, so the AXI output registers lose nothing by standing at the west edge. The
reset pins are bounded to 400 ps, and left free the main reset register stood 271 um from
``rst_n``, at the middle of the main reset's fan-out.

Pins
----

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 34 10 18 24 14

   * - ports
     - count
     - edge
     - range (um)
     - layers
   * - ``clk``
     - 1
     - west
     - 0.3 to 1.0
     - M4, M6
   * - ``req_*``, ``rsp_*``
     - 147
     - south
     - 214.06 to 250.02
     - M5
   * - ``snp_*``, ``ack_*``
     - 131
     - east
     - 403.05 to 412.64
     - M4, M6
   * - ``axi_*``, ``rst_n``, ``rst_axi_n``, ``scan_*``
     - 127
     - west
     - 2.0 to 29.53
     - M4, M6

The request and result pins span exactly the spine's foot. The pins on the west and east edges
keep 1 um clear of the corners and of the banks beside them, and all pins keep 2 tracks apart.
The scan outputs are placed on M4 level with their chains' last flops (see `Scan chains`_), at
least 4 tracks apart, and the placer places the other pins within their ranges.

Power grid
----------

.. list-table:: Supply straps, VDD and VSS alike
   :header-rows: 1
   :widths: 12 14 14 16 44

   * - layer
     - width (um)
     - pitch (um)
     - spacing (um)
     - where
   * - M1, M2
     - 0.018
     - rows
     -
     - on the rows
   * - M5
     - 0.12
     - 5.4
     - 0.072
     - over the top's rows and the register files
   * - M6
     - 0.288
     - 5.4
     - 0.096
     - over the top's rows, stopping 1 um short of the banks
   * - M7
     - 0.544
     - 10.8
     - 0.128
     - over the whole die, across the banks' M6 stripes; offset 4.0 um, which puts a pair over
       each register file
   * - M8
     - 1.6
     - 5.4
     - 1.1
     - over the whole die
   * - M9
     - 1.6
     - 5.4
     - 1.1
     - over the whole die, under the bumps

The banks' supply pins are M6 stripes across their full width, and the M7 straps reach them
through V6 arrays. The register files' supply bars are 8.2 um long on M4, and the core's M5 straps
crossed each of them only once or twice, so that the macros' own terminals dropped 5.8%
(``top_route_2``). Each register file therefore has a grid of its own: M5 straps at 0.72 um that
cross every bar, and M6 straps at 1.35 um that tie them to the M7 pair above the macro. A first
trial of such a grid (``top_ir_trial_1``) made the drop worse. A drop analysis of the grid alone
showed why: the straps of a macro's grid end at the macro's edge, and with the M7 straps where
they were, the east register file's grid reached no M7 strap at all. The M7 offset of 4.0 um puts
a VDD and a VSS strap over both register files (x 220.4 and 242.0 um). The V6 and V8 arrays
are spread to cut pitches of 0.078 and 0.114 um, because the default arrays break the cut spacing
rules of the kit. M8 and M9 carry no signal. They first had a pitch of 10.8 um, at which the
drop at the banks' own terminals, which take 420 mW of the slice's 470 mW, was 2.1% by itself
(``top_route_3``). The kit allows M8 and M9 no wider than 2 um, so their pitch was halved instead.

In the bank, the V1 cuts between the M1 and M2 rails stand at a pitch of one site (0.054 um)
instead of the default 0.036 um. The banks of a pair column abut north edge to south edge, so the
north row's rail of one bank and the south row's rail of the next lie on one line, each with its
own row of cuts. At the default pitch an array's phase follows the start of its row segment, and
the rows in the channels between the macros start half a cut off the full-width rows, which put
1,342 V1 spacing markers on the three abutment lines (``top_route_2``). At the site pitch every
row segment starts and ends on the site grid, and the cuts of both banks fall on the same places.

The grid is fed from bump pads on M9. Each rail's bumps stand on a square array of 43.2 um, and
the other rail's array is offset by half a pitch in both directions, so every bump has four of
the other rail 30.5 um away. A bump sits on the nearest M9 strap of its own net and feeds it at
its centre and 6 um to either side, under its 16 um pad. That gives 110 VDD and 100 VSS bumps,
whose feed points are written into the sign-off configuration by ``flow/cunene_sf/bumps.tcl``
(``make top-bumps``).

Scan chains
-----------

Every flip-flop of the top but the four stages of the two reset synchronizers is a scan flop.
Chain *n* runs from ``scan_in[n]`` through the two chains of bank *n*, which the RTL joins, and
then through about 1,300 of the top's flops to ``scan_out[n]``, in the order that the interface
document gives (section Test): the flops on ``clk`` first, then those on ``clk_axi``. The top's
flops are stitched by location after the first global placement.

A flop's distance from the scan pins is taken along the way a wire would run, down the spine and
then west along the foot band. The chains whose banks lie farthest from the pins take the farthest
flops, so every chain runs from its bank's scan output towards the pins, and the two north chains
take the head. Within its share a chain walks bands 4 um deep, across one way and back the other.
The ``clk_axi`` flops are shared out in the same way and follow each chain's ``clk`` flops.

Each chain ends on one of the AXI output registers, which stand against the west edge. The
stitching fixes these eight flops against the edge, each in a free row near where it was placed,
and the pin step places ``scan_out[n]`` level with its chain's last flop, so that the two lie
about 0.8 um apart. ``make top-place`` fails if any chain ends more than 5 um from its pin, on a
bank or on a synchronizer stage. Left free, the last flops drifted up to 9 um along the edge in
the second global placement.

Every chain steps once from ``clk`` to ``clk_axi``. In shift ``clk_axi`` lags ``clk`` by its gate,
so that step is a hold path, which the hold repair after the clock tree covers.

Utilization
-----------

The banks and register files cover 159,520 um2 of the 191,960 um2 core. The top's own cells take
8,393 um2 in the final top of release 1.3 (``top_eco_1``), which brings cells, taps and macros to
87.5% of the core and the top's cells to about a quarter of the rows that the macros leave free.
The top is therefore not sized by its utilization but by the banks, the foot's reach and the
channel. Release 1.2, with its band of 49.92 um, had 83.6% (``top_route_12``).

These figures use the bank's views of ``bank_eco_2``.
