=================================================
Engine run 12, through detailed route and its ECO
=================================================

Run 12 batches the engine changes that the top's first sign-off called for. It
reached global route with the flow of ``2e3c3ee`` and was not routed in detail.

Changes
=======

- The technology script writes each level's per-layer R and C from its fit to
  extraction (run 10 for the engine, run 11 for the top), committed in
  ``flow/tech`` with the script that wrote them.
- Placement gives every load of a tie cell its own tie, the ports included.
  Run 10 drove ``out_cfg[6]`` and ``out_cfg[7]`` from one tie, which joined
  ``stream_cfg[14]`` and ``[15]`` and three more pairs in the top's LVS. After
  the tie repair the placement stage found no output port that shares a
  driver::

      [INFO RSZ-0042] Inserted 2 tie TIELOx1_ASAP7_75t_L instances.
      place: 0 output ports given a driver of their own

- The engine's reset register and its ``out_valid``, ``out_start`` and
  ``event_valid`` flags clear asynchronously on ``rst_n``, so the engine is in
  reset from the pin's fall. The top's gate-level runs from a random state
  fired the table assertion of ``u_engine0`` before this change.
- Sign-off's port entries are ordered so that the scan ports' shift budget
  binds.

Starts that did not finish
==========================

The first start was stopped in detailed route to take the reset change. The
second stopped in global route::

    [ERROR GRT-0183] Net net5324: heap underflow during 3D maze routing.
    Error: grt.tcl, 30 GRT-0183

It came from the slew repair with the scan enable freed, which was meant to
mend the top's scan-enable slew. Global route repairs with the scan enable held
again, and the top now builds that tree with margin at placement. The third
start reached detailed route and was stopped 38 minutes in, in the router's
second iteration (9,028 violations left from 11,823), by a command that was
meant for the top's route. The engine's inputs have not changed since
``2e3c3ee``, so the route resumes from this global route.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8, global route
     - Run 12, global route
   * - Setup at SS / hold at FF
     - +6.5 / +1.3 ps
     - +15.2 / -13.2 ps (10 endpoints, 5 on banks)
   * - Insertion at SS, min / mean / max
     - 237.1 / 285.3 / 308.0 ps
     - 282.5 / 296.6 / 324.8 ps
   * - Cells, delay cells
     - not recorded here
     - 26,981, 2,352
   * - Utilization
     - not recorded here
     - 56.9%

Hold repair at global route, with a margin of 6 ps, left 10 endpoints failing
by up to 13.2 ps at the fast corner, five of them at bank inputs. The ECO stage
repairs them after detailed route, and its reroute now takes only the nets that
it touched. Mean insertion at global route is 11 ps later than run 8's on the
fitted estimates. Run 8 read 285.3 ps at global route, and run 10, with the
same tree, 257.0 ps at sign-off, so the global-route figure has run about 10%
over the extracted one.

Detailed route and ECO
======================

The route resumed from the global route of ``2e3c3ee`` and finished on 8
threads in 9,775 s with no router marker (11,823 violations after the first
pass, 2,513, 2,056, 210, 84, 46, 35, then 2 in the stubborn-tile passes)::

    setup slow worst     -0.1 ps  total       -0.3 ps  failing endpoints 4 (4 on banks)
    hold  fast worst    -11.3 ps  total      -71.7 ps  failing endpoints 15 (4 on banks)
    clock slow registers 6450  latency min 252.8 mean 267.6 max 296.9 ps  skew 44.1 ps  dec_clk

The ECO swapped one cell for setup and put in 56 hold buffers, which left 594
nets to reroute. Its first start (``554e6e9``) cleared the guides of every
other net, as the flow had done since run 11. The router left 2,347 violations
after its first pass and 778 after the next, and stopped 55 minutes in::

    [ERROR DRT-1231] Pin gen_flag_carry\[0\].u_carry.q\[29\]_reg/D does not have access point
    [ERROR DRT-1231] Pin gen_row_carry\[7\].gen_group\[1\].u_carry.q\[9\]_reg/D does not have access point
    Error: eco.tcl, 169 DRT-1231

The second start (``3b500ff``) kept every guide and takes up the net of each
pin that the router reports without an access point, then routes again, at
most three times. The same two pins stopped its first attempt (2,243
violations after the first pass, 792 after the next), so the router's first
pass reworks the whole block whether or not the other guides are kept.

A probe that repeated the ECO's edits in a scratch session found that neither
register nor its neighbours changed: each D pin is driven by an ``INVx1`` that
abuts the register on its west side (x = 16.794 um), and neither D net was
among the 594 that the ECO rerouted. The pins that the router reports are
therefore pins of untouched nets, as the kit notes describe. The second
attempt, with those two nets taken up, left 3,008 violations after its first
pass and was stopped in its second iteration to end the session, so whether
it routes is not known, and engine run 12 has no ECO, finished database or
views yet.

The ECO by threshold swaps
==========================

Both starts spent over an hour in the router for 56 delay cells. Reading the
paths showed that neither miss needed new cells. The -0.1 ps setup paths ran
through a chain of RVT buffers to the bank write masks, and the first start had
swapped a cell on an asynchronous path (``input267``) instead, because it took
the first path that the timer returned rather than the worst. The hold misses
were short register-to-register and register-to-bank paths with one or two
LVT cells, or none.

The third start swapped flavours on the worst paths and checked the other
side's slack through each swapped cell. One setup swap (``_21075_``, OR2x2 to
SLVT) and 25 hold swaps (flops and gates from LVT to RVT) left two endpoints at
-2.9 ps, both fed straight from ``row_prestart[0][20]_reg``, and those took one
delay cell and 7 nets to reroute. The router's first pass over the whole block
still ended with 693 violations (254 M1 and 422 M2 spacing, the same classes as
in the first two starts), so the markers do not come from the ECO's own nets.
That start was stopped in its second iteration.

The fourth start (``517fa20``) also swaps the launching register's leaf buffer
for an endpoint that no data cell can mend::

    eco: leaf clkbuf_leaf_12_dec_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (hold at row_prestart[0][16]_reg/SI -2.9 to 1.0 ps)
    eco: leaf clkbuf_leaf_10_dec_clk_regs kept as BUFx12_ASAP7_75t_L (hold at row_prestart[0][24]_reg/D 1.5 to 5.7 ps, 3 new hold failures, setup 5.9 ps)
    eco: worst setup 5.9 ps at the slow corner, worst hold 1.0 ps at the fast corner

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed route
     - ECO, fourth start
   * - Setup at SS
     - -0.1 ps, 4 endpoints
     - +5.9 ps
   * - Hold at FF
     - -11.3 ps, 15 endpoints
     - +1.0 ps
   * - Cells swapped / added
     - none
     - 27 / 0
   * - Nets rerouted
     - none
     - 0
   * - Run time on 8 threads
     - 9,775 s
     - 902 s

The swap loop takes about 25 s a swap, because the timer is updated twice for
each, once with the scan enable held and once free. The router's spacing
markers on a reread of the routed block are not explained, and an ECO that
needs new cells still meets them.

That start left 22 pins over the 320 ps slew limit at SS, which detailed route
had already left (the route stage's ``electrical.rpt`` lists the same pins).
The fifth start (``1913163``) first swaps the driver of each such pin towards
SLVT and holds the hold swaps to the slew limit. It mended 18 of them and left
four, three of which hang on ``input268``, the scan enable's first buffer,
whose long wires set the slew whatever the driver's flavour::

    eco: 4 pins over their slew limit after swaps: place2980/A, place3153/A, place3154/A, place2497/A
    eco: worst setup 5.9 ps at the slow corner, worst hold 1.0 ps at the fast corner

Sign-off
========

``signoff run signoff/zipper_engine.toml -j 8`` on the finished database of the
fifth start::

    FAIL  electrical   7 of 13 items passed, 135 s
            fail slew/func/SS: 4 pins over; worst place2980/A 0.3421 ns (at most 0.32), place3153/A 0.3335 ns (at most 0.32)
    PASS  slack        48 of 48 items passed, 142 s
    FAIL  ir           1 of 2 items passed, 707 s
            fail drop/VSS: 0.56443 % (at most 0.5), 3.95 mV at place2810 (47.898, 34.02)
    PASS  drc          3 of 3 items passed, 812 s
    SIGNOFF FAIL zipper_engine (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - Setup at SS / hold at FF
     - +7.6 / +2.4 ps
     - +5.9 / +1.0 ps
   * - Insertion at SS (mean), skew
     - 257.0 ps, 30.3 ps
     - 267.6 ps, 44.1 ps
   * - Port registers, farthest from the mean
     - not recorded here
     - 23.5 ps
   * - Static IR drop, worst rail
     - 0.42%
     - 0.56% (VSS)
   * - Slew over 320 ps at SS
     - none
     - 4 pins, up to 342.1 ps
   * - Power at TT
     - 86.3 mW
     - 86.2 mW
   * - Placed cells / cell area
     - 27,136 / not recorded here
     - 26,988 / 4,366.0 um2

The IR drop and the four slew pins are the engine's open misses, listed with
their figures in ``signoff/pending``. The IR drop rose from run 10 on the same
grid and the same power. Its worst nodes are all on one rail piece at
y = 34.0 um, from x = 46.8 to 48.3 um, against the west side of
``u_bank_g2_p1``. The piece is fed only from its west end, 0.7 um from the
VSS strap at x = 46.128 um, because the next strap (49.104 um) lies over the
bank's keep-out, and it holds that bank's clock buffer and ``place2810``.
Everywhere else the drop stays under 2.5 mV (0.36%). Both misses need a new
engine route.
LVS passes with every output port on its own driver, and the stage WNS meets
the correlation target (Correlation Record, section After the fit).

