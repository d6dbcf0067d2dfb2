Release 1.1: error beats as zero data
=====================================

Release 1.1 is a functional ECO on the routed, signed-off 1.0 block. The data
of every AXI R beat whose ``m_axi_rresp`` is not OKAY is now taken as all
zeros, in tile rows and mesh rows alike. The pixels filtered from such a tile
row are black, and a mesh vertex read from such a beat is (0, 0). In 1.0 the
data was used as returned. AXI4 leaves the data of a SLVERR or DECERR beat
undefined, so a bridge error could put a full-brightness block into both eye
views, and a mesh row of such data could send its cells anywhere in the
source.

Nothing else changes at the ports. AXI_ERROR_COUNT still counts every beat
that is not OKAY, the bursts, their order and the flow control are the same,
and so are the port timing budgets, the pins and the outline.

The change
----------

The R channel is registered at the port and then written into a queue of four
beats, from which tile beats go to the fill unit and mesh beats to the mesh
stores. The patched RTL writes ``port_resp == OKAY ? port_data : 0`` into the
queue, so both consumers see the zeros. At gate level this is one AND gate
that decodes OKAY from the two response flops (their QN outputs, which are the
inverted response bits) and one AND gate per data bit at the point where each
registered data bit fans out to the four queue entries.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change in ``wrp_axi_read_master``
   * - ``tests.patch``
     - The reference model, the testbench's memory and the case generator
   * - ``eco.mk``
     - The make rules of the ECO, included by the Makefile
   * - ``copy_design.py``
     - Writes the patched copy's ``design.json``
   * - ``error_data.tcl``
     - The gate-level change on 1.0's routed database
   * - ``error_data_paths.tcl``
     - The worst paths through the changed logic, on 1.0 and on 1.1

How it is applied
-----------------

The frozen design's RTL, tests and flow scripts stay as they are, so ``make``
still rebuilds release 1.0 byte for byte in ``build/hamilton_wrp``. The ECO is
built beside it in ``build/hamilton_wrp_eco``:

#. ``make eco_source`` copies ``rtl/``, ``tb/``, ``model/`` and
   ``tests/cases/`` to ``src/`` there, applies both patches, regenerates the
   error cases with the patched generator and writes a ``design.json`` that
   names the copy's sources and cases.
#. ``make eco_layout`` synthesizes the patched RTL (the ECO's
   ``files.synth``), copies 1.0's ``6_final.odb`` as the start, and runs
   ``error_data.tcl``. The script finds the response flops and traces each
   queue entry's D pin back through buffers to the fan-out net of its data
   bit, and stops if any of that differs from what it expects. It adds the
   129 gates, places them in free sites with every other cell locked, removes
   the wires of the changed nets and routes them again. The base flow's repair
   stage then extracts the block and repairs only the margins and limits that
   are missed, and the base flow's finish, GDS, picture and path reports
   follow.
#. ``make eco_views`` writes the hand-off views of the changed block.
#. ``make eco_signoff`` runs the sign-off command on
   ``signoff/hamilton_wrp_eco.toml``, and ``make eco_own_checks`` the
   project's own checks on the ECO's layout.

``make signoff`` does all of this after building and signing off 1.0, and
fails if either level fails.

Sign-off
--------

``signoff/hamilton_wrp_eco.toml`` includes the locked limits unchanged and
points at the patched copy's design and testbench. Its ``[frozen]`` table
starts from 1.0's routed DEF and keeps the ports, pins, pin order, outline,
placement and clock tree. The netlist and logic are left out because the
function changes, and the base layers because the change adds cells and
wires. No name is excepted. Its goals bound the change to what the plan above
justifies: 129 to 137 cells added (a repair buffer for each 16 loads of the
decode at most), none removed, resized or moved, and 259 to 275 nets routed
again.

What was run
------------

Run r08 (``runs/r08_eco_closing.rst``) ran every check of the sign-off
command on the ECO's configuration: the lock, design and bench of the patched
copy, coverage and mutants on the patched RTL, gate-level simulation of the
patched synthesis and the ECO's netlist, equivalence of the ECO's netlist
with the patched synthesis register by register and with the patched RTL,
structure, crossings, the frozen check against 1.0's routed DEF, placement,
macros, grid, routing, power, IR drop, DRC, LVS, timing in both modes at SS,
TT and FF, goals and the fault. All passed. The own checks ran on the ECO's
layout: utilization, SLVT share, clock insertion, idle power with the patched
netlist's activity, the scan shift through all eight chains and the
four-state reset check of the patched RTL. The timing views of 1.1 were
compared with its block.

Not run, or not complete, as for 1.0: the DRC deck samples 98 of 486
windows, 645 of 49,049 equivalence compare points rest on random cycles, the
SRAM figures are estimates, and there is no test pattern generation. The
patched bench returns EXOKAY as one of its error responses, which a slave
gives only to an exclusive read; it is there because the rule is any
response but OKAY. Bits 31:30 of a source pixel are dropped by the block, so a
leak of those bits of an error beat cannot be seen at the ports.
