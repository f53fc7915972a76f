=====================================================
Top run 20, the reset assertions and the clock leaves
=====================================================

Run 20 rebuilds the top from synthesis with ``make top-final`` on the flow of
``aec7e39``, with engine run 12's final views and 6 pinned threads, while
engine run 21 routed beside it. Engine run 21 changes the engine's inside
only, so its outline and pins are those that the top was built on. The run
carries these changes from run 19:

- The engine's assertions also stop while its ``rst_n`` pin is low
  (``2f7a39d``), for the gate-level failure from random seed 2.
- A clock leaf whose registers span more than 60 um is split into runs of at
  most 40 um, each with a buffer of its own (``2f7a39d``), for the 67.8 ps of
  clock slew at TT on the egress gearbox's leaf of 28 registers along 120 um.
- The top's own ``dec_clk`` scan inputs pass one HB3xp67 each (``63e3e33``), for
  the flat hold miss of 3.7 ps on ``scan_in[35]``.
- An egress register whose scan load stands more than 10 um away drives it
  through a buffer (``aec7e39``). In run 19 ``out_data[77]_reg`` drove an SI 87 um
  away, 21.4 fF, and took 168.8 ps from clock to QN.
- Placement's setup repair holds ``scan_en`` at 0, and the scan enable's margin
  repair runs on placement estimates (``6190958``), for run 19's 180 slew pins.
- The ECO keeps out swaps that raise the count of slew or capacitance misses,
  and the per-layer R and C are fitted to run 19 (``af8c14d``). The build
  folder that the run used still held the technology set-up of the fit to run
  11, so the run took that fit's values (see Correlation).

.. list-table:: Stage figures (stage reports, SS setup and FF hold)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - ``dec_clk`` registers at SS
     - Time on 6 threads
   * - placement
     - +138.0 ps (ideal clocks, ``scan_en`` held)
     - not timed
     - ideal clocks
     - 25 s
   * - clock tree
     - +82.6 ps
     - +3.9 ps
     - 451.1 to 521.5 ps
     - 729 s
   * - global route
     - +33.9 ps
     - +9.0 ps
     - 533.6 to 603.2 ps (mean 554.7)
     - 390 s
   * - detailed route and ECO
     - +6.1 ps
     - +6.3 ps
     - 471.0 to 546.5 ps (mean 499.7)
     - 5,648 s, 0 markers; ECO 125 s
   * - sign-off
     - +6.1 ps
     - +6.3 ps
     - not reported
     - 2,450 s with ``-j 6``

The clock step split six leaves, among them the egress gearbox's leaf of 28
registers into three. Global route had no overflow, and detailed route ended
with no marker. The ECO found no setup or hold miss. It swapped two drivers
towards SLVT for slew and left seven pins over the limit.

Sign-off
========

``signoff run signoff/zipper_decoder.toml -j 6 --record`` gave SIGNOFF FAIL
with 23 checks passing. The gate-level runs now pass from every start, and
clock slew at TT passes on every pin, so the ``gatesim`` and ``clocks`` checks
fail only on their pending rows, which must go. ``record`` wrote the new
figures to ``runs/signoff.csv`` and failed on its own pending row for the same
reason. LVS passes, and DRC passes in the 136 windows that sign-off drew.

.. code-block:: text

   OPEN  electrical   3 of 13 items passed, 153 s
           fail slew/func/SS: 7 pins over; worst _12829_/B 0.3627 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _07395_/Y 23.12 fF (at most 23.04)
           fail slew/func/TT: 1 pins over; worst out_data[2]_reg/D 0.3231 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 791 s
           fail drop/VDD: 3.3454 % (at most 2.5), 23.4 mV at u_engine0 (67.414, 82.2)
           fail drop/VSS: 4.6259 % (at most 2.5), 32.4 mV at u_engine2 (254.033, 82.2)
   OPEN  levels       0 of 1 items passed, 0 s
           fail zipper_engine: build/signoff/zipper_engine/report.json says FAIL, but changed since: ...
   SIGNOFF FAIL zipper_decoder (not signed off): 23 passed; failed: gatesim, clocks, record;
   open: ir, electrical, levels

No scan-enable pin is over its slew limit now. Six of the seven slew pins are
the loads of one NAND2x1 at the west end of the south band, the reset
pipeline's test bypass (``test_mode`` with ``dec_side_rst_n``), which drives
the bypass gate of each engine's reset over 127 um, 362.7 ps at SS. The
functional constraints hold ``test_mode`` at 0, which makes that net a
constant, so no repair in the flow ever read it. The seventh pin is
``out_data[2]_reg/D``, which a buffer from placement's setup repair, standing
beside the gearbox logic, drove over 170 um (342.2 ps at SS). The capacitance
pin is an AOI21x1 that drives ``out_data[72]_reg/D`` over about 100 um, 23.12 fF
against 23.04 fF. The flow now frees ``test_mode`` for the margin repair, adds
a 10% capacitance margin, and repeats the margin repair after setup repair at
both levels (``2047441``, ``48efe70``). Those changes are not yet run.

The IR drop is run 19's, since the grid and the engines' power did not change.
``levels`` reads engine run 12's sign-off, which failed, and which predates the
engine's assertion change.

Flat timing
===========

``make -k -j2 flat-timing`` with ``FLAT_TOP_DIR`` at run 20's final folder and
``FLAT_ENGINE_DIR`` at engine run 12's, the views that run 20 was built on:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
     - Limit
   * - ``dec_clk`` insertion at SS
     - 450.2 to 555.4 ps
     - 451.2 to 556.4 ps
     - 595 ps
   * - Skew over the registers at SS
     - 79.5 ps
     - 95.3 ps
     - 100 ps
   * - Setup at SS, func
     - +5.9 ps
     - +5.9 ps
     - 0
   * - Hold at FF, func and shift
     - -3.7 ps and -0.3 ps
     - +1.0 ps and +1.0 ps
     - 0
   * - Egress data after the pin edge at SS
     - 763.2 ps (``out_data[77]``)
     - 661.7 ps (``out_data[64]``, clocked at 541.4 ps)
     - 533 ps

The scan load buffers took 101.5 ps off the egress, which now consists of the
register's clock arrival (541.4 ps) and 120.3 ps from clock to port. The egress
still misses 533 ps by 128.7 ps. The skew rose by 15.8 ps because the top's
latest register, ``u_egress_gearbox.held_bits[18]_reg``, is now clocked at
546.5 ps against 529.7 ps.

Correlation
===========

Per-layer R and C on the 1,369 nets over 20 um (``make correlate-rc-top`` on
run 20's final database, against the estimates that the run read). A later
check found that these were the fit to run 11, not the committed fit to run
19: the run's build folder held a technology set-up written before ``af8c14d``
while its stage stamps named the newer one, and how that came about was not
traced.

.. list-table::
   :header-rows: 1

   * - Layer
     - R estimate / extraction
     - C estimate / extraction
   * - M2
     - 1.003
     - 0.980
   * - M3
     - 0.998
     - 1.013
   * - M4
     - 1.006
     - 0.998
   * - M5
     - 0.999
     - 1.041
   * - M6
     - 0.999
     - 1.160 (FAIL)
   * - M7
     - 0.999
     - 0.947 (FAIL)

The misses on M6 and M7 are those of the fit to run 11. The committed fit to
run 19 lies within 4.0% of the C that the script fits to run 20 on every layer
(M6 0.966, M7 1.008) and within 0.5% in R, computed from the two tables. It is
judged on the next top run.

Stage WNS against sign-off (``make correlate-wns-top``): placement +138.0 ps
(131.9 ps optimistic, FAIL), clock tree +82.6 ps (76.5, FAIL), global route
+33.9 ps (27.8, PASS), against sign-off's +6.1 ps. Placement now holds
``scan_en`` at 0 for setup repair, so its worst path is no longer a scan-enable
path, and with ideal clocks it reads none of the tree's skew.

Not run or not checked
======================

The scan shift simulation, the four-state check and the level report were not
run on run 20. The slew and capacitance fixes that followed it need a new top
run.
