Verification plan
=================

The slice is verified at its ports by one self-checking testbench, ``cunene_sf_tb``, written from
the interface document (*Cunene-SF interface*) and the timing of the design plan (*Cunene-SF
design plan*, sections Pipeline and Clocks and resets). The bench never looks inside the design. It
drives the cache pipeline, the mesh stop and an AXI4-Lite master, and compares everything that
comes out with a reference model.

Testbench
---------

The bench samples every port at the rising edge of ``clk`` and changes every input at the falling
edge, so a gated or buffered clock inside a netlist cannot race it. ``axi_phase`` toggles in every
cycle, resets included. The bench forms its own copy of ``clk_axi`` from ``axi_phase`` with the gate
rule of the interface document, and the AXI4-Lite master acts only at those edges.

.. list-table:: Bench parts
   :header-rows: 1
   :widths: 22 78

   * - part
     - behaviour
   * - cache pipeline
     - offers a request from a queue or from a random traffic profile, each with a transaction ID
       that is unique among those in flight. In random runs it also changes or drops a request that
       has not been accepted.
   * - mesh stop
     - has as many snoop buffers as ``SNOOP_CREDITS``, returns one credit per snoop and one
       acknowledge per target after random delays. A test can hold acknowledges or credits and
       release them at chosen cycles.
   * - cores
     - remember which lines they hold, clean or dirty, for the acknowledge response. A core whose
       fill is still on its way when the snoop arrives acknowledges at once with response 2, drops
       the fill and asks for the line again.
   * - AXI4-Lite master
     - one write and one read at a time, write address and data in either order, random
       ``axi_bready`` and ``axi_rready``
   * - reference model
     - ``sf_ref_model`` in ``tb/sf_ref_model.sv``, described below

The reference model holds the filter as the banks do, every way as its 64-bit entry with its
parity bits, so an injected error behaves as it would in the macro. It applies the effect of each
request in the order in which its result leaves. That order is the lookup order within one bank and
set, because no two lookups of one set are ever in flight. Results to one line must leave in
acceptance order. A result is also checked against every recall of its line that an earlier lookup
started: the recall must have completed, and the result must come after its last acknowledge.
Snoops are matched to expected recalls by line, and the model checks the targets, the count, the
opcode, ``snp_node``, that the index is not held by another recall and that allocation recalls
leave in start order. The model also keeps the credit count, the acknowledge drop rules, every
counter and register, and the error capture.

A parity recall has no result, and its snoop can wait for a credit. When a result of a set arrives
while the model still holds a state or sharer error in that set, the model infers the parity
lookup that must have gone first and expects its recall. Each parity recall records the requests
of its set that were in flight, and at its completion one of them must still be unanswered.

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

* Every result belongs to a request in flight, with ``rsp_core`` as received and the expected
  status and sharers. A request accepted with nothing else in flight, not to a line under recall
  or freed in the last 16 cycles, and not to a set with a bad way, is answered exactly 9 cycles
  after acceptance.
* ``req_ready`` is low from the third edge of a main reset until the sweep could have ended (256
  cycles after the release) and ``ENABLE`` is set. ``rsp_valid`` and ``snp_valid`` are low from the
  third edge of a main reset, and the AXI4-Lite readys are low while the main domain is in reset.
* No snoop arrives while all mesh stop buffers are in use, and the slice never sends one without a
  credit.
* ``axi_bvalid`` and ``axi_rvalid`` are low from the third ``clk_axi`` edge of an AXI4-Lite reset,
  and the responses keep their values until they are taken.
* The AXI4-Lite outputs change only at ``clk_axi`` edges of the gate rule, so no two of their edges
  are one ``clk`` cycle apart.
* At the end of every run all traffic is drained and every register address from 0x000 to 0x048 is
  read and compared with the model, counters exactly (``COUNT_REPLAYS`` at least the replays that
  the model knows were needed). ``req_ready`` must then be high exactly when ``ENABLE`` is set and
  more than ``RECALL_RESERVE`` indexes are free.
* A watchdog ends the run after 200,000 cycles, or after 4,000 cycles without progress while
  requests are in flight and nothing is held.

A run passes when its last line is ``BENCH PASS``. Each failed check prints a line that starts
with ``BENCH FAIL`` and the cycle, and the run stops after 25 of them.

Runs
----

The runs are selected with ``+test=NAME`` and ``+seed=N``. ``tb/run.sh`` builds the bench as the
sign-off bench check does, runs each of them with ``+period_ns=0.8334``, and runs the resets test
once more from a random start (``+verilator+rand+reset+2``). The eleven runs of the table take
about 3 s of simulation together.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 50 13 12 13

   * - run
     - what it covers
     - figures
     - design review
     - interface sections
   * - ``workload``
     - a request offered in every cycle. A quarter of the sets are first filled past their ways,
       then 4,000 cycles are measured at uniform addresses over the whole slice, with 0.5% of the
       requests malformed and recalls running. It fails if fewer than 990 requests are accepted in
       any 1,000 cycles of the window, if no recall was made in it, or if a recall waited for a
       credit. It is the activity run for power.
     - ``requests_per_kcycle``
     - 8, 15
     - Requests and results, Ordering and collisions
   * - ``latency``
     - a miss and a hit in every bank without contention (9 cycles each, bank 6 and 7 reported),
       a malformed request, a victim's snoop 4 cycles after the victim's choice in banks 7 and 0,
       and a waiting request answered at most 16 cycles after the last acknowledge
     - ``request_latency_cycles``, ``recall_latency_cycles``
     -
     - Ordering and collisions
   * - ``sharers``
     - every core added to and removed from one line of every bank, with the sharers before each
       update, a unique reader taking over a shared line, the four ways of reaching SHARED and
       UNIQUE shown by the snoop opcodes of their victims, and victims chosen from 64 full sets
       with random sharer counts
     -
     -
     - Requests and results, Allocation and victims, Recalls
   * - ``conflicts``
     - pairs to one line, one set and one bank at acceptance gaps of 1 to 4 cycles, with the
       replays they must cost and a read-back, a burst to one bank, a request to a victim's line at
       every offset from 1 to 12 cycles after the evicting request (each victim at a random bank,
       set and tag, so that every address bit is compared both ways), three waiters on one line and on
       one set, the last acknowledge of a recall from 3 cycles before to 4 cycles after the
       acceptance of a request to its line, and random traffic on two sets
     -
     - 1, 2
     - Ordering and collisions, Recalls
   * - ``reserve``
     - all 32 table entries waiting on one recall, every recall index taken with reserve 0 and the
       credits held, the replay that takes the one freed index ahead of the port and keeps it for
       its own victim, a second replay that must then wait for an index, the reserve boundary at
       45, 46 and 48 free indexes, and a replay while the free indexes are below a reserve of 48
     -
     - 2
     - Requests and results, Ordering and collisions, Recalls
   * - ``errors``
     - misrouted requests, bad opcodes and bad cores with their priority, acknowledges with a wrong
       node, index, source or response, duplicated, for an inactive recall and for recalls whose
       snoop waits for a credit, error capture and its clearing, credits beyond ``SNOOP_CREDITS``,
       and random traffic with malformed requests and stray acknowledges
     -
     - 6, 8
     - Requests and results, Recalls, Registers
   * - ``parity``
     - injected tag errors found by another line's lookup, by a hit on the bad way and by an
       eviction, sharer errors likewise, where the request is answered only after the recall to all
       cores and its replay, injections dropped by a query, a missed evict and a lookup that finds a
       bad way, an evict that empties a way with an injection, and the counters and error capture
     -
     - 5
     - Parity, Recalls, Registers
   * - ``resets``
     - the main reset alone in traffic with recalls, acknowledges and credits out, late
       acknowledges and credits during the reset, during the sweep and after ``INIT_DONE``, a
       request and an AXI4-Lite read held from the first cycle after each reset, the AXI4-Lite reset
       alone in traffic, both resets together, all at 8 cycles, ``ENABLE`` written before the sweep
       ends, a write held through the main reset, and each reset asserted in every ``clk`` cycle of
       an AXI4-Lite transfer. The master holds ``axi_bready`` and ``axi_rready`` low for three
       edges after each handshake and through the reset, so that a response which the reset must
       drop is still standing.
     -
     - 6, 9, 10
     - Clocks and resets
   * - ``axi``
     - every register and field, every SLVERR case (address, alignment, read-only, strobes, range,
       enable rule), a read and a write at once, counters read in traffic against the model, counter
       wrap, the error capture of both kinds, ``STATUS`` against recalls and credits, and
       ``axi_phase`` high in two cycles in a row during reads and writes
     -
     - 7, 10, 12
     - Registers, Clocks and resets
   * - ``random``, seeds 1 and 2
     - mixed random traffic on a few sets of several banks with random configuration, gaps,
       delays, held acknowledges and credits, reserve changes, stray acknowledges, malformed
       requests and counter reads. Seed 2 runs with 1 to 3 credits.
     -
     - 1, 2, 8
     - all of the above

Limits
------

Two bad ways in one set cannot be made at the ports. ``PARITY_INJECT`` marks only the way that a
lookup writes, and the next lookup of that set finds the bad way and clears it, so no lookup ever
sees two. The priority between a tag error and a state or sharer error in one set, and the case of
design review 5 with two bad ways in one row, are therefore left to the bank's own tests.

The bench cannot see when a parity error and an acknowledge error reach the error capture, so it
never makes both within a few cycles and does not check that the parity error wins a tie. It does
not check the bank, set and way fields of ``ERROR_STATUS`` for an acknowledge error, or the free
index field of ``STATUS`` before ``ENABLE`` is set, because the interface document does not give
them.

Random start
------------

The resets run from a random start (``tb/run.sh`` only, not in the sign-off run list) first failed
on the design's own assertions, which fired on the random power-up state while both resets were
held: a random state can pulse the reset pipeline for a single edge. The assertions of the foot
and the top now wait until the reset has been held for four edges in a row, and the run passes.

Mutants
-------

``signoff run signoff/cunene_sf.toml --only mutants`` on the RTL of commit ``6c0e9a6`` passed both
bars (318 s). Three mutants survived and still need better tests: bit 5 of a CAM key stuck at 1
(``sf_foot_cam.sv``), the access's write flag inverted on a read issue (``sf_axi_slave.sv``), and
a reset condition of the scheduler's stage-valid stuck at 1 (``sf_foot_sched.sv``).
