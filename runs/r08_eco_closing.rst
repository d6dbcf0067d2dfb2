r08: closing run of release 1.1, the error-data ECO
===================================================

``make signoff SIGNOFF_RECORD=1 RUN=r08`` on a clean checkout of commit
aa4bc48 into an empty build folder, eight threads. It rebuilt release 1.0
from the RTL to the GDS and views, built the patched copy, synthesized it, ran
the ECO on 1.0's routed database, built 1.1's GDS and views, and ran the
sign-off command and the own checks on both levels, with ``--record``. The
whole make call took about 65 minutes: 1.0's flow 7, the ECO's layout 2, each
sign-off about 19, each set of own checks about 6::

    SIGNOFF PASS hamilton_wrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own_checks: 6 of 6 pass

    PASS  frozen       6 of 6 items passed, 206 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 119 s
    figures: bench_eye_mpix_per_s=967.6 bench_cycles=64252 synth_cells=47468 die_area_um2=46073
      core_area_um2=44188 cell_area_um2=10255 wire_length_um=5.3719e+05 power_mw=115.06 period_ns=1
      setup_slack_ns=0.086673 hold_slack_ns=0.005431 timed_endpoints=68150 exceptions=14
      excepted_endpoints=1132 max_delays_ns=1
    SIGNOFF PASS hamilton_wrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    own_checks: 6 of 6 pass

The record check is not applicable in a run that writes the record. Both
rows of ``runs/signoff.csv`` come from this run. 1.0's figures equal those
r07 compared against, rounding aside, and its synthesized netlist, routed DEF,
netlist and SPEF are byte for byte r07's.

The change
----------

``eco/error_data.tcl`` added one AND2x2 that decodes OKAY from the QN pins of
``port_resp[1:0]`` and 128 AND2x2 between each data bit's fan-out net and the
D pins of its four R queue entries. The placer put them in free sites with
every other cell locked. The area next to the R registers at the west edge is
dense, so 113 of them landed up to 12.9 um away, some in the channel between
the two westmost macros (``runs/img/eco_gates_f660bd0.png``, from the same
layout). The router rerouted the 259 changed nets with no violation left.
The repair stage then found the decode's net, with 128 loads, over the slew
limit at every load, and mended it with one buffer and an SLVT decode gate.
Nothing else missed a margin:

======  ======  =========  =========  =====  ===
When    Corner  Setup WNS  Hold WNS   Slew   Cap
======  ======  =========  =========  =====  ===
before  slow    +79.5      +19.0      128    0
before  fast    +260.3     +5.7       128    1
after   slow    +79.5      +19.0      0      0
after   fast    +260.3     +5.7       0      0
======  ======  =========  =========  =====  ===

(The repair stage's own timing, in ps, on its extracted parasitics.)
``reports/eco_change_list.txt`` compares the ECO's DEF with 1.0's: 130 cells
added (the 129 gates and the buffer ``load_slew8771``), none removed, resized
or moved, 264 nets new or with new wires. The frozen check gives the same
counts.

Paths through the change
------------------------

From ``reports/eco_paths.rpt``, each block with its own parasitics, setup at
SS and hold at FF, in ps:

==========================  ==============  ==============  ==============
Group                       1.0 setup/hold  1.1 setup/hold  Change
==========================  ==============  ==============  ==============
port_data to queue          +742.2 / +20.4  +725.2 / +24.7  one AND more
port_resp to queue          none            +461.4 / +82.1  new path
port_resp to error flag     +791.3 / +46.6  +793.6 / +47.9  one load more
==========================  ==============  ==============  ==============

Before and after
----------------

=============================  ====================  ====================
Figure                         1.0 (r08)             1.1 (r08)
=============================  ====================  ====================
Sign-off                       PASS                  PASS, frozen and goals
Setup SS / hold FF             +86.6 / +5.4 ps       +86.7 / +5.4 ps
Routed cells, cell area        54,681, 10,243 um2    54,811, 10,255 um2
Synthesized cells              47,613                47,468 (patched RTL)
Wire length                    535,765 um            537,185 um
Power, workload, TT            115.04 mW             115.06 mW
IR drop VDD / VSS              1.557% / 1.605%       1.557% / 1.605%
Idle power, standard cells     3.6% (0.667 mW)       3.6% (0.667 mW)
Clock insertion, SLVT share    281.6 ps, 5.2%        281.6 ps, 5.2%
Stock DRC markers (sampled)    93,869                93,855
Mutants, coverage              29/30, 20/20, 100%    29/30, 20/20, 100%
Own checks                     6 of 6                6 of 6
=============================  ====================  ====================

The tests of the change
-----------------------

The ECO's bench passed all twelve runs on the patched copy. The fault of its
configuration builds the copy without ``rtl.patch`` and the bench must fail,
which it did in the ``axi`` run at its first error case::

    ERROR 2791.100 ns left eye: frame 0 pixel 16 of 1528: expected 6026edf0
      (first 0 periphery 1 R 514 G 443 B 496), seen 7ebffe89 (first 0 periphery 1 R 1003 G 1023 B 649)
    BENCH FAIL axi: 1 error(s)

The same bench with the RTL patch, in the run above: ``PASS bench 16 of 16
items passed`` and ``BENCH PASS`` in every run. The other error cases were
each seen to fail alone on the 1.0 RTL by pointing all four case names of the
``axi`` run at one case (``tile_error``: right eye pixel 252, expected
60b7bab0, seen 6dbafb80; ``fovea_periphery_error``: right eye pixel 1104,
expected 294a72db, seen 29ea9ae5, 44 pixels a frame with ``+max_errors``;
``mesh_beat_error``: right eye pixel 16, expected 4ff6b5ad, seen 7ebffe89).
Hand mutants of the RTL change (either response bit inverted, data bits 0,
100, 126 and 127 let through) were each caught. ``mesh_beat_error`` was added
because a leak of bits 127:126 passed the bench without it.

Mutants on the patched RTL: 29 of 30 and 20 of 20, with the known survivor in
the mesh fetch (testbench notes, section Not checked). None of the 50 drawn
fell on the changed line. The saturation tests of the base bench ran in both
levels: AXI_ERROR_COUNT and DROP_COUNT read 0xFFFF and stay there, and the
patched bench's error flood gets non-zero data and still expects black
pixels.

Not checked
-----------

As in r07: the DRC deck ran on 98 of the 486 windows, 645 of 49,049
equivalence compare points of 1.1 (647 of 1.0) rest on random simulation,
and the SRAM figures rest on typical-only views. The own utilization check
reads 97.6% at the final stage of both levels because it counts fill and
decap there. The ECO's timing views were compared with its block and are
nowhere optimistic. ``make counters``, the frame control's own bench, does
not run in ``make signoff``; it runs in CI.
