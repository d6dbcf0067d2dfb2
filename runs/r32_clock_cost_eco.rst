r32: the clock's share repaired in the ECO stage
================================================

The ECO stage of 3a791cb run on a copy of r30's routed database (the
``5_2_route`` stage of commit 7090925), eight threads, followed by the finish
stage, the paths reports and the own checks ``clock_cost``,
``hold_buffers`` and ``clock_insertion``. About two minutes.

Cause
-----

In r30 the clock took 52.0 ps from the right filter's F1 to F2 paths, against
the 45 ps of the timing budget. The launch register ``f1_fx[0]`` hangs below a
third-level BUFx8 with five loads (40.0 ps), two BUFx8 below it and an LVT
stage gate with 15 registers (40.6 ps), and is clocked at 272.5 ps at SS. The
capture register ``f2_top[6]`` hangs below a BUFx6f with three loads and a
stage gate with 13 registers (29.5 ps), at 244.7 ps. With the late and early
derates on the branches below the common buffer, that is 82 ps of skew, 52 ps
after the setup uncertainty. Seven endpoints were over the budget, all launched
from the right filter's F1 and F2 registers or the fill-ahead unit's box
registers.

The tree stage times its tree on estimated wires, and one attempt there
(6f8b52f, reverted) moved the worst path elsewhere and raised the latest
arrival (run r30). The repair now runs in the ECO stage on the extracted
parasitics, where the check measures.

Fix
---

While the worst register path within 60 ps of failing at SS loses more than
40 ps to the clock, the slowest cell on the launch register's own clock path
gets its SLVT twin of the same footprint, or once none is left there, the next
size of its kind. The stage then reroutes the changed cells' nets, extracts
again and judges again, as for its other repairs.

::

    eco: round 1 repairs clock_cost, hold, shift_hold
    eco: the clock takes 52.0 ps from u_filter_right.f1_fx[0]$_DFFE_PP_/QN to u_filter_right.f2_top[6]$_DFFE_PP_/D; u_filter_right.clockgate$_6 (ICGx4_ASAP7_75t_L, 40.6 ps) made ICGx4_ASAP7_75t_SL
    eco: the clock takes 49.8 ps from u_filter_right.f1_p00[0]$_DFFE_PP_/QN to u_filter_right.f2_top[8]$_DFFE_PP_/D; u_filter_right.clockgate$_12 (ICGx4_ASAP7_75t_L, 39.3 ps) made ICGx4_ASAP7_75t_SL
    eco: the clock takes 50.1 ps from u_filter_right.f1_p10[0]$_DFFE_PP_/QN to u_filter_right.f2_top[8]$_DFFE_PP_/D; u_filter_right.clockgate$_10 (ICGx4_ASAP7_75t_L, 39.5 ps) made ICGx4_ASAP7_75t_SL
    eco: the clock takes 49.3 ps from u_front.u_fill_ahead.box_lo_y[4]$_DFFE_PP_/QN to u_front.u_fill_ahead.box_enable[0]$_DFFE_PP_/D; u_front.u_fill_ahead.clockgate$_11 (ICGx4_ASAP7_75t_L, 36.8 ps) made ICGx4_ASAP7_75t_SL
    eco: the clock takes 45.6 ps from u_filter_right.f2_top[1]$_DFFE_PP_/QN to u_output_right.entries[2][9]$_DFFE_PP_/D; u_filter_right.clockgate$_3 (ICGx4_ASAP7_75t_L, 39.0 ps) made ICGx4_ASAP7_75t_SL
    eco: the clock takes 48.9 ps from u_filter_right.f2_fy[1]$_DFFE_PP_/QN to u_output_right.entries[2][9]$_DFFE_PP_/D; u_filter_right.clockgate$_1 (ICGx4_ASAP7_75t_L, 41.8 ps) made ICGx4_ASAP7_75t_SL
    eco: the clock takes 44.3 ps from u_filter_right.f1_fx[0]$_DFFE_PP_/QN to u_filter_right.f2_top[6]$_DFFE_PP_/D; clock_l35308 (BUFx8_ASAP7_75t_SL, 40.0 ps) made BUFx12_ASAP7_75t_SL
    eco: round 1 has 0 router violations, 0 antenna violations, 0 unrouted nets

The trial's script printed the cell delays scaled by 10^12. They are given
here in ps, as the committed script prints them.

The SLVT twin took 7.7 ps off the worst path's stage gate. Once the six
gates had it, the right filter's F1 path was at 44.3 ps, and its slowest
cell left, the third-level BUFx8, became a BUFx12. That one buffer speeds
every register below it. The latest register lies elsewhere, in the mesh
fetch, so the latest arrival did not move.

Result
------

.. list-table:: Routed block, flow's extraction, SS unless named
   :header-rows: 1

   * - Figure
     - r30
     - r32
   * - Clock's share, worst and mean (paths within 60 ps)
     - 52.0 ps, 21.8 ps (41 paths)
     - 38.5 ps, 17.2 ps (36 paths)
   * - Setup, worst
     - +39.8 ps
     - +40.0 ps
   * - Hold at FF, worst
     - +2.8 ps before the ECO, +5.2 ps after
     - +2.8 ps before, +5.1 ps after
   * - Stall broadcast (``miss_flag`` to the stage gates)
     - +99.3 ps
     - +99.9 ps
   * - Latest core_clk arrival
     - 289.7 ps
     - 289.8 ps
   * - core_clk skew, own check
     - 85.7 ps
     - 85.7 ps
   * - Hold buffers (SRAM, shift, other)
     - 807, 155, 1,034
     - 807, 155, 1,034
   * - Cells the ECO stage changed
     - 35 inserted, 3 resized
     - 35 inserted, 14 resized, 1 moved

The own checks ``clock_cost``, ``hold_buffers`` and ``clock_insertion``
passed on the trial. The sign-off command was not run on it; the closing run
r33 builds the same flow from a clean checkout.
