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

Release 1.8 re-spins 1.7's clock tree, balanced by delay, with 1.7's RTL,
netlist, function, cycle schedule, grade, margins, ports, pins and outline.
The sign-off command passes it, but it is not signed off as a release: it
misses its own targets on the clock skew, the hold buffers into the SRAMs,
five macros' leads and setup at SS, which is +36.5 ps against 1.7's
+47.6 ps (release notes). A top sees the same ports, the same port budgets
and the same kinds of timing arcs. The pins, pin order and outline are
1.7's, and the LEF abstract is byte for byte 1.3's, as the closing run's
checks found. The clock arcs of the timing views move with the new tree
(section Clocks and resets), and the block draws 0.23 mW more in the
sign-off workload, 0.24 mW of it in the clock. The figures of 1.8 below are
from run r38.

After 1.8 the register port was mended, so that a frame start at the first
cfg_clk edge after ``reset_core_n`` falls is ignored (interface
specification, section Where requests meet). The change is made as an ECO
on 1.8's routed block, which adds seven cells in the register port, removes
seven and routes 26 nets again (run r41, commit 26d2d45). Its views are
built the same way and replace 1.8's. The ports, budgets, pins, pin order,
outline, placement and core_clk tree are 1.8's, so the core_clk arcs and the
timing figures below are those of r38. The block is not a release and is not
signed off, because it misses the same own targets as 1.8 (README, section
Status).

Release 1.7 is a power re-spin of the 1.2 GHz grade: each SRAM is clocked
only in the cycles in which it reads or writes, through a clock gate of its
own, with 1.6's function, cycle schedule, grade, margins, ports, pins and
outline. It re-issues every layer of the GDS and every view, all of which
replace 1.6's. The SoC sees the same ports, the same port budgets and the
same kinds of timing arcs in the Liberty views, and lower power (section
Power). The pins, pin order and outline passed the frozen check against
1.3's routed DEF again, and the LEF abstract is again byte for byte 1.3's, so
the top's floorplan, grid and routing need no change. The mean clock
arrival at the port registers moved by 4.0 ps at SS and 1.0 ps at FF from
1.6's (section Clocks and resets), so the top's clock balance should be
checked again with 1.7's Liberty views. The figures of 1.7 below are from
run r33. Its views replace those of 1.7's first release commit, 929aeff,
whose ECO stage did not yet repair the clock's share of the register paths
near failing. Seven clock cells and four input buffers differ from it.

Release 1.6 is the block's 1.2 GHz speed grade: core_clk runs at 833 ps, with
1.5's RTL, function, bench, pins and tree plan, and the netlist synthesized
for that period. It re-issues every layer of the GDS and every view: LEF,
netlist, Liberty, SPEF, SDC and the power views all replace 1.5's, and the
timing and power views are those of the grade. The ports, every pin's layer,
shape and place, the pin order and the outline are 1.3's, which the sign-off
command's frozen check confirmed against 1.3's routed DEF, and the LEF
abstract is byte for byte the one that a build of 1.3's release commit 77bc44b
writes. The top's floorplan, grid and routing therefore need no change. The
clock arrival at the port registers moved with the new netlist (section
Clocks and resets), so the top's clock balance to the block must be checked
again with 1.6's Liberty views.

Release 1.5 was implemented again from 1.4's RTL with a clock tree whose
levels behind the root gate are built by the plan, and re-issued every layer
and view at 1.0 GHz.
Release 1.4 re-issued every layer and view with 1.3's ports, pins, outline and
LEF abstract, and a clock tree planned for power.
Release 1.3 was a change in metal on 1.2's routed block, which re-issued the
GDS's routing and via layers and every view but the LEF. Release 1.2 was
re-issued in full, with the ports, pins, pin order and outline of 1.1.

The block holds 50 groups of spare cells (1,050 spares and 250 tie cells,
all named ``spare_*``) for changes in metal only, as 1.2 and 1.3 did. 1.3's
function is in the RTL, so 1.6 and 1.7 use none of them. The spares are tied low,
never toggle, are on no scan chain and have no clock, so the top sees them
only as cells in the netlist and the GDS. A tool at the top should keep the
spares: they carry the don't-touch flag in the block's database, and the
netlist has no load on the outputs of those left. The specification's section
Spare cells says how a change uses them.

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

The views folder also holds the activity of both power windows and the power
reports behind the power table below, and ``MANIFEST.txt``, which names the
commit and the run that built each file, with its size and digest.

The SRAM macros have typical-only abstracts, so their timing arcs carry a 10%
derate, and the power and drop figures that include them are estimates.

How the views are made and checked
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Made by
     - Checked
   * - GDS
     - The routed DEF merged with the kit's cell layouts in KLayout, macros as
       black boxes
     - The sign-off command's DRC deck on a sample of windows and its layout
       versus schematic trace of metal and vias to the cells' pins (ASAP7 has
       no LVS deck, so no device is extracted)
   * - LEF
     - The layout tool's abstract writer, every occupied layer covered whole
     - Not compared with the layout beyond the tool's own writer. Pins are
       those of the final database.
   * - Netlist
     - Written from the final database without fill and decap cells
     - The same file as the routed netlist that the sign-off command proves
       equal to the synthesized netlist (scan_en at 0), simulates with the
       testbench, and that the scan shift check runs
   * - Liberty SS and FF
     - The layout tool's timing model writer, one corner loaded per session,
       from the functional constraints without driving cells
     - ``make views_compare`` times each view in a wrapper and the block
       flat with the same plain port constraints. In run r25 neither of
       1.6's views reads more slack than the block at any of the 335 ports of
       the west, east and south edges. The slow view reads up to 21.2 ps less
       setup and 19.6 ps less hold slack, the fast view up to 12.4 and 12.1
       ps less (1.5: 28.4, 20.6, 16.3 and 13.1 ps). The scan ports and the
       resets are not compared.
   * - SPEF
     - Extraction with the kit's rules, once per corner
     - The sign-off command extracts its own parasitics, and every net has
       them there. The view itself is not read back.
   * - SDC
     - The mode's constraints read behind the final tree and written out, so
       the port budgets hold numbers in place of the mean-arrival helper
     - The sign-off command checks the source constraints in both modes, not
       the written copy
   * - Activity and power
     - Simulation of the routed netlist in the two windows of the idle power
       check, and power analysis at TT
     - The idle power check reads the same activity, at least 95% of pins
       annotated

Routing over the block
----------------------

The block uses every layer. Signals route on M2 to M7, the cells' pins and the
row rails are on M1 and M2, and the supply mesh covers the whole block on M8
(2 um straps, each rail every 10 um) and M9 (1.5 um straps at 5 um pitch).
The abstract therefore covers M1 to M9 whole, and the top must not route over
the block on any layer. Top signals join the block only at its edge pins,
which reach the die edge on M4 and M6 (west and east) and on M5 and M7
(south). The top should keep its own wires on those layers at least one track
clear of the block's edge beside the pins, so that each pin keeps its access
from outside. The top's supply joins the block's VDD and VSS straps on M9,
from bumps over the block as the power section assumes.

Stock DRC markers
-----------------

The sign-off command runs the kit's DRC deck on a sample of windows of the GDS
and reports no error beyond the classes that stock ASAP7 blocks break too. Those
markers stay in the GDS. In run r25 the sample held 99,304 of them in 16
rules, counted by ``make drc_markers`` (1.5: 96,486 in r22; 1.4: 95,654 in
r17; 1.3: 94,150 in r13).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Rule
     - Markers
     - Where
   * - V7.M8.AUX.2, V6.M7.AUX.2, V4.M5.AUX.2
     - 60,150
     - Every one on the vias of the supply straps (M8, M7 and M5)
   * - V5.M6.AUX.2
     - 14,292
     - 1,863 on the vias under the M6 supply straps, the rest on signal vias
   * - V2.M3.AUX.2
     - 5,387
     - Every one in the supply via stacks that rise from the M2 rails
   * - M1.S.2, LIG.S.4-5, V0.S.1, LIG.LISD.S.7, GATE.S.1, V1.S.4,
       LIG.SDT.S.8
     - 15,189
     - M1 and below, which only the cells and the row rails draw
   * - M4.S.5, M5.S.5, M4.S.3, M4.S.4
     - 4,286
     - Spacing on the signal layers M4 and M5

The deck ran on 98 of the die's 486 windows, so a full run at the top will
find more markers of the same classes, about five times as many. A marker of
any other rule is the top's own.

Clocks and resets
-----------------

``core_clk`` (1.2 GHz, 833 ps, from release 1.6) and ``cfg_clk`` (200 MHz)
are asynchronous and enter near the middle of the south edge. In scan shift
both run at 100 MHz. The latest clock arrival inside the block is 265.7 ps at
SS in 1.8 and after the change (runs r38 and r41; 1.7: 289.8 ps). The port budgets of the
constraints count from the mean clock arrival, so the top must balance its
own launching and capturing flops to it. With 1.8's balanced tree that
arrival moved by 4.5 ps earlier at SS and 0.6 ps later at FF against 1.7,
and the change kept it:

.. list-table:: Mean core_clk arrival at the port registers
   :header-rows: 1

   * - Corner
     - 1.2 and 1.3
     - 1.4 (r17)
     - 1.5 (r22)
     - 1.6 (r25)
     - 1.7 (r33)
     - 1.8 (r38) and r41
   * - SS
     - 281.1 ps
     - 250.8 ps
     - 234.9 ps
     - 243.6 ps
     - 239.6 ps
     - 235.1 ps
   * - TT
     - 211.2 ps
     - 190.6 ps
     - 178.4 ps
     - 184.8 ps
     - 182.6 ps
     - 181.0 ps
   * - FF
     - 172.3 ps
     - 158.4 ps
     - 147.5 ps
     - 152.4 ps
     - 151.4 ps
     - 152.0 ps

1.1's arrival was 248.7 ps at SS (run r09). 1.3's TT and FF figures were read
by the sign-off command's clocks check on 1.3's layout rebuilt from 77bc44b
(run r17's record), and its SS figure equals r13's.

In 1.8 the port registers lie within 9.9 ps of the mean at SS (the sign-off
command's port skew), and the mean arrival over all core_clk registers of the
routed clock report is 236.2 ps at SS and 152.1 ps at FF against 1.7's 240.6
and 151.6 ps. The sign-off command's skew of the registers fell from 53.4 to
27.2 ps. r41 gives the same figures, with 152.2 ps at FF.

In 1.7 the 362 port registers lie within 24.7 ps of their mean at SS, 21.5
ps at TT and 19.7 ps at FF (1.6: 26.1 ps at SS), inside the sign-off limit of
5% of the period, 41.7 ps at 833 ps. The Liberty views carry the new arrival,
and the comparison of the views with the block (above) was run again on 1.7.

``reset_core_n`` and ``reset_cfg_n`` assert asynchronously and are released
inside the block through its synchronizers. ``reset_core_n`` must be low for
at least 16 core_clk cycles and ``reset_cfg_n`` for at least 4 cfg_clk
cycles. ``reset_core_n`` also resets the NoC bridge on the AXI port, because
bursts in flight are lost with a core reset.

Ports
-----

The AXI4 read master is on the west edge with 400 ps of budget each way, and
the two pixel streams are on the east edge with 550 ps. The register port,
``frame_start``, the resets, the clocks and the scan ports are on the south
edge. Of these only the register port and ``frame_start`` have a budget of
2.5 ns, on cfg_clk. ``scan_in[6:0]`` and ``scan_out[6:0]`` are timed on
core_clk and ``scan_in[7]`` and ``scan_out[7]`` on cfg_clk, with a nominal
100 ps in the functional mode and 5 ns in shift, where every port has 5 ns
against its clock. ``scan_en`` is a constant in each mode. The resets have no
port budget, only a bound of one core_clk period (833 ps) from the pin to the
synchronizers inside the block. Every input expects a driver as strong as
``BUFx4_ASAP7_75t_L``. The loads assumed are 4 fF on the west and south edges
and 10 fF on the east edge. ``m_axi_arsize`` and ``m_axi_arburst`` are
constant (16-byte INCR bursts).

The budgets are the same in time at 1.2 GHz as at 1.0 GHz, so the NoC bridge
and the compositor see the same port timing as before, and the block keeps
less of each cycle inside (specification, section Timing budgets). A cycle is
833 ps, so a pixel leaves 15 cycles, 12.5 ns, after its issue when nothing
stalls, within the compositor's 20 cycles. The grade assumes that the NoC
bridge returns the first read beat 100 ns after the address, 120 cycles,
and then one 16-byte beat a cycle, which is 19.2 GB/s at the peak. On the
throughput workload at 120 cycles the block keeps 960.4 pixels per eye in
every 1,000 cycles and reads 5.43 GB/s on average (own check
``throughput``). The 144 Hz display of the grade needs 841.

Scan has eight chains: ``scan_in[6:0]`` and ``scan_out[6:0]`` shift on
core_clk, and ``scan_in[7]`` and ``scan_out[7]`` on cfg_clk, with ``scan_en``
high. In r41 the chains hold 2,178 and 2,179 flops on core_clk and 625 on
cfg_clk, 15,873 in all, with 1.3's three flag flops as ordinary scan flops of
the RTL, and no spare flop is on a chain. The cfg_clk chain is two flops
shorter than 1.8's 627, because the change takes the old synchronizer of the
register port's view of the core reset off it. Each
scan flop has only an inverting output, so a chain inverts the pattern when
its length plus its inverters is odd.

Power
-----

The block's supplies are VDD and VSS on the M9 straps. The grid assumes the
SoC's bumps as 16 um pads on a 50 um pitch per rail, VDD pads at
(12.5 + 50i, 12.5 + 50j) um from the block's origin and VSS pads 25 um further
in both directions. At those pads the static drop is 1.37% on VDD and 1.69%
on VSS (run r33; 1.6: 1.47% and 1.91%), within the 3% per rail of the
specification, with the macros at 9.6 and 3.6 mW, the grade's figures, which
the gating of their clocks does not lower since they are the specification's
assumption.
A different bump map at the top must be checked again, and any drop of the
top's own grid adds to the block's.

.. list-table:: Power of 1.7 (run r33) beside 1.6 (run r25), 1.2 GHz, typical
   corner (TT)
   :header-rows: 1
   :widths: 26 22 22 30

   * - Figure
     - 1.6
     - 1.7
     - Window and activity
   * - Whole block, sign-off power check
     - 136.8 mW: macros 117.7 mW, standard cells 19.1 mW, of which the clock
       networks 6.16 mW
     - 108.8 mW: macros 89.8 mW, standard cells 19.0 mW, of which the clock
       networks 6.03 mW
     - The whole workload run, 54.2 us, the sign-off command's simulation of
       the routed netlist in ``+test=workload``
   * - Whole block, full load
     - 55.7 mW: standard cells 21.3 mW, macros 34.4 mW
     - 28.9 mW: standard cells 21.2 mW, macros 7.7 mW
     - Cycles 8,000 to 10,000 of the workload frame,
       ``hamilton_wrp_activity_load.vcd.gz``, report
       ``hamilton_wrp_power_load.rpt``
   * - Whole block, idle
     - 1.90 mW: standard cells 0.61 mW, macros 1.29 mW
     - 1.92 mW: standard cells 0.63 mW, macros 1.29 mW
     - 2,000 cycles enabled with no frame,
       ``hamilton_wrp_activity_idle.vcd.gz``, report
       ``hamilton_wrp_power_idle.rpt``
   * - Standard cells, full load and idle (``idle_power`` check)
     - 21.21 mW and 0.612 mW, idle 2.9% of full load
     - 21.15 mW and 0.628 mW, idle 3.0% of full load
     - The same two windows

In 1.7 each SRAM is clocked only in its read and write cycles, so its power
follows its accesses: at full load each bank takes 0.83 to 0.89 mW and each
mesh memory 0.17 mW, against 3.36 mW each in 1.6, and the macros' idle power
is their leakage. The SoC's thermal budget sees the full-load figure, since
passthrough runs whenever the headset is worn.

Both windows and the sign-off command's workload run core_clk at 833 ps.

The window reports charge the macros' read data pins with switching power
(0.38 mW at full load in 1.7), which the ``idle_power`` check's analysis
leaves without activity, so the check reads the block at 28.44 mW.

The sign-off command counts each macro at its Liberty power plus the
assumed 9.6 mW per 256x128 macro and 3.6 mW per 256x64 macro of the grade,
84.0 mW in all, while the two window reports take the macros' Liberty power
alone, which is why the macro figures differ. The standard-cell figures of the two window
reports come from the layout tool and those of the ``idle_power`` check from
OpenROAD on the same activity and parasitics, and they agree within 0.5%.
Simulation has no cell delays, so glitch power is left out of every figure.
``make views`` rebuilds the activity of both windows from the committed
files.
