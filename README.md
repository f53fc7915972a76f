# Zipper decoder

This is a four-engine soft-aided zipper FEC decoder for the line side of a 1.6T
optical DSP, built on ASAP7 at 1.0625 GHz. It takes a 120 Gb/s coded stream of
128-bit rows with 2-bit reliabilities on `dsp_clk` (937.5 MHz), corrects it with
four hard-decision iterations of an extended BCH(256,239) zipper code, and hands
128-bit payload words to the host-side PCS on `dec_clk`. The top,
`zipper_decoder`, holds the ingress FIFO with reliability marking, configuration
and status, and the egress gearbox. It places four copies of the hardened engine
partition `zipper_engine`, each with a 256-row window in eight SRAM macros.

![Routed top of run 35, the four engines in a row and the FIFO macros along the south band](doc/images/zipper_decoder_routed.png)

![Routed engine of run 31, the eight window banks in two rows](doc/images/zipper_engine_routed.png)

The design is not signed off. The engine is: engine run 31 (`5edae24`, built
from an empty build folder) gives SIGNOFF PASS, and `signoff run --release`
on it passes too. The top is not. Top run 35 (`2a46cdd`, on engine run 31's
views) gives SIGNOFF FAIL with 26 checks passing. Sign-off fails on one data
pin over the slew limit (`out_data[2]_reg/D`, 355.6 ps against 320 ps) and on
the clock slew of one register at TT (124.3 ps against 60 ps), and the static
IR drop stays open after three recorded attempts. The figures below come from
the runs listed in [runs/runs.rst](runs/runs.rst), each with its commit, with
the project's own scripts run on those databases. `make ci` passed on a clean
checkout of commit 988c04f with an empty home folder. `make signoff` has not
been run from a clean checkout, and release 1.0 has not been made.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off (`signoff run signoff/zipper_engine.toml`) | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, and the release run (`--release`) passes | engine run 31 |
| Top sign-off (`signoff run signoff/zipper_decoder.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed; electrical and clocks failed on one pin each, ir open | top run 35 |
| Coded throughput at the egress (`bench_coded_gbps`) | at least 120 Gb/s | 120.08 Gb/s | top run 35, workload run |
| Engine and top benches | all pass | pass | engine run 31, top run 35, CI on 988c04f |
| Gate-level runs of the top from three random starts and all ones | all pass | pass (18 of 18 items) | top run 35 |
| Coverage, engine / top | 90% of lines and branches | 100% and 100% / 100% and 100% | engine run 31, top run 35 |
| Mutants, engine / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 / 30 of 30, 19 of 20 | engine run 31, top run 35 |
| Engine setup and hold, extracted, SS and FF, both modes | no violation | +12.2 ps and +2.1 ps | engine run 31 |
| Top setup and hold, extracted, SS and FF, both modes | no violation | +5.0 ps and +2.5 ps | top run 35 |
| Slew and capacitance, engine / top | Liberty and SDC limits | engine passes every pin (worst slew 302 ps against 320 ps) / top: `out_data[2]_reg/D` at 355.6 ps | engine run 31, top run 35 |
| `dec_clk` insertion delay to any register, flat, SS | at most 595 ps | 438.6 to 544.5 ps | run 35 with engine run 31 |
| Clock skew across the hierarchy, flat | at most 100 ps | 105.9 ps over the registers (run 30: 84.1 ps) | run 35 with engine run 31 |
| Egress data at the port after the `dec_clk` pin edge, flat, SS | at most 533 ps | 635.8 ps (run 30: 738.3 ps) | run 35 with engine run 31 |
| Hold and setup, flat, SS and FF | no violation | setup passes (+5.0 ps at SS); hold misses by 0.2 ps at FF in func on one path from a port into `u_engine0` | run 35 with engine run 31 |
| Clock slew at TT, engine / top | at most 60 ps | engine 32.4 ps / top 124.3 ps on `u_egress_gearbox.held_bits[12]_reg/CLK`, every other pin within 60 ps | engine run 31, top run 35 |
| Port registers from their clock's mean, SS | at most 47 ps (`dec_clk`), 53.3 ps (`dsp_clk`) | engine 20.1 ps / top 22.4 ps and 47.8 ps | engine run 31, top run 35 |
| Engine insertion and skew alone, SS | about 340 ps in the budget | 244.3 to 293.4 ps (mean 260.8), 49.1 ps | engine run 31 |
| Static IR drop, engine / top | 0.5% / 2.5% | engine 0.397% on VDD and 0.440% on VSS / top 3.342% on VDD and 4.622% on VSS; three top grids recorded, the one that met 2.5% took the M6 and M7 tracks over the engines and was withdrawn (run 15) | engine run 31, top run 35 |
| Power at TT, engine / top | none | 86.1 mW / 389.9 mW for the whole block | engine run 31, top run 35 |
| DRC and LVS | clean | engine clean (DRC in 36 of 126 windows) / top clean (DRC in 136 of 680 windows) | engine run 31, top run 35 |
| Pre-route R and C against extraction, nets over 20 um | within 5% | engine within 2.5% on M2 to M5; top within 2.0% on M2 to M5 and M7, M6 C at 0.934 | engine run 31, top run 35 |
| WNS after placement, CTS and global route against sign-off | at most 47 ps optimistic | engine -6.9, 4.1 and -2.6 ps; top -91.7, 14.6 and 12.7 ps | engine run 31, top run 35 |
| Top channels | at most 12 um | widest channel 12.0 um, north and south bands 11.76 and 12.0 um | top run 35 |
| SLVT share | at most 28% of cells | 0 of 27,334 engine cells, 7 of 11,042 at the top | engine run 31, top run 35 |
| Engine cells (estimate 24,000, design review 28,000 to 31,000) | planned size | 22,925 synthesized, 27,334 routed | engine run 31 |
| Top cells (estimate 14,000 of its own logic) | planned size | 8,154 synthesized (with its 10 macros), 11,042 routed | top run 35 |
| Cells of the whole block (requirements: about 110,000) | none | 120,378 routed (11,042 and four engines of 27,334) | runs 31 and 35 |

## What is closed and what is open

Closed, as measured by the runs named: the engine's sign-off (SIGNOFF PASS,
and the release run passes, engine run 31); setup and hold of both levels at
SS and FF in both modes on extracted parasitics (engine run 31, top run 35);
LVS at both levels; DRC of both levels in the windows that sign-off draws; the
engine's static IR drop within its 0.5% share (0.440%); every slew and
capacitance limit at the engine, after global route repaired slew with a 25%
margin (engine run 31); the top's supply grid, clock-domain crossings and
gate-level runs from every start; the port registers within 47 ps of each
clock's mean at both levels; the `dec_clk` insertion limit in flat timing;
stage WNS against sign-off at both levels, now that the top's placement gives
its registers the engine's mean insertion as ideal latency; pre-route R and C
within 5% of extraction on every layer at the engine and on every layer but
M6 at the top; the level report at both levels, and the scan shift through
every chain of both levels and the four-state reset check (run 35 with engine
run 31). The specification, the reference model, the RTL of both levels, both
self-checking benches with their mutants, the Murphi models, and the
constraints of both levels and modes are done, and coverage runs in CI at both
levels. `make views` builds the hand-off views, and the integration notes, the
flow guide and the correlation record are written.

Open, each with its figure and cause in `signoff/pending`:

- Slew at the top: `out_data[2]_reg/D` at 355.6 ps against 320 ps, driven by
  its egress data buffer over the wire from beside the driver to the east
  edge (top run 35). The ECO now splits such a net halfway with a buffer
  (`20f0a95`). On run 35's routed database, outside the flow, that took the
  pin to 23.0 ps and rerouted 6 nets to 0 markers
  ([runs/top_run32.rst](runs/top_run32.rst)). The step splits per load pin
  and not per net, and in top run 36, which was stopped in its ECO, it gave
  28 pins of cells side by side a buffer each.
- Clock slew at TT at the top: 124.3 ps on the chain head
  `u_egress_gearbox.held_bits[12]_reg`, which the clock plan of run 35 hung on
  its leaf's input net to bring it near the mean. Sign-off does not count that
  register as a port register, so the move was taken out again (`f7453ef`).
- Static IR drop at the top (3.342% and 4.622% against 2.5%) stays open after
  three recorded attempts ([runs/top_run15.rst](runs/top_run15.rst)). Each
  engine draws 86 mW, against the 14 mW that the budget split assumed.
- Flat timing: the skew across the hierarchy is 105.9 ps against 100 ps,
  because engine run 31's tree is about 19 ps shallower than run 27's while
  the gearbox's gated leaves run about 40 ps late, and one hold path from a
  port into `u_engine0` misses by 0.2 ps at FF. The 533 ps egress budget
  from the pin edge is not met (635.8 ps, with 118.0 ps from the register's
  clock to the port); the egress registers are clocked about 518 ps after the
  pin edge, and the skew limit keeps them from being clocked 100 ps earlier
  ([runs/top_clock_plan.rst](runs/top_clock_plan.rst)).
- Top R and C on M6: the estimate reads 0.934 of extraction in run 35 (run
  30 passed on the same fit). The refit goes into the next rebuild of both
  levels.
- Review finding C5 (scan coverage lost at the engine's asynchronous reset
  register) is open.
- `make signoff` has not yet been run from a clean checkout, and release 1.0
  has not been made. An engine takes about 1.5 hours from synthesis on 8
  threads, and a top about 40 minutes on 10.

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
