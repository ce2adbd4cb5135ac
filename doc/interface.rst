Cunene-SF interface
===================

Cunene-SF is the snoop filter of one home node. The cache pipeline sends it a lookup for every
request that changes or asks which cores hold a line, and the slice answers with the line's
sharers. When a new line needs a way in a full set, the slice recalls the victim line from the
cores that hold it with a back-invalidation snoop to the mesh stop, and counts the cores'
acknowledges. This document gives what is seen at the ports and registers, with the rules that a
testbench needs. The sizes are those of the RTL package (``sf_pkg``): 8 banks of 256 sets by
``WAYS`` ways, 32 cores, 32 table entries and 64 recall indexes.

Clocks and ports
----------------

Every port except the resets is synchronous to the rising edge of ``clk``, apart from the
AXI4-Lite channels, which are synchronous to ``clk_axi``. ``clk_axi`` is made inside the slice
from ``clk`` (see `Clocks and resets`_), and its rising edges are those rising edges of ``clk``
that end a cycle in which ``axi_phase`` was high.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - main reset, low active, asynchronous at the pin
   * - ``rst_axi_n``
     - in
     - 1
     - AXI4-Lite interface reset, low active, asynchronous at the pin
   * - ``axi_phase``
     - in
     - 1
     - high in every ``clk`` cycle that ends on a 600 MHz edge, so high in every other cycle
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake; a request transfers at an edge where both are high
   * - ``req_addr``
     - in
     - 48
     - physical address; bits 5:0 (the byte offset) are not read
   * - ``req_opcode``
     - in
     - 8
     - request opcode (`Requests and results`_)
   * - ``req_core``
     - in
     - 8
     - requesting core, 0 to 31
   * - ``req_txn``
     - in
     - 16
     - transaction ID, returned with the result and never interpreted
   * - ``rsp_valid``
     - out
     - 1
     - one result in this cycle; there is no ready, the cache pipeline always takes it
   * - ``rsp_txn``, ``rsp_core``
     - out
     - 16, 8
     - the request's ``req_txn`` and ``req_core``, all bits as received
   * - ``rsp_status``
     - out
     - 8
     - outcome (`Result status`_)
   * - ``rsp_sharers``
     - out
     - 32
     - on a hit, the line's sharers before this request changed them; otherwise 0
   * - ``snp_valid``
     - out
     - 1
     - one snoop in this cycle; it uses one credit
   * - ``snp_addr``
     - out
     - 42
     - line address of the recalled line (physical address bits 47:6)
   * - ``snp_targets``
     - out
     - 32
     - cores that must invalidate the line; bit *n* is core *n*
   * - ``snp_count``
     - out
     - 6
     - number of bits set in ``snp_targets``, 1 to 32
   * - ``snp_id``
     - out
     - 6
     - recall index, echoed by every acknowledge
   * - ``snp_opcode``
     - out
     - 2
     - snoop opcode (`Recalls`_)
   * - ``snp_node``
     - out
     - 8
     - the ``NODE_ID`` register, echoed by every acknowledge
   * - ``snp_credit``
     - in
     - 1
     - one snoop credit returned in this cycle
   * - ``ack_valid``
     - in
     - 1
     - one acknowledge in this cycle; there is no ready, the slice always takes it
   * - ``ack_node``, ``ack_src``, ``ack_id``, ``ack_resp``
     - in
     - 8 each
     - node the snoop came from, acknowledging core, recall index, response
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite write address (no AxPROT)
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response, OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data and response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains (`Test`_)

The request, snoop and acknowledge fields are sampled only in a cycle in which their valid is
high, and the slice's output fields are meaningful only while their valid is high.

Address map
-----------

The line address is ``line = req_addr[47:6]``. Its fields are:

.. list-table::
   :header-rows: 1

   * - line bits
     - address bits
     - field
   * - 4:0
     - 10:6
     - slice, must equal ``SLICE_ID``
   * - 7:5
     - 13:11
     - bank field
   * - 15:8
     - 21:14
     - set
   * - 41:16
     - 47:22
     - tag (26 bits)

The bank is ``bank = line[7:5] ^ line[18:16] ^ line[21:19]``, the bank field folded with the tag's
six low bits, so consecutive lines that differ only in the tag still spread over the banks. The
fold is invertible, so a victim's line address is rebuilt from its tag, set and bank and from
``SLICE_ID``: ``line[7:5] = bank ^ tag[2:0] ^ tag[5:3]``.

Requests and results
--------------------

The slice accepts a request when ``req_valid`` and ``req_ready`` are both high at a rising edge of
``clk``. ``req_ready`` is low while the main domain is in reset, until all eight banks have
finished their sweep and software has set ``CTRL.ENABLE``, whenever all 32 table entries are in
use, whenever a replay takes the check in the next cycle, and whenever no more than
``RECALL_RESERVE`` recall indexes are free. ``req_ready`` does not depend on ``req_valid``. The
cache pipeline may change or drop a request that has not been accepted.

Every accepted request gets exactly one result, unless ``rst_n`` asserts before the result
leaves. A result is one cycle of ``rsp_valid``, and at most one result leaves in each cycle.

A request is first checked at the foot. It is answered there, without a lookup and without
waiting on any other request or recall, if it is malformed:

.. list-table:: Checks, in priority order
   :header-rows: 1

   * - condition
     - error code
   * - ``line[4:0]`` differs from ``SLICE_ID``
     - 1, misrouted
   * - ``req_opcode`` is not one of the four opcodes below
     - 2, bad opcode
   * - ``req_core`` is 32 or more
     - 3, bad core

Otherwise it is looked up in its bank. A lookup reads every way of the line's set. A way hits when
it is valid (state not 0) and its tag equals the line's tag. The opcodes are:

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 16 37 37

   * - code
     - name
     - on a hit
     - on a miss
   * - 0x01
     - READ_SHARED
     - the core is added to the sharers. The state stays as it was if the core was already the
       only sharer, and becomes SHARED otherwise.
     - a way is allocated (`Allocation and victims`_) with the core as the only sharer, in
       state UNIQUE
   * - 0x02
     - READ_UNIQUE
     - the core becomes the only sharer, in state UNIQUE
     - as READ_SHARED
   * - 0x03
     - EVICT
     - the core is removed from the sharers. If none is left, the way becomes invalid (all 64
       bits zero); otherwise the state is kept.
     - nothing changes
   * - 0x04
     - QUERY
     - nothing changes
     - nothing changes

The states are INVALID (0), SHARED (1, every sharer holds a clean copy) and UNIQUE (2, the one
sharer may hold the line dirty). State 3 is never written. A valid way always has at least one
sharer.

Result status
~~~~~~~~~~~~~

.. list-table:: ``rsp_status``
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - HIT
     - the line was found
   * - 1
     - ALLOCATED
     - a way was allocated for the line
   * - 2
     - RECALL
     - the allocation evicted a valid line, whose recall has started
   * - 3
     -
     - 0
   * - 7:4
     - ERROR
     - 0 none, 1 misrouted, 2 bad opcode, 3 bad core, 4 tag parity error

A result with an error has bits 3:0 and ``rsp_sharers`` zero. ``rsp_sharers`` holds the sharers
before the update, so a READ_UNIQUE hit tells the cache pipeline which other cores it must
invalidate. Such invalidations are the cache pipeline's own and do not pass through the slice.

Allocation and victims
~~~~~~~~~~~~~~~~~~~~~~

An allocating miss (READ_SHARED or READ_UNIQUE) takes the lowest-numbered invalid way of the set.
If every way is valid, it takes the way with the fewest sharers, the lowest-numbered of those if
several tie, and that way's line becomes the victim. The new line is written into the way at
once, and the victim's recall starts (`Recalls`_). The result then has ALLOCATED and RECALL set.

Parity
~~~~~~

Each 64-bit entry holds the tag (bits 25:0), the state (27:26), the sharers (59:28) and four even
parity bits: bit 60 over the tag, 61 over the state, 62 over sharers 15:0 and 63 over sharers
31:16. Every lookup checks all ways of the set, valid or not, and acts on at most one bad way. A
tag error goes before a state or sharer error, and among ways with the same kind of error the
lowest-numbered one is taken:

1. A way whose tag parity fails has lost its line's identity. The way is written invalid and
   nothing else changes. The result has error code 4 and no other bits set, and no recall is made.
   The cache pipeline treats the line as uncorrectable.
2. Otherwise, a way whose state or sharer parity fails becomes the victim of this lookup. It is
   written invalid, and it is recalled from all 32 cores with ``snp_opcode`` 3, at the line that its
   tag gives. The request gets no result yet. It waits for that recall to complete and is then
   looked up again as a replay, so that it is answered from a clean set.

Other bad ways of the set stay as they are until a later lookup of the set. Each lookup that finds
a bad way counts one parity error and is offered to the error capture.

``PARITY_INJECT`` makes such errors for tests. The next lookup issued to any bank after the write
carries the injection, and the register returns to 0 in that cycle. If that lookup writes the way
that it hit or allocated, the way's parity bit is inverted as it is written (bit 60 for type 1,
bit 62 for type 2). An EVICT that removes the last sharer writes the inverted bit into the zero
entry too, so the next lookup of the set finds a bad way. A lookup that writes no such way (a QUERY, a miss of EVICT, or a lookup that
finds a bad way) drops the injection.

Recalls
-------

A recall starts when an allocation evicts a valid line, or when a lookup finds a bad state or
sharer parity. It holds one recall index, which is ``snp_id``, until it completes. ``snp_id`` is
any index that no active recall holds; which one is not specified. Its snoop is one cycle of
``snp_valid``:

.. list-table:: Snoop opcodes
   :header-rows: 1

   * - ``snp_opcode``
     - victim
     - targets
   * - 1, INVALIDATE
     - SHARED line
     - the victim's sharers
   * - 2, INVALIDATE_DIRTY
     - UNIQUE line, whose sharer may hold it dirty
     - the victim's sharer
   * - 3, INVALIDATE_ERROR
     - way with a state or sharer parity error
     - all 32 cores

The slice sends a snoop only while it holds a credit. The credit count is loaded from
``SNOOP_CREDITS`` when ``CTRL.ENABLE`` is set, falls by one with each snoop, and rises by one
with each ``snp_credit``, never above ``SNOOP_CREDITS``. Snoops leave in the order in which their
recalls started.

Every target answers with exactly one acknowledge, which carries the snoop's ``snp_node`` and
``snp_id`` and its own core number as ``ack_src``. ``ack_resp`` is 0 (invalidated, clean), 1
(invalidated, dirty data written back) or 2 (line not held). An acknowledge is dropped, counted
in ``COUNT_ACK_ERRORS`` and offered to the error capture when any of these holds:

- ``ack_node`` differs from ``NODE_ID``;
- ``ack_id`` is 64 or more, ``ack_src`` is 32 or more, or ``ack_resp`` is 3 or more;
- the recall with that index has not sent its snoop yet, or is not active;
- ``ack_src`` is not a target of that recall, or has already acknowledged it.

The recall completes when its last target's acknowledge has been taken. Its line is then no
longer under recall, and its index is free again.

A core that receives a snoop for a line whose fill it is still waiting for acknowledges at once
with response 2, drops the fill when it arrives, and asks for the line again. The home node keeps
the data until a fill has been accepted. This is a rule for the cores and the home node, not for
the slice. Without it a core could hold a line that the filter no longer records (a line that is
recalled between its result and its fill).

Ordering and collisions
-----------------------

Requests meet on a line, a set, a bank, a recall and the slice's own resources. The outcome in
each case is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two requests to one line
     - looked up, and answered, in the order in which they were accepted
   * - requests to different lines of one bank and set
     - each is looked up only after the earlier one's lookup has returned; the order of their
       results is free
   * - requests to different sets of one bank
     - looked up in any order, at least two cycles apart and never exactly three; the order of
       results is free
   * - requests to different banks
     - order free; at most one lookup starts and one result leaves in each cycle
   * - a request to a line under recall
     - looked up only after the recall has completed, so its result leaves after the last
       acknowledge of that recall. A line is under recall from the lookup that evicts it, so a
       request accepted while that lookup is still in flight waits too.
   * - a request to a line whose lookup found a state or sharer parity error
     - the erroneous request is answered after its recall and replay; later requests to the
       same line or set are looked up after its replay
   * - a replayed request and a new one at the check in one cycle
     - the replay goes first; ``req_ready`` was low in that cycle, so the new request waits at
       the port
   * - all recall indexes in use
     - new requests wait at the port (``req_ready`` low) while no more than ``RECALL_RESERVE``
       indexes are free; replays go ahead while one is free
   * - all table entries in use
     - new requests wait at the port (``req_ready`` low)
   * - the result bus
     - every request, malformed ones too, gets one return cycle when it is issued, so results
       never collide and never wait
   * - the snoop credits
     - recalls wait, in order, for a credit; their lines stay under recall meanwhile
   * - an acknowledge for a recall that completes, in the cycle of the check of a request to its
       line
     - the request is looked up after the completion; the outcome does not depend on the cycle
   * - a register write in traffic
     - only ``CTRL`` (to set ``ENABLE``), ``RECALL_RESERVE``, ``PARITY_INJECT``, the counters and
       ``ERROR_STATUS`` may be written while ``ENABLE`` is set. A new ``RECALL_RESERVE`` counts
       for ``req_ready`` from the second rising edge of ``clk`` after the edge that writes it in
       the main domain, and for the check of every request accepted from the first such edge. A
       request accepted at that first edge was let in under the old value, and if no more than the
       new ``RECALL_RESERVE`` indexes are free at its check, it waits and goes round as a replay,
       which may take any free index. Other writes get SLVERR and change nothing.

Without contention, a request's result is sampled by the cache pipeline 9 cycles after the
request was accepted (the specification's bound is 12). The farthest bank takes no longer than the
nearest. A victim is chosen 6 cycles after its request was accepted, and its snoop, with a credit
and an empty snoop queue, is sampled by the mesh stop 4 cycles later (bound 8). A recall's
completion frees its line, and a request that waited on it is answered, without other traffic,
at most 16 cycles after the last acknowledge. With a
request offered in every cycle at uniform addresses and no recalls waiting for credits, at least
990 requests are accepted per 1,000 cycles on average. A request that waits on a lookup of its
set costs one cycle at the port when it replays, so a single window of 1,000 cycles can take
fewer.

Registers
---------

The registers are 32 bits wide, at word addresses of the 12-bit AXI4-Lite space. They sit in the
main clock domain. The slave takes one write and one read at a time, accepts the write address
and data in either order, and answers each with one response. An access gets SLVERR, and changes
nothing, if its address is not word-aligned or not in the table, if it is a write to a read-only
register, if a write's ``axi_wstrb`` is not 0xF, or if the table below forbids it. A read with
SLVERR returns zero data. Unused bits read as zero and are ignored on writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 22 8 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5346_01xx
     - 31:16 0x5346, 15:8 version 1, 7:0 ``WAYS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE``. Set only: writing 0 while it is 1 gets SLVERR, and writing 1 while it is 1
       changes nothing. It is cleared only by ``rst_n``.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_4000
     - 0 ``INIT_DONE`` (all banks swept), 14:8 free recall indexes, 21:16 snoop credits held
       (0 while ``ENABLE`` is clear)
   * - 0x00C
     - ``SLICE_ID``
     - RW while disabled
     - 0
     - 4:0 this slice's number
   * - 0x010
     - ``NODE_ID``
     - RW while disabled
     - 0
     - 7:0 the home node's mesh node, sent as ``snp_node``
   * - 0x014
     - ``RECALL_RESERVE``
     - RW
     - 4
     - 5:0 recall indexes kept for replays, 0 to 48; a larger value gets SLVERR
   * - 0x018
     - ``SNOOP_CREDITS``
     - RW while disabled
     - 8
     - 5:0 snoop buffers at the mesh stop, 1 to 32; another value gets SLVERR
   * - 0x01C
     - ``PARITY_INJECT``
     - RW
     - 0
     - 1:0 type: 0 none, 1 tag, 2 sharers; 3 gets SLVERR. Returns to 0 when a lookup takes it.
   * - 0x020
     - ``COUNT_REQUESTS``
     - RW
     - 0
     - requests accepted
   * - 0x024
     - ``COUNT_HITS``
     - RW
     - 0
     - results with HIT
   * - 0x028
     - ``COUNT_RECALLS``
     - RW
     - 0
     - recalls started, parity recalls included
   * - 0x02C
     - ``COUNT_REPLAYS``
     - RW
     - 0
     - replays through the check (depends on timing)
   * - 0x030
     - ``COUNT_REQUEST_ERRORS``
     - RW
     - 0
     - results with error code 1, 2 or 3
   * - 0x034
     - ``COUNT_ACK_ERRORS``
     - RW
     - 0
     - acknowledges dropped
   * - 0x038
     - ``COUNT_PARITY_ERRORS``
     - RW
     - 0
     - lookups that found a bad way (tag, state or sharers)
   * - 0x040
     - ``ERROR_STATUS``
     - RW
     - 0
     - 0 ``VALID``, 2:1 kind (1 tag parity, 2 state or sharer parity, 3 acknowledge), 6:4 bank,
       15:8 set, 19:16 way (bank, set and way are 0 for an acknowledge error). Writing 1 to bit
       0 clears ``VALID``; other bits are read-only.
   * - 0x044
     - ``ERROR_INFO``
     - RO
     - 0
     - parity: the way's tag in 25:0. Acknowledge: ``ack_resp``, ``ack_id``, ``ack_src``,
       ``ack_node`` in 31:24, 23:16, 15:8, 7:0.

A counter wraps at 2\ :sup:`32` and a write sets it to the value written. A counter is the count of
events that took effect before the clock edge at which the read is sampled in the main domain, so
a read while traffic flows returns a value between the counts before and after the read. The error
capture records the first error while ``VALID`` is clear and sets ``VALID``. Later errors are
counted but not captured until software clears ``VALID``, and an error in the cycle of the
clearing write is not captured either. When errors of two kinds arrive in one cycle, the parity
error is captured.

``SLICE_ID``, ``NODE_ID`` and ``SNOOP_CREDITS`` are fixed from the first setting of ``ENABLE``
until ``rst_n``, because the lines tracked in the banks were entered under them. A change in
traffic would rebuild victims at the wrong line, drop acknowledges in flight or over-credit the
mesh stop, and clearing ``ENABLE`` would not make it safe. ``RECALL_RESERVE`` may change at any
time.

Clocks and resets
-----------------

``clk_axi`` is ``clk`` passed through a clock gate whose enable is ``axi_phase`` and not the
enable of the previous cycle. A ``axi_phase`` that is wrongly high in two cycles in a row
therefore still gives ``clk_axi`` edges two ``clk`` cycles apart. The home node must toggle
``axi_phase`` in every cycle, during both resets too, because the AXI4-Lite interface resets
synchronously on ``clk_axi``.

Both resets are asynchronous at the pins and are synchronized inside the slice with two flip-flops
each, followed by a reset register. Their minimum lengths are:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what must be cleared
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 2 synchronizer stages, the reset register behind them, 2 stages of the reset pipeline to
       the banks and the one-edge synchronous reset of every register, with margin
   * - ``rst_axi_n``
     - 8 ``clk`` cycles (4 ``clk_axi`` cycles)
     - 2 synchronizer stages on ``clk`` and the synchronous reset of the AXI4-Lite interface on
       ``clk_axi``, with margin

A reset of the main domain alone (``rst_n``) clears the table, the CAM, the queues, the recall
buffer, the credit count and every register, ``CTRL.ENABLE`` included. Requests in flight get no
result, recalls in flight are dropped, and acknowledges and ``snp_credit`` are ignored. The mesh
stop's snoop port shares ``rst_n``. ``req_ready``, ``rsp_valid`` and ``snp_valid`` are low in
every cycle after the fourth rising edge of ``clk`` after ``rst_n`` falls. ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low from then until the main domain has left reset, and
rise within 4 ``clk`` cycles (2 ``clk_axi`` cycles) after ``rst_n`` rises. A transfer that the AXI4-Lite slave
accepted before gets its response, but its effect is not defined. After ``rst_n`` rises, every bank
writes its 256 sets to invalid, one set a cycle, and ``STATUS.INIT_DONE`` is set when all eight are
done. ``STATUS.INIT_DONE`` is set 262 or 263 cycles after ``rst_n`` rises, never sooner. ``snp_credit`` and ``ack_valid`` are ignored until then.
Software then writes the configuration and sets ``ENABLE``. Every acknowledge and ``snp_credit``
for a snoop sent before ``rst_n`` fell must reach the slice before ``STATUS.INIT_DONE`` is set, and
the mesh stop drops those that it holds when it is reset. Otherwise a late acknowledge could be
taken by a new recall that reuses its ``snp_id``.

A reset of the AXI4-Lite interface alone (``rst_axi_n``) clears only that interface: transfers in
progress are dropped without a response, and ``axi_bvalid`` and ``axi_rvalid`` are low from the
third ``clk_axi`` edge after ``rst_axi_n`` falls. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low from the third ``clk_axi`` edge after ``rst_axi_n`` falls until the slave
accepts transfers again. The registers and all traffic go on unchanged. The
slave accepts new transfers again within 4 ``clk_axi`` cycles after ``rst_axi_n`` rises. A master
may hold a valid from the first cycle after the reset, and it is accepted when the slave is ready.

Test
----

Every flip-flop except the synchronizers' is a scan flip-flop. With ``scan_mode`` high, the
reset registers behind the synchronizers take the ``rst_n`` and ``rst_axi_n`` pins, and with ``scan_en``
high the ``clk_axi`` gate and every other clock gate are open. Chain *n* runs from ``scan_in[n]``
through the two chains of bank *n* and then through a share of the top's flip-flops, those on
``clk`` ahead of those on ``clk_axi``, to ``scan_out[n]``. Shift runs at 100 MHz.
