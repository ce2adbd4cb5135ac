Gate-level simulations
======================

Two simulations run on the netlists that the layout flows write, where the RTL testbench cannot
look: a scan shift through every chain, and a reset from an all-X start. Both run in the simulator
in four states, with no random start, on the ASAP7 cell models of the kit (zero delay, without
their timing checks) and the behavioural models of the macros and the clock gate in
``tb/models``. They are started with ``make scan-sim`` and ``make reset-sim`` (``make sims``
runs both), and each run takes a few seconds.

.. list-table:: Netlists
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - netlist
     - used by
   * - bank
     - ``build/sf_bank/final.v``, routed
     - both, alone and as each ``u_bankN`` of the top
   * - top, synthesized
     - ``build/cunene_sf/synth.v``, without scan
     - reset
   * - top, layout
     - ``build/cunene_sf/final.v`` once it exists, otherwise the netlist of
       ``build/cunene_sf/placed.odb``, written to ``build/sims/cunene_sf_placed.v``
     - both

The kit ships its cell models for RVT only, while the netlists also use LVT and SLVT cells. The
build therefore writes ``build/sims/asap7_cells.v``, which holds every RVT model once under each
of the three names. Nothing of the kit is copied into the repository.

Scan shift
----------

The chains are first traced in the netlist by ``tests/scan/chains.py``. A chain is followed from
``scan_in[n]`` through buffers, inverters and scan flops (SI to QN) to ``scan_out[n]``, and at the
top it passes through the bank netlist behind each ``u_bankN``, from the bank's ``scan_in[0]`` to
its ``scan_out[0]`` and on through its ``scan_in[1]``. The trace gives each chain's length and its
polarity. Each SDFH flop stores and drives the complement (QN only), so a chain inverts when it
holds an odd number of flops and inverters. A chain that branches, loops or ends elsewhere fails
the trace.

The testbench then holds ``scan_en`` at 1 (and ``scan_mode`` at 1 at the top), toggles
``axi_phase`` and shifts every chain at 100 MHz. The stream into each chain is:

1. zeros for the longest chain plus 16 shifts, to flush the X of the start;
2. a walking one, at step *n* for chain *n*;
3. alternating runs of 1 to 12 equal bits, 300 bits in all;
4. a pseudo-random stream with a seed of its own for each chain, so that steps 2 to 4 together
   are 64 bits longer than the longest chain;
5. zeros until the last bit has left.

Chain *n* passes when its flushed output equals the polarity from the trace, the walking one
arrives after exactly the traced length, and every bit that can have left the chain comes out
equal to the bit shifted in that many cycles before, inverted where the chain inverts. The
chain-specific offsets and seeds make two crossed chains of equal length fail too.

Before the real netlist, ``tests/scan/run.sh`` simulates a broken copy and requires it to fail.
In the bank the SI pin of the middle flop of chain 0 is left open. In the top the SI pins of two
top flops of chains 0 and 4, at the same position in each, are exchanged, which keeps both lengths
and polarities.

Results of the run on 2026-12-23 (bank ``final.v`` sha256 5289a8a62720, top ``placed.odb``
9d841258b819, before the top was routed):

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chain
     - flops
     - polarity
     - shifts measured
     - bits checked
     - wrong
   * - bank
     - 0
     - 872
     - non-inverting
     - 872
     - 1,843
     - 0
   * - bank
     - 1
     - 873
     - inverting
     - 873
     - 1,842
     - 0
   * - top
     - 0, 2, 5
     - 3,052 (872 + 873 in the bank, 1,307 in the top)
     - non-inverting
     - 3,052
     - 6,200
     - 0
   * - top
     - 1, 3, 4, 6, 7
     - 3,051 (872 + 873 in the bank, 1,306 in the top)
     - inverting
     - 3,051
     - 6,201
     - 0

All 10,451 scan flops of the top and all 1,745 of each bank lie on a chain, and the only
plain flops are the four synchronizer stages. Both broken copies
failed as required::

  PASS bank cut: g_slice[0].u_slice.row[72]$_DFF_P_ SI left open in chain 0 caught: chain 0: cycle 872 scan_out x, expected 0
  PASS top swap: SI of u_foot.u_table.entry_banks[74]$_DFF_P_ (chain 0) and u_foot.u_cam.key[1988]$_DFFE_PP_ (chain 4) exchanged caught: chain 0: cycle 6120 scan_out 0, expected 1

Reset from X
------------

The testbench ``tests/reset/reset_tb.sv`` starts the top with every register, latch and memory at
X. ``axi_phase`` is low in the first cycle and toggles at every rising edge of ``clk`` after that,
so the ``clk_axi`` gate's own flop, which has no reset, is cleared before the gate first opens.
``rst_n`` and ``rst_axi_n`` are held low for 8 ``clk`` cycles, the minimum of both in the
interface document, section Clocks and resets, and are then released together. Every other input
is idle (valids 0, data 0, ``axi_bready`` and ``axi_rready`` 0) for 400 cycles after the release,
which covers the banks' sweep of about 262 cycles.

The checked outputs are every valid and ready of the interface: ``req_ready``, ``rsp_valid``,
``snp_valid``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid``. The interface document has no other status output, and the fields beside each
valid are meaningful only while it is high, which it never is here. Each output is sampled a tenth
of a cycle before every rising edge of ``clk`` and must be 0 or 1 from these edges on:

.. list-table::
   :header-rows: 1

   * - outputs
     - known from
     - rule in the interface document, section Clocks and resets
   * - ``req_ready``, ``rsp_valid``, ``snp_valid``, ``axi_awready``, ``axi_wready``,
       ``axi_arready``
     - the 4th ``clk`` edge after ``rst_n`` falls
     - low from the fourth rising edge of ``clk`` after ``rst_n`` falls
   * - ``axi_bvalid``, ``axi_rvalid``
     - the 3rd ``clk_axi`` edge after ``rst_axi_n`` falls (the 6th ``clk`` edge here)
     - low from the third ``clk_axi`` edge after ``rst_axi_n`` falls

Both edges fall inside the minimum reset, so no cycle after the release is exempt: the check
holds from 0 cycles after the release to the end of the run. Until the release the outputs must
also be low.

Each netlist runs twice, once in functional mode (``scan_mode`` and ``scan_en`` low) and once in
capture mode (``scan_mode`` high, ``scan_en`` low), where the reset registers behind the
synchronizers take the pins. Two runs must fail: the RTL with ``rst_n`` left at X, and a copy of
the layout netlist in which the D pin of the flop behind ``rsp_valid``
(``u_foot.u_result.rsp_valid``) is left open, so that it never takes its reset.

The design's own assertions are held off until the 4th ``clk`` edge. Two of them, in ``sf_head``
and ``sf_head_snoop``, are disabled by ``!rst_n``, which does not disable them while the reset
register is still X, and they fired at the first two edges of the RTL run.

Results of the run on 2026-12-23 (bank ``final.v`` 5289a8a62720, top ``synth.v`` cf8969793d8b,
top ``placed.odb`` 9d841258b819):

.. list-table:: Reset runs
   :header-rows: 1

   * - netlist
     - mode
     - main outputs known from edge
     - ``axi_bvalid``, ``axi_rvalid`` known from edge
     - result
   * - RTL
     - functional
     - 4
     - 6
     - pass
   * - RTL
     - capture
     - 2
     - 4
     - pass
   * - synthesized top
     - functional
     - 4
     - 6
     - pass
   * - synthesized top
     - capture
     - 2
     - 4
     - pass
   * - placed top
     - functional
     - 4
     - 6
     - pass
   * - placed top
     - capture
     - 2
     - 4
     - pass
   * - RTL, ``rst_n`` at X
     - functional
     - never
     - 6
     - fails as required (``req_ready is x after clk edge 4``)
   * - placed top, ``rsp_valid`` flop without reset
     - functional
     - 4, ``rsp_valid`` never
     - 6
     - fails as required (``rsp_valid is x after clk edge 4``)

At the end of every passing run the three AXI readies were 1 and the other outputs 0, as
expected with ``CTRL.ENABLE`` clear.

Limits
------

- The routed top has not been simulated yet. Both targets take ``build/cunene_sf/final.v`` as
  soon as it exists.
- The cell models run at zero delay, so neither simulation says anything about timing, and the
  shift was run with no clock tree at the top. Timing of the shift and capture modes is left to
  sign-off.
- Only the shift is simulated. Capture of a test pattern and the macros' outputs in test mode are
  not.
- The reset check covers the valids and readies. Data outputs and internal state may stay X
  where the interface allows it (the rows of the macros stay X until the sweep writes them).
