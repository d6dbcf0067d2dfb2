r05: whole sign-off passes
==========================

``make signoff`` with ``--record`` from commit f06ccea, eight threads, about
40 minutes. Two changes since r04 decided it.

Scan chains by clock gate
-------------------------

In r03 and r04 the chains were stitched by location alone, and 12,879 of the
15,864 links crossed from one clock gate to another. At FF after the tree,
before repair::

    link type                  links   slack < 15 ps   median slack
    same leaf                  2,481        43            19.1 ps
    same gate, other leaf        504       183            16.8 ps
    other gate                12,879     8,613            12.4 ps

A typical crossing link: clock to QN 29.7 ps, SI hold 5.5 ps, uncertainty
8 ps, skew 20.6 ps less 14.7 ps of common path, slack 10.4 ps, below the
15 ps repair margin. The branches' skew, not the cell, made the 13,382 hold
buffers. The chains now follow clock-gate groups of at most 16 flops, and the
SI pins are repaired to a 5 ps margin in a second pass after the functional
paths get 15 ps. On scan links that got no buffer, routing moved the slack by
at most 4.2 ps.

VSS drop
--------

Sign-off fed each pad at one strap-wide square, which lay 2.7 to 9 um from the
nearest M8 strap of its rail, so each point's current ran along a 1.6 um M9
strap first (10.8 mA on one strap segment under a macro-row pad). The die
holds 15 VSS pads against 24 VDD pads, and the mesh stores at the west end
reached M8 through only 14 M6 to M7 crossings. The top mesh is now laid out
from the pads (three M9 straps under each pad, each on an M8 strap), and the
macro grid has M6 at 2.7 um and M7 at 5.4 um pitch. The flow's own grid check
read 1.32% where sign-off read 3.23%, because it gave the macros only the
limits' power, fed every node under a pad and used a lower M8/M9 resistance;
it now models all three as sign-off does.

Result
------

=============================  =====================  =====================
Figure                         r04                    r05
=============================  =====================  =====================
Placed cells (sign-off)        63,989                 54,678
Standard-cell area             10,938 um2             10,243 um2
Setup slack SS / FF            +90.4 ps / +276.9 ps   +86.6 ps / +269.2 ps
Hold slack FF (both modes)     +9.3 ps                +5.4 ps
Clock latency, skew            241 ps, 22 ps          249 ps, 25 ps
IR drop VDD / VSS              2.23% / 3.23%          1.56% / 1.61%
Power, workload                115.3 mW               115.0 mW
Router violations              0                      0
Sign-off                       FAIL (ir)              PASS
=============================  =====================  =====================

::

    PASS  ir           2 of 2 items passed
            drop/VDD 1.5569 % (at most 3), 10.9 mV at clkbuf_leaf_0__2743_ (63.99, 132.57)
            drop/VSS 1.605 % (at most 3), 11.2 mV at u_front.u_mesh_store_l.u_sram.u_macro (10.52, 147.264)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hamilton_wrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check compares nothing in the run that writes the figures; the
next whole run compares against them. The stock DRC markers that the
sign-off command does not judge rose from 79,109 to 93,869, mostly V7.M8.AUX.2
from the denser top mesh.

The project's own checks, run by the same ``make signoff``, all passed::

    utilization: PASS 50.4% at the start of placement, target 50% within 2 points
    slvt_share: PASS 5.2% SLVT (2858 of 54678 standard cells), limit 35%
    clock_insertion: PASS latest arrival 281.6 ps, limit 350 ps; skew cfg_clk 8.9 ps, core_clk 35.9 ps
    idle_power: PASS idle 0.667 mW is 3.6% of full load 18.390 mW, limit 15%
    scan_shift: PASS 8 chains of 2177, 2180, 2177, 2178, 2177, 2178, 2178, 627 flops
    reset_xcheck: PASS control outputs known from the third edge of every reset on

The SRAM macros have a typical-only abstract (fakeram), so their timing,
power and the drop they cause are estimates resting on that model.
