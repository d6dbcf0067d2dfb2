r26: release run of 1.6
=======================

``make signoff SIGNOFF_RELEASE=1 RUN=r26`` on a clean checkout of the release
commit 19f5b0f into an empty build folder, eight threads, 59 minutes. It
built the block from the RTL to the GDS and views at 833 ps, and ran the
sign-off command under the release bars and the ten own checks::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 136 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    clock_placements: PASS this build: 283 buffers, 5.400 mW; 1.0 (787bc81): 297 buffers, 5.640 mW;
      1.2 (dec4f3d): 277 buffers, 5.610 mW; 1.5 (04c7ab3): 284 buffers, 5.760 mW; counts 7.2% apart
    idle_power: PASS idle 0.612 mW is 2.9% of full load 21.210 mW, limit 15%
    throughput: PASS 960.4 pixels per eye in 1,000 cycles over 64734 cycles, 1152.9 Mpx/s at 0.833 ns,
      read latency 120 cycles (100 ns), 18314 read beats, 5.43 GB/s on average, at least 841 needed
    spare_cells: PASS 50 of 50 groups full, 0 tie and output faults, farthest cell of the function
      29.7 um from a full group (u_output_right._1064_), limit 30 um
    own_checks: 10 of 10 pass

The sign-off command passed under the release bars, with an empty pending
list, and its record check found none of r25's figures moved. The
synthesized netlist, the routed DEF, netlist and SPEF, the LEF, both Liberty
views and the small picture of the routed block are byte for byte r25's.
The GDS differs from r25's in 1,248 bytes of its header and structure dates,
and KLayout's layout comparison finds the two identical. The views'
``MANIFEST.txt`` names this run and commit. Release 1.6 is signed off.
