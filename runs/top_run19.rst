================================================
Top run 19, the top on engine run 12's own views
================================================

Run 19 is the first top built from synthesis to GDS on the routed engine's
final views (engine run 12, finished with ``1913163``), with ``make top-final``
on the flow of ``1913163`` and the top's pinned 14 threads. It carries every
top fix of the closure work so far: the M9 columns aligned with the bumps, the
trunk at each layer's minimum width with double spacing, the egress registers
against their pins, hold repair at global route, the FIFO clock buffers beside
their leaves (run 18), and the ECO by threshold swaps.

.. list-table:: Stage figures (stage reports, SS setup and FF hold)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - ``dec_clk`` registers at SS
     - Time on 8 threads
   * - placement
     - +5.5 ps
     - not timed
     - ideal clocks
     - 34 s
   * - clock tree
     - +80.3 ps
     - +5.3 ps
     - 451.0 to 521.3 ps (tree step 537.3 to 600.4 ps on global-route estimates)
     - 778 s
   * - global route
     - +22.8 ps
     - +9.7 ps
     - 535.7 to 600.3 ps (mean 559.2)
     - 366 s
   * - detailed route
     - +22.0 ps
     - +4.1 ps
     - 458.7 to 529.7 ps (mean 492.7)
     - 3,688 s, 0 markers
   * - ECO and finishing
     - +22.0 ps
     - +4.1 ps
     - unchanged
     - 180 s and 92 s

Global route had no overflow, and detailed route ended with no marker after
4,315 violations in its first pass. On extracted parasitics the clock arrives
about 67 ps earlier than global route estimated (mean 492.7 against 559.2 ps),
so the 600 ps that global route read at the latest register was never a miss.
The ECO found no setup or hold miss and only swapped drivers for slew.

Flat timing
===========

``make flat-timing`` with ``FLAT_TOP_DIR`` and ``FLAT_ENGINE_DIR`` pointed at
the two finished folders (the default would have rebuilt both levels, since
their flow had moved on by then):

.. list-table::
   :header-rows: 1

   * - Check at SS, ``func``
     - Limit
     - Run 11 with engine run 10
     - Run 19 with engine run 12
   * - ``dec_clk`` insertion to any register or macro
     - 595 ps
     - 581.2 ps
     - 555.4 ps (``u_fifo_bank5.u_macro/rclk``)
   * - Skew across the hierarchy, registers
     - 100 ps
     - 117.0 ps
     - 79.5 ps (105.2 ps with the macro clock pins)
   * - Egress data at the port after the pin edge
     - 533 ps
     - 930.6 ps
     - 763.2 ps (``out_data[77]``, register clocked at 538.7 ps)
   * - Setup, flat
     - 0
     - passed
     - +5.9 ps
   * - Hold at FF, flat, ``func`` / ``shift``
     - 0
     - -26.0 / -20.4 ps
     - -3.7 / -0.3 ps (``scan_in[35]`` to ``out_data[12]_reg/SI``)

Every path across an engine pin meets setup and hold in both modes at both
corners. The egress budget is the plan's known miss (Top clock plan). The hold
miss is one scan input port to one egress register, 3.7 ps at FF, which
sign-off of the top alone passes because its engines are timed from their
views.

Sign-off
========

``signoff run signoff/zipper_decoder.toml -j 10`` on run 19 with engine run
12 (the rows in brackets are on the pending list)::

    FAIL  electrical   1 of 13 items passed, 96 s
            fail capacitance/func/SS: 3 pins over; worst _07422_/Y 27.9 fF (at most 23.04), _07416_/Y 27.42 fF (at most 23.04)
            fail slew/func/SS: 180 pins over; worst place1555/A 0.4775 ns (at most 0.32), u_fifo_bank5.write_data[1]_reg/SE 0.4774 ns (at most 0.32)
    FAIL  slack        45 of 46 items passed, 96 s
            fail pending/hold/*: nothing fails under the pending row zipper_decoder:slack:hold/*: remove the row
    OPEN  gatesim      2 of 18 items passed, 210 s
            fail synth/test=clean: fails from seed2: %Error: correction_table.sv:191: Assertion failed in zipper_decoder_tb.dut.u_u_engine0.u_table
    OPEN  clocks       14 of 16 items passed, 434 s
            fail slew/func/TT: 67.808 ps (at most 60), u_egress_gearbox.placed_payload[24]_reg/CLK; 21 of 2132 pins over
    OPEN  ir           0 of 2 items passed, 679 s
            fail drop/VDD: 3.3454 % (at most 2.5), 23.4 mV at u_engine0 (67.414, 82.2)
            fail drop/VSS: 4.6257 % (at most 2.5), 32.4 mV at u_engine2 (254.033, 82.2)
    FAIL  lvs          7 of 8 items passed, 818 s
            fail pending/*: nothing fails under the pending row zipper_decoder:lvs:*: remove the row
    FAIL  drc          3 of 4 items passed, 1965 s
            fail pending/*: nothing fails under the pending row zipper_decoder:drc:*: remove the row
            note: the deck ran on 136 of the die's 680 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail zipper_engine: build/signoff/zipper_engine/report.json says FAIL
    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL zipper_decoder (not signed off): 21 passed; failed: drc, lvs, slack, electrical, levels, record; open: gatesim, ir, clocks; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Sign-off against run 11
   :header-rows: 1

   * - Check
     - Run 11
     - Run 19
   * - setup at SS / hold at FF
     - +14.6 ps / -10.9 ps on 26 endpoints
     - +22.0 ps / +4.1 ps
   * - crossings
     - 86 unlisted
     - pass
   * - LVS
     - 4 shorts
     - clean
   * - DRC, in 136 of 680 windows
     - 692 M6.W.2, 2 M6.W.3, 138 V7.M7.EN.1
     - clean
   * - port registers from the ``dec_clk`` mean
     - 57.3 ps
     - within 24.7 ps (stage report), passes
   * - clock slew at TT
     - 117 ps, 6 pins
     - 67.8 ps, 21 pins
   * - scan enable slew at SS
     - 363 ps, 112 pins
     - 477.5 ps, 180 pins
   * - static IR drop, VDD / VSS
     - 4.35% / 11.0%
     - 3.35% / 4.63%
   * - gate-level runs
     - fail at 0.372 ns from every random state
     - fail from seed 2 only

The ``slack``, ``lvs`` and ``drc`` checks fail only because their pending
rows are now empty, and those rows are removed. The ``record`` check fails
because run 19's cell area, excepted endpoints and wire length moved from
``runs/signoff.csv``, which still holds run 11. A rerun with ``--record`` was
stopped before it ended, so the file is not updated. The DRC deck ran on the
136 windows that sign-off draws, not on the whole die.

The scan enable's slew
======================

Sign-off and the stage reports agree that the scan enable's tree breaks the
slew limit: 180 pins at SS, up to 477.5 ps at ``place1555/A``, one
``BUFx5`` driving 80 scan-enable pins across the west band. The tree was
already over the limit after the clock tree (189 pins) and global route (219
pins). The placement log shows why::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    place: repaired slew and capacitance with the scan enable free and a 33% slew margin
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -74.409 |      -74.4 |   -15429.8 |    282 | out_data\[58\]_reg/SE
    [INFO RSZ-0059] Removed 4 buffers.

The top's 33% margin repair ran before any parasitic estimate and changed
nothing, and the setup repair that followed, with the scan enable free, timed
the scan enable's path to every scan flop at the functional period and took
four buffers out of its tree. The flow now estimates parasitics before the
margin repair and holds the scan enable at 0 for setup repair at placement
(``6190958``). A rerun of the engine's placement with that change gave the
same slack as run 12 (+33.2 ps), so the engine's own four slew pins have
another cause.

The ECO's slew swaps to SLVT mended none of the tree's pins, whose slew is set
by the wire, and broke the capacitance limit at three ``AOI21x1`` cells
(``_07422_/Y`` 27.9 fF against 23.04 fF), because the SLVT cell has a lower
limit than the LVT one. The ECO now keeps a swap only while the count of slew
and capacitance misses does not rise (``af8c14d``).

Correlation
===========

``make correlate-rc-top`` on run 19, the first top built on run 11's fit: R is
within 0.5% of extraction on every layer, and C within 5% on M3 to M5, but
5.8% low on M2, 20.0% high on M6 and 6.1% low on M7, where run 11's fit
described a different M6 and M7 (its trunk and grid). The fit to run 19 is
committed for the next run (``af8c14d``). The own checks on run 19 and engine
run 12 all pass: ``make level-report``, ``make scan-sim-engine`` and
``make scan-sim-decoder`` on netlists written from the finished engine and the
placed top, and ``make xcheck``.
