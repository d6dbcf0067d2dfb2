r37: release run of release 1.8
===============================

``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of the release commit
30d2468 into an empty build folder, eight threads.

::

    FAIL  goals        5 of 6 items passed, 0 s
            fail clock_power_mw: 7.2863 (at most 6.5) [open: 7.29 mW against 6.5 mW in the closing run r36 (1.7: 6.03 mW); ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL hamilton_wrp (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

The record of r36 in ``runs/signoff.csv`` is unchanged, 17 of 17 figures.
The release bars let no item stand open, so the clock power goal fails
although it is listed. The final netlist, DEF and SPEF, and every view but
the GDS and the manifest that holds its hash, are byte for byte r36's; the
GDS differs in its date stamps. The own checks gave the same verdicts as in
r36: twelve of seventeen passed, and ``clock_skew``, ``clock_reference``,
``clock_placements``, ``idle_power`` and ``hold_buffers`` failed on the same
figures.

Release 1.8 is therefore not signed off, as the README and the release
notes say. The continuous-integration command (``.ci/run``) passed on a
clean clone of the release commit, in about ten minutes.
