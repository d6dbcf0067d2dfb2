ECO
===

This folder holds the changes made on a routed block of an earlier release.
The block's layout is release 1.8's routed block with the register port
change below, and the rest of the folder is what the next metal-only change
reuses.

The register port change
------------------------

After release 1.8 the register port's view of the core reset became a reset
synchronizer on cfg_clk, and a frame start is judged by it where the pulse
is registered (specification, section Clocks, resets and modes). The RTL in
``rtl/`` holds the change. We make it on 1.8's routed block, so that every
other cell keeps the place, the tree and the wiring that 1.8's closing run
signed off with. A new implementation from the RTL gives another netlist in
every unit, and with it another placement, tree and hold repair.

``make change_base`` builds release 1.8 from its release commit (edfdd50),
with that commit's own RTL and scripts, in ``build/release_1_8``. The
change's make then sets ``ECO_BASE`` to that build, which leaves out this
build's floorplan, placement, tree, routing and repair stages. In their place
``register_port.tcl`` runs on 1.8's final database and writes
``5_3_eco.odb``, and the finish stage and everything after it run unchanged.
``make signoff`` does all of this from a clean build folder.

The script finds every cell it edits by its connections and stops if the
structure is not the one it expects.

#. The two flops of the old synchronizer leave the cfg_clk chain. Each one's
   successor takes its scan input, and the new chain order goes to
   ``reports/5_3_scan_chains.txt``.
#. The start accept's OR3 of the inverted running view, frame start
   register and enable becomes an OR2 of the last two. The frame start
   register's AND2 of the configuration reset and the pin becomes an AND3
   with the running view, taken from the inverter that already reads the
   synchronizer's output.
#. Two flops with an asynchronous clear, an inverter between them and two
   tie cells form the synchronizer. They take the names that synthesis
   gives the RTL's flops, clear with the core's synchronized reset (the net
   that the old first stage's AND2 took in) and sit on the old second stage's
   clock leaf, beside its readers.
#. The old flops, their input gates and any buffer that served only them are
   removed, working back from the removed cells. In 1.8 this also takes the
   leaf buffer that clocked only the old first stage.
#. The new cells are legalized with every other cell locked, the nets that
   they join or that lost a pin are routed again, and the block is extracted
   and timed at both corners before and after. The stage stops on any
   router or antenna violation, an unrouted net, negative slack or a limit
   violation.

``reports/5_3_change.rpt`` lists the timing, the cells added and removed and
the nets touched. The sign-off configuration ``signoff/hamilton_wrp_eco.toml``
takes the block's own configuration and keeps 1.8's placement, clock tree,
ports, pins, pin order and outline, with the cells of the change listed as
exceptions, and holds the counts of cells added, removed, moved and resized
and of nets routed again. The own checks read the stages up to the repair
stage from 1.8's build, and the rest from this build (``LAYOUT_STAGES`` in
the Makefile).

Metal-only changes
------------------

A metal-only change wires spare cells into the routed database and moves no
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
     - The make rules of release 1.8's build, of the register port change and
       of the change list, included by the Makefile
   * - ``register_port.tcl``
     - The register port change on 1.8's routed database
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
