# Zipper decoder

This is a four-engine soft-aided zipper FEC decoder for the line side of a 1.6T
optical DSP, built on ASAP7 at 1.0625 GHz. It takes a 120 Gb/s coded stream of
128-bit rows with 2-bit reliabilities on `dsp_clk` (937.5 MHz), corrects it with
four hard-decision iterations of an extended BCH(256,239) zipper code, and hands
128-bit payload words to the host-side PCS on `dec_clk`. The top,
`zipper_decoder`, holds the ingress FIFO with reliability marking, configuration
and status, and the egress gearbox. It places four copies of the hardened engine
partition `zipper_engine`, each with a 256-row window in eight SRAM macros.

![Top level after global route, engines and FIFO macros](doc/images/zipper_decoder_grt.png)

The design is not signed off. Both levels are synthesized at full size and placed
on their designed floorplans, and the top is taken through global route with
early engine views. The engine has its clock tree and a global route with no
overflow; its detailed routing, the top's clock tree and the sign-off runs are
the next work. The layout figures below come from the runs listed in [runs/runs.rst](runs/runs.rst), each with its commit. The function figures (benches, coverage and mutants) come from `make ci` on a clean checkout of commit 55d308f, which passed in 15 minutes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Coded throughput at the egress (`bench_coded_gbps`) | at least 120 Gb/s | 120.08 Gb/s | top bench, workload run |
| Engine benches (8 runs) | all pass | pass | `signoff --only design,bench` |
| Top benches (8 runs) | all pass | pass | `signoff --only design,bench` |
| Coverage, engine | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Coverage, top | 90% of lines and branches | 100% and 99.3% | `signoff --only coverage` |
| Mutants, engine | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff --only mutants` |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff --only mutants` |
| Engine setup slack, placed, SS, ideal clocks | at least 0 before routing | +92.9 ps | run 3 |
| Top setup slack, global route, SS, ideal clocks, early engine views | at least 0 | +74.4 ps | run 7 |
| Top global route overflow | 0 | 0 | run 7 |
| Engine utilization at floorplan | 52% | 52.2% | run 3 |
| Engine global route overflow, after the clock tree | 0 | 0 | run 8 |
| Engine setup and hold at global route, SS and FF, estimated parasitics | at least 0 | +6.5 ps and +1.3 ps | run 8 |
| Top channels | at most 12 um | largest free square 12.0 um | run 7 |
| SLVT share | at most 28% of cells | 0% at both levels | report stage |
| Engine cells (plan's estimate 24,000) | planned size | 22,941 synthesized, 23,069 placed | run 3 |
| Top cells (plan's estimate 14,000) | planned size | 8,162 synthesized (with the 10 macros) | run 5 |
| dec_clk insertion delay | at most 595 ps (engine's share about 340 ps) | engine alone 237 to 308 ps at SS, top tree not built | run 8 |
| Clock skew across the hierarchy | at most 100 ps | engine alone 70.9 ps at SS, hierarchy not measured | run 8 |
| Static IR drop | 0.5% engine, 2.5% top | not measured yet | |
| Setup and hold with extracted parasitics, both modes, SS and FF | no violation | not run yet | |
| Pre-route R and C against extraction | within 5% | not run yet | |
| WNS after placement, CTS and global route against sign-off | at most 47 ps optimistic | not run yet | |
| DRC and LVS | clean | not run yet | |

## What is closed and what is open

Closed at the commit named in the run table: the specification and the
reference model, the RTL of both levels, both self-checking benches with their
mutants, the Murphi models of the window pipeline, the constraints of both
levels and modes, and both levels through placement on their floorplans.

Open: clock trees, routing, GDS and the full sign-off at both levels, the flat
timing and correlation scripts, and RTL freeze. The engine's global route
reaches no overflow only with 50 congestion iterations, because every net to a
bank runs in the channel beside it, and its detailed routing has not finished
a run yet. The open items
stand in `signoff/pending` with their figures, and each miss of a full sign-off
run will join them.

The locked planned sizes (48,000 cells for the engine and 28,000 for the top)
are twice the requirements' estimates of 24,000 and 14,000. The size check is
judged against the locked figures, so it is looser than intended, and the
synthesized counts are given beside the estimates instead.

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
| `make engine-place`, `make top-grt` | a level through placement or global route |
| `make check-floorplan` | floorplan and scan targets of the placed engine |
| `make scan-sim-engine`, `make scan-sim-decoder` | scan shift through every chain |
| `make xcheck` | four-state reset check of both levels in Icarus |
| `make model` | Murphi models of the window pipeline |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

The build folder is `build/`. Each stage saves a database and is redone only when
the content of its inputs changes.

Generated files are committed with their generators: the cases in `tests/cases`
come from `model/gen_cases.py`, and the pictures in `doc/images` from
`make engine-image` (the placed engine) and `make top-image` (the top after global
route).

## Documents

- [Zipper Decoder Specification](doc/specification.rst)
- [Zipper Decoder Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/runs.rst)
