=======================================================================
Top runs 32 to 35, the ECO on dont_touch cells and the gated chain head
=======================================================================

Runs 32 to 35 build the top from synthesis with ``make top-final`` on engine
run 31's views and 10 pinned threads. They share two changes from run 30.
Placement gives every ``dec_clk`` sink the engine's mean insertion (260.8 ps)
as ideal latency and the engine clock pins none, so that paths across an engine
pin are timed against the edges that the clock plan gives them. Global route
runs up to three rounds, and the top sets no slew margin there.

Placement
=========

Placement now reads -86.7 ps, against +90.8 ps in run 30. The worst paths are
the engines' ``scan_in`` pins, fed from the top's ``scan_in`` ports through one
input buffer, whose 480 ps input delay now counts from the top's registers::

    u_engine3/scan_in[4] (zipper_engine)  684.95  771.60  -86.65 (VIOLATED)
    u_engine1/scan_in[4] (zipper_engine)  684.95  771.51  -86.56 (VIOLATED)

After the tree these paths pass (+19.5 ps at the clock tree stage), so
placement is now pessimistic where run 30's was 79.4 ps optimistic.

Run 32
======

Run 32 routed with 0 markers, and the ECO stopped on its first swap::

    eco: worst setup -20.3 ps at the slow corner, worst hold -6.8 ps at the fast corner
    [ERROR ODB-0368] Attempt to change master of dont_touch instance egress_data_buffer_11

The egress data buffers are dont_touch since run 28, and the ECO's threshold
swaps did not skip such cells. The ECO now leaves dont_touch cells alone
(``0fc925c``). The three setup misses were gearbox paths from
``u_egress_gearbox.fill[3]_reg`` to ``placed_payload``, whose capture clock
comes through the gearbox's clock gate 54 ps ahead of the launch clock.

The routed database also showed one port register over the 47 ps that
sign-off allows from the top's mean arrival at SS::

    u_egress_gearbox.held_bits[12]_reg/CLK 543.7 ps, 49.7 ps after the mean of 494.0 ps

It is the first register of a scan chain, so the ``scan_in`` port makes it a
port register. The clock plan moves a port register that stands more than
30 ps from the mean to a leaf near the mean, but skipped any register behind a
clock gate, and this one is behind ``u_held_gate``.

The egress path of run 32 takes 105.1 ps from the register's clock pin to the
port at SS (``out_data[82]``: clock at 518.5 ps, port at 623.6 ps), through
the register, an inverter and the port buffer, with no hold buffer. Run 30's
222.9 ps could not be traced, because its database was lost with the machine.
The register is clocked 4 delay stages (80 ps) after its tap, to meet the
engines' mean.

Runs 33 and 34
==============

Run 33 was run 32 again with the ECO fix, and was stopped in detailed route to
take the clock change. Run 34 let a gated port register move to a leaf below
the same gate. The gate's leaves were all late, so nothing moved::

    clock: u_egress_gearbox.held_bits[12]_reg/CLK stays 42.2 ps from the mean, no leaf near the mean within 30 um below u_egress_gearbox.u_held_gate.u_icg

It was stopped in global route.

Run 35
======

A late port register with no leaf near the mean now moves up to its leaf's
input, one buffer earlier::

    clock: u_egress_gearbox.held_bits[12]_reg/CLK, 42.2 ps after the mean with no leaf near the mean within 30 um below u_egress_gearbox.u_held_gate.u_icg, moved up to the input of clkbuf_4_4_0_u_egress_gearbox.held_clk

At global route the port registers are within 23.5 ps of the mean (run 32:
49.4 ps), setup is +17.7 ps and hold +6.4 ps at FF (run 32: +2.7 and
+3.4 ps).

Its route ended with 0 markers, and the ECO stopped twice more before it ran
through. Its hold loop met a path from an ingress port, whose first pin sits
on the top instance, which has no database instance::

    Error: eco.tcl, 243 invalid command name "NULL"

The top now runs a common ECO (``flow/common/eco.tcl``, ``2a46cdd``) that
leaves such pins alone. The engine keeps its own copy, so that its signed-off
build stands, until its next run. The ECO took setup from -28.5 ps to +5.0 ps
and hold at FF from -5.7 ps to +0.2 ps with threshold swaps alone, and left
one pin over its slew limit::

    eco: 1 pins over their slew limit after swaps: out_data[2]_reg/D

``signoff run signoff/zipper_decoder.toml -j 6 --record`` then gave::

    FAIL  electrical   7 of 13 items passed, 83 s
            fail slew/func/SS: 1 pins over; worst out_data[2]_reg/D 0.3556 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 225 s
            fail slew/func/TT: 124.3 ps (at most 60), u_egress_gearbox.held_bits[12]_reg/CLK; 1 of 2132 pins over
    OPEN  ir           0 of 2 items passed, 389 s
    SIGNOFF FAIL zipper_decoder (not signed off): 26 passed; failed: clocks, electrical; open: ir

The levels check passes, since engine run 31 signs off. Setup is +5.0 ps and
hold +2.5 ps, DRC passes in 136 of 680 windows, and LVS passes.

The clock slew miss was made by run 35's own change: the chain head now hangs
on its leaf's input net, whose buffer drives it from afar. Sign-off counts 134
``dec_clk`` port registers where the flow counts 138 on the same database, so
sign-off most likely never counted the chain heads, which only their scan
inputs reach from a port. The move is taken out again (``f7453ef``), and the
next top run should check that sign-off's port skew passes without it.

``out_data[2]_reg/D`` is driven by ``egress_data_buffer_3``, which placement
put beside the register's far driver, so the buffer drives the long wire to
the east edge itself (32.1 fF, 92.0 ps at the buffer and 355.6 ps at the
pin). An ECO step that splits such a net halfway with a BUFx4f was tried on
run 35's routed database in a scratch build, with the ECO script of
``20f0a95``. It inserted the buffer at (350.3, 54.4) um and rerouted 6 nets.
The detailed router on the reread database read 195 violations for three
iterations and then 0, in 36 minutes on 6 threads. On the new extraction no
pin is over its slew or capacitance limit, ``out_data[2]_reg/D`` sees 23.0 ps,
setup is +4.8 ps and hold at FF +0.2 ps. The step is in the flow from
``20f0a95``, and no flow run has used it yet.

.. list-table:: Run 32 against run 35
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 35
   * - placement WNS (ideal clocks with the engine's insertion)
     - -86.7 ps
     - -86.7 ps
   * - global route setup / hold at FF
     - +2.7 / +3.4 ps
     - +17.7 / +6.4 ps
   * - port registers from the mean at global route
     - 49.4 ps
     - 23.5 ps
   * - detailed route setup / hold at FF
     - -20.3 / +4.7 ps
     - -28.5 / +7.3 ps
   * - after the ECO
     - stopped
     - +5.0 / +2.5 ps at sign-off

The project's own scripts on run 35 with engine run 31: ``make flat-timing``
fails on the skew across the hierarchy (105.9 ps against 100), one hold path
at FF (-0.2 ps, a port into ``u_engine0``) and the egress budget (635.8 ps
against 533, with 118.0 ps from the register's clock to the port), and passes
insertion (at most 544.5 ps) and setup. ``make correlate-wns-engine`` and
``correlate-wns-top`` pass, ``correlate-rc-engine`` passes, and
``correlate-rc-top`` fails on M6 C (0.934). ``make level-report``, both scan
shift simulations and ``make xcheck`` pass.

Run 36
======

Run 36 builds the top from the clock tree on ``f7453ef``, which takes the
chain-head move out again, with the ECO of ``20f0a95``. Its route ended with 0
markers, setup -18.7 ps and hold +4.5 ps at FF, and the flow again counts one
``dec_clk`` port register 49.6 ps from the mean. The ECO's swaps left 29 pins
over their slew limit (run 35: 1), ``out_data[3]_reg/D`` and 28 ``A1`` pins of
cells near (398, 76) um, and the split step put one buffer beside each of the
28 pins. The step splits per load pin and not per net, so loads that share a
net each get a buffer of their own, which is a weakness of the step as it
stands. The ECO was stopped while rerouting 94 nets, when the work was landed, so
the run has no sign-off and its figures are not in the README.
