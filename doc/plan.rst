Cunene-SF design plan
=====================

Cunene-SF is the snoop filter and back-invalidation slice of one home node on a 32-core server
chip, one of 32 slices, built in ASAP7 at 1.2 GHz (833.33 ps). What it does at its ports and
registers is in the interface document (*Cunene-SF interface*). This plan is the specification of
how it is built: its levels, pipeline, internal buses, floorplan, clocking and the sizes and
margins that follow from them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - top: foot, spine, head, configuration
     - ``cunene_sf``
     - 1
   * - filter bank, hardened partition
     - ``sf_bank``
     - ``u_bank0`` to ``u_bank7``

Bank *b* sits in pair *b*/2, counted from the south. Even banks are in the west column (R0) and
odd banks in the east column (MY, the mirror image of the west partner). ``WAYS`` in ``sf_pkg``
sets the size (16 planned, even values from 8 to 16 accepted). The top instantiates the bank with
no parameter override.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - contents
   * - ``sf_foot``
     - request port, in-flight table, one-cycle check, victim CAM, replay queue, recall indexes
       with the reserve, per-bank issue queues, slot scheduler, result assembly
   * - ``sf_head``
     - recall buffer state, recall context in two ``sf_regfile_64x64``, snoop queue with credits,
       acknowledge checking, completion
   * - ``sf_config``
     - the registers of the interface document, in the main domain
   * - ``sf_axi_slave``
     - the AXI4-Lite protocol, in the ``clk_axi`` domain
   * - ``sf_clock_reset``
     - ``clk_axi`` gate, reset synchronizers, scan bypass of the resets, reset pipeline to the
       banks
   * - ``sf_bank``
     - eight macro slices, the reduction, row merge and write, sweep after reset
   * - wrappers
     - ``sf_sram_256x128``, ``sf_regfile_64x64``, ``sf_clock_gate``, ``sf_sync``

Pipeline
--------

Each row of the table below is one register stage on the path of a request to any bank, counted
in cycles from the edge at which the request was accepted.

.. list-table:: Request pipeline
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - register
     - work in the cycle before
   * - 0
     - port register (foot)
     - handshake
   * - 1
     - table entry written (foot)
     - the one-cycle check of the port register, or of a replay, against the table and the CAM
   * - 2
     - issue register, drives the lookup bus (foot)
     - the slot scheduler picks one queue head
   * - 3
     - B0, lookup input register (bank)
     - lookup bus up the spine
   * - 4
     - macros sample the row address (B1)
     - address to all macros
   * - 5
     - B2, slice registers (bank)
     - per-macro parity, two tag compares, two sharer counts; the row is held
   * - 6
     - B3, reduction registers, drive the return bus (bank)
     - hit, first invalid way or fewest sharers, bad way; new entry, chosen way and victim
   * - 7
     - foot return register; B4 row write in the bank, merged from the held B2 row
     - return bus down the spine
   * - 8
     - result register, drives ``rsp_*``; CAM entry; head recall register
     - result assembly, victim line rebuild, recall bus up the spine
   * - 9
     - result sampled by the cache pipeline; head snoop register, drives ``snp_*``
     - snoop built from the recall register (bypass of the context macro)
   * - 10
     - snoop sampled by the mesh stop
     -

The request latency is therefore 9 cycles against the bound of 12, and the recall latency, from
the reduction register that chose the victim (edge 6) to the mesh stop's sample (edge 10), is 4
cycles against 8. A spine station costs one cycle of each bound that crosses it.

Foot
----

The foot holds a table of 32 entries. Every accepted request takes a free entry at edge 1 and keeps
it until its result leaves. An entry holds the line, opcode, core, transaction, its bank and set,
its recall index, and one of these states: waiting (with its predecessor), replay-ready, queued
for issue, in flight (issued, lookup not yet returned), or answered at the foot.

The check of one request per cycle compares:

- its bank and set with every entry whose lookup has not yet returned with a result (waiting,
  replay-ready, queued, in flight, or in the return register with or without a result; a lookup
  that found a state or sharer parity error stays in this compare while it goes back to waiting);
- its line with every valid CAM entry (victims under recall).

Two requests to one line always share a bank and set, so the bank-and-set compare covers the line
compare too, and the foot compares table entries by bank and set alone. The CAM holds the tag, set
and bank of each victim (37 bits), because every line that reaches it carries this slice's
number.

A new request is compared with every entry. A replay is compared only with entries that are
queued or in flight, and with the CAM, never with entries that are waiting or replay-ready, so
waiting requests can't block each other. If anything matches, the request waits. It records the
youngest older matching entry as its predecessor, or, if no entry matches, the recall that
matched. A waiting entry becomes replay-ready when its predecessor entry's lookup returns with a
result, or when its predecessor recall completes. The completion bus is registered at the foot's
input, so a completion wakes its waiters one cycle after it leaves the head. An age matrix over the
32 entries gives "youngest". A request whose predecessor returns with a result, or completes, in the very cycle of
its check goes straight to replay-ready, so no wake-up is lost.

Replay-ready entries go to the check ahead of the port register, oldest first. A replay that
passes takes any free recall index. A new request that passes takes one only if more than
``RECALL_RESERVE`` are free, and ``req_ready`` is computed from registered state so that the port
register is never overwritten. A malformed request passes the check without compares and is
queued for an issue slot to no bank.

The scheduler issues one queue head a cycle. A bank that took a lookup one or three cycles earlier
is not eligible, because the bank reads at B1 and writes the same macro at B4, three cycles later,
and a single-port macro can't do both in one cycle. The per-bank queues and the queue for
malformed requests are served oldest first among eligible ones. Because the bank pipeline has a
fixed depth, issuing one lookup a cycle also gives each its own return cycle on the shared return
bus. The foot keeps the entry number of each issue in a five-stage delay line, so the return bus
carries no tags.

When the return register holds a result, the result register is loaded at the next edge with the
entry's transaction, core and the status, and the entry is freed. If the lookup made no recall, its
recall index is freed too. If it made a recall (a victim, or a bad state or sharer parity), the
victim line is rebuilt from the victim tag, the entry's set and bank and ``SLICE_ID``, written into
the CAM at the recall index, and sent up the recall bus, all at that edge. A lookup with a bad
state or sharer parity gets no result: its entry becomes waiting on its own recall, and the
entries waiting on it keep waiting.

Bank
----

The bank keeps one row of each macro per set. Macro *m* holds ways 2\ *m* (bits 63:0) and
2\ *m*\ +1 (bits 127:64). A lookup reads all macros at the set's row at B1 and writes at most one
macro's merged row at B4, in the odd cycle between reads. The bank asserts that no read falls in a
write cycle, and that no lookup reads a set whose write is still pending. After ``rst_n``, it
writes every row of every macro to zero, one row a cycle, and then raises ``init_done``.

Each macro's clock pin is driven by its own ``sf_clock_gate``, enabled by that macro's read or
write of the same cycle, the signal that also drives its ``ce_in``, so the pin toggles only in a
cycle in which the macro is read or written. The macros get a gate each because no two share an
enable: all read together, but a lookup writes only one (the sweep after reset writes all of
them in the same cycles). The gate's test enable is ``scan_en`` (see
Clocks and resets).

The B2 slice of each macro checks the parity of both ways, compares both tags and counts both
ways' sharers, and holds the row in clock-gated registers for the merge. The B3 reduction picks, in
this order, the lowest way with a tag parity error, the lowest with a state or sharer parity error,
the hitting way, the lowest invalid way, and the way with the fewest sharers (lowest index on a
tie), and registers the new entry, the chosen way and the return. It does so in two levels in the
same cycle. A channel is the two macros that face each other across the channel between them,
which is four ways (ways 4\ *c* to 4\ *c*\ +3 in channel *c*). Each channel's
``sf_bank_reduce_channel`` picks its own candidate in the same order and sends the second level
its flags (any tag error, any state or sharer error, any hit, any invalid way), the candidate's
way within the channel, its fewest-sharers key, the candidate's tag, sharers and the high bit of
its state, and the lowest hitting way's state and sharers, 105 wires in all. The hitting way's
fields go separately because the new entry of a hit is the bank's longest path, and the
candidate's pick waits for the key compare. The second level takes the lowest channel that has the kind of way that the order
picks, or in a full set with no error and no hit the channel with the smallest key (lowest channel
on a tie), which gives the same way as one reduce over all ways, since the lowest way of a kind
lies in the lowest channel that has one. Each slice keeps its own copy
of the lookup's tag, registered at B1, so the compares start from local flip-flops, and in the B4
cycle it merges the new entry into its held row in front of the macro's write data.

Spine buses
-----------

Each bus has one driver a cycle. Return outputs of a bank are zero while ``rt_valid`` is low, so the
top combines the eight banks' returns with an OR along the spine.

.. list-table:: Lookup bus, foot to banks (edge 2 to 3)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``lk_valid``
     - 1 per bank
     - lookup for this bank
   * - ``lk_set``
     - 8
     - set
   * - ``lk_tag``
     - 26
     - tag
   * - ``lk_op``
     - 2
     - 0 READ_SHARED, 1 READ_UNIQUE, 2 EVICT, 3 QUERY
   * - ``lk_core``
     - 5
     - core
   * - ``lk_inject``
     - 2
     - parity injection type

.. list-table:: Return bus, banks to foot (edge 6 to 7)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rt_valid``
     - 1
     - a lookup returns
   * - ``rt_hit``
     - 1
     - the line hit
   * - ``rt_alloc``
     - 1
     - a way was allocated
   * - ``rt_sharers``
     - 32
     - sharers before the update on a hit, else 0
   * - ``rt_err_tag``
     - 1
     - a way's tag parity failed; it was written invalid
   * - ``rt_err_row``
     - 1
     - a way's state or sharer parity failed; it is the victim and the request must replay
   * - ``rt_way``
     - 4
     - the way that hit, was allocated or was bad
   * - ``rt_vic_valid``
     - 1
     - a victim is recalled
   * - ``rt_vic_tag``
     - 26
     - victim tag, or the bad way's tag as read on a tag parity error
   * - ``rt_vic_sharers``
     - 32
     - snoop targets: the victim's sharers, or all ones for a parity recall
   * - ``rt_vic_opcode``
     - 2
     - snoop opcode: 1 SHARED victim, 2 UNIQUE victim, 3 parity recall

.. list-table:: Recall bus, foot to head (edge 7 to 8)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rc_valid``
     - 1
     - a recall starts
   * - ``rc_index``
     - 6
     - recall index
   * - ``rc_line``
     - 42
     - victim line
   * - ``rc_targets``
     - 32
     - snoop targets
   * - ``rc_opcode``
     - 2
     - snoop opcode
   * - ``rc_entry``
     - 5
     - table entry of the lookup that made the recall, kept in the context for the error capture

.. list-table:: Completion bus, head to foot
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cp_valid``
     - 1
     - a recall completed
   * - ``cp_index``
     - 6
     - its index

Head
----

The head keeps, for each recall index, an active bit, a sent bit and the 32-bit vector of targets
that have not yet acknowledged. The context (line, targets, opcode, entry) is written into the two
``sf_regfile_64x64`` at the recall register's edge. The snoop queue holds recall indexes in start
order. When the queue is empty and a credit is held, the snoop is built straight from the recall
register; otherwise the queue head's context is read from the register files and the snoop leaves
a cycle later. The read clock and the write clock of each register file are driven by their own
``sf_clock_gate``, enabled by the read enable and the write enable of the same cycle, with
``scan_en`` as the test enable. An acknowledge that passes its checks clears its target's bit, and when the vector
becomes zero the head sends the index down the completion bus and clears the active bit.

Configuration and events
------------------------

``sf_config`` holds the registers in the main domain and gives the foot ``cfg_enable``,
``cfg_slice_id``, ``cfg_reserve`` and ``cfg_inject``, and the head ``cfg_enable``, ``cfg_node_id``
and ``cfg_credits``. The foot raises ``inject_taken`` in the cycle in which a lookup takes the
injection. Event pulses from the foot (``ev_request``, ``ev_hit``, ``ev_recall``, ``ev_replay``,
``ev_request_error``, ``ev_parity_error`` with bank, set, way, kind and tag) and from the head
(``ev_ack_error`` with the acknowledge's fields) drive the counters and the error capture. The
foot reports its free recall indexes and the head its credits for ``STATUS``.

``sf_axi_slave`` runs on ``clk_axi``. It passes one register access at a time to ``sf_config``
with a request that is stable for a whole ``clk_axi`` cycle and a toggle, so the main domain sees
each access exactly once, and takes the response back in the same way. Both clocks come from one
source with a fixed phase, so these paths are timed as ordinary synchronous paths.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk``
     - port ``clk``, southwest corner
     - 833.33 ps
   * - ``clk_axi``
     - ``clk`` through the ``sf_clock_gate`` in ``sf_clock_reset``, enabled by ``axi_phase`` and
       not the previous cycle's enable
     - 1666.67 ps

The modes are ``func`` (``scan_mode`` 0, ``scan_en`` 0), ``shift`` (``scan_mode`` 1, ``scan_en``
1, ``clk`` at 10 ns) and ``capture`` (``scan_mode`` 1, ``scan_en`` 0, at the functional period). In
shift the ``clk_axi`` gate is open, so every register shifts on ``clk``.

Every clock gate of the design takes ``scan_en`` as its test enable, the gates of the bank's
macros and of the head's register files too. In shift every gate is open, so the macro and
register-file clocks run every cycle, as before they were gated. Their enables then come from
flip-flops that are shifting, so the macros and register files read and write arbitrary rows in
shift, which no chain observes, since no chain passes through them and no register captures
functional data in shift; what they hold after shift is undefined, as it is after power-up. With
``scan_en`` as the test enable, each gate's latch is open in every shift cycle and at the capture
edge holds the enable that the chains loaded, so the gates are in a known state at every edge. In
capture (``scan_en`` 0) each macro and register-file clock pulses only where the loaded enable
asks for it, as in functional operation, so capture tests the enables and the gates. A test pin
alone could not keep the macro clocks off in shift, because the enables come from shifting
flip-flops. Keeping them off in shift would need each enable gated by ``scan_en`` as well, a gate
on the enable path that buys only shift power, which no limit asks for, so it was not added.

``rst_n`` and ``rst_axi_n`` are each synchronized by an ``sf_sync`` on ``clk`` near the west edge.
The synchronized main reset is the synchronous reset of the top's main-domain registers and
reaches each bank through a two-stage reset pipeline, whose first stage is shared and whose second
has one flip-flop for each bank, placed beside that bank's ``rst_n`` pin, so the bank's ``rst_n``
port is a synchronous input. The synchronized AXI reset is registered once more on ``clk_axi`` for
the slave. In ``scan_mode`` the reset registers behind the synchronizers take the pins instead, through an AND2x2 cell with ``scan_mode`` that synthesis keeps, so the pins reach only those flip-flops and the synchronizers' first stages, and with ``scan_mode`` low no gate that a pin can glitch feeds a reset register. The AXI4-Lite readies come from a ``clk_axi`` flip-flop that takes the main reset register's next value, so they leave the whole output budget to the wire.

Sizes
-----

The requirements gave about 260,000 cells for the slice at 16 ways and 165,000 at 8 ways, which
is about 1,500 cells a way, 27,000 a bank and 44,000 for the top. The first synthesis at 16 ways
(run ``bank_synth_1`` in the runs table) counted 7,585 cells in a bank, 8,469 once the slow
three-input full adder was barred from the parity trees (``bank_synth_3``), and a trial synthesis
of the top counted about 44,000. The slice is therefore about 112,000 cells before scan, clock
tree and repair, and the bank is a third of the planned size because its state sits in the
macros and not in flip-flops. ``WAYS`` takes the even value within 8 to 16 nearest to the planned
260,000 cells, which is 16, and the planned size is corrected to the count rather than grown to
meet it.

The bank's outline follows from its macros. Eight macros of 16.72 um with four pair channels
fill the width of 214.056 um. At 62% starting utilization (the synthesized cells and macros over
the core), the height is 92.88 um: the 84 um macro row and a band of 8.88 um along the
south edge, in place of the 110 um and 26 um first planned.

RTL freeze
----------

The RTL is frozen at commit ``c8a67b5``, after the routed top's sign-off runs asked for the last
changes: the AXI4-Lite readies on ``clk_axi`` flip-flops, assertions held off until a reset has
been seen, and the reset pins gated into the scan bypass by kept AND cells. Later RTL changes need
a reason from a report, a review or a failing test. One such change followed: the top's gate-level
runs on ``top_route_4`` failed from a random start because the bank's assertions armed on a single
low edge of its reset, so they now wait for four in a row, as the other units' did (commit
``5121098``). It touches only code outside synthesis, and neither netlist changed.
