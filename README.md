# Cunene-SF

Cunene-SF is the snoop filter and back-invalidation slice of one home node of a 32-core server
chip, in ASAP7 at 1.2 GHz. It tracks which cores hold each line in eight filter banks of 256 sets
by 16 ways, answers every lookup from the home node's cache pipeline with the line's sharers, and
recalls victim lines with back-invalidation snoops to the mesh stop. Each bank is a hardened
partition with eight 256x128 SRAM macros, instanced eight times in four mirrored pairs along a
north-south spine that holds the in-flight table, the recall buffer and the snoop issue.

![Routed top, run top_eco_3](doc/images/cunene_sf_routed.png)

*The routed top (run `top_eco_3`, the ECO on `top_route_16`): the eight banks in two columns of
four, the spine between them with the head and its two register files at the north end, the foot
band along the south edge with the foot's cells around the spine foot, and the north channel to
the mesh stop's pins at the northeast corner. The spine's long buses run on M5 (red) between their
planned repeaters. The routed bank is in `doc/images/sf_bank_routed.png` (`bank_route_21`, which
the ECO `bank_eco_2` kept unchanged).*

**Release 1.4: commit `7c7e4a6` (tag `v1.4`), signed off at both levels.** A fresh clone of that
commit beside the locked limits and bench, with an empty build folder, ran
`make signoff SIGNOFF_FLAGS=--release` in 93 minutes: SIGNOFF PASS under the release bars for the
bank (29 checks, record 17 of 17) and for the top (30 checks, record 18 of 18), with every locked
goal met, the top's die area of 191,960 um2 (at most 192,000) and 279.98 mW (at most 330) among
them (`runs/release_1_4.rst`). The rebuilt final DEFs have the same digests as the working copy's
(top `21fdd405bb5f`, bank `fac46e431e04`). Commits after `7c7e4a6` record the release.

Release 1.4 holds the top's long buses to their planned layers by a range of routing layers for
each long-run net, in place of the capacity cuts over the spine and the north channel that
release 1.3 used. The RTL, the bank, the outline, the pins and the locked limits and bench are
those of release 1.3. The flow lists the long runs on the database at placement and again in every
session that routes or repairs the top (every net of a planned tree, and the other nets of the
buses, the result and completion outputs, the configuration's settings, `init_done`, the bank
resets and the scan joins over 20 um) and the layout tool's hook gives them M4 to M7; the short
nets at the pins and the mesh registers stay free. Trees are now planned for nets over 94 um, and
their nets are open to the hold repair. The routed ECO gains a length step, which puts a repeater on
any bus net whose driver still reaches a load over 98 um (36 repeaters), and a hold step (two buffers on
AXI inputs). The slew step adds nothing on this layout. `make bus-plan` now traces the snoop back
from its output registers and measures the share on the planned layers over the same long-run
nets. The runs are recorded in `runs/top_layer_trials.rst`.

Release 1.3 is commit `cb4baac` (tag `v1.3`, `runs/release_1_3.rst`). It lowered the foot band
from 49.92 to 30.528 um, which took the die to 191,960 um2 under the locked goal of 192,000
(`runs/top_foot_trials.rst`). Its top, rebuilt from its tag during release 1.4, gave its released
final DEF again (`a471de6a2cb7`).
Release 1.2 is commit `79be4bc` (tag `v1.2`, `runs/release_1_2.rst`), release 1.1 commit
`5e02e03` (tag `v1.1`) and release 1.0 commit `01f39b2` (tag `v1.0`). All stay buildable from
their tags. `signoff/pending` is empty.

The hand-off views of both levels come from `make handoff` (integration notes, section Hand-off
views), the long buses are planned and measured in `doc/bus_plan.rst`, and the block's users
should start from `doc/integration.rst`.

### Moved since release 1.3

| figure | release 1.3 (`top_eco_1`) | release 1.4 (`top_eco_3`) | where |
|---|---|---|---|
| share of each bus's long-run length on its run and entry layers: lookup, return, recall, completion, snoop, acknowledge, credit | 95, 72, 86, 76, 80, 83, 83% (94, 72, 83, 76, 59, 56, 54% as release 1.3 measured it) | 100% each | `make bus-plan` |
| share on the run layers alone, same order | 55, 52, 71, 50, 59, 57, 54% | 59, 73, 85, 72, 74, 70, 69% | `make bus-plan` |
| ranged nets with wire under their range beyond 1 um of their pins | 1,785 nets, 33,683 um (no range; same kind of list) | 2 of 3,257 nets, 0.2 um | layer check after the ECO |
| longest stage of any bus / bus plan departures | 109.7 um (recall) / 8 | 97.9 um (snoop) / 0 | `make bus-plan` |
| planned snoop repeaters counted on the snoop | 0 of 199 | 210 of 210 | `make bus-plan` |
| planned repeaters / ECO length repeaters | 933 / none | 1,167 / 36 | repeater table, ECO report |
| first global route, tracks over the adjusted capacity: foot band / lower spine / pin bands / upper spine / north channel / all | 5 / 0 / 178 / 144 / 0 / 327 (cut capacity) | 68 / 0 / 0 / 0 / 0 / 68 | congestion report (`runs/top_layer_trials.rst`) |
| first global route by layer | M3 319, M4 5, M6 2, M7 1 | M2 6, M3 1, M4 47, M6 14 | router's final congestion table |
| bus plan tightest segment | +0.8 ps (acknowledge pins, `ack_node[3]`) | +29.5 ps (acknowledge pins, `ack_id[3]`) | `make bus-plan` |
| recall hold, foot to head, fast / hold buffers on the recall segments | +34.9 ps / 70 | +46.1 ps / 93 | `make bus-plan` |
| foot timing by class, routed setup at slow: in-flight check (port), request pins, result pins, AXI registers, return outputs, completion outputs | +75.0, +55.1, +112.0, +131.8, +83.4, +95.2 ps | +49.4, +109.0, +104.7, +97.5, +58.4, +36.3 ps | `make foot-report` on the ECO databases |
| top sign-off setup / hold | +18.1 / +5.7 ps | +34.4 / +9.1 ps | sign-off `slack` |
| flat timing setup / hold | +0.8 / +5.1 ps | +3.6 / +7.5 ps | `make flat-timing` |
| insertion / skew over both levels' registers, slow | 571.5 / 50.6 ps | 576.0 / 51.9 ps | `make flat-timing` |
| top IR drop VDD / VSS, 200 bumps | 0.91% / 1.02% | 0.91% / 1.02% (6.40 / 7.12 mV) | sign-off `ir` |
| top power | 279.9 mW | 279.98 mW | sign-off `power` |
| top cells / SLVT share / hold buffers | 54,060 / 15.9% / 0.90% | 54,582 / 14.3% / 0.96% | final database, `make vt-share` |
| slew ECO | 5 buffers at bank 0's return pins | none needed | ECO report |

Among the foot's classes, the completion registers' outputs lost most: +62.5 ps on the routed
top and +36.3 ps after the ECO, whose length step repeats their 344 um control net
(`completion_valid` into the replay pick) halfway towards the centre of its far loads. The
acknowledge pins moved from +0.8 to +29.5 ps because `ack_node[3]` now passes seven hold
buffers instead of eight, and the worst of the segment is `ack_id[3]`; none of the acknowledge
pins' nets carries a range, as planned. Flat timing's setup is bank 5's victim select, +3.6 ps,
as in release 1.2.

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
layouts are `bank_eco_2` and `top_eco_3`. The sign-off figures are those of release 1.4's release
run on commit `7c7e4a6` (`runs/release_1_4_sf_bank.txt`, `runs/release_1_4_cunene_sf.txt`), which
equal the working copy's record run. The stage, check and bus figures come from the working copy
on the same layouts, whose final DEFs have the same digests.

| target | limit | measured | where |
|---|---|---|---|
| bank sign-off, every check, func/shift/capture, slow/typical/fast | SIGNOFF PASS | PASS (29 checks, release bars) | release run on `7c7e4a6`, `runs/release_1_4_sf_bank.txt` |
| bank setup / hold | >= 0 | +16.0 ps / +9.9 ps | same run (`slack`) |
| bank IR drop | <= 1.0% | 0.38% VDD, 0.36% VSS (2.66 mV) | same run (`ir`) |
| bank power (locked goal) | <= 36 mW | 30.63 mW | same run (`power`, `goals`) |
| top sign-off, every check | SIGNOFF PASS | PASS (30 checks, release bars) | release run on `7c7e4a6`, `runs/release_1_4_cunene_sf.txt` |
| top setup / hold, every mode | >= 0 | +34.4 ps (`ack_id[3]` into its mesh register, slow) / +9.1 ps (a scan input inside the foot's CAM, fast) | same run (`slack`) |
| top IR drop | <= 2.0% | 0.91% VDD, 1.02% VSS (7.1 mV), 200 bumps | same run (`ir`) |
| top DRC | no marker beyond a stock block's | no judged marker on the 395 windows checked | same run (`drc`) |
| top power (locked goal) | <= 330 mW | 279.98 mW | same run (`power`, `goals`), banks at 30.63 mW each from their own run |
| top die area (locked goal) | <= 192,000 um2 | 191,960.4 um2 (464.076 x 413.64 um) | sign-off `goals` |
| flat timing across both levels, slow and fast | >= 0 | setup +3.6 ps (bank 5's victim select), hold +7.5 ps (fast) | `make flat-timing` on `top_eco_3` |
| clock insertion / skew over both levels' registers | <= 650 ps / <= 120 ps | 576.0 ps / 51.9 ps (slow) | `make flat-timing` on `top_eco_3` |
| bank macro clock lead over the bank's registers, slow / fast | about 60 ps (`MACRO_CLOCK_LEAD`) | 71.9 / 25.8 ps, behind the gates | bank stage report of `bank_route_21` |
| long buses, every segment, setup and hold at slow and fast | >= 0 | all 72 segments positive; tightest the acknowledge pins, +29.5 ps setup | `make bus-plan` on `top_eco_3`, `doc/bus_plan.rst` |
| long buses on their planned layers (run and entry layers) | >= 90% of each bus's long-run length | 100% on every bus; on the run layers alone 59 to 85% | `make bus-plan` on `top_eco_3` |
| longest stage of a planned bus | <= 100 um | 97.9 um (snoop); no departure from the plan | `make bus-plan` on `top_eco_3` |
| hand-off views read back in OpenROAD, both levels, every corner and mode | pass | 18 of 18 sessions pass | `make check-handoff` in release 1.4's clone, on `top_eco_3` |
| mean clock arrival of the port budgets | reported | clk 554.0 / 424.6 / 350.7 ps (slow / typical / fast) | `make port-clock` on `top_eco_3` |
| request latency, farthest bank, no contention | <= 12 cycles | 9 | bench `test=latency` |
| recall latency, victim to first snoop | <= 8 cycles | 4 | bench `test=latency` |
| throughput at uniform addresses | >= 990 per 1,000 cycles | 995 | bench `test=workload` |
| SLVT share of cells | <= 28% | bank 0%, top 14.3% | `make vt-share` on the final databases |
| hold buffers, share of cell area | < 7% | bank 1.99%, top 0.96% | `make vt-share` |
| size, cells as placed, and macros | about 260,000 cells and 66 macros at `WAYS` = 16; the planned size corrected to the count (design plan, section Sizes) | bank 11,533, top 54,582, all 146,846 (eight banks and the top); 66 macros (64 SRAMs and 2 register files) | final databases of `bank_eco_2` and `top_eco_3` |
| outline | bank 19,820 to 19,940 um2, top <= 192,000 um2 | bank 214.056 x 92.88 um (19,881.5 um2), top 464.076 x 413.64 um (191,960.4 um2) | sign-off `goals` |
| bank starting utilization | 62% | 62.49% at the new cell count | `make utilization` |
| top plain channel | <= 12 um | 11.624 um | `make utilization` |
| first-level reduce within its channel's pair | >= 90% of its area | 100.0% | `make channel-cells` on `bank_route_21` |
| mutants | 26 of 30, 14 of 20 control | bank 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | runs on the release 1.2 RTL before layout, and the sign-off runs; survivors in `doc/verification.rst` |
| coverage, lines and branches | >= 90% | bank 100% / 100%, top 99.8% / 99.5% | same runs |
| gated clock edges | one edge per enabled cycle, none otherwise | pass, 7 broken copies caught | `tests/clock_edges` (`make units`) |
| scan shift, every chain, both routed netlists | pass | pass, no wrong bit | `make scan-sim` in CI, `doc/gate_sims.rst` |
| equivalence with the RTL, both levels after synthesis and their final netlists in functional mode | proved | proved, all four (top's final netlist in 11 s) | `make equiv` in CI on `bank_eco_2` and `top_eco_3` |
| router DRC markers after each stage that routes | none, unless `signoff/pending` lists them | none after the route of both levels and the top's length and hold ECO steps | marker count in `make final top-final` |
| control outputs known after reset, four-state | pass | pass on RTL, synthesized and routed top | `make reset-sim` in CI |
| protocol models | pass | both pass in the release clone of `7c7e4a6` | `make model`, `doc/models.rst` |
| must-fail tests of the project's checks | every case caught, real layouts pass | all eight scripts pass in the release clone of `7c7e4a6` | `make check-tests`, `runs/release_1_4.rst` |

## Open

- The bank's pins moved along their band on the east edge against release 1.1 (110 of 154, up to
  4.03 um, 43 changed between M4 and M6); the outline is unchanged and the top was rebuilt on
  them. Fixing them at release 1.1's places missed setup in six of seven runs
  (`bank_route_22` to `bank_route_28`), because the victim select has too little margin for the
  placement to take a fixed pin order (`runs/bank_congestion.rst`, section Pin places).
- The victim select is still the bank's tightest path: +3.6 ps in the stage report and in flat
  timing, +16.0 ps in sign-off, which reads it about 12 ps looser.
- Flat timing's setup is +3.6 ps, on bank 5's victim select, and its hold +7.5 ps (fast). The
  acknowledge pins, the thinnest path of release 1.3 (+0.8 ps), read +29.5 ps.
- The top's first global route ends 68 tracks over the router's adjusted capacity, all in the
  foot band under the south pins and the clock trunk and all on edges with free tracks (M4 47,
  M6 14, M2 6, M3 1); the spine, the pin bands and the north channel have none. Of the 1,053 nets
  through those edges, 6 carry a layer range. Detailed routing ended with no violation. The band's
  overflow was not worked down (`runs/top_layer_trials.rst`).
- The routed top needs two ECO steps that release 1.3 did not: a length step, 36 repeaters on bus
  nets whose driver reached a load over 98 um, most of them control nets with more than 24 loads
  that the plan leaves to the repairs (the setup repair had left a snoop stage of 184.5 um), and a
  hold step, two buffers on AXI write-data inputs (`axi_wdata[10]` read -3.1 ps at the fast
  corner after routing). The plan's own trees could take those control nets; that was not tried.
- On the run layers alone (M5 and M7 in the spine, M4 and M6 in the channel), without the entry
  layers, the buses keep 59 to 85% of their long-run length; the bar of the plan is on both
  together. 2 ranged nets keep 0.2 um under their range beyond pin access.
- `make bus-plan` no longer times the paths into the snoop registers from the head's own snoop
  state (queue fill, credits, read index), which the old segment "head to the mesh registers"
  covered; sign-off and flat timing still time them.
- The east part of the foot band (x 340 to 464 um) stays empty, as in release 1.2; the band's
  height is set by the foot region's reach and the die goal, not by its width.
- The foot's issue, return and completion registers stay free, beside the foot region in its
  lanes. A region of their own under the spine failed global route beside the planned repeaters
  (`top_grt_9`, `runs/spine_repeaters.rst`).
- The top's `drc` check runs the deck on a fifth of the die's 10 um windows (395 of 1,974), as
  the sign-off command does for a die of this size. Release 1.2's draw with seed 11 was stopped
  after 170 of 414 windows with no verdict. Release 1.3's draw with seed 13 and release 1.4's
  with seed 17, each in its release clone, passed on their 395 windows (`runs/release_1_3.rst`,
  `runs/release_1_4.rst`); the rest of the die's windows were not checked.
- Each bank counts at the top with the power of bank 6's own run. The lookup duty of all eight
  banks is measured at the top (0.107 to 0.118), but the other banks' macro writes are not.
- Mutant survivors that no test at the ports reaches are listed in `doc/verification.rst`.
- The combined IR drop of both levels in the integration notes adds the worst node of each level,
  so it is an upper bound, and both analyses take the bumps as ideal supplies.
- The lock check is not applicable in a clone that does not stand beside the locked originals, as
  in CI.
- The top's Liberty view gives the reset pins setup and hold checks against `clk`, which the chip
  must set false (integration notes, section Hand-off views).
- CI's aim of half an hour was not timed on an idle machine.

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
half an hour. A failing check or negative stage slack stops it unless `signoff/pending`
lists that miss. Equivalence proves each level's netlist after synthesis and its final netlist
against the RTL, the final ones in functional mode (`make equiv`). After each stage that runs the
detailed router (the route stage of both levels and the top's ECO steps), the router's DRC markers
are counted, and any marker stops the flow before the next stage unless `signoff/pending` has a
row `LEVEL:drc` for it (`scripts/drc_markers.py`). The bank's ECO swaps cells in place and routes
nothing. `make signoff` builds both levels, runs the gate-level simulations and the
project's checks, and then the whole sign-off of the bank and of the top, one after the other
(about 17 and 63 minutes at 6 and 12 cores). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the figures, and `SIGNOFF_FLAGS=--release` applies
the release bars. `make handoff` writes the hand-off views of both levels into `build/handoff/`
and `make check-handoff` reads them back in OpenROAD (integration notes, section Hand-off views).
`make check-tests` runs the must-fail tests of the project's checks, which take about an hour and
are not part of CI.
