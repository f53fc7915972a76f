======================================================
Runs 43 and 44, the sign-off run from a clean checkout
======================================================

Run 43 is the engine and run 44 the top of one ``make signoff`` on commit
``a2c8a24``, in a fresh clone with an empty build folder on a new machine. No
stage was taken from an earlier build, so every database of both levels, the
engine's detailed route included, was made by this run. The run started at
19:53 UTC. The top's sign-off ended at 01:54 UTC, and the top's release bars, flat timing, both
correlation scripts, the level report, the scan simulation and the four-state
check had not finished or not started, so they are not recorded here. The flow is the one that built runs 41 and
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

Top run 44
==========

The top was built on run 43's views. Its stages up to detailed route took
about 80 minutes on 8 threads, 3,576 s of it in detailed route, and its ECO
took 4,397 s.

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
   * - ECO, rerouted and extracted
     - +12.7
     - +6.1
     - 11,395

Global route had no overflow, and detailed route ended with 0 router markers.
The ECO set the egress bounds, swapped 5 clock cells and mended setup with
threshold swaps. Hold at FF then fell to -3.2 ps on the FIFO's write data
registers of ``u_fifo_bank1`` on ``dsp_clk``, where no data cell was left to
swap, and hold repair added 36 buffers there::

    eco: worst setup -13.3 ps at the slow corner, worst hold -3.2 ps at the fast corner
    eco: leaf clkbuf_leaf_14_dsp_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (hold at u_fifo_bank1.write_data[17]_reg/D -1.0 to 2.4 ps)
    eco: worst setup 14.3 ps at the slow corner, worst hold -0.2 ps at the fast corner
    [INFO RSZ-0032] Inserted 36 hold buffers.
    eco: rerouting 108 nets

Run 42's ECO rerouted 6 nets. The 108 nets here lie in the south-west corner
beside the FIFO banks, the most crowded part of the top, and the incremental
detailed route passed over the whole die four times (178, 164, 164 and 0
violations), which took most of the ECO's 73 minutes. It ended with 0 router
markers.

``signoff run signoff/zipper_decoder.toml -j 8`` passed every check except
two, DRC included (``PASS  drc  3 of 3 items passed, 2154 s``)::

    FAIL  clocks       14 of 16 items passed, 358 s
            fail slew/func/TT: 64.403 ps (at most 60), u_counter1.high_half[35]_reg/CLK; 1 of 2132 pins over
            fail slew/shift/TT: 64.403 ps (at most 60), u_counter1.high_half[35]_reg/CLK; 1 of 2132 pins over
    OPEN  ir           0 of 2 items passed, 911 s
            fail drop/VDD: 3.3424 % (at most 2.5), 23.4 mV at u_engine0 (67.414, 82.2)
            fail drop/VSS: 4.6213 % (at most 2.5), 32.3 mV at u_engine2 (254.033, 82.2)
    SIGNOFF FAIL zipper_decoder (not signed off): 27 passed; failed: clocks; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The top is therefore not signed off on this run, since the clock slew miss
was not listed when it ran. Run 42 read 53.3 ps at worst on the same flow.
The failing pin is the far end of ``clknet_3_6_0_u_counter1.count_clk``, one
``BUFx12`` leaf behind the counter's clock gate that drives 16 registers spread
over 64 by 68 um, from the north band down into the channel between
``u_engine2`` and ``u_engine3``. The top's ECO checks slew at SS only, and
nothing in the flow checks clock slew at TT after routing. The miss now stands
in ``signoff/pending``. The fix, not yet made, is a clock slew check at TT in
the top's ECO file that splits or moves such a leaf.

The IR drop equals runs 38 to 42. The voltage files of this run hold a single
node for each engine, at its centre, and the top's own cells beside the
engines read at most 4.0 mV on VDD and 3.5 mV on VSS, against 23.4 mV and
32.3 mV at the engine nodes. The worst of the top's own cells read 12.1 mV on
VDD (``clock_tap_egress``, east edge) and 17.3 mV on VSS (a filler at the west
edge), 1.72% and 2.47%. So nearly all of the reading is the spread of one
engine's whole current (about 123 mA) from one point of one 0.12 um M5 strap,
not the drop across the top's grid. Whether that makes the row a fault of the
command's model (a ``tool:`` row) with an own check in its place is not
settled, and the row keeps its three recorded attempts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 41 and 42
     - Runs 43 and 44
   * - engine sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - engine setup and hold
     - +6.2 and +2.1 ps
     - +15.5 and +2.0 ps
   * - engine cells after routing
     - 27,387
     - 27,334
   * - top setup and hold, flow's final report
     - +7.5 and +7.0 ps (sign-off)
     - +12.7 and +6.1 ps
   * - top cells after routing
     - 11,516
     - 11,395
   * - top clock slew at TT
     - 53.3 ps
     - 64.4 ps on one pin
   * - top IR drop, VDD and VSS
     - 3.341% and 4.620%
     - 3.342% and 4.621%
   * - top ECO, rerouted nets and time
     - 6 nets
     - 108 nets, 4,397 s

What was not checked in this run: the top's release bars,
flat timing, the correlation scripts, the level report, the scan shift
simulation and the four-state check.
