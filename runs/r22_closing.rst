r22: closing run of release 1.5
===============================

``make signoff SIGNOFF_RECORD=1 RUN=r22`` on a clean checkout of commit
a798eef into an empty build folder, eight threads, 65 minutes. It
built the block from 1.4's RTL to the GDS and views with the clock tree of
run r20, the spare stage held at 50 groups and the spare gates' flag kept
through the tree stage (run r21), ran the sign-off command with ``--record``
and then the nine own checks::

    figures: bench_eye_mpix_per_s=967.6 bench_cycles=64252 synth_cells=47273 die_area_um2=46073
      core_area_um2=44188 cell_area_um2=10106 wire_length_um=5.4199e+05 power_mw=114.19 period_ns=1
      setup_slack_ns=0.072242 hold_slack_ns=0.004608 timed_endpoints=68278 exceptions=14
      excepted_endpoints=1132 max_delays_ns=1
    PASS  clocks       16 of 16 items passed, 1220 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 148 s
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    clock_insertion: PASS latest arrival 283.6 ps (core_clk, u_cache.u_fill.write_data[300]$_DFFE_PP_/CLK),
      limit 350 ps, target 300 ps; skew cfg_clk 7.0 ps, core_clk 54.5 ps
    clock_placements: PASS this build: 284 buffers, 4.810 mW; 1.0 (787bc81): 297 buffers, 4.760 mW;
      1.2 (dec4f3d): 280 buffers, 4.750 mW; 1.4 (6059381): 291 buffers, 4.880 mW; counts 6.1% apart
      (limit 10%), power over 5.45 mW on 0 (none)
    idle_power: PASS idle 0.535 mW is 3.1% of full load 17.470 mW, limit 15%
    spare_cells: PASS 50 of 50 groups full, 0 tie and output faults, farthest cell of the function
      26.8 um from a full group (u_cache.u_fill.write_data[159]$_DFFE_PP_), limit 30 um
    spare_reach: PASS 1050 spare outputs in 50 groups wired, 0 used spares left out, 0 router
      violations, 0 unrouted nets
    own_checks: 9 of 9 pass

The record (15 figures) is in ``runs/signoff.csv``. The four placements of
the clock check are byte for byte those of run r20 (A, B and D built again
from their commits in the build folder, C this build's).

Figures against the release's targets
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - 1.5 (r22)
     - 1.4 (r17)
   * - Spare groups, spares
     - 50 groups of 1.2's kinds
     - 50, 1,050; every cell within 26.8 um of a full group; every spare
       output reached in the routed trial
     - 48, 1,008
   * - ``clock_power_mw``, workload, TT
     - at most 5.9 mW
     - 5.05 mW
     - 5.58 mW
   * - Latest core_clk arrival at SS
     - at most 300 ps
     - 283.6 ps
     - 286.4 ps
   * - core_clk buffers on four placements
     - within 10%, each at most 5.45 mW estimated
     - 280 to 297 (6.1%), 4.75 to 4.88 mW
     - 289 and 300 on two; 385 and 438 on the others
   * - Slowest register clock pin at TT (sign-off)
     - at most 60 ps
     - 37.7 ps
     - 42.7 ps
   * - Slowest clock-network pin at SS (tree stage)
     - at most 60 ps
     - 59.4 ps of 17,251 pins
     - \-
   * - Setup at SS, hold at FF (both modes)
     - at least 0
     - +72.2 ps, +4.6 ps
     - +94.2 ps, +3.7 ps
   * - Port register skew at SS
     - at most 50 ps
     - 27.1 ps
     - 17.4 ps
   * - Throughput
     - at least 841 Mpx/s
     - 967.6 (955.4 at least in the fixed-disparity runs)
     - 967.6
   * - IR drop VDD, VSS
     - at most 3%
     - 1.26%, 1.60%
     - 1.15%, 1.60%
   * - SLVT share
     - at most 35%
     - 3.0%
     - 3.8%
   * - Idle power
     - at most 15% of full load
     - 3.1% (0.535 mW against 17.470 mW)
     - 3.5%
   * - Starting utilization
     - 50%
     - 50.3%
     - 50.3%
   * - Power, workload, TT
     - \-
     - 114.19 mW
     - 114.67 mW

Clock power came in at 5.05 mW against an estimate of 4.81 mW for both
clocks at the tree stage, 5.0% over it, as the calibration of 4 to 8% on the
earlier trees predicts (run r21, with the spare gates sized down, read 5.03
against 4.85 mW).
The latest arrival of the tree stage's estimate with the platform's clock wire
(292.1 ps) read 7 ps above the routed figure.

The tree
--------

The tree stage's report (``reports/4_1_clock_slow.txt`` and
``4_1_clock_typical.txt``)::

    clock core_clk buffers 284 ungated 18 root 246 stage 0 macro 20
    clock core_clk gate ICGx4_ASAP7_75t_L 1031
    clock core_clk gate ICGx5_ASAP7_75t_L 5
    clock core_clk made ungated leaf 9 upper 6 chain 3
    clock core_clk made root leaf 205 upper 38 chain 3
    clock core_clk made macro leaf 10 upper 0 chain 10
    clock core_clk latest_arrival_ps 292.1 at u_cache.u_fill.write_data[362]$_DFFE_PP_/CLK
    clock core_clk port_registers 362 mean_ps 250.9 spread_ps 63.4 off_mean_ps 37.1
    scan shift_links 15867 crossing_leaf_nets 1303
    clock core_clk power_mw 4.746 buffers 2.778 gates 1.968
    clock_group power_mw 4.810

The own levels are 77 leaf buffers, 145 first-level buffers (128 over gates,
17 over leaf buffers), 19 second-level, 4 third-level and the root buffer;
57 gates got 58 copies. The slew repair resized 20, 12, 7, 5 and 2 drivers
and then none, and the stage's measurement read 59.4 ps at the slowest of
17,251 clock-network pins at SS. Every macro tapped a net within 40 um (7.7
to 36.0 um), and the macros lead their input registers by 13 to 31 ps at SS
and 7 to 21 ps at FF (``reports/4_1_clock_fast.txt``).

Paths
-----

The worst setup path at SS runs from ``u_front.u_walker.w_y[1]`` to
``u_front.u_interp_l.g_axis[1].m1_across[21]`` (24 cells, data 852 ps in the
flow's own extraction): its launch clock arrives at 266.0 ps and its capture
clock at 226.0 ps, so the clock costs it 40 ps, as 1.4's worst path lost 41
ps to its clock with 850 ps of data. The worst hold at FF, +4.6 ps, is a
shift link inside a crossbar queue (``entry[3][29]`` to ``entry[0][29]``'s
SI), against a shift link into ``u_axi.mesh_beat_valid`` at +3.7 ps in 1.4.

``make hold_report`` on this layout counts 956 hold buffers into the SRAMs,
160 on shift links and 697 on other paths, 1,813 in all (1.2: 705, 145, 720;
1.4: 855, 194, 764). The specification's section Clocking gives the causes of
the two classes more than a tenth over 1.2's: the macros' clocks lead their
input registers by less at FF on the own levels (+36%), and the crossing
shift links, though fewer, see a later capture clock (+10%).

Ports and views
---------------

The mean core_clk arrival at the port registers, as the sign-off command's
clocks check reads it, is 234.9 ps at SS, 178.4 ps at TT and 147.5 ps at FF
(1.4: 250.8, 190.6 and 158.4 ps; 1.3: 281.1, 211.2 and 172.3 ps), and the 361
port registers lie within 27.1 ps of it at SS, 24.0 ps at TT and 22.1 ps at
FF. ``make views_compare`` on this build: neither view reads more slack than
the block at any of the 335 ports; the slow view reads up to 28.4 ps less
setup and 20.6 ps less hold slack, the fast view up to 16.3 and 13.1 ps less.
The LEF abstract is byte for byte 1.3's (and 1.4's). ``make pins_frozen``
against 1.3's routed DEF, from a build of 77bc44b, passed the sign-off
command's frozen check (4 of 4 items: ports, pins, pin order, outline).
