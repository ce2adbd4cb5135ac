Top placement trials: reset bound, port fences, chain ends and placement repair
================================================================================

These trials settled the top's constraints and placement steps that ``top_place_6`` then ran
with. They were placed before the registered reset bypass was in the RTL, on netlists synthesized
from a copy of the RTL in which ``main_rst_n`` was registered behind the bypass as the RTL now
does it. ``top_trial_1`` to ``top_trial_3`` used the RTL of ``top_place_5``, and ``top_trial_4``
to ``top_trial_6`` the foot, counter and AXI ready fixes as they stood in a working copy, before they were committed. The readies from
``clk_axi`` flip-flops were not kept in the RTL, so the clean result of ``top_trial_6`` does not
carry over to ``top_place_6``. All trials used the bank's routed views.

Reset bound
-----------

The bound on ``rst_n`` and ``rst_axi_n`` now names its endpoints: the synchronizers' first stages
and the register behind each synchronizer, found by walking the synchronizers' flops. The
constraints stop with an error if a pin reaches any other register, because those paths would
otherwise go untimed. On the netlist of ``top_place_5`` it stopped as it should:

.. code-block:: text

   cunene_sf.sdc: rst_n reaches 928 endpoints besides its synchronizer, and the synchronizer 928;
   expected the one reset register for both

On the registered bypass it finds four endpoints, and the early sign-off of ``top_place_6``
counts 6 excepted endpoints where ``top_place_5`` had 1,372. The placer then put the reset
register 271 um from ``rst_n``, at the middle of its fan-out, and the bound missed by 8.3 ps
(``top_trial_5``). A fence two flops wide beside the AXI output registers now holds the
synchronizers' first stages and the reset registers, which left 275 ps of the bound in
``top_place_6``.

Chain ends
----------

Each chain now ends on an AXI output register, and those registers are fenced against the west
edge. With the registers free, the last flops stood 39 to 53 um from their pins, and with them
fenced but free inside the fence, up to 9.3 um, because the second global placement moved them
along the edge after the pins were fixed (``top_trial_4``). The stitching now fixes the eight last
flops against the edge and the pins are placed level with them. In ``top_place_6`` all eight lie
0.74 to 0.76 um from their pins:

.. code-block:: text

   PASS scan_out[4] at (0.04, 46.28) from u_axi_slave.axi_rdata\[26\]$_DFFE_PP_ at (0.78, 46.30), 0.76 um

Placement repair
----------------

Without timing repair after placement the long wires kept the repeaters that placement had put
in for slew alone. ``top_trial_1`` missed by 142 ps, and its worst paths spent 300 to 800 ps on
buffers and wire:

.. code-block:: text

   -142.1  u_axi_slave.access_addr -> u_config.cfg_slice_id     buffers 285  wire 265  distance 509
   -133.8  u_clock_reset.main_rst_n -> u_head.u_snoop.snp_valid  buffers 563  wire 255  distance 832
   -126.7  u_head.ack_id_q -> u_head.u_recall.check_row          buffers 358  wire 153  distance 256

Setup repair after detailed
placement first gained nothing, because in impl ``scan_en`` is free and its paths to every scan
flop's ``SE`` were timed at the functional period:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -382.003, TNS -514758.0, area -2.6%)
   The worst path runs from scan_en to u_head.u_snoop.snp_addr\[40\]$_DFFE_PP_/SE, with slack -287.898.

``scan_en`` changes only between shift cycles at 10 ns, which the shift mode times, so impl no
longer times it for setup. The repair then removed 628 buffers, added 286 and resized 20,230
cells, most of them in Vt, and the area fell by 5%.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS
     - TNS
     - SLVT
   * - ``top_trial_1``
     - reset bound, fences, new chains
     - -142.1 ps
     - -12,384 ps
     - 9.1%
   * - ``top_trial_2``
     - setup repair after placement
     - -147.7 ps
     - -12,178 ps
     - 9.1%
   * - ``top_trial_3``
     - ``scan_en`` untimed for setup in impl
     - -22.4 ps
     - -66.9 ps
     - 7.3%
   * - ``top_trial_5``
     - foot and ready fixes, chain ends fixed
     - -8.3 ps
     - -8.3 ps
     - 11.1%
   * - ``top_trial_6``
     - resets fence
     - +5.8 ps
     - 0
     - 8.2%

Paths of ``top_place_6`` by stage
---------------------------------

Worst setup slack at the slow corner, on wires estimated from the placement:

.. list-table::
   :header-rows: 1

   * - paths
     - slack
   * - main reset register to ``axi_awready``, ``axi_wready``, ``axi_arready``
     - -32.9 ps
   * - foot, internal (table to wait state)
     - +45.6 ps
   * - context register file to the snoop count register
     - +62.1 ps
   * - lookup bus, foot to bank 6
     - +81.5 ps
   * - request inputs to the port register
     - +87.5 ps
   * - banks' ``init_done`` to the acknowledge registers
     - +94.5 ps
   * - acknowledge registers to the recall state
     - +95.1 ps
   * - recall register to the snoop registers
     - +105.5 ps
   * - return bus, bank 6 to the foot
     - +126.3 ps
   * - recall bus, foot to head
     - +184.9 ps
   * - snoop registers to ``snp_*``
     - +197.4 ps
   * - bank reset stages to the banks
     - +256.3 ps
   * - reset pins to their bound
     - +275.1 ps
   * - acknowledge inputs to their registers
     - +295.2 ps
   * - completion bus, head to foot
     - +370.7 ps

The readies leave from a ``clk`` register, 8 um from their pins, through one gate and the port
buffer, into a ``clk_axi`` output with a 750 ps budget, so about 58 ps remain for the whole path.
No placement closes that: the readies must come from ``clk_axi`` flip-flops, cleared from the
synchronizer an edge ahead of the main reset register so that no transfer is accepted as the main
domain enters reset. The acknowledge registers' paths into the recall state and the context read
into the snoop count are the ones that the mesh fence lengthened, and both keep more than 60 ps.
If they close in later stages, a second acknowledge register in the head would give the recall
state a whole cycle.

Not checked
-----------

All figures have ideal clocks. The chains' one step from ``clk`` to ``clk_axi`` is a hold path in
shift, which only the clock tree and its hold repair will show. The first trial's make call also
rebuilt the bank's synthesis, because the top's rules named the bank's views by the same paths as
the bank flow's own rules. The views are now named by absolute paths, and ``make top-place``
leaves the bank alone.
