r10: pins of a first 1.2 layout against release 1.1
====================================================

The sign-off command's frozen check, with ``signoff/hamilton_wrp_pins.toml``
(keep ports, pins, pin order and outline), on the routed layout of the first
1.2 build with spare cells (working tree of commit 8179e77, flow through
``finish`` and ``gds`` on eight threads), started from 1.1's routed DEF out of
the build of 787bc81 made by run r09::

    signoff run signoff/hamilton_wrp_pins.toml --only frozen,equiv,structure -D base=<r09>/hamilton_wrp_eco
    PASS  structure    7 of 7 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 83 s
    FAIL  frozen       2 of 4 items passed, 98 s
        fail pins: 347 changes: cfg_ack (was M7 34.432 0.0 34.464 0.069, is M5 40.992 0.0 41.016 0.084), ...
        fail pin_order: 313 changes: cfg_ack (was bottom edge after cfg_rdata[6], is bottom edge after cfg_wdata[0]), ...

Ports and outline were kept, but 347 of the 361 signal pins had moved, all
inside their edge regions. The floorplan placed pins with the pin placer
inside regions by edge, and the placer assigns pins within a region from the
netlist. The netlist of 1.2 is synthesized from the RTL with 1.1's change in
it, while 1.1's pins were those of 1.0's netlist, so the same constraints gave
other places. The spare cells have no part in it, since they come after the
floorplan.

The fix freezes the pins: ``flow/frozen_pins.py`` writes every signal pin's
layer and shape from 1.1's routed DEF into ``flow/pins_release_1_1.tcl``, and
the floorplan creates the pins from that list in place of running the pin
placer (commit a658e92). The check then passed on the lead build and again on
run r11's layout. The same run also showed that a netlist with the spares in
passes the structure and equivalence checks, once each tie net was named apart
from its tie cell (commit 8179e77; before it, the netlist reader stopped on a
net and a cell of the same name).

The flow's own reports of the next two builds, with the pins moved (commit
3eb1969) and with 1.1's pins (commit a658e92), in ps:

========================  ===============  ===============
Flow's report             moved pins       1.1's pins
========================  ===============  ===============
Setup WNS at SS           +42.4            +79.1
Hold WNS at FF            +5.1             +5.2
========================  ===============  ===============

Both builds still took the hold repair with buffers alone (before commit
01176aa).
With the moved pins the worst paths ran from ``u_cache.probe_held_tx`` to the
victim tag registers, 22 cells with a 63 ps buffer among them.
