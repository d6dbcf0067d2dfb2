r13: closing run of release 1.3, the metal-only change on 1.2
=============================================================

``make signoff SIGNOFF_RECORD=1 RUN=r13`` on a clean checkout of commit
8c04903, eight threads, 64 minutes. It built 1.2 from the RTL to the GDS and
views, made 1.3's change on 1.2's routed database in the repair stage's place,
finished, streamed and wrote the views of 1.3, and ran the sign-off command
and the eight own checks on both::

    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own_checks: 8 of 8 pass
    PASS  frozen       6 of 6 items passed, 273 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 137 s
    SIGNOFF PASS hamilton_wrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    own_checks: 8 of 8 pass

Both records were written to ``runs/signoff.csv``; 1.2's rows did not move
from r11's. 1.2's netlists, layout and figures are r12's.

The change
----------

``eco/burst_errors.tcl`` took 30 spares from five groups, wired them and
routed the 66 nets whose pins it moved, in under a minute
(``reports/eco_spares.txt``, ``eco_nets.txt``, ``eco_flags.txt``). The
decode of the R port registers' outputs sits in groups g41 and g00 (7.7 to
13.0 um from the registers' mean place), the flags with their next-state
gates in g13, g38 and g39, and the count's gates in g13 (11.6 to 27.6 um
from ``axi_error``).

.. list-table::
   :header-rows: 1
   :widths: 12 22 28 10 28

   * - Flag
     - Flop
     - Clock leaf (sinks before)
     - Chain
     - Scan partner, distance
   * - ID 0
     - ``spare_g13_sdfh_0``
     - ``clknet_leaf_219__2743_`` (30)
     - 0
     - ``u_front.u_mesh_fetch.target_cell[6]``, 4.1 um
   * - ID 1
     - ``spare_g38_sdfh_0``
     - ``clknet_leaf_219__2743_`` (30)
     - 0
     - ``u_front.u_mesh_fetch.target_band[2]``, 12.9 um
   * - ID 2
     - ``spare_g39_sdfh_0``
     - ``clknet_leaf_223__2743_`` (31)
     - 1
     - ``u_front.u_walker.gen_column[1]``, 1.5 um

The change list against 1.2's routed DEF (``reports/eco_change_list.txt``)::

    cells added 0, removed 0, resized 0, moved 0
    nets new or with other pins or wires 66, nets removed 0
    routing layers changed M1 M2 M3 M4 M5 M6 M7; via layers changed V1 V2 V3 V4 V5 V6
    spares used 30 in 5 groups (spare_g00, spare_g13, spare_g38, spare_g39, spare_g41), listed 30
    nets predicted 66, listed 66, rerouted 66

The 66 nets are the 30 new nets of the spares' outputs, 16 nets of the
function (the eight outputs of the R port registers, one reset_n net, the
shift nets of two partners, since the third partner's was a port register's
output already, two scan-enable nets, the two clock leaves and
``axi_error``'s old D net) and 20 tie nets that lost loads. Every metal and via layer has changed shapes
(M2 1,474, M3 1,363, M4 797, M5 434, M6 188, M7 84, and V1 to V6 from 387 to
53), so each mask from M1 to M7 is new. The clock leaves and the reset and
shift-enable nets are routed on M4 to M7, and rerouting a net removes its old
shapes on every layer it used. A trial with new wires limited to M2 to M5
still changed M6 and M7 by removal, so it was not kept.

Slack of the new paths (``reports/eco_paths.rpt``, each release with its own
parasitics; setup at SS, hold at FF)::

    block    mode  path                          setup ps  hold ps
    1.2      func  axi_error D                      593.9     42.7
    1.2      func  R port registers D               373.6     17.9
    1.2      func  all port registers D             978.2     18.0
    1.3      func  flag spare_g13_sdfh_0 D          479.9     37.4
    1.3      func  flag spare_g38_sdfh_0 D          480.2     38.0
    1.3      func  flag spare_g39_sdfh_0 D          475.4     44.0
    1.3      func  axi_error D                      495.6     56.2
    1.3      func  R port registers D               373.4     17.6
    1.3      func  all port registers D             978.2     18.0
    1.3      shift shift into spare_g13_sdfh_0     9839.4     23.9
    1.3      shift shift from spare_g13_sdfh_0     9837.9     29.9
    1.3      shift shift into spare_g38_sdfh_0     9850.6     25.1
    1.3      shift shift from spare_g38_sdfh_0     9832.0     32.8
    1.3      shift shift into spare_g39_sdfh_0     9861.9     21.9
    1.3      shift shift from spare_g39_sdfh_0     9817.1     37.6

Every new path and shift link has its margin, so no spare buffer was used for
hold and no repair ran. The R port registers' hold moved by 0.3 ps, and the
worst hold of any port register did not move. The worst paths of the block
are 1.2's (setup +66.1 ps, hold +4.2 ps at sign-off).

Trials before this run
----------------------

The change was judged on the routed database of 1.2 in a working build before
this run, each trial through the finish stage and the change list.

- The first trial routed the changed nets with the router free to move
  others. It cleared two shorts and a spacing violation of its own by
  rerouting one neighbour (``_0131_``), so 59 nets changed against the 58 it
  had touched. The script now holds every other net's wiring during the route,
  and the next trial changed exactly the nets it touched.
- With the flags in the groups nearest the R port registers, the only leaves
  of the read master's clock gate without port registers lay 30 to 41 um from
  two of the flags, so their clock and shift wires ran that far. The flags
  went to the groups nearest ``axi_error``, where the partners are 1.5 to 12.9
  um away, for 66 nets in place of 58.
- New wires limited to M2 to M5 still changed M6 and M7, where the rerouted
  nets lost their old shapes, so the limit was dropped.
- A first start of this run on commit 5433ac3 stopped after nine minutes, in
  the change list of 1.3, which read the new last column of the spare list as
  an unreadable line. The change list and the spare check read that column
  from commit 8c04903 on.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.2
     - 1.3
   * - Setup at SS, hold at FF (sign-off)
     - +66.1 ps, +4.2 ps
     - +66.1 ps, +4.2 ps
   * - Timed endpoints
     - 68,150
     - 68,162
   * - Cells, cell area
     - 53,421, 10,505 um2
     - the same
   * - Wire length
     - 549,126 um
     - 550,030 um
   * - Power, workload, TT
     - 117.48 mW
     - 117.49 mW
   * - IR drop VDD, VSS
     - 1.34%, 1.61%
     - 1.34%, 1.61%
   * - Clock insertion at SS, skew of core_clk
     - 319.8 ps, 62.7 ps
     - 319.8 ps, 62.7 ps
   * - Idle power
     - 0.697 mW of 20.86 mW, 3.3%
     - 0.698 mW of 20.87 mW, 3.3%
   * - Scan chains
     - 2,177 to 2,180 and 627 flops, 100 spare flops on no chain
     - 2,177 to 2,181 and 627, 3 used spare flops on chains, 97 on none
   * - DRC markers in the sample (stock classes)
     - 94,145
     - 94,150
   * - Mutants, coverage
     - 29 of 30 and 20 of 20; 100% of lines and branches
     - 29 of 30 and 20 of 20; 100% of 1,327 lines and 579 branches
   * - Spares
     - 1,050 in 50 full groups, all reached
     - 30 used in 5 groups, 1,020 left, all reached

The 1.3 bench caught each planted fault of its configuration: the copy without
the RTL patch, the count that ignores the last beat's response, one flag for
all IDs and the data of error beats in ``+test=axi``, and the flags without
their reset in ``+test=resets``. Mutant 14 (the delivery queue's write pointer
reset value) was set aside by the sign-off command's rule in both draws, and
number 5 (the mesh fetch term) survived in both; the testbench notes give the
argument for both. No mutant of the draw fell on the new lines of the read
master, so the planted faults stand in for them there.

The spare checks on 1.3 judge the groups on 1.2's layout (all 50 full,
farthest function cell 26.5 um) and list what the change used. For a later
change, 45 groups are still full and the farthest cell of the function lies
54.8 um from one (``u_cache.u_axi.port_last``): the west edge's two groups
g41 and g00 now lack some kinds, so 1,079 cells lie beyond 30 um of a full
group. A later change there can still use the kinds that g41 and g00 keep.
The routed trial wired the 1,020 spares left with 0 violations.

What else was run
-----------------

``eco/burst_errors.tcl`` stops with a message on a netlist it does not
expect. Run on release 1.1's routed block (run r09's build, which has no
spares) it stopped with "the block has no spare cells", and run again on 1.3's
own routed block with "spare spare_g00_inv_0 is already in use".
``make eco_check_faults`` on this build showed the spare checks failing on
the changed block: a group removed from the base, a used spare left out of
the change's list (``spare_g13_sdfh_0``), and a spare output under a routing
blockage.

The router's own count at the end of the change's route reads about 626,000
cut shorts. They are the held nets' temporary copies over their own wires,
which the script removes before it saves the block; the finish stage then
found 0 router violations and 0 antenna violations, and the sign-off DRC and
LVS passed.

Not checked: no run aims a status sample at the edge of an increment, since
the sample crosses clocks (the rule is written in the interface
specification); the reset inside a burst uses ID 2 only.
