Integration notes
=================

These notes are for the chip team that places Cunene-SF at a mesh stop of the home node. What
the slice does at its ports is in the interface document (*Cunene-SF interface*), and how it is
built is in the design plan (*Cunene-SF design plan*).

Placement and pins
------------------

The slice is a rectangle of about 464 um by 502 um before core margins. The cache pipeline's
request and result pins sit on the south edge at the foot of the spine, in the middle of that
edge. The snoop and acknowledge pins sit on the east edge beside the north channel, on M4 and
M6. The AXI4-Lite, reset and scan pins sit on the west edge beside the foot band, and ``clk``
enters at the southwest corner. The slice routes signals on M1 to M7 and leaves M8 and M9 to the
chip's power grid, which feeds it from bumps on M9.

Clock and port timing
---------------------

The port budgets of the specification (300 ps for the cache pipeline, 420 ps for the mesh stop,
750 ps for AXI4-Lite against ``clk_axi``) count from the mean clock arrival at the slice's own
port registers, not from the ``clk`` pin. The home node must therefore clock the registers that
drive and capture these ports at that same arrival, within the skew that its own tree allows,
at every corner. A neighbour clocked near the pin's time instead would miss setup on the slice's
outputs and hold on its inputs, and nothing in the slice's own sign-off would show it. The
slice's mean arrivals, measured from its ``clk`` pin, are:

.. list-table:: Mean clock arrival at the slice's registers (``make port-clock``, run ``top_route_4``)
   :header-rows: 1

   * - corner
     - ``clk``
     - ``clk_axi``
   * - slow
     - 564.9 ps
     - 560.4 ps
   * - typical
     - 435.6 ps
     - 431.6 ps
   * - fast
     - 362.0 ps
     - 358.0 ps

The figures change with every layout of the slice; those of the released layout are the ones
that count. The slice's sign-off holds the port budgets against these arrivals, not against the
pin, so the home node's tree must deliver the clock to its port registers at these times after
the edge at the slice's ``clk`` pin.

``axi_phase`` is a ``clk`` input with the cache pipeline's budget of 300 ps. The home node drives
it high in every cycle that ends on a 600 MHz edge, and keeps it toggling during both resets.

Resets
------

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``rst_axi_n`` for at least 8 ``clk``
cycles (4 of ``clk_axi``). The mesh stop's snoop port must be reset with ``rst_n``, because the
slice's credit count restarts at the ``SNOOP_CREDITS`` value. After ``rst_n`` the banks sweep for
about 262 cycles, and software sets ``CTRL.ENABLE`` once ``STATUS.INIT_DONE`` is set.

Rules for the cores and the home node
-------------------------------------

A core that receives a back-invalidation for a line whose fill it is still waiting for must
acknowledge at once with "not held", drop the fill and ask for the line again, and the home node
keeps the data until a fill has been accepted. The slice relies on this rule. Without it a line
recalled between its result and its fill would stay in a core untracked.
