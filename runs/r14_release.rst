r14: release run of 1.3
=======================

``make signoff SIGNOFF_RELEASE=1 RUN=r14`` on a clean checkout of the release
commit 77bc44b into an empty build folder, eight threads, 71 minutes. It
built 1.2 from the RTL, made 1.3's change on it, wrote the views of both, and
ran the sign-off command under the release bars and the eight own checks on
both levels::

    PASS  faults       1 of 1 items passed, 121 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own_checks: 8 of 8 pass
    PASS  frozen       6 of 6 items passed, 220 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 176 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own_checks: 8 of 8 pass

The record checks compared both levels' figures with r13's rows in
``runs/signoff.csv``, and none moved. Both synthesized netlists, both routed
DEFs, netlists and SPEFs, 1.3's LEF and Liberty views, its change list, path
report and picture are byte for byte r13's, and 1.2's routed netlist is
r12's. The views' ``MANIFEST.txt`` names this run and commit. Mutants were
29 of 30 and 20 of 20 on both levels, as in r13. Nothing is pending.
