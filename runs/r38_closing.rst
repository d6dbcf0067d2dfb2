r38: a tree balanced within the clock power goal, and the closing run of release 1.8
===================================================================================

Run r36 gave SIGNOFF FAIL on one item, the clock power goal: 7.29 mW
against 6.5 mW (1.7: 6.03 mW). This run finds where the balance spent the
power, tries a fourth approach to the balance on 1.7's placement that keeps
the tree under the goal, and closes release 1.8 with it from a clean
checkout.

Cause
-----

Every clock cell of core_clk on r36's and 1.7's tree stage databases was
timed at the typical corner with the tree report's default activity (every
net toggling every cycle, every gate open), by a scratch script of the same
commands as the tree report, which is not kept. Of the 1.14 mW that r36's
tree adds to 1.7's estimate:

.. list-table:: Where r36's tree spent its power, against 1.7's (estimate)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Change
     - Cells
     - Power
     - Share
   * - Stage gates made ICGx8DC (137 in SLVT, 31 in LVT) from ICGx4 in LVT
     - 168
     - +0.35 mW
     - 31%
   * - Delay cells (94 BUFx3 in SLVT, 4 others)
     - 98
     - +0.38 mW
     - 34%
   * - Own-level buffers enlarged for the late branches
     - 244
     - +0.32 mW
     - 28%
   * - Other gate sizes, the builder's buffers and the macro stubs
     - \-
     - +0.08 mW
     - 7%

The ICGx8DC is the costly cell. Its clock pin takes 5.75 fF against 2.13 fF
for an ICGx2 to ICGx5 (SS Liberty), and it draws about 2.2 uW more than the
ICGx4 that it replaces. Each one that the balance picked to speed a late
gate also loaded its first-level net, which slowed the gate's neighbours
there, and the next round then chased them. The delay cells cost about
3.9 uW each, on branches that were more than 6 ps early.

The skew floor. On the tree stage of the trial below, the late arrival of
a register lies 30.5 to 42.8 ps above its early arrival at SS (median
40.3 ps, over 15,260 registers): 5% of derate each way on about 250 ps of
insertion, and the gap of the fastest gate arc and edge on the early path.
The worst pair, ``status_axi_error_count[0]`` to ``m_axi_araddr[7]``, shares
only the root's first cells, whose common-path credit is 3.5 ps:

::

    Clock core_clk
      269.6 source latency u_frame_control.status_axi_error_count[0]$_DFFE_PP_/CLK ^
     -221.8 target latency u_cache.u_axi.m_axi_araddr[7]$_DFFE_PP_/CLK ^
       -3.5 CRPR
    --------------
       44.2 setup skew

Its two late arrivals differ by 7.5 ps and the capture's gap is 40.3 ps.
Even with every late arrival equal, a pair whose common point is the root
loses about 37 ps, so the tree-stage bar of 35 ps cannot be met at this
insertion delay, and the insertion delay is held by the mean-arrival target
(within 5 ps of 1.7's). The routed bar of 40 ps leaves about 3 ps of late
spread between such a pair.

Trials
------

The tree stage of the working tree, on a copy of 1.7's placement (the
``3_4_place`` database of r36's build, which is 1.7's), estimated wires, SS,
four threads (three for G), each a setting or one line changed in a scratch
copy of the flow. Each line names what changed against the trial it names.

.. list-table:: Trials on 1.7's placement, tree stage
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Pairwise skew
     - Late spread
     - Both clocks, estimate
     - Delay cells
   * - r36's stage
     - 49.0 ps
     - 39.8 ps
     - 6.82 mW
     - 98
   * - A: no ICGx8DC in the balance
     - 45.0 ps
     - 19.6 ps
     - 6.07 mW
     - 97
   * - B: A without delay cells
     - 46.1 ps
     - 30.3 ps
     - 5.86 mW
     - 0
   * - C: B with the target at the mean (no 5 ps offset)
     - \-
     - \-
     - \-
     - stage failed: bank 6's gate at 61.1 ps
   * - D: A with delay cells only 10 ps early or more
     - 45.0 ps
     - 20.0 ps
     - 6.00 mW
     - 65
   * - E: A with BUFx2 delay cells alone
     - 44.2 ps
     - 22.8 ps
     - 6.00 mW
     - 72
   * - F: B with SLVT before LVT at a size
     - 44.2 ps
     - 27.2 ps
     - 5.87 mW
     - 0
   * - G: F with BUFx2 delay cells 12 ps early or more
     - 44.2 ps
     - 20.9 ps
     - 5.94 mW
     - 38
   * - H: F with six rounds
     - 44.3 ps
     - 27.4 ps
     - 5.89 mW
     - 0
   * - I: F with a tolerance of 1.0 ps
     - 44.3 ps
     - 27.6 ps
     - 5.89 mW
     - 0

F and G went on through routing, the ECO stage and the finish on eight and
six threads, and the sign-off command's power check (``--only power``) ran
on each:

.. list-table:: Trials F and G routed, against r36
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r36
     - G
     - F
   * - ``clock_power_mw``, sign-off power check
     - 7.29 mW
     - 6.36 mW
     - 6.27 mW
   * - Pairwise setup skew before the ECO stage
     - 48.0 ps
     - 46.6 ps
     - 45.1 ps
   * - Clock's share of near-failing paths before the ECO stage
     - 33.3 ps
     - 34.8 ps
     - 31.4 ps
   * - Setup at SS, hold at FF (flow's final report)
     - +27.7, +5.2 ps
     - +15.1, +5.2 ps
     - +30.2, +5.4 ps
   * - Hold buffers
     - 1,756
     - 1,733
     - 1,677

F was taken. The delay cells of A, D, E and G narrow the late spread but not
the pairwise skew, which the capture's gap sets, and each costs power that
the goal does not leave. SLVT before LVT at equal size costs no clock power
that the estimate sees and narrows both figures a little, since an SLVT cell
has the smaller gap. On the other three placements of ``clock_placements``
the same stage gave:

.. list-table:: Trial F on the placements of ``clock_placements``
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Placement
     - Structural buffers
     - Pairwise skew
     - Late spread
     - Both clocks, estimate
   * - 1.0 (787bc81)
     - 300
     - 41.5 ps
     - 27.0 ps
     - 6.01 mW
   * - 1.2 (dec4f3d)
     - 282
     - 44.1 ps
     - 29.3 ps
     - 5.98 mW
   * - 1.6 (19f5b0f)
     - 284
     - 48.2 ps
     - 29.3 ps
     - 5.72 mW
   * - 1.7 (this build's)
     - 278
     - 44.2 ps
     - 27.2 ps
     - 5.87 mW

Commit f2ab0e6 makes F the tree stage: the balance's gate sizes are ICGx2 to
ICGx5 (the slew repair may still take a gate to ICGx8DC), the delay cells
are gone, and a balanced cell takes SLVT before LVT at equal size. The same
commit, run again on the four placements from a copy of the working tree,
reproduced F figure for figure. The predictions for the closing run were
F's routed figures.

Closing run
-----------

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of 9eb4d9e (f2ab0e6
with the clock power goal's row taken out of the pending list, since the
sign-off command fails a row under which nothing fails) into an empty build
folder, eight threads: the whole flow from synthesis, the views, the
sign-off command with the record flag and the own checks, in 38 minutes.
The tree stage reproduced trial F figure for figure.

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 58 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Sign-off figures, 1.7 (r33), r36 and 1.8 (r38)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.7 (r33)
     - r36
     - 1.8 (r38)
   * - Setup at SS, hold at FF
     - +47.6, +4.4 ps
     - +35.6, +4.9 ps
     - +36.5, +4.5 ps
   * - ``clock_power_mw``, ``power_mw``
     - 6.030, 108.809 mW
     - 7.286, 110.133 mW
     - 6.270, 109.035 mW
   * - Sign-off skew, port skew
     - 53.4, 24.7 ps
     - 29.9, 12.7 ps
     - 27.2, 9.9 ps
   * - Mean arrival at the registers, SS, TT, FF
     - 239.6, 182.6, 151.4 ps
     - 235.7, 181.4, 152.4 ps
     - 235.1, 181.0, 152.0 ps
   * - Standard-cell area, placed cells
     - 10,128 um2, 54,013
     - 10,216 um2, 54,283
     - 10,112 um2, 53,641
   * - IR drop, worst rail
     - 1.69%
     - 1.80%
     - 1.31%
   * - DRC stock markers
     - 98,975
     - 100,078
     - 99,105

The worst setup path of the flow's final report runs from
``u_filter_left.f1_fx[1]`` to ``u_filter_left.f2_top[28]`` (launch 258.1 ps,
capture 217.2 ps early, 30.2 ps), and the worst hold path is a crossbar
queue entry to the next (141.0 ps against 168.6 ps at FF, 5.4 ps). 1.7's
worst were the mesh fetch's address registers and a shift link.

Own checks
----------

Thirteen of the seventeen own checks passed, ``idle_power`` now among them
(standard cells at full load 21.38 mW against 21.6; r36: 22.54). The four
that failed stand in ``signoff/pending``::

    clock_cost: PASS the clock takes 31.4 ps at most from the register paths within 60 ps of failing at SS before the ECO stage, limit 40 ps; after it 31.4 ps; 0 clock-share repair steps
    clock_skew: FAIL routed before the ECO stage 45.1 ps (limit 40.0 ps), after it 45.1 ps; tree 44.2 ps (limit 35.0 ps) ...; late spread 27.2 ps over 15250 registers; tree hold skew -37.3 ps
    clock_reference: FAIL mean arrival 236.2 ps at SS, 152.1 ps at FF against 1.7's 240.6 and 151.6 within 5 ps; 5 of 10 macros short of their lead ...
    clock_placements: FAIL ... structural counts 7.9% apart (limit 10%), skew over 35 ps on 4 ..., delay cells over their prediction on 0 (none), power over 6.085 mW on 0 (none)
    idle_power: PASS idle 0.641 mW is 3.0% of full load 21.380 mW, limit 15%; full load 21.380 mW in the standard cells (limit 21.6) and 28.670 mW with the macros (limit 40.0)
    hold_buffers: FAIL into the SRAMs 849, shift links 126, port inputs 321, other functional paths 381, total 1677; ... over: into the SRAMs

The macro leads at FF, routed, against 1.7's: bank 0 21.8 ps (6.8), bank 1
15.9 (12.8), bank 2 2.9 (12.0), bank 3 19.9 (14.4), bank 4 12.6 (28.9),
bank 5 11.6 (11.6), bank 6 24.7 (27.4), bank 7 16.7 (15.6), left mesh
memory 9.9 (11.8), right 12.4 (14.4). The taps are picked macro by macro,
one to a net, and only three third-level nets lie near the macro row, so
banks 0, 3 and 6 take them and the others take second-level nets.
``clock_insertion`` (latest arrival 266.5 ps), ``utilization`` (50.4%),
``slvt_share`` (8.1%), ``macro_clocking``, ``macro_power``, ``throughput``
(960.4 at 120 cycles), ``schedule``, ``scan_shift``, ``reset_xcheck``,
``spare_cells`` (farthest cell 26.6 um) and ``spare_reach`` passed.

Checked after the run on the same build: ``make pins_frozen`` against 1.3's
routed DEF (a build of 77bc44b), and the LEF abstract, byte for byte the one
that 1.3's ECO layout (77bc44b) and r36 write.

Fault targets
-------------

Each own check's fault target ran on this build after the run, and each of
these thirteen saw its check fail on its bad input: ``own_clock_cost_fault``
(52.0 ps and a clock-share step written into copies of this build's report
and log), ``own_clock_skew_fault`` (a limit of 1 ps),
``own_clock_reference_fault`` (every macro short),
``own_clock_placements_fault``, ``own_hold_buffers_fault``,
``own_hold_buffers_total_fault``, ``own_idle_power_fault``,
``own_macro_clocking_fault``, ``own_macro_power_fault``,
``own_schedule_fault``, ``own_spare_cells_fault``, ``own_spare_reach_fault``
and ``own_throughput_fault``. ``own_spare_used_fault`` did not run: it needs
the spare list of a metal-only change, and 1.8 is none.

Trials of the macro taps after the run
--------------------------------------

Two trials of the tap rule ran after the closing run on 1.7's placement,
through routing, with scratch copies of the tree stage. T1 picked the taps
in order of the macros' lead aims (banks 4 and 6 first) and let a tapped
net take a second tap where its edges were at most 40 ps; T2 also required
a tap within 40 um to give at least the aim less 20 ps, or else took the
nearest net that did. Neither was taken:

.. list-table:: Tap trials against r38, routed
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r38
     - T1
     - T2
   * - Macros short of 1.7's FF lead
     - 5
     - 3 (bank 6 at 5.7 ps at the tree stage)
     - 3 (bank 6 26.3 ps, meshes 10.4 and 13.3 ps)
   * - Hold buffers into the SRAMs, total
     - 849, 1,677
     - 762, 1,608
     - 752, 1,602
   * - Pairwise setup skew before the ECO stage
     - 45.1 ps
     - not read
     - 48.0 ps
   * - Setup at SS (flow's final report)
     - +30.2 ps
     - +21.6 ps
     - +22.6 ps

The second tap on bank 3's third-level net (``clock_l35307``) gave bank 4
its lead, but it slowed the registers below that net, and the setup margin
fell by 8 ps. The SRAM class would pass, but the release's other misses
would not, and setup margin is worth more to the block than 90 hold
buffers, so the rule of r38 stands. T2's stage kept every clock pin under
60 ps on the other three placements.

Not run here: the release bars, which the release run applies.
