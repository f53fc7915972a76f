===================================================
Engine run 21, the IR hot spot and the slew margin
===================================================

Run 21 rebuilds the engine from synthesis with ``make engine-views`` on the
flow of ``2f7a39d`` and 8 pinned threads. It stopped in its ECO, so it has no
sign-off of its own.

Changes
=======

- Each bank's clock buffer is centred on the last M5 strap pair that leaves it
  0.2 um clear of the bank's keep-out (``2de32f3``). In run 12 the buffer of
  ``u_bank_g2_p1`` stood on a rail piece between the last strap and the
  keep-out, fed from one end only, and put 3.95 mV of drop on VSS.
- Placement repairs slew and capacitance with a 33% slew margin on placement
  estimates, for the scan enable's first buffer level (342.1 ps in run 12).
- The engine's assertions also stop while its ``rst_n`` pin is low
  (``2f7a39d``). Synthesis reads the RTL without assertions and gave 22,933
  cells, against 22,934 from the RTL before the change.

Stage figures
=============

.. list-table:: Stage reports, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Registers at SS
     - Time on 8 threads
   * - placement
     - +56.4 ps (ideal clocks)
     - not timed
     - ideal clocks
     - 53 s
   * - clock tree
     - +47.5 ps
     - +4.6 ps
     - 265.4 to 315.0 ps (mean 279.3), skew 49.6 ps
     - 136 s
   * - global route
     - -45.0 ps (9 endpoints)
     - -1.8 ps (3 endpoints)
     - 271.6 to 326.3 ps (mean 289.9)
     - 688 s
   * - detailed route
     - -49.0 ps (8 endpoints)
     - +0.1 ps
     - 242.7 to 293.6 ps (mean 259.3), skew 50.9 ps
     - 8,995 s, 1 marker
   * - ECO (stopped)
     - -21.1 ps after swaps
     - +2.1 ps after swaps
     - unchanged
     - stopped in its reroute after about an hour

The bank clock buffers went where the change put them, for example::

    clock: u_bank_g2_p1.u_macro hung on clknet_2_1_0_dec_clk_regs beside leaf
    clkbuf_leaf_24_dec_clk_regs, 14.6 um away, buffer under the straps at x = 46.224 um

Setup at the output clock gates
===============================

Global route's hold repair put an HB4xp67 on each side of the reset pin's one
input buffer, ahead of every load of ``rst_n``. The removal checks of the four
asynchronous clears needed that delay, but the same buffer also feeds the
enables of the four output clock gates (``gen_output[*].u_output.u_clock_gate``),
which then missed setup after detailed route::

    Endpoint: gen_output[0].u_output.u_clock_gate.u_icg    -49.0   slack (VIOLATED)
    rst_n (in)            20.8    698.2
    hold5478/Y (HB4xp67) 182.8    881.0
    input267/Y (BUFx2)   104.6    985.5

The ECO's threshold swaps brought the worst path to -21.1 ps and found no
further cell to swap on the enables' path. The fix gives the asynchronous
clears an input buffer of their own at placement, so that hold repair can
delay them alone (``59840bf``). It is not yet run.

The router's marker and the ECO reroute
=======================================

Detailed route ended with one marker, a short on M4 between net ``_01565_``
and ``u_bank_g3_p1`` at the bank's west face::

    violation type: Short
        srcs: net:_01565_ inst:u_bank_g3_p1.u_macro
        bbox = (68.8960, 24.6240) - (68.9630, 24.6480) on Layer M4

The ECO took up that net and started the router on the reread database. As in
run 12's first ECO starts, the reread block showed hundreds of new violations
and did not converge, so the run was stopped::

    [INFO DRT-0199]   Number of violations = 629.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 629.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin corrected_data\[42\]_reg/D does not have access point

No cause for the violations on a reread block is known yet. Until one is, an
engine route must end with no marker, or the ECO cannot finish.

Measurements on the routed database
===================================

To measure the IR and slew changes, the routed database was finished by hand
without its ECO (``flow/common/finish.tcl`` on a copy of ``route.odb``), and
``signoff run signoff/zipper_engine.toml --only ir,electrical`` ran on it. These
figures come from a database that make did not build, and nothing else was
signed off on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (signed off after its ECO)
     - Run 21 (routed, finished by hand)
     - Limit
   * - Static IR drop, VDD
     - 0.48%
     - 0.401% (2.81 mV)
     - 0.5%
   * - Static IR drop, VSS
     - 0.564% (3.95 mV at ``place2810``)
     - 0.439% (3.08 mV)
     - 0.5%
   * - Slew pins over 320 ps at SS
     - 4, on the scan enable
     - 101, none on the scan enable
     - 0

The IR hot spot is gone. The worst nodes now sit at the root buffers of two
gated carry trees in the west, and the IR check failed only because its
pending row had nothing left to hold. No scan-enable pin is over its limit.
The 101 slew pins are new. 86 are the loads of one BUFx5
(``place2850``, 434.7 ps at SS) that placement's repairs put in the
fan-out of an OR2, and 15 hang on three OAI21x1 outputs. Which repair made
that buffer was not traced. Setup repair buffers nets without the slew margin
(in run 22's placement the repeated margin repair found 36 such pins), and the
margin repair now runs again after it at both levels, with a 10% capacitance margin as well (``2047441``, ``48efe70``),
which are not yet run to sign-off either. A fanout cap of 40 at placement
(``fae2b73``) was tried and taken out again, because it put a buffer between a
QN and the next SI of engine chain 5, which the floorplan check in ``make ci``
does not trace through.

Not run or not checked
======================

No sign-off of the whole engine, no views, no flat timing and no correlation
were made from run 21. The next engine run carries the separate clear buffer,
the repeated margin repair and the capacitance margin.
