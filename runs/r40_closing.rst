r40: the block implemented again with the register port's frame start mended
=============================================================================

The testbench's ``resets`` run gained a case in which ``frame_start`` is
high at the first cfg_clk edge after ``reset_core_n`` falls. On 1.8's RTL
(727a523) the pulse was accepted and a frame ran behind the reset:

::

    9304.755 ns: the frame start in the first cycle after the core reset was ignored
    ERROR 358777.100 ns left eye: pixel df976e5e (first 1 periphery 1 R 505 G 475 B 606) arrived after the 8 expected frame(s)
    ERROR 358777.100 ns right eye: pixel e3a7c5db (first 1 periphery 1 R 570 G 497 B 475) arrived after the 8 expected frame(s)
    BENCH FAIL resets: 2 error(s)

Cause and fix
-------------

The register port judged a registered pulse against ``core_running``, the
core's synchronized reset passed through a two-flop synchronizer on
cfg_clk. That view fell two or three cfg_clk edges after the reset, so a
pulse sampled at the first edge after the fall was accepted at the next
one. Commit 9cfb386 replaces the synchronizer with a ``wrp_reset_sync`` on
cfg_clk, whose flops clear asynchronously with the core's synchronized
reset and release through two flops, and ANDs ``frame_start`` with that view
where the pulse is registered. A pulse sampled after the fall is ignored
and one sampled before it is accepted and waits. Every bench run passed in
simulation before the layout run, the four-state reset check passed, and
the crossing entry now names the two flops of the new synchronizer.

The schedule check compares every bench run with 1.6's RTL, which still
accepts such a start, so it failed the ``resets`` run in this run (31,620
against 41,454 cycles, the reference's bench failing). Commit 7357e50 gives
the reference this RTL's register port as a patch
(``tests/schedule/register_port_frame_start.patch``). With it all twelve
runs are alike, in r40's build and at that commit. Given the patch twice,
the check fails because the patch does not apply.

The run
-------

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of 9cfb386 into an
empty build folder, eight threads, about 50 minutes with the own checks.

::

    PASS  gatesim      24 of 24 items passed, 1949 s
    PASS  mutants      2 of 2 items passed, 1962 s
    PASS  crossings    8 of 8 items passed, 256 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Synthesis of the mended RTL gives a different netlist in every unit, not
only the register port: 47,179 cells against 47,659 in r38, with the tile
queues 93 and 128 cells larger and the tags 151 smaller, for example. So
placement, the tree and the near-failing paths all moved, and the own
clock and hold targets of 1.8 moved with them.

.. list-table:: r40 beside the closing run of 1.8 (r38)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r38 (9eb4d9e)
     - r40 (9cfb386)
   * - Setup at SS, hold at FF (sign-off)
     - +36.5 ps, +4.5 ps
     - +22.2 ps, +4.0 ps
   * - Synthesized and placed cells
     - 47,659, 53,641
     - 47,179, 53,233
   * - Standard-cell area
     - 10,111.7 um2
     - 10,064.5 um2
   * - Clock power, power_mw
     - 6.27 mW, 109.04 mW
     - 6.37 mW, 108.60 mW
   * - Full load (cells, block), idle
     - 21.38 and 28.67 mW, 3.0%
     - 20.94 and 28.23 mW, 2.1%
   * - Pairwise skew routed, tree
     - 45.1 ps, 44.2 ps
     - 47.4 ps, 46.6 ps
   * - Clock share before the ECO stage
     - 31.4 ps, no repair
     - 40.2 ps, one repair (34.0 ps after)
   * - Sign-off skew, port skew
     - 27.2 ps, 9.9 ps
     - 30.7 ps, 16.7 ps
   * - Mean arrival at the port registers, SS and FF
     - 235.1 and 152.0 ps
     - 235.9 and 150.9 ps
   * - Latest arrival
     - 266.5 ps
     - 265.7 ps
   * - Hold buffers (SRAMs, shift, ports, other)
     - 1,677 (849, 126, 321, 381)
     - 1,862 (958, 105, 336, 463)
   * - Macros short of 1.7's lead at FF
     - 5
     - 7
   * - IR drop, SLVT share
     - 1.31%, 8.1%
     - 1.39%, 10.3%
   * - Scan chains
     - 2,178 to 2,180 and 627
     - 2,178 to 2,180 and 625

The worst setup paths at SS are logic paths of the new netlist, from the
flow's final report:

::

    setup_1  16.8  u_frame_control.mesh_stride[9] -> u_front.u_mesh_fetch.request_address_r[39]   21 cells
    setup_2  24.1  u_cache.u_fill.g_queue[1].u_tile_queue.request_pointer[2] -> ...product_low[9]   20 cells
    setup_3  27.7  u_front.u_walker.w_y[1] -> u_front.u_interp_l.g_axis[0].m1_left[20]             20 cells

Own checks, on r40's build at commit a103584 for ``schedule`` and at
9cfb386 for the rest: twelve of seventeen pass. ``clock_cost`` now fails
(40.2 ps against 40, one repair step), beside ``clock_skew``,
``clock_reference``, ``clock_placements`` (skew, and now power on 1.0's
and 1.2's placements against a bar of 5.90 mW that r40's own
estimate-to-sign-off ratio sets) and ``hold_buffers`` (the SRAM and port
input classes and the total). The cfg_clk chain lost the two scan flops of
the old synchronizer. Each figure stands in ``signoff/pending``. The
thirteen runnable fault targets of the own checks were run on r40's build
at a103584, and each saw its check fail on its planted fault
(``own_spare_used_fault`` needs a metal-only change and was not run).
``make pins_frozen`` against 1.3's routed DEF, rebuilt from 77bc44b, gave
``PASS frozen 4 of 4 items passed``, and r40's LEF abstract is byte for
byte the one that build writes.

What this run did not do
------------------------

The release bars were not applied, since the pending list is not empty.
The 1.8 targets that this netlist misses by more than r38 did were not
worked on: the tree and hold changes they need are the open work of the
clock tree, not of this change. An ECO of r38's routed block would have
kept its figures, but it needs two flops with an asynchronous clear, which
the spare mix does not hold, so it would not be a metal-only change, and it
was not tried.
