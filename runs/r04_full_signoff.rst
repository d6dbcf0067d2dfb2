r04: first full sign-off, 27 checks pass, VSS drop over the limit
=================================================================

``make signoff`` from commit 6595525, eight threads, 32 minutes in all: the build from a clean
folder to GDS and views, the sign-off command, then the project's own checks.

The sign-off command passed 27 checks and failed two::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           1 of 2 items passed
            drop/VDD pass 2.2334 % (at most 3), 15.6 mV at clkbuf_leaf_0__2743_ (63.99, 137.43)
            drop/VSS fail 3.2334 % (at most 3), 22.6 mV at u_front.u_mesh_store_l.u_sram.u_macro (10.52, 147.264)
    FAIL  record       runs/signoff.csv has no row for hamilton_wrp
    SIGNOFF FAIL hamilton_wrp (not signed off): 27 passed; failed: ir, record

The other passing checks are lock, design, size, structure, placement,
macros, grid, corners, parasitics, sdc, constrained, exceptions and goals.
Antenna, frozen, rebuilt, levels and faults had nothing to judge.

=============================  ===========================
Figure                         Value
=============================  ===========================
Setup slack, SS / FF           +90.4 ps / +276.9 ps
Hold slack, FF                 +9.3 ps
Clock latency (mean, SS)       241 ps
Clock skew                     22.1 ps
Clock slew at TT               40.2 ps (limit 60)
Router violations              0
Power, workload                115.3 mW (macros 98.4 mW)
Die                            270.00 x 170.64 um, 46,072.8 um2
Core                           265.68 x 166.32 um
Utilization, routed            53.7%
Throughput                     967.6 Mpx/s
Mutants caught                 28 of 30, 20 of 20 in control
=============================  ===========================

The project's own checks all passed::

    utilization: PASS 50.4% at the start of placement, target 50% within 2 points
    slvt_share: PASS 5.4% SLVT (2999 of 55456 standard cells), limit 35%
    clock_insertion: PASS latest arrival 281.4 ps, limit 350 ps; skew cfg_clk 8.6 ps, core_clk 35.9 ps
    idle_power: PASS idle 0.667 mW is 3.7% of full load 18.140 mW, limit 15%
    scan_shift: PASS 8 chains of 2177, 2180, 2177, 2178, 2177, 2178, 2178, 627 flops
    reset_xcheck: PASS control outputs known from the third edge of every reset on

The VSS drop peaks at the upper mesh store at the west end of the macro row
and along the west edge under it (19.9 mV). The VSS pads of our bump
assumption stand 37.5 um from the west edge, against 12.5 um for VDD, and the
sign-off command reads 27 VSS source points against 40 for VDD. The flow's
own drop check before placement read 1.32% on VSS, so it underestimates the
drop by more than half, and must model the macros' current better. The grid
is being strengthened at the west end; the result goes in the next record.

The record check fails until the figures are recorded with ``--record``.
The utilization that the own check prints for the routed stages (97.6%)
counts fill cells and means nothing there; only the figure at the start of
placement is the target.
