r29: first closing run of 1.7, failed on the placement check
============================================================

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of 51cf7b1, eight
threads, into an empty build folder. The sign-off command passed and wrote
its record, but the own check ``clock_placements`` could not run:

::

    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    clock_placements: FAIL cannot run: make own_clock_placements stopped with exit 2, no result line
    own_checks: 13 of 14 pass, failed: clock_placements

Cause
-----

The check runs this release's tree stage on the placements of 1.0, 1.2 and
1.6. On 1.6's placement (from 19f5b0f) the stage itself failed its closing
measurement:

::

    cts: 17283 clock network pins measured at SS, slowest 70.0 ps, 7 over 60 ps
    Error: cts.tcl, 660 cts: clock pins over the slew limit at SS: u_cache.u_axi.clockgate$_33/CLK 65.7 ps; ...

The latency rounds of 0d04680 had made gates on the latest register's path
ICGx5 and ICGx8DC (a clock pin of 5.9 fF against 2.2 fF), and the slew repair
had run before them, so the drivers of those gates were never enlarged for
the new load. On 1.7's own placement the same rounds left the slowest pin at
58.1 ps by chance.

Fix
---

The slew repair now runs again after the latency rounds (7090925). On 1.6's
placement it then resized three drivers and one more, and the stage ends at
56.5 ps. On 1.7's placement it resized one driver, so the layout of the
closing run differs from this run's by one cell's size, and the closing run
was made again (run r30).

What this run showed
--------------------

Every other own check passed on r29's layout: latest arrival 290.6 ps at SS,
full load 28.44 mW (standard cells 21.15 mW, idle 3.0%), every macro clocked
in exactly its 8,267 reads and 2,564 writes, every macro within 0.1% of its
prediction, hold buffers 809, 157 and 1,014, throughput 960.4 at 120 cycles,
the schedule alike with 1.6's in all twelve runs, the scan chains, the
four-state reset check, and the spare groups (farthest cell 26.6 um,
every spare reached). The sign-off figures: setup +44.5 ps at SS, hold +4.4
ps at FF, ``power_mw`` 108.81 mW, ``clock_power_mw`` 6.02 mW, port register
skew 24.3 ps, IR drop 1.37% on VDD and 1.69% on VSS.
