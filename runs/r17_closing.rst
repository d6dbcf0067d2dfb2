r17: first closing run of release 1.4, 48 spare groups
=====================================================

``make signoff SIGNOFF_RECORD=1 RUN=r17`` on a clean checkout of commit
a4e7b81 into an empty build folder, eight threads, 67 minutes. It built
the block from the RTL, which holds 1.3's function, to the GDS and views, and
ran the sign-off command with ``--record`` and the nine own checks::

    figures: bench_eye_mpix_per_s=967.6 bench_cycles=64252 synth_cells=47273 die_area_um2=46073
      core_area_um2=44188 cell_area_um2=10145 wire_length_um=5.398e+05 power_mw=114.67 period_ns=1
      setup_slack_ns=0.094213 hold_slack_ns=0.003694 timed_endpoints=68590 exceptions=14
      excepted_endpoints=1132 max_delays_ns=1
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 142 s
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    clock_insertion: PASS latest arrival 286.4 ps (core_clk, ...mesh_beat_data[53]/CLK), limit 350 ps,
      target 300 ps
    clock_placements: PASS core_clk buffers 300 here, 289 on the placement of dec4f3d (3.8%);
      clock power 5.255 and 5.243 mW (0.2%); limit 10%
    own_checks: 9 of 9 pass

Every figure of the release's targets was met, but the spare stage's cover
had placed 48 groups, two fewer than release 1.2's 50. The spare check then
held only the reach of the groups, not their number. The stage was given a
floor of 50 groups and the check a minimum of 50 full groups, which fails on
this layout (``48 full groups, fewer than 50``). The tree of this run did not
survive that change (run r15), so the closing run of 1.4 is r18, and the
figures below are those of this layout only.

The goals are the throughput, the die area and the new clock power goal
(5.5763 mW, at most 5.9). The four planted faults of 1.3's burst count, now
against the RTL, were each caught by the bench. Equivalence proved the
routed netlist, with the builder's 214 copies of clock gates, equal to the
synthesized netlist for every register, clock and macro input. The record
was written to ``runs/signoff.csv``. Later commits moved the tree builder's
own options into the layout tool's hooks and changed the clock picture
alone; a build with them gave the same routed DEF and tree reports.

The tree against the plan
-------------------------

``reports/4_1_clock_slow.txt`` and ``4_1_clock_typical.txt`` on the tree
stage's database::

    clock core_clk buffers 300 ungated 26 root 78 stage 176 macro 20
    clock core_clk leaf_buffers 223 sinks_per_leaf 9.3 deepest_branch 7 gates 1192
    clock core_clk latest_arrival_ps 305.3 at u_cache.u_axi.mesh_beat_data[53]$_DFFE_PP_/CLK
    clock core_clk port_registers 362 mean_ps 271.8 spread_ps 51.5 off_mean_ps 42.3
    clock core_clk power_mw 5.255 buffers 3.064 gates 2.190
    clock_group power_mw 5.350

===================================  ===============  ==============  ==============
Figure                               Plan             1.4 (r17)       1.2 and 1.3
===================================  ===============  ==============  ==============
core_clk buffers with macro taps     300              300             632
Leaf gates                           833 of 977       833             none
Clock power, sign-off workload       5.6 to 5.8 mW    5.58 mW         8.34 mW (1.2),
                                                                      8.34 mW (1.3)
Share of standard-cell power         \-               34%             44% (1.2)
Latest arrival at SS                 286 to 299 ps    286.4 ps        319.8 ps
Mean arrival at port registers, SS   \-               250.8 ps        281.1 ps
Mean arrival at port registers, FF   \-               158.4 ps        172.3 ps
Port register skew at SS (sign-off)  \-               17.4 ps         \-
Clock slew at TT (sign-off)          under 60 ps      42.7 ps         \-
===================================  ===============  ==============  ==============

The standard cells took 16.25 mW of the workload's 114.67 mW (the macros
98.41 mW), and the clock networks 5.58 mW of that. Clock power came in 0.4%
under the predicted range, the latest arrival at its low end.

The same clock tree stage on release 1.2's placement, built from dec4f3d in
the build folder, gave 289 buffers and 5.243 mW (own check
``clock_placements``). The check was seen to fail on a bad input: with 1.2's
own tree stage run on that placement in its place, it read 632 buffers and
7.830 mW, 110.7% and 49.0% from 1.4's, and failed.

Worst paths
-----------

====================================  ==================  ==================
Figure (sign-off command)             1.2 and 1.3 (r13)   1.4 (r17)
====================================  ==================  ==================
Setup at SS / TT / FF                 +66.1 / 248.0 /     +94.2 / 232.8 /
                                      286.7 ps            274.3 ps
Hold at SS / TT / FF                  +18.9 / 10.1 /      +14.0 / 9.1 /
                                      4.2 ps              3.7 ps
Shift setup at SS, hold at FF         +854.8, +4.2 ps     +851.0, +3.7 ps
====================================  ==================  ==================

The worst setup path at SS is now in the left filter (``f1_fx[4]`` to
``f2_bottom[18]``, 22 cells, data 850 ps). Its launch clock arrives at 271.4
ps with the late derate and its capture at 230.3 ps with the early one, so the
clock costs it 41 ps, against 42 ps on 1.2's worst path. The worst hold at FF is a shift link into ``u_axi.mesh_beat_valid``
(+3.7 ps, margin 5 ps in the flow). At TT and FF the worst setup paths are the
east ports, whose budgets count from the mean arrival at the port registers,
which is 30 ps earlier at SS than in 1.3.

Hold buffers
------------

``make hold_report``, with 1.2's routed block from a build of 77bc44b::

    class                     1.2   1.4
    into the SRAMs            705   855
    shift links               145   194
    other functional paths    720   764
    total                    1570  1813

Two classes grew by more than a tenth. A timing session on both routed
blocks at FF, with the derates, gave the causes, which the specification
gives in its section Clocking. Each macro's late clock now lies 0 to 16 ps
after the mean early arrival of its launching registers (6 ps on average),
where 1.2's lay 6 ps before to 7 ps after (2 ps before on average). And
1,844 shift links cross from one leaf net to another, against 1,626 in 1.2,
with the capture clock's lead reaching 43.0 ps against 33.3 ps. The session
was a scratch script and is not kept; the hold margins are 1.2's and were not
changed.

Frozen pins and views
---------------------

``make pins_frozen`` against 1.3's routed DEF, from a build of 77bc44b::

    PASS  frozen       4 of 4 items passed, 210 s

1.4's LEF abstract is byte for byte the one that 77bc44b's build writes for
1.3. ``make views_compare`` found neither timing view optimistic at any of
the 335 compared ports: the slow view reads up to 21.2 ps less setup and 19.1
ps less hold slack than the block, the fast view up to 15.1 and 11.4 ps less.

1.3's figures
-------------

Release 1.3's layout was rebuilt from a clean checkout of 77bc44b (``make
eco_layout`` and ``make eco_views``, four threads) for the frozen check, the
LEF and the figures that r13 did not record. The sign-off command's clocks
and power checks alone on that layout (``--only clocks,power``)::

    clock_power_mw 8.341   power_mw 117.49
    mean arrival at the port registers 281.1 ps SS, 211.2 ps TT, 172.3 ps FF
    port skew 10.1 ps, clock slew 40.7 ps at TT

The power equals r13's, so the rebuild is r13's layout. ``make hold_report``
on its 1.2 base gave 705, 145 and 720 hold buffers, r11's figures.

Not run in r17: the release bars (run r18), and the two-placement check on a
third placement (run r15).
