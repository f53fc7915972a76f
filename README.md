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

The design is not signed off. The figures below come from the latest
`make signoff` (engine run 39 and top run 40, listed in
[runs/runs.rst](runs/runs.rst)), in the clone that held runs 37 and 38. The
engine was rerun there from its detailed route by `make engine-views` on
commit `2098213`, and `make signoff` then ran on `3b9005f`, which reran the
engine's ECO and views and the whole top. The pending file was updated after
that run.

- Engine run 39 gives SIGNOFF PASS with 28 checks. The route stage now blocks
  the M4 strips that the SRAM views leave open inside their outlines. The
  first sign-off of the run failed only on the pending row of run 37's marker,
  and after that row was removed, sign-off of the same database passed.
- Top run 40 gives SIGNOFF OPEN with 27 checks passing. The static IR drop
  stays open after three recorded attempts. Levels was open only because the
  engine's report still carried the stale row, and it passes when run alone
  after the engine's second sign-off.
- Flat timing passes skew across the hierarchy at 60.8 ps (run 38: 93.2 ps),
  after the top's ECO swapped clock cells on extracted parasitics, but it
  fails the egress budget (544.8 ps against 533 ps on two ports) and hold at
  FF on one input port path (-5.0 ps). The whole top's clock came out about
  18 ps later than in run 38. The top's R and C correlation fails on M4 and M6
  C. The WNS correlation, the level report, the scan shift simulation through
  every chain and the four-state check pass.

Release 1.0 has not been made, because the flat egress, flat hold and the
top's correlation are new misses of this run with one attempt each. Runs 37
and 38 passed flat timing and both correlation targets
([runs/top_run38.rst](runs/top_run38.rst)). `make ci` passed on a clean
checkout of commit `3b9005f` with an empty home folder (`.ci/run` at 6 jobs).

## Targets and results

Rows that name runs 37 and 38 give the figures of that earlier sign-off run.
The same sign-off checks (benches, gate-level runs, coverage, mutants,
electrical and clocks) pass again on runs 39 and 40, whose own figures for
those rows were not copied here.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off (`signoff run signoff/zipper_engine.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks (after the stale pending row of run 37's marker was removed) | engine run 39 |
| Top sign-off (`signoff run signoff/zipper_decoder.toml`) | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; ir open, levels open on the engine's stale row (passes alone after the engine's PASS) | top run 40 |
| Coded throughput at the egress (`bench_coded_gbps`) | at least 120 Gb/s | 120.08 Gb/s | top run 38, workload run |
| Engine and top benches | all pass | pass | engine run 37, top run 38 |
| Gate-level runs from three random starts and all ones | all pass | pass (18 of 18 items at each level) | engine run 37, top run 38 |
| Coverage, engine / top | 90% of lines and branches | 100% and 100% / 100% and 100% | engine run 37, top run 38 |
| Mutants, engine / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 / 30 of 30, 19 of 20 | engine run 37, top run 38 |
| Engine setup and hold, extracted, SS and FF, both modes | no violation | +6.2 ps and +2.1 ps | engine run 39 |
| Top setup and hold, extracted, SS and FF, both modes | no violation | +6.4 ps and +6.3 ps | top run 40 |
| Slew and capacitance, engine / top | Liberty and SDC limits | pass / pass (worst slew 318.9 ps and 301.5 ps against 320 ps) | engine run 37, top run 38 |
| `dec_clk` insertion delay to any register, flat, SS | at most 595 ps | 399.5 to 460.3 ps | flat timing of runs 39 and 40 |
| Clock skew across the hierarchy, flat | at most 100 ps | 60.8 ps at SS, 78.1 ps at FF (run 38: 93.2 ps) | flat timing of runs 39 and 40 |
| Egress data at the port after the `dec_clk` pin edge, flat, SS | at most 533 ps | 544.8 ps on `out_type`, 2 of 130 ports over (run 38: 493.5 ps) | flat timing of runs 39 and 40 |
| Hold and setup, flat, SS and FF, both modes | no violation | setup passes; hold at FF -5.0 ps in func and -0.9 ps in shift on `scan_in[33]` (run 38: +1.6 ps) | flat timing of runs 39 and 40 |
| Clock slew at TT, engine / top | at most 60 ps | 32.0 ps / 54.4 ps | engine run 37, top run 38 |
| Port registers from their clock's mean, SS | at most 47 ps (`dec_clk`), 53.3 ps (`dsp_clk`) | engine 22.9 ps / top 34.7 ps and 41.0 ps | engine run 37, top run 38 |
| Engine insertion and skew alone, SS | about 250 to 300 ps in the budget | 244.6 to 295.7 ps (mean 261.9), 51.2 ps | engine run 37 |
| Static IR drop, engine / top | 0.5% / 2.5% | engine 0.398% on VDD and 0.440% on VSS / top 3.341% on VDD and 4.620% on VSS; three top grids recorded, the one that met 2.5% took the M6 and M7 tracks over the engines and was withdrawn (run 15) | engine run 37, top run 38 |
| Power at TT, engine / top | none | 86.1 mW / 389.8 mW for the whole block | engine run 39, top run 40 |
| DRC and LVS | clean | engine: clean, routing passes / top: clean (DRC in 136 of 680 windows) | engine run 39, top run 40 |
| Pre-route R and C against extraction, nets over 20 um | within 5% | engine within 2.0% on M2 to M5; top fails on M4 C 0.947 and M6 C 1.087 (run 38: within 4.4%) | engine run 39, top run 40 |
| WNS after placement, CTS and global route against sign-off | at most 47 ps optimistic | engine -0.9, 10.1 and -18.3 ps; top -88.7, 18.4 and 8.5 ps | engine run 39, top run 40 |
| Top channels | at most 12 um | widest channel 12.0 um, north and south bands 11.76 and 12.0 um | top run 40 |
| SLVT share | at most 28% of cells | 2 of 27,387 engine cells, 397 of 11,429 at the top (most in the egress chains) | engine run 39, top run 40 |
| Engine cells (estimate 24,000, design review 28,000 to 31,000) | planned size | 22,925 synthesized, 27,387 routed | engine run 39 |
| Top cells (estimate 14,000 of its own logic) | planned size | 8,154 synthesized (with its 10 macros), 11,429 routed | top run 40 |
| Cells of the whole block (requirements: about 110,000) | none | 120,977 routed (11,429 and four engines of 27,387) | runs 39 and 40 |

## What is closed and what is open

Closed, as measured by the sign-off run (engine run 39, top run 40): setup and
hold of both levels at SS and FF in both modes on extracted parasitics; LVS
and DRC at both levels in the windows that sign-off draws; every slew and
capacitance limit at both levels, and clock slew at TT; the port registers
within each clock's limit of its mean; the engine's static IR drop within its
0.5% share; the top's supply grid, clock-domain crossings and gate-level runs
from every start; routing at both levels; flat insertion and skew across the
hierarchy at SS and FF; the engine's correlation and the WNS correlation of
the top; the level report at both levels, the scan
shift through every chain of both levels and the four-state reset check. The
specification, the reference model, the RTL of both levels, both
self-checking benches with their mutants, the Murphi models, and the
constraints of both levels and modes are done, and coverage runs in CI at both
levels. `make views` builds the hand-off views, and the integration notes, the
flow guide and the correlation record are written.

Open, each with its figure and cause in `signoff/pending`:

- Flat timing of run 40: egress data of `out_type` at 544.8 ps against 533 ps
  (2 of 130 ports), and hold at FF of -5.0 ps on `scan_in[33]` to
  `stream_data[48]_reg/SI`. The ECO's clock swaps hold the top's registers to
  the skew window but not yet to the egress budget
  ([runs/signoff_run39_40.rst](runs/signoff_run39_40.rst)).
- The top's R and C correlation of run 40 (M4 C 0.947, M6 C 1.087); the fit
  dates from run 35.
- Static IR drop at the top (3.341% and 4.620% against 2.5%) stays open after
  three recorded attempts ([runs/top_run15.rst](runs/top_run15.rst)). Each
  engine draws 86 mW, against the 14 mW that the budget split assumed.
- Review finding C5 (scan coverage lost at the engine's asynchronous reset
  register) is open.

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
