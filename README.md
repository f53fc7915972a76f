# Zipper decoder

This is a four-engine soft-aided zipper FEC decoder for the line side of a 1.6T
optical DSP, built on ASAP7 at 1.0625 GHz. It takes a 120 Gb/s coded stream of
128-bit rows with 2-bit reliabilities on `dsp_clk` (937.5 MHz), corrects it with
four hard-decision iterations of an extended BCH(256,239) zipper code, and hands
128-bit payload words to the host-side PCS on `dec_clk`. The top,
`zipper_decoder`, holds the ingress FIFO with reliability marking, configuration
and status, and the egress gearbox. It places four copies of the hardened engine
partition `zipper_engine`, each with a 256-row window in eight SRAM macros.

![Routed top of run 30, the four engines in a row and the FIFO macros along the south band](doc/images/zipper_decoder_routed.png)

![Routed engine of run 27, the eight window banks in two rows](doc/images/zipper_engine_routed.png)

The design is not signed off. The last whole `signoff run` of each level is
engine run 27 (SIGNOFF FAIL, on slew alone: 49 pins up to 450.7 ps against
320 ps, and on a pending IR row that its pass emptied) and top run 30 on
engine run 27's views (SIGNOFF OPEN: 27 checks pass, and only the top's static
IR drop, open after three recorded attempts, and the engine's verdict remain).
Both levels now pass setup, hold, LVS, DRC (in the windows that sign-off
draws), the clock-domain crossings and the gate-level runs, and the top passes
every slew and capacitance limit. The figures below come from the runs listed
in [runs/runs.rst](runs/runs.rst), each with its commit: engine run 27
(`b9c5923`) and top run 30 (`c044669`), with the project's own scripts run on
those databases. `make ci` passed on a clean checkout of commit a6b6a54 with an
empty home folder. `make signoff` has not been run from a clean checkout.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off (`signoff run signoff/zipper_engine.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed; electrical open on slew, ir failed only on its emptied pending row | engine run 27 |
| Top sign-off (`signoff run signoff/zipper_decoder.toml`) | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; ir and levels open | top run 30 |
| Coded throughput at the egress (`bench_coded_gbps`) | at least 120 Gb/s | 120.08 Gb/s | top run 30, workload run |
| Engine and top benches | all pass | pass | engine run 27, top run 30, CI on a6b6a54 |
| Gate-level runs of the top from three random starts and all ones | all pass | pass | top run 30 |
| Coverage, engine / top | 90% of lines and branches | 100% and 100% / 100% and 100% | CI on 746a4fd, top run 20 |
| Mutants, engine / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 / 30 of 30, 19 of 20 | CI on 746a4fd |
| Engine setup and hold, extracted, SS and FF, both modes | no violation | +13.5 ps and +2.3 ps | engine run 27 |
| Top setup and hold, extracted, SS and FF, both modes | no violation | +11.4 ps and +2.1 ps | top run 30 |
| `dec_clk` insertion delay to any register, flat, SS | at most 595 ps | 433.3 to 521.9 ps | run 30 with engine run 27 |
| Clock skew across the hierarchy, flat | at most 100 ps | 84.1 ps over the registers (88.6 ps with the macro clock pins) | run 30 with engine run 27 |
| Egress data at the port after the `dec_clk` pin edge, flat, SS | at most 533 ps | 738.3 ps (run 20: 661.7 ps) | run 30 with engine run 27 |
| Hold and setup, flat, SS and FF | no violation | pass in both modes (setup +11.4 ps, hold at least +10.3 ps at SS) | run 30 with engine run 27 |
| Clock slew at TT, top | at most 60 ps | passes on every pin | top run 30 |
| Engine insertion and skew alone, SS | about 340 ps in the budget | 252.8 to 296.9 ps (mean 267.6), 44.1 ps | engine run 12 |
| Static IR drop, engine / top | 0.5% / 2.5% | engine 0.400% on VDD and 0.439% on VSS / top 3.344% on VDD and 4.623% on VSS; three top grids recorded, the one that met 2.5% took the M6 and M7 tracks over the engines and was withdrawn (run 15) | engine run 27, top run 30 |
| Power at TT, engine / top | none | 86.1 mW / 389.9 mW for the whole block | engine run 27, top run 30 |
| DRC and LVS | clean | engine clean / top clean (DRC in 136 of 680 windows) | engine run 27, top run 30 |
| Pre-route R and C against extraction, nets over 20 um | within 5% | engine within 3.9% on M2 to M5; top within 4.9% on M2 to M7 | engine run 27, top run 30 |
| WNS after placement, CTS and global route against sign-off | at most 47 ps optimistic | engine -8.2, 2.8 and -1.1 ps; top 79.4 (ideal clocks), 11.0 and -21.1 ps | engine run 27, top run 30 |
| Top channels | at most 12 um | widest channel 12.0 um, north and south bands 11.76 and 12.0 um | top run 30 |
| SLVT share | at most 28% of cells | 9 of 27,213 engine cells, 3 of 11,092 at the top | engine run 27, top run 30 |
| Engine cells (estimate 24,000, design review 28,000 to 31,000) | planned size | 22,925 synthesized, 27,213 routed | engine run 27 |
| Top cells (estimate 14,000 of its own logic) | planned size | 8,154 synthesized (with its 10 macros), 11,092 routed | top run 30 |
| Cells of the whole block (requirements: about 110,000) | none | 119,944 routed (11,092 and four engines of 27,213) | runs 27 and 30 |

## What is closed and what is open

Closed, as measured by the runs named: setup and hold of both levels at SS and
FF in both modes on extracted parasitics (engine run 27, top run 30); LVS at
both levels; DRC of both levels in the windows that sign-off draws; the
engine's static IR drop within its 0.5% share (0.439%, engine run 27); every
slew and capacitance limit at the top, after the egress data inputs got a
buffer beside their drivers (top run 30); the top's supply grid and
clock-domain crossings; the gate-level runs of the top from every start;
clock slew at TT at the top; the `dec_clk` insertion limit, the skew across
the hierarchy, setup and hold in flat timing (run 30 with engine run 27); the
port registers within 47 ps of each clock's mean; pre-route R and C within 5%
of extraction on every layer at both levels, and stage WNS at the engine
(engine run 27, top run 30); the level report at both levels, the scan shift through every chain of both levels and the four-state reset check (run 30 with engine run 27). The
specification, the reference model, the RTL of both levels, both
self-checking benches with their mutants, the Murphi models, and the
constraints of both levels and modes are done, and coverage runs in CI at both
levels. `make views` builds the hand-off views, and the integration notes, the
flow guide and the correlation record are written. The engine of run 10 was
signed off (SIGNOFF PASS, commit 2812b3a with the ECO and finishing stages of
4e14c20) with the RTL from before the reset changes after freeze.

Open, each with its figure and cause in `signoff/pending`:

- Slew in the engine: 49 pins over 320 ps at SS, up to 450.7 ps, on three nets
  that placement estimates under the limit and extraction puts far over it
  (engine run 27). Three attempts are recorded. The third, a repair in the
  ECO stage, rerouted 1,367 nets on the reread database, and the router did
  not converge (run 29), so it was not kept. Global route already reads these
  nets over the limit, so the next engine run repairs slew with a margin at
  the end of global route ([runs/engine_run27.rst](runs/engine_run27.rst)).
  The top's levels check stays open until the engine signs off.
- Static IR drop at the top (3.344% and 4.623% against 2.5%) stays open after
  three recorded attempts ([runs/top_run15.rst](runs/top_run15.rst)). Each
  engine draws 86 mW, against the 14 mW that the budget split assumed.
- The 533 ps egress budget from the pin edge is not met (738.3 ps in run 30,
  [runs/top_clock_plan.rst](runs/top_clock_plan.rst)). The egress registers
  are clocked at about 515 ps, and the skew limit across the hierarchy keeps
  them from being clocked 130 ps earlier. Their path from clock to port took
  222.9 ps in run 30 against 120.3 ps in run 20, which is not yet traced.
- The top's stage WNS after placement is 79.4 ps optimistic (limit 47 ps),
  because placement times ideal clocks and the top's registers sit 450 to
  520 ps down the routed tree. After the tree and global route it passes.
- Review finding C5 (scan coverage lost at the engine's asynchronous reset
  register) is open.
- `make signoff` has not yet been run from a clean checkout. An engine route
  takes about one and a half hours on 8 threads and a top route about twenty
  minutes on 14.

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
