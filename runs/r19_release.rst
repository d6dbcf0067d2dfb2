r19: release run of 1.4
=======================

``make signoff SIGNOFF_RELEASE=1 RUN=r19`` on a clean checkout of the release
commit 6059381 into an empty build folder, eight threads, 66 minutes. It
built the block from the RTL to the GDS and views, and ran the sign-off
command under the release bars and the nine own checks::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 131 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    spare_cells: FAIL 1 faults, first: 48 full groups, fewer than 50; 48 of 48 groups full,
      0 tie and output faults, farthest cell of the function 27.4 um from a full group
    own_checks: 8 of 9 pass, failed: spare_cells

The sign-off command passed under the release bars, and its record check
found none of r17's figures moved. The own check ``spare_cells`` failed on
the listed miss, so ``make signoff`` ended with an error and 1.4 is not
signed off (README). The synthesized netlist, the routed DEF, netlist and
SPEF, the LEF and both Liberty views are byte for byte r17's, and the picture
of the clock tree is the one in ``runs/img``. The views' ``MANIFEST.txt``
names this run and commit.
