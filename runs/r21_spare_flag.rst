r21: first closing run of release 1.5, own check spare_cells failed
===================================================================

``make signoff SIGNOFF_RECORD=1 RUN=r21`` on a clean checkout of commit
7242c0b into an empty build folder, eight threads. The sign-off command
passed::

    figures: bench_eye_mpix_per_s=967.6 bench_cycles=64252 synth_cells=47273 die_area_um2=46073
      core_area_um2=44188 cell_area_um2=10074 wire_length_um=5.3938e+05 power_mw=114.02 period_ns=1
      setup_slack_ns=0.057316 hold_slack_ns=0.004237 timed_endpoints=68278 exceptions=14
      excepted_endpoints=1132 max_delays_ns=1
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with ``clock_power_mw`` 5.03 mW, the slowest register clock pin 36.1 ps at
TT and the port registers within 30.8 ps of their mean at SS. Of the own
checks, utilization, SLVT share (1.9%), clock insertion (285.1 ps),
clock placements (284, 297, 280 and 291 buffers, 6.1% apart, 4.75 to 4.85
mW), idle power (3.1%), scan shift and the reset check passed, and
``spare_cells`` failed::

    spare_cells: FAIL 102 faults, first: spare_g00_icg_0 is ICGx1_ASAP7_75t_L, which is not a kind
      of the mix; 0 of 50 groups full

Every one of the 50 spare ICGx2 had become an ICGx1. The tree stage held
every gate at its size while the builder ran (``set_dont_touch``) and took
the flag off again afterwards, the spare gates' own flag from the spare stage
included, so the repairs after the tree sized the unclocked spare gates down.
The run was stopped before ``spare_reach``, and its record was not kept.

Commit a798eef leaves the spare gates out of that list. The tree stage alone
on 1.5's placement then keeps all 50 spare gates as ICGx2 and 1,200 of the
1,300 spare and tie cells flagged (the 100 spare flops carry no flag by
design), where r21's database had 1,150 flagged and the gates as ICGx1. The
tree itself is the same (284 core_clk buffers).
