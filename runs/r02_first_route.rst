r02: first route, one spacing violation at the stacked mesh stores
==================================================================

Built from the working tree after commit 4a631d1 (flow scripts from placement
to route not yet committed), eight threads.

The clock tree and the timing repair after it closed setup at SS and hold at
both corners, global routing had no overflow, and detailed routing finished
with one violation::

    M4 spacing at the lower mesh store's lowest pin (48 nm from the macro edge)

The two 256x64 mesh stores were stacked flush at the west end of the macro
row. The lower macro's lowest M4 pin then sat closer to the upper macro's
obstruction than the M4 spacing rule allows, and no route to it could be
legal. The floorplan now leaves 0.24 um between the two mesh stores, and the
floorplan check knows the gap.

============================  =========  =========
                              r02        r03
============================  =========  =========
Router violations             1          0
Setup WNS at SS (flow)        +74.9 ps   +83.8 ps
Hold WNS at FF (flow)         +15.0 ps   +5.7 ps
============================  =========  =========

Not run here: the sign-off command.
