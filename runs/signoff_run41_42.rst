===========================================================
Runs 41 and 42, the egress bounds and the top's own R and C
===========================================================

Run 41 is the engine and run 42 the top of one ``make signoff`` on commit
``78c92ce``, in the clone that held runs 39 and 40. Three changes went in
together, each at the cause of one miss of run 40.

- The top's clock swaps moved from the common ECO into the top's own ECO file,
  and each egress register got a bound of its own: 533 ps less its
  clock-to-port delay and a 10 ps margin.
- The top's placement puts two hold cells ahead of each of its own
  ``dec_clk`` scan inputs, in place of one.
- The top's R and C are the mean of the fits of runs 35 and 40, and each level
  now has a technology stamp of its own fit alone.

The stamp change gave every engine stage a new stamp name, while none of the
engine's inputs changed. The set-up script was run into a scratch folder, and
its engine files (``tech.tcl``, ``dont_use.rpt`` and ``zipper_engine.rc.tcl``)
compared equal with ``cmp`` to those that run 39 was built with. The stamps of
the engine's stages from synthesis to detailed route were then renamed by
hand to the new names, so that the engine was not routed again. The common
ECO file had changed, so the engine's ECO, finishing and views ran again from
run 39's detailed route. A clean checkout builds every stage.

Engine run 41
=============

The engine's ECO gives the same result as in run 39 (setup +6.2 ps, hold
+2.1 ps, 27,387 cells), and sign-off passes::

    SIGNOFF PASS zipper_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top run 42
==========

The ECO read the egress registers' own bounds and turned 17 clock cells to
SLVT, 14 of them on the chains of delay buffers that clock ``out_valid_reg``
and ``out_type_reg``::

    eco: engine registers from 381.1 to 448.9 ps, the top's registers aimed within 373.9 to 456.1 ps
    eco: round 1, the top's registers from 399.0 to 449.5 ps, 35 egress registers over their bound
    eco: round 2, the top's registers from 391.0 to 449.5 ps, 26 egress registers over their bound
    eco: 17 clock cells swapped, the top's registers from 391.0 to 449.5 ps, 26 egress registers over their bound: ...

A clock cell turns faster only when all of its registers are over their
bounds, so 26 data registers that share a leaf with registers inside their
bounds were left less than 10 ps inside the budget, 3.6 ps at the worst. The
budget holds in flat timing::

    PASS egress       slow   func   worst out_data[96] at 529.4 ps (clock 454.1, from out_data[96]_reg/QN), 0 of 130 ports over 533 ps, held at slow in func

``signoff run signoff/zipper_decoder.toml -j 8``::

    OPEN  ir           0 of 2 items passed, 429 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN zipper_decoder (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The IR drop reads 3.341% on VDD and 4.620% on VSS, as in runs 38 and 40.
Setup is +7.5 ps and hold +7.0 ps. Routing, DRC and LVS pass, and the ECO
rerouted 6 nets with no router marker.

Flat timing passes in both modes at both corners. Skew across the hierarchy
is 60.3 ps at SS and 71.9 ps at FF, and the latest register sees 459.2 ps of
insertion at SS. Hold at FF is +1.4 ps, on a path inside ``u_engine0``. The
top's scan input paths now keep 32 to 52 ps of hold in the top's own timing
at FF (run 40: 3.6 ps on ``scan_in[33]``), and no port path is the worst in
flat timing.

The top's R and C correlation passes on every layer with the mean fit::

    layer   nets     length  share      R est     R fit  ratio      C est     C fit  ratio  verdict
    M2      1055     7668.8   9.60      29.84     29.88  0.999     0.1357    0.1339  1.014  PASS
    M3      1429    16936.8  21.21      32.10     32.10  1.000     0.1770    0.1788  0.990  PASS
    M4      1291     8542.1  10.70      18.13     18.12  1.000     0.1245    0.1197  1.040  PASS
    M5      1007    17887.8  22.40      19.10     19.10  1.000     0.1652    0.1734  0.953  PASS
    M6       592    18208.0  22.80      11.91     11.91  0.999     0.1036    0.1054  0.983  PASS
    M7       331    10619.1  13.30      12.60     12.60  1.000     0.2268    0.2220  1.022  PASS

M5 C moved by 5 points against run 40 (1.002 to 0.953) with the same routing
plan, so its margin to the 5% limit is now 0.3 points. The WNS correlation
passes at both levels (top optimism -89.9, 14.1 and 5.4 ps after placement,
clock tree and global route). The level report, the scan shift simulation
through every chain and the four-state check pass, and ``make signoff``
ended with ``signoff: every step passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 39 and 40
     - Runs 41 and 42
   * - engine sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - top sign-off
     - SIGNOFF OPEN, ir and levels open
     - SIGNOFF OPEN, ir open
   * - top setup and hold
     - +6.4 and +6.3 ps
     - +7.5 and +7.0 ps
   * - top cells after routing
     - 11,429
     - 11,516
   * - flat skew at SS and FF
     - 60.8 and 78.1 ps
     - 60.3 and 71.9 ps
   * - egress data at the pins, flat, SS
     - 544.8 ps (limit 533)
     - 529.4 ps
   * - hold, flat, FF
     - -5.0 ps
     - +1.4 ps
   * - top pre-route C against extraction, worst layer
     - M6 1.087
     - M5 0.953

What was not checked: the 26 egress registers that stay within 10 ps of the
budget were not moved further, and the M5 margin of the top's fit was not
widened.

Release 1.0
===========

After ``make signoff``, the release bars were run at both levels on the same
databases, each with its own output folder::

    signoff run signoff/zipper_engine.toml --release -j 4 --out build/signoff_release/zipper_engine
    SIGNOFF PASS zipper_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    signoff run signoff/zipper_decoder.toml --release -j 4 --out build/signoff_release/zipper_decoder
    FAIL  ir           0 of 2 items passed, 527 s
    SIGNOFF FAIL zipper_decoder (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars leave nothing open, so the top's IR row, which stays in
``signoff/pending`` after three recorded attempts, fails there. Release 1.0
goes on from these routed databases, and the design is not signed off.
``make views`` then built the hand-off views of both levels from them, and its
own checks of the Liberty, constraints and abstracts passed. The record check
passed at both levels, so ``runs/signoff.csv`` was not recorded again.

A rule that turns a clock cell faster when any of its registers is over its
bound was tried in a scratch copy on run 42's routed database. It took the
worst egress port from 529.4 to 507.2 ps with 27 swaps and hold at +8.3 ps
before repair. It was not taken through the ECO's repairs or sign-off in this
run, so the flow does not carry it.
