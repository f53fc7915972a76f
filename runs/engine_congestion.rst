===========================
Engine congestion at banks
===========================

A trial global route of the placed engine (run 2), five iterations outside the
flow's stages, overflowed by 1,740, almost all of it inside the north banks of
groups 1 and 2. With the full 50 iterations the overflow rose to 3,096 and the
router took 14 minutes. The banks block M1 to M4 and M5 runs vertically, so no
wire crosses a bank from west to east, and the placer had filled the space
beside the banks' pin faces with logic that had to reach the middle band.

Moving the ``in_*`` and ``out_*`` pins into the middle band did not help. Soft
placement blockages over the bank rows, leaving a 3.24 um strip at each bank's
pin face for its slice and hold buffers, brought the overflow to 44 in the
same trial (run 3) and cost about 30 ps of slack. Pulling the bank-facing cells
to the pins made it worse (2,368), and routability-driven placement barely
changed it, so neither was kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Trial global route overflow
     - 1,740
     - 44
   * - Worst slack after placement
     - +122.0 ps
     - +92.9 ps
   * - Middle band utilization
     - about 62%
     - about 70%

The overflow of 44 is not zero, so the flow's own global route stage still has
to clear it before detailed routing starts.
