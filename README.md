# Cunene-SF

Cunene-SF is the snoop filter and back-invalidation slice of one home node of a 32-core server
chip, in ASAP7 at 1.2 GHz. It tracks which cores hold each line in eight filter banks of 256 sets
by 16 ways, answers every lookup from the home node's cache pipeline with the line's sharers, and
recalls victim lines with back-invalidation snoops to the mesh stop. Each bank is a hardened
partition with eight 256x128 SRAM macros, instanced eight times in four mirrored pairs along a
north-south spine that holds the in-flight table, the recall buffer and the snoop issue.

![Routed top, run top_route_4](doc/images/cunene_sf_routed.png)

*The routed top (run `top_route_4`): the eight banks in two columns of four, the spine between
them with the head and its two register files at the north end, the foot band along the south
edge and the north channel to the mesh stop's pins at the northeast corner. The routed bank is in
`doc/images/sf_bank_routed.png` (`bank_route_6`, whose wires the ECO `bank_eco_1` kept).*

**Release 1.0: commit `01f39b2` (tag `v1.0`), signed off at both levels.** A fresh clone of that
commit, with an empty build folder, ran `make signoff SIGNOFF_FLAGS=--release`: it rebuilt both
levels to GDS, ran the gate-level simulations and the project's checks, and ended in SIGNOFF PASS
under the release bars for the bank and for the top (`runs/release_1_0.rst`). The clean
`make signoff` of commit `65d5aec` had passed before it with the same figures
(`runs/clean_signoff.rst`). `signoff/pending` is empty. What is still open is listed below. RTL
freeze is declared at commit `c8a67b5` (see below).

The hand-off views of both levels come from `make handoff` (integration notes, section Hand-off
views), the long buses are planned and measured in `doc/bus_plan.rst`, and the block's users
should start from `doc/integration.rst`.

## Targets and results

Figures come from the runs named; `runs/runs.csv` has every run, and `runs/release_sf_bank.txt`
and `runs/release_cunene_sf.txt` hold the check lines of the release runs. "Sign-off" is the
installed `signoff` command, which is the project's sign-off; only SIGNOFF PASS counts as signed
off. The bank's layout is `bank_eco_1`; the top's is `top_route_4`, both rebuilt unchanged by the
release run. The sign-off figures are those of the release run on commit `01f39b2` (RTL of
`c8a67b5` with the bank's assertion change, see RTL freeze); the clean run on `65d5aec` and the
working copy's whole runs on `5121098` gave the same figures.

| target | limit | measured | where |
|---|---|---|---|
| bank sign-off, every check, func/shift/capture, slow/typical/fast | SIGNOFF PASS | PASS (29 checks, release bars) | release run on `01f39b2`, `runs/release_sf_bank.txt` |
| bank setup / hold | >= 0 | +25.5 ps / +10.5 ps | same run |
| bank IR drop | <= 1.0% | 0.39% VDD, 0.36% VSS | same run |
| top sign-off, every check | SIGNOFF PASS | PASS (30 checks, release bars) | release run on `01f39b2`, `runs/release_cunene_sf.txt` |
| top setup / hold, every mode | >= 0 | +19.2 ps (ack_resp[2], slow) / +10.4 ps (fast) | same run (`slack`) |
| top IR drop | <= 2.0% | 1.58% VDD, 1.76% VSS, at a bank's terminal | same run (`ir`) |
| top DRC | no marker beyond a stock block's | no judged marker on the 414 windows checked (the V1.S.1 markers of `top_route_2` are gone) | same run (`drc`) |
| top power | reported | 468.5 mW | same run (`power`), banks at 52.82 mW each from their own run |
| flat timing across both levels, slow and fast | >= 0 | setup +5.9 ps (acknowledge inputs), hold +10.6 ps | `make flat-timing` on `top_route_4` |
| clock insertion / skew over both levels' registers | <= 650 ps / <= 120 ps | 592.2 ps / 48.1 ps (slow) | `make flat-timing` |
| long buses, every segment, setup and hold at slow and fast | >= 0 | all 69 segments positive; tightest the acknowledge pins, +6.7 ps setup | `make bus-plan` in the release run, `doc/bus_plan.rst` |
| hand-off views read back in OpenROAD, both levels, every corner and mode | pass | 18 of 18 sessions pass | `make check-handoff` in the release run |
| mean clock arrival of the port budgets | reported | clk 564.9 / 435.6 / 362.0 ps (slow / typical / fast) | `make port-clock`, `doc/integration.rst` |
| request latency, farthest bank, no contention | <= 12 cycles | 9 | bench `test=latency` |
| recall latency, victim to first snoop | <= 8 cycles | 4 | bench `test=latency` |
| throughput at uniform addresses | >= 990 per 1,000 cycles | 995 | bench `test=workload` |
| SLVT share of cells | <= 28% | bank 0%, top 10.6% | `make vt-share` on the final databases |
| hold buffers, share of cell area | < 7% | bank 1.48%, top 1.11% | `make vt-share` |
| size, cells as placed, and macros | about 260,000 cells and 66 macros at `WAYS` = 16; the planned size corrected to the count (design plan, section Sizes) | bank 11,971, top 53,826, all 149,594 (eight banks and the top); 66 macros (64 SRAMs and 2 register files) | final databases of `bank_eco_1` and `top_route_4` |
| outline | bank 19,820 to 19,940 um2, top <= 201,110 um2 | bank 214.056 x 92.88 um (19,881.5 um2), top 464.076 x 433.35 um (201,107.3 um2) | sign-off `goals` |
| bank starting utilization | 62% | 62.17% | `make utilization` |
| top plain channel | <= 12 um | 11.942 um | `make utilization` |
| mutants | 26 of 30, 14 of 20 control | bank 27 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | whole runs; survivors in `doc/verification.rst` |
| coverage, lines and branches | >= 90% | bank 100% / 100%, top 99.8% / 99.5% | whole runs |
| scan shift, every chain, both routed netlists | pass | pass, no wrong bit | `make scan-sim` in CI, `doc/gate_sims.rst` |
| control outputs known after reset, four-state | pass | pass on RTL, synthesized and routed top | `make reset-sim` in CI |
| protocol models | pass | both pass, 10 failing variants seen | `make model`, `doc/models.rst` |

## Open

- The top's `drc` check runs the deck on a fifth of the die's 10 um windows (414 of 2,068), as the
  sign-off command does for a die of this size. A second draw of 414 windows (`--seed 7`,
  `runs/drc_seed_7.txt`) on the same layout found no judged marker either. How far the two draws
  overlap was not measured, and at least 1,240 windows were in neither.
- Routing of the top started with 15 tracks of global-route overflow on a few gcell edges, each
  with free tracks nearby; detailed routing ended with no violation (sign-off `routing`).
- The bank started detailed routing with 538 tracks of global-route overflow, all on edges with
  free tracks, in the band under its two middle macros (`doc/images/sf_bank_congestion.png`,
  `make bank-congestion`). Detailed routing ended clean, but an ECO there will find little room.
  Three attempts to clear it (a blockage over the band, a routing corridor, the corridor with a
  15 ps repair margin) missed setup or flipped the placement when the corridor moved by 8 nm, so
  none was kept (`runs/bank_congestion.rst`). A fence for the shared registers was not tried.
- Mutant survivors that no test at the ports reaches are listed in `doc/verification.rst`.
- The bus plan (`doc/bus_plan.rst`, `make bus-plan`) found three departures from the budgets
  document that still meet timing: the banks' last reset stages are placed by nothing, and those
  of banks 3 and 4 stand 129 and 83 um from their `rst_n` pins against the 60 um assumed; the
  spine repeaters are mostly BUFx2, BUFx3 and small inverters in all three Vts, where LVT BUFx12f
  about 100 um apart was assumed; and the foot's return and completion registers spread up the
  spine, because the foot has no region of its own. The north channel's wires use M2 as well as
  the planned M4 and M6.
- The combined IR drop of both levels in the integration notes adds the worst node of each level,
  so it is an upper bound, and both analyses take the bumps as ideal supplies.
- The lock check is not applicable in a clone that does not stand beside the locked originals, as
  in CI and in the clean `make signoff` run of `65d5aec`; the release run's clone stood beside
  them, and lock passed at both levels there.
- The top's Liberty view gives the reset pins setup and hold checks against `clk`, which the chip
  must set false (integration notes, section Hand-off views).
- The bank's stage report and flat timing read the victim select 20 ps tighter than sign-off does;
  its last 0.5 ps were closed by the threshold-swap ECO (`runs/bank_handoff.rst`), which leaves
  5.9 ps in the stage report.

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
