r01: trial placement of the full design
=======================================

Commit 8da1e00, ``make report`` from a clean checkout (the CI path), eight
threads. This is the first synthesis of the whole RTL at full size, with
``CACHE_LINES`` = 128.

Synthesis gave 48,490 cells with 15,887 registers. The source cache is about
two thirds of the block.

==============================  ============
Unit                            Cells
==============================  ============
``u_cache``                     31,443
``u_front``                     7,987
``u_filter_left``, ``_right``   2,090, 2,085
``u_output_left``, ``_right``   817, 815
register port                   1,605
top level and frame control     1,643
==============================  ============

The count decides ``CACHE_LINES``. At 128 lines the placed block has 51,258
cells, which is the nearest to 50,000 of the two accepted sizes (64 lines
removes about 1,000 registers and the tag logic of half the sets, so it falls
further below). We keep 128.

The floorplan sized the core for 50% utilization from the synthesized area:
265.68 x 166.32 um (1.597:1), with the ten macros along the north edge. The
static drop on estimated currents before placement was 1.09% on VDD and 1.32%
on VSS against the 3% limit.

After scan swap, global placement, stitching into eight chains (seven of about
2,180 flops on core_clk, one of 627 on cfg_clk) and detailed placement, the
placed report reads::

    Core             265.68 x 166.32 um
    Cells            51258 (16883 sequential), 9817.1 um2
    Macros           12640.3 um2
    Utilization      51.2%
    Setup WNS        0.0 ps
    Setup TNS        0.0 ps

The worst setup endpoint is ``u_front.u_mesh_store_l.cross_y[16]`` with a
ripple of 16 full adders (900 ps of logic). It meets at placement with ideal
clocks, but has too little margin for the clock tree and should become a
faster adder or a split add. The placed netlist was proved equivalent to the
RTL with ``scan_en`` held at 0, and ``check_floorplan`` passed 54 items.

Not checked in this run: clock tree, hold, routing, and every sign-off check
beyond lock, design, bench, mutants and the early run.
