r30: closing run of 1.7
=======================

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of 7090925, eight
threads, into an empty build folder, about 60 minutes with the own checks.

::

    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    goals: power_mw 108.81 (at most 125), clock_power_mw 6.0243 (at most 6.5), period_ns 0.833 (at most 0.8334)
    own_checks: 14 of 14 pass

The record went into ``runs/signoff.csv`` (setup +47.6 ps, hold +4.4 ps,
``power_mw`` 108.803 mW, 47,659 synthesized cells, cell area 10,127.9 um2).
The routed netlist is the same as that of the trial build on the same flow
(run r28's latency rounds) byte for byte but for the one driver that the
second slew repair enlarged (run r29).

Power
-----

.. list-table:: Full load (cycles 8,000 to 10,000 of the workload frame) and
   the sign-off workload, typical corner, mW
   :header-rows: 1

   * - Figure
     - 1.6 (r25)
     - Predicted (r27)
     - 1.7 (r30)
   * - Full load, standard cells
     - 21.210
     - 21.104
     - 21.144
   * - Full load, macros
     - 33.635
     - 7.289
     - 7.290
   * - Full load, block
     - 54.846
     - 28.393
     - 28.433
   * - Idle, standard cells (share of full load)
     - 0.612 (2.9%)
     - \-
     - 0.628 (3.0%)
   * - ``power_mw`` (84.0 assumed)
     - 136.816
     - 109.048
     - 108.803
   * - ``clock_power_mw``
     - 6.157
     - \-
     - 6.023

Every macro is within 0.1% of its prediction at full load (``macro_power``),
with 1.6's access counts. The macro clock pins take 5.95 mW at full load
against 32.29 mW. The standard cells were predicted 0.106 mW lower for the
gates in place of the buffers beside the macro pins; the cells around the
macro clocks came 0.109 mW lower, and all standard cells 0.067 mW lower,
since the tree and the hold repair differ from 1.6's throughout. The
specification's section Power has the tables by kind, unit and macro.

Clock tree
----------

278 core_clk buffers (1.6: 283), 7 third-level buffers under a root fan-out
of up to 8, and 24 latency rounds, which took the latest arrival at the tree
stage from 304.3 to 296.9 ps. Routed: latest arrival 289.7 ps at SS
(``u_front.u_mesh_fetch.buffer_data[110]``), core_clk skew 85.7 ps by the own
check and 53.6 ps by the sign-off command, clock slew at TT 39.9 ps, mean
arrival at the 362 port registers 240.9, 183.3 and 151.7 ps at SS, TT and FF
(1.6: 243.6, 184.8, 152.4) and port register skew 23.4, 20.8 and 19.3 ps.
``clock_placements``: 300, 282, 284 and 278 buffers on the placements of 1.0,
1.2, 1.6 and 1.7 (7.9% apart), estimates 5.47 to 5.68 mW, and this build's
estimate 5.680 mW over its sign-off figure 6.023 mW gives a ratio of 0.943 and
a bar of 6.129 mW.

Macro taps, from the tree stage's log and report:

.. list-table::
   :header-rows: 1

   * - Macro
     - Tap net (arrival), distance
     - Lead at SS
     - Lead at FF
   * - bank 0
     - ``clock_l25274`` (201.8 ps), 14.4 um
     - 12.3 ps
     - 6.6 ps
   * - bank 1
     - ``clock_l25278`` (188.3 ps), 14.4 um
     - 19.7 ps
     - 12.3 ps
   * - bank 2
     - ``clock_l25278`` (188.3 ps), 14.8 um
     - 21.7 ps
     - 12.3 ps
   * - bank 3
     - ``clock_l25282`` (178.1 ps), 11.3 um
     - 27.9 ps
     - 14.7 ps
   * - bank 4
     - ``clock_l35307`` (147.5 ps), 21.6 um
     - 48.1 ps
     - 27.4 ps
   * - bank 5
     - ``clock_l25300`` (197.1 ps), 11.0 um
     - 19.4 ps
     - 11.3 ps
   * - bank 6
     - ``clock_l35313`` (148.8 ps), 57.2 um (none within 40 um was early
       enough)
     - 41.8 ps
     - 23.6 ps
   * - bank 7
     - ``clock_l25300`` (197.1 ps), 10.0 um
     - 25.1 ps
     - 16.2 ps
   * - mesh left
     - ``clock_l25274`` (201.8 ps), 13.0 um
     - 18.2 ps
     - 10.6 ps
   * - mesh right
     - ``clock_l25274`` (201.8 ps), 13.3 um
     - 21.1 ps
     - 13.1 ps

The gate's enable is launched by the macro's pin register and checked at the
gate, which the tap clocks ahead of the registers, so it has nearly a whole
period; no such path is among the worst.

Paths
-----

.. list-table::
   :header-rows: 1

   * - Path
     - 1.6 (r25)
     - 1.7 (r30)
   * - Worst setup at SS
     - +34.8 ps, ``u_front.u_walker.w_y[1]`` to the left interpolator's M1
     - +47.6 ps, ``u_front.u_mesh_fetch.request_address_l[9]`` to
       ``request_address_l[38]``
   * - Worst hold at FF
     - +5.2 ps, a crossbar queue's shift link
     - +4.4 ps, ``u_cache.u_axi.queue_data[1][124]`` to ``queue_data[1][127]``
       (a shift link)
   * - Stall broadcast (``miss_flag`` to the stage gates)
     - +55.0 ps
     - +99.3 ps (flow's extraction)

Hold buffers (``make hold_report``): 807 into the SRAMs (at most 1,046; 1.6:
951), 155 on shift links (179) and 1,034 on other paths (839). The class of
other paths is 23% over 1.6's: counted by end pin on the first 1.7 build, the
read crossbar's delivery queue entries took 354 buffers against 2 in 1.6,
because at FF the bank data registers of banks 1, 2 and 5, which load them,
are clocked 6 to 9 ps earlier than in 1.6 on the new tree while the queue
entries are not (run r28). Fewer buffers into the SRAMs follow from the
macros' larger leads at FF.

The one miss
------------

The paths report's measure of what the clock takes from register paths that
end within 60 ps of failing at SS reads 21.8 ps on average over 41 paths and
52.0 ps at most, against the 45 ps of the timing budget (1.6: 40.8 ps):

::

    clock_cost registers endpoints 41 within 60 ps, mean 21.8 ps, largest 52.0 ps at u_filter_right.f2_top[6]$_DFFE_PP_/D

The launch register ``u_filter_right.f1_fx[0]`` is clocked at 272.5 ps
through a third-level BUFx8 with five loads (25.7 fF, 40.0 ps), and the
capture register at 208.5 ps (early, with the derate) through a third-level
BUFx6f with three (13.9 fF, 25.2 ps). The third level's bound, which 1.7
needed for its slew, left its groups uneven. The path meets setup by +48.3 ps.
The own check ``clock_cost`` (dd695f2) was written after this run and fails
on it, so the item stands in ``signoff/pending``.

One fix was tried on the same placement and dropped: rounds at the tree stage
that give the slowest cell of the launch register's own clock path one size
more while a path loses more than 40 ps (6f8b52f). The routed worst went to
48.3 ps at ``u_front.u_fill_ahead.box_enable[0]``, still over, the latest
arrival rose to 296.7 ps, and with aims of 35 and 32 ps the tree stage failed
its slew limit (62.2 ps), so the rounds were reverted (e5fd53f). A fix needs
the third level's groups balanced by their delay, or the measure repaired on
the extracted parasitics in the repair stage, and another closing run.

Checks seen failing
-------------------

Each new or changed own check was run once on a bad input, on r30's build
unless named:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``macro_clocking``
     - 1.6's routed netlist (r25)
     - FAIL, 10 faults, 3,664 edges without an access on bank 0
   * - ``macro_clocking``
     - ``make own_macro_clocking_fault``: bank 3's gate enabled by its
       ``we_in``
     - FAIL, 1,039 accesses without an edge
   * - ``macro_power``
     - ``make own_macro_power_fault``: the prediction at 0.8
     - FAIL, 10 of 10 macros more than 5% off
   * - ``idle_power`` (new caps)
     - 1.6's routed block and activity (r25)
     - FAIL, 54.81 mW at full load against 40.0
   * - ``idle_power``
     - ``make own_idle_power_fault``: the idle window at 1.0 GHz
     - FAIL
   * - ``clock_placements`` (new bar)
     - ``make own_clock_placements_fault``: the sign-off figure 30% higher
     - FAIL, every tree over a bar of 4.715 mW
   * - ``hold_buffers``
     - ``make own_hold_buffers_fault``: a cap of zero
     - FAIL
   * - ``schedule``
     - ``make own_schedule_fault``: the first mesh address after each core
       reset one cycle late
     - FAIL, 11 of 12 runs differ, the workload's first at its AR line
   * - ``clock_cost``
     - r30's own paths report
     - FAIL, 52.0 ps (passes on 1.6's r25, 40.8 ps)

The frozen check of the pins against 1.3's routed DEF (``make pins_frozen``,
a build of 77bc44b) passed 4 of 4 on r30's layout, the LEF abstract is byte
for byte 1.3's, and both timing views compared with the block without any
port reading more than 1 ps optimistic. The sign-off command drew 30 mutants
over all modules and caught 29; the survivor is 1.6's number 5, now drawn as
6 (``fetch_active`` stuck at 0 in the mesh fetch). The mutants drawn in the
changed wrappers (the gate's clock inverted, its output stuck at 0 or
inverted) were caught. A mutant that left a macro's gate open in idle cycles
would change only power, which no bench run sees; ``macro_clocking`` is the
test that catches it.
