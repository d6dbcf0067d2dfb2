r35: the clock tree of 1.7 taken apart, and the trials of a tree balanced by delay
==================================================================================

A clean build of 1.7 (a clone of 165e295, whose flow is that of the release
commit 98dca69, eight threads) and a series of trials of the tree stage on
its placement. The build reproduces r30's routed database: its ECO stage
prints ``worst: 52.0 ps before, 38.5 ps after`` and repairs the clock's
share in seven steps, as r32 and r33 did. Every 1.7 figure below is read
from this build by the clock report of 1.8 (``flow/clock_report.tcl``, the
tree stage with estimated wires and the routed block with its extracted
parasitics) or by scratch scripts of the same commands, which are not kept.

Cause
-----

Skew. The timer's skew report (``report_clock_skew -setup``) on 1.7's tree
reads 264.2 ps, which is the root gate's enable check: ``root_enable_q`` is
clocked at 270.0 ps and the root gate's clock pin at 32.4 ps, and the setup
uncertainty of 30 ps is in the figure. Without the uncertainty and the clock
gates' enable checks it reads 85.9 ps, from bank 6's ``pin_enable`` register
to bank 6's macro, which leads it by its tap. With the SRAMs left out too,
the figure that 1.8 holds:

.. list-table:: Skew of 1.7
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Tree stage
     - Routed
     - Sign-off
   * - Pairwise setup skew of registers, SS
     - 74.0 ps
     - 72.9 ps
     - \-
   * - Pairwise hold skew of registers, FF
     - -47.6 ps
     - -46.5 ps
     - \-
   * - Late spread over registers, SS
     - 59.7 ps (239.3 to 299.0)
     - 59.0 ps (230.7 to 289.7)
     - \-
   * - Late spread with the macros (``clock_insertion``)
     - \-
     - 85.7 ps
     - \-
   * - The sign-off command's skew
     - \-
     - \-
     - 53.4 ps
   * - Mean arrival over all registers, SS and FF
     - 249.2 ps, 157.2 ps
     - 240.6 ps, 151.6 ps
     - 239.6 ps at SS (port registers)

The worst pair at the tree stage runs from ``u_cache.u_axi.queue_data[1][74]``
(late arrival 291.1 ps) to ``u_cache.u_fill.even_row[430]`` (early arrival
204.7 ps), with 12.5 ps of common-path credit.

.. list-table:: Macro leads of 1.7 over their input registers, routed
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - SS
     - FF
   * - Bank 0
     - 13.0 ps
     - 6.8 ps
   * - Bank 1
     - 20.4 ps
     - 12.8 ps
   * - Bank 2
     - 21.1 ps
     - 12.0 ps
   * - Bank 3
     - 27.2 ps
     - 14.4 ps
   * - Bank 4
     - 50.6 ps
     - 28.9 ps
   * - Bank 5
     - 19.4 ps
     - 11.6 ps
   * - Bank 6
     - 47.5 ps
     - 27.4 ps
   * - Bank 7
     - 24.7 ps
     - 15.6 ps
   * - Mesh memory, left
     - 19.7 ps
     - 11.8 ps
   * - Mesh memory, right
     - 22.9 ps
     - 14.4 ps

The tree stage's figures (12.3 to 48.1 ps at SS, 6.6 to 27.4 ps at FF) are
those of r30. The FF column is the floor that ``clock_reference`` holds.

Levels, gaps and hold buffers. The specification's section Clocking
(subsection Balance by delay) gives the spread that each level adds and its
cause, why r20's trial narrowed the spread by 4 ps only, and the hold
buffers of each class against the clock arrivals of their paths. The hold
table is from the worst hold path into each end pin behind a hold buffer at
FF on the routed block: every one of the 147 shift-link ends and 785 other
register ends with buffers has its capture clock later than its launch
(medians 27.3 and 34.4 ps), the port inputs count from the port (329
buffers on 192 ends by this count against 321 by the hold report's class,
which walks the fan-out of the ports), and the SRAM ends lie within 9 ps
either way of their launch.

Trials
------

The balance was tried first on a copy of 1.7's tree stage database (the
``4_1_cts_tree`` stage, estimated wires, SS), by scratch scripts that source
the committed procs, and then through the whole flow on 1.7's placement (the
``3_4_place`` stage of the 1.7 build, with the tree, routing, ECO and finish
stages of the working tree, eight or six threads). Each line names what
changed against the one before it.

.. list-table:: Trials of the balance on 1.7's placement
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Pairwise skew, tree stage
     - Late spread, tree stage
     - Both clocks, estimate
     - Notes
   * - 1.7's tree
     - 74.0 ps
     - 59.7 ps
     - 5.68 mW
     -
   * - A: every node top down to its registers' mean, size and Vt only, on
       1.7's sized tree
     - 44.3 ps
     - 30.0 ps
     - 6.84 mW
     - upper levels slowed into slow edges
   * - B: upper levels matched by stage delay, first-level nodes and leaf
       drivers to the registers, delay cells
     - 44.3 ps
     - 31.0 ps
     - not read
     - 18 delay cells
   * - B with the smallest cell within the tolerance
     - 45.5 ps
     - 25.5 ps
     - 6.51 mW
     - 91 delay cells
   * - B with the root gate at its fastest and the target 5 ps lower
     - 42.5 ps
     - 23.0 ps
     - 6.52 mW
     - worst pair 5 ps apart in late arrival, 17 ps in early
   * - C: B with leaf drivers judged by the late and the early arrival
     - 44.0 ps
     - 31.9 ps
     - not read
     - 83 delay cells
   * - Flow trial tr1 (B, first build)
     - 47.8 ps
     - 24.0 ps
     - 6.53 mW
     - routed 50.3 ps; mean +5.3 ps; 1,767 hold buffers
   * - Flow trial tr2 (B, fast root gate, offset, smallest cells, tap aims)
     - 49.8 ps
     - 31.1 ps
     - 6.21 mW
     - routed 48.1 ps; 1,648 hold buffers; three macros short of their FF lead
   * - Flow trial tr4 (C with the slew guards and tap rules of the closing run)
     - 49.0 ps
     - 39.8 ps
     - 6.82 mW
     - routed 48.0 ps; 1,756 hold buffers; five macros short

What limits the skew. A pair of registers at the two ends of the tree loses
about 13 ps to the derates below the common point and 6 to 18 ps to the gap
between its capture's late and early arrival, so a pairwise skew of 35 ps
leaves about 10 ps for the difference in late arrival. The balance brings
98% of the registers within 15 ps, but the last few leaf drivers of each
trial lie 10 to 15 ps out: gate copies with one to five registers, which no
gate size slows enough and whose delay cell widens the gap, and the fill
unit's gates with 12 to 16 registers on first-level nets already at the slew
aim, which no size speeds. On the routed block the taps, which come after
the balance, and the last slew repair add their own few picoseconds.

Trial tr3, which took for each macro first the nets that give its full lead
up to 60 um away, hung five taps on one third-level net whose driver feeds
the root buffer's net (57 ps at its far pins). Enlarging that driver took
the root buffer's net to 61.3 ps, and not enlarging it left the tapped net at
66.5 ps. A variant that fell back to the root gate's own net gave stubs of
100 to 200 um at 90 to 142 ps. The closing stage takes each macro's tap as
1.7 did, by cost against its aim, one tap to a net where another serves,
and tunes the tap buffer's size and Vt to the aim.

What it costs. Against 1.7's block, the balanced tree of tr4 lost the
accidental skew that 1.7's worst setup paths had: the fill unit's tile
queues (``state`` to ``row_address``, 744 ps of logic) now lead the setup
report at 27.7 ps in the flow's own timing against 1.7's worst of 39.8 ps.
Five macros lost FF lead where no early net lies near them, which costs
hold buffers into the SRAMs, and the clock's power estimate rose by about
1.1 mW, for the delay cells, the larger late branches and the root gate.

Prediction for the closing run
------------------------------

Made from tr4 and the trials of the same stage on the other three
placements before the closing run: pairwise setup skew 49 ps at the tree
stage and 48 ps routed before the ECO stage, both over their bars; the
clock's share of near-failing paths 33 ps before the ECO stage, and no
clock-share step; hold buffers about 1,756 (840, 141, 324 and 451 by class),
over 1,700; mean arrival 236.6 ps at SS and 152.6 ps at FF routed; latest
arrival about 289 ps; 98 delay cells on 1.7's placement, 112 on 1.0's, 79 on
1.2's and 126 on 1.6's, with 278, 300, 282 and 284 structural buffers; tree
skew 39.8, 38.8 and 42.6 ps on 1.0's, 1.2's and 1.6's placements; estimates
of both clocks' power 6.82, 6.70, 6.30 and 6.34 mW, over the bar of about
6.1 mW.
