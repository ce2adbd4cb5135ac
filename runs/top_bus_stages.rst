Bus stages: the length step and the bus plan on the same nets
===========================================================

Release 1.5's top (``top_eco_6``) met every target of the README's table but one: ``make
bus-plan`` found a snoop stage of 102.6 um, driven by a context register file's read data
(``u_head.u_context_line.u_macro``) to its first repeater, against the plan's 100 um. The ECO's
length step puts a repeater on every listed bus net that reaches a load over 98 um, and it had
passed. This record gives what was read to find the cause, what changed in the flow, and the new
top ``top_eco_7``. The RTL, the bank (``bank_eco_2``, final DEF ``fac46e431e04``) and the
routed top that the ECO starts from (``top_route_17``) are unchanged.

Cause
-----

Two causes were possible: the net was not on the length step's list, or it grew after the step,
when the threshold and setup steps changed cells and routed nets again. Neither was it.

The read-out was made with an unrecorded script on ``eco_length.odb`` and ``final.odb`` of
``top_eco_6``, for each read pin of the register file and each load of its net:

- The register file stands mirrored (``MY``) at x 214.06 to 222.42 um, with its read pins on
  its east edge, at x 222.40 um. The DEF places the macro by its lower left corner, 8.36 um west
  of the pins.
- ``scripts/bus_table.py`` measured a stage between the cells' placed corners (the DEF's
  component places). For ``rdata_out[41]`` (net ``_011721_``) to its repeater
  ``channel_snoop_69_1`` that gives 102.6 um.
- The length step measures from the driver's pin to each load's pin, and the net is on its list
  (a tree net of the snoop, reach 90.4 um). The figure is the same in ``eco_length.odb`` and in
  the final database.
- No net of the length step's list grew after the step. The long-run lists of ``eco_length``
  and of the final database name the same 3,577 nets, and none of the planned buses' nets reaches
  over 98 um in either.

So the departure was the measurement's: two measures of one stage that differ by the driver's
offset from its corner, a few um for a standard cell and 8.4 um for this macro.

Measured between pins, with the pin places of the final database, the table found another
departure that the corner measure had hidden behind the first: a snoop stage of 102.4 um, from
``rebuffer2289`` (net ``net2281``) in the segment from the recall register to the mesh registers,
and one of 100.5 um (``net2249``). Neither net was on the length step's list, whose walk stops
two gates behind the snoop registers, since the same list sets the layer ranges of the long runs.
Of the 4,811 traced top nets of the planned buses, 1,695 were not on that list, and 29 of those
reached over 20 um, all of them on the snoop, from the recall register and the register files.
So the length step and the measurement saw different nets as well.

Changes
-------

- ``flow/cunene_sf/stage_nets.tcl`` writes the stage list of the planned buses: the nets into
  and out of the planned repeaters, every net that a walk from a bus's pins meets through any
  number of buffers and gates up to registers, macros, clock gates and ports, the wires between
  the bus's registers and the block's ports, and the long-run group that bears a bus's name (the
  foot's completion fan-out, which the length step took before by that name). Each net has its
  reach from its driver's pin to its farthest load's pin. On ``top_eco_6`` the list holds every
  one of the 4,811 traced nets, and 6,796 nets in all. A first form without the ports' wires
  missed the wires between the pins and the acknowledge, credit and snoop output registers, all
  under 19 um; a form that walked every station register's other side to its registers took the
  foot's and the banks' logic (43 nets over 98 um) and was not kept.
- The length step takes its nets from that list. The list of long-run nets still sets the
  layer ranges, so placement and routing are unchanged.
- ``make top-eco`` writes the list again from the ECO's last database and stops on any net over
  98 um (``build/cunene_sf/eco_stages.txt``).
- ``scripts/stage_pins.tcl`` writes the pin places of both final databases with the length
  step's procedures, and ``scripts/bus_table.py`` measures each stage between them. It marks a
  traced net of a planned bus that the stage list lacks as a departure, and stops when a stage
  measures longer than the list's reach of its net. The reset table's distances are measured
  between pins too.
- The ECO's threshold step passes by cells marked dont_touch. In the first run of the new length
  step it reached a planned snoop repeater (``channel_snoop_7_1``) on a path under its margin
  and stopped (``ODB-0368``, the database refuses a new master for a dont_touch instance). A
  planned repeater keeps the plan's cell. The bank's ECO, which runs the same script, swaps no
  cell and gives the same final DEF (``fac46e431e04``).

Runs
----

``top_eco_7``
   The ECO on ``top_route_17`` with the new length step. Slew step: nothing over 300 ps. Length
   step: 46 repeaters in one round (42 in ``top_eco_6``), the four new ones on ``net2281`` and
   ``net2249`` (snoop, 102.4 and 100.5 um) and ``net1203`` and ``net8374`` (completion, 139.3 and
   107.0 um, on the foot's completion cone behind the completion registers' inputs, which no
   segment of the bus plan traces). Hold step: nothing under 5 ps. Threshold step: 61 swaps.
   Setup step: 15 cells sized and one clock delay ahead of ``hit_ahead``. Stage report +5.6 ps
   setup, +5.3 ps hold (``top_eco_6``: +5.7 / +5.3). No router marker. The stage check lists
   6,798 nets, none over 98 um. Final DEF ``94c412e5b3fb``, 58,865 cells.

Checks on ``top_eco_7`` in the working copy:

- ``make bus-plan``: no departure, longest stage 98.0 um (snoop, ``_025815_``), every traced net
  on the stage list, all 73 segments positive, tightest the acknowledge pins (+8.4 ps) and the
  credit pin (+8.6 ps).
- ``make flat-timing``: setup +3.6 ps (bank 5's victim select), hold +5.3 ps (fast); insertion
  577.7 ps and skew 51.3 ps over both levels' registers (slow).
- ``make vt-share``: SLVT 21.14%, hold buffers 1.05%. ``make port-clock``: 541.4 / 416.0 /
  344.5 ps.
- ``make equiv``: all four proofs pass. ``make handoff check-handoff``: 18 of 18 sessions pass.
- ``tests/bus_plan/run.sh``: every case caught, the new ones included, and the real layouts pass.
