r06: closing run of the frozen outline
======================================

``make signoff`` from a clean build folder on commit 0782ddf, eight threads.
The flow took about 6 minutes from synthesis to the views, and the sign-off
command 17.5 minutes. This is the first run with the ECO stage, the outline
goal on the die area, an empty pending list and the pipeline checks in the
RTL.

The sign-off command refuses ``--release`` together with ``--record`` (a
release compares with the record and may not write it), so the make call
ended with that refusal after building everything and passing the own checks.
The sign-off command then ran alone on the same build folder with
``--release``::

    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hamilton_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the run equals the one in ``runs/signoff.csv``, which r05
wrote, at the file's precision, so the file stands as this run's record and
was not written again.

Result
------

===============================  ====================  ====================
Figure                           r05                   r06
===============================  ====================  ====================
Sign-off                         PASS                  PASS, release bars
Die area (goal 46,072-46,074)    46,072.8 um2          46,072.8 um2
Setup slack SS (func)            +86.6 ps              +86.6 ps
Hold slack FF (both modes)       +5.4 ps               +5.4 ps
Standard-cell area               10,243 um2            10,243 um2
Routed cells (own count)         54,678                54,681
IR drop VDD / VSS                1.56% / 1.61%         1.56% / 1.61%
Power, workload, TT              115.0 mW              115.0 mW
Mutants, all / control           28 of 30 / 20 of 20   29 of 30 / 20 of 20
Coverage, lines / branches       100% / 100%           100% / 100%
Own checks                       6 of 6                6 of 6
===============================  ====================  ====================

The layout is the r05 layout with the ECO's four changes, because every
input of the flow before the ECO is unchanged and the flow repeats exactly at
eight threads.

ECO stage
---------

The stage extracted the routed block and found all setup, slew, capacitance
and fanout targets met and four functional hold endpoints at FF below the
15 ps margin. It repaired only those::

            corner setup WNS   setup TNS  hold WNS    hold TNS   slew    cap  fanout
    before  slow        79.5         0.0      19.0         0.0      0      0       0
    before  fast       260.3         0.0       5.7         0.0      0      0       0
    after   slow        79.5         0.0      19.0         0.0      0      0       0
    after   fast       260.3         0.0       5.7         0.0      0      0       0

    Rounds of repair: 1. Cells inserted: 3, resized: 1, moved: 0, removed: 0. Nets routed again: 8.

The three new BUFx2 cells and the larger buffer sit on the paths into
``u_front.u_mesh_store_l.base_y[1]``, ``u_cache.u_fill.write_data[381]``,
``u_cache.q_port_ty[42]`` and a write data pin of bank 4, which now have
18.9 to 25.8 ps. The worst hold slack stays at 5.7 ps in the flow's extraction
(5.4 ps in sign-off) because it is a shift link,
``u_frame_control.start_ack`` to the SI pin of the start synchronizer, which
meets its own 5 ps margin. The router left no violation after the eight
nets were routed again. The summary slacks do not move, since no repaired
path was the worst of its corner.

The layout tool's hold repair pads endpoints that already meet the margin.
Run as the earlier stages run it, the same ECO added 1,785 buffers and resized
248 cells for these four endpoints and cost 5 ps of setup at FF, so the
stage asks it to repair only the endpoints that miss (``tools/README.rst``).

Timing risks at SS
------------------

``make paths`` (``flow/timing_paths.tcl`` at commit c726d9d, run on this
layout) gives the worst path of each group that the specification budgets.
Times are in ps. Launch and capture are the clock arrivals at the two ends,
data is the data arrival less the launch.

========================  ======  ======  =======  =====  ==================================
Group                     Slack   Data    Capture  Cells  Budget and what limits it
========================  ======  ======  =======  =====  ==================================
Miss flag to gates        +154.7  702.7   201.0    18     About 400 ps for the broadcast. The
                                                          worst path is the lookup retry and
                                                          allocation into a tag register gate,
                                                          not the broadcast.
Conflict flag to gates    +291.0  544.8   200.0    10     About 400 ps, met with 291 to spare
Output flags to gates     +296.8  562.2   195.0    10     As the conflict flag
SRAM to bank data         +621.4  312.4   225.8    0      218 ps plus 10%: the macro read is
                                                          239.8 ps, then 72.6 ps of wire
Bank data to both eyes    +641.0  281.4   228.6    2      A full cycle: two cells and 91 um
West inputs               +164.2  748.0   224.6    10     400 ps outside: m_axi_arready into
                                                          the AR valid logic
West outputs              +382.3  173.9   0        3      400 ps outside
East inputs               +232.5  675.5   222.6    3      550 ps outside
East outputs              +121.9  276.7   0        5      550 ps outside, the valid mux into
                                                          ``pix_l_data``
========================  ======  ======  =======  =====  ==================================

The gate enables capture at about 200 ps, some 28 ps before the flops behind
the gates, which is the budget's allowance for a gate clocked ahead of its
flops.

Five worst setup paths at SS and hold paths at FF, both modes (slack, launch
and capture clock, data, depth)::

    func  setup  +79.5  262.6 / 228.3  856.4  30 cells  tile queue 1 state to row_address[39]
    func  setup  +82.0  262.6 / 228.1  861.4  31 cells  tile queue 1 state to row_address[37]
    func  setup  +82.6  267.3 / 227.5  856.7  22 cells  mesh store L corner[0] to cross_x[16]
    func  setup  +84.7  256.6 / 224.2  838.4  27 cells  frame control mesh_stride[9] to mesh row address L[39]
    func  setup  +85.0  265.7 / 228.5  857.3  22 cells  mesh store R corner[16] to cross_y[16]
    func  hold    +5.7  142.7 / 164.0   23.2  wire      start_ack to start synchronizer SI
    func  hold    +5.9  140.2 / 162.0   24.5  wire      mesh row address L[9] to R[9] SI
    func  hold    +6.3  143.0 / 162.7   23.0  wire      status_axi_error_count[0] to axi_error_count[3] SI
    func  hold    +6.8  142.6 / 165.9   26.3  wire      AXI queue_prefetch[0] to [1] SI
    func  hold    +7.0  143.5 / 163.4   23.2  wire      status_frame_count[2] to [0] SI
    shift setup +847.4  max delay       129.0   2 cells  start_req to the start synchronizer (1 ns bound)
    shift setup +855.2 to +859.3        the held source and mesh registers into the core snapshot (1 ns bound)
    shift hold          the same five shift links as in func

Every setup path in the functional mode is logic depth, 22 to 31 cells, with
32 to 40 ps lost because the capturing flops sit behind a stage gate clocked
earlier than the launching ones. The wires of each path add up to 32 um at
most. The tile queue's row address is the four-cycle address computation,
and the mesh store paths are the carry chains of the corner crossing.
In shift mode at 100 MHz only the crossings' 1 ns bounds come close. Every
hold path is a shift link of a scan flop's QN straight into the next SI,
where the capturing flop's clock comes 20 to 23 ps after the launching one,
held to the 5 ps margin. These figures come from the flow's own extraction,
which reads setup 7 ps lower than sign-off (+79.5 against +86.6 ps) and hold
0.3 ps higher.

Checks added before this run
----------------------------

The pipeline checks print, for example in the workload run::

    pipeline checks: 124336 pixels, issue to output 15 to 15 cycles without stalls (limit 20), up to 108 in all; 216 conflict stalls and 9130 prefetch and mesh bursts checked

Each was seen to fail on a copy with a fault, and to pass without it::

    limit 14:             %Error: wrp_pipeline_checks.sv:150: ... left pixel (0, 0) of frame 1 left 15 cycles after issue without a stall, limit 14 (33 cycles in all)
    conflict held 2:      %Error: wrp_pipeline_checks.sv:214: ... conflict stall longer than one cycle (frame 1)
    AR priority swapped:  %Error: wrp_pipeline_checks.sv:259: ... prefetch burst at 12340071a0 put on AR while 16 demand rows waited
    output valid late:    %Error: wrp_pipeline_checks.sv:147: ... left eye: valid is 0 with 1 pixels in the output queue

The memory model now fails a tile row burst below the last source line. With
the row clamp taken out of a copy of the fill unit's tile queue, the old bench
passed all twelve runs and the new one fails::

    ERROR 43580.100 ns west: tile row burst at 123403ffe0 reads source line 4095, below the last line 4094
    BENCH FAIL edges: 2 error(s)

The case ``full_sets`` kills the mutant on a used bit::

    ERROR 574542.100 ns edges: tile (21, 5) was prefetched, although cell 0 held every way of its set

The views were compared with the block at the ports (``make views_compare``).
Neither view reads more slack than the block at any of the 335 ports. The
slow view reads 0.1 to 25.8 ps less setup slack and up to 19.1 ps less hold
slack, and the fast view up to 13.4 and 11.5 ps less. The slow block against
the fast view fails at 300 ports.

Not checked
-----------

The DRC deck ran on 98 of the 486 windows. The equivalence of the routed
netlist with the RTL rests for 647 of 49,049 compare points (the tile queues'
multiplier products) on 20,000 random cycles, not a proof. Survivor 5, the
busy term that the walker always covers, stays a survivor, with the argument
in the testbench notes. The SRAM figures rest on typical-only views.
