=========================
Top counters and reset
=========================

The top's first global route (run 4) had no overflow but only +1.6 ps of slack,
on the 32-bit event counters, with about 888 ps of ripple carry in one cycle::

    Worst slack to dec_clk      -3.0 ps at engine_counts[221]_reg/D   (place, flow SDC)
    Worst slack          1.6 ps at engine_counts[31]                  (global route)

The synchronized ``dec_clk`` reset also fanned out to the settings registers in
one cycle (875 ps to ``bypass``, +14.9 ps). Both would fail once clock skew is
added. Each counter became two 16-bit halves with a held carry that the status
sample adds back, so a sampled value stays exact, and the settings, counters
and gearbox each take the reset through a register of their own. The row feed,
status and egress registers keep the direct reset, so the specification's
reset and first-access figures are unchanged.

.. list-table::
   :header-rows: 1

   * - Path
     - Run 4 (``385ee02``)
     - Run 5 (``fc2ba74``)
   * - Worst slack, global route
     - +1.6 ps, counter carry
     - +78.9 ps, gearbox shift
   * - Counter carry path
     - 887.9 ps
     - 622.3 ps
   * - Reset to ``bypass``
     - 875.2 ps
     - 545.9 ps
   * - Overflow
     - 0
     - 0

The benches and mutants passed after the change (30 of 30, 19 of 20 in control
logic, the survivor being bit 31 of a counter, which no short run reaches).
Hold, clock trees and the fast corner were not run.
