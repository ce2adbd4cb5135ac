# Cunene-SF

Cunene-SF is the snoop filter and back-invalidation slice of one home node of a 32-core server
chip, in ASAP7 at 1.2 GHz. It tracks which cores hold each line in eight filter banks of 256 sets
by 16 ways, answers every lookup from the home node's cache pipeline with the line's sharers, and
recalls victim lines with back-invalidation snoops to the mesh stop. Each bank is a hardened
partition with eight 256x128 SRAM macros, instanced eight times in four mirrored pairs along a
north-south spine that holds the in-flight table, the recall buffer and the snoop issue.

![Routed top, run top_eco_7](doc/images/cunene_sf_routed.png)

*The routed top (run `top_eco_7`, the ECO on `top_route_17`): the eight banks in two columns of
four, the spine between them with the head and its two register files at the north end, the foot
band along the south edge with the foot's cells around the spine foot, and the north channel to
the mesh stop's pins at the northeast corner. The spine's long buses run on M5 (red) between their
planned repeaters. The routed bank is in `doc/images/sf_bank_routed.png` (`bank_route_21`, which
the ECO `bank_eco_2` kept unchanged).*

**Release 1.6: commit `0597c06` (tag `v1.6`), signed off at both levels in one run.** A fresh clone
of that commit beside the locked limits and bench, with an empty build folder, ran
`make signoff SIGNOFF_FLAGS=--release` in 59 minutes: the layout flow of both levels, the
gate-level simulations, the project's checks and `make bus-plan`, then SIGNOFF PASS for the bank
(29 checks) and for the top (30 checks, `record` 18 of 18, every locked goal met, the die
area of 191,960 um2 (at most 192,000) and 281.8 mW (at most 330) among them). The rebuilt final
DEFs have the same digests as the working copy's (top `94c412e5b3fb`, bank `fac46e431e04`), and
the bus plan's tables came out as committed (`runs/release_1_6.rst`). Commits after `0597c06`
record the release.

Release 1.6 changes the top's ECO and nothing else of the design: the RTL, the floorplan, the
placement, the routed top that the ECO starts from (`top_route_17`) and the bank are release
1.5's. The ECO's length step takes its nets from the planned buses' stage list
(`flow/cunene_sf/stage_nets.tcl`), which holds every net that `make bus-plan` traces on them, and
both measure a stage between the same pin places, from the driver's output pin to the farthest
load's input pin. The ECO lists the stages again after its last step and stops on any over 98 um.
The new top `top_eco_7` has four more repeaters than release 1.5's and no departure from the bus
plan. No ECO script left the flow: the slew and hold steps still run and add nothing on this
layout. Why release 1.5's top departed from the plan, and the runs, are in
`runs/top_bus_stages.rst`.

Release 1.5 is commit `15e73e4` (tag `v1.5`, `runs/release_1_5.rst`), which checks a replay in the
cycle after it becomes replay-ready, as the design plan's pipeline and the protocol models have
it (section RTL freeze, `runs/top_foot_replay.rst`). Release 1.4 is commit `7c7e4a6` (tag `v1.4`,
`runs/release_1_4.rst`). It held the top's long buses to their planned layers by a range of
routing layers for each long-run net (`runs/top_layer_trials.rst`). Release 1.3 is commit
`cb4baac` (tag `v1.3`, `runs/release_1_3.rst`), which lowered the foot band to 30.528 um and took
the die under 192,000 um2 (`runs/top_foot_trials.rst`). Release 1.2 is commit `79be4bc` (tag
`v1.2`, `runs/release_1_2.rst`), release 1.1 commit `5e02e03` (tag `v1.1`) and release 1.0 commit
`01f39b2` (tag `v1.0`). All stay buildable from their tags. `signoff/pending` is empty.

The hand-off views of both levels come from `make handoff` (integration notes, section Hand-off
views), the long buses are planned and measured in `doc/bus_plan.rst`, and the block's users
should start from `doc/integration.rst`.

### Moved since release 1.5

| figure | release 1.5 (`top_eco_6`) | release 1.6 (`top_eco_7`) | where |
|---|---|---|---|
| longest stage of a planned bus | 102.6 um measured between cells' corners (snoop, a register file's read data), a departure; 102.4 um between pins (snoop, from the recall register) | 98.0 um between pins (snoop), no departure | `make bus-plan` |
| nets in the length step's list / traced nets of the planned buses not on it | 3,577 / 1,695 of 4,811 (29 over 20 um) | 6,798 / none | ECO list, `make bus-plan` |
| ECO: length repeaters / hold buffers / threshold swaps / sized cells / clock delays | 42 / 0 / 60 / 15 / 1 | 46 / 0 / 61 / 15 / 1 | ECO reports |
| top cells after the ECO | 58,861 | 58,865 | final database |
| top stage report setup / hold, after the ECO | +5.7 / +5.3 ps | +5.6 / +5.3 ps | `eco_report.txt` |
| top sign-off setup / hold | +11.3 / +5.3 ps | +11.9 / +5.3 ps | sign-off `slack` |
| flat timing setup / hold | +3.6 / +5.3 ps | +3.6 / +5.3 ps | `make flat-timing` |
| insertion / skew over both levels' registers, slow | 577.8 / 51.4 ps | 577.7 / 51.3 ps | `make flat-timing` |
| bus plan tightest segment | +8.5 ps (acknowledge pins, and the credit pin) | +8.4 ps (acknowledge pins), credit pin +8.6 ps | `make bus-plan` |
| top power in `runs/signoff.csv` | 279.977 mW (release 1.4's) | 281.808 mW, with the workload's activity | full record run |
| mean clock arrival of the port budgets, slow / typical / fast | 541.5 / 416.0 / 344.6 ps | 541.4 / 416.0 / 344.5 ps | `make port-clock` |


### Power by group (release 1.2)

Grouped by `scripts/power_groups.py` from the sign-off runs' `power/instances.tsv`: release 1.1's bank rebuilt from tag `v1.1` (`signoff run --only power`, power 52.82 mW as released) and release 1.1's top record run of `top_route_11`, against the working copy's sign-off runs of `bank_eco_2` and `top_route_12`. Before is release 1.1, after is release 1.2.

*Power on the workload run*

| Group | Before (mW) | After (mW) |
|---|---|---|
| Macro clock pins | 25.80 | 3.76 |
| Macro access, less the clock pins | 0.08 | 0.08 |
| Added macro power of the specification | 24.00 | 24.00 |
| Clock tree (buffers and gates) | 0.73 | 0.64 |
| Flip-flops and latches | 0.73 | 0.70 |
| Combinational cells | 0.44 | 0.43 |
| Leakage, all cells and macros | 1.04 | 1.04 |
| **Total** | **52.82** | **30.63** |
| Sign-off power figure | 52.82 | 30.63 |

*Macro enable duty (fraction of cycles with ce_in high)*

| Macro | Before | After |
|---|---|---|
| `g_slice[0].u_slice.u_sram.u_macro` | 0.172 | 0.172 |
| `g_slice[1].u_slice.u_sram.u_macro` | 0.150 | 0.150 |
| `g_slice[2].u_slice.u_sram.u_macro` | 0.142 | 0.142 |
| `g_slice[3].u_slice.u_sram.u_macro` | 0.140 | 0.140 |
| `g_slice[4].u_slice.u_sram.u_macro` | 0.141 | 0.141 |
| `g_slice[5].u_slice.u_sram.u_macro` | 0.140 | 0.140 |
| `g_slice[6].u_slice.u_sram.u_macro` | 0.140 | 0.140 |
| `g_slice[7].u_slice.u_sram.u_macro` | 0.139 | 0.139 |
| Mean | 0.146 | 0.146 |
| Macro clock pins as run (mW) | 25.80 | 3.76 |
| Macro clock pins gated at this duty, Liberty estimate (mW) | 3.76 | 3.76 |

*Power on the workload run*

| Group | Before (mW) | After (mW) |
|---|---|---|
| Macro clock pins | 12.90 | 0.63 |
| Of these, register-file clock pins | 12.90 | 0.63 |
| Added macro power of the specification | 3.00 | 3.00 |
| Register files, less the clock pins | 0.00 | 0.00 |
| Banks, at the power of their own runs | 422.53 | 245.08 |
| Clock tree (buffers and gates) | 7.54 | 7.22 |
| Flip-flops and latches | 16.33 | 16.39 |
| Combinational cells | 6.88 | 6.81 |
| Leakage, all cells and macros | 0.39 | 0.41 |
| **Total** | **469.57** | **279.54** |
| Sign-off power figure | 469.57 | 279.54 |

*Lookup duty of each bank (fraction of cycles with lk_valid high)*

| Bank | Before | After |
|---|---|---|
| `u_bank0` | 0.111 | 0.111 |
| `u_bank1` | 0.113 | 0.113 |
| `u_bank2` | 0.117 | 0.117 |
| `u_bank3` | 0.111 | 0.111 |
| `u_bank4` | 0.118 | 0.118 |
| `u_bank5` | 0.107 | 0.107 |
| `u_bank6` | 0.114 | 0.114 |
| `u_bank7` | 0.110 | 0.110 |


## Targets and results

Figures come from the runs named; `runs/runs.csv` has every run. "Sign-off" is the installed
`signoff` command, which is the project's sign-off; only SIGNOFF PASS counts as signed off. The
layouts are `bank_eco_2` and `top_eco_7`. The sign-off figures are those of release 1.6's release
run (`runs/release_1_6_sf_bank.txt`, `runs/release_1_6_cunene_sf.txt`). The
stage, check and bus figures come from the working copy on the same layouts, whose final DEFs have
the same digests, and the release run repeated the project's checks and `make bus-plan`.

| target | limit | measured | where |
|---|---|---|---|
| bank sign-off, every check, func/shift/capture, slow/typical/fast | SIGNOFF PASS | PASS (29 checks, release bars) | release run of `0597c06`, `runs/release_1_6_sf_bank.txt` |
| bank setup / hold | >= 0 | +16.0 ps / +9.9 ps | same run (`slack`) |
| bank IR drop | <= 1.0% | 0.38% VDD, 0.36% VSS (2.66 mV) | same run (`ir`) |
| bank power (locked goal) | <= 36 mW | 30.51 mW | same run (`power`, `goals`) |
| top sign-off, every check | SIGNOFF PASS | PASS (30 checks, release bars) | the same release run, `runs/release_1_6_cunene_sf.txt` |
| top setup / hold, every mode | >= 0 | +11.9 ps / +5.3 ps | same run (`slack`) |
| top IR drop | <= 2.0% | 0.91% VDD, 1.02% VSS (7.1 mV), 200 bumps | same run (`ir`) |
| top DRC | no marker beyond a stock block's | no judged marker on the 395 windows checked, nor on a second draw of 395 (seed 23) | same run (`drc`); `signoff run --only drc --seed 23` in the working copy |
| top power (locked goal) | <= 330 mW | 281.8 mW | same run (`power`, `goals`), banks at 30.51 mW each from their own run |
| top die area (locked goal) | <= 192,000 um2 | 191,960.4 um2 (464.076 x 413.64 um) | sign-off `goals` |
| flat timing across both levels, slow and fast | >= 0 | setup +3.6 ps (bank 5's victim select), hold +5.3 ps (fast) | `make flat-timing` on `top_eco_7` |
| clock insertion / skew over both levels' registers | <= 650 ps / <= 120 ps | 577.7 ps / 51.3 ps (slow) | `make flat-timing` on `top_eco_7` |
| bank macro clock lead over the bank's registers, slow / fast | about 60 ps (`MACRO_CLOCK_LEAD`) | 71.9 / 25.8 ps, behind the gates | bank stage report of `bank_route_21` |
| long buses, every segment, setup and hold at slow and fast | >= 0 | all 73 segments positive; tightest the acknowledge pins, +8.4 ps setup, and the credit pin, +8.6 ps | `make bus-plan` on `top_eco_7`, `doc/bus_plan.rst` |
| long buses on their planned layers (run and entry layers) | >= 90% of each bus's long-run length | 100% on every bus; on the run layers alone 57 to 86% | `make bus-plan` on `top_eco_7` |
| longest stage of a planned bus, between the driver's and the farthest load's pins | <= 100 um | 98.0 um (snoop), no departure from the plan; every traced net of a planned bus on the length step's stage list | `make bus-plan` on `top_eco_7` |
| stages of the planned buses after the ECO's last step | none over the length step's 98 um | none of 6,798 nets | `build/cunene_sf/eco_stages.txt` (`make top-eco`) |
| hand-off views read back in OpenROAD, both levels, every corner and mode | pass | 18 of 18 sessions pass | `make check-handoff` in the working copy, on `top_eco_7` |
| mean clock arrival of the port budgets | reported | clk 541.4 / 416.0 / 344.5 ps (slow / typical / fast) | `make port-clock` on `top_eco_7` |
| request latency, farthest bank, no contention | <= 12 cycles | 9 | bench `test=latency` |
| recall latency, victim to first snoop | <= 8 cycles | 4 | bench `test=latency` |
| throughput at uniform addresses | >= 990 per 1,000 cycles on average | 994 (fewest in any 1,000-cycle window 990) | bench `test=workload` |
| SLVT share of cells | <= 28% | bank 0%, top 21.1% | `make vt-share` on the final databases |
| hold buffers, share of cell area | < 7% | bank 1.99%, top 1.05% | `make vt-share` |
| size, cells as placed, and macros | about 260,000 cells and 66 macros at `WAYS` = 16; the planned size corrected to the count (design plan, section Sizes) | bank 11,533, top 58,865, all 151,129 (eight banks and the top); 66 macros (64 SRAMs and 2 register files) | final databases of `bank_eco_2` and `top_eco_7` |
| outline | bank 19,820 to 19,940 um2, top <= 192,000 um2 | bank 214.056 x 92.88 um (19,881.5 um2), top 464.076 x 413.64 um (191,960.4 um2) | sign-off `goals` |
| bank starting utilization | 62% | 62.49% at the new cell count | `make utilization` |
| top plain channel | <= 12 um | 11.624 um | `make utilization` |
| first-level reduce within its channel's pair | >= 90% of its area | 100.0% | `make channel-cells` on `bank_route_21` |
| mutants | 26 of 30, 14 of 20 control | bank 30 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | release run of `0597c06`; survivors in `doc/verification.rst` |
| coverage, lines and branches | >= 90% | bank 100% / 100%, top 99.8% / 99.5% | same run |
| gated clock edges | one edge per enabled cycle, none otherwise | pass, 7 broken copies caught | `tests/clock_edges` (`make units`) |
| scan shift, every chain, both routed netlists | pass | pass, no wrong bit | `make scan-sim` in CI, `doc/gate_sims.rst` |
| equivalence with the RTL, both levels after synthesis and their final netlists in functional mode | proved | proved, all four (top's final netlist in 14 s) | `make equiv` on `bank_eco_2` and `top_eco_7`, in the working copy |
| router DRC markers after each stage that routes | none, unless `signoff/pending` lists them | none after the route of both levels and the top's length and setup ECO steps | marker count in `make final top-final` |
| control outputs known after reset, four-state | pass | pass on RTL, synthesized and routed top | `make reset-sim` in CI |
| protocol models | pass | both pass (231 s and 160 s) | `make model` in the working copy at `f316d2c`, `doc/models.rst` |
| must-fail tests of the project's checks | every case caught, real layouts pass | all ten scripts pass, 110 cases, among them the bus plan's new pin-table, stage-list and stage-check cases | `make check-tests` in the working copy on `top_eco_7` (32 minutes) |

## Open

- The bank's row of `runs/signoff.csv` at the release commit still held release 1.2's figures
  (30.635 mW, 995 requests per 1,000 cycles), within 2% of the release run's 30.513 mW and 994.
  A record run of the bank after the release renewed it (commit after `0597c06`), so the file at
  the release tag differs from the working copy in those two rows.
- The bank's pins moved along their band on the east edge against release 1.1 (110 of 154, up to
  4.03 um, 43 changed between M4 and M6); the outline is unchanged and the top was rebuilt on
  them. Fixing them at release 1.1's places missed setup in six of seven runs
  (`bank_route_22` to `bank_route_28`), because the victim select has too little margin for the
  placement to take a fixed pin order (`runs/bank_congestion.rst`, section Pin places).
- The victim select is still the bank's tightest path: +3.6 ps in the stage report and in flat
  timing, +16.0 ps in sign-off, which reads it about 12 ps looser.
- Flat timing's setup is +3.6 ps, on bank 5's victim select, and its hold +5.3 ps (fast). The
  acknowledge pins read +8.4 ps and the credit pin +8.6 ps, against +29.5 ps in release 1.4.
- The foot's timing since release 1.5 has no margin of its own: `req_ready` (+5.6 ps in the stage
  report of `top_eco_7`) and `hit_ahead` from the request pins (+16.4 ps flat in release 1.5, not
  read again on `top_eco_7`) get their last picoseconds from the ECO's threshold, sizing and clock
  steps. A shorter form of `hit_ahead` was not tried (`runs/top_foot_replay.rst`).
- Flat timing takes the port budgets' reference pin about 16 ps later than the top's own
  sessions, so the ECO works to 25 ps on those paths. The acknowledge inputs keep seven to nine
  hold buffers that the repairs before routing put in against the earlier reference; their fast
  hold is 45 to 56 ps in the routed top.
- The top's first global route ends 219 tracks over the router's adjusted capacity (68 in
  release 1.4), all in the foot band (M2 42, M3 3, M4 100, M5 1, M6 73); the spine, the pin bands
  and the north channel have none. Detailed routing ended with no marker. The band's overflow was
  not worked down. Earlier forms of the new foot, with more compares on the table's keys or a
  read-out of the CAM, put 2,255 to 23,392 tracks there (`runs/top_foot_replay.rst`).
- The routed top runs five ECO steps. The length step put 46 repeaters on nets of the planned
  buses' stage list whose driver's pin reached a load's pin over 98 um, most of them control nets
  with more than 24 loads that the plan leaves to the repairs; the plan's own trees could take
  those nets, which was not tried. The hold step adds nothing on this layout, and the slew step
  nothing since release 1.4.
- The stage list is wider than the bus plan's measured segments: it holds each bus's whole logic
  cone between its registers, and the foot's completion fan-out by the long-run group's name. Two
  of the 46 repeaters stand on completion nets (139.3 and 107.0 um) that no segment of the bus
  plan traces or times. The length step and the check after the ECO hold stages to 98 um, 2 um
  under the plan's spacing; stages are straight pin-to-pin distances, not routed lengths.
- On the run layers alone (M5 and M7 in the spine, M4 and M6 in the channel), without the entry
  layers, the buses keep 57 to 86% of their long-run length; the bar of the plan is on both
  together. No ranged net has wire under its range beyond pin access.
- The east part of the foot band (x 340 to 464 um) stays empty, as in release 1.2; the band's
  height is set by the foot region's reach and the die goal, not by its width.
- The foot's issue, return and completion registers stay free, beside the foot region in its
  lanes. A region of their own under the spine failed global route beside the planned repeaters
  (`top_grt_9`, `runs/spine_repeaters.rst`).
- The top's `drc` check runs the deck on a fifth of the die's 10 um windows (395 of 1,974), as
  the sign-off command does for a die of this size. Release 1.2's draw with seed 11 was stopped
  after 170 of 414 windows with no verdict. Release 1.3's draw with seed 13 and release 1.4's
  with seed 17, each in its release clone, passed on their 395 windows (`runs/release_1_3.rst`,
  `runs/release_1_4.rst`); release 1.5's layout was checked only by its release run's own draw.
  Release 1.6's passed on the release run's draw and on a second draw with seed 23 in the working
  copy (`signoff run --only drc --seed 23`, 1,408 s); the two draws may share windows, so together
  they cover at most 790 of the 1,974, and the rest were not checked.
- Each bank counts at the top with the power of bank 6's own run. The lookup duty of all eight
  banks is measured at the top (0.107 to 0.118), but the other banks' macro writes are not.
- Mutant survivors that no test at the ports reaches are listed in `doc/verification.rst`.
- The combined IR drop of both levels in the integration notes adds the worst node of each level,
  so it is an upper bound, and both analyses take the bumps as ideal supplies.
- The lock check is not applicable in a clone that does not stand beside the locked originals, as
  in CI.
- The top's Liberty view gives the reset pins setup and hold checks against `clk`, which the chip
  must set false (integration notes, section Hand-off views).

## RTL freeze

RTL freeze is declared at commit `c8a67b5`. The last changes were the AXI4-Lite readies on
`clk_axi` flip-flops (asked for by the placed top's three failing readies, -32.9 ps), the
assertions held off until a reset is seen (the bank's gate-level runs from all ones), and the reset
pins gated into the scan bypass by kept AND cells (the top's `crossings` check, rst_n into the
main reset register in func). Later RTL changes need a reason from a report, a review or a failing
test. These followed:

- The bank's assertions wait for four low edges of its reset in a row (commit `5121098`), because
  the top's gate-level runs of `top_route_4` failed from a random start when they armed on a single
  low edge. The change is outside synthesis, and neither netlist changed.
- Release 1.2 gates the clock pin of each bank macro by its read or write, and the read and write
  clocks of the head's two register files by their enables (`sf_sram_256x128`,
  `sf_regfile_64x64`). The reason is release 1.1's power report: the macros' and register files'
  Liberty charges every clock edge, enabled or not, which was 25.8 mW of a bank's 52.82 mW and
  12.9 mW of the top's own power, while a macro is enabled in about 15% of the workload's cycles.
- Release 1.2 splits the bank's B3 reduce into two levels in the same cycle
  (`sf_bank_reduce_channel` picks each channel's candidate, `sf_bank_reduce` the final way). The
  reason is the congestion trace of release 1.1 (`runs/bank_congestion.rst`): 903 nets went from
  the slice registers straight into gates that mix the four channels, which put 538 tracks of
  global-route overflow under the bank's middle macros. No register or cycle was added, and the
  locked testbench passes unchanged.

Release 1.3 changes no RTL at either level: it is a change of the top's floorplan, pins, bus plan
scripts and a slew ECO after routing. Release 1.4 changes none either: it is a change of the top's
routing plan (layer ranges for the long runs, trees within 94 um) and of the ECO steps after
routing.

Release 1.5 changes the foot (`sf_foot`, `sf_foot_port`, `sf_foot_table`, `sf_foot_check`,
`sf_foot_recall`, `sf_foot_result`, `sf_foot_cam`). The reason is a failing case at the foot's
ports: a replay was checked one cycle after the design plan's cycle, because it loaded the port
register one edge after its entry became replay-ready, so the protocol models' case "Waiters on
one set" gave Y's result at edge 18 and Z's at 27 instead of 17 and 25. No register or cycle was
added to any request's path; the foot's added registers hold terms a cycle ahead for `req_ready`.
The bank, the top's other units and the locked bench are unchanged, and the locked bench passes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`sf_pkg` holds the sizes and encodings) |
| `tb/` | top-level testbench, reference model, macro and clock-gate simulation models |
| `tests/` | unit benches, the scan shift and reset simulations, and the must-fail tests of the project's checks |
| `model/` | protocol models (Murphi), run by `make model` |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, placement and ECO scripts of both levels |
| `tools/` | the tool settings, the synthesis script and the tool versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of both levels, with the locked limits |
| `designs/` | design descriptions read by the sign-off tool |
| `scripts/` | the project's own checks (floorplan rules, slack gate, flat timing, shares, utilization), the port clock report, the bus plan's slack, the pin table, the congestion picture and the hand-off views with their read-back check |
| `doc/` | the specification (`interface.rst`, `plan.rst`), budgets, floorplan, bus plan, verification, review and integration notes |
| `runs/` | the runs table and the records of runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

The project needs the sign-off command `signoff` (the project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`, OpenROAD, Verilator 5, Yosys and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The
protocol models need Debian's `rumur` and run outside CI (`make model`). `build/` holds every result and is not committed.

`make ci` runs the sign-off command's quick checks of both levels (`lock`, `design`, `bench`,
`mutants` and `coverage`) beside the layout flow, which builds both levels to GDS from a clean
checkout, and then the unit benches, the early sign-off of both placed levels, the floorplan
rules, equivalence, the gate-level simulations, the project's checks and the slack gate, and aims at
half an hour: `.ci/run` in a fresh clone of `003eab3` with an empty build folder and an empty
`HOME`, with no other run on this machine, took 17 minutes 35 seconds. A failing check or negative stage slack stops it unless `signoff/pending`
lists that miss. Equivalence proves each level's netlist after synthesis and its final netlist
against the RTL, the final ones in functional mode (`make equiv`). After each stage that runs the
detailed router (the route stage of both levels and the top's ECO steps), the router's DRC markers
are counted, and any marker stops the flow before the next stage unless `signoff/pending` has a
row `LEVEL:drc` for it (`scripts/drc_markers.py`). The bank's ECO swaps cells in place and routes
nothing. The top's ECO ends with a list of the planned buses' stages, and any stage over the
length step's 98 um stops the flow (`eco_stages.txt`). `make signoff` builds both levels, runs
the gate-level simulations, the project's checks and `make bus-plan`, and then the whole sign-off
of the bank and of the top, one after the other (59 minutes in all from an empty build folder; the two sign-off runs take about 9 and 41 minutes at 6 and 12 cores). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the figures, and `SIGNOFF_FLAGS=--release` applies
the release bars. `make handoff` writes the hand-off views of both levels into `build/handoff/`
and `make check-handoff` reads them back in OpenROAD (integration notes, section Hand-off views).
`make check-tests` runs the must-fail tests of the project's checks, which take about an hour and
are not part of CI.
