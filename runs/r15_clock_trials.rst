r15: clock tree trials on three placements
==========================================

A series of trials of the clock tree stage alone, each on copies of placed
databases, before the tree of release 1.4 was chosen. The placements were
release 1.2's (a build of dec4f3d), 1.4's (the RTL with 1.3's function, built
with 1.4's placement scripts) and 1.0's (a build of 787bc81). Each trial ran
the tree stage on a copy and was judged on the tree stage's own database with
placement parasitics: core_clk buffers, the latest arrival at SS, the spread
of the port registers, and the clock power at TT with every clock net
toggling and every gate open. The trial scripts were scratch copies of the
tree stage and are not kept. Only the chosen one is committed, as the tree
stage of 1.4.

Calibration
-----------

The power estimate was first read on the two released trees, against the
sign-off command's ``clock_power_mw`` on its workload:

==========  ==============================  ==============
Tree        Estimate, both clocks, TT       Sign-off
==========  ==============================  ==============
1.0 (r09)   5.45 mW                         5.89 mW
1.2 (r11)   7.91 mW                         8.34 mW
==========  ==============================  ==============

The estimate reads 5 to 8% under the workload figure, so a tree that
estimates under 5.45 mW meets the 5.9 mW target. The latest arrival
estimated from placement read 6 to 19 ps above the routed figure of the
same tree.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Trial
     - Change, and the plan's figure it answers
     - Result
     - Verdict
   * - 1.2's tree stage
     - Root buffer, buffer list, skew and slew only (the baseline)
     - 632 core_clk buffers with 20 macro taps, 7.83 mW for core_clk,
       latest 326.3 ps on 1.2's placement
     - Baseline
   * - Builder settings alone
     - Cluster size and diameter (the leaf's load), skew bound, slew aim, and
       the builder without timing
     - No setting gave buffer counts within 10% of each other on two
       placements. The builder's clustering of each gate's registers
       followed the placement.
     - Rejected
   * - Own tree
     - Own leaf buffers, own drivers for the gates, and a whole tree of own
       buffers (levels)
     - Higher latest arrival and skew than the builder's tree. With the
       builder restricted to the own leaf nets, skew at the registers was
       94 ps.
     - Rejected
   * - Own gate copies
     - Each stage gate copied by the script for each group of its
       registers, LVT, held against changes (leaf gates)
     - 4.83 to 5.05 mW estimated. Routed on one placement: 5.12 mW at
       sign-off and a latest arrival of 284.8 ps, but clock slew 59.2 ps at
       TT against the 60 ps limit, and 190 to 249 core_clk buffers over the
       three placements.
     - Rejected: counts 31% apart, no slew margin
   * - Leaf gates by load with the builder's gate copies and a slew ladder
       (chosen)
     - Leaf gates by load and wire, cluster 24 and 60 um, the builder's
       gate copies, every setting explicit, slew repair of gates and
       buffers after the tree
     - 289 buffers and 5.243 mW on 1.2's placement, 300 and 5.255 mW on
       1.4's; latest 300.3 and 305.3 ps
     - Chosen for r16 and r17

For that tree, 5.35 mW for both clocks on 1.4's placement predicts 5.6
to 5.8 mW at sign-off, and a latest arrival of 286 to 299 ps after routing.

On 1.0's placement the chosen tree gave 385 buffers and 5.40 mW. The count
is 28% over 1.4's, while the power is within 3%. The target compares 1.2's
placement with 1.4's only, so this third placement is not part of it, and
the cause of the higher count was not analysed. It stays a weakness: on some
placements the count still follows the placement, even where the power does
not.

Trials after run r17
--------------------

Run r17 found 48 spare groups where 1.2 had 50, and the spare stage was
given a floor of 50 groups. The new placement (C below) differs from r17's
(A) only around the two added groups: 14 of the 993 lines of the tree
stage's gate report differ. The tree of r17 then made 438 core_clk buffers
on C against 300 on A, holding its 30 ps skew bound at 29.2 ps. Further
trials on the three placements A (r17), B (1.2, dec4f3d) and C ran from a
copy of the tree stage that stops after the slew repair, so their power
reads about 1% above the full stage's:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Trial, and the figure it answers
     - A
     - B
     - C
     - Verdict
   * - Tree of r17 (skew bound 30 ps)
     - 300, 5.31 mW, 305 ps
     - 289, 5.24 mW, 300 ps
     - 438, 5.67 mW, 275 ps
     - On C, 5.76 mW for both clocks, which reads over 5.9 mW at sign-off
   * - Skew bound 40 ps (the bound shaped the tree on C)
     - 247, 4.96 mW, 285 ps
     - 329, 5.05 mW, 309 ps
     - 269, 4.89 mW, 278 ps
     - 50 ps gave the same three trees. Routed on C as run r18, which failed
       the clock slew at TT.
   * - Skew bound 40 ps, no gate copies (the copies as a source of variance)
     - 265, 4.83 mW, 318 ps
     - 316, 4.71 mW, 325 ps
     - 262, 4.93 mW, 290 ps
     - Rejected: latest arrival over 300 ps on A and B
   * - Skew bound 40 ps, clusters of 16 (a stage gate's registers)
     - \-
     - 283, 4.94 mW, 273 ps
     - 328, 5.04 mW, 285 ps
     - Rejected: counts 16% apart
   * - Builder without timing (skew bound 30 ps)
     - 315, 5.13 mW, 364 ps
     - \-
     - 255, 5.51 mW, 306 ps
     - Rejected: latest arrival
   * - Insertion delays of gates ignored (skew bound 30 ps)
     - \-
     - \-
     - 358, 5.39 mW, 458 ps
     - Rejected: latest arrival

Each cell gives core_clk buffers with the macro taps, core_clk power
estimated at TT, and the latest arrival at SS, all on the tree stage's
database with placement parasitics.

The tree at 40 ps was smaller and cheaper only because the builder had sized
948 of the gates down to ICGx2, which the slew repair's list of gates
(ICGx3 to ICGx8DC) did not hold, so their edges stayed slow. With every gate
of the kit in that list, on C, the repair resized 1,304 drivers in four
rounds and the estimate for both clocks rose to 6.57 mW. So none of the
three attempts on C (the tree of r17, the 40 ps bound, and the 40 ps bound
with the full list of gates) met the clock targets together with 50 spare
groups, and the flow went back to r17's tree with its 48 groups, a listed
miss. The trials also show how far the builder's count follows small
changes of the placement, while its power, with legal edges, moves less.
