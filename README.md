# Zipper decoder

This is a four-engine soft-aided zipper FEC decoder for the line side of a 1.6T
optical DSP, built on ASAP7 at 1.0625 GHz. It takes a 120 Gb/s coded stream of
128-bit rows with 2-bit reliabilities on `dsp_clk` (937.5 MHz), corrects it with
four hard-decision iterations of an extended BCH(256,239) zipper code, and hands
128-bit payload words to the host-side PCS on `dec_clk`. The top,
`zipper_decoder`, holds the ingress FIFO with reliability marking, configuration
and status, and the egress gearbox. It places four copies of the hardened engine
partition `zipper_engine`, each with a 256-row window in eight SRAM macros.

![Routed top of run 20, the four engines in a row and the FIFO macros along the south band](doc/images/zipper_decoder_routed.png)

![Routed engine of run 12, the eight window banks in two rows](doc/images/zipper_engine_routed.png)

The design is not signed off. The last whole `signoff run` of each level is
engine run 12 (SIGNOFF FAIL on static IR drop, 0.56% against 0.5%, and slew at
four scan-enable pins) and top run 20 on engine run 12's views (SIGNOFF FAIL on
seven slew pins and one capacitance pin and on the engine's verdict, with the
top's IR drop open after three recorded attempts). At the top, setup, hold,
LVS, DRC (in the windows that sign-off draws), the clock-domain crossings, the
gate-level runs from every start and the clock slew now pass. Engine run 21
moved each bank's clock buffer under a strap pair, and its routed database,
finished by hand, reads 0.44% of drop (limit 0.5%), but the run stopped in its
ECO, whose reroute did not converge, so it has no sign-off. The fixes that
runs 20 and 21 called for are in the flow and not yet run (see below). The RTL
changed after its freeze at `fc2ba74` for the gate-level reset failures (see
the specification, RTL freeze). The figures below come from the runs listed in
[runs/runs.rst](runs/runs.rst), each with its commit: engine run 12 (route
with `2e3c3ee`, ECO and finishing with `1913163`), top run 20 (`aec7e39`) and
engine run 21 (`2f7a39d`). The function figures (benches, coverage and
mutants) come from top run 20's sign-off and from `make ci`, which passed on a
clean checkout of commit 746a4fd with an empty home folder (803 s). `make signoff` has
not been run from a clean checkout.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off (`signoff run signoff/zipper_engine.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 27 checks passed; ir and electrical failed | engine run 12 |
| Top sign-off (`signoff run signoff/zipper_decoder.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 23 checks passed; electrical, ir and levels open; gatesim, clocks and record failed only on the pending rows that their passes emptied | top run 20 |
| Coded throughput at the egress (`bench_coded_gbps`) | at least 120 Gb/s | 120.08 Gb/s | top run 20, workload run |
| Engine and top benches | all pass | pass | runs 12 and 20, CI on 746a4fd |
| Gate-level runs of the top from three random starts and all ones | all pass | pass | top run 20 |
| Coverage, engine / top | 90% of lines and branches | 100% and 100% / 100% and 100% | CI on 746a4fd, top run 20 |
| Mutants, engine / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 / 30 of 30, 19 of 20 | CI on 746a4fd |
| Engine setup and hold, extracted, SS and FF, both modes | no violation | +5.9 ps and +1.0 ps | engine run 12 |
| Top setup and hold, extracted, SS and FF, both modes | no violation | +6.1 ps and +6.3 ps | top run 20 |
| `dec_clk` insertion delay to any register, flat, SS | at most 595 ps | 451.2 to 556.4 ps | run 20 with engine run 12 |
| Clock skew across the hierarchy, flat | at most 100 ps | 95.3 ps over the registers (105.2 ps with the macro clock pins) | run 20 with engine run 12 |
| Egress data at the port after the `dec_clk` pin edge, flat, SS | at most 533 ps | 661.7 ps (run 19: 763.2 ps) | run 20 with engine run 12 |
| Hold, flat, FF | no violation | +1.0 ps in both modes | run 20 with engine run 12 |
| Clock slew at TT, top | at most 60 ps | passes on every pin (run 19: 67.8 ps) | top run 20 |
| Engine insertion and skew alone, SS | about 340 ps in the budget | 252.8 to 296.9 ps (mean 267.6), 44.1 ps | engine run 12 |
| Static IR drop, engine / top | 0.5% / 2.5% | engine 0.56% on VSS (run 21's routed database, finished by hand: 0.44%) / top 3.35% on VDD and 4.63% on VSS; three top grids recorded, the one that met 2.5% took the M6 and M7 tracks over the engines and was withdrawn (run 15) | engine runs 12 and 21, top run 20 |
| Power at TT, engine / top | none | 86.2 mW / 390.2 mW for the whole block | engine run 12, top run 20 |
| DRC and LVS | clean | engine clean / top clean (DRC in 136 of 680 windows) | engine run 12, top run 20 |
| Pre-route R and C against extraction, nets over 20 um | within 5% | engine within 1.1% on M2 to M5; top R within 0.7%, C within 5% on M2 to M5 but M6 16.0% high and M7 5.3% low | engine run 12, top run 20 |
| WNS after placement, CTS and global route against sign-off | at most 47 ps optimistic | engine 27.3, 29.9 and 9.3 ps; top 131.9, 76.5 and 27.8 ps | engine run 12, top run 20 |
| Top channels | at most 12 um | largest free square 12.0 um | run 11 |
| SLVT share | at most 28% of cells | 4 of 26,981 engine cells, 2 of 11,055 at the top | engine run 12, top run 20 |
| Engine cells (estimate 24,000, design review 28,000 to 31,000) | planned size | 22,926 synthesized, 26,988 placed | engine run 12 |
| Top cells (estimate 14,000 of its own logic) | planned size | 8,154 synthesized (with its 10 macros), 11,055 routed | top run 20 |
| Cells of the whole block (requirements: about 110,000) | none | 118,979 routed (11,055 and four engines of 26,981) | runs 12 and 20 |

## What is closed and what is open

Closed, as measured by the runs named: setup and hold of both levels at SS and
FF in both modes on extracted parasitics (engine run 12, top run 20); LVS at
both levels, with every engine output port on its own driver; DRC of both
levels in the windows that sign-off draws; the top's clock-domain crossings;
the gate-level runs of the top from every start, after the engine's
assertions were made to stop while its reset pin is low (top run 20); clock
slew at TT at the top, after long clock leaves were split (top run 20); the
`dec_clk` insertion limit, the skew across the hierarchy and hold in flat
timing (run 20 with engine run 12); the port registers within 47 ps of each
clock's mean; both correlation targets at the engine (run 12); the level
report and the scan shift through every chain of both levels on run 19 and
engine run 12; the four-state reset check on the committed RTL. The
specification, the reference model, the RTL of both levels, both
self-checking benches with their mutants, the Murphi models, and the
constraints of both levels and modes are done, and coverage runs in CI at both
levels. `make views` builds the hand-off views, and the integration notes, the
flow guide and the correlation record are written. The engine of run 10 was
signed off (SIGNOFF PASS, commit 2812b3a with the ECO and finishing stages of
4e14c20) with the RTL from before the reset changes after freeze.

Open, each with its figure and cause in `signoff/pending`:

- Slew and capacitance at the top: seven pins up to 362.7 ps and one pin at
  23.12 fF against 23.04 fF (top run 20). Six hang on the reset pipeline's
  test bypass gate, a net that the functional constraints make constant, so no
  repair read it; the others are long data nets that setup repair buffered
  without the margin. The flow now frees `test_mode` for the margin repair,
  repeats it after setup repair and adds a capacitance margin (2047441,
  48efe70), not yet run ([runs/top_run20.rst](runs/top_run20.rst)).
- The engine has no sign-off with the reset assertion change. Engine run 21
  fixed the IR hot spot and the scan enable's slew, but a buffer from placement's repairs
  left 101 slew pins, hold cells on the reset pin's one input buffer cost the
  output clock gates 49 ps of setup, and one router marker sent the ECO into a
  reroute that did not converge on the reread block. The first two are fixed
  in the flow (59840bf, 48efe70), not yet run to sign-off; for the third, no
  cause is known yet, so an engine route must end with no marker
  ([runs/engine_run21.rst](runs/engine_run21.rst)). Engine run 22 tried a
  fanout cap of 40 at placement, which was taken out again because the
  floorplan check in `make ci` does not trace a scan chain through the buffer
  that it put inside chain 5.
- Static IR drop at the top (3.35% and 4.63% against 2.5%) stays open after
  three recorded attempts ([runs/top_run15.rst](runs/top_run15.rst)). Each
  engine draws 86 mW, against the 14 mW that the budget split assumed.
- The 533 ps egress budget from the pin edge is not met by the clock plan
  (661.7 ps, [runs/top_clock_plan.rst](runs/top_clock_plan.rst)). The egress
  registers are clocked at about 541 ps, and the skew limit across the
  hierarchy keeps them from being clocked 130 ps earlier.
- The top's C on M6 and M7 stays outside 5% after two fits (16.0% high and
  5.3% low on run 20), and its stage WNS is 131.9 ps optimistic after
  placement, which times ideal clocks, and 76.5 ps after the clock tree
  (limit 47 ps).
- Review finding C5 (scan coverage lost at the engine's asynchronous reset
  register) is open.
- `make signoff` has not yet been run from a clean checkout. An engine route
  takes about two and a half hours on 8 threads and a top route about one and
  a half on 6.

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
