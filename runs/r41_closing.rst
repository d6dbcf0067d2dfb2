r41: the register port change as an ECO on release 1.8's routed block
=====================================================================

Run r40 implemented the block again from the mended register port (commit
9cfb386). Synthesis of that RTL gave a different netlist in every unit
(47,179 cells against 47,659), so the placement, the tree, the hold repair
and the near-failing paths all moved, and the block lost figures that 1.8's
closing run r38 had met: the clock's share of near-failing paths read 40.2 ps
against 40 ps with one repair step, the hold buffers came to 1,862 with 336
on port inputs, and the tree estimates of 1.0's and 1.2's placements went
over the power bar.

Cause and fix
-------------

The mend touches two flops and two gates of the register port, but a new
implementation lets the whole block move with the netlist. We now make the
change on 1.8's routed block instead (``eco/README.rst``). ``make
change_base`` builds release 1.8 from its release commit edfdd50 with that
commit's own scripts, and ``eco/register_port.tcl`` runs on its final
database in place of the repair stage. The script replaces the old
synchronizer's two scan flops by two flops with an asynchronous clear, an
inverter and two tie cells beside the old second stage, turns the start
accept's OR3 into an OR2 and the frame start register's AND2 into an AND3,
takes the old flops off the cfg_clk chain and sweeps the gates and the leaf
buffer that served only them. The new cells are legalized with every other
cell locked, and the touched nets are routed again. The sign-off runs with
``signoff/hamilton_wrp_eco.toml``, which keeps 1.8's placement, clock tree,
ports, pins, pin order and outline, with the change's cells as exceptions.
The own checks read the stages up to the repair stage from 1.8's build.

The build of edfdd50 reproduced r38: 47,659 synthesized cells, the repair
stage's report with 31.4 ps of clock share and 45.1 ps of pairwise skew,
and the same routed DEF from a second build at the same thread count.

The change's report (``reports/5_3_change.rpt``), on the extracted block
before and after:

::

            corner setup WNS   setup TNS  hold WNS    hold TNS   slew    cap  fanout
    before  slow        30.2         0.0      12.8         0.0      0      0       0
    before  fast       141.0         0.0       5.4         0.0      0      0       0
    after   slow        30.2         0.0      12.9         0.0      0      0       0
    after   fast       141.0         0.0       5.4         0.0      0      0       0

    Cells added: 7
    Cells removed: 7
    Nets touched: 20, of which 16 had wires

The router finished the touched nets with no violation and no antenna
violation. The frozen check counts 26 nets routed again, against the 20
that the change touched, so the router also moved a few neighbours.

The run
-------

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of 26d2d45 into an
empty build folder, eight threads: 1.8's build in about six minutes, the
change, views and pictures in a few more, the sign-off command in 31 minutes
and the own checks after it. A first run on the working tree of the same
scripts gave the same routed DEF, byte for byte.

::

    PASS  frozen       7 of 7 items passed, 509 s
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 5 changes
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  rtl          7 of 7 items passed, 1462 s
    PASS  gatesim      24 of 24 items passed, 1815 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=10111 ... power_mw=109.03 ... setup_slack_ns=0.036505 hold_slack_ns=0.004457
    SIGNOFF PASS hamilton_wrp: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: r41 beside 1.8 (r38) and the new implementation (r40)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r38 (9eb4d9e)
     - r40 (9cfb386)
     - r41 (26d2d45)
   * - Setup at SS, hold at FF (sign-off)
     - +36.5 ps, +4.5 ps
     - +22.2 ps, +4.0 ps
     - +36.5 ps, +4.5 ps
   * - Synthesized and placed cells
     - 47,659, 53,641
     - 47,179, 53,233
     - 47,179, 53,641
   * - Standard-cell area
     - 10,111.7 um2
     - 10,064.5 um2
     - 10,111.5 um2
   * - Clock power, power_mw
     - 6.27 mW, 109.04 mW
     - 6.37 mW, 108.60 mW
     - 6.27 mW, 109.03 mW
   * - Full load (cells, block), idle
     - 21.38 and 28.67 mW, 3.0%
     - 20.94 and 28.23 mW, 2.1%
     - 21.38 and 28.67 mW, 3.0%
   * - Pairwise skew routed, tree
     - 45.1 ps, 44.2 ps
     - 47.4 ps, 46.6 ps
     - 45.1 ps, 44.2 ps
   * - Clock share before the ECO stage
     - 31.4 ps, no repair
     - 40.2 ps, one repair
     - 31.4 ps, no repair
   * - Sign-off skew, port skew
     - 27.2 ps, 9.9 ps
     - 30.7 ps, 16.7 ps
     - 27.2 ps, 9.9 ps
   * - Latest arrival
     - 266.5 ps
     - 265.7 ps
     - 266.5 ps
   * - Hold buffers (SRAMs, shift, ports, other)
     - 1,677 (849, 126, 321, 381)
     - 1,862 (958, 105, 336, 463)
     - 1,677 (849, 126, 321, 381)
   * - Macros short of 1.7's lead at FF
     - 5
     - 7
     - 5
   * - Tree estimates on four placements, power bar
     - 5.72 to 6.01 mW, 6.09 mW
     - 5.72 to 6.01 mW, 5.90 mW
     - 5.72 to 6.01 mW, 6.09 mW
   * - IR drop, SLVT share
     - 1.31%, 8.1%
     - 1.39%, 10.3%
     - 1.31%, 8.1%
   * - Scan chains
     - 2,178 to 2,180 and 627
     - 2,178 to 2,180 and 625
     - 2,178 and 2,179, and 625

Own checks: thirteen of seventeen pass, as in r38. ``clock_cost``,
``hold_buffers``' total and port class and the power bar of
``clock_placements`` pass again. ``clock_skew``, ``clock_reference``,
``clock_placements`` (skew) and ``hold_buffers`` (the SRAM class) fail with
r38's figures, since the tree and the hold repair are 1.8's, and stand in
``signoff/pending`` with the setup margin.

The thirteen runnable fault targets of the own checks were run on r41's
build, and each saw its check fail on its planted fault
(``own_spare_used_fault`` needs a metal-only change and was not run).
``make pins_frozen`` against 1.3's routed DEF, rebuilt from 77bc44b, gave
``PASS frozen 4 of 4 items passed``, and r41's LEF abstract is byte for byte
the one that build writes. ``.ci/run`` passed on a clean clone of 26d2d45
with an empty HOME in 578 s.

What this run did not do
------------------------

The release bars were not applied, since the pending list is not empty. The
targets that r38 itself missed were not worked on. The removed leaf buffer
leaves the cfg_clk tree one buffer smaller; its skew was not a target and
the sign-off's clocks check passed. The change script stops on a structure
it does not expect, but that guard was not run on a faulty base.
