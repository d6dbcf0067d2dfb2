r34: release run of 1.7
=======================

``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of the release commit
98dca69 into an empty build folder, eight threads, about 60 minutes with the
own checks.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    clock_cost: PASS the clock takes 17.2 ps on average and 38.5 ps at most from 36 register paths within 60 ps of failing, at u_filter_right.f2_top[8]$_DFFE_PP_/D; limit 45 ps
    own_checks: 15 of 15 pass

The sign-off command passed under the release bars with r33's record
unchanged, and every own check passed with ``signoff/pending`` empty, so
release 1.7 is signed off. The synthesized and routed netlists, the DEF, the
SPEF, the LEF abstract and both Liberty views are byte for byte r33's. The
GDS differs from r33's only in the date stamps of its library and structure
headers (214 records of 10,371,207). The figures are r33's
(``runs/r33_closing.rst``).

Not run here: the frozen check of the pins against 1.3's routed DEF, which
passed 4 of 4 on r33's identical layout, and the fault targets of the own
checks, which were run on r30's build of the same tree and checks.

A local run of the test command from a clean clone of 98dca69 with an empty
home folder passed next to this run, in about 20 minutes.
