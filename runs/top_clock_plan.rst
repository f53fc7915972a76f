=======================================
Top clock plan (trials ahead of run 13)
=======================================

Run 11 left two flat timing misses and two sign-off clock misses at the top. The
egress data reached the ports 930.6 ps after the ``dec_clk`` pin edge against
533 ps, the skew across the hierarchy was 117.0 ps against 100 ps,
``out_data[40]_reg`` sat 57.3 ps from the top's mean against 47 ps, and six
reset pipeline registers saw 117 ps of clock slew at TT against 60 ps. Six
trials were taken through the clock tree and global route with run 10's engine
views, in a scratch build with the flow of ``ae6800a`` and its trial settings,
to find a plan before run 13. Latencies below are at
SS, midway between early and late, except the egress arrival, which is the late
one.

Causes found
============

- The egress registers sat among the gearbox logic, up to 354 ps of data path
  from their pins. The placement stage now moves each egress register, with its
  inverter and port buffer, against its pin. The path is then 57 ps of
  clock-to-output, an inverter and the port buffer (about 93 ps in all).
- One leaf buffer drove the reset pipeline registers along 90 um of the south
  band. Registers more than 30 um from their leaf now move to the nearest leaf.
- Placement estimates put the top's tree about 90 ps earlier than global route
  did (trial 1: mean 447 ps after the tree, 541 ps at global route), so the
  taps are now balanced on global-route parasitics. A global route of the top
  takes 13 s.
- The tree builder's delay buffers, which balance its register tree against the
  clock gates' subtrees, put five buffers ahead of the east column's registers
  (trial 2). They are turned off, and the levels are balanced instead.
- An ICGx1 drove the subtree of ``u_counter3`` with 133 ps of slew and 70 ps of
  delay. Every top clock gate is now an ICGx4, which took the east column from
  583 ps to 557 ps (trial 4).
- Feeding a late tap from higher up the tree (the old balancing step) put a
  130 um wire on the ``dec_clk`` port net in trial 2, 214 ps late at every sink.
  The step is gone.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Change
     - Result at global route
   * - 1
     - top registers aimed 45 ps ahead of the engines, egress tap, balancing on
       placement estimates
     - top registers 479 to 588 ps, 3 port registers over 47 ps from the mean;
       a 151 ps hold buffer on ``out_type``; egress 822.6 ps
   * - 2
     - two-level H-tree, 150 um trunk pitch, balancing at global route, egress
       aimed 59 ps ahead
     - a promoted tap on the port net; top registers 514 to 692 ps
   * - 3
     - no promotion, no delay buffers from the tree builder, the egress gate on
       the egress tap
     - east column 583 to 601 ps against a 434 ps target
   * - 4
     - ICGx4 gates, no delay ahead of the engines
     - east column 557 ps, 122 ps late; top registers 421 to 610 ps
   * - 5
     - no lead, engines delayed until the east column matches
     - top registers 505.5 to 604.5 ps (mean 542.0), 2 port registers over
       47 ps (62.6 ps), setup +32.1 ps, hold +0.9 ps at FF
   * - 6
     - as 5, then every leaf balanced to the engines' mean: a delay stage
       ahead of an early leaf, a skipped buffer for a late one
     - top registers 527.5 to 586.5 ps (mean 550.2, 59.0 ps of skew), port
       registers within 28.5 ps of the mean, setup +26.7 ps, hold +7.7 ps at
       FF; one ``dsp_clk`` port register 55.5 ps from its mean (limit 53.3)

Within a region the leaves spread over about 100 ps, because gated and free
branches differ in depth, so balancing the taps alone leaves the top's
registers about 100 ps apart (trial 5). Balancing the leaves as well brings
them within 59 ps (trial 6), and with the engines' registers between about 526
and 556 ps every ``dec_clk`` register then lies within 100 ps of every other
and under 595 ps.

The egress budget cannot be met with these trees. The east column's tree is
about 330 ps deep below its tap. With the engines' registers within 100 ps of
the earliest top register, and every egress register within 47 ps of the top's
mean for sign-off's port skew, the egress registers are clocked at about
550 ps and their data reaches the pin after about 640 ps, against 533 ps. Run
13 takes trial 6, with the same leaf balancing added for ``dsp_clk``.

Trials ahead of run 38
======================

Top run 35 missed the flat skew limit by 5.9 ps and the egress budget by
102.8 ps. Its trace showed the cause of both. The east column's region tree
(``clock_tap_3``, the gearbox, the status reply and the counters) carried the
tree builder's delay buffers, three ahead of its register tree and one ahead of
the ``held_bits`` gate, and leaf balancing had moved 17 leaves of that gate onto
the gate's own output, where they saw 128 ps of slew. The region stayed about
25 ps late at global route, so every engine pin took two delay stages (about
40 ps) to follow it, and every other region then took delay stages to follow
the engines. The egress registers were clocked at 517.8 ps, four tap delay
stages and a leaf delay stage after their natural arrival.

Six trials were taken through the clock tree and global route on top run 36's
placement (engine run 31's views, the flow of ``2c26106`` with the changes
below, 6 threads) in a scratch build. Arrivals are at SS on global-route
parasitics, midway between early and late, from the flow's own report.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Trial
     - Change
     - Result at global route
   * - A
     - tree builder's delay buffers taken out (31), no delay stages on the
       engine pins, a late gated leaf moves its gate one buffer up, egress
       registers aimed 45 ps ahead of the engines
     - top registers 441.6 to 540.3 ps, engine pins 217.8 to 246.9 ps; the
       egress path took a 118.6 ps hold delay cell, because the output
       budget's minimum counts from the top's mean arrival
   * - B
     - as A without the egress lead, and the region taps on a buffer of their
       own beside each H-tree branch buffer
     - engine pins 219.2 to 219.3 ps; top registers 463.4 to 506.0 ps against
       engine registers at about 480 ps; egress clock 501.0 ps late and
       119.5 ps from clock to port
   * - C
     - as B, egress chain SDFHx4 and INVx2, egress lead 25 ps
     - a 134.8 ps hold delay cell on the egress path again, 26 port registers
       over 47 ps from the top's mean
   * - D
     - as C, with the whole top 15 ps ahead of the engines instead
     - top registers 447.7 to 499.3 ps, no hold cell on the egress path,
       93.8 ps from clock to port, 24.8 ps of hold at the port at FF
   * - E
     - as D, egress chain in SLVT
     - top registers 457.7 to 518.1 ps; late leaves could not shed a delay
       stage that an earlier round had given them
   * - F
     - as E, a leaf can shed its own delay stage, ten rounds
     - top registers 458.1 to 517.6 ps against engine registers from about
       463 to 513 ps, port registers within 23.9 ps of the mean, 75.3 ps from
       clock to port, 15.6 ps of hold at the port at FF, 390 SLVT cells

Top run 38 takes trial F. A sign-off run of the clocks check on run 35 with the
egress registers listed under ``[[timing.offset]]`` showed that sign-off then
leaves them out of the port-register check (``130 listed registers are not
held to the mean arrival``). The entry was not kept, since the port hold
against the mean arrival, and not that check, is what keeps the egress
registers at the top's mean.
