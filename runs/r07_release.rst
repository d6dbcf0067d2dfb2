r07: release run of release 1.0
===============================

``make signoff SIGNOFF_RELEASE=1 RUN=r07`` on a clean checkout of commit
84f3a3e into an empty build folder, eight threads. It rebuilt the block from
the RTL through the ECO stage to the GDS and the views, compared the timing
views with the block, ran the sign-off command with ``--release``, counted
the stock DRC markers and ran the own checks. The flow took about 7 minutes,
the sign-off command about 18 and the whole make call 31::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_eye_mpix_per_s=967.6 bench_cycles=64252 synth_cells=47613 die_area_um2=46073
      core_area_um2=44188 cell_area_um2=10243 wire_length_um=5.3576e+05 power_mw=115.04 period_ns=1
      setup_slack_ns=0.086631 hold_slack_ns=0.005431 timed_endpoints=68150 exceptions=14
      excepted_endpoints=1132 max_delays_ns=1
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    utilization: PASS 50.4% at the start of placement, target 50% within 2 points
    slvt_share: PASS 5.2% SLVT (2858 of 54681 standard cells), limit 35%
    clock_insertion: PASS latest arrival 281.6 ps (core_clk), limit 350 ps
    idle_power: PASS idle 0.667 mW is 3.6% of full load 18.390 mW, limit 15%
    scan_shift: PASS 8 chains of 2177, 2180, 2177, 2178, 2177, 2178, 2178, 627 flops (15872 in all)
    reset_xcheck: PASS control outputs known from the third edge of every reset on
    own_checks: 6 of 6 pass

The record check compared every figure with ``runs/signoff.csv``, which holds
the figures of the closing run r06 (equal to those r05 wrote), and all 17
items are within their bounds. No figure moved.

Same block
----------

The release commit differs from r06's commit only in documents and in the
path report script, and the flow repeats exactly at a fixed thread count. The
synthesized netlist, the routed DEF, the routed netlist and its SPEF are
byte for byte those of r06, and so is every view but the GDS. The GDS has the
same size and differs only in its 218 date records (the library's and each
cell's time stamps), found by comparing the two files record by record.

=============================  ====================  ====================
Figure                         r06                   r07
=============================  ====================  ====================
Sign-off                       PASS, release bars    PASS, release bars
Setup slack SS / hold FF       +86.6 / +5.4 ps       +86.6 / +5.4 ps
Routed cells, cell area        54,681, 10,243 um2    54,681, 10,243 um2
IR drop VDD / VSS              1.56% / 1.61%         1.56% / 1.61%
Power, workload, TT            115.0 mW              115.0 mW
Stock DRC markers (sampled)    93,869                93,869
Views against block            never optimistic      never optimistic
Own checks                     6 of 6                6 of 6
=============================  ====================  ====================

Not checked
-----------

As in r06: the DRC deck ran on 98 of the 486 windows, 647 of 49,049
equivalence compare points rest on random simulation, one mutant that changes
nothing at the ports survives, and the SRAM figures rest on typical-only
views. The release notes list the rest.
