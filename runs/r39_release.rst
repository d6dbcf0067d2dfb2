r39: release run of release 1.8
===============================

``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of the release commit
edfdd50 into an empty build folder, eight threads, in 42 minutes.

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off command passes 1.8 under the release bars, with the record of
the closing run r38 in ``runs/signoff.csv`` unchanged, 17 of 17 figures. The
final netlist, DEF and SPEF, and every view but the GDS and the manifest
that holds its hash, are byte for byte r38's; the GDS differs in its date
stamps. The own checks gave r38's verdicts on the same figures: thirteen of
seventeen passed, and ``clock_skew``, ``clock_reference``,
``clock_placements`` and ``hold_buffers`` failed.

Since those four own checks and the setup target stand in
``signoff/pending``, release 1.8 is not signed off as a release, as the
README and the release notes say. The continuous-integration command
(``.ci/run``) passed on a clean clone of the release commit with an empty
home folder, in 403 seconds.
