ECO
===

This folder keeps what a later change to the routed block reuses. Release
1.1, a functional ECO that took the data of AXI error beats as zeros, was
made here as a gate-level script on the routed 1.0 block, with its RTL and
test changes as patches. Its change is now part of the RTL, and its scripts,
patches and sign-off configuration stay at the release commit of 1.1 (see
``doc/release.rst``).

``change_list.py`` compares two routed DEFs and lists every cell added,
removed, resized or moved, and every net whose pins or wiring differ, with
fill, decap and taps left out. ``make change_list CHANGE_BEFORE=FILE`` runs
it against the current build's ``6_final.def``.

A change on release 1.2 is made in metal only, with the spare cells that
1.2 places. The specification's section on spare cells says how.
