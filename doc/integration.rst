Integration notes
=================

Cunene-SF is the snoop filter slice that the chip team places at each mesh stop of the home node.
It meets the home node's cache pipeline on its south edge, the mesh stop on its east edge near the
north end, and the AXI4-Lite master, the resets and the tester on its west edge. What the slice
does at its ports is in the interface document (*Cunene-SF interface*), and how it is built is in
the design plan (*Cunene-SF design plan*) and the floorplan document (*Floorplan*).

Release 1.6 is the top of run ``top_eco_7`` (the ECO on ``top_route_17``) with the banks of run
``bank_eco_2``. It changes only the top's ECO, which puts four more repeaters on the long buses
(bus plan document, section Departures and their causes); the RTL, the pins, the outline, the
bumps and the bank are those of release 1.5. Release 1.5 changed the foot's RTL, so that a replay
is checked in the cycle after it becomes replay-ready, and not the outline, the bumps or the bank.
The flow places the west pins and the channel's pins by their registers, so some of them moved
in release 1.5 by up to 26 um along their edges (the pin table below is release 1.6's). The clock
arrivals below are release 1.6's too. The other figures belong to the layout of release 1.4, the
top of run ``top_eco_3``, unless another release's figure is named (release 1.3: top
``top_eco_1``; release 1.2: top ``top_route_12``; release 1.1: top ``top_route_11``, banks
``bank_eco_1``; release 1.0: top ``top_route_4``), and were not measured again on the tops of
releases 1.5 and 1.6 except where the text says so. Release 1.4 changed only how the top's long buses are routed (bus plan document, section Layers): the outline, the
pins, the bumps and the bank are those of release 1.3, which lowered the foot band from 49.92 to
30.528 um and took the slice from 201,107 to 191,960 um2. Release 1.2 gated the clocks of the
banks' macros and of the head's register files, which took the slice from 469.6 mW to 279.5 mW at
the workload (see `Power`_).

Outline and pins
----------------

The slice is a rectangle of 464.076 um by 413.64 um with no core margin, because the top has no
ring and its core is the whole die. The banks lie flush with the west and east edges, the foot
band takes the lowest 30.528 um across the die and the north channel the highest 11.592 um (the
floorplan document, section Outline). The top routes signals on M1 to M7 and the banks on M1 to
M6. M8 and M9 hold the slice's own supply straps and carry no signal.

The request and result pins of the cache pipeline sit on the south edge on M5, within the
35.964 um of the spine's foot. The snoop and acknowledge pins sit on the east edge beside the north channel,
on M4 and M6. The AXI4-Lite, reset and scan pins sit on the west edge beside the foot band, also
on M4 and M6, and ``clk`` enters on M4 about 0.9 um above the southwest corner. Each
``scan_out[n]`` is placed level with its chain's last flop, so the scan outputs spread further
along the edge than the inputs. The supply pins are only the ends of the grid's rails and straps
at the die edges, and the supplies come in through the bumps (see `Power`_).

The table is measured from the final DEF of the top, the one that sign-off read, with:

.. code-block:: text

   python3 scripts/pin_table.py build/cunene_sf/final.def top_eco_3 doc/integration_pins.rst

A range is the extent of the group's pin shapes along the edge, in um from the southwest corner.
The script stops on a DEF that it cannot read in full, on a pin that no group takes and on a
signal pin that lies off the die's edges. ``tests/pin_table/run.sh`` shows each of these failures
on a broken copy of the DEF, and then checks that the committed table matches the real DEF.

.. include:: integration_pins.rst

Against release 1.2, the request and result pins on the south edge kept their places exactly,
since the band was lowered from the south edge up. They are fixed from a table written from
release 1.2's final DEF (``flow/cunene_sf/south_pins.tsv``). The west pins moved down into the
lower band (2.0 to 29.53 um in place of 2.0 to 48.92 um), and the east pins moved down with the
north channel (403.05 to 412.64 um in place of 422.44 to 432.35 um).

Port budgets
------------

A port's budget is the part of the cycle that the neighbour may take outside the level, given as
the input or output delay. It counts from the mean clock arrival at that level's own registers,
not from its ``clk`` pin (see `Clock arrival`_). The budgets of the top face the home node. Those
of the request, result, snoop, acknowledge and AXI4-Lite ports are the specification's, and
``axi_phase`` and the scan ports take the 300 ps of the cache pipeline. The budgets of the bank
face the spine of the top and are derived in the document *Port budgets*. The minimum delays are
zero at both levels. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF,
and the same budgets hold in func, shift and capture.

.. list-table:: Port budgets of both levels
   :header-rows: 1
   :widths: 8 40 6 10 10 26

   * - level
     - ports
     - dir
     - clock
     - max delay
     - outside the level
   * - top
     - ``req_valid``, ``req_addr``, ``req_opcode``, ``req_core``, ``req_txn``
     - in
     - ``clk``
     - 300 ps
     - cache pipeline
   * - top
     - ``req_ready``, ``rsp_*``
     - out
     - ``clk``
     - 300 ps
     - cache pipeline
   * - top
     - ``axi_phase``
     - in
     - ``clk``
     - 300 ps
     - the home node's clock logic
   * - top
     - ``snp_credit``, ``ack_*``
     - in
     - ``clk``
     - 420 ps
     - mesh stop
   * - top
     - ``snp_valid``, ``snp_addr``, ``snp_targets``, ``snp_count``, ``snp_id``, ``snp_opcode``,
       ``snp_node``
     - out
     - ``clk``
     - 420 ps
     - mesh stop
   * - top
     - ``axi_awvalid``, ``axi_awaddr``, ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``,
       ``axi_bready``, ``axi_arvalid``, ``axi_araddr``, ``axi_rready``
     - in
     - ``clk_axi``
     - 750 ps
     - AXI4-Lite master
   * - top
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``,
       ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - ``clk_axi``
     - 750 ps
     - AXI4-Lite master
   * - top
     - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - ``clk``
     - 300 ps
     - tester
   * - top
     - ``scan_out``
     - out
     - ``clk``
     - 300 ps
     - tester
   * - bank
     - ``lk_*``
     - in
     - ``clk``
     - 450 ps
     - the foot's issue register
   * - bank
     - ``rt_*``, ``init_done``
     - out
     - ``clk``
     - 450 ps
     - the foot's return register
   * - bank
     - ``rst_n``
     - in
     - ``clk``
     - 200 ps
     - the last stage of the top's reset pipeline
   * - bank
     - ``scan_en``, ``scan_in``
     - in
     - ``clk``
     - 450 ps
     - the neighbouring chain along the spine
   * - bank
     - ``scan_out``
     - out
     - ``clk``
     - 450 ps
     - the neighbouring chain along the spine

The budgets are set in the constraints of each level (``constraints/cunene_sf.sdc`` and
``constraints/sf_bank.sdc``) and held by the sign-off configurations (``signoff/cunene_sf.toml``
and ``signoff/sf_bank.toml`` with their locked limits). The periods are 833.33 ps for ``clk`` and
1666.67 ps for ``clk_axi``, and 10 ns for both in shift.

The top's reset pins are asynchronous and have no budget. Inside the slice each is bounded to
400 ps from the pin to its synchronizer's first stage and to the reset registers that take the pin
in ``scan_mode``, and in shift and capture the tester holds both pins high.

The scan inputs into the far banks and the acknowledge inputs have the least margin of all port
paths. In the top's sign-off of ``top_route_12``, ``scan_in[7]`` keeps 14.5 ps of setup at the slow
corner into bank 7 (release 1.1: ``scan_in[6]``, 35.3 ps), and the bus plan's flat timing across
both levels (``make bus-plan``) keeps 21.2 ps on the acknowledge pins (release 1.1: 32.1 ps). The
mesh stop must therefore keep its side of these paths within the 420 ps, and the tester its side
of the scan inputs within their 300 ps.

Clock arrival
-------------

The slice's port registers are clocked well after the edge at its ``clk`` pin, because the top's
registers are balanced to the banks' registers behind the banks' own trees. The port budgets
count from the mean clock arrival over the slice's registers, and sign-off's clock check holds the
registers on port paths near that mean at every corner. The home node must therefore clock the
registers that drive and capture these ports at that same arrival, within the skew that its own
tree allows, at every corner. A neighbour clocked near the pin's time instead would miss setup on
the slice's outputs and hold on its inputs, and nothing in the slice's own sign-off would show it.

The arrivals below are measured from the edge at the slice's ``clk`` pin by ``make port-clock`` on
the final top of ``top_eco_7`` (release 1.6), with its extracted wires and each bank as its
timing view of the corner. Release 1.5 (``top_eco_6``) gave 541.5, 416.0 and 344.6 ps for
``clk``, release 1.4 (``top_eco_3``) 554.0, 424.6 and 350.7 ps for
``clk``, release 1.3 (``top_eco_1``) 542.3, 417.5 and 346.4 ps for
``clk``, release 1.2 (``top_route_12``) 559.8, 430.3 and 356.8 ps, and release 1.1
(``top_route_11``) 568.0, 437.2 and 362.6 ps.

.. list-table:: Mean clock arrival at the slice's registers (``make port-clock``, run ``top_eco_7``)
   :header-rows: 1

   * - corner
     - ``clk``
     - ``clk_axi``
   * - slow
     - 541.4 ps
     - 530.3 ps
   * - typical
     - 416.0 ps
     - 409.0 ps
   * - fast
     - 344.5 ps
     - 340.6 ps

The figures change with every layout of the slice, and those of the released layout are the ones
that count.

``clk_axi`` is made inside the slice from ``clk`` by a clock gate whose enable is ``axi_phase``.
The home node drives ``axi_phase`` high in every ``clk`` cycle that ends on a 600 MHz edge, so it
is high in every other cycle, and the AXI4-Lite master runs on those edges.

Power
-----

The supplies come in through bump pads on M9. Each rail's bumps stand on a square array of
43.2 um, and the VSS array is offset from the VDD array by half a pitch in both directions, so
every bump has four of the other rail 30.5 um away. A bump sits on the nearest M9 strap of its own
net and feeds it at its centre and 6 um to either side, under its 16 um pad.
``flow/cunene_sf/bumps.tcl`` (``make top-bumps``) writes these feed points into the top's
sign-off configuration, and the drop analysis feeds the grid at them and nowhere else.

.. list-table:: Bumps (sign-off configuration of the top, written on the floorplan of ``top_eco_1``, which release 1.4 keeps)
   :header-rows: 1

   * - rail
     - bumps
     - columns by rows
     - strap centres, x (um)
     - bump centres, y (um)
     - feed points
   * - VDD
     - 110
     - 11 by 10
     - 10.1 to 442.1
     - 10.8 to 399.6
     - 330
   * - VSS
     - 90
     - 10 by 9
     - 34.4 to 423.2
     - 32.4 to 378.0
     - 270

Release 1.2's array had a tenth row of VSS bumps at y = 421.2 um, which the lower die no longer
holds, so the slice has 200 bumps in place of 210.

The M8 and M9 straps are 1.6 um wide at a pitch of 5.4 um, with VDD and VSS 1.1 um apart, over
the whole die (``flow/cunene_sf/pdn.tcl``). The lower layers of the grid, and why M8 and M9 have
this pitch, are in the floorplan document, section Power grid.

The specification allows 3% of static drop on each rail, and the two levels' drops add at the
banks' terminals. The locked limits give the bank 1.0% and the top 2.0%. Both analyses are
static, with ideal supplies at the bank's M6 supply stripes and at the top's bump feed points, so
any drop in the package and in the chip's grid above the bumps is not in these figures.

.. list-table:: Static IR drop against each level's share (sign-off runs of release 1.4)
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - worst node
     - run
   * - bank
     - 1.0%
     - 0.38% (2.66 mV)
     - 0.36% (2.54 mV)
     - ``clkbuf_leaf_7_clk``, in the band under channel 3
     - ``bank_eco_2``
   * - top
     - 2.0%
     - 0.91% (6.40 mV)
     - 1.02% (7.12 mV)
     - a terminal of ``u_bank4`` (VDD) and of ``u_bank0`` (VSS), both at x = 107.0 um in the
       banks' middle
     - ``top_eco_3``
   * - both
     - 3%
     - 1.29%
     - 1.38%
     - sum of the two worst nodes
     -

The sum takes the bank's worst node as if it lay at the top's worst terminal, so it is an upper
bound on the drop of the two levels together. The drop analyses carry the specification's 3 mW
for each 256x128 macro and 1.5 mW for each 64x64 register file on top of the simulated power.

Release 1.2 gates the clock of every bank macro and of both register-file ports by their enables,
which brought the slice's power down by about 40%. The sign-off's power check runs in func at the
typical corner on the testbench's workload run (uniform addresses, about one lookup in nine cycles
per bank), with the macros' power as their Liberty files give it and the specification's per-macro
figures added. Each bank counts at the top with the power of its own run, whose activity is that
of bank 6 in the same workload.

Grouped by ``scripts/power_groups.py`` from the sign-off runs' ``power/instances.tsv``: the bank of release 1.1 rebuilt from tag ``v1.1`` (``signoff run --only power``, 52.82 mW as released) and release 1.1's top run on ``top_route_11`` (Before), against the sign-off runs of ``bank_eco_2`` and ``top_route_12`` (After).

.. Tables generated by scripts/power_groups.py from /work/wt_v11/build/p11_bank and build/signoff/sf_bank

.. list-table:: Power on the workload run
   :header-rows: 1

   * - Group
     - Before (mW)
     - After (mW)
   * - Macro clock pins
     - 25.80
     - 3.76
   * - Macro access, less the clock pins
     - 0.08
     - 0.08
   * - Added macro power of the specification
     - 24.00
     - 24.00
   * - Clock tree (buffers and gates)
     - 0.73
     - 0.64
   * - Flip-flops and latches
     - 0.73
     - 0.70
   * - Combinational cells
     - 0.44
     - 0.43
   * - Leakage, all cells and macros
     - 1.04
     - 1.04
   * - **Total**
     - **52.82**
     - **30.63**
   * - Sign-off power figure
     - 52.82
     - 30.63

.. list-table:: Macro enable duty (fraction of cycles with ce_in high)
   :header-rows: 1

   * - Macro
     - Before
     - After
   * - ``g_slice[0].u_slice.u_sram.u_macro``
     - 0.172
     - 0.172
   * - ``g_slice[1].u_slice.u_sram.u_macro``
     - 0.150
     - 0.150
   * - ``g_slice[2].u_slice.u_sram.u_macro``
     - 0.142
     - 0.142
   * - ``g_slice[3].u_slice.u_sram.u_macro``
     - 0.140
     - 0.140
   * - ``g_slice[4].u_slice.u_sram.u_macro``
     - 0.141
     - 0.141
   * - ``g_slice[5].u_slice.u_sram.u_macro``
     - 0.140
     - 0.140
   * - ``g_slice[6].u_slice.u_sram.u_macro``
     - 0.140
     - 0.140
   * - ``g_slice[7].u_slice.u_sram.u_macro``
     - 0.139
     - 0.139
   * - Mean
     - 0.146
     - 0.146
   * - Macro clock pins as run (mW)
     - 25.80
     - 3.76
   * - Macro clock pins gated at this duty, Liberty estimate (mW)
     - 3.76
     - 3.76

.. generated by scripts/power_groups.py from build/signoff_record_top and build/signoff/cunene_sf

.. list-table:: Power on the workload run
   :header-rows: 1

   * - Group
     - Before (mW)
     - After (mW)
   * - Macro clock pins
     - 12.90
     - 0.63
   * - Of these, register-file clock pins
     - 12.90
     - 0.63
   * - Added macro power of the specification
     - 3.00
     - 3.00
   * - Register files, less the clock pins
     - 0.00
     - 0.00
   * - Banks, at the power of their own runs
     - 422.53
     - 245.08
   * - Clock tree (buffers and gates)
     - 7.54
     - 7.22
   * - Flip-flops and latches
     - 16.33
     - 16.39
   * - Combinational cells
     - 6.88
     - 6.81
   * - Leakage, all cells and macros
     - 0.39
     - 0.41
   * - **Total**
     - **469.57**
     - **279.54**
   * - Sign-off power figure
     - 469.57
     - 279.54

.. list-table:: Lookup duty of each bank (fraction of cycles with lk_valid high)
   :header-rows: 1

   * - Bank
     - Before
     - After
   * - ``u_bank0``
     - 0.111
     - 0.111
   * - ``u_bank1``
     - 0.113
     - 0.113
   * - ``u_bank2``
     - 0.117
     - 0.117
   * - ``u_bank3``
     - 0.111
     - 0.111
   * - ``u_bank4``
     - 0.118
     - 0.118
   * - ``u_bank5``
     - 0.107
     - 0.107
   * - ``u_bank6``
     - 0.114
     - 0.114
   * - ``u_bank7``
     - 0.110
     - 0.110


The macros' clock pins now take exactly the Liberty estimate at the measured enable duty (two
edges of 1.345 pJ each in every enabled cycle): the gap between estimate and run is under 0.1%, so
no cause is left to name. Each bank's macros are enabled in 14 to 17% of the cycles, the lookup's
read of all eight macros in every lookup cycle plus the write of one. The lookup duty of every bank
at the top is 0.107 to 0.118, so the other banks' macros are enabled about as often as bank 6's,
whose power stands for all eight; their writes are not visible at the top and were not measured.

.. list-table:: Power at this workload
   :header-rows: 1

   * - scope
     - release 1.1
     - release 1.2
     - release 1.3
     - release 1.4
   * - one bank
     - 52.82 mW
     - 30.63 mW
     - 30.63 mW
     - 30.63 mW
   * - one slice (eight banks and the top's own logic)
     - 469.6 mW
     - 279.5 mW
     - 279.9 mW
     - 280.0 mW
   * - 32 slices
     - 15.03 W
     - 8.95 W
     - 8.96 W
     - 8.96 W

The activity comes from a simulation without cell delays, so glitch power is left out. The kit's
memory macros have only the power that their Liberty files and the specification's per-macro
figures give them, so the power and the drop are estimates.

Snoop path
----------

A recall starts in the head at the north end of the spine, where the recall register and the two
register files that hold the recall context stand, about 200 um from the east pins. The snoop
output registers, the acknowledge and credit input registers and the gates between them and the
pins (131 registers) stand in the ``mesh`` region, the north channel's rows against the east edge,
18 um wide. The wires between the head and those registers run east through the north channel,
because at the top only M7, which runs north and south, may cross a bank. With the port registers
beside the pins, the port paths inside the slice are short, and the channel is crossed on paths
between registers of the slice, from the recall register and the register files to the snoop
registers and from the acknowledge registers into the recall state.

The floorplan plans the channel's wires on M4 and M6. A count of the routed wires in the final DEF
of ``top_route_11`` finds 137 nets that cross the middle of the east column (x = 350 um) within the
channel, 66 on M4, 54 on M6 and 17 on M2 (57, 42 and 38 in release 1.0, before the corridor cut
the channel's M2 capacity). The snoop of a victim is
sampled by the mesh stop 4 cycles after the victim is chosen (the specification's bound is 8),
provided a credit is held and the snoop queue is empty.

The snoop bus could instead have crossed bank 7 as a feedthrough in the bank, which the channel
avoids for three reasons. The bank is one hardened layout for all eight instances, so the
feedthrough's wires, pins and timing arcs would be in every bank and used in one. Its pins would
lie on the bank's outer edge, whereas every bank pin sits at the spine end of the bank's band
(the design review, row 11). The crossing would also become part of the bank's timing view, so
the 420 ps would be split between the two levels and the bank would need budgets of its own for
it. The channel costs 11.91 um of die height, under the 12 um that a plain channel may take, and
keeps the whole path in the top.

Resets
------

Both resets are low active and asynchronous at the pins. Inside the slice each is synchronized on
``clk`` by two flip-flops and a reset register behind them. The interface document (section
Clocks and resets) gives their minimum lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the main domain: the table, the CAM, the queues, the recall buffer, the credit count and
       every register, ``CTRL.ENABLE`` included
   * - ``rst_axi_n``
     - 8 ``clk`` cycles (4 ``clk_axi`` cycles)
     - the AXI4-Lite interface only, while the registers and all traffic go on

``req_ready``, ``rsp_valid`` and ``snp_valid`` are low in every cycle after the fourth rising edge
of ``clk`` after ``rst_n`` falls. After ``rst_n`` rises, every bank writes its 256 sets to invalid,
and ``STATUS.INIT_DONE`` is set 262 or 263 cycles after ``rst_n`` rises, never sooner. The slice ignores ``snp_credit``
and ``ack_valid`` until then. Software then writes the configuration and sets ``CTRL.ENABLE``.

Rules for the cores and the home node
-------------------------------------

The slice relies on the following rules, which it cannot check itself.

- A core that receives a back-invalidation for a line whose fill it is still waiting for must
  acknowledge at once with "not held" (``ack_resp`` 2), drop the fill when it arrives and ask for
  the line again. The home node keeps the data until a fill has been accepted. Without this rule a
  line recalled between its result and its fill would stay in a core untracked.
- The home node clocks the registers at the slice's ports at the mean arrival of `Clock arrival`_,
  at every corner.
- ``axi_phase`` is high in every ``clk`` cycle that ends on a 600 MHz edge and toggles in every
  cycle, during both resets too, because the AXI4-Lite interface resets synchronously on
  ``clk_axi``.
- The mesh stop's snoop port is reset with ``rst_n``, because the slice's credit count restarts
  at ``SNOOP_CREDITS``. The mesh stop drops the acknowledges and credits that it holds when it is
  reset, and every acknowledge and ``snp_credit`` for a snoop sent before ``rst_n`` fell reaches
  the slice before ``STATUS.INIT_DONE`` is set. Otherwise a late acknowledge could be taken by a
  new recall that reuses its ``snp_id``.
- Software sets ``CTRL.ENABLE`` once ``STATUS.INIT_DONE`` is set, after it has written
  ``SLICE_ID``, ``NODE_ID`` and ``SNOOP_CREDITS``, which is the number of snoop buffers at the mesh
  stop (1 to 32). ``ENABLE`` can only be set, and these three registers are fixed from then until
  the next ``rst_n``. A write to them while ``ENABLE`` is set gets SLVERR. ``RECALL_RESERVE`` may
  change at any time.
- The cache pipeline takes every result, and every target of a snoop answers with exactly one
  acknowledge, which carries the snoop's ``snp_node`` and ``snp_id``. Neither channel has a ready.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/<level>/`` from the final
layouts (``bank_eco_2`` and ``top_eco_7`` in release 1.6): ``<level>.gds`` and ``<level>.v``, copies of the
final GDS and netlist; ``<level>.lef``, the abstract; ``<level>_slow.lib``, ``_typical.lib`` and
``_fast.lib``, each written in a session with that corner's libraries alone, the top's with the
bank's view of the same corner; ``<level>_slow.spef``, ``_typical.spef`` and ``_fast.spef``; and
``<level>_func.sdc``, ``_shift.sdc`` and ``_capture.sdc``. The bank's Liberty files are the ones
that the top was built against. With the kit's one set of extraction rules the bank's three SPEFs
are the same, and the top's differ only where a pin splits a wire (10 and 203 of 3,871,882 lines
at typical and fast on ``top_eco_7``, ``make handoff`` in the working copy), with the same
capacitance on every net. The top's abstract
is 464.076 by 413.64 um (``SIZE 464.076 BY 413.64`` in its LEF), and its pins stand as in the
table above. The SDCs stand alone: each port budget counts from the clock
pin of the register nearest the mean arrival at the slow corner (``-reference_pin``), which is
within 0.6 ps of the mean at typical and fast too.

``make check-handoff`` reads the views back in plain OpenROAD at each corner and mode, and fails on
a missing or unreadable view, a link error, a port that a Liberty or abstract lacks, a loaded net
without parasitics or an unconstrained endpoint (report in ``build/handoff/check/``). The only
endpoints that it accepts without a port budget are the first stages of the two reset
synchronizers, which ``set_max_delay`` bounds. ``tests/handoff/run.sh`` shows it failing on a
missing abstract, an SDC that still needs the sign-off installation, a cut SPEF, an SDC without
output delays and a Liberty with a renamed pin. The kit's ICG cells give their falling clock arc
the condition ``(ENA) + (!ENA * SE)``, which in OpenSTA stops the rising edge of a gate held open:
time shift with that condition removed, as sign-off and the check do, or the gated registers go
untimed.

The top's Liberty gives ``rst_n`` and ``rst_axi_n`` setup and hold checks against ``clk``, because
the model writer leaves out the constraints' exceptions that end at the synchronizers. The pins
are asynchronous (see `Resets`_), so those checks must be set false at the chip level. Their hold
requirement, about 542 ps after the clock edge at the slow corner, would otherwise flag a reset
driven from a register clocked near the pin's time.
