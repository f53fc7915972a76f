======================================================
Runs 43 and 44, the sign-off run from a clean checkout
======================================================

Run 43 is the engine and run 44 the top of one ``make signoff`` on commit
``a2c8a24``, in a fresh clone with an empty build folder on a new machine. No
stage was taken from an earlier build, so every database of both levels, the
engine's detailed route included, was made by this run. The run started at
19:53 UTC. The engine signed off, and the top was still in its ECO's detailed
route when the work was landed at 01:20 UTC, so the top's sign-off and the
project's own scripts did not run. The flow is the one that built runs 41 and
42, whose commits after ``78c92ce`` change only records and documents.

Engine run 43
=============

The engine took 7,435 s in detailed route on 8 threads, and 8 optimization
passes brought the router to 0 violations. The route differs from run 39's,
which run 41 was finished from, so its figures differ a little from run 41's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - global route
     - +9.6
     - -4.9 (7 bank endpoints)
     - 27,334
   * - detailed route
     - -5.7 (1 endpoint)
     - +0.6
     - 27,334
   * - ECO
     - +15.5
     - +2.0
     - 27,334

Global route had no overflow on any layer (37.4% of the resources used). The
ECO mended the one setup miss by turning one buffer from RVT to LVT, and it
turned 14 cells on hold paths with setup to spare from LVT to RVT. It added no
cell::

    eco: worst setup -5.7 ps at the slow corner, worst hold 0.6 ps at the fast corner
    eco: worst setup 15.5 ps at the slow corner, worst hold 2.0 ps at the fast corner

``signoff run signoff/zipper_engine.toml -j 5``, beside the top's build::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zipper_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +15.5 ps (run 41: +6.2 ps) and hold +2.0 ps (run 41: +2.1 ps). The
engine has 27,334 cells after routing (run 41: 27,387) and no SLVT cell
(run 41: 2). It draws 86.08 mW at TT. Clock latency at SS runs from 244.6 to
293.4 ps (mean 260.7 ps), a skew of 48.8 ps, and every port register lies
within 15.7 ps of the mean.

The release bars were run on the same databases, with their own output folder::

    signoff run signoff/zipper_engine.toml --release -j 4 --out build/signoff_release/zipper_engine
    SIGNOFF PASS zipper_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed, so ``runs/signoff.csv`` was not recorded again.

Top run 44, not finished
========================

The top was built on run 43's views. Its stages up to detailed route took
about 80 minutes on 8 threads, 3,576 s of it in detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - placement, ideal clocks
     - -87.3
     - not timed
     - 8,787
   * - clock tree
     - +19.0
     - +3.7
     - 10,766
   * - global route
     - +6.2
     - +9.5
     - 11,359
   * - detailed route
     - -13.4 (2 endpoints)
     - -1.0 (4 endpoints)
     - 11,359

Global route had no overflow, and detailed route ended with 0 router markers.
The ECO then set the egress bounds, swapped 5 clock cells and mended setup
with threshold swaps, but hold at FF fell to -3.2 ps on the FIFO's write data
registers of ``u_fifo_bank1`` on ``dsp_clk``, where no data cell was left to
swap::

    eco: worst setup -13.3 ps at the slow corner, worst hold -3.2 ps at the fast corner
    eco: leaf clkbuf_leaf_14_dsp_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (hold at u_fifo_bank1.write_data[17]_reg/D -1.0 to 2.4 ps)
    eco: worst setup 14.3 ps at the slow corner, worst hold -0.2 ps at the fast corner
    [INFO RSZ-0032] Inserted 36 hold buffers.
    eco: rerouting 108 nets

Run 42's ECO rerouted 6 nets. The 108 nets here lie in the south-west
corner beside the FIFO banks, the most crowded part of the top, and the
incremental detailed route passed over the whole die each time. It stood at
164 violations after its third pass, 60 minutes into the ECO, when the work
was landed. Run 44 therefore has no finished database, no sign-off and no
flat timing, correlation, level report, scan simulation or four-state check.
The next sign-off run must start the top's ECO again. Its hold repair on
``dsp_clk`` should leave room for the router there, for example by mending
hold at global route with a larger margin on the FIFO's write data.
