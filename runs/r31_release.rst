r31: release run of 1.7
=======================

``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of the release commit
929aeff into an empty build folder, eight threads, about 68 minutes with the
own checks.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    clock_cost: FAIL the clock takes 21.8 ps on average and 52.0 ps at most from 41 register paths within 60 ps of failing, at u_filter_right.f2_top[6]$_DFFE_PP_/D; limit 45 ps
    own_checks: 14 of 15 pass, failed: clock_cost

The sign-off command passed under the release bars with r30's record
unchanged. The synthesized and routed netlists, the DEF, the SPEF, the LEF
abstract and both Liberty views are byte for byte r30's. Every own check
passed but ``clock_cost``, the one item of ``signoff/pending``, so release
1.7 is not signed off. The figures are r30's (``runs/r30_closing.rst``).

Not run here: the frozen check of the pins against 1.3's routed DEF, which
passed 4 of 4 on r30's identical layout, and the fault targets of the own
checks, which were run on r30's build.
