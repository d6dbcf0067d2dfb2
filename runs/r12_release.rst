r12: release run of 1.2
=======================

``make signoff SIGNOFF_RELEASE=1 RUN=r12`` on a clean checkout of the release
commit dec4f3d into an empty build folder, eight threads, 30.4 minutes. It
built the block from the RTL to the GDS and views, ran the sign-off command
under the release bars and the eight own checks::

    PASS  faults       1 of 1 items passed, 42 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_eye_mpix_per_s=967.6 bench_cycles=64252 synth_cells=47468 die_area_um2=46073
      core_area_um2=44188 cell_area_um2=10505 wire_length_um=5.4913e+05 power_mw=117.48 period_ns=1
      setup_slack_ns=0.066052 hold_slack_ns=0.004165 timed_endpoints=68150 exceptions=14
      excepted_endpoints=1132 max_delays_ns=1
    SIGNOFF PASS hamilton_wrp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own_checks: 8 of 8 pass

The record check compared the run's figures with r11's row in
``runs/signoff.csv``, and none moved. The synthesized netlist, routed DEF,
routed netlist, SPEF, LEF and both Liberty views are byte for byte r11's,
and the GDS differs only in its date records, so the frozen check of the
pins against 1.1 that ran on r11's layout holds for this one. The views'
``MANIFEST.txt`` names this run and commit. Nothing is pending.

Mutants differ from r11 in one draw. The sign-off command set number 14 (the
delivery queue's write pointer reset value) aside by its own rule, as a
change of the order of words or of unused reads, and drew another, so 29 of
30 were caught with the mesh fetch term (number 5) the only survivor and one
mutant proved equivalent; r11 counted 14 as a survivor (28 of 30). The
testbench notes give the argument for both survivors.
