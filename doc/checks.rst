Physical checks
===============

The slice is built in two levels: the top, ``cunene_sf``, and eight copies of the hardened filter
bank, ``sf_bank``, in four mirrored pairs along the spine. Each level is closed and signed off on
its own, with the other level seen through abstract views. Some limits of the plan can only be
judged with both levels in one picture, or are not judged by sign-off at all: the clock tree and
the bus wires across the bank edge, the share of fast cells and of hold buffers, the bank's
utilization and the width of the top's plain channels. Three make targets check them from the
saved layouts. Each writes its report under ``build/checks/``, prints a short summary and fails
when a limit is missed, an input is missing or a tool report can't be parsed.

.. list-table:: Checks and their limits
   :header-rows: 1
   :widths: 16 40 16 28

   * - target
     - limit
     - value
     - source
   * - ``flat-timing``
     - setup and hold slack over both levels, at the slow and fast corners
     - >= 0
     - sign-off timing of each level
   * -
     - clock latency at any register of either level
     - <= 650 ps
     - README, Targets and results; *Design review*, row 3
   * -
     - skew over all registers of one clock, both levels
     - <= 120 ps
     - README, Targets and results; *Design review*, row 3
   * -
     - slack of each bus segment, setup and hold
     - >= 0
     - design plan, sections Spine buses and Clocks and resets; *Port budgets*
   * - ``vt-share``
     - SLVT share of standard cells, each level
     - <= 28%
     - README, Targets and results
   * -
     - hold buffers, share of cell area, each level
     - < 7%
     - README, Targets and results; *Design review*, row 4
   * - ``utilization``
     - bank utilization at the floorplan, as the router reports it
     - 62% +- 1 point
     - design plan, section Sizes
   * -
     - width of each plain channel of the top
     - <= 12 um
     - *Floorplan*, section Height

Every limit is a make variable (``FLAT_LATENCY_LIMIT``, ``FLAT_SKEW_LIMIT``, ``VT_SLVT_LIMIT``,
``VT_HOLD_LIMIT``, ``UTIL_PLAN``, ``UTIL_TOLERANCE``, ``CHANNEL_LIMIT``), so that the must-fail
tests can set one below the design. ``make checks`` runs all three and the port clock report
below, and ``make check-tests`` runs
``tests/checks/run.sh``.

Flat timing
-----------

``make flat-timing`` times the whole slice from netlists and extracted wires. Each corner runs in
a session of its own. The session reads the standard cells of both levels, the register files and
the bank's macros (never the bank's own timing view), the top's netlist and the bank's routed
netlist (``build/sf_bank/final.v``), and links ``cunene_sf``. The top's SPEF is then read for the
top, and the bank's SPEF once for each of ``u_bank0`` to ``u_bank7`` with ``read_spef -path``. The
top's constraints follow in ``func`` mode with the clock tree marked as built, and all clocks are
propagated.

The SPEF of each level is written by the router from its final database with the platform's
extraction rules (``build/checks/flat/sf_bank.spef`` and ``cunene_sf_final.spef``). The flow
leaves its own SPEF only inside its scratch folder, which the next run of a stage overwrites, so
the check does not use it.

The check fails when more than 1% of the drivers have no parasitics. Tie cells and unused ports
are left without them (52 drivers in about 160,000 nets on the routed slice), but a level whose
SPEF was not read leaves tens of thousands.

The clock latency of a register is its clock arrival midway between early and late, as the port
budgets take it. Clock gates and the macros are left out of latency and skew. The macros' arrivals
are reported apart, because the bank clocks its macros about 60 ps early on purpose. Registers on
``clk`` and on ``clk_axi`` are judged as two groups.

.. list-table:: Bus segments in the report
   :header-rows: 1
   :widths: 28 72

   * - segment
     - paths
   * - lookup, per bank
     - through the bank's ``lk_*`` pins, from the foot's issue register to B0
   * - return, per bank
     - through the bank's ``rt_*`` pins, from B3 to the foot's return register
   * - recall
     - from any foot register to the head's recall register (``u_head.recall_*``)
   * - completion
     - from the head's ``cp_*`` registers to the foot's completion register
   * - snoop, acknowledge
     - to the ``snp_*`` outputs, from ``snp_credit`` and from the ``ack_*`` inputs
   * - AXI
     - from the ``axi_*`` inputs and to the ``axi_*`` outputs
   * - ``axi_phase``
     - from ``axi_phase`` to the enable of the ``clk_axi`` gate
   * - reset pin
     - from ``rst_n``, setup only, because the constraints take it off hold
   * - reset, per bank
     - through the bank's ``rst_n`` pin, from its stage of the reset pipeline
   * - scan
     - from ``scan_in``, to ``scan_out``, and through the banks' ``scan_in`` and ``scan_out``

A segment that has no timed path fails, so a renamed register or pin can't pass unseen.

The target needs the routed top (``build/cunene_sf/final.odb`` and ``final.v``). Before the final
stage, ``FLAT_TOP_STAGE=routed`` takes ``routed.odb`` and writes its netlist from it. Before
routing, ``FLAT_TOP_STAGE=cts`` and ``placed`` give estimates: the router writes a netlist and a
SPEF of the top with wires estimated from placement. On the placed top the clocks stay ideal,
because it has no tree yet, and latency and skew are reported as not measured. Ideal clocks are
pessimistic for paths into a bank and optimistic for paths out of it, because the bank's own tree
(about 270 ps at the slow corner) is not counted at the capturing or launching register. The
report names the stage in its header, and any stage but ``final`` fails the target.

Vt and hold-buffer shares
-------------------------

``make vt-share`` reads each level's final database (``build/sf_bank/final.odb`` and
``build/cunene_sf/final.odb``, or ``VT_TOP_ODB`` in its place). Taps, fillers, decaps and macros
are left out of the count. An SLVT cell is one whose name ends in ``_SL``, and the share is taken
by count of cells. The area share is reported beside it.

A hold buffer is an instance that the repair named ``hold`` followed by a number, which is how the
router names the buffers that it adds for hold. Delay cells (``HB*``) are counted too. The flow
bars them, so none is expected, but one brought in by hand would count. A hold buffer added under
any other name, for example by a hand ECO, is not recognised.

Utilization and channels
------------------------

``make utilization`` judges the bank's starting utilization, as the plan sizes the bank: the
synthesized netlist's cells and macros (the area in the synthesis results) over the core of the
floorplan DEF. It also reads the floorplan DEF and the final DEF with the bank's LEFs and lists the
utilization that the router's ``report_design_area`` prints there (cells, taps and macros over the
core, fillers left out), with the parts of the area and the figure without taps. Those two are
not judged, because the scan swap and the taps come after the floorplan is sized.

The channel widths come from the top's final DEF (``CHANNEL_DEF``). For each side of every bank
and register file, the check finds the nearest facing bank, register file or die edge whose span
overlaps it. Gaps of zero (abutting blocks, banks flush with the die edge) are no channels. A gap
inside the spine, up to the top of the north pair, belongs to the spine, and a gap below the
lowest pair belongs to the foot band. Both hold logic and are listed but not judged. Every other
gap is a plain channel and must be 12 um wide at most.

First-level reduce by channel
-----------------------------

``make channel-cells`` reads the bank's routed DEF, finds the outputs of each channel's first-level
reduce by their kept names (``u_reduce.ch_*``, whose bit index gives the channel), and walks back
from them through every logic cell to the registers. It fails unless at least
``CHANNEL_SHARE_MIN`` percent (90) of those cells' area lies within the channel's own pair of
macros, the channel between them and the band below, and also fails on a DEF without macros or
without the kept outputs. ``tests/channel_cells/run.sh`` shows it failing on a copy of the DEF with
the outputs renamed and on a share of 100.1%, and passing on the routed bank. On ``bank_route_21``
all 420 outputs are found and 100.0% of the 189.1 um2 lies within its own pair.

Power groups
------------

``scripts/power_groups.py`` is no check of its own but a table: it groups a sign-off run's
``power/instances.tsv`` into the macros' clock pins (each clock pin's Liberty energy per edge times
its toggle rate in the run's activity), macro access, the specification's added macro power,
register files, clock tree, sequential, combinational and leakage, and fails unless the groups add
up to the run's power figure within 0.1 mW, every cell has a group and every file it needs is
read. ``tests/power_groups/run.sh`` (in ``make check-tests``) shows it failing on a cut row, an
unknown cell, missing activity, a clock split over the instance's power and a missing column.

Results
-------

The figures below were taken on 23 December 2026 from these databases. They are kept as the
record of that run; the figures of the later layouts (``bank_eco_1``, ``top_route_4``) are in the
README and in ``runs/top_route.rst``:

- the bank's final database and DEFs, ``build/sf_bank/final.odb`` of run ``bank_route_5``, with its
  floorplan DEF;
- the top's final database, DEF and netlist, ``build/cunene_sf/final.odb`` as written at 18:02
  UTC, whose routed stage report gives setup +29.5 ps, hold +9.9 ps and 53,239 cells.

.. list-table:: Flat timing of the routed slice, extracted wires at both levels
   :header-rows: 1

   * -
     - slow
     - fast
   * - setup WNS
     - +15.8 ps
     - +222.9 ps
   * - hold WNS
     - +30.2 ps
     - +10.0 ps
   * - ``clk`` latency, min / mean / max
     - 520.5 / 553.1 / 581.4 ps
     - 333.8 / 346.7 / 372.0 ps
   * - ``clk`` skew, both levels
     - 60.9 ps
     - 38.2 ps
   * - ``clk_axi`` latency max, skew
     - 539.0 ps, 3.1 ps
     - 346.0 ps, 3.3 ps
   * - bank macros, mean arrival
     - 495.9 ps
     - 320.8 ps
   * - drivers without parasitics
     - 52
     - 52

.. list-table:: Worst bus segments, setup at the slow corner and hold at the fast one
   :header-rows: 1

   * - segment
     - setup
     - hold
   * - lookup
     - +94.0 ps (bank 6)
     - +71.5 ps (bank 1)
   * - return
     - +99.7 ps (bank 6)
     - +62.9 ps (bank 3)
   * - recall
     - +114.7 ps
     - +58.9 ps
   * - completion
     - +342.1 ps
     - +38.4 ps
   * - snoop out
     - +124.3 ps
     - +26.7 ps
   * - snoop credit, acknowledge in
     - +96.6, +47.0 ps
     - +18.0, +16.1 ps
   * - AXI in, AXI out
     - +393.8, +605.9 ps
     - +15.4, +50.9 ps
   * - ``axi_phase`` to the ``clk_axi`` gate
     - +60.9 ps
     - +37.9 ps
   * - ``rst_n`` pin
     - +218.7 ps
     - no hold check
   * - reset to the banks
     - +145.0 ps (bank 7)
     - +82.6 ps (bank 1)
   * - scan in, into the banks
     - +66.9 ps
     - +82.1 ps
   * - scan out, out of the banks
     - +122.7, +276.3 ps
     - +34.3, +51.1 ps

Every limit is met. The worst setup path lies inside the banks, from a B2 slice key to the B3
victim tag, and its 15.8 ps equal the routed bank's own figure, so the top's wires and tree cost
the bank nothing there. The top's own report, which sees the banks through their views, gives
29.5 ps. The slowest register is 69 ps under the 650 ps limit, and the registers of both levels
spread over 61 ps against 120. The banks' macros lead the registers' mean by about 57 ps at the
slow corner, as the bank's early branch intends.

The same check on the top after its clock tree, with the top's wires estimated from placement,
had failed by 85.5 ps on ``scan_in[7]`` into bank 7 and by 19.9 ps on ``axi_phase``. Both were met
after routing (+66.9 and +60.9 ps).

.. list-table:: Shares
   :header-rows: 1

   * - level
     - database
     - cells
     - SLVT
     - hold buffers
     - result
   * - ``sf_bank``
     - ``final.odb`` (``bank_route_5``)
     - 12,194
     - 0%
     - 524, 2.37% of 1,760.2 um2
     - pass
   * - ``cunene_sf``
     - ``final.odb``
     - 53,239
     - 9.85% (6.52% of area)
     - 792, 0.82% of cell area
     - pass

.. list-table:: Bank utilization and top channels
   :header-rows: 1

   * - figure
     - value
     - result
   * - bank starting utilization, synthesized cells and macros over the floorplan core
     - 62.17% (12,360.8 um2 over 19,881.5)
     - pass, planned 62% within 1 point
   * - bank at the floorplan, as reported
     - 64% (64.36%: 1,480.5 um2 cells, 79.0 taps, 11,235.8 macros over 19,881.5)
     - not judged
   * - bank at the final stage, as reported
     - 66% (65.76%)
     - not judged
   * - widest plain channel, top's final DEF
     - 11.624 um (north channel above the register files; 11.592 above the banks)
     - pass
   * - spine, between the register files, foot band
     - 35.964, 19.244 and 30.528 um
     - not judged

The floorplan DEF reads two points above the starting figure. By their LEF outlines its cells
take 1,480.5 um2 against 1,125 um2 in synthesis, of which the swap to scan flops accounts for
about 127 um2, and the taps add 79 um2. The bank was routed and signed off at that density.

The north channel is 58 nm under its limit above the register files, which sit 32 nm lower in the
final DEF than in the placed one.

Must-fail tests
---------------

``tests/checks/run.sh`` runs each check on a bad input and requires it to fail with the finding
that the fault should cause, then runs the three targets and the port clock report on the real
layouts. The flat cases run on the latest stage of the top that exists (final, routed, cts or
placed).

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - case
     - bad input
     - caught by
   * - ``flat_heavy_wires``
     - copy of the bank's SPEF with the capacitance unit set to nF
     - setup WNS
   * - ``flat_short_spef``
     - copy of the bank's SPEF cut after 1,000 nets
     - drivers without parasitics
   * - ``flat_latency``
     - ``FLAT_LATENCY_LIMIT=100``, ``FLAT_SKEW_LIMIT=5``
     - ``clk`` latency (on the placed top: not measured)
   * - ``vt_hold_limit``
     - ``VT_HOLD_LIMIT=1``
     - bank hold buffers
   * - ``vt_slvt_limit``
     - ``VT_SLVT_LIMIT=1``
     - top SLVT share
   * - ``channel_tall_die``
     - copy of the top's DEF with the die 2 um taller
     - north channel 13.94 um
   * - ``bank_utilization``
     - ``UTIL_PLAN=40``
     - bank utilization
   * - ``port_short_spef``
     - copy of the top's SPEF cut after 1,000 nets, for ``port-clock``
     - drivers without parasitics

All eight cases were caught, the flat ones on the top's final stage (``tests/checks/run.sh`` on
``top_route_3`` with ``bank_eco_1``). On the real layouts ``flat-timing``, ``vt-share`` and
``utilization`` pass and ``port-clock`` writes its figures, on ``top_route_3`` and again on
``top_route_4``; flat timing on ``top_route_4`` keeps 5.9 ps of setup (acknowledge inputs, slow)
and 10.6 ps of hold (fast), with 592.2 ps of latency and 48.1 ps of skew at the slow corner.

Port clock arrivals
-------------------

The port budgets of the specification count from the mean clock arrival at the slice's registers,
and the integration notes require the home node to clock its own port registers at that arrival.
``make port-clock`` gives the figure. It reads the final top as the sign-off reads it: the top's
netlist and its extracted SPEF, each bank as its timing view of the corner, and the top's
constraints with the tree built, one corner to a session (slow, typical, fast). The constraints'
own procedure then gives the mean arrival of ``clk`` and of ``clk_axi`` over the registers, and the
register nearest it, which the port budgets use as their reference pin. The figures go to
``build/checks/port_clock.txt``. This is a report, not a limit: the target fails only when an input
is missing, a clock has no arrival, or more than 1% of the drivers have no parasitics
(``port_short_spef`` above). Flat timing computes its own mean over the registers of both levels,
which comes out a few picoseconds later, because the bank's registers sit behind the bank's own
tree.

Foot report
-----------

The foot band's height is derived from the foot as it is placed, so we measure the foot on each
floorplan trial and on the routed top. ``make foot-report`` reads a placed or routed top (``FOOT_ODB``, by default
``build/cunene_sf/routed.odb``) and writes ``FOOT_REPORT`` (``build/foot/foot_report.txt``). With
``FOOT_EXTRACT=1`` the wires are extracted, and with ``FOOT_EXTRACT=0`` they are estimated from the
placement, which suits a placed trial. The clocks are propagated when the database holds a clock
tree and ideal otherwise. The slow session writes the areas, the placement and the setup paths,
and the fast session the hold paths, reading the SPEF that the slow one extracted. A placed top
takes about 10 seconds and the routed one about 20.

Every standard cell of the top belongs to exactly one unit, given by the first rule that takes it:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - cells
   * - planned repeaters
     - names with a prefix of the bus plan, or listed in the repeater table
   * - clock and reset
     - buffers, inverters and clock gates on the clock nets from ``clk``, and ``u_clock_reset.*``
   * - port registers
     - registers within two gates of a ``req_*`` input (buffers and inverters not counted) or
       driving ``rsp_*`` or ``req_ready`` through single-input cells, with the cells between
   * - foot bus registers
     - the foot's registers behind the banks' ``lk_*`` pins and behind their ``rt_*`` pins, traced
       through the logic between, and ``u_foot.completion_*``
   * - sf_config and AXI slave
     - ``u_config.*``, ``u_axi_slave.*``
   * - sf_foot, head
     - ``u_foot.*``, ``u_head.*``

Most logic cells lost their module's name in synthesis. Such a cell goes to the unit that holds
most of the ends of its fan-out cone, traced through logic alone. The ends are registers and clock
gates (their own unit), output ports (``req_*`` and ``rsp_*`` count for the port registers,
``axi_*`` for config and AXI, ``snp_*`` for the head), the banks' ``lk_*`` pins (foot bus) and the
register files' pins (head). A register's scan enable pin counts for no unit, so the scan enable
tree stays unattributed, and the report gives that share.

Placement is counted by cell centre in two zones: the foot band, from y = 0 to the lowest bank,
and the spine's lowest 50 um, between the bank columns above the band. Each zone is cut into
columns of 10 um from its west edge. The foot units are sf_foot, config and AXI, the port
registers and the foot bus registers. A unit's reach is measured from the spine foot, the point on
the spine's centre line at the band's top edge.

The worst path of each class is taken at setup (slow) and hold (fast). A path ends on a register's
data pin or an output port, never on a scan input or scan enable.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - class
     - paths
   * - ``check_port``
     - the port register (``u_foot.u_port.port_*``) to the table, CAM and age registers
       (``u_foot.u_table.*``, ``u_foot.u_cam.*``, ``u_foot.u_age.*``)
   * - ``check_replay``
     - the table's states and entry keys and the age matrix (``u_foot.u_table.*``, ``u_foot.u_age.*``)
       to the port register
   * - ``ready``
     - to ``req_ready``
   * - ``request``, ``result``
     - from the ``req_*`` inputs, to the ``rsp_*`` outputs
   * - ``axi_inputs``, ``axi_outputs``
     - from the AXI inputs (``axi_phase`` belongs to the cache pipeline), to the ``axi_*`` outputs
   * - ``axi_registers``
     - among the registers of ``u_axi_slave`` and ``u_config``
   * - ``issue_in``, ``issue_out``
     - into the issue registers, and from them to the top's own registers
   * - ``return_out``, ``completion_out``
     - from the return registers, from ``u_foot.completion_*``

The check compares the port register, a new request or a replay, with the table's entries and the
CAM's victims in one cycle and writes its outcome into the table. The entry that is replay-ready at
the next edge loads the port register at that edge, picked from the table's states, the wake-ups
and the check's outcome, and ``req_ready`` is low in that cycle, so both paths start at the check's
sources and end in the same cycle.

The report fails on a missing input, an unparsed line of the repeater table, a unit rule or class
that matches nothing and a class without a timed path. ``tests/foot_report/run.sh`` (in ``make
check-tests``) runs it on the placed top and shows it failing on a missing database, on a copy of
the database with the port registers renamed and on constraints that take the request inputs off
timing.

On the routed top of release 1.2 (``top_route_12``), the top's 53,153 cells hold 8,364 um2, of
which 5,846 um2 belong to the foot units and 0.7% stays unattributed.

.. list-table:: Foot of ``top_route_12``
   :header-rows: 1

   * -
     - foot band
     - spine, lowest 50 um
   * - cell area, all units
     - 2,918 um2 (13% of the band)
     - 556 um2 (31%)
   * - cell area, foot units
     - 2,861 um2
     - 540 um2
   * - columns with cells of more than 40% of their area
     - x = 190 to 280 um
     - x = 214 to 234 um

sf_foot's centroid lies 51 um above the spine foot, and 2,026 of its 4,745 um2 stand higher up the
spine than both zones. The tightest classes at setup are ``request`` (+38.0 ps),
``issue_in`` (+47.3 ps) and ``check_port`` (+47.8 ps, over 226 um between its ends), and at hold
``axi_inputs`` (+17.2 ps).

Layer ranges
------------

The long runs of the top carry a range of routing layers of their own (bus plan document, section
Layers). ``flow/cunene_sf/layer_check.tcl`` reads the list of ranged nets that a routing session
wrote and the database that it saved, and lists every ranged net with wire under its range more
than 1 um from the net's pins. ``make top-route`` runs it on the routed top
(``build/cunene_sf/routed_layers.txt``) and ``make top-eco`` after the ECO (``eco_layers.txt``).
It stops on a list without its header, on a line that it can't read and on a net that the
database lacks, and ``tests/repeaters/run.sh`` shows all three (cases ``headless_list``,
``cut_list`` and ``absent_net``). The same test stops the list script on a group of the plan that
matches no pin (``no_group``).
On ``top_eco_7`` it finds none of 3,577 ranged nets under their range after the ECO. The check
lists and does not fail on such nets, since pin access may leave the range; the figure is
reported in the bus plan's departures instead.

Stage lengths
-------------

The ECO's length step puts a repeater on every net of the planned buses whose driver's pin
reaches a load's pin over 98 um away (``TOP_ECO_STAGE_LIMIT``). It takes its nets from the stage
list of ``flow/cunene_sf/stage_nets.tcl``: the nets into and out of the planned repeaters, every
net that a walk from a bus's pins meets through buffers and gates up to registers, macros, clock
gates and ports, the wires between the bus's registers and the block's ports, and the long-run
group of the bus's name. The steps after it take hold buffers off, size cells and route nets
again, so ``make top-eco`` writes the list again from the ECO's last database and stops on any
net over the limit (``build/cunene_sf/eco_stages.txt``). ``make bus-plan`` measures the same
stages between the same pin places (bus plan document, section Measurement). On ``top_eco_7``
the list holds 6,798 nets and none reaches over 98 um; the longest reach is 98.0 um (a snoop
net). ``tests/bus_plan/run.sh`` runs the check on the top's database before the length step
(``eco_slew.odb``), where it must stop (case ``stages_before_length``), and on the ECO's last
database, where it must pass.
