# Cunene-SF

Cunene-SF is the snoop filter and back-invalidation slice of one home node of a 32-core server
chip, in ASAP7 at 1.2 GHz. It tracks which cores hold each line in eight filter banks of 256 sets
by 16 ways, answers every lookup from the home node's cache pipeline with the line's sharers, and
recalls victim lines with back-invalidation snoops to the mesh stop. Each bank is a hardened
partition with eight 256x128 SRAM macros, instanced eight times in four mirrored pairs along a
north-south spine that holds the in-flight table, the recall buffer and the snoop issue.

![Routed top, run top_route_11](doc/images/cunene_sf_routed.png)

*The routed top (run `top_route_11`): the eight banks in two columns of four, the spine between
them with the head and its two register files at the north end, the foot band along the south
edge and the north channel to the mesh stop's pins at the northeast corner. The spine's long
buses run on M5 (red) between their planned repeaters. The routed bank is in
`doc/images/sf_bank_routed.png` (`bank_route_6`, whose wires the ECO `bank_eco_1` kept).*

**Release 1.1: commit `5e02e03` (tag `v1.1`), signed off at both levels.** A fresh clone of that commit
beside the locked limits, with an empty build folder, ran `make signoff SIGNOFF_FLAGS=--release`
in 98 minutes: SIGNOFF PASS under the release bars for the bank (29 checks) and for the top (30 checks, record 18 of 18) (`runs/release_1_1.rst`). Release 1.1 plans the long
buses: each lookup, return, recall, completion, snoop, acknowledge and credit net that reaches over
100 um gets a tree of LVT `BUFx12f` repeaters from `flow/cunene_sf/bus_plan.json`, which later
repairs may not move or remove, and the banks' last reset stages are fixed beside their `rst_n`
pins (`doc/bus_plan.rst`, `runs/spine_repeaters.rst`). The top's layout is now `top_route_11`. The
bank's layout is unchanged (`bank_eco_1`), because none of the thirteen attempts to remove its
global-route overflow was kept (`runs/bank_congestion.rst`). Commits after `5e02e03` correct two
must-fail test cases and record the release.

Release 1.0 is commit `01f39b2` (tag `v1.0`, `runs/release_1_0.rst`).
It stays buildable from its tag. `signoff/pending` is empty. RTL freeze is declared at commit
`c8a67b5` (see below), and release 1.1 changes no RTL.

The hand-off views of both levels come from `make handoff` (integration notes, section Hand-off
views), the long buses are planned and measured in `doc/bus_plan.rst`, and the block's users
should start from `doc/integration.rst`.

### Moved since release 1.0

| figure | release 1.0 (`top_route_4`) | release 1.1 (`top_route_11`) | where |
|---|---|---|---|
| planned repeaters on the long buses | none | 946, all LVT `BUFx12f`, every planned stage within 100 um | repeater check of `make top-route` |
| longest stage of a long bus | 164.4 um (credit) | 115.7 um (recall, a repair buffer's net outside the plan) | `make bus-plan` |
| bank reset stages from their `rst_n` pins | up to 129 um (bank 3) | 3.7 to 3.8 um | `make check-floorplan` |
| top global-route overflow | 15 tracks | 1,570 tracks against the corridors' reduced capacity, all with free tracks | route stage |
| bank global-route overflow | 538 tracks | 538 tracks (bank unchanged) | `runs/bank_congestion.rst` |
| top routed stage report, setup / hold | +17.1 / +10.6 ps | +50.2 / +8.8 ps | `make top-route` |
| top sign-off setup / hold | +19.2 / +10.4 ps | +35.3 / +8.8 ps | sign-off `slack` |
| flat timing setup / hold | +5.9 / +10.6 ps | +5.9 / +8.9 ps | `make flat-timing` |
| tightest bus segment, setup | +6.7 ps (acknowledge pins) | +32.1 ps (acknowledge pins) | `make bus-plan` |
| top power | 468.5 mW | 469.6 mW | sign-off `power` |
| SLVT share / hold buffers, top | 10.6% / 1.11% | 14.7% / 1.30% | `make vt-share` |

## Targets and results

Figures come from the runs named; `runs/runs.csv` has every run. "Sign-off" is the installed
`signoff` command, which is the project's sign-off; only SIGNOFF PASS counts as signed off. The
bank's layout is `bank_eco_1`, unchanged since release 1.0, and its sign-off figures are those of
release 1.0's release run (`runs/release_sf_bank.txt`). The top's layout is `top_route_11`; its
sign-off figures are those of release 1.1's release run (`runs/release_1_1_cunene_sf.txt`), and its
stage, check and bus figures come from the working copy on the same layout.
The RTL, the benches and their figures are those of release 1.0.

| target | limit | measured | where |
|---|---|---|---|
| bank sign-off, every check, func/shift/capture, slow/typical/fast | SIGNOFF PASS | PASS (29 checks, release bars) | release run on `5e02e03`, `runs/release_1_1_sf_bank.txt` |
| bank setup / hold | >= 0 | +25.5 ps / +10.5 ps | same run |
| bank IR drop | <= 1.0% | 0.39% VDD, 0.36% VSS | same run |
| top sign-off, every check | SIGNOFF PASS | PASS (30 checks, release bars) | release run on `5e02e03`, `runs/release_1_1_cunene_sf.txt` |
| top setup / hold, every mode | >= 0 | +35.3 ps (scan_in[6] into bank 6, capture, slow) / +8.8 ps | same run (`slack`) |
| top IR drop | <= 2.0% | 1.58% VDD, 1.76% VSS, at the terminals of banks 6 and 4 | same run (`ir`) |
| top DRC | no marker beyond a stock block's | no judged marker on the 414 windows checked | same run (`drc`) |
| top power | reported | 469.6 mW | same run (`power`), banks at 52.82 mW each from their own run |
| flat timing across both levels, slow and fast | >= 0 | setup +5.9 ps (inside bank 7, the victim select), hold +8.9 ps | `make flat-timing` on `top_route_11` |
| clock insertion / skew over both levels' registers | <= 650 ps / <= 120 ps | 599.9 ps / 56.4 ps (slow) | `make flat-timing` |
| long buses, every segment, setup and hold at slow and fast | >= 0 | all segments positive; tightest the acknowledge pins, +32.1 ps setup | `make bus-plan` on `top_route_11`, `doc/bus_plan.rst` |
| hand-off views read back in OpenROAD, both levels, every corner and mode | pass | 18 of 18 sessions pass | `make check-handoff` on `top_route_11` |
| mean clock arrival of the port budgets | reported | clk 568.0 / 437.2 / 362.6 ps (slow / typical / fast) | `make port-clock` on `top_route_11` |
| request latency, farthest bank, no contention | <= 12 cycles | 9 | bench `test=latency` |
| recall latency, victim to first snoop | <= 8 cycles | 4 | bench `test=latency` |
| throughput at uniform addresses | >= 990 per 1,000 cycles | 995 | bench `test=workload` |
| SLVT share of cells | <= 28% | bank 0%, top 14.7% | `make vt-share` on the final databases |
| hold buffers, share of cell area | < 7% | bank 1.48%, top 1.30% | `make vt-share` |
| size, cells as placed, and macros | about 260,000 cells and 66 macros at `WAYS` = 16; the planned size corrected to the count (design plan, section Sizes) | bank 11,971, top 53,653, all 149,421 (eight banks and the top); 66 macros (64 SRAMs and 2 register files) | final databases of `bank_eco_1` and `top_route_11` |
| outline | bank 19,820 to 19,940 um2, top <= 201,110 um2 | bank 214.056 x 92.88 um (19,881.5 um2), top 464.076 x 433.35 um (201,107.3 um2) | sign-off `goals` |
| bank starting utilization | 62% | 62.17% | `make utilization` |
| top plain channel | <= 12 um | 11.942 um | `make utilization` |
| mutants | 26 of 30, 14 of 20 control | bank 27 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | whole runs; survivors in `doc/verification.rst` |
| coverage, lines and branches | >= 90% | bank 100% / 100%, top 99.8% / 99.5% | whole runs |
| scan shift, every chain, both routed netlists | pass | pass, no wrong bit | `make scan-sim` in CI, `doc/gate_sims.rst` |
| control outputs known after reset, four-state | pass | pass on RTL, synthesized and routed top | `make reset-sim` in CI |
| protocol models | pass | both pass (on commit `f5f93e5`), 10 failing variants seen | `make model`, `doc/models.rst` |

## Open

- No DRC draw with a further seed was made on `top_route_11`; the release run's `drc` check covers the command's own 414 windows.
- The bank still starts detailed routing with 538 tracks of global-route overflow, all on edges
  with free tracks, in the band under its two middle macros (`doc/images/sf_bank_congestion.png`).
  Thirteen attempts on the floorplan and the repair (a blockage, a corridor, and nine regions for
  the shared logic, `bank_route_7` to `bank_route_19`) moved it or missed setup, and the result
  turned on the placer's draw, so none was kept (`runs/bank_congestion.rst`). A trace of the
  netlist found the cause: 903 nets from the slice registers go straight into gates that mix the
  four channels. The two-level reduce in the RTL, which would cure it, was not made.
- The foot's issue, return and completion registers still have no region of their own. A region
  under the spine routed on its own (`top_route_8`, +14.0 ps), but beside the planned repeaters
  it failed global route (`top_grt_9`: 2,278 nets across the lower spine against 1,952 tracks),
  so it was left out (`runs/spine_repeaters.rst`).
- The bus plan table lists seven departures: a recall stage of 115.7 um on a net that the plan did
  not take, and every bus but lookup under 90% of its routed length on the planned layers, because
  the corridors only cut the lower layers' capacity (`doc/bus_plan.rst`, Departures and their
  causes).
- The top's global route ends 1,503 tracks over the corridors' reduced capacity, all on edges with
  free tracks; detailed routing ended with no violation (15 tracks in release 1.0).
- The top's `drc` check runs the deck on a fifth of the die's 10 um windows (414 of 2,068), as the
  sign-off command does for a die of this size. A second draw of 414 windows on release 1.0's
  layout (`--seed 7`, `runs/drc_seed_7.txt`) found no judged marker either. How far the draws
  overlap was not measured.
- Mutant survivors that no test at the ports reaches are listed in `doc/verification.rst`.
- The combined IR drop of both levels in the integration notes adds the worst node of each level,
  so it is an upper bound, and both analyses take the bumps as ideal supplies.
- The lock check is not applicable in a clone that does not stand beside the locked originals, as
  in CI.
- The top's Liberty view gives the reset pins setup and hold checks against `clk`, which the chip
  must set false (integration notes, section Hand-off views).
- The bank's stage report and flat timing read the victim select 20 ps tighter than sign-off does;
  its last 0.5 ps were closed by the threshold-swap ECO (`runs/bank_handoff.rst`), which leaves
  5.9 ps in the stage report.
- CI's aim of half an hour was not timed on an idle machine.

## RTL freeze

RTL freeze is declared at commit `c8a67b5`. The last changes were the AXI4-Lite readies on
`clk_axi` flip-flops (asked for by the placed top's three failing readies, -32.9 ps), the
assertions held off until a reset is seen (the bank's gate-level runs from all ones), and the reset
pins gated into the scan bypass by kept AND cells (the top's `crossings` check, rst_n into the
main reset register in func). Later RTL changes need a reason from a report, a review or a failing
test. One followed, in code outside synthesis only: the bank's assertions now wait for four low
edges of its reset in a row (commit `5121098`), because the top's gate-level runs of
`top_route_4` failed from a random start when they armed on a single low edge. Neither netlist
changed.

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
