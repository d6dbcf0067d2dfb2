r25: closing run of release 1.6
===============================

``make signoff SIGNOFF_RECORD=1 RUN=r25`` on a clean checkout of commit
bfc1c29 into an empty build folder, eight threads, 57 minutes. It built the
block from 1.5's RTL, synthesized for a core_clk period of 833 ps, to the GDS
and views, with the tree stage's second buffer for a clock port (run r24),
ran the sign-off command with ``--record`` and then the ten own checks::

    figures: bench_eye_mpix_per_s=967.6 bench_cycles=64253 synth_cells=47391 die_area_um2=46073
      core_area_um2=44188 cell_area_um2=10120 wire_length_um=5.7168e+05 power_mw=136.82 period_ns=0.833
      setup_slack_ns=0.034802 hold_slack_ns=0.005172 timed_endpoints=68344 exceptions=14
      excepted_endpoints=1132 max_delays_ns=0.833
    PASS  mutants      2 of 2 items passed, 1510 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 102 s
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    clock_insertion: PASS latest arrival 290.5 ps (core_clk, u_cache.u_axi.queue_data[1][126]$_DFFE_PP_/CLK),
      limit 350 ps, target 300 ps; skew cfg_clk 9.0 ps, core_clk 65.5 ps
    clock_placements: PASS this build: 283 buffers, 5.400 mW; 1.0 (787bc81): 297 buffers, 5.640 mW;
      1.2 (dec4f3d): 277 buffers, 5.610 mW; 1.5 (04c7ab3): 284 buffers, 5.760 mW; counts 7.2% apart
      (limit 10%), power over 6.2 mW on 0 (none)
    idle_power: PASS idle 0.612 mW is 2.9% of full load 21.210 mW, limit 15%
    spare_cells: PASS 50 of 50 groups full, 0 tie and output faults, farthest cell of the function
      29.7 um from a full group (u_output_right._1064_), limit 30 um
    spare_reach: PASS 1050 spare outputs in 50 groups wired, 0 used spares left out, 0 router
      violations, 0 unrouted nets
    throughput: PASS 960.4 pixels per eye in 1,000 cycles over 64734 cycles, 1152.9 Mpx/s at 0.833 ns,
      read latency 120 cycles (100 ns), at least 841 needed
    own_checks: 10 of 10 pass

The throughput check in this run is that of bfc1c29, which did not yet count
the read beats; the fill bandwidth (5.43 GB/s) is from the same check of the
next commit on the same RTL. The record (15 figures) is in
``runs/signoff.csv``. The layout is byte for
byte that of run r24's trial (same synthesized netlist and final DEF), and
the placements of the clock check are built again from their commits in the
build folder. The goals are the period (0.833 ns, at most 0.8334), the clock
power (6.16 mW, at most 6.5) and the die area.

Figures against the release's targets
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - 1.6 (r25), 833 ps
     - 1.5 (r22), 1000 ps
   * - Setup at SS, hold at FF (both modes)
     - at least 0
     - +34.8 ps, +5.2 ps
     - +72.2 ps, +4.6 ps
   * - Throughput, testbench workload
     - at least 841 in 1,000 cycles, no run over 2% longer
     - 967.6 (1,161.6 Mpx/s); 64,253 cycles against 64,252
     - 967.6
   * - Throughput at 120 cycles of read latency
     - at least 841
     - 960.4 (1,152.9 Mpx/s), 5.43 GB/s of reads
     - 960.4 (same RTL)
   * - Latency, issue to output
     - at most 20 cycles
     - 15
     - 15
   * - ``clock_power_mw``, workload, TT
     - at most 6.5 mW
     - 6.16 mW
     - 5.05 mW (6.06 at the same energy per cycle)
   * - Standard-cell power at full load
     - at most 22.0 mW
     - 21.21 mW
     - 17.47 mW
   * - Idle power
     - at most 15% of full load
     - 2.9% (0.612 mW)
     - 3.1%
   * - Standard-cell area
     - at most 10,611 um2
     - 10,120 um2
     - 10,106 um2
   * - Starting utilization
     - 50% within 2 points
     - 50.4%
     - 50.3%
   * - SLVT share
     - at most 35%
     - 6.4%
     - 3.0%
   * - IR drop VDD, VSS
     - at most 3%, macros at 9.6 and 3.6 mW
     - 1.47%, 1.91%
     - 1.26%, 1.60% (8 and 3 mW)
   * - Latest core_clk arrival at SS
     - at most 300 ps
     - 290.5 ps
     - 283.6 ps
   * - Slowest clock-network pin at SS (tree stage)
     - at most 60 ps
     - 54.1 ps of 17,282 pins
     - 59.4 ps
   * - Slowest register clock pin at TT (sign-off)
     - at most 60 ps
     - 37.1 ps
     - 37.7 ps
   * - core_clk skew (own check), sign-off's figure
     - reported (1.4: 27 ps)
     - 65.5 ps; 57.9 ps
     - 54.5 ps
   * - What the clock takes from register paths within 60 ps
     - at most 45 ps
     - 19.8 ps on average, 40.8 ps at most (200 endpoints)
     - \-
   * - core_clk buffers on four placements
     - within 10%, each at most 6.2 mW estimated
     - 297, 277, 284 and 283 (7.2%), 5.40 to 5.76 mW
     - 297, 280, 291 and 284 at 1.0 GHz
   * - Spare groups
     - 50, every cell within 30 um, every spare reached
     - 50, 1,050 spares; farthest cell 29.7 um; every spare reached
     - 50, 26.8 um
   * - Port register skew at SS
     - at most 5% of the period (41.7 ps)
     - 26.1 ps
     - 27.1 ps

The cell area grew by 14.5 um2 (0.14%) over 1.5's, with no new pipeline
register: registers -5.8 um2 (sizes), hold buffers +12.8 um2 (1,969 against
1,813), other logic +9.8 um2 (mapping for speed), and buffers and inverters
-2.4 um2, counted by cell kind over the final databases of r22 and r25.

The clock power of 6.16 mW is 1.6% over 1.5's 5.05 mW at the same energy per
cycle, and the tree stage's estimate of both clocks (5.40 mW) read 12.3% under
it, more than the 4 to 8% of the earlier trees, so the placement check's bar
of 6.2 mW has about 0.3 mW less room than the review assumed. The standard
cells at full load (21.21 mW) are 1.2% over 1.5's 17.47 mW scaled to
1.2 GHz (20.96 mW), inside the cap of 22.0 mW.

Bench run lengths
-----------------

The RTL is 1.5's, so its cycles per pixel and per burst are unchanged, but
the bench runs cfg_clk at 200 MHz at either grade, so a cfg_clk cycle is 6.0
core_clk cycles at 833 ps against 5.0 at 1000 ps. Each run's core_clk
cycles, as the testbench prints them at its end, in runs r22 and r25:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.5 (r22)
     - 1.6 (r25)
     - Change
   * - ``test=axi,seed=3``
     - 272,925
     - 274,103
     - +0.4%
   * - ``test=backpressure,seed=1``
     - 23,470
     - 23,613
     - +0.6%
   * - ``test=conflicts,seed=2``
     - 37,791
     - 38,157
     - +1.0%
   * - ``test=disparity_40``
     - 65,672
     - 65,812
     - +0.2%
   * - ``test=disparity_44``
     - 65,257
     - 65,344
     - +0.1%
   * - ``test=edges,seed=6``
     - 570,804
     - 571,411
     - +0.1%
   * - ``test=fovea,seed=7``
     - 16,667
     - 16,914
     - +1.5%
   * - ``test=frame_starts,seed=4``
     - 37,936
     - 38,254
     - +0.8%
   * - ``test=registers,seed=8``
     - 9,219
     - 10,988
     - +19.2%
   * - ``test=resets,seed=5``
     - 34,219
     - 34,892
     - +2.0%
   * - ``test=stride,seed=9``
     - 98,880
     - 100,652
     - +1.8%
   * - ``test=workload``
     - 64,851
     - 64,997
     - +0.2%

Eleven runs are within 2% of 1.5's, ``resets`` at +1.97%, and the runs with
more register traffic grew the most. The ``registers`` run is 19.2% longer in
core_clk cycles: it moves no pixel and is paced by the register port's
handshakes on cfg_clk, and in time it is 0.7% shorter (9,153 ns against
9,219 ns). The limit of 2% on every run is therefore met by the RTL, whose
share of every change is nil, but not by the ``registers`` run as counted in
core_clk cycles, which the release lists as unmet.

Paths
-----

The worst setup path at SS runs from ``u_front.u_walker.w_y[1]`` to
``u_front.u_interp_l.g_axis[1].m1_across[21]`` as in 1.5, now with 724 ps of
data in 20 cells against 852 ps in 24, and its clock costs it 26 ps after the
common-path credit (launch at 265.5 ps, capture at 227.5 ps). The worst hold
at FF, +5.2 ps, is a shift link in a crossbar queue
(``g_eye[1].g_parity[0].u_queue.entry[1][65]`` to ``entry[3][63]``'s SI),
as 1.5's was (+4.6 ps, ``entry[3][29]`` to ``entry[0][29]``'s SI).
The stall broadcast keeps +55.0 ps from ``miss_flag`` to the stage gates, and
the east outputs +40.6 ps.

``make hold_report`` counts 951 hold buffers into the SRAMs, 179 on shift
links and 839 on other paths, 1,969 in all (1.5: 956, 160, 697). The
specification's section Clocking gives the causes of the two classes more
than a tenth over 1.5's.

Ports and views
---------------

The mean core_clk arrival at the port registers is 243.6 ps at SS, 184.8 ps
at TT and 152.4 ps at FF (1.5: 234.9, 178.4 and 147.5 ps), and the 361 port
registers lie within 26.1, 20.2 and 17.2 ps of it. ``make views_compare``:
neither view reads more slack than the block at any of the 335 ports; the
slow view reads up to 21.2 ps less setup and 19.6 ps less hold slack, the
fast view up to 12.4 and 12.1 ps less. The LEF abstract is byte for byte
1.3's. ``make pins_frozen`` against 1.3's routed DEF, from a build of
77bc44b, passed the frozen check (4 of 4 items) on the identical layout of
run r24's trial. The DRC sample held 99,304 stock markers in 16 rules, among
them 11 of GATE.S.1 inside the cells, a class that 1.5's sample did not hit.

The farthest cell of the function lies 29.7 um from a full spare group,
0.3 um inside the limit (1.5: 26.8 um), on the east edge beside the right
output queue, so this target has almost no margin left on this placement.

New and changed checks seen failing
-----------------------------------

Each was run once on a bad input, on the same build, before this run::

    $ make own_idle_power_fault      # the idle window at 1.0 GHz
    idle_power: idle window simulated with a core_clk period of 1000.0 ps
    idle_power: FAIL idle simulation ran core_clk at 1000.0 ps, not the grade's 833.0 ps

    $ make own_throughput_fault      # the memory at 400 cycles
    throughput: FAIL BENCH FAIL workload: 1 error(s) (exit 0) with 739.4 pixels per eye in
      1,000 cycles over 84079 cycles, 887.6 Mpx/s at 0.833 ns, read latency 400 cycles (333 ns)

Run without ``+core_period_ns``, the power bench stops with ``POWER_TB FAIL
no core_clk period given``, and run without the bound module, the
throughput check fails with ``the memory's latency of 120 cycles was not
applied``. At 100 cycles the throughput check gives
967.6, the testbench's own workload figure, so the bound module changes
nothing but the latency.

Not checked
-----------

The macros' timing, power and drop rest on their typical-only models and are
estimates. The tree stage's power estimate is calibrated by one more tree
only. The picture ``runs/img/routed_r25.png`` is this run's
``reports/6_final_small.png`` (``make picture``).
