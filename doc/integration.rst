==========================
Hamilton-WRP integration
==========================

Hamilton-WRP is delivered as one hard block for the SoC's top level. This
note lists the views, and what the top must provide around the block. The
ports and registers are in the interface specification, and how the block
works is in the specification.

Views
-----

``make signoff`` builds every view from a clean checkout into
``build/hamilton_wrp/views``. Nothing built is committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``hamilton_wrp.gds``
     - Layout with the kit's standard cells as instances. The eight
       fakeram_256x128 and two fakeram_256x64 macros are black boxes and must
       be merged from the memory provider's layout.
   * - ``hamilton_wrp.lef``
     - Abstract, 270.00 x 170.64 um, pins on the die edges, supply pins VDD
       and VSS on M9
   * - ``hamilton_wrp.v``
     - Netlist of the routed block, with the scan chains
   * - ``hamilton_wrp_slow.lib``, ``hamilton_wrp_fast.lib``
     - Timing models at SS and FF, each written in a session of its own
   * - ``hamilton_wrp_slow.spef``, ``hamilton_wrp_fast.spef``
     - Parasitics of the routed block. ASAP7 has one rule set, so both
       extractions are the same.
   * - ``hamilton_wrp_func.sdc``, ``hamilton_wrp_shift.sdc``
     - The block's constraints by mode, with the port delays resolved against
       the built clock tree

The SRAM macros have typical-only abstracts, so their timing arcs carry a 10%
derate, and the power and drop figures that include them are estimates.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``cfg_clk`` (200 MHz) are asynchronous and enter
near the middle of the south edge. In scan shift both run at 100 MHz. The
latest clock arrival inside the block is 281.6 ps at SS, and the mean arrival
at the port registers is about 249 ps (run r05). The port budgets of the
constraints count from that mean arrival, so the top must balance its own
launching and capturing flops to it.

``reset_core_n`` and ``reset_cfg_n`` assert asynchronously and are released
inside the block through its synchronizers. ``reset_core_n`` must be low for
at least 16 core_clk cycles and ``reset_cfg_n`` for at least 4 cfg_clk
cycles. ``reset_core_n`` also resets the NoC bridge on the AXI port, because
bursts in flight are lost with a core reset.

Ports
-----

The AXI4 read master is on the west edge with 400 ps of budget each way, the
two pixel streams are on the east edge with 550 ps, and the register port,
``frame_start``, the resets, the clocks and the scan ports are on the south
edge with 2.5 ns on cfg_clk. Every input expects a driver as strong as
``BUFx4_ASAP7_75t_L``. The loads assumed are 4 fF on the west and south edges
and 10 fF on the east edge. ``m_axi_arsize`` and ``m_axi_arburst`` are
constant (16-byte INCR bursts).

Scan has eight chains: ``scan_in[6:0]`` and ``scan_out[6:0]`` shift on
core_clk, and ``scan_in[7]`` and ``scan_out[7]`` on cfg_clk, with ``scan_en``
high. The chains hold 2,177 to 2,180 flops on core_clk and 627 on cfg_clk. Each
scan flop has only an inverting output, so a chain inverts the pattern when
its length plus its inverters is odd.

Power
-----

The block's supplies are VDD and VSS on the M9 straps. The grid assumes the
SoC's bumps as 16 um pads on a 50 um pitch per rail, VDD pads at
(12.5 + 50i, 12.5 + 50j) um from the block's origin and VSS pads 25 um further
in both directions. At those pads the static drop is 1.56% on VDD and 1.61% on
VSS (run r05), within the 3% per rail of the specification. A different bump
map at the top must be checked again, and any drop of the top's own grid adds
to the block's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power (run r05)
     - Value
     - Activity
   * - Whole block, throughput workload
     - 115.0 mW, of which macros 98.4 mW
     - the sign-off command's workload run on the routed netlist, typical corner
   * - Standard cells, full load
     - 18.39 mW
     - ``idle_power`` check, workload cycles 8,000 to 10,000
   * - Standard cells, idle
     - 0.667 mW (3.6% of full load)
     - ``idle_power`` check, 2,000 cycles enabled with no frame

The macro figures include the specification's assumed 8 mW per 256x128 macro
and 3 mW per 256x64 macro. ``make own_idle_power`` rebuilds the activity of
both windows from the committed files.
