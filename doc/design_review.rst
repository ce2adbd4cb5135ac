Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. Each row below is a case that broke the plan as first written, with
the fix that the plan now carries and the test or run that covers it. A later reading of the
plan added the rows marked R2. Where the covering test does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Lookup A to bank 2 issues in cycle 2, so it reads at edge 4 and writes at edge 7. Lookup C
       to the same bank issues in cycle 5 and reads at edge 7. The single-port macro gets a read
       and a write in one cycle.
     - serious
     - The scheduler never issues to a bank that took a lookup one or three cycles earlier. The
       bank asserts that no read falls in a write cycle.
     - pipeline model (gap rule switched off fails); bank and foot assertions; bench run
       ``conflicts`` with issue gaps of 1 to 4 cycles
   * - 2
     - R1 to line V waits on V's recall and R2 to V waits on R1. When the recall ends, R1 replays,
       matches R2 and waits again, and nothing wakes either. Three lines in one set hang the same
       way.
     - serious
     - A waiting request records the youngest older entry or recall that it matched and wakes
       only when that one clears. Replays are compared only with entries past the check and with
       the CAM.
     - pipeline model (predecessor rule switched off fails); bench run ``conflicts`` with three
       waiters on one line and on one set
   * - 3
     - The top's tree reaches the pair taps at about 230 ps and the bank registers at about
       430 ps, while the foot and head were balanced to the taps. Skew across the levels is 150
       to 200 ps against 120 ps.
     - serious
     - Every top register is balanced to the bank registers' arrival, with each bank clock pin's
       insertion given to the tree builder as a sink delay, and LVT clock buffers. Budget: 280 ps
       to the far tap and 250 ps in the bank, 530 ps against 650 ps.
     - ``make flat-timing`` on ``top_route_4``: 592.2 ps insertion and 48.1 ps skew over both
       levels' registers at the slow corner
   * - 4
     - Each bank has about 1,100 macro inputs that need 50 ps of hold, at about five buffers
       each, 12% of the bank's cell area against 7%.
     - serious
     - The macros hang on an early branch of the bank's tree, about 60 ps ahead of the registers
       that drive them.
     - ``make vt-share``: hold buffers 2.37% of the bank's cell area and 1.10% of the top's; hold
       slack +11.4 ps (bank) and +7.7 ps (top) in the whole sign-off runs
   * - 5
     - A lookup meets a sharer parity error while it also evicts a victim, or a non-allocating
       lookup meets one, and there is one recall index or none. A flipped tag bit recalls a line
       that no core holds and drops the real sharers.
     - serious
     - Every lookup holds a recall index. A lookup makes at most one recall. A way with bad state
       or sharers becomes the victim, is recalled from every core and is written invalid. The tag
       has its own parity bit, and a tag error is reported as uncorrectable with no recall.
     - bench run ``parity`` (tag error, sharer error, error during an eviction, hit on the bad
       way, both kinds at every way 0 to 15). Two bad ways in one set can't be made at the ports, so
       the bank's unit bench corrupts the macro model for them (two state or sharer errors, a tag
       error ahead of a lower state or sharer error, two tag errors).
   * - 6
     - The main reset alone, with 5 of 8 credits out. The counter resets to 8, the mesh stop
       returns 5 more, and 13 snoops can be sent into 8 buffers. Acknowledges for snoops sent
       before the reset can complete a reused recall.
     - serious
     - The mesh stop's snoop port shares the main reset, and ``snp_credit`` and ``ack_valid``
       are ignored from the reset until the sweep ends. An acknowledge for an inactive recall is
       counted as an error and dropped.
     - message model (shared reset switched off fails); bench run ``resets`` (main reset with
       credits out, acknowledges during and after it)
   * - 7
     - Software changes ``SLICE_ID`` from 5 to 6 in traffic, and later victims are rebuilt at a
       line that nobody holds. A ``NODE_ID`` change drops acknowledges in flight, and a credit
       write over-credits the mesh stop.
     - serious
     - ``SLICE_ID``, ``NODE_ID`` and the credit count can be written only while ``ENABLE`` is
       clear, and the reserve is range-checked (see also row R2-2).
     - bench run ``axi`` (writes while enabled get SLVERR and change nothing)
   * - 8
     - A malformed request needs a result cycle, but under full traffic every return cycle is
       taken by lookups.
     - minor
     - A malformed request takes an issue slot to no bank, which gives it a return slot.
     - bench runs ``errors`` and ``workload`` (malformed requests mixed into traffic)
   * - 9
     - With ``rst_n`` low and ``rst_axi_n`` high, an AXI write is accepted and lost.
     - minor
     - The AXI port accepts nothing while the main domain is in reset.
     - bench run ``resets`` (main reset alone with AXI traffic)
   * - 10
     - ``axi_phase`` high in two cycles in a row gives ``clk_axi`` edges 833 ps apart, and with
       ``axi_phase`` stuck during a reset the AXI domain never resets.
     - minor
     - The gate's enable is ``axi_phase`` and not the previous cycle's enable. ``axi_phase`` must
       toggle during both resets.
     - bench assertion on the gate and a directed step in run ``resets``
   * - 11
     - The bank's clock pin can't sit at the middle of its spine edge, because the outer macro
       covers M1 to M4 above the band.
     - minor
     - Every bank pin, the clock pin too, sits at the band's spine end on M4 and M6.
     - the project's floorplan check (pin sides and layers)
   * - 12
     - The bank's ``scan_mode`` input and the low bits of the AXI address would be unread
       inputs.
     - minor
     - ``scan_mode`` is not a bank port. Misaligned AXI addresses get SLVERR.
     - sign-off structure check; bench run ``axi``
   * - 13
     - ``WAYS`` nearest to 260,000 cells could come out odd, which breaks two ways per macro.
     - minor
     - ``WAYS`` takes even values only, and the bank outline follows it.
     - first synthesis count in the runs table
   * - 14
     - The AXI pins can't sit anywhere along the west edge beside a bank, because only M7
       crosses a bank, and 131 snoop and acknowledge pins need two layers in 12 um.
     - minor
     - AXI, reset and scan pins sit beside the foot band. Snoop and acknowledge pins use M4 and
       M6.
     - the project's floorplan check
   * - 15
     - Replays take the check from new requests, and a model of the check gives about 997
       requests per 1,000 cycles, not 1,000.
     - minor
     - The plan expects about 997, and the floor for the throughput figure is 990.
     - bench run ``workload`` (``requests_per_kcycle``)
   * - 16
     - The die figures did not add up (470 by 500 um).
     - minor
     - 464 by 502 um before core margins at the review. The built die is 464.076 by 433.35 um,
       because the bank came out 92.88 um tall (*Floorplan*, section Height).
     - top floorplan script
   * - R2-1
     - Core 5 misses on X, which takes the last way of a full set. Request B to another line of
       the set then evicts X, and the snoop reaches core 5 before its fill. Core 5 acknowledges,
       the recall completes, and the fill arrives afterwards, so core 5 holds X untracked.
     - serious
     - A core snooped while its own fill is outstanding acknowledges at once with "not held",
       drops that fill and asks again. The home node keeps the data until a fill is accepted.
       This is a rule for the cores and the home node, in the interface document.
     - message model (rule switched off fails)
   * - R2-2
     - With eight snoops in the mesh stop's buffers, software clears ``ENABLE`` and rewrites the
       credits as 8, so the next snoops overflow the buffers. A ``SLICE_ID`` change after
       draining still rebuilds old victims at the wrong line, and lines granted while disabled
       are missing later.
     - serious
     - ``ENABLE`` is set only, until ``rst_n``. ``SLICE_ID``, ``NODE_ID`` and the credits are
       then fixed from the first enable until a reset that also clears the banks.
     - bench run ``axi`` (clearing ``ENABLE`` gets SLVERR)
   * - R2-3
     - A full set with a sharer parity error in way 9. Core 3 misses on X, way 9 becomes the
       victim and is written invalid, and X is not recorded although its result returns. A hit on
       the bad way answers from corrupt sharers.
     - serious
     - Such a lookup gets no result. It writes only the bad way invalid, starts its recall and
       waits on it, and is then replayed. Requests that waited on it keep waiting.
     - pipeline model; bench run ``parity`` (result only after recall and replay)
   * - R2-4
     - At the top each bank is one abstract, so an IR run that knows only the top's own macros
       sees 3 mW of macro power and misses the banks' 192 mW of SRAMs and their logic.
     - serious
     - The sign-off tool's power check gives each hardened bank instance its own run's power,
       SRAMs included, so the top's drop analysis carries the banks' current.
     - sign-off ``ir`` at the top, which loads each bank with the 52.82 mW of its own run (422.6
       mW of the slice's 469 mW): 1.58% on VDD and 1.76% on VSS on ``top_route_4``, worst at a
       bank's own terminal, after the register files' grid and the M8 and M9 pitch were changed
       for it (``runs/top_route.rst``)
   * - R2-5
     - Top registers sit about 530 ps after the ``clk`` pin. If output budgets counted from the
       pin, a result would be due before its register is clocked. Added I/O latency makes sign-off
       pass without binding the neighbours.
     - serious
     - Port budgets count from the mean clock arrival at the slice's port registers, and the
       integration notes require the cache pipeline's and mesh stop's registers to be clocked at
       that arrival, per corner, with the figures of ``make port-clock``.
     - sign-off ``sdc`` and ``clocks`` (port registers near the mean); ``make port-clock``, whose
       slow, typical and fast arrivals stand in the integration notes

Release 1.2 gates the clocks of the bank's macros and of the head's register files by their
enables and splits the bank's reduce into two levels. That change was read the same way against
the requirements and the released design before it was made, and the rows below are its
findings, with the runs that now cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The macros hang on an early branch 60 ps ahead of the registers' mean, which the B1 to B2
       read path and the macros' 50 ps input hold need. With a gate in front of each macro, the
       detach step of the bank's tree finds no macro clock pin on the source net and stops the
       stage. Balancing the macros with the registers instead cost -4.8 ps of setup and 1,477
       hold buffers at release 1.0.
     - serious
     - Each gate stands on the early branch: the branch drives the gate and the gate its macro.
       The detach step takes the gates' clock pins, and the lead is tuned at the macro pins,
       behind the gates. The branch lost its top stage to keep the lead with the gate's delay
       in it.
     - bank clock report (lead 65.4 ps slow and 19.9 ps fast at the tree, 71.9 and 25.8 ps
       routed, ``bank_route_21``); bank sign-off setup +16.0 ps and hold +9.9 ps; hold buffers
       1.99% of cell area
   * - 18
     - The wrapper's ``ICGx1`` into a macro's 25 fF clock pin takes about 180 ps and gives a
       357 ps edge at the slow corner, past the constraints' 320 ps and the macros' 227 ps. The
       lead becomes a lag of about 120 ps.
     - serious
     - The floorplan script swaps each macro's gate, and each register file's, for
       ``ICGx8DC_ASAP7_75t_L`` (about 30 ps and a 37 ps edge into 23 fF) and fixes it beside the
       clock pin. The RTL keeps ``ICGx1``, whose model the locked bench uses.
     - sign-off ``electrical`` and ``clocks`` at both levels; flat timing insertion 581.1 ps
       (``top_route_12``)
   * - 19
     - The top's clock-gate script keeps only register sinks below a gate, so a gate that drives
       only a register file gives an empty list and divides by zero. The register files lead the
       registers by 12 ps, and their read path and write-pin hold can't take an unsized gate's
       delay.
     - serious
     - The script counts register-file pins as sinks, aims a register file's gate 12 ps ahead of
       the registers' mean from an earlier net of the tree (tap nets included), and the gates
       are sized and fixed by the floorplan. ``make bus-plan`` times the recall's write enable
       into the write gates and the register files' read data into the head.
     - top clock report (the four gates within 8.3 ps of their aim, ``top_cts_9``); bus-plan
       segments into and out of the register files; sign-off slack
   * - 20
     - The bank's three surviving mutants of release 1.1 all lay in the reduce, and the new
       reduce draws them again. An extra bench does not count at a release, and the testbench is
       locked.
     - serious
     - Bench, mutants and coverage of both levels ran on the new RTL before any layout. A
       survivor that the locked bench can't reach gets a case in the bank's unit test.
     - sign-off ``mutants`` on the new RTL: bank 30 of 30 and 19 of 20, top 29 of 30 and 19 of
       20; the bank's control survivor (a state or sharer error taken ahead of a tag error in
       another way) caught by ``tests/bank``
   * - 21
     - Lowering the foot band invites holding the foot's issue, return and completion bus
       registers at the foot, so that the lower spine carries only stations and repeaters. That
       is the layout of ``top_grt_9``, where 2,278 nets had to cross the lower spine's edge
       against 1,952 tracks and global routing failed. A lower band does not widen the spine,
       and the regions are built before the repeaters, which start from each register's place.
     - serious
     - The bus registers stay free, as in release 1.2. The foot's region leaves a 4 um lane
       along each bank edge of the spine for them, because the placer keeps every cell that is
       not a member out of a region.
     - first global route of the top (``top_grt_14``): 141 tracks over the cut capacity in the
       spine's lowest 115 um, against 1,199 in release 1.2
   * - 22
     - At a 30.528 um band the rows stop 2 um under the banks (28.5 um), and the foot's cells
       that stood beside the spine in the band's upper 19.4 um must move. The floorplan's own
       spread model (5,000 um2 at 0.6) gives a region 292 um wide and a farthest cell 175 um
       from the spine foot, against 133 um. The one-cycle check kept +45.6 ps at the first
       placement trials at about 0.78 ps per um, a foot region along the band once lost about
       850 ps, and the locked bench fixes 9 cycles, so no station can be added.
     - serious
     - The foot's area is measured by unit first (``make foot-report``). Its region takes the
       band's rows and the spine's lowest rows together, centred on the spine foot, with both
       parts sized to the same reach (137 um at density 0.55). A placed trial at the chosen
       height, read at the check, the port paths and the AXI paths, came before the rest of the
       top was rebuilt.
     - placed trials ``top_place_16`` and ``top_place_17`` (in-flight check +41.4 and +56.7 ps,
       against +18.4 in release 1.2); sign-off setup and hold; locked bench latency
   * - 23
     - The bus plan's trunks and corridors are typed numbers. At 413.64 um the channel trunk
       (y 428.4 um) and the channel's M2 corridor (421.44 to 433.35 um) lie off the die, so the
       snoop, acknowledge and credit repeater trees step toward points off the die, and the
       spine's M3 corridor misses its lowest 19.4 um, the part at its routing limit.
     - serious
     - The trunks and corridors name the floorplan feature that they follow and are placed on
       the database by the scripts that read them. ``make bus-plan`` fails on a trunk or corridor
       outside the die or over a bank.
     - ``make bus-plan`` on the new top; its must-fail cases ``off_die`` and ``over_banks`` in
       ``tests/bus_plan``
   * - 24
     - The die height is the band, the pairs and a 12.0 um channel rounded down to rows. With a
       30.528 um band that gives 1,533 rows and 464.076 x 413.91 = 192,086 um2, over the
       192,000 um2 goal.
     - minor
     - The channel setting is 11.6 um, which gives 1,532 rows, a channel of 11.592 um and
       191,960 um2.
     - sign-off goal ``die_area_um2``
   * - 25
     - The plan said that the band and the channel share 42.1 um. 192,000 / 464.076 is
       413.73 um, which leaves 42.21 um, and 42.12 um holds only after rounding to rows.
     - minor
     - The floorplan document states the row-rounded figure.
     - none needed
   * - 26
     - A layer range on every net that the bus measurement traces takes in the acknowledge pins'
       segment, 325 nets of 1.4 um on average with 63% of their wire on M2 and M3. ``ack_node[3]``
       into its mesh register, at +0.8 ps in flat timing, runs through ten of them (pin, port
       buffer, eight hold buffers) driven mostly by RVT ``BUFx2`` at about 3.7 ps/fF. Four more
       cuts and two landing shapes on each net cost about 1 ps, so the path would end near -0.1 to
       -0.7 ps, where sign-off reads +18.1 ps and would not catch it.
     - serious
     - Only long runs get the range: the planned trees, the nets into and out of them, and the
       other nets of the buses whose driver reaches its farthest load over 20 um. The port
       segments' short nets stay free, and the share is measured over the same long-run nets.
     - ``make flat-timing`` (``ack_node[3]`` at the slow corner); ``make bus-plan``; the stage
       lists ``long_nets_<stage>.tsv`` with each net's reach
   * - 27
     - Traced from the recall register and the register files, the snoop bus misses ``snp_node``
       (the configuration's node ID at the foot) and the queued ``snp_id``. Of the 210 planned
       snoop repeaters of release 1.2, 148 count as recall's other buffers in the register files'
       segment, 2 in the snoop segment and 60 in neither.
     - minor
     - The snoop bus is traced backwards from the snoop output registers to every register that
       feeds it, and the register files' read data into the head counts as snoop.
     - ``make bus-plan``: the snoop's planned repeaters found equal the repeater table, and recall
       has no ``channel_snoop_`` cell
   * - 28
     - With the corridors' cuts gone, long nets outside the seven buses go unsteered onto M3
       (36.3 ohm/um against 19.3 on M5 and 12.5 on M7): the return registers' outputs to the
       result registers, the completion registers' outputs, the configuration's nets to the head,
       ``init_done``, the bank resets and the scan joins.
     - minor
     - Those nets over the 20 um floor get the range too, as groups of the plan file.
     - the layer check after the detailed route and the ECO; ``make foot-report`` classes
   * - 29
     - The range is set before the global route, but the detailed route and the slew ECO run in
       sessions of their own, and the layout tool keeps a range only as far as it can. A share
       measured on the range itself only shows that it was obeyed.
     - minor
     - The range is set at placement, kept with the nets in the database, and set again in every
       session that routes or repairs the top. A check after the detailed route and after the ECO
       lists the ranged nets with wire under their range beyond pin access. The share on the run
       layers alone is reported as well.
     - ``routed_layers.txt`` and ``eco_layers.txt`` of ``make top-final``; ``make bus-plan``
   * - 30
     - With the cuts removed, a flow run under another layout tool, with the hook variable empty,
       would route the buses freely, and the net query, which is the project's own logic, would
       sit with the tool's settings.
     - minor
     - The flow finds and writes the list of ranged nets, and the hook only applies the range.
       With the hook variable empty the global route keeps the corridors' cuts.
     - the stage logs' ``long_nets:`` lines by bus; the global route's fallback branch, taken with
       ``NET_LAYERS_TCL`` empty
   * - 31
     - The plan's capacity figures were off. The return bus is not 102 nets a segment, since the
       OR chain is one level deep for banks 0 to 3 and two for banks 4 to 7 and bank 0's own
       return nets run over 100 um up the spine, so the lowest segment carries about 350 to 450
       long runs. The pin band is 8.28 um, not 9 um, and mirrored return pins carry different
       nets, so they share a track only where their turns don't overlap.
     - minor
     - The floorplan and bus plan documents give the corrected figures: about 679 free M5 and
       497 free M7 tracks in the spine, 172 M4 and 129 M6 in a pin band and 241 M4 and 154 M6 in
       the channel, so capacity still holds.
     - the first global route's overflow in the lower spine, each pin band and the channel
       (``runs/top_layer_trials.rst``)
   * - 32
     - Trees are planned before the setup repair and legalization, which moved two planned snoop
       stages to 101.6 and 100.2 um in release 1.2, and a recall net just under the spacing had no
       tree and reached 109.7 um in release 1.3. The repeater script also marked each tree's nets
       dont_touch, which would shut the hold repair out of the recall endpoints, where 70 hold
       buffers stand.
     - minor
     - Trees are planned for nets over 94 um, with 94 um stages and 91 um steps, and their nets
       are left open to the repairs. Only the repeaters are kept.
     - the repeater check (no stage over 100 um); recall hold at the fast corner with its hold
       buffer count
   * - 33
     - A replay loaded the port register one edge after its entry became replay-ready, so it was
       checked one cycle later than the plan's pipeline and the protocol models have it. In the
       models' case "Waiters on one set" Y left at edge 18 and Z at 27 instead of 17 and 25, and a
       chain of waiters on one set gave results 9 cycles apart.
     - major
     - The entry that is replay-ready at the next edge loads the port register at that edge, and
       ``req_ready`` is low in the cycle before. The wake-ups and the compares that decide a
       wake-up in the check cycle are formed a cycle ahead, so that ``req_ready`` keeps its port
       budget. The plan and the models are unchanged.
     - the foot's unit bench, six cases at the foot's ports (verification plan, section Replay
       timing at the foot); the foot's assertions on ``req_ready``; ``runs/top_foot_replay.rst``
