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
about 3.5 s of simulation together (CPU seconds that Verilator reports in ``tb/run.sh``).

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
       with random sharer counts. Then 79 full sets built from a table of sharer counts, each
       naming its victim: a unique fewest at every way, in every group of four ways every pair of
       positions as the fewest and the next (the ways before the next one larger), ties of every
       pair of positions in a group, the same between groups, all ways equal, and 15 against 16.
       Each set then gets two holes, never at way 0, by evicting every sharer of two lines; two
       allocations must fill them, lowest first, a third evicts again, and every line is queried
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
       45, 46 and 48 free indexes, a replay while the free indexes are below a reserve of 48, and
       victims at every recall index met by a request to their line. For the last, eight rounds
       make 63 recalls in one set each and release them one at a time behind a request to each
       victim line, which meets the victim CAM on its replay. The keys (tag, set and bank) are zero
       but for a counter in tag bits 6:0 or 13:7, or all ones but for the same counter inverted,
       and each family runs a second time with another recall holding an index first, so every key
       bit at every one of the 64 indexes is matched both ways (the run prints the count)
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
       bad way, an evict that empties a way with an injection, and the counters and error capture.
       Then both kinds of error at every way of a full set, each in a set of its own (32 sets over
       all banks), injected by a hit on the way, with ``VALID`` cleared before and ``ERROR_STATUS``
       and ``ERROR_INFO`` read back after, so that the way field is checked for ways 0 to 15; the
       way is left invalid and the next allocation must take it
     -
     - 5
     - Parity, Recalls, Registers
   * - ``resets``
     - the main reset alone in traffic with recalls, acknowledges and credits out, late
       acknowledges and credits during the reset, during the sweep and after ``INIT_DONE``, a
       request and an AXI4-Lite read held from the first cycle after each reset, the AXI4-Lite reset
       alone in traffic, both resets together, all at 8 cycles, ``ENABLE`` written before the sweep
       ends, a write held through the main reset, and each reset asserted in every ``clk`` cycle of
       an AXI4-Lite transfer. The main reset also comes in every ``clk`` cycle of a read (answered
       with the value or with SLVERR and zero data, or with the reset value if taken after the
       reset), once with a request offered in every cycle over the whole slice so that lookups are
       in every pipeline stage, and both resets once with ``scan_mode`` high and ``scan_en`` low,
       where the reset registers take the pins. The master holds ``axi_bready`` and
       ``axi_rready`` low for three edges after each handshake and through the reset, so that a
       response which the reset must drop is still standing.
     -
     - 6, 9, 10
     - Clocks and resets
   * - ``axi``
     - every register and field, every word address from 0x000 to 0x048 written with data of its
       own and read back at once and all together, disabled and enabled, every SLVERR case
       (address, alignment, read-only, strobes, range, enable rule), a read and a write at once,
       counters read in traffic against the model, counter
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
lookup writes, the next lookup of that set finds the bad way and acts on it, and a lookup that
finds a bad way drops the injection, so no lookup ever sees two. The priority between a tag error
and a state or sharer error in one set, and the case of design review 5 with two bad ways in one
row, are therefore tested in the bank's unit bench (``tests/bank/run.sh``, 8, 12 and 16 ways),
which loads the macros behind the bank: two state or sharer errors in ways of two macros and in
the two ways of one macro row (the lower first, the other still bad after the write of the first,
then cleared by the next lookup), a tag error in a higher way ahead of a sharer error in a lower
one, in two macros and in one, a way with both kinds (a tag error) ahead of a sharer error, and
two tag errors. The interface document's parity rules decide every case; a way whose tag and
sharer parity both fail is read as a tag error, because a tag error goes first.

The way number of an allocation leaves the bank on ``rt_way`` but goes no further: the top takes
the return's way only into the error capture of a parity error. The lowest invalid way and the
victim way are seen at the ports through the lines that the set then holds and the victims'
snoops, but the number itself is checked only by the bank's unit bench, whose every return is
compared field by field, with each way as the lowest invalid way, as the only fewest and as the
lower of a tie.

The bench cannot see when a parity error and an acknowledge error reach the error capture, so it
never makes both within a few cycles and does not check that the parity error wins a tie. It does
not check the bank, set and way fields of ``ERROR_STATUS`` for an acknowledge error, or the free
index field of ``STATUS`` before ``ENABLE`` is set, because the interface document does not give
them. The CAM rounds cannot see whether a request met the CAM or still waited on an entry of its
set when its recall ended; the count that the run prints assumes the former (each recall is
released 10 cycles after the request ahead is answered). A CAM miss still fails the run, because
the request is then answered while its line is under recall.

Random start
------------

The resets run from a random start (``tb/run.sh`` only, not in the sign-off run list) first failed
on the design's own assertions, which fired on the random power-up state while both resets were
held: a random state can pulse the reset pipeline for a single edge. The assertions of the foot
and the top now wait until the reset has been held for four edges in a row, and the run passes.

Replay timing at the foot
-------------------------

The locked bench checks latencies without contention and the order of results, but not the edge
at which a replay's result leaves. The foot's unit bench (``tests/foot``, ``make units``) checks
those edges at the foot's ports for the models' cases (*Cunene-SF protocol models*, section
Testbench cases), adapted to its own slice number and two-way bank model:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - checked
   * - waiters on one set
     - X at edge 9, Y (a HIT) at 17, Z at 25, ``req_ready`` low exactly in the cycles that end at
       edges 8 and 16
   * - wake-up in the check cycle
     - the second request accepted at each edge from 5 to 9 gets its HIT at 17, 17, 17, 17 and 18,
       and ``req_ready`` is low in the cycle that ends at edge 8 only where a replay follows
   * - set compare in flight
     - the second line of the set at 17, both then found by a QUERY
   * - waiters on a recalled line
     - with the completion at the foot's input in the cycle that ends at edge 31, the waiter on
       the recall at 41 and the one behind it at 49, nothing before
   * - wake-up at a completion
     - a request for the recalled line accepted at each edge from 28 to 32 leaves at 41, and
       ``req_ready`` agrees with whether it replays
   * - parity return cycle
     - the parity request's replay at 41 and a younger request to its set at 49

A replay is checked in the cycle after the edge at which it became replay-ready, and its result
leaves 8 edges after its check. All six cases failed by one cycle per replay on release 1.4's RTL,
which loaded a replay into the port register one edge later (Y at 18, Z at 27). The foot's
assertions also hold ``req_ready`` in every cycle to the set of entries that are replay-ready at
the next edge, and the terms that the foot forms a cycle ahead (the next wake-ups, the next check's
compares, the returning entry's row of the age matrix) to their plain forms.

Mutants
-------

Release 1.2 changed the RTL (the macro and register-file clock gates and the two-level reduce),
and the testbench is locked at its release 1.1 content, so the bench, mutants and coverage of
both levels were run on the new RTL before any layout:
``signoff run signoff/sf_bank.toml --only lock,design,bench,mutants,coverage --out build/q12_bank``
and the same for ``signoff/cunene_sf.toml`` (``--out build/q12_top``), on the RTL of commit
``c6ce2fc`` (the RTL of release 1.2). Both pass both bars:

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - time
   * - bank (through the top's bench)
     - 30 of 30
     - 19 of 20
     - 282 s
   * - top
     - 29 of 30, 1 proved equivalent and replaced
     - 19 of 20
     - 614 s

The mutation tool set aside, without proof, the mutants that hold a macro's clock-gate enable at
1 ("changes only a RAM's idle pins"), since they change power and not behaviour;
``tests/clock_edges`` catches that fault (below). The survivors:

* Bank, ``sf_bank_reduce.sv`` line 159 (control): a state or sharer error taken ahead of a tag
  error in another way (``any_tag_error`` stuck at 0 in ``pick_row``). It needs two bad ways in
  one set. The bank's unit bench (``tests/bank``) builds this mutant by hand in a copy of the RTL
  and catches it (``FAIL cycle 1007: return valid 1``).
* Top, ``sf_axi_slave.sv`` line 135: the held value of the access's write flag inverted at every
  ``clk_axi`` edge without an issue. Nothing reads the held value: the main domain takes the
  access at the first ``clk`` edge after the issue, and the slave reads the flag while busy, which
  ends at the next ``clk_axi`` edge, two ``clk`` edges later at the earliest, either with the reply
  or, in a main reset, with its own answer. No input sequence within the interface document
  reaches it; reads and writes cut by a main reset in every cycle do not.
* Top, ``sf_foot_sched.sv`` line 144 (control): the reset of the delay line's valid bits lost.
  The first stage is still reset, so the line is empty after four edges, while the main reset
  lasts at least eight and the result registers behind it are reset. A main reset with lookups in
  every stage does not reach it; only a reset shorter than the interface document allows would.

Release 1.5 changed the foot's RTL. Its release run (``make signoff SIGNOFF_FLAGS=--release`` on
commit ``b3eb5d7``) passed the mutation check at both levels. The bank's survivor is the one
above (``sf_bank_reduce.sv`` line 159, control). The top's survivors are the AXI write flag and
the delay line's reset above, and one more that this draw took from a bank:

* Bank, ``sf_bank_slice.sv`` line 89, in ``u_bank6``: bit 2 of a way's sharer count stuck at 0,
  which makes a way of four to seven sharers look like one of none to three when the fewest is
  chosen. The locked bench's workload rarely fills a set with such ways. The bank's unit bench
  builds this mutant by hand in a copy of the RTL and catches it (``FAIL cycle 1958``).

None of the top's survivors lies in the foot's new logic. An earlier quick run on an intermediate
form of that logic left two there (the set compares of the checked entry and of a new request
for ``req_ready``). The first compare is gone; the second stays, and the foot's assertions
(``a_hit_ahead``, ``a_ready_fast``) tie it to the check's own compares in the foot's unit bench,
which the sign-off's mutation run does not use. Those two mutants were not built against the
foot's unit bench.

The first version of the two-level reduce (commit ``dda16de``) left a second bank survivor, bit 0
of channel 3's candidate state stuck at 1, which changed the state written on a hit in channel 3.
That field no longer exists: the hit's state now comes from each channel's own hit fields.

Release 1.1's three bank survivors (allocation way numbers) are gone with the old reduce. The
bank's unit bench is not a sign-off bench, because it loads the macros behind the bank.

Clock gates
-----------

The locked bench can't see a clock edge that the gates let through, since the macros' and
register files' outputs are the same with or without it. ``tests/clock_edges`` (``make units``)
counts the rising edges at every macro's clock pin in every cycle of 5,000 random lookups, the
sweep after each reset and 41 shift cycles, and at both clock pins of a register file over 20,000
random cycles: one edge in a cycle with the macro's read or write (or the port's enable), none
without, and one in every shift cycle. It compares the bank's returns, cycle by cycle, with a copy
of the bank whose macros take the clock ungated, and the register file's read data with an array.
Seven broken copies of the wrappers (made by ``sed`` in the build folder) must each fail it: a
gate's enable tied high (macro, read, write), a gate on the wrong enable, and the test enable tied
low. All seven fail, and the run fails if any passes.

Coverage
--------

Release 1.5's release run (commit ``b3eb5d7``): the top covers 99.8% of lines (1,042 of 1,044)
and 99.5% of branches (425 of 427), against 90%, and the bank 100% of its 249 lines and 58
branches (release 1.2's RTL: the top 1,000 of 1,002 and 404 of 406). What is left is assertion
bookkeeping outside synthesis, which no input reaches:

* ``sf_foot.sv`` 516 and 517 (487 and 488 before release 1.5), the pair compare behind the foot's
  assertion that no two issued lookups share a bank and set, which the design never lets happen.
* ``cunene_sf.sv`` 571, the else arm that restarts the count of reset edges when the banks leave
  reset before four edges have been seen, which only a random power-up state does (the random
  start of ``tb/run.sh``, not a sign-off run).

The ``scan_mode`` arms of the reset bypass in ``sf_clock_reset.sv`` were the other two branches
left, and the resets run now takes both resets once with ``scan_mode`` high.
