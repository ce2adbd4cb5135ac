Port budgets
============

The filter bank is a hardened partition, so every path that crosses its edge is split in two: the
part outside the bank, which the top closes, and the part inside, which the bank closes on its own.
The split is written into the bank's constraints as input and output delays against the bank's
``clk``, counted from the mean clock arrival at the bank's registers.

Budgets
-------

The clock period is 833.33 ps, of which 25 ps are setup uncertainty, so 808 ps are shared between
the two sides of every port path.

.. list-table:: Bank port budgets against ``clk``
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - ports
     - delay, max
     - delay, min
     - left inside
     - driven from or to
   * - ``lk_*``
     - 450 ps
     - 0
     - 358 ps
     - the foot's issue register
   * - ``rt_*``, ``init_done``
     - 450 ps
     - 0
     - 358 ps
     - the foot's return register
   * - ``rst_n``
     - 200 ps
     - 0
     - 608 ps
     - the last stage of the reset pipeline
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 450 ps
     - 0
     - 358 ps
     - the neighbouring chain along the spine

The same budgets hold in every mode. In shift the period is 10 ns, so they leave a wide margin
there. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF.

Spine wire
----------

The lookup bus runs from the foot's issue register up the spine to the B0 registers of the north
pair, up to about 500 um, and the return bus comes back the same way from the B3 registers to
the foot's return register. We timed such a wire at the slow corner with ``flow/spine_wire.tcl``,
which places a flop, a row of equally spaced buffers and a second flop on one line and estimates
the wire from the platform's layer resistance and capacitance. The figure is the arrival at the
second flop's D pin, so it contains the first flop's clock-to-output, the buffers and the wire,
with the 5% late derate. ``make spine-wire`` repeats the table below.

.. list-table:: 500 um of repeated wire at SS 0.63 V 100 C
   :header-rows: 1

   * - repeaters
     - M5
     - M7
   * - 3 ``BUFx12f`` LVT
     - 406 ps
     - 340 ps
   * - 4 ``BUFx12f`` LVT
     - 390 ps
     - 334 ps
   * - 5 ``BUFx12f`` LVT
     - 386 ps
     - 334 ps
   * - 4 ``BUFx12f`` RVT
     - 509 ps
     - 440 ps

So the outside part of a lookup or return path to the north pair takes about 390 ps on M5 and
335 ps on M7 with LVT repeaters about 100 um apart. The 450 ps budget covers the worse of the two
and leaves about 60 ps for the skew between the foot's registers and the bank's. RVT repeaters
would use it up on M5, so the spine's repeaters must be LVT. The nearer pairs have shorter wires
and more margin.

Inside the bank
---------------

The ports themselves need little of the 358 ps left inside, but the placement takes most of it. The
B0 registers are pulled away from the pins towards the slices that read them, and the B3
registers lie along the whole width of the band, up to about 200 um from the pins. In the first
routed bank (see the runs table) the worst lookup input kept 35 ps of its 358 ps and the worst
return output 51 ps, at the slow corner with extracted wires and the built clock tree.

``rst_n`` reaches about 300 registers and the reduction's valid, so it needs a buffer tree and
some logic inside the bank. With the 450 ps budget of the lookup bus it missed by 52 ps after
placement. We therefore give it 200 ps outside. That needs a last reset pipeline stage for each
bank, or each pair, placed within about 60 um of the bank's ``rst_n`` pin: 60 um driven straight
from a ``DFFHQNx1`` took 109 to 119 ps. The bank then has 608 ps for the reset, and the routed bank
kept 88 ps of them.

Hold
----

The minimum delays are zero. That is the safe side for the bank: it holds an input for its own
hold time even if the outside wire took no time at all, and it keeps an output steady past the
edge at which the top's register samples it. The real outside minimum, a clock-to-output and some
wire, is larger, so the top gains hold margin at every bank pin.
