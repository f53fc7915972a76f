=======================================================
Engine run 37, the sign-off rebuild and one M4 marker
=======================================================

Run 37 rebuilds the engine from synthesis with ``make engine-views`` on
``2c26106`` and 8 pinned threads, in the empty build folder of a fresh clone,
as the first part of the sign-off run (``make signoff`` was started in the
same clone once the top's commits up to ``49d101a`` were pulled; they change
no input of the engine, so its stamps stood). Its changes from run 31 are the
top's refitted R and C (the technology stamp covers both fits), the common ECO
in place of the engine's own copy, and the port-register list without the
scan ports. None of them is meant to change the engine's database, but the
placed and routed engine differs from run 31's: 27,387 cells against 27,334.

Detailed route ended the first pass with 4 to 3 markers from its 17th to its
64th iteration, then took up the one marked net and routed again::

    route: 1 markers left, taking up 1 nets: _10467_
    route: 2 markers after the second route
    route: 2 router markers, 0 antenna violations

Both markers are the same M4 spacing between ``_10467_`` and the west face of
``u_bank_g2_p1``. The route stage took 8,981 s, against 3,892 s in run 31,
because of those iterations and because trial runs of the top shared the
machine with it. The ECO mended setup from -8.4 to +9.3 ps with threshold
swaps and rerouted no net.

Sign-off
========

``signoff run signoff/zipper_engine.toml -j 5``, beside the top's build::

    FAIL  routing      5 of 6 items passed, 255 s
            fail rules/Metal_Spacing/M4: 1 in build/signoff/zipper_engine/routing/violations.txt: _10467_ and inst:u_bank_g2_p1.u_macro at 57.752 20.412 um
    SIGNOFF FAIL zipper_engine (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passes, as in run 31. The ECO leaves the router's last
markers alone, because on a reread database the router showed hundreds of new
violations and did not converge (runs 12 and 21), so this marker is a miss of
the run and is listed in ``signoff/pending``.

The net runs 63 um from ``_21853_`` (an AO222x2 at (67.2, 76.7) um) down to
``_21854_`` (an INVx1 at (67.3, 14.0) um), and the router took it down the east
face of ``u_bank_g2_p1`` (49.5 to 57.8 um in x) on M4, 0.05 um inside the
macro's outline. In a scratch build, the net's wire was taken up on the routed
database and routed again with ``global_route -start_incremental`` and
``detailed_route``. The router read 671 violations after its first iteration
and still 671 after its second, as in runs 12 and 21, and the trial was
stopped. A reroute in a later session of this database does not serve, so the
fix belongs in the route stage itself, for example an M4 routing blockage
along the banks' faces for the second route of the marked nets. The top,
whose views stamp names the engine's, is then built again.

.. list-table:: Run 31 against run 37
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 37
   * - cells after routing
     - 27,334
     - 27,387
   * - router markers
     - 0
     - 2
   * - setup and hold after the ECO
     - +12.2 and +2.1 ps
     - +9.3 and +2.2 ps
   * - insertion at SS (min, mean, max)
     - 244.3, 260.8, 293.4 ps
     - 244.6, 261.9, 295.7 ps
   * - power at TT
     - 86.1 mW
     - 86.1 mW
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 27 checks pass, routing fails

Release run
===========

``signoff run signoff/zipper_engine.toml --release`` on the same database,
after ``06f7626`` listed the marker in ``signoff/pending``, gives the same
verdict, since a release holds nothing open::

    FAIL  routing      5 of 6 items passed, 423 s
    SIGNOFF FAIL zipper_engine (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views`` then built the engine's hand-off views from this run, and its
own checks of the Liberty, the constraints and the abstract passed.
