=================================
Engine placement at full size
=================================

The first engine run took the full RTL (``PCT_DEPTH`` 6) through synthesis,
scan flop mapping, floorplan, power grid, global placement with stitching and
detailed placement, at 941 ps with ideal clocks.

Synthesis gave 22,949 cells and 6,450 flops, against the plan's 24,000 cells and
about 5,000 flops. The core came out at 88.1 by 131.8 um, 52.2% at floorplan,
and 23,102 cells were placed (3,363 taps aside). The worst path ran from
``stage_valid[10]`` through the bank write-mask select, a net with 512 loads
across the eight banks, to ``u_bank_g3_p1.u_macro/wmask_in``::

    stage_valid[10]_reg/QN (SDFHx1_ASAP7_75t_L)     64.3
    _21104_/Y (INVx8_ASAP7_75t_R)                   160.3
    place2801/Y ... place2796/Y (six buffers)       804.0
    u_bank_g3_p1.u_macro/wmask_in[63]               809.7
    slack (MET)                                      53.3

The slack of +53.3 ps is 5.7% of the period, which meets the plan's rule that
placed timing be within 5% of the period before routing. Once the output
register enable took ``rst_n`` (commit ``75df161``), the same flow gave +122.0 ps
with the worst path moved to the E9 veto reduction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (``cf12bdc``)
     - Run 2 (``520fae1``)
   * - Placed cells
     - 23,102
     - 23,027
   * - Worst slack
     - +53.3 ps
     - +122.0 ps
   * - Worst path
     - bank write-mask select
     - E9 veto to corrected row
   * - Utilization with taps
     - 53.5%
     - 53.4%

Not checked in these runs: hold, clock tree, routing and any corner but SS.
