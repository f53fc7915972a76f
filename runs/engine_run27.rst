=======================================================
Engine run 27, and the ECO slew repair of run 29
=======================================================

Run 27 rebuilds the engine from synthesis with ``make engine-views`` on
``b9c5923`` and 8 pinned threads. It is the first engine run since run 12 to
reach sign-off. Run 29 is a trial of a slew repair in the ECO stage on run
27's routed database, and was stopped.

Run 27
======

.. list-table:: Stage reports, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Registers at SS
   * - placement
     - +5.3 ps (ideal clocks)
     - not timed
     - ideal clocks
   * - clock tree
     - +16.3 ps
     - +4.6 ps
     - 265.4 to 315.0 ps (mean 279.3), skew 49.6 ps
   * - global route, after two repair rounds
     - +12.4 ps
     - -3.6 ps (4 bank endpoints)
     - 271.5 to 325.3 ps (mean 289.7), skew 53.8 ps
   * - detailed route
     - -0.8 ps (1 endpoint)
     - +1.1 ps
     - unchanged
   * - ECO, threshold swaps only
     - +13.5 ps
     - +2.3 ps
     - unchanged

Detailed route ended with 0 markers after 43 iterations (12,141 violations
after the first). ``signoff run signoff/zipper_engine.toml -j 8 --record``
then gave::

    FAIL  ir           2 of 3 items passed, 331 s
            fail pending/*: nothing fails under the pending row zipper_engine:ir:*: remove the row
    OPEN  electrical   7 of 13 items passed, 66 s
            fail slew/func/SS: 49 pins over; worst _23804_/B 0.4507 ns (at most 0.32), ...
    SIGNOFF FAIL zipper_engine (not signed off): 26 passed; failed: ir; open: electrical

The IR drop passes at 0.400% on VDD and 0.439% on VSS (limit 0.5%), so the
pending row was removed. Setup is +13.5 ps and hold +2.3 ps. Cells are 27,213,
with 4,399.9 um2 of cell area and 86.1 mW at TT.

The 49 slew pins sit on three kinds of net. The flow's own extraction after the
route and sign-off's agree on them.

.. list-table:: Slew misses of run 27 at SS
   :header-rows: 1

   * - Net
     - Driver and loads
     - Slew at the driver
     - Worst slew at a load
   * - ``net2564``
     - BUFx6f, 40 write-data gates in a 21 by 7 um cluster, 82.8 fF
     - 144.9 ps
     - 450.7 ps (32 pins over)
   * - ``net268``
     - ``scan_en``'s input buffer, BUFx12, 16 loads up to 60 um away, 44.3 fF
     - 17.6 ps
     - 375.4 ps (9 pins over)
   * - ``_10276_``
     - OA22x2, 8 loads over 100 um, 56.6 fF
     - 319.8 ps
     - 356.5 ps (8 pins over)

The first was made by placement's repairs and passed the 33% slew margin there
on placement estimates. Global route read 380 ps on it, but its repairs do not
look at slew after their rounds, and the ECO's threshold swaps cannot move a
wire-dominated slew. The second is the scan enable's top net, which global
route's repair leaves alone because the enable is held there.

Run 29
======

The ECO was given a repair for the pins that its swaps leave over their limit:
``repair_design`` with the scan enable free, a 25% slew margin on the
extracted nets, new cells legalized with every other cell locked, and a reroute
of the touched nets. The repair found 69 slew misses and inserted 72 buffers
in 65 nets, which left 16 pins over on its own estimates. Because the stage
takes every net of a cell whose connections changed, 1,367 nets were rerouted.
The detailed router on the reread database did not converge::

    iteration   0     1     2     3     4     5
    violations  6486  989   7481  1970  8405  2888

The run was stopped after iteration 5, about 35 minutes in, and the change
was not kept. Runs 12 and 21 showed the same behaviour on this database. The
full route of run 27 fell steadily from 12,141 to 0.

Open
====

The slew misses stay in ``signoff/pending`` after three recorded attempts:
the margin repair at placement (run 21), the repeated margin repair with the
fanout cap (run 27), and the ECO repair (run 29). The next engine run should
repair slew with a margin at the end of global route, where the router's
estimates already read these nets over the limit, and free the scan enable
there once its tree is known not to stop the router (GRT-0183 in run 12).
