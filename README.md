# Zipper decoder

This is a four-engine soft-aided zipper FEC decoder for the line side of a 1.6T
optical DSP, built on ASAP7 at 1.0625 GHz. It takes a 120 Gb/s coded stream of
128-bit rows with 2-bit reliabilities on `dsp_clk` (937.5 MHz), corrects it with
four hard-decision iterations of an extended BCH(256,239) zipper code, and hands
128-bit payload words to the host-side PCS on `dec_clk`. The top,
`zipper_decoder`, holds the ingress FIFO with reliability marking, configuration
and status, and the egress gearbox. It places four copies of the hardened engine
partition `zipper_engine`, each with a 256-row window in eight SRAM macros.

![Routed top of run 42, the four engines in a row and the FIFO macros along the south band](doc/images/zipper_decoder_routed.png)

The design is not signed off. The engine gives SIGNOFF PASS, and the top gives
SIGNOFF OPEN with every check passing except the static IR drop, which stays
open after three recorded attempts. The figures below come from the latest
`make signoff` (engine run 41 and top run 42 on commit `78c92ce`, listed in
[runs/runs.rst](runs/runs.rst)), in the clone that held runs 39 and 40. The
engine's ECO, finishing and views ran there from run 39's detailed route, whose
inputs did not change ([runs/signoff_run41_42.rst](runs/signoff_run41_42.rst)).
The pending file was updated after that run.

- Engine run 41 gives SIGNOFF PASS with 28 checks.
- Top run 42 gives SIGNOFF OPEN with 28 checks passing and ir open.
- Flat timing passes at SS and FF in both modes: skew across the hierarchy
  60.3 ps, egress data at 529.4 ps against 533 ps, hold +1.4 ps at FF. Both
  correlation targets pass at both levels. The level report, the scan shift
  simulation through every chain and the four-state check pass, and `make
  signoff` ended with every step passed.

A `make signoff` of `a2c8a24` from a clean checkout, on a new machine with
every stage built afresh, gave engine run 43 SIGNOFF PASS (setup +15.5 ps,
hold +2.0 ps, 27,334 cells), and its release bars passed too. Its top, run 44,
routed clean and gave SIGNOFF FAIL with 27 checks passing, DRC and LVS among
them. It failed on the clock slew at TT on one counter register (64.4 ps
against 60 ps, now in `signoff/pending`), and the IR drop stays open as
before. Its release bars, flat timing and own scripts had not finished when
this work was landed. The
figures below therefore stay those of runs 41 and 42
([runs/signoff_run43_44.rst](runs/signoff_run43_44.rst)).

Release 1.0 is built from the routed databases of runs 41 and 42 (design
commit `78c92ce`), and it is not signed off. The release bars (`signoff run
--release`) give SIGNOFF PASS at the engine and SIGNOFF FAIL at the top, on
the IR drop alone. Later commits change only records, documents and the
pending file. `make views` built the hand-off views from those databases, and
its own checks passed.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off (`signoff run signoff/zipper_engine.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | engine run 41 |
| Top sign-off (`signoff run signoff/zipper_decoder.toml`) | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, ir open | top run 42 |
| Coded throughput at the egress (`bench_coded_gbps`) | at least 120 Gb/s | 120.08 Gb/s | top run 42, workload run |
| Engine and top benches | all pass | pass | engine run 41, top run 42 |
| Gate-level runs from three random starts and all ones | all pass | pass (18 of 18 items at each level) | engine run 41, top run 42 |
| Coverage, engine / top | 90% of lines and branches | 100% and 100% / 100% and 100% | engine run 41, top run 42 |
| Mutants, engine / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 / 30 of 30, 19 of 20 | engine run 41, top run 42 |
| Engine setup and hold, extracted, SS and FF, both modes | no violation | +6.2 ps and +2.1 ps | engine run 41 |
| Top setup and hold, extracted, SS and FF, both modes | no violation | +7.5 ps and +7.0 ps | top run 42 |
| Slew and capacitance, engine / top | Liberty and SDC limits | pass / pass (worst slew 313.7 ps and 315.8 ps against 320 ps) | engine run 41, top run 42 |
| `dec_clk` insertion delay to any register, flat, SS | at most 595 ps | 393.3 to 459.2 ps | flat timing of runs 41 and 42 |
| Clock skew across the hierarchy, flat | at most 100 ps | 60.3 ps at SS, 71.9 ps at FF | flat timing of runs 41 and 42 |
| Egress data at the port after the `dec_clk` pin edge, flat, SS | at most 533 ps | 529.4 ps on `out_data[96]` (run 40: 544.8 ps) | flat timing of runs 41 and 42 |
| Hold and setup, flat, SS and FF, both modes | no violation | setup +6.2 ps, hold +1.4 ps at FF (run 40: -5.0 ps) | flat timing of runs 41 and 42 |
| Clock slew at TT, engine / top | at most 60 ps | 32.0 ps / 53.3 ps | engine run 41, top run 42 |
| Port registers from their clock's mean, SS | at most 47 ps (`dec_clk`), 53.3 ps (`dsp_clk`) | engine 24.1 ps / top 27.6 ps and 47.2 ps | engine run 41, top run 42 |
| Engine insertion and skew alone, SS | about 250 to 300 ps in the budget | 244.5 to 295.6 ps (mean 261.9), 51.1 ps | engine run 41 |
| Static IR drop, engine / top | 0.5% / 2.5% | engine 0.398% on VDD and 0.440% on VSS / top 3.341% on VDD and 4.620% on VSS; three top grids recorded, the one that met 2.5% took the M6 and M7 tracks over the engines and was withdrawn (run 15) | engine run 41, top run 42 |
| Power at TT, engine / top | none | 86.1 mW / 389.8 mW for the whole block | engine run 41, top run 42 |
| DRC and LVS | clean | engine: clean (DRC in 36 of 126 windows) / top: clean (DRC in 136 of 680 windows) | engine run 41, top run 42 |
| Pre-route R and C against extraction, nets over 20 um | within 5% | engine within 2.0% on M2 to M5; top within 4.7% on M2 to M7 (worst M5 C 0.953) | engine run 41, top run 42 |
| WNS after placement, CTS and global route against sign-off | at most 47 ps optimistic | engine -0.9, 10.1 and -18.3 ps; top -89.9, 14.1 and 5.4 ps | engine run 41, top run 42 |
| Top channels | at most 12 um | widest channel 12.0 um, north and south bands 11.76 and 12.0 um | top run 42 |
| SLVT share | at most 28% of cells | 2 of 27,387 engine cells, 413 of 11,516 at the top (most in the egress chains) | engine run 41, top run 42 |
| Engine cells (estimate 24,000, design review 28,000 to 31,000) | planned size | 22,925 synthesized, 27,387 routed | engine run 41 |
| Top cells (estimate 14,000 of its own logic) | planned size | 8,154 synthesized (with its 10 macros), 11,516 routed | top run 42 |
| Cells of the whole block (requirements: about 110,000) | none | 121,064 routed (11,516 and four engines of 27,387) | runs 41 and 42 |

## What is closed and what is open

Closed, as measured by the sign-off run (engine run 41, top run 42): the
engine's sign-off; setup and hold of both levels at SS and FF in both modes on
extracted parasitics; LVS and DRC at both levels in the windows that sign-off
draws; every slew and capacitance limit at both levels, and clock slew at TT;
the port registers within each clock's limit of its mean; the engine's static
IR drop within its 0.5% share; the top's supply grid, clock-domain crossings
and gate-level runs from every start; routing at both levels; flat timing at
SS and FF in both modes, with insertion, skew and the egress budget; both
correlation targets at both levels; the level report at both levels, the scan
shift through every chain of both levels and the four-state reset check. The
specification, the reference model, the RTL of both levels, both
self-checking benches with their mutants, the Murphi models, and the
constraints of both levels and modes are done, and coverage runs in CI at both
levels. `make views` builds the hand-off views, and the integration notes, the
flow guide and the correlation record are written.

Open, each with its figure and cause in `signoff/pending` where sign-off
judges it:

- Static IR drop at the top (3.341% and 4.620% against 2.5%) stays open after
  three recorded attempts ([runs/top_run15.rst](runs/top_run15.rst)). Each
  engine draws 86 mW, against the 14 mW that the budget split assumed.
- The top from a clean checkout (run 44) misses the clock slew limit at TT on
  one pin, `u_counter1.high_half[35]_reg/CLK` at 64.4 ps against 60 ps, a
  leaf that spreads 16 counter registers over 64 by 68 um. The top's ECO does
  not yet check clock slew at TT. Its remaining steps did not finish before
  landing.
- The IR reading rests on one node for each engine at its centre, which
  carries the whole engine's current. The top's own cells read at most 1.72%
  on VDD and 2.47% on VSS in run 44. Whether that makes the IR row a fault of
  the sign-off command's model is not yet settled.
- Review finding C5 (scan coverage lost at the engine's asynchronous reset
  register) is open.
- Margins that are thin but pass: 26 egress data registers sit less than
  10 ps inside the output budget (3.6 ps at the worst), flat hold at FF is
  +1.4 ps, and the top's M5 C is 0.3 points inside the 5% limit.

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
