r33: closing run of 1.7 with the clock's share repaired
=======================================================

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of 3a791cb, eight
threads, into an empty build folder, about 70 minutes with the own checks.

::

    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  goals        6 of 6 items passed, 0 s
    clock_cost: PASS the clock takes 17.2 ps on average and 38.5 ps at most from 36 register paths within 60 ps of failing, at u_filter_right.f2_top[8]$_DFFE_PP_/D; limit 45 ps
    own_checks: 15 of 15 pass

The record went into ``runs/signoff.csv``: setup +47.6 ps, hold +4.4 ps,
``power_mw`` 108.809 mW, 47,659 synthesized cells, cell area 10,127.9 um2.
Against r30's record only ``power_mw`` (108.803) and the wire length
(561,959 um, now 561,958) changed.

What changed
------------

The synthesized netlist and the routed database ahead of the ECO stage are
byte for byte r30's. The ECO stage made the seven changes of the trial r32,
in the same order, and the routed block's clock share went from 52.0 to
38.5 ps:

::

    eco: round 1 repairs clock_cost, hold, shift_hold
    eco: the clock takes 52.0 ps from u_filter_right.f1_fx[0]$_DFFE_PP_/QN to u_filter_right.f2_top[6]$_DFFE_PP_/D; u_filter_right.clockgate$_6 (ICGx4_ASAP7_75t_L, 40.6 ps) made ICGx4_ASAP7_75t_SL
    ...
    eco: the clock takes 44.3 ps from u_filter_right.f1_fx[0]$_DFFE_PP_/QN to u_filter_right.f2_top[6]$_DFFE_PP_/D; clock_l35308 (BUFx8_ASAP7_75t_SL, 40.0 ps) made BUFx12_ASAP7_75t_SL
    eco: round 1 has 0 router violations, 0 antenna violations, 0 unrouted nets

Beside the seven clock cells, the final netlist differs from r30's in four
west input buffers (``m_axi_rdata[101]``, ``[106]``, ``[38]`` and
``m_axi_rvalid``) that the hold repair made hold cells. The port budgets
count from the mean clock arrival at the port registers, which moved from
240.9 to 239.6 ps at SS with the faster branch. The hold repair's 35 buffers
are those of r30.

.. list-table:: Sign-off figures, r30 against r33
   :header-rows: 1

   * - Figure
     - r30 (7090925)
     - r33 (3a791cb)
   * - Clock's share, worst and mean (paths within 60 ps, flow's extraction)
     - 52.0 ps, 21.8 ps (41 paths)
     - 38.5 ps, 17.2 ps (36 paths)
   * - Setup at SS, hold at FF
     - +47.6 ps, +4.4 ps
     - +47.6 ps, +4.4 ps
   * - Worst setup path
     - ``u_front.u_mesh_fetch.request_address_l[9]`` to ``[38]``
     - the same
   * - ``power_mw``, ``clock_power_mw``
     - 108.803 mW, 6.023 mW
     - 108.809 mW, 6.030 mW
   * - Full load: standard cells, block (``idle_power``)
     - 21.144 mW, 28.433 mW
     - 21.150 mW, 28.440 mW
   * - Idle share
     - 3.0%
     - 3.0%
   * - Latest core_clk arrival at SS
     - 289.7 ps
     - 289.8 ps
   * - core_clk skew, own check and sign-off
     - 85.7 ps, 53.6 ps
     - 85.7 ps, 53.4 ps
   * - Mean arrival at the port registers, SS, TT and FF
     - 240.9, 183.3, 151.7 ps
     - 239.6, 182.6, 151.4 ps
   * - Port register skew, SS, TT and FF
     - 23.4, 20.8, 19.3 ps
     - 24.7, 21.5, 19.7 ps
   * - Clock slew at TT
     - 39.9 ps
     - 39.9 ps
   * - Hold buffers (SRAM, shift, other)
     - 807, 155, 1,034
     - 807, 155, 1,034
   * - SLVT share
     - 9.7%
     - 9.7% (5,246 of 54,013)
   * - IR drop VDD, VSS
     - 1.37%, 1.69%
     - 1.37%, 1.69%
   * - DRC stock markers
     - 99,008
     - 98,975
   * - ``clock_placements`` bar (ratio)
     - 6.129 mW (0.943)
     - 6.123 mW (0.942)

Every macro stays within 0.1% of its prediction (``macro_power``), and
``macro_clocking`` again finds each macro clocked in exactly its 8,267 reads
and 2,564 writes. The mutants are as in r30: 29 of 30 caught, the survivor
1.6's ``fetch_active`` stuck at 0 in the mesh fetch.

Checked after the run on the same build: ``make pins_frozen`` against 1.3's
routed DEF (a build of 77bc44b) passed 4 of 4, and the LEF abstract is byte
for byte 1.3's. Both timing views compared with the block within 1.0 ps
inside the run.

Not rerun here: the fault targets of the own checks, which r30 ran on the
same flow. The ``clock_cost`` check was seen failing on r30's own paths
report (52.0 ps).
