# Cunene-SF

Cunene-SF is the snoop filter and back-invalidation slice of one home node of a 32-core server
chip, in ASAP7 at 1.2 GHz. It tracks which cores hold each line in eight filter banks of 256 sets
by 16 ways, answers every lookup from the home node's cache pipeline with the line's sharers, and
recalls victim lines with back-invalidation snoops to the mesh stop. Each bank is a hardened
partition with eight 256x128 SRAM macros, instanced eight times in four mirrored pairs along a
north-south spine that holds the in-flight table, the recall buffer and the snoop issue.

![Routed top, run top_route_2](doc/images/cunene_sf_routed.png)

*The routed top (run `top_route_2`): the eight banks in two columns of four, the spine between
them with the head and its two register files at the north end, the foot band along the south
edge and the north channel to the mesh stop's pins at the northeast corner. The routed bank is in
`doc/images/sf_bank_routed.png` (`bank_route_5`).*

**Status: not signed off.** The bank passes its whole sign-off run (SIGNOFF PASS). The top is
routed to GDS and its whole sign-off run passes 25 checks, with three misses listed below and in
`signoff/pending`. RTL freeze is declared at commit `c8a67b5` (see below).

## Targets and results

Figures come from the runs named; `runs/runs.csv` has every run, and `runs/signoff_sf_bank.txt`
and `runs/signoff_cunene_sf.txt` hold the check lines of the whole sign-off runs. "Sign-off" is
the installed `signoff` command, which is the project's sign-off; only SIGNOFF PASS counts as
signed off. The bank's layout is `bank_route_5`; the top's is `top_route_2`, built from the RTL of
commit `c8a67b5`.

| target | limit | measured | where |
|---|---|---|---|
| bank sign-off, every check, func/shift/capture, slow/typical/fast | SIGNOFF PASS | PASS (27 checks) | whole run on `bank_route_5`, `runs/signoff_sf_bank.txt` |
| bank setup / hold | >= 0 | +31.5 ps / +11.4 ps | same run |
| top setup / hold, every mode | >= 0 | +14.4 ps / +7.7 ps | whole top run on `top_route_2` (`slack`) |
| top routing, LVS, grid, electrical, clocks, SDC, gate-level runs, mutants, coverage | pass | pass | same run |
| top DRC | clean | 1,342 V1.S.1 markers where bank pairs abut | same run (`drc`), open |
| top IR drop | <= 2.0% | 5.81% VDD, 4.78% VSS at the register files | same run (`ir`), open |
| top reset crossings | listed and structural | pass in func | same run, once an unused entry was removed (see Open) |
| flat timing across both levels, slow and fast | >= 0 | setup -3.4 ps (ack_resp[1]), hold +28.3 ps | `make flat-timing` on `top_route_2`, open |
| clock insertion / skew over both levels' registers | <= 650 ps / <= 120 ps | 586.2 ps / 67.7 ps (slow) | `make flat-timing` |
| request latency, farthest bank, no contention | <= 12 cycles | 9 | bench `test=latency` |
| recall latency, victim to first snoop | <= 8 cycles | 4 | bench `test=latency` |
| throughput at uniform addresses | >= 990 per 1,000 cycles | 995 | bench `test=workload` |
| SLVT share of cells | <= 28% | bank 0%, top 12.1% | `make vt-share` on the final databases |
| hold buffers, share of cell area | < 7% | bank 2.37%, top 1.10% | `make vt-share` |
| bank starting utilization | 62% | 62.17% (64.36% after the scan swap and taps) | `make utilization` |
| top plain channel | <= 12 um | 11.942 um | `make utilization` |
| mutants | 26 of 30, 14 of 20 control | bank 27 of 30, top 29 of 30 | whole runs; survivors in `doc/verification.rst` |
| coverage, lines and branches | >= 90% | top 99.8% / 99.5%, bank 100% | `doc/verification.rst` |
| scan shift, every chain, both routed netlists | pass | 8 chains of 3,051 to 3,052 flops, no wrong bit | `make scan-sim`, `doc/gate_sims.rst` |
| control outputs known after reset, four-state | pass | pass on RTL, synthesized and routed top | `make reset-sim` |
| protocol models | pass | both pass, 10 failing variants seen | `make model`, `doc/models.rst` |

## Open

- Top DRC: the V1 vias of the edge rails of two abutting banks stand closer than 27 nm on the
  three pair boundaries. A bank grid without vias on its outermost rails, or a row between pairs,
  would remove them; neither is built.
- Top IR drop of 5.8% against 2.0%, local to the two register files at the north end of the
  spine, whose M4 supply bars meet only one or two core M5 straps. A trial with their own straps
  made it worse (`runs/top_route.rst`).
- Flat timing misses by 3.4 ps on the acknowledge inputs into the head, whose registers are
  clocked 93 ps before the mean arrival that the budgets count from, behind six hold buffers.
- The top's whole run failed `crossings` on a test-mode entry that matched nothing and `levels`
  because the bank's run predated the reset bypass change. The entry is removed and the bank's
  run repeated (PASS); `signoff run --only crossings,levels` on the top then passes both, but the
  top's run has not been repeated whole since.
- Routing of the top started with 8 tracks of global-route overflow on 8 gcell edges, each with
  free tracks; detailed routing ended with no violation.
- Mutant survivors that no test at the ports reaches are listed in `doc/verification.rst`.

## RTL freeze

RTL freeze is declared at commit `c8a67b5`. The last changes were the AXI4-Lite readies on
`clk_axi` flip-flops (asked for by the placed top's three failing readies, -32.9 ps), the
assertions held off until a reset is seen (the bank's gate-level runs from all ones), and the reset
pins gated into the scan bypass by kept AND cells (the top's `crossings` check, rst_n into the
main reset register in func). Later RTL changes need a reason from a report, a review or a failing
test.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`sf_pkg` holds the sizes and encodings) |
| `tb/` | top-level testbench, reference model, macro and clock-gate simulation models |
| `tests/` | unit benches, the scan shift and reset simulations, and the must-fail tests of the project's checks |
| `model/` | protocol models (Murphi), run by `make model` |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and placement scripts of both levels |
| `tools/` | the tool settings, the synthesis script and the tool versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of both levels, with the locked limits |
| `designs/` | design descriptions read by the sign-off tool |
| `scripts/` | the project's own checks (floorplan rules, slack gate, flat timing, shares, utilization) |
| `doc/` | the specification (`interface.rst`, `plan.rst`), budgets, floorplan, verification, review and integration notes |
| `runs/` | the runs table and the records of runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

The project needs the sign-off command `signoff` (the project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`, OpenROAD, Verilator 5, Yosys and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The
protocol models need Debian's `rumur` and run outside CI (`make model`). `build/` holds every result and is not committed.

`make ci` builds both levels to GDS from a clean checkout and runs the bench, the mutants, the unit
benches, the gate-level simulations, the project's checks and the slack gate. A failing check or
negative stage slack stops it unless `signoff/pending` lists that miss. `make signoff`
does the same and then runs the whole sign-off of the bank and of the top, one after the other
(about 15 and 45 minutes).
