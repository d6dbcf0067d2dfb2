r03: routed to GDS, timing and routing pass the sign-off command
=================================================================

Built from the working tree between commits feb35e4 and c32556f (the front's
last change and the flow from placement to GDS were not yet committed), so
the figures are not reproducible from one commit. The first full run from a
commit is r04.

The flow ran synthesis to views in about 2.6 minutes of tool time at eight
threads. The clock tree has 338 buffers on core_clk (15,247 sinks, six to
seven levels) and 37 on cfg_clk. The SRAM clock pins were hung on the tree
ahead of the registers that feed them, 11 to 24 ps early (the plan aimed at
about 35 ps). The tree builder alone put them 10 to 20 ps late.

======================================  ==========  ===========
Figure                                  Flow        Sign-off
======================================  ==========  ===========
Setup worst at SS                       +83.8 ps    +90.4 ps
Hold worst at FF                        +5.7 ps     +9.3 ps
Latest core_clk arrival at SS           271.9 ps
Clock slew at TT (limit 60 ps)                      40.2 ps
Clock skew                                          22.1 ps
Global route overflow                   0
Router violations                       0           0
Cells                                   63,989
Standard-cell area                      10,938 um2
Utilization                             53.7%
======================================  ==========  ===========

The sign-off command's ``--only slack,electrical,clocks,placement,routing``
passed all five groups::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed

The placed block had 51,258 cells. The tree and repair added 12,700, of which
13,382 hold buffers (some replacing earlier ones) sit mostly on scan chain
links, where a QN drives the next flop's SI through a short wire. They are
legal and meet timing, but they cost a fifth of the cells. Ordering each chain
by clock leaf, so that linked flops share a tree branch, should remove most of
them; that is not tried yet.

The worst stage gate sees 68.5 ps of clock slew at SS (57.8 ps at TT); the
sign-off slew limit is judged at register clock pins only.
