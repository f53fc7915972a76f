=============================================
Top runs 28 and 30, the egress data buffers
=============================================

Run 28 rebuilds the top from synthesis with ``make top-final`` on the flow of
``b9c5923`` plus the egress data buffers of ``a4b455c``, on engine run 27's
views, with the top's 14 pinned threads. Sign-off ran on it with
``signoff run signoff/zipper_decoder.toml -j 6``.

Changes
=======

- Placement drives the D pin of each moved egress register through a BUFx4f
  beside its driver when that driver stands over 40 um away, and marks the
  buffer dont_touch. In trial run 25 an AOI21x1 drove ``out_data[72]_reg/D``
  over about 100 um. Placement estimated the net at 15.8 fF, under the
  10% capacitance margin, and extraction read 23.17 fF against the cell's
  23.04 fF. Run 28 buffered 50 such inputs.
- It is the first top run on the flow of ``ed9412e`` (fanout cap ahead of the
  margin repair, scan enable freed for the repeated repair) outside a trial.

Stage figures
=============

.. list-table:: Stage reports, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - ``dec_clk`` registers at SS
     - Time
   * - placement
     - +90.8 ps (ideal clocks)
     - not timed
     - ideal clocks
     - 18 s
   * - clock tree
     - +22.4 ps
     - +5.3 ps
     - 424.2 to 504.7 ps, skew 80.5 ps
     - 273 s
   * - global route
     - -9.7 ps (2 endpoints)
     - +3.9 ps
     - 523.9 to 593.9 ps, skew 70.0 ps
     - 187 s
   * - detailed route
     - -2.3 ps (2 endpoints)
     - +5.9 ps
     - 451.9 to 518.6 ps, skew 66.7 ps
     - 1,233 s, 0 markers
   * - ECO
     - +10.6 ps
     - +3.5 ps
     - unchanged
     - 86 s

The ECO mended setup with three threshold swaps and left no pin over its
slew limit. The stage times are those that the flow printed.

Sign-off
========

Sign-off gave SIGNOFF FAIL with 26 checks passing, among them slack (+10.6 ps
setup, +3.1 ps hold), clocks, crossings, gatesim, lvs, routing, power
(389.9 mW) and drc in 136 of the die's 680 windows::

    FAIL  electrical   13 of 14 items passed, 53 s
            fail pending/*: nothing fails under the pending row zipper_decoder:electrical:*: remove the row
    FAIL  grid         6 of 7 items passed, 237 s
            fail pins: 100 supply pins are on no net of their kind (global_connect ties cells that were added late): egress_data_buffer_0/VDD, ...
    OPEN  ir           0 of 1 items passed, 229 s
            error run: the current of egress_data_buffer_0, egress_data_buffer_1, egress_data_buffer_2 and 47 more cannot be counted, since their supply pins are on no supply net
    OPEN  levels       0 of 1 items passed, 0 s
            fail zipper_engine: build/signoff/zipper_engine/report.json says FAIL

Every slew and capacitance limit passes at the top, so the electrical row was
taken out of ``signoff/pending``. The 50 new buffers had no supply pins
connected. ``global_connect`` passes over a dont_touch cell, and the buffers
were made dont_touch before the place stage's ``global_connect``. From
``0e174b3`` the supplies are connected first. A top place stage run with that
change leaves none of the 50 unconnected. Because of the open supply pins,
this run has no IR figure. The levels check reads engine run 27's FAIL.

Not run on this database: flat timing, the correlation scripts and the level
report, because the engine's final stage was being rebuilt by its ECO (engine
run 29) while they would have run.

Run 30
======

Run 30 repeats the top with ``make top-final`` on ``c044669``, which connects
the buffers' supplies, again on engine run 27's views. Make rebuilt the
engine's ECO stage first, because run 29 had emptied its folder, and it gave
the same +13.5 ps and +2.3 ps, so the engine's finished stage and views were
kept. The top's stages gave the figures of run 28 to within 0.2 ps up to
global route, then -1.7 ps of setup after detailed route (0 markers) and
+11.4 ps and +3.6 ps after the ECO.

``signoff run signoff/zipper_decoder.toml -j 8 --record`` gave::

    OPEN  ir           0 of 2 items passed, 331 s
            fail drop/VDD: 3.3436 % (at most 2.5), 23.4 mV at u_engine0 (67.414, 82.2) [open: ...]
            fail drop/VSS: 4.6233 % (at most 2.5), 32.4 mV at u_engine2 (254.033, 82.2) [open: ...]
    SIGNOFF OPEN zipper_decoder (not signed off): 27 passed; open: ir, levels

Grid and electrical pass, with setup at +11.4 ps, hold at +2.1 ps and
389.9 mW. Only the IR drop, open after three recorded attempts, and the
engine's own open slew row remain.

The project's scripts on run 30 with engine run 27:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing``
     - FAIL on the egress budget only: ``out_data[82]`` at 738.3 ps against
       533 ps (clock 515.4 ps, 222.9 ps from clock to port); insertion at most
       521.9 ps, skew 84.1 ps, setup and hold pass in both modes at SS and FF
   * - ``make correlate-rc-top``
     - PASS, every layer from M2 to M7 within 4.9% of extraction
   * - ``make correlate-wns-top``
     - FAIL after placement, 79.4 ps optimistic with ideal clocks; the tree
       (11.0 ps) and global route (-21.1 ps) pass
   * - ``make correlate-rc-engine``, ``make correlate-wns-engine``
     - PASS on engine run 27 (R and C within 3.9%, optimism at most 2.8 ps)
   * - ``make level-report``
     - PASS at both levels

Run 20 took 120.3 ps from the egress register's clock to its port, and run 30
takes 222.9 ps. That path has not been traced yet.
