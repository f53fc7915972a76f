# Zipper decoder

This is a four-engine soft-aided zipper FEC decoder for the line side of a 1.6T
optical DSP, built on ASAP7 at 1.0625 GHz. It takes a 120 Gb/s coded stream of
128-bit rows with 2-bit reliabilities on `dsp_clk` (937.5 MHz), corrects it with
four hard-decision iterations of an extended BCH(256,239) zipper code, and hands
128-bit payload words to the host-side PCS on `dec_clk`. The top,
`zipper_decoder`, holds the ingress FIFO with reliability marking, configuration
and status, and the egress gearbox. It places four copies of the hardened engine
partition `zipper_engine`, each with a 256-row window in eight SRAM macros.

![Routed top, the four engines in a row and the FIFO macros along the south band](doc/images/zipper_decoder_routed.png)

![Routed engine, the eight window banks in two rows](doc/images/zipper_engine_routed.png)

The design is not signed off. Both levels have now been built through the
closure work's flow and taken through a whole `signoff run`: engine run 12
(SIGNOFF FAIL on static IR drop, 0.56% against 0.5%, and slew at four
scan-enable pins) and top run 19 on engine run 12's own views (SIGNOFF FAIL on
the scan enable's slew and on the engine's verdict, with IR drop, the
gate-level runs and clock slew open on the pending list). Setup, hold, LVS,
DRC (in the windows that sign-off draws) and the clock-domain crossings pass at
both levels, and the engine meets both correlation targets. The causes of the
top's slew miss and of the engine's IR hot spot are found and recorded, and the
slew fix is in the flow (commit 6190958) but not yet run. The RTL changed after
its freeze at `fc2ba74` for the gate-level reset failure (see the
specification, RTL freeze). The figures below come from the runs listed in
[runs/runs.rst](runs/runs.rst), each with its commit: engine run 12 (route
with `2e3c3ee`, ECO and finishing with `1913163`) and top run 19 (`1913163`).
The function figures (benches, coverage and mutants) come from those sign-off
runs and from `make ci`, which passed on a clean checkout of commit 3985778
with an empty home folder. `make signoff` has not been run from a clean
checkout.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off (`signoff run signoff/zipper_engine.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 27 checks passed; ir and electrical failed | engine run 12 |
| Top sign-off (`signoff run signoff/zipper_decoder.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 21 checks passed; electrical, levels and record failed, drc, lvs and slack failed only on emptied pending rows; gatesim, ir and clocks open | top run 19 |
| Coded throughput at the egress (`bench_coded_gbps`) | at least 120 Gb/s | 120.08 Gb/s | top run 19, workload run |
| Engine and top benches | all pass | pass | runs 12 and 19, CI on 3985778 |
| Coverage, engine / top | 90% of lines and branches | 100% and 100% / 100% and 100% | runs 12 and 19 |
| Mutants, engine / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 / 30 of 30, 19 of 20 | CI on 3794c0c |
| Engine setup and hold, extracted, SS and FF, both modes | no violation | +5.9 ps and +1.0 ps | engine run 12 |
| Top setup and hold, extracted, SS and FF, both modes | no violation | +22.0 ps and +4.1 ps | top run 19 |
| `dec_clk` insertion delay to any register, flat, SS | at most 595 ps | 450.2 to 555.4 ps | run 19 with engine run 12 |
| Clock skew across the hierarchy, flat | at most 100 ps | 79.5 ps over the registers (105.2 ps with the macro clock pins) | run 19 with engine run 12 |
| Egress data at the port after the `dec_clk` pin edge, flat, SS | at most 533 ps | 763.2 ps | run 19 with engine run 12 |
| Hold, flat, FF | no violation | -3.7 ps (func) and -0.3 ps (shift) on one scan input path | run 19 with engine run 12 |
| Engine insertion and skew alone, SS | about 340 ps in the budget | 252.8 to 296.9 ps (mean 267.6), 44.1 ps | engine run 12 |
| Static IR drop, engine / top | 0.5% / 2.5% | 0.56% on VSS / 3.35% on VDD and 4.63% on VSS; three top grids recorded, the one that met 2.5% took the M6 and M7 tracks over the engines and was withdrawn (run 15) | engine run 12, top run 19 |
| Power at TT, engine / top | none | 86.2 mW / 390.1 mW for the whole block | engine run 12, top run 19 |
| DRC and LVS | clean | engine clean / top clean (DRC in 136 of 680 windows) | engine run 12, top run 19 |
| Pre-route R and C against extraction, nets over 20 um | within 5% | engine within 1.1% on M2 to M5; top R within 0.5%, C within 5% on M3 to M5 but M2 5.8% low, M6 20.0% high, M7 6.1% low | engine run 12, top run 19 |
| WNS after placement, CTS and global route against sign-off | at most 47 ps optimistic | engine 27.3, 29.9 and 9.3 ps; top -16.5, 58.3 and 0.8 ps | engine run 12, top run 19 |
| Top channels | at most 12 um | largest free square 12.0 um | run 11 |
| SLVT share | at most 28% of cells | 4 of 26,981 engine cells, 9 of 10,915 at the top | engine run 12, top run 19 |
| Engine cells (estimate 24,000, design review 28,000 to 31,000) | planned size | 22,926 synthesized, 26,988 placed | engine run 12 |
| Top cells (estimate 14,000 of its own logic) | planned size | 8,154 synthesized (with its 10 macros), 10,915 routed | top run 19 |
| Cells of the whole block (requirements: about 110,000) | none | 118,839 routed (10,915 and four engines of 26,981) | runs 12 and 19 |

## What is closed and what is open

Closed, as measured by the runs named: setup and hold of both levels at SS and
FF in both modes on extracted parasitics (engine run 12, top run 19); LVS at
both levels, with every engine output port on its own driver; DRC of both
levels in the windows that sign-off draws, with the top's grid and trunk
fixes; the top's clock-domain crossings; the `dec_clk` insertion limit and
the skew across the hierarchy in flat timing; the port registers within 47 ps
of each clock's mean; both correlation targets at the engine; the level
report, the scan shift through every chain of both levels and the four-state
reset check on run 19 and engine run 12. The specification, the reference
model, the RTL of both levels, both self-checking benches with their mutants,
the Murphi models, and the constraints of both levels and modes are done, and
coverage runs in CI at both levels. `make views` builds the hand-off views,
and the integration notes, the flow guide and the correlation record are
written. The engine of run 10 was signed off (SIGNOFF PASS, commit 2812b3a
with the ECO and finishing stages of 4e14c20) with the RTL from before the
reset change after freeze.

Open, each with its figure and cause in `signoff/pending`:

- The top's scan enable tree breaks the slew limit (180 pins, up to 477.5 ps).
  Placement's setup repair, with the scan enable free, took buffers out of the
  tree, and the margin repair ran on wire load models. Both are fixed in the
  flow (6190958) and need a top run ([runs/top_run19.rst](runs/top_run19.rst)).
- The engine's static IR drop (0.56% on VSS, limit 0.5%) comes from one rail
  piece beside a bank that holds that bank's clock buffer, and four of its
  scan-enable pins are up to 342 ps against 320 ps. Both need an engine route
  ([runs/engine_run12.rst](runs/engine_run12.rst)).
- Static IR drop at the top (3.35% and 4.63% against 2.5%) stays open after
  three recorded attempts ([runs/top_run15.rst](runs/top_run15.rst)). Each
  engine draws 86 mW, against the 14 mW that the budget split assumed.
- The 533 ps egress budget from the pin edge is not met by the clock plan
  (763.2 ps, [runs/top_clock_plan.rst](runs/top_clock_plan.rst)), and flat
  hold misses by 3.7 ps at FF on one scan input path.
- The gate-level runs of the top still fail from one random state (seed 2) at
  the first clock edge, most likely because the engine reset pipeline's clear
  needs a falling edge that a synchronizer starting at 0 never gives.
- Clock slew at TT reaches 67.8 ps at 21 top registers (limit 60 ps). The
  `dsp_clk` leaf balancing adds about 100 ps of latency without narrowing its
  spread ([runs/top_run15.rst](runs/top_run15.rst)).
- The top's R and C after the fit are within 5% on M3 to M5 only, and its
  WNS after the clock tree is 58.3 ps optimistic against sign-off (limit
  47 ps). A fit to run 19 is in the flow for the next run.
- `runs/signoff.csv` still holds run 11's figures, so the top's `record`
  check fails. Review finding C5 (scan coverage lost at the engine's
  asynchronous reset register) is open.
- `make signoff` has not yet been run from a clean checkout. An engine route
  takes about three hours and a top route about one.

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
