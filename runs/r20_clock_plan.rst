r20: the clock tree of release 1.5, its cause and its trials on four placements
================================================================================

A series of runs of the clock tree stage alone, on copies of four placed
databases, and one routed trial, before the tree of release 1.5 was chosen.
The placements are:

- A: release 1.4's, from run r17 (the release commit 6059381 gives the same
  database), with 48 spare groups;
- B: release 1.2's, a build of dec4f3d;
- C: 1.4's with the spare stage's floor of 50 groups, which is 1.5's own
  placement (the spare stage of e0bd409 gives the same database, byte for
  byte);
- D: release 1.0's, a build of 787bc81 with its own scripts (its last placed
  database is ``3_3_place.odb``; it has no spare stage).

Every figure is from the tree stage's own database with placement
parasitics, read by ``flow/clock_report.tcl``: core_clk buffers with the
macro taps, the latest arrival at SS, and the estimate of both clocks' power
at TT with every clock net toggling and every gate open (the
``clock_group`` line). The trial scripts were scratch copies of the tree
stage that stop after the slew repair and are not kept; the chosen stage is
committed as db9563c.

1.4's trees by what made their buffers
--------------------------------------

The tree report now classes each buffer by what it drives: a leaf drives
registers, macros or gates and no buffer, which is the builder's clustering
at the sinks; a chain drives one buffer and nothing else, which is delay
inserted to balance a branch or a repeater; an upper buffer drives several
cells of the tree. 1.4's tree stage (its script and hooks at 2515ffe) on the
four placements:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Buffers
     - A
     - B
     - C
     - D
   * - Total
     - 300
     - 289
     - 438
     - 385
   * - Leaves: ungated, root, stage
     - 17, 59, 137
     - 10, 174, 18
     - 16, 110, 220
     - 19, 139, 109
   * - Upper: ungated, root, stage
     - 6, 19, 39
     - 5, 54, 2
     - 5, 24, 40
     - 7, 39, 32
   * - Chains: ungated, root, stage
     - 3, 0, 0
     - 4, 2, 0
     - 3, 0, 0
     - 19, 1, 0
   * - Macro taps
     - 20
     - 20
     - 20
     - 20
   * - Leaf clusters with 1 to 4, 5 to 8, 9 to 16, 17 or more sinks
     - 84, 49, 46, 44
     - 70, 45, 52, 45
     - 223, 29, 94, 10
     - 99, 65, 95, 18
   * - Both clocks' power, estimate
     - 5.40 mW
     - 5.33 mW
     - 5.76 mW
     - 5.48 mW
   * - Shift links across leaf nets
     - 1,844
     - 1,842
     - 1,939
     - 1,897

The trial copies stop after the slew repair, so their power reads about 1%
above the full stage's (r17's full stage: 5.350 mW on A).

The 138 buffers that C has over A are 133 leaves and 5 upper buffers, and no
chain: on a placement that differs only around two spare groups, the builder
cut the same registers and gates into 356 leaf clusters of 5.6 sinks against
223 of 9.3, 223 of them with four sinks or fewer. On D the 85 buffers over A
are 54 leaves, 14 upper buffers and 17 chains on the ungated branch, which
delay the ungated registers to the rest. On B the builder put most leaves
above the gates it copied (root) rather than behind them (stage), with about
A's total. The builder's gate copies (214 on A) and the slew repair's
resizing (161, 34, 7 and 3 drivers on A) add no buffer. The cause is the
builder's clustering at the sinks, with its balancing on the ungated branch
second; run r15 found no builder setting that held the clustering on two
placements.

Trials of an own tree
---------------------

Each trial answers one of those causes or one fault of the trial before it.
Counts are core_clk buffers; the arrival is the tree report's latest at SS,
whose estimate of the platform's clock wire reads about 10 to 20 ps above the
builder's own and the routed figure.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Trial, and what it answers
     - Result on C
     - Verdict
   * - Every level behind the root gate by the script (gate copies by chain
       runs, leaf buffers, fan-outs 8, 6, 6, 6), the builder on the ports'
       nets only: the leaf clustering
     - 296 buffers, 9.26 mW, latest 359.1 ps: the builder had resized 1,011
       gates behind the own levels to ICGx8DC (SLVT) and others to ICGx5p33DC
       and ICGx6p67DC
     - Gates and own buffers held at their sizes while the builder runs
   * - The same with the sizes held
     - 292, 4.96 mW, latest 357.7 ps, skew 55 ps by the builder's count
     - Too late: the root gate drove a wire of about 90 um to the root
       buffer, and five buffer stages lay between the root gate and the gates
   * - The builder above the own first level (``-clk_nets`` on the root
       gate's net)
     - The builder built nothing on that net (0 buffers): it takes only
       registers and gates for sinks, and the root gate drove 138 buffers
       with edges of 1.7 ns
     - Rejected; every level stays the script's
   * - Fan-outs 8, 12, 12 and the root gate beside the root buffer: one stage
       fewer
     - 280, 5.05 mW, latest 312.0 ps, but the root buffer's 12 loads across
       the core saw edges of up to 124.8 ps at SS even as BUFx24
     - Rejected: the root's wire, not its cell, set the edge
   * - Fan-outs 8, 8, 6, 6 against 12, 6, 4, 4 and 8, 8, 5, 4
     - 286, 4.99 mW, 314.0 ps, 6 pins over 60 ps; 234, 4.92 mW, 326.6 ps,
       30 pins over (12 gates a group); 283, 4.89 mW, 324.8 ps, 7 pins over
     - 8, 8, 6, 6 kept. The pins over were the inputs of one second-level
       group strung along the macro column (67.8 ps), and the macro taps on
       it.
   * - A reach bound on the first two levels: a group reaching more than 50
       or 60 um from its buffer is halved
     - A 287, B 278, C 287, D 297 buffers (6.8% apart), 4.74 to 4.87 mW;
       1 to 5 pins at 60 to 62 ps on A and C (the builder's ungated buffers
       and a quadrant buffer reaching 101 um), and on D the cfg_clk port's
       first buffer at 66.2 ps
     - Counts and power held on all four; edges not yet
   * - The root buffer's loads moved a quarter of the way toward it, the
       slew repair aiming at 55 ps
     - A and C 298, B 280, D 298; one pin at 61.4 ps on A and C: a quadrant
       buffer pulled over a macro was legalized away after the repair had
       sized it
     - The own cells legalized before the builder and before the repair
   * - Own cells legalized before the builder and before the repair, and each
       port's first buffer moved beside its pin
     - See below: every pin within 60 ps on all four
     - Chosen (db9563c)
   * - The same, with each level's buffers resized to balance the arrival of
       their groups (four rounds, 5 ps tolerance)
     - A: the first level's spread of 49.6 ps fell to 45.8 ps; power
       5.05 mW against 4.89; 2 pins over 60 ps
     - Rejected and removed

The chosen tree on the four placements:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Figure
     - A (1.4)
     - B (1.2)
     - C (1.5)
     - D (1.0)
   * - core_clk buffers
     - 291
     - 280
     - 284
     - 297
   * - Leaf buffers, first level, second, third, root
     - 77, 145, 19, 4, 1
     - 72, 144, 18, 3, 1
     - 77, 145, 19, 4, 1
     - 79, 148, 19, 4, 1
   * - Gate copies
     - 58
     - 78
     - 58
     - 89
   * - Ungated branch (builder), macro taps
     - 25, 20
     - 22, 20
     - 18, 20
     - 26, 20
   * - Both clocks' power, estimate
     - 4.89 mW
     - 4.76 mW
     - 4.86 mW
     - 4.76 mW
   * - Latest arrival at SS (report; builder)
     - 291.9 ps; 301.3 ps
     - 294.3 ps; 289.7 ps
     - 292.2 ps; 301.3 ps
     - 295.0 ps; 291.4 ps
   * - Skew by the builder's count
     - 69.5 ps
     - 55.8 ps
     - 69.5 ps
     - 51.2 ps
   * - Slowest clock-network pin at SS
     - 59.4 ps
     - 57.4 ps
     - 59.4 ps
     - 55.0 ps
   * - Shift links across leaf nets
     - 1,315
     - 1,323
     - 1,303
     - 1,335

The counts lie 6.1% apart, highest against lowest, and every estimate is
under 5.45 mW. The own check ``clock_placements`` passes on these reports
and fails when 1.4's tree on C takes the place of this build's (438
buffers, 56.4% apart; 5.76 mW, over 5.45). The tree's skew is about twice
1.4's, since the own levels are balanced by structure and not by delay.

The stage's own measurement of the edges was seen to fail: with the slew
repair given no rounds (a hooks override of ``clock_repair_rounds``), the
full tree stage on C stopped at its end with the pins over 60 ps listed.

Routed trial
------------

The flow of db9563c's tree (then uncommitted) through routing, the ECO stage
and the GDS on C, eight threads, with the flow's own extraction at the
final stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - This trial
     - 1.4 (r17)
   * - Setup at SS
     - +51.0 ps
     - +94.2 ps
   * - Hold at FF
     - +5.1 ps
     - +3.7 ps
   * - Latest core_clk arrival at SS
     - 285.0 ps
     - 286.4 ps
   * - Largest clock slew at SS (registers)
     - 53.1 ps
     - \-
   * - Hold buffers of the tree stage
     - 1,668
     - \-

Setup fell by 43 ps, as the tree's larger skew takes from the worst paths'
clock credit. The sign-off of this trial was stopped in favour of the
closing runs r21 and r22 on the committed flow.
