r09: release run of release 1.1
===============================

``make signoff SIGNOFF_RELEASE=1 RUN=r09`` on a clean checkout of commit
787bc81 into an empty build folder, eight threads. It rebuilt release 1.0 and
the 1.1 ECO on it, wrote the views of both, and ran the sign-off command with
``--release`` and the own checks on both levels. The whole make call took
60 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own_checks: 6 of 6 pass

    PASS  frozen       6 of 6 items passed
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 137 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hamilton_wrp_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own_checks: 6 of 6 pass

The record check compared both levels' figures with ``runs/signoff.csv``,
written by the closing run r08, and every item is within its bounds.

Same blocks
-----------

The release commit differs from r08's only in documents, the ECO picture and
the change list. For both levels the synthesized netlist, routed DEF, routed
netlist, SPEF and every view but the GDS and the manifest are byte for byte
r08's. The GDS files differ only in their date records, as in r07, and the
manifests name the run and commit.

=============================  ======================  ======================
Figure                         1.0 (r09)               1.1 (r09)
=============================  ======================  ======================
Sign-off, release bars         PASS, 29 checks         PASS, 31 checks
Setup SS / hold FF             +86.6 / +5.4 ps         +86.7 / +5.4 ps
Routed cells, cell area        54,681, 10,243 um2      54,811, 10,255 um2
Cells added / removed / moved  \-                      130 / 0 / 0, 264 nets
Power, workload, TT            115.04 mW               115.06 mW
IR drop VDD / VSS              1.56% / 1.61%           1.56% / 1.61%
Own checks                     6 of 6                  6 of 6
=============================  ======================  ======================

Not checked
-----------

As in r08 (``r08_eco_closing.rst``).
