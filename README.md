# Zipper decoder

This is a four-engine soft-aided zipper FEC decoder for the line side of a 1.6T
optical DSP, built on ASAP7 at 1.0625 GHz. It takes a 120 Gb/s coded stream of
128-bit rows with 2-bit reliabilities on `dsp_clk` (937.5 MHz), corrects it with
four hard-decision iterations of an extended BCH(256,239) zipper code, and hands
128-bit payload words to the host-side PCS on `dec_clk`. The top,
`zipper_decoder`, holds the ingress FIFO with reliability marking, configuration
and status, and the egress gearbox. It places four copies of the hardened engine
partition `zipper_engine`, each with a 256-row window in eight SRAM macros.

![Routed top of run 38, the four engines in a row and the FIFO macros along the south band](doc/images/zipper_decoder_routed.png)

The design is not signed off. The figures below come from one `make signoff`
in a fresh clone with an empty build folder (engine run 37 and top run 38,
listed in [runs/runs.rst](runs/runs.rst)). The engine's stages were built
there by `make engine-views` on commit `2c26106`, and `make signoff` then ran
on commit `49d101a`, which changes none of the engine's inputs, so the
engine's stamps stood. The sign-off pending file and the record of figures
were updated after that run in `06f7626`.

- Engine run 37 gives SIGNOFF FAIL with 27 checks passing. Routing fails on
  one M4 spacing marker between a net and a window bank's face, which detailed
  route left. Every other check passes. Engine run 31 (`5edae24`) passed every
  check, but the top of this run is built on run 37.
- Top run 38 gives SIGNOFF FAIL with 24 checks passing. The static IR drop
  stays open after three recorded attempts, levels fails because it reads the
  engine's failing run, and electrical, clocks and record failed only because
  the pending rows and the recorded cell area predated this run, whose slew
  and clock slew pass (the rows and the record were then updated).
- Every own script of the sign-off run passes: flat timing at SS and FF in
  both modes (skew 93.2 ps, egress data at the pins 493.5 ps after the clock
  pin edge), both correlation targets at both levels, the level report, the
  scan shift simulation through every chain and the four-state check.

Release 1.0 has not been made. The engine's routing marker is a new miss of
this run, with one attempt behind it, so the release waits for its fix and a
new sign-off run. The release runs of sign-off (`signoff run --release`) on
these databases are recorded in [runs/runs.rst](runs/runs.rst). The routed
engine of run 37 is pictured in
[doc/images/zipper_engine_routed.png](doc/images/zipper_engine_routed.png).
`make ci` passed on a clean checkout of commit bf941b5 with an empty home
folder (`.ci/run` at 8 jobs, under 10 minutes).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off (`signoff run signoff/zipper_engine.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 27 checks passed, routing failed on one M4 marker (run 31: SIGNOFF PASS) | engine run 37 |
| Top sign-off (`signoff run signoff/zipper_decoder.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; ir open, levels failed on the engine's run, electrical, clocks and record failed on stale pending rows and the record | top run 38 |
| Coded throughput at the egress (`bench_coded_gbps`) | at least 120 Gb/s | 120.08 Gb/s | top run 38, workload run |
| Engine and top benches | all pass | pass | engine run 37, top run 38 |
| Gate-level runs from three random starts and all ones | all pass | pass (18 of 18 items at each level) | engine run 37, top run 38 |
| Coverage, engine / top | 90% of lines and branches | 100% and 100% / 100% and 100% | engine run 37, top run 38 |
| Mutants, engine / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 / 30 of 30, 19 of 20 | engine run 37, top run 38 |
| Engine setup and hold, extracted, SS and FF, both modes | no violation | +9.3 ps and +2.2 ps | engine run 37 |
| Top setup and hold, extracted, SS and FF, both modes | no violation | +5.8 ps and +7.3 ps | top run 38 |
| Slew and capacitance, engine / top | Liberty and SDC limits | pass / pass (worst slew 318.9 ps and 301.5 ps against 320 ps) | engine run 37, top run 38 |
| `dec_clk` insertion delay to any register, flat, SS | at most 595 ps | 358.6 to 457.2 ps | flat timing of runs 37 and 38 |
| Clock skew across the hierarchy, flat | at most 100 ps | 93.2 ps at SS, 81.6 ps at FF (run 35: 105.9 ps) | flat timing of runs 37 and 38 |
| Egress data at the port after the `dec_clk` pin edge, flat, SS | at most 533 ps | 493.5 ps (run 35: 635.8 ps) | flat timing of runs 37 and 38 |
| Hold and setup, flat, SS and FF, both modes | no violation | pass (setup +5.8 ps at SS, hold +1.6 ps at FF) | flat timing of runs 37 and 38 |
| Clock slew at TT, engine / top | at most 60 ps | 32.0 ps / 54.4 ps | engine run 37, top run 38 |
| Port registers from their clock's mean, SS | at most 47 ps (`dec_clk`), 53.3 ps (`dsp_clk`) | engine 22.9 ps / top 34.7 ps and 41.0 ps | engine run 37, top run 38 |
| Engine insertion and skew alone, SS | about 250 to 300 ps in the budget | 244.6 to 295.7 ps (mean 261.9), 51.2 ps | engine run 37 |
| Static IR drop, engine / top | 0.5% / 2.5% | engine 0.398% on VDD and 0.440% on VSS / top 3.341% on VDD and 4.620% on VSS; three top grids recorded, the one that met 2.5% took the M6 and M7 tracks over the engines and was withdrawn (run 15) | engine run 37, top run 38 |
| Power at TT, engine / top | none | 86.1 mW / 389.6 mW for the whole block | engine run 37, top run 38 |
| DRC and LVS | clean | engine: DRC and LVS pass, routing fails on one M4 marker / top: clean (DRC in 136 of 680 windows) | engine run 37, top run 38 |
| Pre-route R and C against extraction, nets over 20 um | within 5% | engine within 2.0% on M2 to M5; top within 4.4% on M2 to M7 (M5 C 0.956, M7 C 1.042) | engine run 37, top run 38 |
| WNS after placement, CTS and global route against sign-off | at most 47 ps optimistic | engine -4.0, 7.0 and -21.4 ps; top -89.4, 15.3 and -6.9 ps | engine run 37, top run 38 |
| Top channels | at most 12 um | widest channel 12.0 um, north and south bands 11.76 and 12.0 um | top run 38 |
| SLVT share | at most 28% of cells | 1 of 27,387 engine cells, 364 of 11,585 at the top (most in the egress chains) | engine run 37, top run 38 |
| Engine cells (estimate 24,000, design review 28,000 to 31,000) | planned size | 22,925 synthesized, 27,387 routed | engine run 37 |
| Top cells (estimate 14,000 of its own logic) | planned size | 8,154 synthesized (with its 10 macros), 11,585 routed | top run 38 |
| Cells of the whole block (requirements: about 110,000) | none | 121,133 routed (11,585 and four engines of 27,387) | runs 37 and 38 |

## What is closed and what is open

Closed, as measured by the sign-off run (engine run 37, top run 38): setup and
hold of both levels at SS and FF in both modes on extracted parasitics; LVS
and DRC at both levels in the windows that sign-off draws; every slew and
capacitance limit at both levels, and clock slew at TT; the port registers
within each clock's limit of its mean; the engine's static IR drop within its
0.5% share; the top's supply grid, clock-domain crossings and gate-level runs
from every start; flat timing at SS and FF in both modes, with insertion,
skew across the hierarchy and the egress budget from the pin edge; both
correlation targets at both levels; the level report at both levels, the scan
shift through every chain of both levels and the four-state reset check. The
specification, the reference model, the RTL of both levels, both
self-checking benches with their mutants, the Murphi models, and the
constraints of both levels and modes are done, and coverage runs in CI at both
levels. `make views` builds the hand-off views, and the integration notes, the
flow guide and the correlation record are written.

Open, each with its figure and cause in `signoff/pending`:

- Engine routing: one M4 spacing marker between net `_10467_` and the west
  face of `u_bank_g2_p1`, which detailed route left after 64 iterations and a
  second route of the net ([runs/engine_run37.rst](runs/engine_run37.rst)).
  Engine run 31 routed with 0 markers. A reroute of the net on the routed
  database, tried in a scratch build, read 671 violations after each of its
  first two iterations, so the next attempt belongs in the route stage (an M4
  blockage along the banks' faces for the second route of marked nets), after
  which the top is built again on the new views.
- The top's levels check, which fails because it reads the engine's run.
- Static IR drop at the top (3.341% and 4.620% against 2.5%) stays open after
  three recorded attempts ([runs/top_run15.rst](runs/top_run15.rst)). Each
  engine draws 86 mW, against the 14 mW that the budget split assumed.
- Review finding C5 (scan coverage lost at the engine's asynchronous reset
  register) is open.
- The top's leaf balancing took all ten rounds without settling, and the top's
  own registers span 93.2 ps after routing, against 51.0 ps in the trial run
  on the same flow ([runs/top_run38.rst](runs/top_run38.rst)). Flat skew
  passes with 6.8 ps to spare.

## Tools

The project needs these installed tools, used in place:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and Yosys (with `read_slang`), the ASAP7 platform of the OpenROAD flow
  scripts in `$FLOW_HOME/platforms/asap7`, Verilator and Icarus Verilog,
  KLayout, Python 3 and Tcl.
- `rumur` for `make model`, which runs outside CI.

## Running it

The test command is `make ci`. It runs the function checks (lock, design,
benches, coverage and mutants) at both levels, takes the engine through placement with its
floorplan check, and runs the early constraint checks of both levels.

| Command | What it does |
|---|---|
| `make ci` | the continuous integration checks |
| `make signoff` | both levels rebuilt to GDS, `signoff run` at each level, then the project's own checks below |
| `make engine-views`, `make top-final` | a level through routing, finishing and (for the engine) its views |
| `make engine-place`, `make top-grt` | a level through placement or global route |
| `make flat-timing` | flat timing of the top with its four engines, both modes at SS and FF |
| `make correlate-rc-engine`, `make correlate-wns-engine` (and `-top`) | pre-route R and C against extraction, and stage WNS against sign-off |
| `make level-report` | utilization, channels, SLVT share and cell counts of both levels |
| `make bump-sources` | sign-off's supply feed points under the bumps, from the top's grid |
| `make views` | the hand-off views of both levels in `build/views/LEVEL/`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF and a standalone SDC per mode |
| `make check-floorplan` | floorplan and scan targets of the placed engine |
| `make scan-sim-engine`, `make scan-sim-decoder` | scan shift through every chain |
| `make xcheck` | four-state reset check of both levels in Icarus |
| `make model` | Murphi models of the window pipeline |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

The build folder is `build/`. Each stage saves a database and is redone only when
the content of its inputs changes.

Generated files are committed with their generators: the cases in `tests/cases`
come from `model/gen_cases.py`, the supply feed points in
`signoff/zipper_decoder.sources.toml` from `make bump-sources`, and the pictures
in `doc/images` from `make engine-image` (the placed engine), `make top-image`
(the top after global route), and `make engine-final-image` and
`make top-final-image` (the routed levels).

## Documents

- [Zipper Decoder Specification](doc/specification.rst)
- [Zipper Decoder Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Flow guide](doc/flow.rst)
- [Correlation record](doc/correlation.rst)
- [Runs](runs/runs.rst)
