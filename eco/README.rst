ECO
===

Release 1.3 is a metal-only change on the routed, signed-off 1.2 block:
AXI_ERROR_COUNT counts bursts with an error beat in place of error beats.
The change is wired with 1.2's spare cells, so no cell is added, removed,
resized or moved, and only the masks of the routing and via layers that the
new wires touch are new. The RTL and test changes are patches, as 1.1's were,
and the RTL of the repository stays 1.2's, so ``make`` still rebuilds 1.2's
routed block in ``build/hamilton_wrp``. Release 1.1's scripts, patches and
sign-off configuration stay at its release commit 787bc81.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change, in ``wrp_axi_read_master`` and ``wrp_delivery_queue``
   * - ``tests.patch``
     - The reference model, the case generator and the testbench
   * - ``eco.mk``
     - The make rules of the ECO, included by the Makefile
   * - ``copy_design.py``
     - Writes the patched copy's ``design.json``
   * - ``burst_errors.tcl``
     - The change on 1.2's routed database
   * - ``burst_errors_paths.tcl``
     - The slack of the change's paths and shift links on one routed block
   * - ``change_list.py``
     - The cells, nets, layers and spares that differ between two routed DEFs
   * - ``picture.tcl``
     - The picture of the change on the routed block

How it is built
---------------

The ECO is built beside 1.2 in ``build/hamilton_wrp_eco``, by a second make
with ``BUILD`` set to that folder and ``ECO_BASE`` to 1.2's.

#. ``make eco_source`` copies ``rtl/``, ``tb/``, ``model/`` and
   ``tests/cases/`` to ``src/`` there, applies both patches, regenerates the
   cases of ``ECO_CASES`` with the patched generator and writes a
   ``design.json`` that names the copy's sources and cases. ``make
   eco_bench`` runs the sign-off command's bench on the copy, as CI does.
#. ``make eco_layout`` synthesizes the patched RTL (the ECO's
   ``files.synth``, for the equivalence checks) and runs ``burst_errors.tcl``
   on 1.2's ``6_final.odb`` in the place of the repair stage. It writes
   ``5_3_eco.odb`` and four reports: ``eco_spares.txt`` (each used spare with
   its kind, group, role and distance), ``eco_nets.txt`` (each net whose
   wiring it changes, and the count it predicts), ``eco_scan_chains.txt``
   (the chain order with the spare flops it stitched in) and
   ``eco_flags.txt`` (each flag's clock leaf and scan partner). The base flow's
   finish stage, paths, GDS and pictures follow, then the change list and the
   picture of the change.
#. ``make eco_views`` writes the hand-off views of the changed block.
#. ``make eco_signoff`` runs the sign-off command on
   ``signoff/hamilton_wrp_eco.toml``, and ``make eco_own_checks`` the
   project's own checks on the changed block.

``make signoff`` does all of this after building 1.2 from a clean build
folder, signs off both, runs the own checks on both, and fails if either
level fails. ``SIGNOFF_RELEASE=1`` and ``SIGNOFF_RECORD=1`` apply to both.

Reports
-------

``reports/eco_change_list.txt`` compares the changed block's routed DEF with
1.2's. It lists every cell added, removed, resized or moved (fill, decap and
taps aside), every net whose pins or wiring differ, the routing and via
layers whose shapes differ, each of which needs a new mask, and the spares
whose pins are on other nets, by kind and group. It stops if those spares
differ from ``eco_spares.txt``, and lists the nets rerouted beside those of
``eco_nets.txt``. ``make change_list CHANGE_BEFORE=FILE`` runs it on any two
routed DEFs.

``reports/eco_paths.rpt`` gives, for 1.2 and for 1.3, the setup slack at SS
and the hold slack at FF of every new endpoint (the flags' D and
``axi_error``'s D), of the R port registers and of every register on a port
path, and in shift mode of the shift links into and out of each flag.
``reports/eco_flags.txt`` names each flag's clock leaf and scan partner.

``reports/eco_spares.png`` shows the part of the routed block that the change
uses, with its standard cells, the used spares in red and the change's nets in
yellow.

Own checks of the change
------------------------

The own checks take 1.3's netlist and layout, with these inputs from 1.2:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Inputs
   * - utilization
     - 1.2's power grid as the start, 1.2's placement and 1.3's final block as
       the stages
   * - scan_shift
     - 1.2's stitched block, and the chain order of ``eco_scan_chains.txt``
   * - reset_xcheck
     - The patched RTL of the copy
   * - spare_cells
     - Full groups, ties and reach judged on 1.2's routed DEF, against 1.2's
       synthesis. The changed DEF must hold the same cells in the same places,
       and the spares whose inputs are off their tie nets or whose outputs
       drive a net must be exactly those of ``eco_spares.txt``. The spares used
       and left are listed by kind and group.
   * - spare_reach
     - The routed trial on 1.3's block, with the used spares left out, so that
       every spare left must be reached through the change's new wires

``make eco_check_faults`` shows the spare checks failing on the changed
block: a group removed from the base, a used spare left out of
``eco_spares.txt``, and a spare output under a routing blockage.
