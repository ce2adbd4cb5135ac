# Cunene-SF

Cunene-SF is the snoop filter and back-invalidation slice of one home node of a 32-core server
chip, in ASAP7 at 1.2 GHz. It tracks which cores hold each line in eight filter banks of 256 sets
by 16 ways, answers every lookup from the home node's cache pipeline with the line's sharers, and
recalls victim lines with back-invalidation snoops to the mesh stop. Each bank is a hardened
partition with eight 256x128 SRAM macros, instanced eight times in four mirrored pairs along a
north-south spine that holds the in-flight table, the recall buffer and the snoop issue.

![Routed top, run top_route_12](doc/images/cunene_sf_routed.png)

*The routed top (run `top_route_12`): the eight banks in two columns of four, the spine between
them with the head and its two register files at the north end, the foot band along the south
edge and the north channel to the mesh stop's pins at the northeast corner. The spine's long
buses run on M5 (red) between their planned repeaters. The routed bank is in
`doc/images/sf_bank_routed.png` (`bank_route_21`, which the ECO `bank_eco_2` kept unchanged).*

**Release 1.2: commit `79be4bc` (tag `v1.2`), signed off at both levels.** A fresh clone of that commit beside the locked limits and bench, with an empty build folder, ran `make signoff SIGNOFF_FLAGS=--release` in 104 minutes: SIGNOFF PASS under the release bars for the bank (29 checks, record 17 of 17) and for the top (30 checks, record 18 of 18), with both locked power goals met, 30.63 mW for a bank and 279.5 mW for the slice (`runs/release_1_2.rst`). The rebuilt final DEFs have the same digests as the working copy's. Commits after `79be4bc` record the release.

Release 1.2 gates the clock pin of every bank macro by its read or write, and the read and write
clocks of the head's two register files by their enables, each through a kit clock gate that the
layout scripts size (`ICGx8DC`) and fix beside the clock pin, on the early clock branch that the
macros need (design plan, sections Bank and Clocks and resets). It also splits the bank's B3
reduce into two levels in the same cycle, so that each channel picks its own candidate and only
105 wires a channel cross the band, which removed the bank's global-route overflow at its cause
(`runs/bank_congestion.rst`). No cycle of either level changed: the locked testbench passes with
9 request and 4 recall cycles. The top keeps release 1.1's repeater plan.

Release 1.1 is commit `5e02e03` (tag `v1.1`, `runs/release_1_1.rst`) and release 1.0 is commit
`01f39b2` (tag `v1.0`, `runs/release_1_0.rst`). Both stay buildable from their tags.
`signoff/pending` is empty.

The hand-off views of both levels come from `make handoff` (integration notes, section Hand-off
views), the long buses are planned and measured in `doc/bus_plan.rst`, and the block's users
should start from `doc/integration.rst`.

### Moved since release 1.1

| figure | release 1.1 (`bank_eco_1`, `top_route_11`) | release 1.2 (`bank_eco_2`, `top_route_12`) | where |
|---|---|---|---|
| bank power | 52.82 mW | 30.63 mW | sign-off `power` |
| top power (the slice) | 469.6 mW | 279.5 mW | sign-off `power` |
| bank global-route overflow | 538 tracks | none | first global route of the bank |
| top global-route overflow (against the corridors' reduced capacity) | 1,570 tracks | 1,445 tracks in the final report, 1,899 after the repair's reroutes | route stage |
| bank sign-off setup / hold | +25.5 / +10.5 ps | +16.0 / +9.9 ps | sign-off `slack` |
| top sign-off setup / hold | +35.3 / +8.8 ps | +14.5 / +2.1 ps | sign-off `slack` |
| flat timing setup / hold | +5.9 / +8.9 ps | +3.6 / +4.0 ps | `make flat-timing` |
| insertion / skew over both levels' registers, slow | 599.9 / 56.4 ps | 581.1 / 49.7 ps | `make flat-timing` |
| bank macro clock lead over the registers' mean, slow / fast, at the tree stage | 58.9 / 20.8 ps | 65.4 / 19.9 ps, behind the gates | bank tree stage (`runs/bank_handoff.rst` for 1.1) |
| bank IR drop VDD / VSS | 0.39% / 0.36% | 0.38% / 0.36% | sign-off `ir` |
| top IR drop VDD / VSS | 1.58% / 1.76% | 1.11% / 1.25% | sign-off `ir` |
| cells, bank / top (placed) | 11,971 / 53,653 | 11,533 / 53,153 | final databases |
| bank synthesized cells | 9,322 | 9,966 | synthesis |
| bank starting / final utilization | 62.17% / 65.6% | 62.49% / 65.5% | `make utilization` |
| hold buffers, bank / top | 1.48% / 1.30% | 1.99% / 1.10% | `make vt-share` |
| SLVT share, bank / top | 0% / 14.7% | 0% / 15.6% | `make vt-share` |
| bank ECO swaps | 4 | 0 | `make eco` |
| tightest bus segment, setup | +32.1 ps (acknowledge pins) | +21.2 ps (acknowledge pins) | `make bus-plan` |
| bank pins against release 1.1 | | 110 of 154 moved along the east edge's band, up to 4.03 um; outline unchanged | `runs/bank_congestion.rst` |

### Power by group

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
layouts are `bank_eco_2` and `top_route_12`. The sign-off figures are those of release 1.2's release run on commit `79be4bc` (`runs/release_1_2_sf_bank.txt`, `runs/release_1_2_cunene_sf.txt`), which equal the working copy's record runs. The stage, check and bus figures come
from the working copy on the same layouts, whose final DEFs have the same digests.

| target | limit | measured | where |
|---|---|---|---|
| bank sign-off, every check, func/shift/capture, slow/typical/fast | SIGNOFF PASS | PASS (29 checks, release bars) | release run on `79be4bc`, `runs/release_1_2_sf_bank.txt` |
| bank setup / hold | >= 0 | +16.0 ps / +9.9 ps | same run (`slack`) |
| bank IR drop | <= 1.0% | 0.38% VDD, 0.36% VSS (2.66 mV) | same run (`ir`) |
| bank power (locked goal) | <= 36 mW | 30.63 mW | same run (`power`, `goals`) |
| top sign-off, every check | SIGNOFF PASS | PASS (30 checks, release bars) | release run on `79be4bc`, `runs/release_1_2_cunene_sf.txt` |
| top setup / hold, every mode | >= 0 | +14.5 ps (scan_in[7] into bank 7, slow) / +2.1 ps (a foot scan input, fast) | same run (`slack`) |
| top IR drop | <= 2.0% | 1.11% VDD, 1.25% VSS (8.7 mV), at a clock buffer of tap 3 in the spine | same run (`ir`) |
| top DRC | no marker beyond a stock block's | no judged marker on the 414 windows checked | same run (`drc`) |
| top power (locked goal) | <= 330 mW | 279.5 mW | same run (`power`, `goals`), banks at 30.63 mW each from their own run |
| flat timing across both levels, slow and fast | >= 0 | setup +3.6 ps (inside each bank, the victim select), hold +4.0 ps (inside each bank) | `make flat-timing` on `top_route_12` |
| clock insertion / skew over both levels' registers | <= 650 ps / <= 120 ps | 581.1 ps / 49.7 ps (slow); bank macros at 484 to 494 ps and register files at 546 to 548 ps, reported apart | `make flat-timing` |
| bank macro clock lead over the bank's registers, slow / fast | about 60 ps (`MACRO_CLOCK_LEAD`) | 71.9 / 25.8 ps, behind the gates | bank stage report of `bank_route_21` |
| long buses, every segment, setup and hold at slow and fast | >= 0 | all segments positive; tightest the acknowledge pins, +21.2 ps setup | `make bus-plan` on `top_route_12`, `doc/bus_plan.rst` |
| hand-off views read back in OpenROAD, both levels, every corner and mode | pass | 18 of 18 sessions pass | `make check-handoff` on `top_route_12` |
| mean clock arrival of the port budgets | reported | clk 559.8 / 430.3 / 356.8 ps (slow / typical / fast) | `make port-clock` on `top_route_12` |
| request latency, farthest bank, no contention | <= 12 cycles | 9 | bench `test=latency` |
| recall latency, victim to first snoop | <= 8 cycles | 4 | bench `test=latency` |
| throughput at uniform addresses | >= 990 per 1,000 cycles | 995 | bench `test=workload` |
| SLVT share of cells | <= 28% | bank 0%, top 15.6% | `make vt-share` on the final databases |
| hold buffers, share of cell area | < 7% | bank 1.99%, top 1.10% | `make vt-share` |
| size, cells as placed, and macros | about 260,000 cells and 66 macros at `WAYS` = 16; the planned size corrected to the count (design plan, section Sizes) | bank 11,533, top 53,153, all 145,417 (eight banks and the top); 66 macros (64 SRAMs and 2 register files) | final databases of `bank_eco_2` and `top_route_12` |
| outline | bank 19,820 to 19,940 um2, top <= 201,110 um2 | bank 214.056 x 92.88 um (19,881.5 um2), top 464.076 x 433.35 um (201,107.3 um2) | sign-off `goals` |
| bank starting utilization | 62% | 62.49% at the new cell count | `make utilization` |
| top plain channel | <= 12 um | 11.942 um | `make utilization` |
| first-level reduce within its channel's pair | >= 90% of its area | 100.0% | `make channel-cells` on `bank_route_21` |
| mutants | 26 of 30, 14 of 20 control | bank 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | runs on the release 1.2 RTL before layout, and the sign-off runs; survivors in `doc/verification.rst` |
| coverage, lines and branches | >= 90% | bank 100% / 100%, top 99.8% / 99.5% | same runs |
| gated clock edges | one edge per enabled cycle, none otherwise | pass, 7 broken copies caught | `tests/clock_edges` (`make units`) |
| scan shift, every chain, both routed netlists | pass | pass, no wrong bit | `make scan-sim` in CI, `doc/gate_sims.rst` |
| control outputs known after reset, four-state | pass | pass on RTL, synthesized and routed top | `make reset-sim` in CI |
| protocol models | pass | both pass in the release clone of `79be4bc` | `make model`, `doc/models.rst` |

## Open

- The bank's pins moved along their band on the east edge against release 1.1 (110 of 154, up to
  4.03 um, 43 changed between M4 and M6); the outline is unchanged and the top was rebuilt on
  them. Fixing them at release 1.1's places missed setup in six of seven runs
  (`bank_route_22` to `bank_route_28`), because the victim select has too little margin for the
  placement to take a fixed pin order (`runs/bank_congestion.rst`, section Pin places).
- The victim select is still the bank's tightest path: +3.6 ps in the stage report and in flat
  timing, +16.0 ps in sign-off, which reads it about 12 ps looser.
- Top hold in sign-off is +2.1 ps (a scan input in the foot, fast corner) and flat hold +4.0 ps
  (inside each bank), against +8.8 and +8.9 ps in release 1.1.
- The bus plan lists departures: a recall stage of 113.3 um on a net that the plan did not take,
  two planned snoop stages of 101.6 and 100.2 um from the head's logic, and every bus but lookup
  under 90% of its routed length on the planned layers (`doc/bus_plan.rst`, Departures and their
  causes).
- The top's global route ends 1,445 tracks over the corridors' reduced capacity in its final
  report, and 1,899 after the repair's reroutes, all on edges with free tracks; detailed routing
  ended with no violation.
- The foot's issue, return and completion registers still have no region of their own. A region
  under the spine routed on its own (`top_route_8`, +14.0 ps), but beside the planned repeaters
  it failed global route (`top_grt_9`), so it was left out (`runs/spine_repeaters.rst`).
- The top's `drc` check runs the deck on a fifth of the die's 10 um windows (414 of 2,068), as the
  sign-off command does for a die of this size. A draw with seed 11 in the release clone was
  stopped after 170 of 414 windows with no verdict (`runs/release_1_2.rst`).
- In the release clone, `make check-tests` was stopped in `tests/handoff`'s read-back of the real
  views; the four scripts before it passed, and all seven passed in the working copy on the same
  layouts.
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
lists that miss. `make signoff` builds both levels, runs the gate-level simulations and the
project's checks, and then the whole sign-off of the bank and of the top, one after the other
(about 17 and 63 minutes at 6 and 12 cores). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the figures, and `SIGNOFF_FLAGS=--release` applies
the release bars. `make handoff` writes the hand-off views of both levels into `build/handoff/`
and `make check-handoff` reads them back in OpenROAD (integration notes, section Hand-off views).
`make check-tests` runs the must-fail tests of the project's checks, which take about an hour and
are not part of CI.
