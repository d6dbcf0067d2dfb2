Runs
====

One row per layout run that decided something. WNS and TNS are setup at SS
(0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, and hold is at FF, both as
the sign-off command reads them where it ran (r03 to r09, r11 to r14, r16 to r19, r21 to r23, r25, r26,
r29 to r31, r33, r34, r36 to r41) and as the flow
reads them otherwise; a positive WNS is the worst slack. Cells and area are the
sign-off command's placed cells and standard-cell area, without macros, taps
or fill. A dash means the stage was not reached or the figure was not
measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01
     - 8da1e00
     - detailed placement
     - 0.0
     - 0.0
     - \-
     - \-
     - \-
     - 51,258
     - 9,817
     - ``r01_trial_placement.rst``
   * - r02
     - after 4a631d1
     - detailed route
     - +74.9
     - 0.0
     - +15.0
     - 0
     - 1
     - \-
     - \-
     - ``r02_first_route.rst``
   * - r03
     - after feb35e4
     - GDS and views
     - +90.4
     - 0.0
     - +9.3
     - 0
     - 0
     - 63,989
     - 10,938
     - ``r03_routed_partial_signoff.rst``
   * - r04
     - 6595525
     - whole sign-off
     - +90.4
     - 0.0
     - +9.3
     - 0
     - 0
     - 63,989
     - 10,938
     - ``r04_full_signoff.rst``
   * - r05
     - f06ccea
     - whole sign-off, PASS
     - +86.6
     - 0.0
     - +5.4
     - 0
     - 0
     - 54,678
     - 10,243
     - ``r05_signoff_pass.rst``
   * - r06
     - 0782ddf
     - whole sign-off, release bars, PASS
     - +86.6
     - 0.0
     - +5.4
     - 0
     - 0
     - 54,681
     - 10,243
     - ``r06_closing.rst``
   * - r07
     - 84f3a3e
     - release run from a clean checkout, PASS
     - +86.6
     - 0.0
     - +5.4
     - 0
     - 0
     - 54,681
     - 10,243
     - ``r07_release.rst``
   * - r08
     - aa4bc48
     - 1.0 and the 1.1 ECO, whole sign-off with ``--record``, both PASS
     - +86.7 (1.1)
     - 0.0
     - +5.4
     - 0
     - 0
     - 54,811 (1.1)
     - 10,255 (1.1)
     - ``r08_eco_closing.rst``
   * - r09
     - 787bc81
     - release run of 1.0 and 1.1 from a clean checkout, both PASS
     - +86.7 (1.1)
     - 0.0
     - +5.4
     - 0
     - 0
     - 54,811 (1.1)
     - 10,255 (1.1)
     - ``r09_release.rst``
   * - r10
     - 8179e77
     - 1.2, frozen check of the pins against 1.1, FAIL (347 pins moved)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
     - ``r10_pins_moved.rst``
   * - r11
     - 01176aa
     - 1.2 with spare cells, whole sign-off with ``--record``, PASS; pins as 1.1's
     - +66.1
     - 0.0
     - +4.2
     - 0
     - 0
     - 53,421
     - 10,505
     - ``r11_spares_closing.rst``
   * - r12
     - dec4f3d
     - release run of 1.2 from a clean checkout, PASS
     - +66.1
     - 0.0
     - +4.2
     - 0
     - 0
     - 53,421
     - 10,505
     - ``r12_release.rst``
   * - r13
     - 8c04903
     - 1.2 and the 1.3 change on it, whole sign-off of both with ``--record``, PASS
     - +66.1
     - 0.0
     - +4.2
     - 0
     - 0
     - 53,421
     - 10,505
     - ``r13_eco_closing.rst``
   * - r14
     - 77bc44b
     - release run of 1.2 and 1.3 from a clean checkout, PASS for both
     - +66.1
     - 0.0
     - +4.2
     - 0
     - 0
     - 53,421
     - 10,505
     - ``r14_release.rst``
   * - r15
     - before 4498bfa
     - clock tree stage on three placements, trials
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r15_clock_trials.rst``
   * - r16
     - 4498bfa's flow, before it was committed
     - GDS, sign-off clocks, power and slack only, PASS
     - +94.2
     - 0.0
     - +3.7
     - \-
     - \-
     - \-
     - \-
     - ``r16_clock_route.rst``
   * - r17
     - a4e7b81
     - whole sign-off with ``--record``, PASS; 48 spare groups, a listed miss
     - +94.2
     - 0.0
     - +3.7
     - 0
     - 0
     - 53,405
     - 10,145
     - ``r17_closing.rst``
   * - r18
     - 56acaee
     - whole sign-off with 50 spare groups, FAIL (clock slew at TT)
     - +71.6
     - 0.0
     - +4.3
     - 0
     - 0
     - 54,116
     - 10,165
     - ``r18_spares_floor.rst``
   * - r19
     - 6059381
     - release run from a clean checkout, SIGNOFF PASS under the release
       bars; own check ``spare_cells`` fails (listed)
     - +94.2
     - 0.0
     - +3.7
     - 0
     - 0
     - 53,405
     - 10,145
     - ``r19_release.rst``
   * - r20
     - db9563c's flow, before it was committed
     - tree stage on four placements; routed trial to GDS
     - +51.0
     - 0.0
     - +5.1
     - 0
     - 0
     - \-
     - \-
     - ``r20_clock_plan.rst``
   * - r21
     - 7242c0b
     - whole sign-off with ``--record``, SIGNOFF PASS; own check
       ``spare_cells`` FAIL (spare gates resized)
     - +57.3
     - 0.0
     - +4.2
     - 0
     - 0
     - 53,149
     - 10,074
     - ``r21_spare_flag.rst``
   * - r22
     - a798eef
     - whole sign-off with ``--record``, PASS; own checks 9 of 9
     - +72.2
     - 0.0
     - +4.6
     - 0
     - 0
     - 53,244
     - 10,106
     - ``r22_closing.rst``
   * - r23
     - 04c7ab3
     - release run from a clean checkout, SIGNOFF PASS under the release
       bars; own checks 9 of 9
     - +72.2
     - 0.0
     - +4.6
     - 0
     - 0
     - 53,244
     - 10,106
     - ``r23_release.rst``
   * - r24
     - r22's layout at 833 ps; 56e56f9's flow on the RTL synthesized for 833 ps
     - timing of 1.5's routed block at 833 ps; whole flow to the final
       block at 833 ps
     - -102.0 on r22's layout; +28.4 after synthesis at 833 ps
     - -9,600; 0.0
     - +5.5 (flow)
     - 0
     - 0
     - 53,864
     - 10,120
     - ``r24_grade_cause.rst``
   * - r25
     - bfc1c29
     - whole sign-off at 833 ps with ``--record``, SIGNOFF PASS; own checks
       10 of 10
     - +34.8
     - 0.0
     - +5.2
     - 0
     - 0
     - 53,864
     - 10,120
     - ``r25_closing.rst``
   * - r26
     - 19f5b0f
     - release run from a clean checkout, SIGNOFF PASS under the release
       bars; own checks 10 of 10
     - +34.8
     - 0.0
     - +5.2
     - 0
     - 0
     - 53,864
     - 10,120
     - ``r26_release.rst``
   * - r27
     - r25's build of bfc1c29
     - power breakdown of 1.6 by kind, unit and macro, and the prediction
       for gated SRAM clocks
     - +34.8
     - 0.0
     - +5.2
     - 0
     - 0
     - 53,864
     - 10,120
     - ``r27_power_cause.rst``
   * - r28
     - c49565b, 0d04680
     - tree stage trials with the macros' gates, then sign-off on the first
       routed build: all but the record pass; latest arrival 300.8 ps
     - +46.1
     - 0.0
     - +4.5
     - 0
     - 0
     - 53,980
     - 10,115
     - ``r28_gated_trials.rst``
   * - r29
     - 51cf7b1
     - closing run from a clean checkout, SIGNOFF PASS; own check
       ``clock_placements`` fails at the tree stage on 1.6's placement
     - +44.5
     - 0.0
     - +4.4
     - 0
     - 0
     - 54,002
     - 10,128
     - ``r29_closing_failed.rst``
   * - r30
     - 7090925
     - closing run from a clean checkout, SIGNOFF PASS, record written; own
       checks 14 of 14; ``clock_cost`` (added after) fails at 52.0 ps
     - +47.6
     - 0.0
     - +4.4
     - 0
     - 0
     - 54,013
     - 10,128
     - ``r30_closing.rst``
   * - r31
     - 929aeff
     - release run from a clean checkout, SIGNOFF PASS under the release
       bars, record unchanged; own checks 14 of 15, ``clock_cost`` failing
       as listed
     - +47.6
     - 0.0
     - +4.4
     - 0
     - 0
     - 54,013
     - 10,128
     - ``r31_release.rst``
   * - r32
     - 3a791cb
     - the ECO stage and finish on a copy of r30's routed database; the
       clock's share from 52.0 to 38.5 ps
     - +40.0
     - 0.0
     - +5.1
     - 0
     - 0
     - \-
     - \-
     - ``r32_clock_cost_eco.rst``
   * - r33
     - 3a791cb
     - closing run from a clean checkout, SIGNOFF PASS, record written; own
       checks 15 of 15, the clock's share 38.5 ps
     - +47.6
     - 0.0
     - +4.4
     - 0
     - 0
     - 54,013
     - 10,128
     - ``r33_closing.rst``
   * - r34
     - 98dca69
     - release run from a clean checkout, SIGNOFF PASS under the release
       bars, record unchanged; own checks 15 of 15
     - +47.6
     - 0.0
     - +4.4
     - 0
     - 0
     - 54,013
     - 10,128
     - ``r34_release.rst``
   * - r35
     - 165e295 and trials on f8bfade's stages
     - 1.7's block taken apart; trials of the balance at the tree stage and
       through the flow on 1.7's placement; pairwise skew 74.0 ps on 1.7,
       42 to 50 ps on the trials
     - +27.7 (tr4, flow)
     - 0.0
     - +5.2
     - 0
     - 0
     - \-
     - \-
     - ``r35_clock_cause.rst``
   * - r36
     - f8bfade
     - closing run from a clean checkout, SIGNOFF FAIL on the clock power
       goal (7.29 mW), record written; own checks 12 of 17
     - +35.6
     - 0.0
     - +4.9
     - 0
     - 0
     - 54,283
     - 10,216
     - ``r36_closing.rst``
   * - r37
     - 30d2468
     - release run from a clean checkout, SIGNOFF FAIL under the release
       bars on the clock power goal, record unchanged; own checks 12 of 17
     - +35.6
     - 0.0
     - +4.9
     - 0
     - 0
     - 54,283
     - 10,216
     - ``r37_release.rst``
   * - r38
     - 9eb4d9e and trials on f2ab0e6's stage
     - power of r36's tree broken down; trials of a balance within the clock
       power goal on 1.7's placement; closing run from a clean checkout,
       SIGNOFF PASS, record written; own checks 13 of 17
     - +36.5
     - 0.0
     - +4.5
     - 0
     - 0
     - 53,641
     - 10,112
     - ``r38_closing.rst``
   * - r39
     - edfdd50
     - release run from a clean checkout, SIGNOFF PASS under the release
       bars, record unchanged; own checks 13 of 17
     - +36.5
     - 0.0
     - +4.5
     - 0
     - 0
     - 53,641
     - 10,112
     - ``r39_release.rst``
   * - r40
     - 9cfb386
     - closing run of the mended register port from a clean checkout,
       SIGNOFF PASS; own checks 12 of 17, all 13 runnable fault targets
       failing their checks as they should
     - +22.2
     - 0.0
     - +4.0
     - 0
     - 0
     - 53,233
     - 10,065
     - ``r40_closing.rst``
   * - r41
     - 26d2d45
     - closing run of the register port change as an ECO on release 1.8's
       routed block, from a clean checkout, SIGNOFF PASS; own checks 13 of
       17, as in r38
     - +36.5
     - 0.0
     - +4.5
     - 0
     - 0
     - 53,641
     - 10,111
     - ``r41_closing.rst``
