r36: closing run of release 1.8
===============================

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of f8bfade into an
empty build folder, eight threads: the whole flow from synthesis, the views,
the sign-off command with the record flag and the own checks. About
75 minutes. The flow's stages reproduce trial tr4 of run r35 figure for
figure.

Sign-off
--------

::

    FAIL  goals        5 of 6 items passed, 0 s
            fail clock_power_mw: 7.2863 (at most 6.5)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hamilton_wrp (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, among them timing in both modes at every corner,
the clocks (port registers within 12.7 ps of the mean), equivalence, the
bench, coverage, the mutants (29 of 30, the survivor as in r30), DRC, LVS
and the drop. The record in ``runs/signoff.csv`` is this run's.

.. list-table:: Sign-off figures, 1.7 (r33) against 1.8 (r36)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.7 (r33)
     - 1.8 (r36)
   * - Setup at SS, hold at FF
     - +47.6 ps, +4.4 ps
     - +35.6 ps, +4.9 ps
   * - Worst setup path (flow's paths report)
     - ``u_front.u_mesh_fetch.request_address_l[9]`` to ``[38]``
     - ``u_frame_control.mesh_stride[9]`` to
       ``u_front.u_mesh_fetch.request_address_r[39]``, launch 244.8 ps,
       capture 211.6 ps early, 27.7 ps in the flow's timing
   * - Worst hold path
     - a shift link
     - a shift link, ``status_axi_error_count[14]`` to
       ``axi_error_count[10]``, 5.2 ps in the flow's timing
   * - ``clock_power_mw``, ``power_mw``
     - 6.030 mW, 108.809 mW
     - 7.286 mW, 110.133 mW
   * - Sign-off skew, port skew
     - 53.4 ps, 24.7 ps
     - 29.9 ps, 12.7 ps
   * - Mean arrival at the registers, SS, TT, FF (sign-off)
     - 239.6, 182.6, 151.4 ps
     - 235.7, 181.4, 152.4 ps
   * - Standard-cell area, placed cells
     - 10,128 um2, 54,013
     - 10,216 um2, 54,283
   * - IR drop, worst rail
     - 1.69%
     - 1.80%
   * - DRC stock markers
     - 98,975
     - 100,078

Own checks
----------

Twelve of the seventeen own checks passed. The five that failed are the
release's misses, and each stands in ``signoff/pending`` with its figure::

    clock_cost: PASS the clock takes 33.3 ps at most from the register paths within 60 ps of failing at SS before the ECO stage, limit 40 ps; after it 33.3 ps; 0 clock-share repair steps
    clock_skew: FAIL routed before the ECO stage 48.0 ps (limit 40.0 ps), after it 48.0 ps; tree 49.0 ps (limit 35.0 ps) from u_cache.u_axi.m_axi_araddr[3]$_DFFE_PP_/CLK to u_frame_control.source_base[34]$_DFFE_PP_/CLK; late spread 39.8 ps over 15250 registers; tree hold skew -43.5 ps
    clock_reference: FAIL mean arrival 236.6 ps at SS, 152.6 ps at FF against 1.7's 240.6 and 151.6 within 5 ps; 5 of 10 macros short of their lead
    clock_placements: FAIL ... structural counts 7.9% apart (limit 10%), skew over 35 ps on 4, delay cells over their prediction on 0 (none), power over 6.084 mW on 4
    idle_power: FAIL idle 0.662 mW is 2.9% of full load 22.540 mW, limit 15%; full load 22.540 mW in the standard cells (limit 21.6) and 29.830 mW with the macros (limit 40.0)
    hold_buffers: FAIL into the SRAMs 840, shift links 141, port inputs 324, other functional paths 451, total 1756; ... over: into the SRAMs, port inputs, total

``clock_insertion`` (latest arrival 271.8 ps), ``utilization`` (50.4%),
``slvt_share`` (10.6%), ``macro_clocking``, ``macro_power`` (within 0.1%),
``throughput`` (960.4 at 120 cycles), ``schedule`` (12 runs alike with
1.6's, whose RTL 1.7 and 1.8 share but for the SRAM gates), ``scan_shift``,
``reset_xcheck``, ``spare_cells`` (farthest cell 26.6 um) and
``spare_reach`` passed.

.. list-table:: Macro leads, routed (own clock report)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - 1.7 SS
     - 1.7 FF
     - 1.8 SS
     - 1.8 FF
   * - Bank 0
     - 13.0
     - 6.8
     - 35.1
     - 23.9
   * - Bank 1
     - 20.4
     - 12.8
     - 24.9
     - 16.6
   * - Bank 2
     - 21.1
     - 12.0
     - 11.1
     - 0.9
   * - Bank 3
     - 27.2
     - 14.4
     - 33.6
     - 20.3
   * - Bank 4
     - 50.6
     - 28.9
     - 25.6
     - 13.7
   * - Bank 5
     - 19.4
     - 11.6
     - 7.9
     - 6.6
   * - Bank 6
     - 47.5
     - 27.4
     - 48.9
     - 28.9
   * - Bank 7
     - 24.7
     - 15.6
     - 39.4
     - 23.8
   * - Mesh memory, left
     - 19.7
     - 11.8
     - 12.2
     - 8.5
   * - Mesh memory, right
     - 22.9
     - 14.4
     - 18.5
     - 12.1

All figures in ps. The taps of banks 2, 4 and 5 and both mesh memories
landed on second-level nets, since the one-tap-to-a-net rule moved them off
the third-level nets that the others took, and no tap buffer size could make
up 15 to 30 ps. Those leads cost the hold repair 33 buffers more into the
SRAMs than 1.7's 807, while the shift and register classes fell by 276
(155 to 141, 713 to 451).

Checked after the run on the same build: ``make pins_frozen`` against 1.3's
routed DEF (a build of 77bc44b), and the LEF abstract, byte for byte the one
that builds of 1.7 (165e295) and of 1.3's ECO layout (77bc44b) write.
Both passed: the frozen check 4 of 4.

Fault targets
-------------

Each own check's fault target ran on this build after the run, and each of
these thirteen saw its check fail on its bad input: ``own_clock_cost_fault``
(52.0 ps and a clock-share step written into copies of this build's report
and log), ``own_clock_skew_fault`` (a limit of 1 ps),
``own_clock_reference_fault`` (every FF lead raised by 100 ps),
``own_clock_placements_fault``, ``own_hold_buffers_fault``,
``own_hold_buffers_total_fault``, ``own_idle_power_fault``,
``own_macro_clocking_fault``, ``own_macro_power_fault``,
``own_schedule_fault``, ``own_spare_cells_fault``, ``own_spare_reach_fault``
and ``own_throughput_fault``. ``own_spare_used_fault`` did not run: it needs
the spare list of a metal-only change, and 1.8 is none. The changed checks
were also seen failing on 1.7's own routed database, rerun through 1.8's ECO
stage (run r35): ``clock_cost`` at 52.0 ps with seven clock-share steps,
``clock_skew`` at 73.0 ps routed and 74.0 ps at the tree stage, and
``hold_buffers`` at 1,996 buffers.

Not run here: the release bars, which cannot pass with items in
``signoff/pending``.
