===========================
Hamilton-WRP specification
===========================

Hamilton-WRP warps one passthrough camera frame into the left and right eye
views of the headset. For each output pixel a walker issues the pixel's
position, a mesh interpolator turns it into a source coordinate, a source cache
supplies the 2x2 source pixels around that coordinate, and a bilinear filter
blends them. Both eyes travel through one pipeline of 15 stages that advances or
stalls as a whole, and each eye leaves on a 32-bit valid/ready stream to the
compositor. The block is one flat level on ASAP7 at 1.2 GHz (release 1.6;
1.0 GHz up to release 1.5), with about 48,500 standard cells after synthesis,
eight 256x128 cache banks and two 256x64 mesh memories.

What is seen at the ports and registers, and the outcome wherever requests meet,
is given in the interface specification. This document explains how the block
works and derives its sizes and margins. Layout figures name the run that
gave them, as listed in the table of runs.

The RTL is frozen at commit 4cd7a5b, after the first full pass through
sign-off (run r04). From then on an RTL change needs a reason from a report, a
review or a failing test. The outline is frozen with it: a core of 265.68 x
166.32 um (1.597:1) and a die of 270.00 x 170.64 um, 46,072.8 um2. Since the
freeze the RTL has changed once, to add the pipeline checks (section
Verification), whose ports carry existing signals and which synthesis removes,
so the synthesized netlist is the same file as at the freeze.

.. list-table:: Names
   :header-rows: 1
   :widths: 35 65

   * - What
     - Name
   * - Top module and sign-off level
     - ``hamilton_wrp`` (one flat level)
   * - Clocks (SDC names and ports)
     - ``core_clk``, ``cfg_clk``
   * - Modes
     - ``func``, ``shift``
   * - Resets
     - ``reset_core_n``, ``reset_cfg_n``
   * - Sizing parameter
     - ``CACHE_LINES`` on the top, 128 planned, 64 accepted
   * - Throughput figure
     - ``FIGURE eye_mpix_per_s N`` from the workload run, read by sign-off
       as ``bench_eye_mpix_per_s``

Function
========

The display is 3840 x 3840 pixels per eye at 120 Hz. Inside each eye's fovea
rectangle the block computes all pixels. Outside it, the block computes one
pixel per 2x2 block and marks it as a periphery pixel, which the compositor
replicates. The fovea covers up to 30% of the view.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Unit
     - Count
     - Work
   * - Walker
     - 1
     - Steps both eyes in lockstep through bands, mesh cells, blocks and pixels
   * - Mesh store
     - 2
     - One 256x64 macro per eye, four vertex rows as a ring
   * - Mesh interpolator
     - 2
     - Bilinear interpolation of the cell's four 12.4 vertices to a 12.6 source
       coordinate, rounded half up
   * - Footprint
     - 2
     - The four source pixels around the coordinate, the quads and tiles that
       hold them, and which quads must be fetched
   * - Source cache
     - 1
     - 8x8-pixel tiles, 4-way set-associative tags in flops, data in eight
       256x128 banks, each word a 2x2 quad of 30-bit pixels
   * - Bank arbiter and delivery queues
     - 1
     - Reads the banks for both eyes, with rotating priority on conflicts, and
       delivers each word to its eye in slot order
   * - Fill unit and AXI master
     - 1
     - Blocking demand fills, fill-ahead for the next cell, mesh rows, over a
       128-bit AXI4 read master
   * - Bilinear filter
     - 2
     - Three lerps per channel on 6-bit fractions, each rounded half up to
       10 bits, bit-exact against the reference model
   * - Pixel output
     - 2
     - Output queue and valid/ready stream per eye

On cache hits without bank conflicts the block delivers one pixel per eye per
cycle.

Walk order and lockstep
=======================

The view is W x H output pixels per eye, each a multiple of 32 up to 3840. The
walker goes band by band (32 output lines), then cell by cell across the band
(cell i covers x from 32i to 32i+31), then through the cell's 16 rows of 2x2
blocks from top to bottom, and through each row's 16 blocks from left to right.

A block at even (bx, by) takes four slots if it lies inside either eye's fovea,
with pixels (bx, by), (bx+1, by), (bx, by+1) and (bx+1, by+1) in that order.
Otherwise it takes one slot, for pixel (bx, by). The fovea of an eye is the
rectangle [x0, x1) x [y0, y1) in output pixels, on even coordinates, clipped to
the view. It is empty when x0 >= x1 or y0 >= y1. A block is inside the fovea
when x0 <= bx < x1 and y0 <= by < y1, so a block is always wholly inside or
wholly outside.

In a four-slot block an eye whose fovea holds the block is valid in all four
slots. An eye whose fovea does not hold it is valid in the first slot only,
with the periphery bit set. In a one-slot block both eyes are valid with the
periphery bit set. A periphery pixel is computed at the block's top-left pixel.

Both eyes' valid bits travel with the slot, so the two streams stay in step.
For example, a cell that lies in the periphery of both eyes takes 256 slots and
gives 256 pixels per eye. A cell inside the left fovea only takes 1024 slots and
gives 1024 left pixels and 256 right pixels. The slots that one eye spends
without a pixel are the lockstep loss, which grows with the offset between the
two fovea rectangles.

Mesh rows
---------

Each eye's mesh store holds four vertex rows as a ring, 64 words a row and two
vertices a word (vertex k in word k >> 1, bits 32(k & 1)+31 to 32(k & 1)). A row
holds up to 121 vertices for a 3840-pixel view. Band j needs rows j and j+1,
and the mesh fetch reads the next rows into the ring as slots free up. At a cell
start the walker reads the cell's four corners into registers.

The walker may issue bubble slots, with neither eye valid, while it waits for
mesh rows or for a cell's corners. A band whose mesh rows have not arrived is
held back this way rather than by a pipeline stall, so the stall stays the OR of
three flags (section Stall and clock gating). Bubbles are not visible at the
ports.

Arithmetic
==========

The reference model implements exactly this arithmetic, and the block must match
it bit for bit.

Mesh interpolation
------------------

Vertex (i, j) of an eye sits at output pixel (32i, 32j), with i from 0 to W/32
and j from 0 to H/32. It holds an unsigned 12.4 source coordinate pair (x in
bits 15:0, y in bits 31:16 of its 32-bit word). For output pixel (x, y), with
i = x >> 5, j = y >> 5, u = x & 31 and v = y & 31, each coordinate is::

    S = (32-u)(32-v) V(i,j) + u(32-v) V(i+1,j) + (32-u)v V(i,j+1) + uv V(i+1,j+1)
    P = (S + 128) >> 8

The weights sum to 1024 and S is exact, so P is the interpolated coordinate as
an unsigned 12.6 value (18 bits), rounded once, half up. Because 4 x min and
4 x max of the corners are integers in 12.6 units, the rounding keeps P inside
the bounding box of the four corners. Fill-ahead relies on this.

How M1 to M3 split the sum is the implementation's choice. Only P is defined.

Footprint and clamps
--------------------

With the source frame SW x SH pixels::

    x0 = P_x >> 6        fx = P_x & 63        (likewise y0, fy)
    xa = min(x0, SW-1)   xb = min(x0+1, SW-1)  (likewise ya, yb)

The footprint pixels are p00 = (xa, ya), p10 = (xb, ya), p01 = (xa, yb) and
p11 = (xb, yb). The fractions fx and fy are used unchanged, even when a clamp
acts. A coordinate past the right or bottom edge therefore repeats the edge
pixel. P is unsigned, so no clamp is needed at zero.

Filter
------

Per 10-bit channel::

    lerp(a, b, f) = (64a + (b - a) f + 32) >>> 6     (arithmetic shift)
    top    = lerp(p00, p10, fx)
    bottom = lerp(p01, p11, fx)
    out    = lerp(top, bottom, fy)

This is a + (b - a) f / 64 rounded half up. The result lies between a and b,
so it is never negative and fits 10 bits. The RTL does not multiply. It sums
a + 32 and, for i = 0 to 5, 2^i times (b if f[i] is 1, else a), which equals
64a + (b - a) f + 32 exactly. The seven 10-bit terms go into one carry-save
sum (at most 65,504), so each lerp fits one stage.

Worked example
--------------

Output pixel (75, 40) lies in cell (2, 1) with u = 11 and v = 8. The weights are
504, 264, 168 and 88. Take these corners, in 12.4 units:

.. list-table::
   :header-rows: 1

   * - Vertex
     - x (12.4)
     - y (12.4)
     - Weight
   * - V(2,1)
     - 771 (48.1875)
     - 428 (26.75)
     - 504
   * - V(3,1)
     - 1093 (68.3125)
     - 433 (27.0625)
     - 264
   * - V(2,2)
     - 777 (48.5625)
     - 716 (44.75)
     - 168
   * - V(3,2)
     - 1102 (68.875)
     - 725 (45.3125)
     - 88

For x, S = 388,584 + 288,552 + 130,536 + 96,976 = 904,648. S/256 is 3533.78,
so P_x = (904,648 + 128) >> 8 = 3534, which rounds up. That is 55.21875 source
pixels, so x0 = 55 and fx = 14. For y, S = 514,112, S/256 is 2008.25, and
P_y = 2008 rounds down. That is 31.375, so y0 = 31 and fy = 24.

With a source frame of, say, 308 x 154 pixels no clamp acts, and the footprint
is x = 55, 56 and y = 31, 32. It touches four quads in four tiles:

.. list-table::
   :header-rows: 1

   * - Pixel
     - (x, y)
     - Quad (qx, qy)
     - Parity
     - b2
     - Bank
     - Tile (tx, ty)
     - Set
     - Quad word bits
   * - p00
     - (55, 31)
     - (27, 15)
     - 3
     - 1
     - 7
     - (6, 3)
     - 30
     - 119:90
   * - p10
     - (56, 31)
     - (28, 15)
     - 2
     - 1
     - 6
     - (7, 3)
     - 31
     - 89:60
   * - p01
     - (55, 32)
     - (27, 16)
     - 1
     - 1
     - 5
     - (6, 4)
     - 6
     - 59:30
   * - p11
     - (56, 32)
     - (28, 16)
     - 0
     - 1
     - 4
     - (7, 4)
     - 7
     - 29:0

If the source frame were only 56 pixels wide, xb = min(56, 55) = 55, so p10 and
p11 would repeat p00 and p01, and fx = 14 would still be applied (it then has
no effect, because lerp(a, a, f) = a).

Take the red channel with p00 = 500, p10 = 123, p01 = 610 and p11 = 1000:

.. list-table::
   :header-rows: 1

   * - Lerp
     - 64a + (b - a)f + 32
     - Result
     - Exact value
   * - top = lerp(500, 123, 14)
     - 32,000 - 5,278 + 32 = 26,754
     - 418
     - 417.53
   * - bottom = lerp(610, 1000, 14)
     - 39,040 + 5,460 + 32 = 44,532
     - 695
     - 695.31
   * - out = lerp(418, 695, 24)
     - 26,752 + 6,648 + 32 = 33,432
     - 522
     - 521.88

Note that the second stage works on the rounded top and bottom values, as the
model does.

Pipeline
========

One enable, ``advance``, moves all stage registers of both eyes. Stage
registers are named after the stage that works on their contents, and they load
at each edge where ``advance`` is 1, bubbles included.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Stage
     - Register holds
     - Work in the stage
   * - W
     - Walker slot: x, y, valid and periphery bit per eye, first, cell start
     - Start of the mesh interpolation
   * - M1, M2, M3
     - Interpolation partial results per eye
     - Exact sum S, then M3 rounds to 12.6
   * - A
     - P_x, P_y per eye
     - Clamp, footprint, quads, compare with the eye's held-quad shadow, tiles
       of the quads to fetch
   * - T
     - Per eye: fetch mask per parity, quad and tile coordinates, pixel
       selects, fx, fy
     - Tag lookup, eight demand ports (two eyes x four tile groups)
   * - Q
     - Adds line ids and the miss flag
     - Miss retry and allocation, early reads for this slot
   * - B
     - Adds the pending demand read mask per eye and parity
     - Bank arbiter
   * - S
     - Slot sideband
     - SRAM read (address at the macro pins)
   * - D
     - Slot sideband
     - Macro output captured by the bank data register
   * - X
     - Slot sideband
     - Quad registers load from delivery queues or bank data registers
   * - E
     - Quad registers per eye (4 x 120 bits), pixel selects, fx, fy
     - Extraction of the four footprint pixels
   * - F1
     - Four pixels per eye, fx, fy
     - Two horizontal lerps per channel
   * - F2
     - Top, bottom, fy
     - One vertical lerp per channel
   * - O
     - Output pixel per eye
     - Output queue and port

The sideband (valid and periphery bit per eye, first) travels unchanged from W
to O. The cell-start bit travels to T, where it clears the lines' "used by the
current cell" bits.

A slot loaded into W at one edge reaches O 14 edges later. O is the eye's
output queue, whose head drives the port, so with ready high the pixel leaves at
the next edge, 15 cycles after issue. The compositor sizes its pairing buffers
for a pixel that leaves at most 20 cycles after issue when nothing stalls, so
five cycles remain for timing repair, for example a second lerp stage.

.. list-table:: Modules
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Contents
   * - ``hamilton_wrp``
     - Top: ports, reset synchronizers, root clock gate
   * - ``wrp_front``
     - Walker, mesh stores, mesh interpolators (W to M3, writes A), fill-ahead
   * - ``wrp_source_cache``
     - Footprint (A), tags, bank arbiter, banks, delivery queues, crossbar,
       fill unit, AXI read master (A to X, writes E)
   * - ``wrp_bilinear_filter``
     - Extraction, F1, F2 (one per eye)
   * - ``wrp_pixel_output``
     - O register, output queue, port handshake (one per eye)
   * - ``wrp_stall_control``
     - Stall and ``advance``
   * - ``wrp_register_port``, ``wrp_frame_control``
     - Registers, holding set and drop count in cfg_clk, and snapshot, frame
       activity, root gate enable and status responder in core_clk
   * - ``wrp_sram_256x128``, ``wrp_sram_256x64``, ``wrp_clock_gate``,
       ``wrp_synchronizer``, ``wrp_reset_sync``
     - Wrappers around the macros, the kit's clock gate and the synchronizers

Module boundaries are at registers owned by the sending module.

Source cache
============

Organisation
------------

Quad (qx, qy) holds source pixels 2qx to 2qx+1 and 2qy to 2qy+1. Its parity is
{qy[0], qx[0]}, and its bank is {b2, qy[0], qx[0]} with b2 the XOR of qx[6:1].
The four quads of any footprint differ in parity, so they hit four distinct
banks, and each eye keeps one quad register per parity.

A tile (tx, ty) is the 4 x 4 quads from (4tx, 4ty), which is 8 x 8 pixels, so
tx = qx >> 2. Within a tile b2 is qx[1] XOR a constant, so a tile has two words
in each bank, told apart by qy[1].

.. list-table::
   :header-rows: 1

   * - Item
     - 128 lines
     - 64 lines
   * - Sets (4 ways)
     - 32
     - 16
   * - Set index
     - {ty[1:0], tx[2:0]}
     - {ty[0], tx[2:0]}
   * - Tag
     - {ty[8:2], tx[8:3]}
     - {ty[8:1], tx[8:3]}
   * - Line id
     - {set, way}, 7 bits
     - {set, way}, 6 bits
   * - Bank word address
     - {line id, qy[1]}
     - {0, line id, qy[1]}

A quad word holds pixel (0,0) of the quad in bits 29:0, (1,0) in 59:30, (0,1)
in 89:60 and (1,1) in 119:90, and zeros in 127:120. Footprint pixel (x, y) is
in the quad register of parity {y[1], x[1]}, at pixel {y[0], x[0]}. Extraction
in E selects the rows ya and yb first, then the columns xa and xb of each.

Why b2 is folded. The eyes differ mainly by a horizontal disparity. With
b2 = qx[1] alone, any disparity that is a multiple of 8 source pixels puts both
eyes on one bank at every fetch (at 40 pixels that is about a third of all
cycles). The XOR of qx[6:1] aligns the eyes only at multiples of 256 pixels,
beyond any disparity the headset sees.

Tags, valid, pending, the used-by-current-cell bit of each line and a
round-robin pointer per set are flops. The source frame changes between frames,
so the one-cycle ``frame_begin`` pulse at a frame start clears the valid,
pending and used bits, the held-quad shadows, the delivery queues and their
counts, the miss and conflict flags, the allocation candidate, the probe
register and any allocation in progress. The fill unit and the AXI master are
idle by then, because a frame ends only when every burst has returned, and an
assertion checks this rather than clearing them.

Held quads
----------

Stage A keeps a shadow per eye and parity, holding the quad that the eye's quad
register of that parity will hold once all earlier slots have passed X, with a
valid bit. A needed quad equal to the shadow is not fetched. Otherwise it is
fetched and the shadow updated at the advancing edge. The shadow sits at A
because the quad registers trail A by several slots.

Inside the fovea the source moves about 0.6 pixels per slot, so most slots need
no bank. In the periphery it moves about 1.2 pixels per slot, and an eye needs
a new quad column in about 60% of slots.

Lookup and misses
-----------------

Stage T looks up the tiles of the slot in register T, and the miss flag is
registered with the slot into Q. The tiles of one eye's footprint are adjacent,
so they differ in {ty[0], tx[0]}, which we call the tile group. Each eye has
one lookup port per group, and a port chooses among the quarter of the sets in
its group only.

A miss blocks. While the miss flag is 1 the lookup ports look up the slot in Q
instead, Q's line ids update on hits, and the next miss flag is whether any of
that slot's tiles still misses. The ports that miss on a tile that is not
pending are registered as a miss mask. In the next cycle the first of them
(left eye before right, groups 0 to 3 in order) becomes the allocation
candidate, and its tile gets a demand fill. A missing tile that is already
pending (for example from a prefetch) waits for that fill, with no second
request.

Allocation has a port of its own and takes two cycles, so a new decision starts
at most every second cycle. The first cycle looks the tile up again, so a tile
that has meanwhile become valid or pending is not allocated, and picks a victim
(section Replacement and protection). The second writes the tag and sets the
line pending. The demand candidate goes ahead of a probe.

Fill
----

A line is filled by eight AXI bursts of two beats, one per tile row r, at
source_base + (8ty + r) * stride + 32tx. A row below the last source line
repeats that line's address, so no burst reads outside the frame (the clamp in
stage A never uses those rows). Beat 0 holds pixels 0 to 3 of the row (pixel k
in bits 32k+29:32k) and beat 1 pixels 4 to 7. The fill unit pairs rows 2r' and
2r'+1 into the four quads qy = 4ty + r', qx = 4tx to 4tx+3, which go to four
distinct banks.

Demand fills, prefetch fills and mesh rows use AXI IDs 0, 1 and 2, so each
kind returns in order and a demand fill never waits behind prefetch data. Each
tile ID has a tile queue that holds up to eight tiles (64 bursts) from
allocation until their last beat. A tile's first row address takes four cycles
to compute, and each further row adds the stride. A mesh row request waits in a
one-entry register. The AR register takes demand rows first, then the mesh row,
then prefetch rows, and while the demand queue has rows not yet requested
(including the four cycles of a first address) no mesh or prefetch burst goes
out. An assertion in the RTL checks that no prefetch row is issued while demand
rows wait. At a read latency of 100 cycles and one beat per cycle, about 50
bursts of two beats cover the latency, so 64 leave some room.

The R channel is registered at the port and then enters a four-entry R queue.
``m_axi_rready`` is a flop, set when the queue count after the edge plus the
present rready is at most 3, because one beat can sit in the port register and
one more can be taken at the next edge. A beat with an ID other than 0 to 2 is
dropped, and an assertion fires. ``axi_error`` is registered one cycle after
the port register. Mesh beats share the R queue and leave through a mesh beat
register, which loads when it is empty or when the mesh stores take its beat. A
mesh beat waiting at the head therefore blocks the tile beats behind it, and
rready drops once the queue fills.

The fill unit keeps the even row of each ID, and each beat of the odd row
completes two quads. Each bank has a write register that drives the macro's
write data directly and holds it until the arbiter grants the write. An
odd-row beat is accepted only when the write registers of both its banks are
free. A line is pending from allocation until its last write has reached the
macro pins, and valid after that. The next tile of the same ID holds its first
odd-row beat until then, so each ID has at most one tile finishing.

Fill-ahead
----------

When the walker enters cell n, the corners of cell n+1 (the next cell in walk
order) are read from the mesh stores, and each eye's box gathers the minimum
and maximum of their integer parts (x >> 4, y >> 4) as they come. The box adds
one to the maximum for the footprint, is clamped to the source frame and is
converted to tiles. The tiles go out as probes, left eye first and row by row,
into the cache's one-entry probe register. ``probe_ready`` is a flop that means
"register empty", so at most one probe is taken every two cycles. The
allocation port then looks the tile up. A tile that hits or is pending is
skipped. A miss allocates a way and requests a prefetch fill, or is skipped when
the set has no way that a probe may take. A probe that misses waits while the
prefetch tile queue is full.

A cell at 0.6 scale spans about 20 source pixels, so a normal box has at most 16
tiles per eye. A box of more than 32 tiles is not prefetched, because a bad mesh
row (an AXI error returns zeros) can make a box of thousands of tiles. No box is
computed at the end of the frame, or when the next cell's mesh rows are not yet
in the store. Probes left for cell n+1 are dropped when the walker enters cell
n+2.

At frame start no earlier cell has prefetched cell 0, so the walker issues its
first slot only after the probes of cell 0 of both eyes have been accepted and
mesh rows 0 and 1 of both eyes are in the stores.

Replacement and protection
--------------------------

A way may be chosen as victim unless it is pending or the slot in Q or in B
refers to it. A probe also passes over lines that the current cell has used, so
prefetching the next cell does not evict the current cell's working set. The
victim is the lowest way that is neither valid nor pending. Otherwise it is the
first allowed way counting from the set's round-robin pointer. The pointer
becomes victim + 1 after every decision.

The write in the second allocation cycle is abandoned if the victim has become
referenced by Q or B, is looked up by a demand port in that cycle, or (for a
probe) has been used meanwhile. An abandoned demand allocation is decided again
from the next miss mask, and an abandoned probe is dropped. The used bit of a
line is set by a demand port hit and by a demand allocation, and all used bits
are cleared at the edge where a slot with the cell-start bit enters T.

Lines used by the current cell stay replaceable by demand misses to avoid a
deadlock. A bad mesh can make one cell use all four ways of a set. A demand miss
in that set that waited for such a line would wait forever, because the bits
clear only when the next cell starts, and the pipeline cannot get there.

With the rules above no demand miss waits forever. The tiles of one eye's
footprint are adjacent, and adjacent tiles differ in set index, so a slot uses
at most one way of any set per eye, and two with both eyes. During a demand
miss the slot in Q holds at most one other way of the missing tile's set (its
other eye's tile) and the slot in B at most two, which leaves at least one way
once the pending fills of that set have completed. Pending fills do complete
during a miss stall, because the slot in B issues its demand reads at stalled
edges too, which frees the banks for fill writes, and fill writes go ahead of
early reads. A way that a probe has taken is pending only until its fill
completes, and the demand candidate goes first at the allocation port.

Slots behind B need no protection. A slot leaves B only with all its demand
reads issued, and those reads reach the macro at the next edge. A replaced line
is written only after its first two tile rows have come back through the AXI
port registers, several cycles later at the least.

Memory path
===========

Arbiter
-------

The arbiter in stage B issues reads at any edge, stalled or not. The pending
read masks of the slots in B and Q update with separate enables. In each
cycle it serves, in this order:

1. The unissued demand reads of the slot in B. When both eyes read the same
   word of a bank, one read serves both. When they read different words of one
   bank they conflict, and the eye with priority is served. The priority bit
   flips on each such conflict.
2. Fill writes, on banks that no demand read uses.
3. Early reads for the slot in Q, for words whose lines hit, on banks with
   neither a demand read nor a waiting fill write. When the two eyes want
   different words of one bank, the eye with priority goes first, and the
   priority bit stays as it is.

An early read of eye e and parity p is allowed only when the miss flag is 0,
the slot in B has no unissued demand read of (e, p) at the start of the cycle,
and fewer than four words of (e, p) are outstanding. A 3-bit count per eye and
parity holds the words issued and not yet taken at X. So at most one word per
eye and parity is issued in a cycle, and reads of each (e, p) are issued in
slot order.

The conflict flag is registered at each edge for the slot that will be in B in
the next cycle. It is 1 when, after this cycle's issues, that slot still has two
eyes wanting different words of one bank. The slot then spends two cycles in B:
the first issues the winner and stalls, and the second issues the loser as the
slot leaves B. A conflict costs one cycle. The early reads serve most would-be
conflicts a cycle ahead, so two eyes that want one bank in the same slot seldom
stall. A slot leaves B only with all its demand reads issued, which an assertion
in the RTL checks.

Bank registers and delivery queues
----------------------------------

Each bank has address, enable, write and tag flops at the macro pins (S), the
macro, and a bank data register (D) that captures the macro output at the edge
after each read. The write data comes straight from the fill unit's write
register of the bank. All of these are clocked in each cycle, whatever the
stall does, because the macro's read data is valid only in the cycle after a
read. The bank data register's tag is an eye mask, with both eyes for a shared
word and none when it holds no read.

Per eye and parity, a four-entry delivery queue of 120-bit words is fed from the
two bank data registers of that parity (b2 = 0 and 1). It has a write and a read
pointer, and its head comes through a 4:1 select. A word for eye e in the
bank data register of bank {b2, p} is pushed into queue (e, p) at the next edge,
unless stage X takes it at that edge directly. At an advancing edge the slot in
X loads quad register (e, p) for each parity it fetches, from the queue head,
or from the bank data register when the queue is empty. Since words of each
(e, p) arrive in slot order, the oldest word is always the X slot's. The quad
registers change only at advancing edges.

Demand words can only belong to the slots in B, S, D and X, so at most four are
outstanding per (e, p), and the limit on early reads keeps it so. A queue
therefore never overflows, and no bank read data is dropped, which an assertion
in the RTL checks.

Why queues. A single data register per bank loses or shifts a word when a stall
freezes X while reads are in flight. A second register per bank is still not
enough. When a stall follows a conflict, one bank can hold the earlier slot's
word and both eyes' words of the conflicting slot at once (cycle 4 of the last
table below). We use queues per eye and parity because they hold all words in
slot order, and they also take the early reads, so no separate early quad
registers are needed.
Because each word has a place, a read no longer has to wait for an advancing
edge, and a stalled slot's reads complete during the stall. No read is left
waiting on a bank, so fills can always write.

Sequences
---------

The tables follow one left-eye word of parity 3 on bank 3. A read issued in
cycle t has its address at the macro pins in t+1, is on the macro output in t+2
and is in the bank data register in t+3. Without a stall, the slot is in B, S,
D and X in cycles 0 to 3 and loads its quad register at the end of cycle 3.
Each table below has a stall in cycles 0 and 1 (from any source), started with
the slot at a different stage. "Stall" is the value in the cycle, and a stalled
cycle ends in an edge that does not advance.

Slot 5 in B when the stall starts:

=====  =====  ====  ==================================================
Cycle  Stall  Slot  Word
=====  =====  ====  ==================================================
0      1      B     read issued
1      1      B     at the macro pins, read at the closing edge
2      0      B     on the macro output, captured at the edge
3      0      S     in the bank data register, pushed at the edge
4      0      D     in queue (L, 3)
5      0      X     at the queue head, loaded at the edge
6      0      E     in the quad register
=====  =====  ====  ==================================================

Slot 5 in S when the stall starts:

=====  =====  ====  ==================================================
Cycle  Stall  Slot  Word
=====  =====  ====  ==================================================
-1     0      B     read issued
0      1      S     at the macro pins, read at the closing edge
1      1      S     on the macro output, captured at the edge
2      0      S     in the bank data register, pushed at the edge
3      0      D     in queue (L, 3)
4      0      X     at the queue head, loaded at the edge
5      0      E     in the quad register
=====  =====  ====  ==================================================

Slot 5 in D when the stall starts:

=====  =====  ====  ==================================================
Cycle  Stall  Slot  Word
=====  =====  ====  ==================================================
-2     0      B     read issued
-1     0      S     at the macro pins, read at the closing edge
0      1      D     on the macro output, captured at the edge
1      1      D     in the bank data register, pushed at the edge
2      0      D     in queue (L, 3)
3      0      X     at the queue head, loaded at the edge
4      0      E     in the quad register
=====  =====  ====  ==================================================

Slot 5 in X when the stall starts:

=====  =====  ====  ==================================================
Cycle  Stall  Slot  Word
=====  =====  ====  ==================================================
-3     0      B     read issued
-2     0      S     at the macro pins, read at the closing edge
-1     0      D     on the macro output, captured at the edge
0      1      X     in the bank data register, pushed (no advance)
1      1      X     in queue (L, 3)
2      0      X     at the queue head, loaded at the edge
3      0      E     in the quad register
=====  =====  ====  ==================================================

A conflict. Slot 5 needs different words of bank 3 for the left eye (wL) and
the right eye (wR). Slot 4 read bank 3 in the cycle before, so no early read was
possible, and the left eye has priority:

=====  ========  ====  ===============================  ===============================
Cycle  Stall     Slot  wL                               wR
=====  ========  ====  ===============================  ===============================
0      conflict  B     read issued (winner)             waits
1      0         B     at the macro pins                read issued (loser)
2      0         S     on the macro output              at the macro pins
3      0         D     bank data register, pushed       on the macro output
4      0         X     queue (L, 3) head, loaded        bank data register, loaded
5      0         E     in the quad register             in the quad register
=====  ========  ====  ===============================  ===============================

A conflict followed by a stall. Slot 4 reads wL4 from bank 3, slot 5 conflicts
on bank 3 as above, and a two-cycle stall from another source (for example the
output queue) follows:

=====  ========  ===========  =========  =========  ===========  =========  ==================
Cycle  Stall     B S D X      Bank 3     Bank 3     Queue        Queue      Loaded at
                              issues     data reg.  (L, 3)       (R, 3)     the edge
=====  ========  ===========  =========  =========  ===========  =========  ==================
-1     0         4 3 2 1      wL4
0      conflict  5 4 3 2      wL5
1      0         5 4 3 2      wR5
2      other     6 5 4 3                 wL4
3      other     6 5 4 3                 wL5        wL4
4      0         6 5 4 3                 wR5        wL4 wL5
5      0         7 6 5 4                            wL4 wL5      wR5        L3 from wL4
6      0         8 7 6 5                            wL5          wR5        L3 from wL5,
                                                                            R3 from wR5
=====  ========  ===========  =========  =========  ===========  =========  ==================

In cycle 4 bank 3 has three words waiting for slots that have not reached X.

Stall and clock gating
======================

The stall is the OR of three flags, each a flop output: the miss flag (slot in
Q), the conflict flag (slot in B) and the output flag (an output queue that
could not take the pixels in flight). So the stall is settled at the start of
the cycle and has nearly the whole cycle to spread. It drives the enables of the
clock gates, not the flops. Synthesis infers about 990 gates (ICGx4) from the
registers' enables, the stage registers' ``if (advance)`` among them, so the
stall net reaches gates rather than some 16,000 flops.

Each eye's output queue has four entries, with the head in entry 0, and shifts
when a pixel is taken. Because ``pix_*_ready`` only feeds a flop, a transfer is
known one cycle after its edge, so the queue's count holds the entries after the
last write, including one that may have left at the last edge (pop is the
registered valid and ready). The port shows entry 1 when a pixel left at the
last edge and entry 0 otherwise, and valid is high while the count exceeds pop.
The output flag is a flop loaded with whether the next count is 4, because one
more pixel can arrive before the flag stops the pipeline. With ready always high
the count stays at 2, so the queue never stalls the pipeline, and from there
ready must be low for two cycles before the flag rises. No pixel is dropped or
duplicated, and the queue reports busy while its count is not 0.

The logic that ends a stall keeps running while the stall holds the stages, on
separate enables: the miss flag and its retried lookup, the conflict flag, the
pending read masks and the priority bit, the tag, valid, pending, used and
replacement flops, the bank registers, the delivery queues, the fill unit, the
AXI master and the output queues. The miss flag's next value is whether the
slot in Q still lacks a valid line, and the conflict flag clears once the
loser's read is issued.

A root clock gate (``u_root_gate``) at the clock's entry turns off everything
that waits between frames: walker, interpolators, tags, arbiter, queues, filters
and the SRAM clocks. Its enable is ``root_enable_q | !core_rst_n``. The flop
``root_enable_q`` is set at the edge where the core takes a start and stays set
while the frame is active and not done, so the gate opens at the same edge that
raises ``frame_begin``. The always-on branch keeps the start synchronizer, the
snapshot, frame activity, the counters, the root gate's control and the status
responder, so the enable needs no term for a pending start or a status sample.
The test enable of all clock gates is ``scan_en``.

Flops have synchronous resets, and a synchronous reset needs clock edges. The
synchronized reset of each domain therefore forces all enables of that domain
true (``if (!rst_n) ... else if (enable) ...``), which opens its clock
gates, the root gate included.

Frames and configuration
========================

The configuration registers live in the cfg_clk domain. ``frame_start`` is
registered once before it is accepted, so a start sampled at the same edge as a
write's request sees the values from before that write. An accepted frame start
copies every read-write register except CONTROL (251 bits) into a holding set of
cfg_clk flops and raises a level request, ``start_req``. Later register writes
do not change the holding set, and clearing CONTROL.enable does not cancel a
frame that waits. The core domain sees ``start_req`` through a two-flop
synchronizer and, when no frame is active, copies the holding set into its
snapshot registers, raises ``start_ack`` and starts the frame. The holding set
is stable from before ``start_req`` rises until the core has acknowledged, so
its bits cross without synchronizers, qualified by the handshake. The cfg side
drops ``start_req`` when it sees ``start_ack``, and frees the holding set when
it then sees ``start_ack`` fall. A frame start during a frame thus waits, one
deep, and starts as soon as the current frame has drained. One that finds the
holding set full is dropped and counted. The full flag (STATUS bit 1) is
``start_req`` or the wait for ``start_ack`` to fall, so it reads 1 for a few
cycles even for a frame that starts at once.

The holding set replaces a snapshot taken directly from the registers, because
register writes during such a snapshot could give a frame a mix of old and new
values. The holding set has no reset, so a configuration reset does not
disturb a waiting frame's values, and the core's snapshot has none either.

A frame is active from its start until the last pixel of both eyes has been
accepted and all AXI bursts it issued (demand, prefetch and mesh) have returned
their last beats. Only then can the root gate close and the next frame start. A
frame that ended with its pixels alone would leave prefetch bursts in flight,
whose data would then be lost behind a closed root gate or land in lines of the
next frame after its tags were cleared. The frame ends on a registered "all
idle" of the front, the cache, both filters and both output queues. It is
ignored for the first 7 cycles after the start, until the units have seen
``frame_begin``, and an assertion fires if no unit is busy by then. The cache's
busy flag is a flop that also counts the A register and the probe and mesh
request inputs, so it has no gap while a slot or request crosses into the
cache.

Status (frame active, frame count, AXI error count) reaches the cfg domain
through a four-phase sampling handshake that runs continuously. The cfg side
raises ``status_req`` when it sees ``status_ack`` low, and drops it, loading its
shadow, when it sees ``status_ack`` high. The responder in the core, on the
always-on clock, drives ``status_ack`` from the synchronized request and
captures the three values at the request's rising edge. A round of the
handshake takes six cfg_clk cycles, or eight when the first stage of each
synchronizer on the cfg side goes metastable. The shadow reads 0 while the core
is seen in reset and from a configuration reset until its first load. The
interface specification (section Register map) gives the bounds that follow on
the age of a read value.

AXI read errors are counted, and the frame goes on with zeros in place of the
data of each error beat. Release 1.0 used that data as returned, and release
1.1 brought in the zeros (section Releases). The R queue's write data is the
registered beat ANDed with a decode of its registered response, so tile rows and mesh rows both get the zeros. The
counter runs on the always-on clock and takes the cache's one-cycle error pulse
only when a flop records that the gated clock had an edge, so each pulse counts
once.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - core_clk
     - 833 ps (1.2 GHz)
     - 10 ns
     - Everything but the register port
   * - cfg_clk
     - 5.0 ns, asynchronous to core_clk
     - 10 ns
     - Register port, configuration registers, holding set, frame start

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. The SS
corner is 0.63 V at 100 C. The constraints derate every delay by 5% (0.95
early, 1.05 late) and the macros' cell delays by 10%, because their model is
typical only. In ``shift`` the constraints set ``scan_en`` to 1 by
case analysis, and both clock ports carry 100 MHz from the tester. The signals
that cross between the clocks are ``start_req``, ``start_ack``, the holding set,
the status handshake and the core reset, each through the scheme above.

Each reset is asynchronous at the pin and synchronized in its domain by
``wrp_reset_sync``, which asserts at once and releases through two flops. All
other flops use their domain's synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. The cfg reset synchronizer releases its
domain two or three cfg_clk edges after ``reset_cfg_n`` rises, so a request
raised in that window waits longer for ``cfg_ack``.

The cfg domain keeps its own view of the core reset in a third
``wrp_reset_sync`` on cfg_clk. Its asynchronous input is the output of the
core reset synchronizer, not the raw pin, so the pin reaches only its own
synchronizer. The view falls together with the core's reset and rises two or
three cfg_clk edges after the core domain leaves reset. The configuration
reset does not touch it. STATUS bit 2 reads the view, and the view qualifies
``frame_start`` where the pulse is registered. A pulse sampled at an edge after
the core reset has fallen is therefore ignored, and a pulse sampled before the
fall is accepted at the next edge and waits for the core like any start that
finds the core busy. A fall that lands at the sampling edge can leave the
pulse register metastable. That register feeds only the acceptance at the
next edge, so it has a whole cfg_clk cycle to settle, as the second stage of a
synchronizer has. A view that waited for a synchronizer would still read
"running" for two or three edges after the fall, and a pulse in that window
would start a frame behind the reset.

Core reset alone (``reset_core_n`` low for at least 16 core_clk cycles). The
frame in flight ends. Tags, queues, fill state and the frame and AXI error
counters are cleared. ``m_axi_arvalid``, ``m_axi_rready`` and both pixel valids
are held low. The configuration registers and the holding set are kept, and a
frame start that was waiting starts once the core reset ends. Bursts that the
NoC bridge holds are lost with it, because ``reset_core_n`` also resets the
bridge.

Configuration reset alone (``reset_cfg_n`` low for at least 4 cfg_clk cycles).
The registers return to zero, ``cfg_ack`` is held low, and the drop counter,
the holding set's full flag and ``start_req`` are cleared. The frame in flight
finishes with its snapshot. If a frame start was waiting, the core either starts
it with the holding set's values or never sees it, and which one happens is
free.

A frame start that arrives while either domain is in reset is ignored and not
counted. The minimum lengths give the root gate and the stage gates time to
open, so all flops see reset edges.

Scan
====

Full scan, with eight chains, seven on core_clk and one on cfg_clk, so no chain
crosses a domain. Flops are synthesized as DFFHQN and swapped to their scan
twin SDFH after the floorplan, so every link inverts. The six flops of the three
reset synchronizers have an asynchronous input and no scan twin, and stay off
the chains. Every clock gate takes ``scan_en`` as its test enable. The RTL
declares ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` and ties
``scan_out`` low.

The chains are stitched after global placement, by clock gate first and
location second. The flops are grouped by the cell that drives their clock
before the tree (a stage gate, the root gate or the clock port), larger groups
are halved across their longer side until each holds at most 16 flops, and
each flop is followed by its nearest neighbour in the group. The groups are
ordered through stripes from west to east, each running north and back south,
so that every chain starts and ends by its pins on the south edge, and chains
0 to 6 share the core_clk flops in equal counts. Linked flops then share a
clock branch, so a shift link sees little skew. Chain 7 holds the cfg_clk flops. A synchronizer's first stage shifts
straight into its second stage, so no chain ends on a first stage. In run r01
the core chains held about 2,180 flops each and the cfg_clk chain 627. The
spare flops (section Spare cells) are added after stitching and are on no
chain.

Spare cells
===========

From release 1.2 the block carries groups of spare cells, so that a later
functional change can be made in metal only, on the base layers of the routed
block. A change then needs new masks for the wires and vias it touches, and
none for the devices.

The mix
-------

We sized the mix from the changes this block is likely to need. Release 1.1
gated each of the 128 R data bits with an AND gate and decoded OKAY with one
more, and its decode needed a repair buffer for 128 loads. A fix to a counter
or a register field needs a flop or two, an XOR or XNOR for the carry, an
AO/OA gate for a select, and an AND or NOR for the reset term, since every
flop of the design resets synchronously. A wrong polarity or enable needs an
inverter, NAND or NOR. A small new register behind its own clock gate needs
the gate and its flops. And since a metal-only change cannot place a repair
buffer, the group holds buffers for a long or heavily loaded new net.

.. list-table:: One group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - For
   * - SDFHx1
     - 2
     - A counter or register bit, or a small new register. The design's own
       scan flop, so a used spare can join a chain
   * - ICGx2
     - 1
     - A clock gate for a small new register
   * - INVx2
     - 2
     - Polarity, and the select of a mux built from AO22
   * - NAND2x1, NOR2x1
     - 2 each
     - Enables, polarity, and the reset term of a new register (a NOR with
       the active-low reset inverted)
   * - AND2x2
     - 2
     - Gating a data bit, as 1.1 did, or a reset term
   * - OR2x2
     - 1
     - Merging two conditions
   * - XOR2x1, XNOR2x1
     - 1 each
     - A counter's carry or a compare
   * - AO21x1, OA21x2, AOI21x1, OAI21x1
     - 1 each
     - Register-field and next-state fixes in one cell
   * - AO22x1
     - 1
     - A 2:1 mux, with an inverter for its select
   * - BUFx4
     - 2
     - Driving a new net of up to about 16 loads or a long wire
   * - TIELOx1
     - 5
     - Tie cells, at most 12 spare inputs each

A group thus holds 21 spares and 5 tie cells. The AND gates show the limit of
this approach. One group gives two, and the nearest few groups to the AXI
registers a handful, so a gating of a few data bits can be made in metal, but
not 1.1's 128. A change of that width still needs new base layers. In run r11
the block holds 50 groups, 1,050 spares and 250 tie cells, 2.4% of its
53,421 standard cells. In 1.4 (run r17) it held 48 groups, 1,008 spares
and 240 tie cells, 2.3% of 53,405. In 1.5 (run r22) it holds 50 groups,
1,050 spares and 250 tie cells again.

Where the groups sit
--------------------

The spare stage (``flow/spare_cells.tcl``) runs after the chains are stitched,
on the globally placed block. It counts the cells in 3 um bins over the core
and places one group at the mean location of each edge's port registers, the
flops within three cells of logic of a port on that edge. The scan and reset
ports are left out, since they reach nearly every flop. It then adds groups
one at a time, each where it reaches the most bins of logic not yet within 24
um of a group, until every bin is reached. The 24 um leaves room inside the
limit of 30 um (Manhattan, from a cell's centre to a group's centre) for the
bin's size, the group's size and legalization. On 1.4's placement the cover
needed 48 groups, two fewer than 1.2's 50. From 1.5 the stage holds the
stock at ``spare_min_groups`` (50) whatever the cover needs: each further
group goes to the bin of logic farthest from every group, the fullest bin on
a tie. On 1.5's placement the cover needs 48 groups and the floor adds two.
The own check ``spare_cells`` asks for 50 full groups. In 1.4 the floor was
left out, because it moved the placement around the new groups enough to
change 1.4's clock tree (run r15); 1.5's tree keeps its size on that
placement (section Clocking). A group is set down as a block
of four rows around its centre, each tie cell ahead of the cells it feeds, and
detailed placement legalizes it with the rest. In run r11 the farthest cell of
the function lay 26.5 um from a full group, and no cell had to be listed for
the macro channels.

Ties, names and flags
---------------------

Every spare input is tied low through a tie cell of its group, and every
output is left open, so no spare toggles in either mode. The spare flops have
D, SI, SE and CLK tied, so ``scan_en`` does not reach them and they are never
clocked. Every spare cell is named ``spare_gNN_KIND_K`` (for example
``spare_g07_nand2_1``), its tie cells ``spare_gNN_tie_K`` and the tie nets
``spare_gNN_low_K``, under the prefix ``spare_`` that the layout settings
keep as ``spare_prefix``. The spares other than the flops and their tie nets
carry the don't-touch flag, so that repair neither sizes, buffers nor removes
them. The flops stay free of it because the clock tree builder stops on a
flagged flop. They are on no clock net, so it leaves them alone.

Spare flops are added after the chains are stitched, so they are on no chain
and have no clock. The project's own scripts that count scan flops or
unclocked pins leave the prefix out, each with its reason in the script: the
floorplan check and ``scan_shift`` (every scan flop on a chain),
``clock_insertion`` (the latest arrival at any flop) and the placement
report's constraint check (a tied clock pin shows as unclocked). The sign-off
command sees the spares in every check with no entry of its own, since a tied
spare with open outputs is neither a constant output nor an unread input.

A metal-only change
-------------------

A change is made on 1.2's routed database by a script of its own, as 1.1's
was, with the following steps.

#. Choose the spares from the nearest full groups, and take the don't-touch
   flag off the spares and tie nets that the change uses, since the flag also
   refuses any change of their pins.
#. Disconnect each used input from its tie net and connect it to the
   function's net, and connect each used output to its loads. A tie cell
   whose last load is taken stays in place, driving nothing.
#. For a spare flop, connect CLK to a clock leaf nearby, the clock net of the
   nearest flop behind the same clock gate (or a spare clock gate's GCLK), and
   D to its next state. To keep full scan, stitch it into that flop's chain:
   SI takes the QN of the flop ahead of it and its QN goes to the SI that
   flop fed, and SE goes onto the ``scan_en`` net. Each spare flop adds one
   inversion to its chain, which ``scan_shift`` counts from the netlist, and
   the chain order file is edited to match.
#. Route the changed nets incrementally: ``global_route -start_incremental``,
   the edits, ``odb::dbWire_destroy`` on the wire of every net whose pins
   changed, ``global_route -end_incremental``, then ``detailed_route``. No
   cell is placed, moved or removed, and fill stays as it is.
#. Repair with the spares alone. The base flow's repair stage
   (``flow/eco.tcl``) removes fill, places new buffers and resizes cells, and
   the frozen check below forbids all three, so a metal-only change needs a
   repair of its own that only rewires, using spare buffers for slew or hold.

The sign-off configuration of the change then keeps ``base_layers`` (the same
cells in the same places, fill too), ``ports``, ``pins``, ``pin_order`` and
``outline`` from 1.2's routed DEF. ``placement`` is kept too, and
``clock_tree`` only if no spare flop joins a leaf. The netlist and logic are
left out, since the function changes.

``make own_spare_reach`` runs such a change as a trial on the final block in
memory: every spare output is wired to the next spare's data input in its
group, every spare flop's CLK to the nearest leaf, and the 324 changed nets
are routed. In run r11 the router finished with no violation and no unrouted
net, so every pin of every spare can be reached through the fill, decap and
grid as built. After a change the trial leaves the used spares out, because
rewiring their outputs would short the change's own nets, so on 1.3 it shows
that every spare left can still be reached through 1.3's new wires.

Release 1.3's change
--------------------

Release 1.3 counts AXI errors by burst (interface specification, section AXI
read master), and it is the first change made in metal on 1.2's routed block.
Its change script (``eco/burst_errors.tcl`` at the release commit 77bc44b)
wired it from 30 spares in five groups. From 1.4 on the function is in the
RTL, and the spares are unused again. Three spare
flops hold the error flags of IDs 0 to 2, and 27 gates compute the flags'
next state and the new D input of ``axi_error``, which feeds the counter as
before. The gate that drove ``axi_error`` in 1.2 stays in place and drives
nothing. The gates were mapped by hand onto the kinds of the mix (the table
in the script), and the table was checked against the RTL on all 4,096
combinations of its 12 inputs before it was wired.

.. list-table:: Spares used by release 1.3 and left
   :header-rows: 1
   :widths: 30 15 15 40

   * - Kind
     - Used
     - Left
     - Used for
   * - SDFHx1
     - 3
     - 97
     - The error flags of IDs 0, 1 and 2
   * - NAND2x1
     - 6
     - 94
     - ID bits 3:2, reset or last beat, the flags' hold terms, the count
   * - AND2x2
     - 5
     - 95
     - ID decode, OKAY, a beat of an issued ID
   * - INVx2, AO21x1, OAI21x1
     - 3 each
     - 97, 47, 47
     - ID bits, reset; a flag's load term; a flag's next state
   * - NOR2x1, AO22x1, AOI21x1
     - 2 each
     - 98, 48, 48
     - A beat and a last beat; the flag of the beat's ID; the next flag and
       the count
   * - OR2x2
     - 1
     - 49
     - ID 3 left out of the count
   * - ICGx2, XOR2x1, XNOR2x1, OA21x2, BUFx4
     - none
     - 50, 50, 50, 50, 100
     -

The decode of the ID, valid, last and response bits takes spares from groups
g41 and g00, at the R port registers on the west edge. The flags and their
next-state gates go to g13, g38 and g39, the three groups nearest
``axi_error``, and the count's gates to g13. 45 groups are still full, and
1,020 spares are left.

Four steps of the procedure above had to change.

#. The clock leaf. Every leaf of the root gate at the R port registers clocks
   port registers, and the small leaves nearby feed clock gates, not flops.
   A flag on such a leaf would move the port registers' arrival, which
   sign-off holds near the mean. The flags therefore go to the groups nearest
   ``axi_error``, whose leaves clock the mesh fetch and walker registers and
   no port register, and each flag's scan partner is the nearest flop on its
   leaf, between 1.5 and 12.9 um away.
#. Held wiring. In the first trial the router cleared two shorts and a
   spacing violation of its own by rerouting a neighbouring net, one net more
   than the change touched. During the route the script now turns every
   other routed net into special wiring, a copy of its shapes that the router
   only avoids, and removes the copies afterwards, so exactly the nets that
   it predicts are routed again. The router's last count in the log takes
   each copy for a short with its own wire; the finish stage's check of the
   routed block is the one that counts.
#. Repair. None was needed, so no spare buffer was used. The new paths and
   shift links have the slack given in run r13's record, with the port
   registers' hold unchanged.
#. Checks. ``scan_shift`` counts a used spare flop on its chain and
   ``clock_insertion`` times it, because it is clocked. ``spare_cells``
   judges the groups and their reach on 1.2's layout, since a change in metal
   moves no cell, and lists the spares used and left. ``spare_reach`` leaves
   the used spares out, as said above.

Throughput budget
=================

Derivation
----------

At 3840 x 3840 with 30% of the view at full rate and 70% at one pixel per 2x2
block, an eye emits 0.3 x 14,745,600 + 0.7 x 14,745,600 / 4 = 7,004,160 pixels
a frame. At 120 Hz that is 840.5 Mpx/s. The goal is 841, rounded up so that each
frame's start also fits in the 8,333 us frame period. At 841 Mpx/s the pixels
take 8,328 us, which leaves about 4,960 cycles per frame for the start. A goal
of 840 would take 8,338 us, longer than the period, so the next frame start
would arrive during the frame.

At 1.0 GHz the pixels alone take 84.05% of the cycles. We share the other
15.95% out between lockstep loss, misses and conflicts. The 1.2 GHz grade
carries a 144 Hz display of the same size and fovea, 1,008.6 Mpx/s per eye,
which is again 84.05% of its cycles, so the same 841 pixels per eye in every
1,000 cycles hold for both:

.. list-table::
   :header-rows: 1

   * - Item
     - Share of cycles
     - Cycles per display frame
   * - Pixels, one per slot
     - 84.05%
     - 7,004,160
   * - Lockstep loss
     - 1.5%
     - 125,000
   * - Demand misses
     - 5%
     - 416,667
   * - Bank conflicts
     - 8%
     - 666,667
   * - Frame start
     - 0.06%
     - 4,962
   * - Margin
     - 1.39%
     - 115,878
   * - Frame period
     - 100%
     - 8,333,333

Fill-ahead is needed for the miss share. A camera frame at 0.6 of the display's
linear resolution touches about 0.0076 tiles per output pixel per eye, with band
edges and the disparity between the eyes included. That is about 106,000 fills a
frame for both eyes, so blocking fills would have about 12 cycles each, while
one fill takes 16 beats plus the read latency. The fill traffic itself is about
0.2 beats per cycle.

Held quads and early reads are needed for the conflict share. Without held
quads both eyes would read two to four banks each cycle, and two random sets of
four among eight banks nearly always share one. With them an eye still fetches
in most periphery slots, and the eyes fetch in the same slots because they step
together. The folded b2 spreads their banks, and the early reads serve most of
the remaining collisions a cycle ahead.

Throughput workload
-------------------

The testbench measures the figure on the frame given below (section Workload
construction), with a memory that returns the first beat of a burst 100
core_clk cycles after the address is accepted and then one beat per cycle, and
with a compositor that is always ready. The figure is::

    eye_mpix_per_s = min(left pixels, right pixels) x 1000 / cycles

where cycles are the core_clk cycles from the cfg_clk edge that samples
``frame_start`` to the edge that takes the last pixel of the frame. Both ends
are seen at the ports, which the walker's first issue is not, and counting from
the start is the stricter choice. The run prints ``FIGURE eye_mpix_per_s N``
with N to one decimal, and fails when the figure is below the goal of 841. Runs
with fixed disparities of 40 and 44 pixels print their figure the same way and
have no bar. They show the conflicts of one alignment of the two eyes' quads
held for the whole frame, which the workload's receding floor spreads out.

The bar of 841 at a read latency of 120 cycles (section Targets, the 1.2 GHz
grade) holds for the 128-line build that is implemented. A build with 64 cache
lines, the smallest accepted size, is held only to the 1.0 GHz case,
841 on the workload at 100 cycles. Simulated on commit 9cfb386 with
``CACHE_LINES`` at 64, it gives 843.3 at 100 cycles, 827.3 at 120 cycles and
757.8 at a fixed disparity of 44 pixels.

For a sense of scale, the 280 x 140 fovea (29.9%) gives each eye 39,200 fovea
pixels and 22,968 periphery pixels, 62,168 in all. The 8-pixel offset adds 280
blocks that take four slots for one eye only, so the frame takes 63,008 slots
(a lockstep loss of 1.3%). At 841 the run may take 73,921 cycles. The frame
start costs an estimated 300 cycles (crossing and snapshot, the first mesh
rows, the first fills of cell 0), which leaves about 10,600 cycles, 14.4% of
the run, for misses and conflicts.

Workload construction
---------------------

The case generator builds the workload as the case ``workload``, and the
reference model computes its expected pixel streams.

- The view is 512 x 256 pixels per eye. The source frame is 360 x 168 pixels
  with a line stride of 1440 bytes at byte address 40'h12_3400_0000, and its
  image uses seed 1.
- Vertex (i, j), for i = 0 to 16 and j = 0 to 8, sits at output pixel
  (32i, 32j). With ox = 32i - 256, oy = 32j - 128,
  r2 = (ox^2 + oy^2) / 81920 and g = 0.6 (1 - r2 / 16), its source position is
  x = 180 + g ox - d(j) / 2 in the left eye and x = 180 + g ox + d(j) / 2 in
  the right eye, and y = 84 + g oy in both, each rounded half up to 1/16
  pixel. This is a camera at 0.6 of the view's scale with a barrel distortion
  of 6.25% at the corners.
- The disparity d(j) is 24 + 4j source pixels, from 24 at the view's top edge
  to 56 at its bottom edge, as a receding floor gives, so every alignment of
  the two eyes' quads occurs. The fixed-disparity cases use d(j) = 40 and 44.
- The left fovea is x in [116, 396), y in [58, 198), a centred 280 x 140
  rectangle. The right fovea is the same rectangle moved 8 pixels to the
  right, x in [124, 404).
- The meshes start at 40'h12_340C_0000 (left) and 40'h12_340C_2000 (right)
  with a row pitch of 512 bytes. Every vertex lies inside the source frame,
  with x from 8 to 352 and y from 8.1875 to 159.8125.

Source pixel (x, y) with image seed s is built from a hash h, with all
arithmetic modulo 2^32::

    h     = lowbias32((s << 24) | (y << 12) | x)
    lowbias32(n):  n ^= n >> 16,  n *= 0x7FEB352D,  n ^= n >> 15,
                   n *= 0x846CA68B,  n ^= n >> 16
    red   = clamp(floor(1024 x / SW) + (h & 63) - 32, 0, 1023)
    green = clamp(floor(1024 y / SH) + ((h >> 6) & 63) - 32, 0, 1023)
    blue  = (h >> 12) & 1023,  bits 31:30 = h >> 30

Pixels of a tile that lie past the frame's last column hold lowbias32 of the
same key with bit 31 set, so that a missing clamp changes the output. The
image holds no line below the last one, and the memory model of the testbench
fails a tile row burst that starts there, so a missing row clamp is seen as
well.

Floorplan
=========

Size
----

The floorplan stage sized the core from the synthesized netlist until RTL
freeze, and keeps that size since (``frozen_core_size`` in the layout
settings), so that the utilization now follows the netlist. It counts each flop at the size of its scan
twin, adds the macros, divides by the starting utilization of 50% and fits a
1.6:1 rectangle on a 2.16 um grid. The die adds a margin of 2.16 um on each
side.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Standard cells after synthesis at 128 lines (run r01)
     - 48,490, of which 15,887 registers: source cache 31,443, front 7,987,
       filters 2,090 and 2,085, output stages 817 and 815, register port
       1,605, top level and frame control 1,643
   * - Macro area
     - 8 x 16.72 x 84 um + 2 x 16.72 x 42 um = 12,640 um2
   * - Core
     - (about 9,450 um2 of cells + 12,640 um2) / 0.5, so 265.68 x 166.32 um
       (1.597:1), long side east-west
   * - Placed (run r01)
     - 51,258 cells (16,883 sequential), 9,817 um2, utilization 51.2%
   * - After clock tree and repair (run r03)
     - 63,989 cells, 10,938 um2, utilization 53.7%

With 128 lines the block is the nearer of the two accepted sizes to 50,000
cells, because 64 lines would remove about 1,000 registers and the tag logic of
half the sets. ``CACHE_LINES`` therefore stays at 128.

Placement
---------

A 166 um core fits one row of 84 um macros, so all macros stand along the
north edge as R0 or MY, so that their pins (all on the M4 left edge) face a
shared channel. The two mesh memories (42 um each) stack in one column at the
west end. The upper one is flush with the north edge and the lower one stands
0.24 um below it, because with the two flush the lower one's lowest M4 pin sat
too close to the upper one for M4 spacing (run r02). Nine macro columns of
16.72 um and five pin channels of 10.0 um make a macro row of 200.5 x 84 um,
and every macro has a halo of 1.08 um::

    north
    | mesh_l MY |    | B0 R0 | B1 MY |    | B2 R0 | B3 MY |    | B4 R0 | B5 MY |    | B6 R0 | B7 MY |    | filters  |
    | mesh_r MY | ch |       |       | ch |       |       | ch |       |       | ch |       |       | ch | east     |
    +-----------+----+-------+-------+----+-------+-------+----+-------+-------+----+-------+-------+----+----------+
    | AXI, fill unit, mesh fetch | walker, interpolators, tags, arbiter, stall | queues, crossbar | filters, out |
    | config and CDC (south-west)                      clock entry (south)                                      |
    south

Each channel holds its two macros' pin flops and bank data registers. The AXI
master and fill unit sit by the west pins, and the filters and output queues by
the east pins. The tags, arbiter and stall control sit in the middle, so that
the stall net reaches all clock gates. The delivery queues and quad registers
of both eyes sit under the middle banks, so no bank is more than about 100 um
from them, and a full cycle separates the bank data registers from them.
Placement runs at a target density of 0.62, with tap cells every 25 um.

The strip of the core east of the macro row, about 55 um wide, holds almost no
logic after placement. In run r05, 1,176 of the 54,678 routed cells stand east
of x = 212 um, 735 of them cache cells and 288 output stage cells. The filters
were planned there, but each filter takes four 120-bit quads from the crossbar
under the middle banks and sends a single 32-bit pixel east, so the placer,
which shortens wires, pulls it to the crossbar. Below the macro row the core
offers about 21,500 um2 for 10,200 um2 of cells, so the density target never
pushes logic east either. A placement region could put the filters and output
stages into the strip. That would lower the density under the banks by about a
tenth, but it would stretch the 960 quad wires of each eye by up to 60 um on
the delivery paths, which have 641 ps of slack at SS, and would shorten only
the 68 east port wires, which have 122 ps. No target asks for it, so the
placer is left free. The strip stays in the outline because the outline is
frozen at the 50% starting utilization, and a smaller block would be the real
use of it.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West (AXI), below the macro row
     - 196
     - M4, M6
   * - East (pixel streams)
     - 68
     - M4, M6
   * - South (register port, frame start, resets, scan, clocks)
     - 97
     - M5, M7

On the south edge the clocks lie within 6 um of the middle, the register port
and ``frame_start`` to the west of them, and the resets, ``scan_en`` and the
scan pins to the east, the scan pins in chain order. The pins were placed so
by edge regions up to release 1.1 and are frozen since, because the top level
is built against them (section Releases).

The floorplan was revisited for the 1.2 GHz grade. When 1.5's layout was
timed at 833 ps (run r24), wire took 2 to 25 ps of 716 to 872 ps of data on
every failing path class, and the classes ran between neighbouring units
(start and end within 20 um of each other on the worst ten). No class is
bound by distance, so the outline, the pins, the macros and their
orientation stay as they are, and the placement settings too. Starting utilization is 50.4% on the grade's
netlist, against 50.3% in 1.5.

Clocking
--------

Both clocks enter at the middle of the south edge. core_clk passes the root
gate (``u_root_gate``) at its entry and, for most registers, one stage gate
behind it. cfg_clk clocks 629 registers, 241 of them behind the register
port's 16 stage gates, with a small tree of its own. From release 1.5 every
level of the core_clk tree behind the root gate is built by the tree stage's
own script from the plan below, and the tree builder builds only the trees
of the two clock ports' nets: the ungated branch of core_clk, to the root
gate and the registers ahead of it, and cfg_clk. The figures below are from
the tree stage of run r22 unless marked otherwise.

Clock gates of core_clk
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gives every register enable of the RTL its own gate, an ICGx4
(section Stall and clock gating). Of core_clk's 15,250 registers, 81 sit on
the ungated net ahead of the root gate (the start synchronizer, frame
activity, the counters, the root gate's control and the status responder),
1,189 hang directly on the root gate's net with the ten macros, and 13,980
sit behind 977 stage gates. 961 of these gates are behind the root gate and
16 on the ungated net. A stage gate has 14.3 registers on average and 16 at
most. The tree stage lists every gate with its registers, place, wire, load
and the number of runs it drives in ``reports/4_1_clock_gates.txt``, and
every copy in ``reports/4_1_clock_copies.txt``; by unit:

.. list-table:: Stage gates of core_clk by unit (run r22)
   :header-rows: 1
   :widths: 34 11 12 11 32

   * - Unit
     - Gates
     - Registers
     - Copies
     - Where they stand (x, y in um)
   * - Read crossbar
     - 320
     - 4,800
     - 5
     - Below the bank row, 124 to 219, 56 to 96
   * - Fill unit
     - 158
     - 2,192
     - 26
     - West half and the macro channels, 64 to 113, 20 to 156
   * - Tile tags
     - 131
     - 1,704
     - 6
     - South middle, 146 to 169, 25 to 48
   * - Front end (walker, mesh fetch and stores, interpolators)
     - 113
     - 1,597
     - 2
     - West, 23 to 76, 41 to 123
   * - Bank registers and delivery queues
     - 72
     - 1,024
     - 0
     - Below the banks, 104 to 206, 69 to 104
   * - AXI read master
     - 51
     - 748
     - 10
     - West edge, 21 to 25, 28 to 119
   * - Source cache control (arbiter, tile queues)
     - 41
     - 617
     - 7
     - South middle, 118 to 196, 29 to 54
   * - Footprints
     - 30
     - 392
     - 2
     - Middle, 106 to 119, 29 to 46
   * - Filters
     - 28
     - 404
     - 0
     - East, 197 to 231, 29 to 72
   * - Output queues
     - 16
     - 256
     - 0
     - East edge, 227 to 244, 37 to 53
   * - Frame control
     - 16
     - 241
     - 0
     - South-west, 25 to 47, 14 to 35
   * - Top level
     - 1
     - 5
     - 0
     - 66, 54
   * - Total
     - 977
     - 13,980
     - 58
     -

The places are the 10th and 90th percentiles of the gates' x and y as
placed, before the tree stage moves each gate to its registers. Most gates
hold their registers within a few tens of microns. The exceptions are the tag
registers, whose gates' registers spread along the south edge, and the fill
unit's write data, which runs through the channels between the banks.

The leaf and its load
~~~~~~~~~~~~~~~~~~~~~

The sign-off command holds the slew at every register's clock pin to 60 ps at
the typical corner. The flow holds the same 60 ps at SS on every pin of the
clock networks, which is tighter, and sizes the leaves for it. A slow edge
costs most at SS, where the insertion delay and its derate take setup time,
and the same load gives a sharper edge at TT, so a leaf sized at SS leaves
the sign-off limit about a third of its value for the routed wire, which
reads longer than the placement estimate.

The loads follow from the Liberty tables at SS with a 40 ps edge at the
driver's input:

.. list-table:: Load for a 60 ps output edge
   :header-rows: 1

   * - Driver
     - SS
     - TT
   * - BUFx4 (SLVT)
     - 21.1 fF
     - 32.4 fF
   * - BUFx6f (SLVT)
     - 32.6 fF
     - 49.0 fF
   * - BUFx8 (SLVT)
     - 40.2 fF
     - 60.4 fF
   * - BUFx12 (SLVT)
     - 57.2 fF
     - 84.0 fF
   * - ICGx4 (LVT)
     - 18.7 fF
     - 29.9 fF

A register's clock pin is 0.46 fF at SS (SDFHx1), and clock wire is
estimated at 0.17 fF/um, the M5 value that the flow uses for clock nets (the
upper levels route on M4 to M7). A leaf, a stage gate or a leaf buffer with
its registers, holds at most 17 fF of pins and wire, under the ICGx4's
18.7 fF at SS, and a spanning tree of at most 50 um from its place. The wire
bound stops a driver of few registers spread across a channel from driving a
long wire, whose own resistance would slow the edge at the far registers
more than the load estimate shows. A typical gate of 15 registers has 6.9 fF
of pins and a tree of about 25 um (4.3 fF).

Every gate keeps the ICGx4 that synthesis gave it, and the tree stage sizes
no gate down. A gate whose registers pass the leaf's load or wire is copied:
its registers, in their order along the scan chains, are cut into runs that
each stay within the leaf, and each run after the first gets a copy of the
gate on the same clock, enable and test enable. Every gate and copy then
moves to the middle of its run's registers. In r22 57 of the 993 gates of
both clocks were copied, with 58 copies, where 1.4's builder made 214.
The 1,189 registers on the root gate's own net are cut into runs in the same
way, and each run gets a BUFx4 as its leaf buffer (77 in r22).

Because a run follows the chain, the shift link from one register to the
next stays on one clock net wherever the chain stays within one gate's
registers. In r22 1,303 of the 15,867 shift links cross from one leaf net to
another, against 1,844 with 1.4's tree and 1,626 with 1.2's, which copied
gates by place and not by chain. The chains are not stitched again after the
tree, since the scan shift check and the floorplan check read the chains as
stitched before placement.

Levels behind the root gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Above the leaf drivers the tree stage builds each level by recursive
bisection: a level's nodes are cut in two along the longer side of their box,
in proportion to the number of groups each side gets, until every group holds
the level's fan-out at most, and each group gets one buffer at the middle of
its box. Gates and leaf buffers are grouped apart on the first level, so that
the drivers of a group are of one kind and load. The counts follow from the
number of nodes and the fan-outs alone, not from where the nodes lie:

.. list-table:: Levels of the core_clk tree behind the root gate
   :header-rows: 1
   :widths: 16 12 18 54

   * - Level
     - Fan-out
     - Buffers in r22
     - Load, cells and reason
   * - Leaf buffers
     - one run
     - 77
     - BUFx4 for each run of the 1,189 registers on the root net
   * - First
     - 8
     - 145 (128 over gates, 17 over leaf buffers)
     - Eight gate clock pins (2.2 fF each) and their wire: 81 BUFx6f, 49
       BUFx8, 11 BUFx4 and 4 BUFx12. A group that reaches more than 50 um
       from its buffer is halved.
   * - Second
     - 8
     - 19
     - Eight first-level buffers across about 60 um; a group that reaches
       more than 60 um is halved. 7 BUFx6f, 10 BUFx8, a BUFx12 and a
       BUFx16f.
   * - Third
     - 6
     - 4
     - One buffer a quadrant, moved a quarter of the way toward the root
       buffer, which shares the longest wire between the two levels
       (clock_root_pull). BUFx8 to BUFx24. From 1.7 a group that reaches
       more than 60 um is halved, and the buffers move 35% of the way, which
       gave 7 buffers on 1.7's placement.
   * - Root buffer
     - 4 (8 from 1.7)
     - 1
     - A BUFx16f at the middle of the four quadrant buffers, with the root
       gate moved beside it, so that the root gate's own net is short
   * - Macro taps
     - \-
     - 20
     - Two BUFx6f for each macro, below. From 1.7 a macro's own gate stands
       in place of the second, and counts with the stub's cells.

On 1.7's placement one third-level group reached 61 um, and its buffer, of
the largest size and pulled a quarter of the way toward the root, drove its
far pins at 77 ps at SS, over the stage's limit of 60 ps, which no resizing
could mend (run r28). Bounding the third level at 60 um split that group and
two others, so the root buffer takes up to eight third-level buffers, and at
a pull of 25% its own net then reached 61 ps. A pull of 35% brought both
under the limit (58.1 ps at the slowest pin). The same settings on 1.6's
placement give 284 buffers against 1.6's own 283.

Each buffer is first picked by its group's estimated load (BUFx4 to 15 fF,
BUFx6f to 22, BUFx8 to 30, BUFx12 to 45, BUFx16f to 70, BUFx24 above).
Every buffer is SLVT, which takes about 40 ps off the insertion delay at SS
against LVT for about 300 cells, a small share of the SLVT budget. No
inverter is used, so every level keeps the clock's polarity.

The levels are as deep on every branch, but they are not balanced by delay:
groups of one count differ in their wire, and a gate's delay follows its
load. The tree's own skew at SS, as the builder reports it after the ports'
trees are built, is 51 to 70 ps on the four placements of run r20, against
27 to 29 ps for 1.4's tree. A trial that resized the levels' buffers to
balance their groups' arrivals narrowed the spread by 4 ps only, raised the
power and broke the slew aim, and was dropped (run r20). The skew costs setup
slack at SS (+72.2 ps at sign-off in run r22 against +94.2 ps in 1.4) and some
hold buffers, below.

The builder on the ports' nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder builds the tree of core_clk's port net to the root gate, the 81
ungated registers and 16 gates, and the tree of cfg_clk, each balanced by the
time behind the gates on it, the root gate's whole tree included. While it
runs, every gate and every buffer of the own levels is held at its size, so
that no gate gets a size that the slew repair's list lacks; the spare gates
keep the spare stage's own flag throughout (run r21). After it, the
first buffer of each port's tree moves beside the port's pin. The ungated
branch holds 18 to 26 buffers on the four placements, 3 to 6 of them chains
that delay the ungated registers to the root gate's registers.

.. list-table:: Settings of the builder
   :header-rows: 1
   :widths: 28 16 56

   * - Setting
     - Value
     - Reason
   * - Nets
     - the two clock ports' nets
     - Behind the root gate the tree is the script's. With the root gate's
       net named, the builder built nothing, since it takes only registers
       and gates for sinks (run r20).
   * - Root buffer
     - BUFx12 (SLVT)
     - Drives the first level of each port's tree
   * - Buffer list
     - BUFx4, BUFx6f, BUFx8, BUFx12 (SLVT)
     - Sized by load. Larger cells are left to the slew repair.
   * - Sink cluster size and diameter
     - 24, 60 um
     - A BUFx4 leaf at SS: a cluster of 24 registers has 11 fF of pins,
       which leaves a BUFx4 about 10 fF, or 60 um, of wire
   * - Distance between buffers
     - 100 um
     - About a third of the die's width
   * - Skew bound
     - 30 ps
     - The builder would otherwise spend skew on timing
   * - Slew aim
     - 60 ps
     - The leaf at SS, above
   * - Non-default rule
     - upper half of the levels
     - Double spacing on the builder's upper wires
   * - Useful skew, intended skew, latency for late inputs
     - none
     - The plan has no skewed register. The port budgets count from the
       mean arrival at the port registers, which a wait for inputs would
       move.
   * - Inverters
     - none
     - One polarity throughout
   * - Gate copies
     - none
     - The stage gates are copied by the tree stage, above
   * - Leaf gates
     - the gates on the ports' nets
     - Taken as they stand and balanced by their own delay
   * - Wire parasitics
     - M5 for clock nets
     - The layers where the upper levels route, in place of the platform's
       average

The builder's other settings are left at their defaults. The tools notes
(``tools/README.rst``) give, for the builder in use, the reason why each of
them leaves the tree's size to the settings above.

Edges in the clock networks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree, with every cell at a legal place, every driver in the clock
networks whose load sees an edge slower than 55 ps at SS is given the next
size of its kind, up to BUFx24 for buffers and through ICGx5 to ICGx8DC for
gates, in rounds until a round resizes nothing. Since no gate is smaller than
ICGx4, every size that a gate can have is in that list. The aim lies 5 ps
under the limit for the last legalization. The stage then measures every
input pin of both clock networks at SS, from each clock port through the
buffers and gates to the registers and macros, and fails if one is slower
than 60 ps. In r22 the rounds resized 20, 12, 7, 5 and 2 drivers, five gates
ended as ICGx5 and the rest as ICGx4, and the slowest of 17,251 pins read
59.4 ps at SS.

From 1.7 the stage then holds the latest core_clk arrival at SS to an aim
of 292 ps, 8 ps under the target of 300 ps, since the routed block read 3.5
to 10.3 ps under the tree stage in 1.6 and in 1.7's first build (run r28).
In each round the latest register's clock path, from the root gate down,
gives its slowest cell that has a larger size of its kind one size more,
and the cells are legalized again, for at most 24 rounds. On 1.7's placement
the 24 rounds took the latest arrival from 304.3 to 296.9 ps at the tree
stage, mostly by stage gates at the west AXI and fill registers made ICGx5 or
ICGx8DC, and the routed block read 290.6 ps. The latest register moves from
round to round, so the rounds do not settle under the aim, and they stop at
their count. A larger cell loads its driver more, so the slew repair then
runs again: on 1.6's placement the rounds had left seven gates' clock pins at
66 to 70 ps, and the stage failed (run r29).

Clock nets are estimated at the M5 values during the tree stage and route on
M4 to M7, with the short ends to the pins on M2 and M3. The own levels'
wires get no non-default rule: their longest nets, between the root buffer
and the quadrant buffers, reach about 80 um.

Macro clock taps
~~~~~~~~~~~~~~~~

The macros' clock pins skip the stage gates, as in earlier releases, but from
release 1.7 each SRAM has a clock gate of its own in its wrapper
(``u_sram.u_clock_gate``), enabled by the same register output as the
macro's ``ce_in``. The macro therefore sees a rising edge exactly in the
cycles in which it reads or writes, and its clock pin, which the kit's
Liberty view charges 1.345 pJ at each edge whether ``ce_in`` is high or not,
draws nothing in the others (section Power). Synthesis maps the gate to an
ICGx4, and its test enable joins ``scan_en`` at the scan swap, as for every
inferred gate.

Once the tree stands, the stage takes the gate's clock pin off the root
gate's net with the macro, as it took the macro's pin in earlier releases,
and hangs it on a net of the tree, behind the root gate and no stage gate.
The gate stands where 1.6's second buffer stood, beside the macro's clock pin
at the north end, and one BUFx6f beside the chosen net drives the wire to it.
The gate is made an ICGx8DC in SLVT there, which drives the pin's 25 fF with
a 40 ps edge in 29 ps at SS against the buffer's 37 ps (an ICGx4 in LVT
takes 59 ps). The stub thus keeps 1.6's delay, and the tree's nets carry the
same loads as before. On a placement without macro gates, such as those of
the ``clock_placements`` check, the stage builds 1.6's stub of two BUFx6f.

The net must lie within 40 um of the macro's clock pin and, with the stub
(60 ps and 0.4 ps/um at SS), clock the macro at least 10 ps before the
registers that drive its inputs. Among those, the stage takes the one whose
arrival best fits a point ahead of those registers by the macro's lead aim
and 8 ps more, with a cost of 0.2 ps/um for the distance. The aim is 35 ps,
and from release 1.8 it is 56 ps for bank 4 and 53 ps for bank 6, whose
leads at FF on 1.7 (28.9 and 27.4 ps) the release keeps, at the least FF to
SS ratio of 1.7's leads (0.52). Once every macro hangs, each tap buffer
takes the size (BUFx4 to BUFx12) and Vt that brings its macro's lead at SS
nearest the aim; the 8 ps leave the tuning room to slow the stub. A net
whose driver the last slew repair may not enlarge (the largest buffer, or a
third-level buffer on the root buffer's full net) is taken only where its
edges lie 5 ps under the slew aim, and a net takes a second tap only where
no other serves: on 1.2's placement two taps took a third-level net to
60.5 ps. Where no net within 40 um clocks the macro early enough, the
nearest net anywhere that does is taken, and the stage's log names the
macro and the distance; where none does, the stage fails. The 10 ps margin came with 1.7, whose
estimate of a stub read up to 7 ps short, which had left bank 6 clocked
after its registers.

The aim of 35 ps at SS stands at 833 ps. It is hold, not setup, that sets
it. The registers at the macro's pins launch at the register arrival and the
macro captures 35 ps earlier, so setup into the macro loses 35 ps of a period
in which the pins' paths use under 100 ps. The read path gains them, from the
macro's clock to the bank data register (436.8 ps of slack in run r30).
Hold into the macro (the kit's fakeram needs about 50 ps at every corner)
gains the lead, which at FF is smaller, and the hold buffers make up the
rest. The gate's enable is timed like a register's data: it is launched at
the register arrival and checked at the gate's clock pin in the next cycle,
some 40 to 80 ps earlier, so it has nearly a period to spare.

The tree report gives each macro's clock lead over its input registers,
midway between early and late arrival, at SS and at FF (``make
clock_report``). In run r30 the leads are 12 to 48 ps at SS and 7 to 27 ps
at FF, and the record lists each macro's tap.

Plan and result
~~~~~~~~~~~~~~~

The plan's figures are estimated at the tree stage, on the tree stage's own
database with placement parasitics, before the block is routed. Clock power
is estimated there at TT with every clock net toggling every cycle and every
gate open, which read 4 to 8% under the sign-off command's workload figure
on 1.0's, 1.2's and 1.4's trees (1.4: 5.350 against 5.576 mW), and the
latest arrival reads about 10 to 20 ps above the routed figure. ``make
clock_report`` writes these estimates.

The plan predicts the count by branch from the netlist alone: 1,189 registers
on the root net at about 15 a run give about 80 leaf buffers; 977 stage gates
with about 60 copies and the leaf buffers give about 140 first-level
buffers, 18 second-level, 3 or 4 third-level and one root buffer; the
builder's ungated branch, about 20 buffers as in 1.4; and 20 macro taps:

.. list-table:: core_clk buffers by branch, plan against the tree stage on four placements (runs r20 and r22)
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - Branch
     - Plan
     - 1.0
     - 1.2
     - 1.4
     - 1.5 (r22)
     - 1.4's tree on 1.5
   * - Leaf buffers
     - 80
     - 79
     - 72
     - 77
     - 77
     - \-
   * - First level
     - 140
     - 148
     - 144
     - 145
     - 145
     - \-
   * - Second, third and root
     - 22 to 23
     - 24
     - 22
     - 24
     - 24
     - \-
   * - Own levels together (root branch)
     - about 243
     - 251
     - 238
     - 246
     - 246
     - 134 root, 260 stage
   * - Ungated branch (builder)
     - about 20
     - 26
     - 22
     - 25
     - 18
     - 24
   * - Macro taps
     - 20
     - 20
     - 20
     - 20
     - 20
     - 20
   * - Total
     - about 283
     - 297
     - 280
     - 291
     - 284
     - 438
   * - Both clocks' power, estimate
     - under 5.45 mW
     - 4.76 mW
     - 4.75 mW
     - 4.88 mW
     - 4.81 mW
     - 5.76 mW

The placements are those of 1.0 (a build of 787bc81), 1.2 (dec4f3d), 1.4
(6059381, run r17's) and 1.5 itself, each built with its own commit's
scripts, and the tree is this release's tree stage on a copy of each. The
counts by level are from the trial copies of run r20, which stop after the
slew repair; the totals and the power are those of the full stage in run
r22's own check, and the totals agree. The
counts lie within 6.1% of each other, highest against lowest, and every
estimate is under 5.45 mW, the estimate of 1.0's tree, whose sign-off figure
was 5.89 mW. The own check ``clock_placements`` repeats this comparison in
every sign-off run; it fails on 1.4's tree on 1.5's placement (438 buffers,
5.76 mW).

Why 1.4's tree followed the placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree report classes each buffer by what it drives: a leaf drives
registers, macros or gates and no buffer (the builder's clustering at the
sinks); a chain drives one buffer and nothing else (delay inserted to balance
a branch, or a repeater); an upper buffer drives several cells of the tree.
On the placements of run r17 (A), of 1.4 with two more spare groups (C) and
of 1.0 (D), 1.4's tree stage gave:

.. list-table:: 1.4's tree by what made its buffers (run r20)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Buffers
     - A, 300
     - C, 438
     - D, 385
   * - Leaves (ungated, root, stage)
     - 213 (17, 59, 137)
     - 346 (16, 110, 220)
     - 267 (19, 139, 109)
   * - Leaves with 1 to 4 sinks
     - 84
     - 223
     - 99
   * - Upper (ungated, root, stage)
     - 64 (6, 19, 39)
     - 69 (5, 24, 40)
     - 78 (7, 39, 32)
   * - Chains (ungated, root, stage)
     - 3 (3, 0, 0)
     - 3 (3, 0, 0)
     - 20 (19, 1, 0)
   * - Macro taps
     - 20
     - 20
     - 20

The 138 buffers that C has over A are 133 leaves and 5 upper buffers: the
builder cut the registers and gates of the same netlist into 356 leaf
clusters of 5.6 sinks against 223 of 9.3, 223 of them with four sinks or
fewer. On D the 85 extra buffers are 54 leaves, 14 upper buffers and 17
chains that delay the ungated branch. The builder's gate copies and the slew
repair's resizing add no buffer (214 copies and 161, 34, 7 and 3 resizes on
A). The cause is the builder's clustering at the sinks, which the builder's
settings did not hold on any placement (run r15), so 1.5 takes that level and
every level above it out of the builder's hands.

The tree at 833 ps
~~~~~~~~~~~~~~~~~~

Release 1.6 builds the tree as 1.5 does, on the netlist synthesized for
833 ps. The clock took 4 to 38 ps from the failing path classes when 1.5's
layout was timed at 833 ps (run r24), 22 ps on average, about 10 ps of it
the derates on the branches below the common point. The budget of section
Timing budgets allows the clock 45 ps of a register path, so the own levels
keep their balance by structure and no offset for useful skew is scheduled,
which leaves no hold cost to state. The paths report of every sign-off run
measures what the clock takes from every register path within 60 ps of
failing. In run r25 that was 19.8 ps on average and 40.8 ps at most, and
53.3 ps on average on the two stage-gate enables within 60 ps, which the
stall budget allows for.

One step changed. The builder places each clock port's first buffer among
its loads, and the stage then moves it beside the port's pin. On the grade's
placement, cfg_clk's first buffer then drove three leaf buffers and a
second-level buffer 95 um away at 66 ps, over the limit at any size. The
stage now measures each moved buffer at the largest size and, where its
loads still see more than the repair's aim of 55 ps, adds a root buffer at
the centre of the loads. On core_clk the moved buffer drives the root gate
and the ungated branch within the aim, and nothing is added.

.. list-table:: core_clk tree at 833 ps (tree stage, run r25)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.6 (r25)
     - 1.5 (r22)
   * - core_clk buffers
     - 283 (73 leaf, 146 first level, 19, 4, 1; 20 ungated; 20 macro taps)
     - 284
   * - Gate copies
     - 91
     - 58
   * - Slowest clock-network pin at SS
     - 54.1 ps of 17,282 pins
     - 59.4 ps of 17,251
   * - Latest arrival at SS, estimate
     - 300.8 ps
     - 292.1 ps
   * - Macro lead over input registers at FF
     - 4.6 to 14.7 ps
     - 7 to 21 ps
   * - Shift links across leaf nets
     - 1,325
     - 1,303
   * - Both clocks' power, estimate
     - 5.40 mW at 1.2 GHz
     - 4.81 mW at 1.0 GHz

The own check ``clock_placements`` runs the tree stage on the placements of
1.0 (787bc81), 1.2 (dec4f3d) and 1.5 (04c7ab3) and on the build's own, at the
grade's period. 1.5's placement stands for 1.4's, which holds the same RTL
with two spare groups fewer. In run r25 the core_clk buffer counts were 283,
297, 277 and 284, 7.2% apart against a band of 10%, and the estimates of both
clocks' power 5.40, 5.64, 5.61 and 5.76 mW against a bar of 6.2 mW. The bar
assumes that the estimate reads 4 to 8% under the sign-off figure, as it did
on the trees of 1.0 to 1.5. On r25's tree it read 12.3% under (5.40 against
6.16 mW), so a tree near the bar could miss the goal of 6.5 mW, and the bar
has less room than it was given.

Balance by delay
~~~~~~~~~~~~~~~~

Up to release 1.7 the own levels were as deep on every branch but not
balanced by delay, and the spread of core_clk arrivals grew with each release.
Release 1.8 keeps the levels, their counts and the builder's settings, and
adds a balancing step to the tree stage. The figures of this subsection are
from run r35 (a build of 1.7 and the trials on its placement) and from the
closing run of 1.8, as marked.

Three figures of skew are in use, and they count different things:

.. list-table:: Skew figures of 1.7's routed block at SS (run r35)
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - What it counts
     - 1.7
   * - Pairwise setup skew (``clock_skew``)
     - The timer's worst skew between two core_clk registers joined by a
       path, late launch against early capture, with the derates and the
       common-path credit, the setup uncertainty left out, and the clock
       gates' enable checks and the SRAMs left out
     - 72.9 ps (74.0 ps at the tree stage)
   * - Late spread (``clock_insertion``)
     - Latest less earliest late arrival over the registers and the
       macros' clock pins
     - 85.7 ps (59.0 ps over the registers alone)
   * - Sign-off skew
     - The sign-off command's figure, midway latency over the registers
     - 53.4 ps

The timer's skew report as it stands reads 264.2 ps at the tree stage, all
of it the root gate's enable check (``root_enable_q`` launched at 270.0 ps
against the root gate's clock pin at 32.4 ps, with the 30 ps of uncertainty).
A gate is clocked ahead of its registers by design, and each SRAM leads the
registers that drive it by its tap, so both are left out of the pairwise
figure. The hold counterpart at FF (early launch against late capture) is
-46.5 ps on 1.7's routed block.

A register pair pays more than its difference in late arrival. With the 5%
derates below the common point, equal arrivals of 270 ps that share the
first 125 ps still lose about 13 ps, and the early arrival of a register
lies 6 to 18 ps under its late one scaled by the derates (the "gap"), since
the timer takes the fastest arc and edge of each clock gate for the early
path. Small and LVT cells widen the gap: in the trials an ICGx2 in LVT added
4.6 ps of gap against 2.3 ps for an ICGx4. A pair at the two ends of a 20 ps
late spread therefore loses about 45 ps.

Where the spread comes from. Each level of 1.7's tree adds spread of its own
(tree stage, SS, estimated wires, run r35):

.. list-table:: Late arrival by level of 1.7's tree
   :header-rows: 1
   :widths: 30 14 56

   * - Level
     - Spread at its outputs
     - Cause
   * - Port buffer, root gate (ICGx4, LVT)
     - none
     - One path. The root gate takes 28 ps.
   * - Root buffer (BUFx24)
     - none
     - One cell. Its net spans the core, and its far pins see 57 ps edges.
   * - Third level, 7 buffers
     - 18 ps
     - Wire on the root net (up to 5 ps), and loads from three to eight
       second-level buffers up to 60 um away (cell delay 28 to 42 ps)
   * - Second level, 20 buffers
     - 33 ps
     - Load and wire of each group; cell sizes picked by an estimate of load
       alone
   * - First level, 145 buffers
     - 51 ps
     - As above, with edges near the 55 ps aim on the longest nets
   * - Stage gates and leaf buffers, 1,134
     - 58 ps
     - Load from 1 to 24 registers on one size of gate (ICGx4 in LVT from
       synthesis). In the trials a gate with two registers took 28 ps and
       one with thirteen 43 ps. Wire within a leaf adds 0 to 7 ps
   * - Macro stubs
     - leads 13 to 51 ps
     - The tap rule's estimate of the stub and the nets available near each
       macro

The level means of the registers below each node range 255 to 284 ps at the
third level, 249 to 287 ps at the second and 247 to 292 ps at the first. The
spread thus builds up level by level from load, wire and cell size, and no
level's own sizing can take out what the levels above it left.

Run r20 tried one remedy on 1.5's tree: each level's buffers resized to
balance the arrival at their own outputs, with 5 ps of tolerance. The
first level's spread fell by 4 ps only, because each level was balanced at
its own outputs and not at the registers, the tolerances of four levels add,
the stage gates (which add the most spread) were left alone, and the
resizing could only make a buffer faster. The balance of 1.8 judges every
node by the arrival at its registers, takes in the stage gates and both Vt,
and slows early branches as well as speeding late ones.

The hold repair pays for much of the spread. On 1.7's routed block at FF
(run r35), the worst hold path into each pin behind a hold buffer gives:

.. list-table:: Hold buffers of 1.7 against the clock arrivals of their paths at FF
   :header-rows: 1
   :widths: 26 14 60

   * - Class
     - Buffers
     - Clock arrivals
   * - Into the SRAMs
     - 807
     - Capture within 9 ps of the launch either way (median 3 ps later);
       the macros' own hold time of about 50 ps less their lead sets this class
   * - Shift links
     - 155
     - Capture later than launch on every link, by 20 to 39 ps (median 27 ps)
   * - Port inputs
     - 321
     - Launch at the port against the mean arrival; the balance must not move it
   * - Other register paths
     - 713
     - Capture later than launch on every path, by 20 to 42 ps (median 34 ps)

The shift and register classes exist because the capture clock comes later
than the launch, so a tighter tree should take most of them out, while the
SRAM class follows each macro's lead at FF and the port class the mean
arrival, both of which 1.8 keeps.

The balance. Every buffer and stage gate of core_clk behind the clock port is
a node over the registers below it (the macros, their stubs and gates, and
the root gate are not). A node whose loads include registers is a leaf
driver, one that drives a leaf driver is a first-level node, and the others
are upper nodes. The stage runs four rounds, each top down:

1. Upper nodes (the third and second levels and the builder's upper
   buffers), in the first round only, take the size and Vt that brings their
   stage delay, from their input to the mean of their loads' inputs, nearest
   the median of their level. The shared part of the tree then adds no
   spread of its own. In later rounds an upper node whose registers arrive
   late on average may only be made faster.
2. First-level nodes take the cell that brings their latest leaf driver
   nearest the target. That leaves every leaf driver below it able to reach
   the target by slowing down.
3. Leaf drivers take the cell that brings the mean late and the mean early
   arrival of their registers nearest their two targets, whichever is
   farther. Judging by the early arrival as well keeps the balance from
   picking small LVT cells whose early edge runs far ahead of their late one.

No cell is added for delay alone. The first closing run of 1.8 (r36) put
98 delay cells ahead of leaf drivers still early by more than 6 ps (gate
copies with one to five registers), and run r38 found that they narrowed
the late spread but not the pairwise skew, which the capture's gap sets,
for 0.38 mW of the clock's power.

Every candidate cell is timed in place. It must keep its own net and the nets
of the cells it drives within the slew repair's aim of 55 ps, or within the
edge there before the swap where that was already slower, and its driver's
net within 57 ps (55 ps in the last round, and where the driver is of the
largest size), since the slew repair that opens each later round enlarges
that driver. Among the cells within the tolerance of 1.5 ps the smallest is
taken, for the clock's power, and at equal size SLVT before LVT, whose
early arrival lies nearer its late one at no cost in clock power that the
estimate sees. Buffers run from BUFx4 to BUFx16f and stage gates from ICGx2
to ICGx5. The largest buffer, BUFx24, and the ICGx8DC are left to the slew
repair: an ICGx8DC's clock pin takes 5.75 fF against 2.13 fF and the cell
draws about 2.2 uW more than an ICGx4, and in r36 the 168 gates that the
balance made ICGx8DC cost 0.35 mW and slowed their first-level nets.

The targets are the tree's own mean late and early arrivals over its
registers before the balance, less 5 ps, since on 1.7's placement the routed
block's mean read 5 ps above the tree stage's after the balance (run r35),
and the port budgets count from that mean. The root gate then becomes an
ICGx8DC in SLVT, which sets every register about 7 ps earlier, so that the
balance reaches the target mostly by slowing the early branches with smaller
cells rather than by enlarging the late ones.

The order of the tree stage is: the own levels and the builder as before, the
slew repair, the balance, the macro taps, the slew repair, the latest-arrival
rounds and the slew repair once more. The taps come after the balance, so
that they see the arrivals that the routed block will have. The
latest-arrival rounds stay as a guard behind the balance. They enlarge one
register's clock path at a time, which would undo a balance, but on a
balanced tree the latest register lies under their aim of 292 ps and they
change nothing (no round ran in the closing run).

.. list-table:: The balanced tree against 1.7's (runs r35, r36 and r38)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.7
     - r36
     - 1.8 (r38)
   * - Pairwise setup skew, tree stage and routed, SS
     - 74.0 and 72.9 ps
     - 49.0 and 48.0 ps
     - 44.2 and 45.1 ps
   * - Pairwise hold skew, tree stage and routed, FF
     - -47.6 and -46.5 ps
     - -43.5 and -40.1 ps
     - -37.3 and -37.6 ps
   * - Late spread over the registers, tree stage and routed
     - 59.7 and 59.0 ps
     - 39.8 and 34.8 ps
     - 27.2 and 29.4 ps
   * - Sign-off command's skew
     - 53.4 ps
     - 29.9 ps
     - 27.2 ps
   * - core_clk buffers (structural and delay cells)
     - 278 and 0
     - 278 and 98
     - 278 and 0
   * - Both clocks' power, estimate and sign-off
     - 5.68 and 6.03 mW
     - 6.82 and 7.29 mW
     - 5.87 and 6.27 mW

The first closing run of 1.8 (r36) balanced with ICGx8DC gates and delay
cells and went over the clock power goal. The balance above (run r38) keeps
to it and narrows the pairwise skew further, but both bars (40 ps routed,
35 ps at the tree stage) stay out of reach, and no balance can meet the
tree-stage bar at this insertion delay. A register's early arrival lies
30.5 to 42.8 ps under its late one at SS (median 40.3 ps): the 5% derates
each way on about 250 ps, and the gap of the fastest gate arc on the early
path. A pair whose only common cells are the root's (3.5 ps of common-path
credit) thus loses about 37 ps with equal late arrivals, and the worst pair
of r38 (``status_axi_error_count[0]`` to ``m_axi_araddr[7]``) lost 44.2 ps
with late arrivals 7.5 ps apart. A smaller gap needs less insertion delay,
which the mean-arrival target (within 5 ps of 1.7's) holds in place.

Hold repair
~~~~~~~~~~~

Repair after the tree works to a setup margin of 10 ps at SS and a hold margin
of 15 ps at FF for functional paths. The shift links (a scan flop's QN to the
next SI) are repaired in a second pass to a hold margin of 5 ps, both after
the tree and after global routing, because routing moves the slack of such a
short link by at most about 4 ps. The SI hold check of the scan flop stands
whatever ``scan_en`` is, so the first pass leaves the SI pins out by a hold
exception that is removed before the second. With chains stitched by
location alone (run r03), 12,879 of 15,864 links crossed from one clock gate
to another and repair added 13,382 hold buffers, about a fifth of the cells.
Stitched by clock gate, 1,061 links cross.

Every hold repair works only on the endpoints that miss their margin. The
layout tool's hold repair also pads endpoints that already meet it, unless
it is told not to (``hold_repair_options`` of the layout settings, which the
tool's hooks fill in), and until release 1.1 only the repair after routing
was told. ``make hold_report`` counts the routed block's hold buffers by where
their chains end:

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - 1.1 (r09)
     - 1.2 (r11)
     - 1.4 (r17)
     - 1.5 (r22)
     - 1.6 (r25)
   * - Into the SRAMs
     - 2,332
     - 705
     - 855
     - 956
     - 951
   * - Shift links
     - 416
     - 145
     - 194
     - 160
     - 179
   * - Other functional paths
     - 1,339
     - 720
     - 764
     - 697
     - 839
   * - Total
     - 4,087
     - 1,570
     - 1,813
     - 1,813
     - 1,969

The SRAM inputs need the most. The macro's model asks for 50 ps of hold at
every corner, while the path from the registers that drive its inputs shrinks
from about 88 ps at SS to 54 ps at FF, so the inputs miss at FF and take about
two buffers a pin. The macro clock's lead over those registers does not cover
this, since under the hold derates the macro clock arrives 13 to 28 ps after
them. The shift links miss only where the capturing flop's clock is late, by
up to about 26 ps at FF, and take about one buffer a link. The other
functional paths are mainly the inputs from the ports, whose minimum input
delay of 0 ps counts from the mean clock arrival and so misses by 25 to 27 ps
at every corner. Paths between registers meet the hold margin nearly
everywhere, since their launch and capture share the tree's lower branches.

In 1.4 two classes grew by more than a tenth, both because of where the new
tree puts its clocks at FF. 1.2's and 1.4's routed blocks were compared at FF
with their extracted parasitics and the derates, in a short timing session on
each. Into the SRAMs (+21%, 835 input pins buffered against 694), each
macro's late clock arrival lies 0 to 16 ps after the mean early arrival of the
registers that drive it, 6 ps after on average, where in 1.2 it lay 6 ps
before to 7 ps after, 2 ps before on average. The taps still aim at a lead of
35 ps at SS, but at FF the registers that drive the macros arrive 20 ps
earlier than in 1.2 on the shallower tree and the macros only 12 ps earlier,
so more inputs fall under the 15 ps margin. On the shift links (+34%, 191 links
against 142), the builder's gate copies split some gates' registers between
leaves: 1,844 links cross from one leaf net to another, against 1,626 in 1.2,
and the capture clock's lead over the launch reaches 43.0 ps against 33.3
ps. The other functional paths grew by 6%.

In 1.5 two classes are more than a tenth over 1.2's. Into the SRAMs, +36%
(956 against 705): the tree report's lead of each macro's clock over its
input registers, midway between early and late arrival on the tree stage's
database, is 7 to 21 ps at FF in 1.5 (11.5 ps on average), against 18 to
28 ps in 1.2 (23.8 ps) and 5 to 22 ps in 1.4 (16.8 ps). The taps choose
among the tree's levels the net that best fits the aim of 35 ps at SS. The
own levels' buffers drive their nets at 170 to 189 ps (second level) and 131
to 139 ps (third level) at SS, so the nearest fit is the second level, which
gives 13 to 31 ps at SS, and the third would lead by about 40 ps more than
the aim. So the macros lead their registers by less at FF and more of their
inputs fall under the 15 ps margin. On the shift links, +10% (160 against
145): the gate copies follow the chains, and 1,303 links cross from one leaf
net to another against 1,626 in 1.2, but the own levels are not balanced by
delay, so the capture clock's late arrival leads the launch clock's early
arrival at FF by up to 54.3 ps on those links, against 36.2 ps in 1.2 and
46.6 ps in 1.4 (tree stage databases, placement parasitics); 942 links lead
by more than 20 ps against 1,427 in 1.2. Fewer links miss, and those that do
miss by more. The other paths are 3% under 1.2's.

In 1.6 two classes are more than a tenth over 1.5's, both from the clock at
FF on the new placement. The other functional paths grew by 20% (839 against
697 buffers, 683 end pins against 562): 84 more end pins lie in the source
cache's stage registers (the sideband of stages Q to X) and 58 more in the
crossbar's quad registers. On the 233 buffered end pins of those two groups,
timed at FF on both routed blocks with their extracted parasitics, the
capture clock now arrives 27.6 ps after the launch clock on average against
16.6 ps in 1.5, and 30.1 against 12.6 ps from the delivery queues to the quad
registers. The shift links grew by 12% (179 against 160), with 1,325 links
crossing from one leaf net to another against 1,303. Into the SRAMs the
count stayed (951), with the macros' lead at FF of 4.6 to 14.7 ps on the tree
stage's database.

The kit's hold buffers (HB1xp67 to HB4xp67) are barred by the don't-use
list's ``*xp*`` pattern. Hold misses only appear once the tree is built, so
``make hold_trial`` judges them on the tree stage's database before its hold
repair (``4_1_cts_tree.odb``), running the stage's repair once with the HB
cells barred and once with them freed:

.. list-table:: Hold repair after the tree, run r11
   :header-rows: 1

   * - HB cells
     - Cells added
     - Area
     - Setup at SS after
     - Hold at FF after
   * - Barred
     - 2,217 (BUFx2 and BUFx4)
     - 178.9 um2
     - +15.7 ps
     - +5.1 ps
   * - Freed
     - 1,382 (1,378 HB)
     - 98.1 um2
     - +26.0 ps
     - +5.1 ps

An HB cell gives a hold buffer's delay in a smaller cell with less input
load, so the repair needs fewer and smaller cells for the same hold slack, at
no cost in setup. The flow therefore frees them for every hold repair
(``hold_cells`` of the layout settings) and keeps them out of every other
repair. The router reached their pins with no violation. With the HB cells
and the repairs kept to missing endpoints, the routed block holds 1,570 hold
cells, against 4,087 hold buffers in 1.1.

After detailed routing, the ECO stage extracts the routed block and repairs
only what misses these margins on the extracted parasitics, slew, capacitance
and fanout included. The cells it adds or resizes are placed with every other
cell locked, their nets are routed again incrementally, and the stage fails if
the router leaves a violation. Its report lists every cell it changed. On the
r05 layout it added three hold buffers and resized one, on functional paths
that had dropped just below 15 ps at FF.

The ECO stage also holds the clock's share of the register paths near
failing (section Timing budgets) on the extracted parasitics, which the tree
stage can only estimate. While the worst path that ends within 60 ps of
failing at SS loses more than 40 ps to the clock, 5 ps under the budget for
what the rerouting of the changed cells moves, the slowest cell on the launch
register's own clock path, below the point where the capture's path branches
off, gets its SLVT twin of the same footprint, or once none is left, the next
size of its kind. The capture's side is never slowed, since its registers
launch other paths near failing. On 1.7's routed block of run r30 this took
seven steps: six stage gates of the right filter and the fill-ahead unit went
from LVT to SLVT, and the third-level buffer above the right filter's F1
registers from BUFx8 to BUFx12. The worst share went from 52.0 to 38.5 ps,
with the latest arrival, the setup slack and the hold buffers as before (run
r32).

Power grid
----------

Signals route on M2 to M7, with M1 used only inside the cells, and M8 and M9
carry only supply. Rails on M1 and M2 follow the rows. Over the logic, M5 and
M6 straps at 5.4 um pitch join the rails, and M7 straps at 10.8 um pitch cover
the whole block. Over each macro, M5 straps at 2.16 um pitch cross its M4
supply stripes, M6 straps at 2.7 um pitch cross the M5 straps (M5 and M7 both
run north to south), and M7 straps at 5.4 um pitch take the current up to M8.
The macro grid keeps a halo of 0.54 um, so the rows beside a macro keep their
vias to M5.

The top mesh is laid out from the bumps. The SoC's bumps are taken as 16 um
pads on a 50 um pitch per rail, VDD pads at (12.5 + 50i, 12.5 + 50j) um and VSS
pads 25 um further in both directions. M8 straps are 2.0 um wide (the layer's
widest) at 10 um pitch, with a strap of each rail through its pad rows, and M9
straps are 1.5 um wide at 5 um pitch, so every pad covers three M9 straps of
its own rail, each on an M8 to M9 via. The block's supply pins are its M9
straps, and the three points under each pad are the sources for the drop
analysis: 72 for VDD and 45 for VSS, since the die holds 24 VDD pads and 15
VSS pads.

The block is one flat level, so the whole 3% per rail (21 mV at 0.7 V) applies
to it. The macro row draws 8 x 8 mW + 2 x 3 mW = 70 mW in about 200 x 84 um at
1.0 GHz (8 x 9.6 + 2 x 3.6 = 84 mW at 1.2 GHz), a density of 4.2 W/mm2 (5.0
at 1.2 GHz), plus each macro's own clock power from its Liberty view
(about 2.8 mW each). The first grid fed each pad's current along a thin M9
strap to an M8 strap up to 9 um away and reached the macros through few M7
vias; sign-off then read 3.23% on VSS (run r04). The grid above measures
1.56% on VDD and 1.61% on VSS (run r05).

The flow checks the grid before placement with estimated currents: the cells'
power shared out by area, and each macro at its assumed power plus its own
power with the clock toggling every cycle, fed at the same points as sign-off
and with the extraction rules' resistance for M8 and M9. It fails above the
limit less a margin of 0.5 points. On the final grid it reads 1.03% on VDD and
1.87% on VSS, since the worst VDD spot after placement is a clock buffer that
the estimate cannot see.

Power
-----

At full load the block draws 28.43 mW at the typical corner, 21.14 mW in
the standard cells and 7.29 mW in the macros' Liberty power (1.6:
54.85, 21.21 and 33.64 mW). Full load is the idle check's window, cycles
8,000 to 10,000 of the workload frame, simulated on the layout netlist with
its extracted parasitics. The sign-off command's ``power_mw`` over its whole
workload run is 108.80 mW (1.6: 136.82), of which 84.0 mW is the assumed
power of the grade that the sign-off configuration adds to the macros, and
no design change lowers.

The kit's Liberty view of both macros charges 1.345 pJ at each edge of the
clock pin, 2.69 pJ a cycle or 3.23 mW at 833 ps, whether ``ce_in`` is high or
not. Every other input costs 0.013 pJ a toggle and each macro leaks 0.13 mW.
Up to 1.6 the macros' clock pins hung on the root gate's net behind no stage
gate, so each was clocked in every cycle of a frame, and the ten clock pins
took 32.3 mW, 59% of the block at full load. From 1.7 each macro is clocked
only in the cycles in which it reads or writes (section Clocking, Macro clock
taps).

.. list-table:: Power by kind at full load and over the sign-off workload (mW;
   ``make power_breakdown``, 1.6 from run r25, 1.7 from run r30)
   :header-rows: 1

   * - Kind
     - 1.6 full load
     - 1.7 full load
     - 1.6 workload
     - 1.7 workload
   * - Macro clock pins
     - 32.293
     - 5.948
     - 31.903
     - 4.245
   * - Macro data and control pins
     - 0.053
     - 0.053
     - 0.532
     - 0.292
   * - Macro leakage
     - 1.289
     - 1.289
     - 1.289
     - 1.289
   * - Clock networks (tree buffers, macro taps)
     - 4.275
     - 4.095
     - 4.171
     - 3.991
   * - Clock gates
     - 2.185
     - 2.243
     - 1.976
     - 2.022
   * - Registers
     - 8.697
     - 8.695
     - 7.878
     - 7.841
   * - Combinational logic and repair buffers
     - 5.833
     - 5.856
     - 4.868
     - 4.895
   * - Hold buffers
     - 0.098
     - 0.109
     - 0.078
     - 0.086
   * - Standard-cell leakage
     - 0.124
     - 0.146
     - 0.121
     - 0.144
   * - Assumed macro power of the grade
     - \-
     - \-
     - 84.000
     - 84.000
   * - Total
     - 54.846
     - 28.433
     - 136.816
     - 108.803

Hold buffers are those that the hold repair named, and the clock networks
hold the tree's buffers and the macros' tap buffers. Registers count their
clock pins, so the stage gates' loads fall under registers and the gates'
own power under clock gates.

.. list-table:: Power by unit at full load (mW, standard cells and macros; 1.6
   from run r25, 1.7 from run r30)
   :header-rows: 1

   * - Unit
     - 1.6
     - 1.7
   * - Walker
     - 0.175
     - 0.176
   * - Interpolators
     - 1.591
     - 1.605
   * - Mesh stores and fetch
     - 6.902
     - 0.525
   * - Fill-ahead
     - 0.088
     - 0.088
   * - Tags
     - 0.775
     - 0.783
   * - Fill unit
     - 1.353
     - 1.313
   * - AXI master
     - 0.647
     - 0.662
   * - Arbiter
     - 0.003
     - 0.003
   * - Banks (macros and their registers)
     - 27.912
     - 8.016
   * - Crossbar and quad registers
     - 2.880
     - 2.866
   * - Footprints
     - 0.897
     - 0.883
   * - Cache pipeline and lookup
     - 2.330
     - 2.383
   * - Filters
     - 3.257
     - 3.276
   * - Output queues
     - 1.406
     - 1.398
   * - Register port
     - 0.104
     - 0.104
   * - Frame control
     - 0.167
     - 0.177
   * - Clock tree
     - 4.285
     - 4.104
   * - Other (front end, synchronizers, spares)
     - 0.074
     - 0.071

Cells that layout added without a unit's name (repair and hold buffers) are
counted with the unit of most of their loads. The clock tree's row holds its
own cells only.

Memories
~~~~~~~~

The access counts come from the full-load window, sampling ``ce_in`` and
``we_in`` of each macro before each rising edge of ``core_clk``. Each bank is
read in 17 to 19% of the window's cycles and written in 4.6% (fills), so
every bank is idle in about 77% of them, and the mesh memories are read in
1.2% and not written in the window. Before the change, each macro's power
once gated was predicted from 1.6's counts as its access cycles at 2.69 pJ,
plus 1.6's power on its other pins and its leakage. The schedule is 1.6's, so
1.7's counts are the same, and ``macro_power`` holds each macro to its
prediction within 5%.

.. list-table:: Each SRAM at full load (2,000 cycles; mW)
   :header-rows: 1

   * - Macro
     - Read, written, idle
     - 1.6
     - Predicted
     - 1.7 (run r30)
   * - bank 0
     - 376, 93, 1,531
     - 3.365
     - 0.893
     - 0.892
   * - bank 1
     - 364, 93, 1,543
     - 3.365
     - 0.874
     - 0.874
   * - bank 2
     - 373, 93, 1,534
     - 3.365
     - 0.888
     - 0.887
   * - bank 3
     - 364, 93, 1,543
     - 3.365
     - 0.873
     - 0.874
   * - bank 4
     - 347, 92, 1,561
     - 3.365
     - 0.844
     - 0.845
   * - bank 5
     - 371, 92, 1,537
     - 3.365
     - 0.883
     - 0.884
   * - bank 6
     - 338, 93, 1,569
     - 3.365
     - 0.831
     - 0.831
   * - bank 7
     - 360, 93, 1,547
     - 3.365
     - 0.867
     - 0.867
   * - mesh left
     - 24, 0, 1,976
     - 3.358
     - 0.168
     - 0.168
   * - mesh right
     - 24, 0, 1,976
     - 3.358
     - 0.168
     - 0.168
   * - All ten
     - 2,941, 742, 16,317
     - 33.635
     - 7.289
     - 7.290

The standard cells were predicted 0.106 mW lower: the buffer beside each
macro's clock pin and its net go (0.190 mW), the gate that takes its place
costs 0.025 mW, the net from the gate to the pin toggles only in access
cycles (0.028 mW), and each tap buffer drives the gate's larger clock pin
(0.030 mW). Measured in run r30, the ten gates take 0.027 mW, their nets
0.028 mW and the tap buffers 0.095 mW against 0.069 mW in 1.6, so the cells
around the macro clocks changed by -0.109 mW. The whole standard-cell figure
moved by -0.067 mW (21.21 to 21.14 mW), since the new tree and hold repair
differ from 1.6's throughout.

Levers not taken
~~~~~~~~~~~~~~~~

After the macro clocks, no item of the breakdown worth 0.5 mW at full load
keeps the schedule.

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimate at full load
     - Why not taken
   * - A gate per set for the tag unit's valid, pending and replacement
       registers (320 bits clocked in every cycle, changing in under 0.1% of
       them)
     - 0.46 mW
     - Under 0.5 mW, and it adds about 32 gates and enable logic on the
       allocation and completion decode, whose lookup paths are among the
       longest in the tag unit
   * - A gate on the AXI master's read data register, enabled by ``rvalid``
     - 0.15 mW
     - Too small
   * - Holding the delivery queues' inputs steady between pushes
     - 0.16 mW
     - Needs about 960 isolation cells on the bank data paths
   * - Fewer hold buffers
     - 0.10 mW for all of them
     - Too small
   * - Registers carrying tile rows from Q to T
     - nothing at full load
     - They carry a new slot in every advancing cycle, so the only enable,
       the pipeline's advance, saves nothing under load

Timing budgets at SS, 0.63 V, 100 C
-----------------------------------

Release 1.6 is the block's 1.2 GHz speed grade: core_clk has a period of
833 ps, with the same function, uncertainties, derates and port budgets in
absolute time as the 1.0 GHz releases. cfg_clk stays at 200 MHz and scan shift
at 100 MHz. The table takes a register-to-register path apart at both periods,
with the figures of the grade's closing run where they are measured.

.. list-table:: A register path at SS
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - 1000 ps
     - 833 ps
     - Note
   * - Setup uncertainty
     - 30
     - 30
     - specification
   * - Repair margin (setup at SS)
     - 10
     - 10
     - flow settings
   * - Scan flop clock to output, late derate
     - 60 to 66
     - 60 to 66
     - SDFHx at SS
   * - Scan flop setup
     - 13 to 25
     - 13 to 25
     - library
   * - What the clock may take (capture minus launch, after the common-path
       credit, 5% derates on both branches included)
     - 45
     - 45
     - tree's balance target
   * - Left for logic and wire, with their 5% late derate
     - 824
     - 657
     - worst case of all the above
   * - The same at the libraries' delays
     - 785
     - 626
     - \-

The deepest classes of 1.5's logic, mapped for 1000 ps, had 790 to 872 ps of
data (clock to output included) in 17 to 32 cells, with 2 to 25 ps of it in
wire. Synthesized for 833 ps, the same RTL gives 700 to 740 ps in 16 to 27
cells, and the clock took 20 ps on average and 41 ps at most from the
register paths within 60 ps of failing (run r25). The clock's share is the
tree's balance target, checked in the paths report of every sign-off run
(``clock_cost`` in ``reports/6_paths_func_slow.rpt``): 45 ps is what the
deepest class (724 ps of data) leaves at 833 ps after the uncertainty, a
setup time of 24 ps and the repair margin, so the tree keeps the balance of
1.5 and the logic gives the rest. From 1.7 on the ECO stage repairs it on the
extracted parasitics (section Hold repair).

.. list-table:: Other path classes
   :header-rows: 1
   :widths: 18 41 41

   * - Path
     - 1000 ps
     - 833 ps
   * - Stall
     - Flag flop 60 ps, OR 25 ps, buffer tree to the stage gates 150 ps,
       wire 80 ps, gate setup 40 ps, about 50 ps lost because a gate is
       clocked ahead of its flops: about 400 ps of 970
     - The same 400 ps of 803. The enables of the stage gates keep the
       largest share of the clock, 53 ps, since the gates are clocked ahead
       of their registers by design.
   * - SRAM read
     - 218 ps clock to output, plus 10% because the macro's model is typical
       only, then a short wire into the bank data register
     - The same 240 ps, then about 530 ps for the wire, the macro's lead and
       the register's setup
   * - SRAM inputs
     - Register clock to output, wire to the macro's pins, 50 ps of macro
       setup, and the macro's lead over its registers (13 to 31 ps at SS)
     - The same, in about 650 ps
   * - Delivery
     - Bank data register to queue and quad register: a select and up to 180
       um of buffered wire, a full cycle
     - The same, in 704 ps after the clock to output and setup
   * - Lerp
     - Seven-term carry-save sum and shift in one stage (section Filter)
     - The same stage, mapped for speed
   * - West port
     - 400 ps outside, 570 ps inside after the uncertainty
     - 400 ps outside, 403 ps inside
   * - East port
     - 550 ps outside, 420 ps inside
     - 550 ps outside, 253 ps inside
   * - South port
     - 2.5 ns outside on cfg_clk, 2.47 ns inside
     - unchanged

The port budgets count from the mean clock arrival at the port registers
(section Clocking), and since they are fixed in time, the grade leaves the
east edge's registers 167 ps less. The output queues' registers drive
``pix_*`` through three cells, 193 ps in the closing run.

In run r03 the routed block met setup at SS with a worst slack of +90.4 ps
and hold at FF with +9.3 ps, both in sign-off, at 1000 ps. LVT is the base
library. SLVT is used where a path needs it and in the clock tree, up to 35%
of the cells.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Item
     - Target
     - Check
   * - Outline
     - Rectangle, 1.6:1, long side east-west, fixed at RTL freeze
     - Floorplan check in CI
   * - Starting utilization
     - 50%, within 2 points, as cells, taps and macros over the core area on
       the last database before placement
     - ``utilization``
   * - Layers
     - Signals M1 to M7, M8 and M9 supply only
     - Sign-off command, floorplan check
   * - Static IR drop
     - 3% per rail, with 9.6 mW per 256x128 macro and 3.6 mW per 256x64
       macro, the specification's 8 and 3 mW at 1.0 GHz scaled to 1.2 GHz
     - Sign-off command
   * - Vt mix
     - SLVT at most 35% of the standard cells of the layout netlist, with taps,
       fill, decaps and macros not counted, LVT unrestricted
     - ``slvt_share``
   * - Clock insertion delay
     - 350 ps, the latest rising clock arrival at any flop or macro clock pin
       at SS, with propagated clocks, the routed parasitics and the
       functional constraints as written (their 5% late derate included)
     - ``clock_insertion``
   * - Idle power
     - Standard-cell power (sequential, combinational and clock groups) at
       most 15% of full load, both at the typical corner from simulation of
       the layout netlist. Idle is 2,000 cycles with the block enabled and no
       frame ever started, from 500 cycles after the last register write.
       Full load is cycles 8,000 to 10,000 after the start of the workload
       frame, with a read latency of 100 cycles and a compositor that is
       always ready. The activity must reach 95% of the pins. core_clk runs
       at the grade's period of 833 ps.
     - ``idle_power``
   * - Full-load power (release 1.7)
     - In the same full-load window, at most 21.6 mW in the standard cells
       and at most 40.0 mW with the macros' Liberty power. Each SRAM clocked
       in exactly its read and write cycles, and its power at full load
       within 5% of the prediction of section Power.
     - ``idle_power``, ``macro_clocking``, ``macro_power``
   * - Power in the sign-off workload (release 1.7)
     - ``power_mw`` at most 125.0 mW, with the macros' assumed power of the
       grade, and ``clock_power_mw`` at most 6.5 mW
     - Goals of the sign-off configuration
   * - Clock's share of register paths (release 1.8)
     - At most 40 ps, the ECO stage's aim, of every register path that ends
       within 60 ps of failing at SS, on the routed block before the ECO
       stage, whose clock-share repair then changes no cell (the timing
       budget of section Timing budgets allows 45 ps)
     - ``clock_cost``
   * - Pairwise skew (release 1.8)
     - Pairwise setup skew of core_clk registers (section Clocking,
       subsection Balance by delay) at most 40 ps on the routed block before
       the ECO stage and at most 35 ps at the tree stage, on this build's
       placement and on those of 1.0, 1.2 and 1.6
     - ``clock_skew``, ``clock_placements``
   * - Clock reference and macro leads (release 1.8)
     - Mean arrival over all core_clk registers within 5 ps of 1.7's
       (240.6 ps at SS, 151.6 ps at FF, routed); each macro's lead at FF no
       less than 1.7's and at SS at least 10 ps
     - ``clock_reference``
   * - Clock tree on four placements (release 1.8)
     - Structural core_clk buffers within 10% of each other, delay cells at
       most a tenth over the prediction for each placement (none since run
       r38), tree-stage pairwise skew at most 35 ps, and an estimate
       of both clocks' power under the goal of 6.5 mW scaled by this build's
       ratio of estimate to sign-off figure
     - ``clock_placements``
   * - Hold buffers (release 1.8)
     - At most 1,700 in all, and no class above 1.7's count: 807 into the
       SRAMs, 155 on shift links, 321 on port inputs, 713 on other paths
     - ``hold_buffers``
   * - Setup margin and area (release 1.8)
     - Setup at SS at most 5 ps under 1.7's +47.6 ps at sign-off, with the
       flow's repair margins as 1.7's; standard-cell area at most
       10,128 um2
     - Sign-off figures, read in the closing run's record
   * - Throughput
     - ``eye_mpix_per_s`` at least 841 on the throughput workload, and at
       least 841 pixels per eye in 1,000 cycles with a read latency of 120
       cycles, the NoC bridge's 100 ns at 1.2 GHz
     - Workload run, read by the sign-off command; ``throughput``
   * - Latency
     - A pixel leaves at most 20 cycles after its issue when nothing stalls
     - Pipeline checks in every bench run, which print the largest figure
   * - Spare cells
     - Every spare group full, its inputs tied low by its own tie cells and
       its outputs open, every cell of the function within 30 um
       (Manhattan, cell centre to group centre) of a full group, and every
       spare pin reachable by the router on the final layout
     - ``spare_cells``, ``spare_reach``
   * - Schedule (release 1.7)
     - Every bench run takes 1.6's number of core_clk cycles, and every
       pixel transfer and read address falls on 1.6's cycle
     - ``schedule``

Verification
============

The reference model in ``model/`` computes both eyes' pixel streams bit for bit
from the register values and the memory image, as sections Walk order and
lockstep and Arithmetic define them. Its self-checks compare it with pixels
worked by hand, the walk order, an exhaustive lerp check and a direct
per-pixel form. The case
generator, ``model/make_cases.py``, writes the 21 cases in ``tests/cases``
from fixed seeds: each case holds a frame's register writes, memory image,
expected streams, error beats and a cycle ceiling. ``--check`` confirms that
the committed files match the generator.

The testbench drives the block through its ports only, with a memory model on
the west and two compositor models on the east that compare every pixel, and
checks the port rules of the interface specification in every run. It has
twelve runs, chosen by ``+test=NAME``: ``workload``, ``disparity_40``,
``disparity_44``, ``backpressure``, ``conflicts``, ``axi``, ``frame_starts``,
``resets``, ``edges``, ``fovea``, ``registers`` and ``stride``. The document
Testbench lists what each run adds (section Runs) and what the ports cannot
show (section Not checked). Assertions in the RTL cover internal rules, among
them no queue overflow, no dropped bank read data, no slot leaving B with
unissued reads and no prefetch row issued while demand rows wait.

The pipeline checks (``wrp_pipeline_checks``, one instance in the top) hold
three rules that the ports cannot show. Each slot is followed per eye from W
to its output transfer, and its advancing edges, without stalls and
back-pressure, must not exceed 20. Every run with pixels prints 15 as its
largest figure. A conflict stall lasts exactly one cycle unless another stall
flag is up, and no prefetch or mesh burst goes onto AR after a cycle in which
a demand row waited. The module has inputs only, so synthesis removes it and
the gate-level runs do without it.

The project's own checks in ``signoff/checks`` cover what the sign-off command
does not measure. ``utilization``, ``slvt_share``, ``clock_insertion``,
``idle_power``, ``macro_clocking``, ``macro_power``, ``hold_buffers``,
``throughput``, ``schedule`` and ``spare_cells`` measure the targets above.
``clock_placements`` runs the tree stage on earlier releases' placements
(section Clocking), and ``clock_cost`` reads from the paths report what the
clock takes from the register paths within 60 ps of failing at SS, which the
timing budget holds to 45 ps. ``utilization``
also reports every later stage that was built, with fill and decap cells left
out, since they only close the gaps after placement. ``scan_shift`` simulates
the layout netlist in shift mode and sends a 128-bit pattern through all eight
chains, in the order that the stitching wrote, with each chain's inversions
counted from the netlist. ``reset_xcheck`` is a four-state simulation of the
RTL in which no control output (``m_axi_arvalid``, ``m_axi_rready``, both
pixel valids and ``cfg_ack``) may be unknown from the third edge of each reset
on. ``spare_reach`` is the routed trial of section Spare cells. Each check is
a make target (``make own_utilization`` and so on), ``make own_checks`` runs
all fifteen, and a check that cannot run fails.

``idle_power`` simulates the layout netlist in its own power bench, which
runs core_clk at design.json's period (416 and 417 ps phases at 833 ps) and
prints the period it simulated. The check fails unless that is 833 ps, and
``make own_idle_power_fault`` runs the idle window at 1.0 GHz and passes only
if the check then fails. ``throughput`` runs the testbench's workload on the
RTL with the memory model's read latency raised from 100 to 120 cycles by a
module bound into it (``tests/throughput/read_latency.sv``), since the NoC
bridge answers in fixed time and 100 ns is 120 cycles at 833 ps. ``make
own_throughput_fault`` gives it 400 cycles and passes only if the check then
fails.

``macro_clocking`` simulates the layout netlist in the power bench from the
start of the workload frame for 5,000 cycles, which hold the mesh rows of the
frame start and of the first band start, and dumps only ``core_clk`` and each
SRAM's ``clk``, ``ce_in`` and ``we_in`` (``tests/power/macro_clock_tb.sv``).
A cycle counts as an access when ``ce_in`` is high before its rising edge, and
the macro's clock must rise in exactly those cycles. The check fails on an
edge without an access, an access without an edge, and a macro with no read
or no write. It failed on 1.6's routed netlist (3,664 edges without an access
on bank 0 alone), and ``make own_macro_clocking_fault`` moves bank 3's gate
enable onto its ``we_in`` and passes only if the check then fails on the
missed reads. ``macro_power`` compares each macro's power in the full-load
window with ``signoff/macro_power_prediction.tsv``, which ``make
power_breakdown`` wrote from 1.6's run r25 (section Power), and fails above
5% or on access counts that differ from 1.6's; its fault target scales the
prediction to 0.8. ``hold_buffers`` reads the routed block's hold buffer
report (``make hold_report``), and its fault target sets the cap to zero.
``schedule`` runs every bench run on this RTL and on 1.6's (commit 19f5b0f),
with a monitor bound into the block (``tests/schedule/transfers.sv``) that
logs every pixel presented on either stream and every AR handshake with its
cycle, and fails on any difference in result, cycle count or log. 1.6's RTL
gets this RTL's register port rule for a frame start at the first cfg_clk edge
of a core reset (``tests/schedule/register_port_frame_start.patch``), because
the testbench's ``resets`` run holds the block to that rule and 1.6 accepts
such a start. The check fails when the patch does not apply. ``make
own_schedule_fault`` sends the first mesh read address after each core reset
one cycle late (``tests/faults/schedule_mesh_address_late.patch``), which
every bench run still passes, and passes only if the check then fails.
``clock_placements`` reads the sign-off run's ``clock_power_mw`` and holds
every tree's estimate to 6.5 mW times this build's estimate over that
figure; its fault target raises the sign-off figure by 30%.

``spare_cells`` reads the spare stage's list of groups, the layout's DEF and
the synthesized netlist. The cells of the function are the layout's standard
cells but the spares and their tie cells, taps, fill and decap, and the
buffers and inverters that layout added (repair, port and clock tree buffers),
which are those without a synthesized instance name. Setup repair rebuilds a
few dozen synthesized gates under new names, so a cell of another kind counts
whatever its name, and at least 95% of the synthesized instances must be
found in the layout. A group's centre is the mean of its spare cells' centres
in the layout. ``make own_spare_cells_fault`` runs the check with one group
removed and passes only if the check then fails, and ``make
own_spare_reach_fault`` covers one spare with a routing blockage and passes
only if the trial then fails.

Sign-off
--------

The block's limits stand in ``signoff/hamilton_wrp.limits.toml`` and are the
targets of this specification. The size setting there, 100,000 cells, is a
ceiling and not the planned size. The sign-off command allows up to one and a
half times that many synthesized cells, and synthesis settings alone move our
count by about half, so the ceiling is set at about twice the planned 50,000
to stay clear of that spread. The planned size is judged against the measured
counts in the README's results table (synthesized cells and the routed cell
count), not by the ceiling. The outline frozen at RTL freeze, a die of
270.00 x 170.64 um, stands there as a goal on the die area (46,072 to
46,074 um2).

``make signoff`` rebuilds the block from a clean checkout to the GDS and the
hand-off views: release 1.8's routed block from its release commit, the
register port change on it (section Releases) and every stage after the
change. It compares the timing views with the block at the ports, runs the
sign-off command with the change's configuration (``signoff run
signoff/hamilton_wrp_eco.toml``, which takes the block's own), counts its
stock DRC markers by rule and then runs the own checks, and fails if any of
them fails. It also writes the report of the worst paths by mode and corner
(``reports/6_paths.txt``). Open items stand in ``signoff/pending``, one row
each with its figure and cause, and a release run (``make signoff
SIGNOFF_RELEASE=1``) needs that list empty. The configuration holds four
faults, which the bench must fail: a copy of the R queue that takes an error
beat's data as returned, and three faults of the burst error count (a count
that ignores the last beat's response, one error flag for all IDs, and flags
without their reset). It also holds two goals of the 1.2 GHz grade: a
core_clk period of at most 0.8334 ns, so that a run at a slower clock cannot
pass as the grade, and at most 6.5 mW of clock power in the workload, and
from 1.7 at most 125.0 mW of ``power_mw`` in the workload. CI runs
the sign-off command's lock, design, bench and mutant checks, the check of the
committed cases against the model, the counter bench, the throughput check at
120 cycles, the schedule check against 1.6's RTL, the flow through placement
with the floorplan check, equivalence of
the placed netlist with the RTL, and the sign-off command's early run on the
placed DEF. CI places the RTL afresh with the block's own configuration
(``signoff/hamilton_wrp.toml``), which checks the constraints and the
equivalence against the RTL as it stands; the layout that is signed off is
the one that ``make signoff`` builds.

``signoff/hamilton_wrp_pins.toml`` compares the final layout's ports, pin
shapes, pin order and outline with the previous release's routed DEF by the
sign-off command's frozen check (``make pins_frozen PINS_BASE=FOLDER``, with
the routed build folder of a build of that release's commit). It is run once
for each new implementation, since ``make signoff`` does not rebuild earlier
releases. For 1.4, 1.5 and 1.6 it compared with 1.3's routed DEF, from a
build of 77bc44b.

Releases
--------

Release 1.1 takes the data of every AXI error beat as zeros (interface
specification, section AXI read master). It was made as an ECO on the routed
and signed-off 1.0 block, with the RTL and test changes as patches that make
applied to a copy of the sources, and 129 gates added to the routed database
by a script: one AND gate decoding OKAY from the two registered response bits
and one per data bit ahead of the R queue. Its scripts, patches and sign-off
configuration stay at the 1.1 release commit (787bc81), where ``make
signoff`` rebuilds 1.0 and then 1.1.

Release 1.2 has the same function, ports, pins, outline, clocks, constraints
and limits as 1.1, and is implemented again from the RTL, which now holds
1.1's change. It adds the spare cells (section Spare cells), and every hold
repair now works only on the endpoints that miss (section Clocking). Each
signal pin is created with 1.1's layer and shape by the floorplan, from
``flow/pins_release_1_1.tcl``, which ``flow/frozen_pins.py`` writes from 1.1's
routed DEF. The pin placer had otherwise assigned pins by the new netlist and
moved 347 of the 361.

Release 1.3 counts AXI errors by burst in place of beats (interface
specification, section AXI read master). It is a change in metal on 1.2's
routed and signed-off block, made from 30 of its spare cells (section Spare
cells), so every cell, fill cell included, stays where 1.2 placed it, and only
wires and vias change. As in 1.1, the RTL and test changes were patches that
make applied to a copy of the sources, and its change script, patches and
sign-off configuration stay at its release commit (77bc44b), where ``make
signoff`` rebuilds 1.2 and then 1.3.

Release 1.4 carries 1.3's function in the RTL and is implemented again from
it, as 1.2 was, with a clock tree planned for power (section Clocking). The
ports, pins, pin order and outline are 1.3's. The faults of 1.3's bench are
planted against the RTL itself, and the bench is 1.3's.

Release 1.5 has 1.4's RTL, constraints and bench and is implemented again,
with the levels of the clock tree behind the root gate built by the tree
stage's script from the plan, so that the tree's size follows the netlist and
not the placement, and with the spare stage held at 50 groups (sections
Clocking and Spare cells). The ports, pins, pin order, outline and LEF
abstract are 1.3's.

Release 1.6 is the 1.2 GHz speed grade of 1.5: the same RTL, bench, pins and
tree plan, with core_clk at 833 ps in design.json and both modes' SDC, the
netlist synthesized for that period, and every layer and view made again.
Its function and its latency of 15 cycles are 1.5's. The bounds of one
core_clk period on the reset inputs and on the crossings between core_clk
and cfg_clk move to 833 ps, since each stands for one period of the faster
clock, which is now 833 ps. The macro powers behind the static drop are
scaled with the clock (section Targets), so 1.5's checkout no longer passes
the lock check of this limits file, and runs r22 and r23 stay its sign-off.

Release 1.7 has 1.6's function, cycle schedule, grade, margins, pins and
outline, with each SRAM clocked only in the cycles in which it reads or
writes (sections Power and Clocking). Its only RTL change is the clock gate
in the two SRAM wrappers, and the own check ``schedule`` holds every bench
run, pixel transfer and read address to 1.6's cycle. The new netlist placed
differently, and the tree stage needed a bound on its third level, a root
fan-out of up to eight, a margin on the macro taps and rounds for the latest
arrival on that placement (run r28). Its tree's third level was uneven, and
the clock took up to 52.0 ps of a register path near failing (run r30), so
the ECO stage now repairs that share on the extracted parasitics (section
Hold repair, run r32).

Release 1.8 has 1.7's RTL and synthesized netlist, function, cycle schedule,
grade, margins, pins and outline, and re-spins the clock tree: the tree stage
balances the core_clk registers by delay after the own levels, and the macro
taps follow the balance with a lead aim for each macro (section Clocking,
subsections Balance by delay and Macro clock taps). The ECO stage's
clock-share repair stays as a guard and changed no cell in the closing runs
r36 and r38. The first closing run (r36) went over the clock power goal, and
the balance was then held within it (run r38): no ICGx8DC and no delay cell
in the balance. The sign-off command passes 1.8 (r38), but the release
missed its own bars on the pairwise skew, setup at SS, the hold buffers into
the SRAMs and five macros' leads, which stand in the pending list, so it is
not signed off.

After 1.8 the register port's view of the core reset became a reset
synchronizer, so that a frame start at the first cfg_clk edge of a core reset
is ignored (section Clocks, resets and modes). A new implementation from
that RTL gave another netlist in every unit, and its placement, tree and hold
repair missed more of 1.8's own targets than 1.8 did. The change is therefore
made as an ECO on 1.8's routed block (``eco/README.rst``): the old
synchronizer's two scan flops, their input gates and the leaf buffer that
clocked only the first of them are removed, two flops with an asynchronous
clear, an inverter and two tie cells take their place beside the old second
stage, the start accept's OR3 becomes an OR2 and the frame start register's
AND2 an AND3. Seven cells are added and seven removed, no other cell moves,
and the cfg_clk chain loses the two old flops. The flow's stages from the
floorplan to the repair stage run for the block at 1.8's release commit
edfdd50, from which make builds the base. In this checkout CI runs them
through placement on the RTL, and they stay for the next implementation.
