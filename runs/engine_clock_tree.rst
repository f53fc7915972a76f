=====================================
Engine clock tree and global route
=====================================

Run 8 took the placed engine (run 3's floorplan, with the synchronizer scan
change of ``9c3195e``, which leaves the engine unchanged) through the clock
tree and global route with the flow's own stages. The tree used M5 wire
estimates and BUFx12 buffers, and the bank clock pins were taken off the tree
before CTS and hung on the register tree after it.

Trial global routes of the tree database had not converged: with the tracks
held back on M2 and M3 at 0.5 and 0.4 the overflow stayed at 4,131, and at
lower adjustments 1,143 to 1,969. The banks block M1 to M4 and M5 runs
vertically, so every net between the middle band and a bank's west pins uses
the channel beside that bank. With the kit's quarter held back on M2 and M3,
0.15 on M4 and M5, and 50 congestion iterations, the global route ended with no
overflow. Repair on the routed estimates then restored setup and hold::

    setup slow worst    -79.7 ps  total   -983.4 ps  failing endpoints 28 (28 on banks)   routed
    hold  fast worst    -16.3 ps  total   -216.9 ps  failing endpoints 37 (20 on banks)   routed
    setup slow worst      6.5 ps  total      0.0 ps                                       repaired
    hold  fast worst      1.3 ps  total      0.0 ps                                       repaired

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route, repaired
   * - Setup at SS
     - +28.7 ps
     - +6.5 ps
   * - Hold at FF
     - +4.5 ps
     - +1.3 ps
   * - Insertion at SS, min / mean / max
     - 237.9 / 273.5 / 289.9 ps
     - 237.1 / 285.3 / 308.0 ps
   * - Skew at SS
     - 52.0 ps
     - 70.9 ps
   * - Cells (delay cells)
     - 26,817 (2,188)
     - 27,230 (2,598)
   * - Overflow
     - not run
     - 0
   * - Run time, 8 threads
     - 183 s
     - 914 s

The worst setup path after repair ends at a bank's write port behind a hold
buffer (``HB4xp67``), so hold repair on the bank inputs is what sets the margin.
The insertion stays inside the engine's budget of about 340 ps.

A detailed route of this database on 8 threads left 11,121 violations after
its first pass, 2,000 after the first optimization iteration and 1,533 after
the second, about 80 minutes in all, and was stopped there. The sign-off run,
extraction and the fast-corner figures with real parasitics were not run.
