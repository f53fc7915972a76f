============================================
Engine run 31, slew repaired at global route
============================================

Run 31 rebuilds the engine from synthesis with ``make engine-views`` on
``5edae24`` and 8 pinned threads, in an empty build folder. Its one change
from run 27 is in global route. A level that sets ``grt_slew_margin`` now
repairs slew and capacitance with margins (25% and 10% at the engine) in the
first repair round after the incremental route, with the scan enable free, and
then routes the whole block again. Synthesis, placement and the clock tree are
unchanged, and their reports equal run 27's.

Cause and fix
=============

Run 27 signed off with 49 pins over the 320 ps slew limit on three nets:
``net2564`` (40 write-data loads on one BUFx6f), ``net268`` (``scan_en``'s
input buffer) and ``_10276_`` (an OA22x2 over 100 um). Global route had already
read 380 ps on the first, but its repairs ran ``repair_design`` only ahead of
their rounds and held the scan enable, and nothing after global route moves a
slew that the wire makes. The engine's global route now prints::

    grt: round 1, setup -0.2 ps at the slow corner, hold 0.6 ps at the fast corner, 64 slew misses
    [INFO RSZ-0034] Found 56 slew violations.
    [INFO RSZ-0038] Inserted 99 buffers in 49 nets.
    grt: round 2, setup 10.1 ps at the slow corner, hold -0.8 ps at the fast corner, 0 slew misses
    grt: round 3, setup 9.6 ps at the slow corner, hold -4.9 ps at the fast corner, 0 slew misses

The three nets of run 27 now drive 9, 4 and 3 loads. Freeing the scan enable
for this repair did not stop the router with GRT-0183 as in run 12, because
the repair is followed by a full global route and not an incremental one.

Figures
=======

.. list-table:: Stage reports, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Registers at SS
   * - clock tree
     - +16.3 ps
     - +4.6 ps
     - 265.4 to 315.0 ps (mean 279.3), as run 27
   * - global route, three rounds
     - +9.6 ps
     - -4.9 ps (7 bank endpoints)
     - 271.3 to 324.4 ps (mean 290.1)
   * - detailed route
     - -8.9 ps (4 endpoints)
     - +0.7 ps
     - 244.3 to 293.4 ps (mean 260.8), skew 49.1 ps
   * - ECO, threshold swaps only
     - +12.2 ps
     - +2.1 ps
     - unchanged

Detailed route ended with 0 markers after 32 iterations (11,878 violations
after the first, 49 after the fifth, then a slow tail of 1 to 7). It took
3,892 s on 8 threads, and the whole engine took about 1.5 hours. Cells are
27,334 (run 27: 27,213), 4,412.8 um2.

``signoff run signoff/zipper_engine.toml -j 5 --record`` then gave::

    FAIL  electrical   13 of 14 items passed, 166 s
            fail pending/slew/*: nothing fails under the pending row zipper_engine:electrical:slew/*: remove the row
    SIGNOFF FAIL zipper_engine (not signed off): 27 passed; failed: electrical

Every slew item passes: the worst pin is ``_21683_/A`` at 302 ps at SS
(limit 320), against 450.7 ps in run 27. The worst capacitance is 13.51 fF
against 23.04 fF. The only failure was the pending row that no longer had
anything to cover, so it was removed, and the top's levels row with it.

.. list-table:: Run 27 against run 31
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 31
   * - pins over 320 ps at SS
     - 49
     - 0
   * - worst slew at SS
     - 450.7 ps
     - 302 ps
   * - setup / hold after the ECO
     - +13.5 / +2.3 ps
     - +12.2 / +2.1 ps
   * - cells
     - 27,213
     - 27,334
   * - power at TT
     - 86.1 mW
     - 86.1 mW

Mutants caught are 29 of 30 over all modules and 19 of 20 in control logic,
with the two survivors that the specification lists.

With the row removed, ``signoff run signoff/zipper_engine.toml -j 5`` on the
same build gave::

    SIGNOFF PASS zipper_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/zipper_engine.toml --release --out
build/signoff_release/zipper_engine -j 5`` gave the same verdict. The ECO
stage ran a second time after ``0fc925c`` changed its script (dont_touch cells
are skipped, and the engine has none). Its log and report were the same as
before, and so was its extraction but for the SPEF's date line. The release run read the final database of
the first ECO run, and the second sign-off run that of the second.
