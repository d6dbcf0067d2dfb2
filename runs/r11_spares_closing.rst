r11: closing run of release 1.2, spare cells and hold repair
=============================================================

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of commit 01176aa into
an empty build folder, eight threads, 30.5 minutes. It built the block from
the RTL (with 1.1's change in it) to the GDS and views, and ran the sign-off
command with ``--record`` and the eight own checks::

    figures: bench_eye_mpix_per_s=967.6 bench_cycles=64252 synth_cells=47468 die_area_um2=46073
      core_area_um2=44188 cell_area_um2=10505 wire_length_um=5.4913e+05 power_mw=117.48 period_ns=1
      setup_slack_ns=0.066052 hold_slack_ns=0.004165 timed_endpoints=68150 exceptions=14
      excepted_endpoints=1132 max_delays_ns=1
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own_checks: 8 of 8 pass

The record check is not applicable in a run that writes the record, and
frozen is not configured at this level. On the same layout, the one-off
check against 1.1 (``make pins_1_1`` with r09's build of 787bc81)::

    PASS  frozen       4 of 4 items passed, 115 s

so ports, pin shapes, pin order and outline are 1.1's.

Spare cells
-----------

The spare stage placed 50 groups of the mix in the specification (section
Spare cells), 1,050 spares and 250 tie cells, 2.43% of the 53,421 standard
cells. Three groups sit at the mean of each edge's port registers (193 on the
west edge, 502 on the south, 138 on the east) and 47 were added by the cover.
The sign-off command needed no entry for them, and none of its checks
reported one: structure, equivalence with the synthesized netlist and with
the RTL, gate simulation, timing, electrical limits, LVS and DRC all passed
with the spares in the netlist and the GDS. ``runs/img/spares_01176aa.png``
shows the groups in green::

    spare_cells: spares by kind: SDFHx1 100 of 100, ICGx2 50 of 50, INVx2 100 of 100, NAND2x1 100 of 100,
      NOR2x1 100 of 100, AND2x2 100 of 100, OR2x2 50 of 50, XOR2x1 50 of 50, XNOR2x1 50 of 50,
      AO21x1 50 of 50, OA21x2 50 of 50, AOI21x1 50 of 50, OAI21x1 50 of 50, AO22x1 50 of 50,
      BUFx4 100 of 100; ties 250 of 250
    spare_cells: PASS 50 of 50 groups full, 0 tie and output faults, farthest cell of the function
      26.5 um from a full group (u_cache.u_tags.tag[1139]$_DFFE_PP_), limit 30 um
    spare_reach: PASS 1050 spare outputs in 50 groups wired, 0 router violations, 0 unrouted nets
    scan_shift: PASS 8 chains of 2177, 2180, 2177, 2178, 2177, 2178, 2178, 627 flops (15872 in all)
      shift a 128-bit pattern through; 100 spare flops on no chain

(Cell names shortened here.) No cell of the function lies beyond 30 um, so
none had to be listed for the macro channels. The farthest are tag registers
on the south edge at x = 158 um, between two groups. Both checks were seen to
fail on a bad input on this layout: with ``spare_g05`` removed,
``spare_cells`` found 49 of 50 groups full and 783 cells of the function
beyond 30 um (farthest 40.5 um), and with one spare covered by a routing
blockage on M1 to M4 the routed trial ended with 4 router violations.

Hold buffers
------------

Every hold repair now works only on the endpoints that miss their margin, and
the kit's HB cells are freed for hold repair. ``make hold_report`` on 1.1's
routed block (r09's build of 787bc81) and on this one:

======================  =========  =========
Hold buffers            1.1 (r09)  1.2 (r11)
======================  =========  =========
into the SRAMs          2,332      705
shift links             416        145
other functional paths  1,339      720
total                   4,087      1,570
======================  =========  =========

``make hold_trial`` on the tree stage's database before its hold repair::

    trial  cells freed                    added  resized  area um2  setup WNS slow  hold WNS fast
    flow   HB1xp67 to HB4xp67, L and SL    1382        6     98.09            26.0            5.1
    barred none                            2217        2    178.85            15.7            5.1

With the HB cells barred, the same flow routed with 2,367 hold buffers (lead
build of a658e92), so of the 2,517 buffers saved about two thirds come from
keeping the repairs to missing endpoints and one third from the HB cells.
What each class needs is in the specification, section Clocking.

Figures against 1.1
-------------------

==================================  ==================  ==================
Figure (sign-off command)           1.1 (r09)           1.2 (r11)
==================================  ==================  ==================
Setup at SS / TT / FF               +86.7 / 226.1 /     +66.1 / 248.0 /
                                    269.4 ps            286.7 ps
Hold at SS / TT / FF                +19.0 / 8.9 /       +18.9 / 10.1 /
                                    5.4 ps              4.2 ps
Shift setup at SS, hold at FF       +848.7, +5.4 ps     +854.8, +4.2 ps
Synthesized cells                   47,468              47,468
Placed cells                        54,811              53,421
Cell area                           10,254.7 um2        10,504.7 um2
Wire length                         537,185 um          549,126 um
Power, workload, TT                 115.06 mW           117.48 mW
Clock power                         5.89 mW             8.34 mW
IR drop VDD, VSS                    1.56%, 1.61%        1.34%, 1.61%
Mean clock arrival at port          248.7 ps            281.1 ps
registers, SS
Throughput                          967.6 Mpx/s         967.6 Mpx/s
Mutants                             29 of 30            28 of 30
Utilization at placement start      50.4%               50.3%
SLVT share                          5.2%                4.4%
Clock insertion delay               281.6 ps            319.8 ps
Idle power                          3.6%                3.3%
Stock DRC markers (sample)          93,855              94,145
==================================  ==================  ==================

Three worst setup slacks moved by more than 10 ps, and no hold slack did.

- At SS setup fell by 20.6 ps. The worst path is now an adder of the right
  mesh store (``corner[16]`` to ``cross_y[16]``, 22 cells), which read +85.0 ps
  in 1.0's flow report. Its data delay is 860 ps, and its launch clock
  arrives at 299.2 ps with the late derate and its capture at 257.0 ps with
  the early one, so the clock costs it 42 ps against 35 ps on 1.1's worst
  path (``mesh_stride[9]`` to ``request_address_l[39]``, data 834 ps, clocks
  260.6 and 225.6 ps). The clock tree of 1.2 is deeper (below), and the 5%
  derates take more out of a deeper unshared branch. The setup repair stops
  at its 10 ps margin, so slack above it is whatever the placement gives.
- At TT and FF setup rose by 21.9 and 17.4 ps. The worst paths there are the
  east outputs (``u_output_left.valid_q`` to ``pix_l_data``), whose budget
  counts from the mean clock arrival at the port registers. That arrival is
  about 24 ps later at TT and 18 ps later at FF, while the path's own delay
  grew by 4 ps (TT), so the required time moved out with the tree.

The tree builder made 612 core_clk buffers against 344 in 1.0, with 506 leaf
buffers where 1.0 had 343, and the clock power rose from 5.9 to 8.3 mW. No
spare is a sink (both trees have 15,247), and taking the spares' don't-touch
flag off during the tree alone left the count at 612. A trial build with the
flag off in every stage gave 272 buffers on its slightly different
placement, so the count follows how the builder clusters the flops behind
each stage gate on a given placement rather than anything the spares do to
the tree. No setting was changed for it, and the insertion delay stays
within its 350 ps.

Mutants: the sign-off command drew 30, and two survive. Number 5 is the known
term in the mesh fetch (testbench notes, section Not checked). Number 14
inverts bit 0 of a delivery queue's write pointer reset value. Every frame
begins with ``frame_begin``, which clears the queue's pointers before any word
can be pushed, so the reset value is never used. An assertion in a copy of the
RTL that no push comes before a clear since reset held in all twelve runs of
the bench. The testbench notes list it.

Not run
-------

The SRAM macros' timing, power and drop rest on their typical-only views and
are estimates. DRC ran on the sign-off command's sample of windows. The
frozen check against 1.1 is not part of ``make signoff``.
