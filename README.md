# Cunene-SF

Cunene-SF is the snoop filter and back-invalidation slice of one home node of a 32-core server
chip, in ASAP7 at 1.2 GHz. It tracks which cores hold each line in eight filter banks of 256 sets
by 16 ways, answers every lookup from the home node's cache pipeline with the line's sharers, and
recalls victim lines with back-invalidation snoops to the mesh stop. Each bank is a hardened
partition with eight 256x128 SRAM macros, instanced eight times in four mirrored pairs along a
north-south spine that holds the in-flight table, the recall buffer and the snoop issue.

![Routed filter bank, run bank_route_5](doc/images/sf_bank_routed.png)

*The routed filter bank (run `bank_route_5`): eight 256x128 macros in four facing pairs along the
north edge, the slices in the pair channels and the reduction and pins in the band along the south
edge, pins at the east end.*

**Status: not signed off.** The bank is routed and passes the sign-off tool's timing, layout and
deck checks; its bench-based checks run at the top. The top is placed at -32.9 ps (run
`top_place_6`, commit `6c0e9a6`), within 5% of the period, with only the three AXI4-Lite readies
failing, and is not yet routed. RTL freeze has not been declared. What is open is listed below and in
`signoff/pending`. The placed top is in `doc/images/cunene_sf_placed.png` (`top_place_6`).

## Targets and results

Figures come from the runs named, on the RTL of commit `25ad045` or later (bank) and
`6c0e9a6` (bench); `runs/runs.csv` has every run. "Sign-off" is the installed `signoff` command,
which is the project's sign-off; only SIGNOFF PASS counts as signed off.

| target | limit | measured | where |
|---|---|---|---|
| bank setup, SS 0.63 V 100 C, 25 ps uncertainty, 5% OCV, func/shift/capture | >= 0 | +31.5 ps | sign-off `slack` on `bank_route_5`, timing, layout and decks only (PARTIAL), `runs/bank_handoff.rst` |
| bank hold, FF, 8 ps uncertainty | >= 0 | +11.4 ps | same run |
| bank routing, DRC, LVS, grid, IR drop (1.0% share) | clean, <= 1.0% | pass | same run (`routing`, `drc`, `lvs`, `grid`, `ir`) |
| top setup, placed, slow corner | about -42 ps at placement | -32.9 ps (TNS -95.8 ps) | `top_place_6`, `runs/top_place_6.rst` |
| top hold, placed, fast corner | >= 0 | +8.9 ps | `top_place_6` |
| top constraints before routing (SDC, exceptions, taps) | pass | pass (PARTIAL by design) | `signoff run --early` on `top_place_6` |
| request latency, farthest bank, no contention | <= 12 cycles | 9 | bench `test=latency` |
| recall latency, victim to first snoop | <= 8 cycles | 4 | bench `test=latency` |
| throughput at uniform addresses | >= 990 per 1,000 cycles | 995 | bench `test=workload` |
| in-flight check in one cycle | 1 cycle | 1 | RTL pipeline and foot assertion; bench latency check |
| SLVT share of cells | <= 28% | bank 0%, top 9.3% (placed) | `bank_route_5`, `top_place_6` |
| hold buffers, share of cell area | < 7% | bank 2.37% | `bank_route_5` |
| bank utilization at the floorplan | 62% | 62.0% (cells and macros over the core) | `bank_synth_3` floorplan |
| top plain channel | <= 12 um | 11.91 um north channel | `scripts/check_floorplan.tcl` on `top_place_6` |
| bank routing layers / top layers | M1-M6 / M1-M7, M8-M9 power | M1-M6 bank | bank sign-off `routing`; top not routed |
| clock insertion and skew across both levels | <= 650 ps, <= 120 ps | bank registers 260-280 ps alone; flat timing not built | open |
| top IR drop (2.0% share) | <= 2.0% | not run | open |
| mutants | 26 of 30, 14 of 20 control | pass; 3 survivors, listed in `doc/verification.rst` | `signoff run --only mutants` on commit `6c0e9a6` |
| equivalence with the RTL | proved | bank synth and routed, top synth: equivalent | `make equiv` (see `tools/logs/`) |
| protocol models | pass | both pass, 10 failing variants seen | `make model`, `doc/models.rst` |

## Open

- Top: clock tree, routing, GDS and sign-off.
- Flat timing across both levels (insertion, skew, per-segment bus slack) and the bus plan.
- The AXI4-Lite readies are driven from a main-domain reset signal through gates, which missed the
  750 ps output budget by 32.9 ps at placement (`top_place_6`). A version driven from clk_axi
  flip-flops let a transfer in while the main domain was entering reset and failed the bench, so
  it was not taken.
- Scan shift simulation, four-state reset simulation, coverage and RTL freeze.
- The bank's full sign-off run (bench-based checks come from the top's bench).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`sf_pkg` holds the sizes and encodings) |
| `tb/` | top-level testbench, reference model, macro and clock-gate simulation models |
| `tests/` | unit benches of the bank, foot, head and registers; `tests/cases/` holds inputs the project writes |
| `model/` | protocol models (Murphi), run by `make model` |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and placement scripts of both levels |
| `tools/` | the tool settings, the synthesis script and the tool versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of both levels, with the locked limits |
| `designs/` | design descriptions read by the sign-off tool |
| `scripts/` | the project's own checks (floorplan rules) |
| `doc/` | the specification (`interface.rst`, `plan.rst`), budgets, floorplan, verification, review and integration notes |
| `runs/` | the runs table and the records of runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

The project needs the sign-off command `signoff` (the project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`, OpenROAD, Verilator 5, Yosys and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The
protocol models need Debian's `rumur` and run outside CI (`make model`). `build/` holds every result and is not committed.
