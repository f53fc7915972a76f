====================================
Top run 18, the FIFO clocks moved up
====================================

Run 18 takes the top from its clock tree with the flow of ``edc4e4c`` on 6
threads in a scratch copy, on the same engine views as run 17 (written from
engine run 12's detailed route, ahead of its ECO). It carries two changes to
the top's clock script, both read from run 17's paths and tree.

In run 17 each FIFO clock buffer stood beside its macro and was fed from the
input net of the nearest leaf, up to 79 um away. That wire loaded the parent
buffer of the west band's leaves, so those leaves, the reset synchronizers on
them and the read clocks themselves came late. Run 18 places each FIFO clock
buffer beside its leaf, so that the parent sees a short stub and the buffer
drives the long wire. The script also moves a ``dec_clk`` port register that
stands more than 30 ps from the top's mean to a free leaf within 15 ps of the
mean and 30 um of the register. In run 18 only one register qualified, and it
is behind a clock gate, so it stayed::

    clock: u_egress_gearbox.held_bits[12]_reg/CLK stays, its clock comes through a gate
    clock: top registers from 537.4 to 595.2 ps, engine registers at 548.7 ps mean

.. list-table:: Global route at SS and FF (``grt.rpt``)
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Setup at SS / hold at FF
     - +20.0 / +4.6 ps
     - +19.9 / +6.1 ps
   * - ``dec_clk`` registers at SS
     - 534.1 to 623.4 ps (mean 558.2)
     - 534.2 to 603.5 ps (mean 561.4)
   * - ``dec_clk`` port registers, farthest from the mean
     - 59.5 ps, 3 over 47.0 ps
     - 37.5 ps, none over
   * - FIFO read clock pins, latest
     - 639.8 ps
     - 600.9 ps
   * - ``dsp_clk`` port registers, farthest from the mean
     - 49.8 ps
     - 48.5 ps
   * - Overflow
     - 0
     - 0

The tap balancing is unchanged and still leaves ``clock_tap_3`` 22 ps late, so
every engine pin carries two delay stages. The ``dsp_clk`` leaf balancing
still adds about 16 ps to every leaf each round without narrowing the spread
(leaves 163.0 to 228.8 ps after six rounds), the known weakness recorded with
run 16. At global route the latest register, 603.5 ps, is over the 595 ps
insertion limit. Global route has read about 10% over extraction on this flow
(Engine run 12), so sign-off is expected near 550 ps, but that is not yet
measured.

Detailed route started at global route's end on 6 threads. Its first pass took
38 minutes and left 4,185 violations::

    [INFO DRT-0199]   Number of violations = 4185.

It was stopped in its second iteration, once engine run 12's final views were
ready, so that run 19 could build the top on them with the same flow.
