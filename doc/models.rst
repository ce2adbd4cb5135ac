Protocol models
===============

The slice's ordering, replay and recall rules are checked in two small Murphi models before and
beside the RTL. The message model (``model/sf_messages.m``) follows every message between the
cores, the home node's cache pipeline, the slice and the mesh stop, and treats the slice as the
foot and head without their timing. The pipeline model (``model/sf_pipeline.m``) runs the foot and
one bank cycle by cycle, with the table, the CAM, the recall indexes and the bank's read and write
slots as the plan gives them. Both are checked exhaustively by rumur at the smallest size at which
requests collide. They check ownership, data, order and deadlock freedom, and each fix of the
design review that concerns the protocol has a switch whose failing variant reproduces the
review's case.

Running
-------

``model/run_models.sh`` generates each checker with rumur, compiles it with ``cc -O2 -mcx16``,
and runs it with a 900 s limit (``MODEL_TIME_LIMIT``), because the message model timed out at an
earlier limit of 300 s while layout runs shared the machine. It exits non-zero on a violation, a
compile failure, a time-out or a missing tool. With a variant name it switches that fix off and passes only if the checker
finds an error. ``model/run_models.sh --list`` lists the variants. The checkers are generated with
``--threads 4`` and the output goes to ``build/model/``. The checkers need rumur (Debian package
``rumur``, v2025.02.02 here). These figures are from ``model/run_models.sh`` on the
project's 15-core machine:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - message model
     - 8,820,659
     - 47,687,251
     - 190 s (69 s search, the rest the liveness proof)
   * - pipeline model
     - 5,831,946
     - 22,639,908
     - 142 s

The checkers are generated with ``--pack-state off`` and a 1 GiB initial state set, which
saves about an eighth of the run time, and with deadlock detection off. The pipeline model
always has an enabled rule (the clock), so deadlock is checked by the properties below instead.
A multithreaded search does not give the shortest counterexample, so the traces of the failing
variants are longer than the cases at the end of this document, which were cut down by hand
from them.

The message model
-----------------

Two cores request three lines of one set of two ways. The home node passes one request at a
time to the slice's port, in order, and sends a read's fill to its core when the result leaves.
The slice has two table entries, two recall indexes with a reserve of 0, and one snoop credit.
The mesh stop has one snoop buffer, delivers a snoop to one target at a time, and returns the
credit when every target has had it. Acknowledges travel separately and arrive in any order.

Each rule takes or sends one message: a core's read or eviction, acceptance at the port (the
check), a replay's check, a lookup with its result and fill, a snoop sent for a credit, a snoop
delivered, a credit returned, an acknowledge taken, a fill taken, the main reset, and ENABLE.
A core snooped while its fill is outstanding acknowledges with "not held", drops the fill when
it arrives, and is then free to ask again (*Cunene-SF interface*, Recalls). The main reset can
happen in any state, any number of times. It clears the slice and resets the mesh stop's snoop
port with it, and the acknowledges and credits already in flight stay in flight.

A message that its receiver's state does not expect is an error: a fill for a core that is not
waiting for one, a second fill, an acknowledge that no recall expects (unless it was sent
before a reset), an acknowledge from before a reset that a recall takes, and a snoop sent into a
full mesh stop buffer.

Left out: the timing (it is in the pipeline model), READ_UNIQUE and the cache pipeline's own
invalidations, QUERY, malformed requests, parity errors, the registers, and a second set. One
set means that the bank-and-set compare covers every entry, so the line compare adds nothing
here. The line compare is checked in the pipeline model, which has two sets. ENABLE is set as
soon as the sweep is done.

The pipeline model
------------------

One firing of the model's single rule is one clock edge. Its inputs are the request offered at
the port (nothing, READ_SHARED or EVICT of one of three lines by one of two cores, or a
malformed request), the last acknowledge of one recall, and a parity injection. A core reads
a line only while it holds none and has none outstanding, and evicts only a line that it holds.
The foot has the port register, three table entries in age order, the check, the CAM, two recall
indexes with a reserve of 0, the replay order, the malformed queue, the scheduler and the return
register. The foot's five-stage delay line is kept as a stage number in each entry, which holds
the same information. The bank has two sets of one way. It reads the row at B1 (edge 4), keeps
the lookup's outcome and writes the changed row at B4 (edge 7). The head starts a recall at the
recall register (edge 8), sends its snoop at the next edge, takes the last acknowledge at any
later edge, and drives the completion bus in the following cycle. The foot clears the CAM entry,
frees the index and wakes the waiters at the edge after that.

The timing is the plan's (*Cunene-SF design plan*, Pipeline, Foot and Bank): the table entry
at edge 1, the issue at edge 2, the return register at edge 7, and the result register, the CAM
entry and the recall register at edge 8. A waiting entry becomes replay-ready at the edge that
loads its predecessor's result register, or at the edge after its predecessor recall's
completion. The same-cycle rule, replay priority, the gap rule, the reserve, the victim compare
at the return register, and the parity replay (no result, waiting on its own recall, waiters kept
waiting) are modelled as the plan states them. No other stall or bypass is modelled.

Left out: READ_UNIQUE and QUERY (they take the paths of READ_SHARED and of an EVICT miss), tag
parity errors, an injection into an EVICT that leaves the way invalid, the registers, the reset
and sweep, the snoop queue and credits, and the head's per-target acknowledge checks (all in the
message model), other banks (each would only add issue slots, as the malformed queue does), and
more than one injection a run. One way per set means that victims are chosen among one way. The
choice among several ways is in the message model. With two ways and four lines, the model grew
past 13 million states with two entries and did not finish in five minutes. A reserve of 1 was
checked once separately (158,339 states, no error).

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - property
     - model
     - what it checks
   * - ``ownership``
     - both
     - every core that holds a line is a recorded sharer, or a target of an outstanding recall
       of that line (in the return register, the CAM or the head) that it has not acknowledged
   * - ``read and write of one macro in one cycle``
     - pipeline
     - no B1 read at the edge of a B4 write in the same bank
   * - ``read of a set whose write is pending``
     - pipeline
     - no B1 read of a set while another lookup of that set is between B1 and B4
   * - ``one lookup per set in the bank``
     - pipeline
     - never two lookups to one bank and set issued and not yet returned
   * - ``lookup of a line under recall``
     - both
     - no lookup of a line that is in the CAM or is the victim in the return register
   * - ``lookups`` / ``results to one line out of acceptance order``
     - both
     - requests to one line are looked up and answered in acceptance order
   * - ``replay matched only younger entries``
     - both
     - a replay that has to wait always has an older entry or a recall to wait on
   * - ``predecessor pending``, ``lost wake-up``
     - both
     - a waiting entry's predecessor is an older live entry or an active recall
   * - ``no stuck table``
     - both
     - never a live table in which every entry waits and nothing is in motion
   * - ``valid ways have sharers``, ``one recall per line``
     - both, message
     - a valid way always has a sharer, and no line has two active recalls
   * - bounded progress
     - pipeline
     - with no recall in progress, at most 7 cycles pass without a result, whatever the cache
       pipeline offers
   * - ``every request is answered`` (liveness)
     - message
     - from every state, all requests can be answered and every fill taken

Variants
--------

Each switch turns one fix or rule off. ``model/run_models.sh NAME`` runs the variant and
passes when the checker finds the error. The states are those explored up to the error in one
run, and they vary from run to run with the threads.

.. list-table::
   :header-rows: 1
   :widths: 15 22 33 12 18

   * - variant
     - switch
     - error found
     - states
     - case
   * - ``gap-three``
     - ``FIX_GAP_THREE`` (review row 1)
     - read and write of one macro in one cycle
     - 273
     - `Issue gaps`_
   * - ``predecessor``
     - ``FIX_PREDECESSOR`` (row 2)
     - no stuck table
     - 289
     - `Waiters on one set`_
   * - ``line-wait``
     - ``FIX_PREDECESSOR`` (row 2)
     - no stuck table
     - 37,493
     - `Waiters on a recalled line`_
   * - ``same-cycle``
     - ``FIX_SAME_CYCLE``
     - lost wake-up
     - 3,001
     - `Wake-up in the check cycle`_
   * - ``return-victim``
     - ``FIX_RETURN_VICTIM``
     - lookup of a line under recall
     - 522,661
     - `Victim in the return register`_
   * - ``set-in-flight``
     - ``FIX_SET_IN_FLIGHT``
     - one lookup per set in the bank
     - 1,101
     - `Set compare while in flight`_
   * - ``parity-return``
     - ``FIX_PARITY_RETURN``
     - replay matched only younger entries
     - 217,732
     - `Parity return cycle`_
   * - ``fill-rule``
     - ``FIX_FILL_RULE``
     - ownership
     - 5,974
     - `Fill overtaken by a recall`_
   * - ``mesh-reset``
     - ``FIX_MESH_RESET`` (row 6)
     - snoop sent into a full mesh stop buffer
     - 107,459
     - `Main reset with credits out`_
   * - ``stale-drain``
     - ``FIX_STALE_DRAIN`` (row 6)
     - an acknowledge from before the reset was taken by a reused recall
     - 156,722
     - `Acknowledge from before a reset`_

Two more switches find no error when turned off, and are not in the script's list.
``FIX_GAP_ONE`` (the scheduler also skips a bank that took a lookup one cycle earlier) passed
with 6,042,755 states in 150 s, and ``FIX_IGNORE_INIT`` (acknowledges and credits ignored until
``INIT_DONE``) passed with 8,820,659 states in 182 s. See the findings.

Decisions
---------

The specification does not settle the following points. The models take the choice given here,
and the plan should state it.

1. An entry's lookup has returned when the foot return register is loaded (edge 7). In that
   cycle the entry is still compared by line (it is valid and not answered), but not by bank
   and set. This is why the plan's compare with the victim in the return register is needed.
   Returns without a result are the exception (finding 1).
2. Waiters become replay-ready at the edge that loads the result register of their predecessor,
   or at the edge after ``cp_valid`` of their predecessor recall. The head drives ``cp_valid``
   in the cycle after the edge that takes the last acknowledge.
3. ``req_ready`` is the exact prediction, from the registers of the cycle, that at the next edge
   the port register is free, no replay will take the check, an entry is free, and more than
   ``RECALL_RESERVE`` indexes are free. An RTL whose ``req_ready`` is low in more cycles shows
   only behaviour that the model already covers, because the cache pipeline may offer nothing in
   any cycle.
4. A check that passes takes the lowest free recall index. A replay that passes its compares
   when no index is free stays replay-ready and takes the check again in the next cycle, and
   ``req_ready`` stays low meanwhile.
5. A malformed request takes no recall index. It is "answered at the foot" from its check until
   its result, is never compared, and goes through the malformed queue and the delay line.
6. The scheduler takes the oldest queued entry (by acceptance) among eligible banks and the
   malformed queue. All entries in one bank's queue are to different sets, so their order does
   not matter.
7. In the message model the main reset also resets the home node's cache pipeline and flushes
   the cores' copies of the home node's lines. The specification says nothing about the cores'
   copies, and no filter can keep ownership across a reset that clears its table while the cores
   keep theirs. Acknowledges and credits in the network stay in flight.
8. A credit returned while every credit is held is dropped (the count never exceeds
   ``SNOOP_CREDITS``). It is not treated as an unexpected message.

Findings
--------

1. **The parity return cycle is not covered by the check (plan, Foot).** A lookup that finds a
   state or sharer parity error sits in the return register for one cycle with no result, and
   becomes waiting on its own recall at the next edge. In that cycle its lookup has returned,
   so a new request to another line of the same set passes the check and is issued. If the
   recall then completes while that younger lookup is in flight, the replay matches only a
   younger entry. The plan gives it no predecessor, and letting it pass would put two lookups to
   one set in the bank. This was found with two cores. At full size the parity recall needs 32
   acknowledges, one a cycle, so it cannot complete before the younger lookup returns, and the
   case is latent. We propose, in the list of compares: "its bank and set with every entry whose
   lookup has not yet returned with a result (waiting, replay-ready, queued, in flight, or in the
   return register without a result)". The model includes this fix (``FIX_PARITY_RETURN``), and
   with it a replay never matches only younger entries.
2. **The reset fix relies on acknowledges arriving before INIT_DONE (interface, Clocks and
   resets).** An acknowledge that a core sent before ``rst_n`` fell can still be in the network
   after the reset. If it arrives after a new recall has reused its ``snp_id`` and snooped the
   same core, the slice takes it, because it matches in node, index and source. The recall then
   completes before that core has invalidated the line. Ignoring acknowledges until
   ``INIT_DONE`` only helps if every such acknowledge arrives within the 262 cycles of the sweep,
   and the specification does not say so. We propose adding: "Every acknowledge and
   ``snp_credit`` for a snoop sent before ``rst_n`` fell must reach the slice before
   ``STATUS.INIT_DONE`` is set. The mesh stop drops those it holds when it is reset. Software
   must not set ``ENABLE`` before any others have arrived." The model assumes this
   (``FIX_STALE_DRAIN``).
3. Ignoring acknowledges and credits until ``INIT_DONE`` has no effect on the protocol in the
   model. The reset clears every recall's active bit, so such an acknowledge is dropped anyway,
   and the credit count is loaded at ``ENABLE``. The rule keeps such acknowledges out of
   ``COUNT_ACK_ERRORS`` and the error capture, which the testbench should check.
4. The scheduler's rule against one-cycle gaps is not needed for the macro port. The read of a
   lookup issued at edge *i* and the write of one issued at edge *j* meet only when *i* = *j* + 3,
   so skipping banks that took a lookup three cycles earlier is enough, as long as the scheduler
   looks at the issues of both one and three cycles earlier. A scheduler that keeps only the
   last issue to each bank needs both rules. We keep the one-cycle rule for the bank's
   datapath, which is built for one lookup every other cycle.
5. With no recall in progress, a result leaves at least every eighth cycle whatever the cache
   pipeline offers: at most 7 cycles without a result, which is exactly the gap of one
   uncontended lookup. Replay priority, the reserve and the gap rule never starve a request.
   A bound of 6 fails on a single lookup.
6. Every rule of the plan's check that we switched off gives a failure: the same-cycle rule, the
   compare with the victim in the return register, and the bank-and-set compare of lookups in
   flight. The one-cycle gap rule is the only exception (finding 4). The outcomes in the
   interface's collision table hold in both models.

Testbench cases
---------------

Each case below is written at the slice's ports, with ``SLICE_ID`` 0, ``WAYS`` 16, and the
reset values of the other registers unless stated. Edge *n* is the *n*-th rising edge of
``clk`` after the edge that accepts the first request of the case, and "accepted at edge *n*"
means that ``req_valid`` and ``req_ready`` are high in the cycle that ends at edge *n*. A result
"at edge *n*" has ``rsp_valid`` high in the cycle that ends at edge *n*, as in the plan's
pipeline table (result at edge 9). Line L\ *k* of bank *b* and set *s* has tag 64\ *k*, so the
tag's low bits leave the bank field as it is, and ``req_addr`` = *k* × 0x1000_0000 + *s* ×
0x4000 + *b* × 0x800. Filling a set means 16 READ_SHARED of L1 to L16 of that set, L1 by core 1
and the rest by core 0, so that L1 sits in way 0 and is the victim of the next allocation. Each
case also says what the failing variant would do.

Issue gaps
~~~~~~~~~~

Design review row 1, variant ``gap-three``.

1. Edge 0: READ_SHARED by core 0 of L1, bank 0, set 0 (a miss, which writes its row at edge 7).
2. Edge *g*: QUERY by core 1 of L1, bank 0, set 1, in four runs with *g* = 1, 2, 3 and 4.
3. The first result is at edge 9 with ALLOCATED. The second is at edge *g* + 10 for *g* = 1 and
   3, because the scheduler holds it one cycle, and at edge *g* + 9 for *g* = 2 and 4.
4. A later QUERY of L1, set 0 returns HIT with ``rsp_sharers`` bit 0. The bank's assertion on a
   read in a write cycle never fires.

In the variant, the second lookup of the run with *g* = 3 issues at edge 5 and reads at edge 7,
in the cycle of the first lookup's write.

Waiters on one set
~~~~~~~~~~~~~~~~~~

Design review row 2, variant ``predecessor``. All lines are in bank 0, set 0.

1. Edge 0: READ_SHARED by core 1 of L1 (X).
2. Edge 1: READ_SHARED by core 0 of L1 (Y). It waits on X.
3. Edge 7: READ_SHARED by core 1 of L2 (Z), while X is in the return register. It waits on Y.
4. X's result is at edge 9 with ALLOCATED. ``req_ready`` is low in the cycle that ends at
   edge 8, because Y's replay takes the check in cycle 8.
5. Y's result is at edge 17 with HIT and ``rsp_sharers`` bit 1. Z's result is at edge 25 with
   ALLOCATED.

In the variant, Y's replay in cycle 8 is compared with Z, which waits, and waits again. Nothing
wakes Y or Z, and neither is ever answered.

Waiters on a recalled line
~~~~~~~~~~~~~~~~~~~~~~~~~~

Design review row 2, variant ``line-wait``. All lines are in bank 0, set 0.

1. Fill the set and wait for the 16 results.
2. READ_SHARED by core 0 of L17. Its result has ALLOCATED and RECALL, and the snoop recalls L1
   from core 1 (``snp_opcode`` 2). The testbench holds core 1's acknowledge.
3. READ_SHARED by core 0 of L1. It waits on the recall.
4. READ_SHARED by core 1 of L18. It waits on the request of step 3.
5. No result for steps 3 and 4 leaves. At least 10 cycles after step 4, core 1 acknowledges
   (``ack_resp`` 0).
6. Step 3's result leaves within 16 cycles of the acknowledge, with ALLOCATED and RECALL, and
   step 4's result leaves after it, also with ALLOCATED and RECALL.

In the variant, the completion wakes step 3, whose replay is compared with step 4's waiting
entry and waits on it, while step 4 waits on step 3. Neither is answered.

Wake-up in the check cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``same-cycle``. All lines are in bank 0, set 0.

1. Edge 0: READ_SHARED by core 0 of L1. Its result is at edge 9 with ALLOCATED.
2. Edge 7: READ_SHARED by core 1 of L1, checked in the cycle in which the first lookup is in the
   return register. It goes straight to replay-ready at edge 8.
3. Its result is at edge 17 with HIT and ``rsp_sharers`` bit 0. Repeat with the second request
   accepted at each edge from 5 to 9. Every run gets the HIT.

The recall form of the same rule: make a recall as in the previous case, and accept a request
for the recalled line at each edge from two before to two after the edge that takes the last
acknowledge. Every request is answered after the acknowledge, without HIT. In the variant, the
request of step 2 records the first lookup as its predecessor, which is answered and freed at the
same edge, and it is never answered.

Victim in the return register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``return-victim``. All lines are in bank 0, set 0.

1. Fill the set.
2. Edge 0: READ_SHARED by core 0 of L17. Its victim L1 is chosen at edge 6 and is in the
   return register in cycle 7. The snoop to core 1 is at edge 10.
3. Edge 7: READ_SHARED by core 0 of L1. It waits on the recall.
4. Core 1 acknowledges at edge 20 or later. The request of step 3 has no result before that
   acknowledge, and its result, with ALLOCATED and RECALL, leaves within 16 cycles after it.
   Repeat with step 3 at each edge from 5 to 9.

In the variant, the request of step 3 passes its check, is looked up at edge 11 while L1 is
under recall, and is answered before core 1's acknowledge. For a dirty victim, the home node
could then fill core 0 from memory before core 1's write-back.

Set compare while in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``set-in-flight``. All lines are in bank 0, set 0.

1. Edge 0: READ_SHARED by core 0 of L1. Its result is at edge 9 with ALLOCATED.
2. Edge 2: READ_SHARED by core 1 of L2. It waits until the first lookup returns, and its result
   is at edge 17 with ALLOCATED.
3. QUERY of L1 and of L2: both HIT.

In the variant, the second lookup issues at edge 4 and reads the row at edge 6, before the first
lookup's write. Both take the same invalid way, and L1 is lost.

Parity return cycle
~~~~~~~~~~~~~~~~~~~

Finding 1, variant ``parity-return``. The case needs a recall that completes within a few cycles,
which is not possible with 32 cores, so it is given as the model found it, with two cores. All
lines are in bank 0, set 0.

1. ``PARITY_INJECT`` = 2, then READ_SHARED by core 0 of L1, which writes L1 with a bad sharer
   parity bit.
2. Edge 0: EVICT by core 1 of L1. It finds the bad way, gets no result, and is in the return
   register in cycle 7. The recall of L1 goes to every core.
3. Edge 7: READ_SHARED by core 0 of L2. Under the plan's text it passes its check in cycle 7,
   issues at edge 9 and returns in cycle 14.
4. With two cores, the recall's last acknowledge can be taken at edge 10, and the EVICT's
   replay is checked in cycle 11 while the younger lookup of step 3 is in flight. It matches
   only that younger entry, for which the plan has no rule.

With the proposed fix, the request of step 3 waits on the EVICT and is answered after the
EVICT's replay.

Fill overtaken by a recall
~~~~~~~~~~~~~~~~~~~~~~~~~~

*Cunene-SF interface*, Recalls, variant ``fill-rule``. The testbench plays core 1 and the home
node, which has not yet delivered core 1's fill of L1. All lines are in bank 0, set 0.

1. Fill the set.
2. READ_SHARED by core 0 of L17. Its result has ALLOCATED and RECALL, and the snoop recalls L1
   from core 1.
3. Core 1, whose fill is outstanding, acknowledges at once with ``ack_resp`` 2. The recall
   completes, and ``STATUS`` shows its index free.
4. QUERY of L1: no HIT. The filter no longer records core 1.
5. Core 1 drops the fill and asks again: READ_SHARED by core 1 of L1, with ALLOCATED and
   RECALL.

Step 4 shows the variant's error. A core that took the fill after step 3 would hold L1 while
the filter does not record it. The testbench's scoreboard must follow the rule, or it will
expect a sharer that the filter rightly dropped.

Main reset with credits out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Design review row 6, variant ``mesh-reset``.

1. Before ``ENABLE``, ``SNOOP_CREDITS`` = 1. Fill bank 0, set 0 and read L17, so that one snoop
   is sent. ``STATUS`` shows 0 credits. The mesh stop holds the snoop and returns no credit, and
   no acknowledge is sent.
2. ``rst_n`` low for 8 cycles. The testbench's mesh stop is reset with it and drops its buffer.
   Pulse ``snp_credit`` once and send core 1's acknowledge for the old ``snp_id`` while
   ``rst_n`` is low and again before ``INIT_DONE``.
3. After ``INIT_DONE``, write ``SNOOP_CREDITS`` = 1 and set ``ENABLE``. ``STATUS`` shows 1 credit
   and ``COUNT_ACK_ERRORS`` is 0.
4. Fill the set again and read two more new lines of it in consecutive cycles. Exactly one
   snoop leaves. The second leaves only after the testbench returns ``snp_credit``, and the mesh
   stop never holds more snoops than ``SNOOP_CREDITS``.
5. An acknowledge for the old ``snp_id`` after ``ENABLE``, while no recall has that index, is
   dropped, with ``COUNT_ACK_ERRORS`` at 1 and ``ERROR_STATUS`` kind 3.

In the variant, a mesh stop that keeps its buffer across the reset still holds the old snoop
when the first new one arrives in step 4, and its one buffer over-runs.

Acknowledge from before a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Finding 2, variant ``stale-drain``. This is the case that the proposed rule forbids the home
node to produce, and the slice cannot detect it.

1. A recall with ``snp_id`` *i* snoops core 1, and core 1 acknowledges. The acknowledge is
   delayed in the network.
2. ``rst_n`` falls and rises, and ``INIT_DONE`` and ``ENABLE`` follow while that acknowledge is
   still in flight.
3. A new recall takes index *i* again and snoops core 1.
4. The old acknowledge arrives now. The slice takes it and completes the new recall before
   core 1 has invalidated the line, and core 1's real acknowledge is dropped as an error later.

Under the proposed rule, the testbench delivers every acknowledge of step 1 before
``INIT_DONE``, and step 5 of the previous case checks that they are ignored.
