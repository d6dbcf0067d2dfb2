r23: release run of 1.5
=======================

``make signoff SIGNOFF_RELEASE=1 RUN=r23`` on a clean checkout of the release
commit 04c7ab3 into an empty build folder, eight threads, 69 minutes.
It built the block from the RTL to the GDS and views, and ran the sign-off
command under the release bars and the nine own checks::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 143 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    clock_placements: PASS this build: 284 buffers, 4.810 mW; 1.0 (787bc81): 297 buffers, 4.760 mW;
      1.2 (dec4f3d): 280 buffers, 4.750 mW; 1.4 (6059381): 291 buffers, 4.880 mW; counts 6.1% apart
    spare_cells: PASS 50 of 50 groups full, 0 tie and output faults, farthest cell of the function
      26.8 um from a full group, limit 30 um
    spare_reach: PASS 1050 spare outputs in 50 groups wired, 0 used spares left out, 0 router
      violations, 0 unrouted nets
    own_checks: 9 of 9 pass

The sign-off command passed under the release bars, with an empty pending
list, and its record check found none of r22's figures moved. The
synthesized netlist, the routed DEF, netlist and SPEF, the LEF, both Liberty
views and the picture of the clock tree are byte for byte r22's. The views'
``MANIFEST.txt`` names this run and commit. Release 1.5 is signed off.
