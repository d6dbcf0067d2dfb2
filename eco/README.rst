ECO
===

This folder keeps what the next metal-only change on the routed block
reuses. Such a change wires spare cells into the routed database and moves no
cell, so only the masks of the routing and via layers that its wires touch are
new. The specification gives the procedure (section Spare cells, subsection A
metal-only change).

Release 1.3, the first such change, was made here on 1.2's routed block, with
its RTL and test changes as patches to a copy of the sources. Its function is
now part of the RTL, and its change script, patches, make rules and sign-off
configuration stay at its release commit 77bc44b. 1.3 is rebuilt with ``make
signoff`` on a checkout of that commit, as 1.0 and 1.1 are on a checkout of
787bc81.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``eco.mk``
     - The change list's make rule, included by the Makefile
   * - ``change_list.py``
     - The cells, nets, layers and spares that differ between two routed DEFs
   * - ``held_route.tcl``
     - The route of the nets a change rewired, with every other net's wires
       held

The change in the flow
----------------------

A change is built in a folder of its own by a second make with ``BUILD`` set
to that folder and ``ECO_BASE`` to the base build. With ``ECO_BASE`` set the
Makefile leaves out its repair stage, and a rule that the change adds to
``eco.mk`` makes ``5_3_eco.odb`` instead, by running the change's script on
``$(ECO_BASE)/6_final.odb`` with the base's parasitics. The base flow's
finish stage and everything after it then run unchanged on the change's
database. 1.3's ``eco.mk`` at 77bc44b is a complete example, with the
patched copy of the sources and the own checks' inputs taken from the base.

The change's script
-------------------

The script chooses its spares, takes the don't-touch flag off them and their
tie nets, calls ``global_route -start_incremental``, and then rewires. Once
its edits are made it sets ``route_nets`` to every net whose pins it moved,
the new nets and the tie nets that lost a load among them, and sources
``held_route.tcl``.

``held_route.tcl`` removes the old wire of each listed net and finishes the
incremental global route. For the detailed route it makes every other routed
net special, with a copy of its shapes as special wiring, because the router
would otherwise clear its own violations by rerouting neighbours. The copies
are removed after the route. In 1.3 this kept the nets routed again to
exactly the 66 that the script listed (run r13), where the first trial
without it had rerouted one more. The router's last count in the log takes each held copy for
a short with its own wire, so the finish stage's check of the routed block is
the one that counts. The script stops if a listed net with two pins or more
is left unrouted, and writes the router's markers to
``reports/5_3_eco_drc.rpt``.

The script should also write two lists for the checks below: the spares it
used, one line ``spare NAME MASTER GROUP ROLE DISTANCE_UM NEAR`` each, and the
nets it rewired, one line ``net NAME`` each and a last line
``nets_predicted N``.

Checks of a changed block
-------------------------

``make change_list CHANGE_BEFORE=FILE`` compares the base's routed DEF with
the changed one (``CHANGE_AFTER``, by default the build's ``6_final.def``)
and writes ``reports/change_list.txt``. It lists every cell added, removed,
resized or moved (fill, decap and taps aside), every net whose pins or wiring
differ, the routing and via layers whose shapes differ, each of which needs a
new mask, and the spares whose pins are on other nets, by kind and group.
With ``CHANGE_SPARES`` and ``CHANGE_NETS`` naming the change's two lists it
also stops where the spares differ from the list, and sets the nets rerouted
beside those predicted.

The spare checks take the base's routed DEF as ``SPARE_BASE_DEF`` and the
spare list as ``SPARE_USED``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - After a change
   * - ``own_spare_cells``
     - Full groups, ties and reach are judged on the base, against the base's
       synthesis (``SPARE_REPORT`` and ``SPARE_SYNTH`` from the base build),
       since the change moves no cell. The changed DEF must hold the same
       cells in the same places, and the used spares must be exactly those
       listed. The spares used and left are listed by kind and group.
   * - ``own_spare_reach``
     - The routed trial on the changed block leaves the used spares out, so
       every spare left must be reached through the change's new wires.
   * - ``own_spare_used_fault``
     - Drops one spare from the list, and passes only if ``own_spare_cells``
       then fails.

``own_spare_cells_fault`` and ``own_spare_reach_fault`` show the other two
checks failing, on a changed block as on the base.
