=================================================================
Top run 38, the clock plan of trial F and the sign-off run
=================================================================

Run 38 builds the top from synthesis with ``make signoff`` on a fresh clone of
``49d101a``, on engine run 37's views, with 10 pinned threads for the top's
stages and the engine's sign-off beside it at 5 jobs. It carries the clock plan
of trial F (Top clock plan, section Trials ahead of run 38), the SLVT egress
chain, ``BUFx12f`` egress data buffers, the ECO's slew split by net and a 6 ps
ECO hold target, and the top's R and C refitted to run 35's extraction.

Clock tree
==========

The taps balanced with ``clock_tap_3`` 93.8 ps late, which no longer pulls the
engines later, and the leaf balancing took all ten rounds without settling::

    clock: dec_clk round 9, leaves from 444.4 to 548.9 ps against 468.6 ps
    clock: dec_clk round 10, leaves from 458.3 to 548.9 ps against 468.6 ps
    clock: top registers from 458.7 to 550.0 ps, engine registers at 483.6 ps mean

The engine pins came within 1.8 ps of each other on extracted parasitics
(182.6 to 184.4 ps), against about 19 ps in run 35. The east column's register
leaves, late at global route, came out earliest after routing (358.6 to
370.2 ps), and the status reply's gated leaves latest (up to 451.8 ps), so the
top's own registers span 93.2 ps. Trial F, on the same flow with engine run
31's views, spanned 51.0 ps after routing. The leaf balancing needs a rule that
settles, and a post-route clock ECO on extracted parasitics would take out
what global route misreads.

Routing and ECO
===============

Detailed route ended with 0 markers. The ECO mended setup from -8.6 to +5.8 ps
and hold from +1.3 to +6.0 ps with threshold swaps alone, among them two
``dsp_clk`` leaf buffers, so it rerouted no net and split none::

    eco: worst setup -8.6 ps at the slow corner, worst hold 1.3 ps at the fast corner
    eco: worst setup 5.8 ps at the slow corner, worst hold 6.0 ps at the fast corner

.. list-table:: Stage reports, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - placement (ideal clocks)
     - -83.6
     - not timed
     - 8,756
   * - clock tree
     - +21.1
     - +5.1
     - 10,665
   * - global route
     - -1.1
     - +11.1
     - 11,585
   * - detailed route
     - -8.6
     - +2.6
     - 11,585
   * - ECO
     - +5.8
     - +6.0
     - 11,585
   * - finished, after fill
     - +5.8
     - +2.5
     - 11,585

Sign-off
========

``signoff run signoff/zipper_decoder.toml -j 8`` in ``make signoff``::

    FAIL  electrical   13 of 14 items passed, 58 s
            fail pending/slew/*: nothing fails under the pending row zipper_decoder:electrical:slew/*: remove the row
    FAIL  clocks       16 of 17 items passed, 226 s
            fail pending/slew/*: nothing fails under the pending row zipper_decoder:clocks:slew/*: remove the row
    OPEN  ir           0 of 2 items passed, 416 s
    PASS  drc          3 of 3 items passed, 1137 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail zipper_engine: build/signoff/zipper_engine/report.json says FAIL
    FAIL  record       15 of 16 items passed, 0 s
            fail cell_area_um2: 1747.3, recorded as 1681.3 (within 33.6)
    SIGNOFF FAIL zipper_decoder (not signed off): 24 passed; failed: clocks, electrical, levels, record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The slew of ``out_data[2]_reg/D`` and the clock slew of run 35 are gone (worst
data slew 301.5 ps at SS, worst clock slew at TT 54.4 ps), so those two pending
rows had nothing left to hold. The cell area was recorded again with
``signoff run --only placement --record``. ``06f7626`` takes the two rows out
and lists the engine's marker and this level's levels check. The release run
on the same database, after that commit::

    SIGNOFF FAIL zipper_decoder (not signed off): 27 passed; failed: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

``make views`` built the top's hand-off views from this run, and its own
checks of the Liberty, the constraints and the abstract passed.

Flat timing
===========

Flat timing with engine run 37 (``make flat-timing``) at SS in ``func``::

    flat: PASS insertion     slow   func   dec_clk max 457.2 ps at u_engine1/u_bank_g3_p0.u_macro/rclk (min 358.6, mean 416.5, 27521 pins), limit 595 ps at slow
    flat: PASS skew          slow   func   dec_clk 93.2 ps over 27451 registers, u_egress_gearbox.tail_payload[28]_reg/CLK at 358.6 to u_status_reply.reply_counts[361]_reg/CLK at 451.8, limit 100 ps
    flat: PASS egress        slow   func   worst out_valid at 493.5 ps (clock 406.5, from out_valid_reg/QN), 0 of 130 ports over 533 ps, held at slow in func

.. list-table:: Run 35 against run 38, flat timing at SS in ``func``
   :header-rows: 1

   * - Figure
     - Run 35
     - Run 38
   * - insertion, min to max
     - 438.6 to 544.5 ps
     - 358.6 to 457.2 ps
   * - skew across the hierarchy (limit 100 ps)
     - 105.9 ps
     - 93.2 ps
   * - egress data at the port after the pin edge (limit 533 ps)
     - 635.8 ps
     - 493.5 ps
   * - worst hold at FF
     - -0.2 ps
     - +1.6 ps
