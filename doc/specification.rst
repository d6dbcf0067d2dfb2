===========================
Hamilton-WRP specification
===========================

Hamilton-WRP warps one passthrough camera frame into the left and right eye
views of the headset. For each output pixel a walker issues the pixel's
position, a mesh interpolator turns it into a source coordinate, a source cache
supplies the 2x2 source pixels around that coordinate, and a bilinear filter
blends them. Both eyes travel through one pipeline of 15 stages that advances or
stalls as a whole, and each eye leaves on a 32-bit valid/ready stream to the
compositor. The block is one flat level on ASAP7 at 1.0 GHz, with about 48,000
standard cells, eight 256x128 cache banks and two 256x64 mesh memories.

What is seen at the ports and registers, and the outcome wherever requests meet,
is given in the interface specification. This document explains how the block
works and derives its sizes and margins. The RTL is not frozen. Cell counts,
areas and the outline are estimates until trial synthesis replaces them.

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
so it is never negative and fits 10 bits. The difference b - a is an 11-bit
signed value, so each lerp is an 11 x 6 multiply, an add and a shift.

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
     - Tag lookup, eight demand ports (two eyes x four parities)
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
in the quad register of parity {y[1], x[1]}, at pixel {y[0], x[0]}.

Why b2 is folded. The eyes differ mainly by a horizontal disparity. With
b2 = qx[1] alone, any disparity that is a multiple of 8 source pixels puts both
eyes on one bank at every fetch (at 40 pixels that is about a third of all
cycles). The XOR of qx[6:1] aligns the eyes only at multiples of 256 pixels,
beyond any disparity the headset sees.

Tags, valid, pending, the used-by-current-cell bit of each line and a
round-robin pointer per set are flops. All tags and held-quad shadows are
cleared at frame start, because the source frame changes between frames.

Held quads
----------

Stage A keeps a shadow per eye and parity, holding the quad that the eye's quad
register of that parity will hold once all earlier slots have passed X, with a
valid bit. A needed quad equal to the shadow is not fetched. Otherwise it is
fetched and the shadow updated at the advancing edge. The shadow sits at A because the quad
registers trail A by several slots.

Inside the fovea the source moves about 0.6 pixels per slot, so most slots need
no bank. In the periphery it moves about 1.2 pixels per slot, and an eye needs
a new quad column in about 60% of slots.

Lookup and misses
-----------------

Stage T looks up the tiles of the slot in register T, and the miss flag is
registered with the slot into Q. A miss blocks. While the miss flag is 1 the
lookup ports look up the slot in Q instead, Q's line ids update on hits, and the
next miss flag is whether any of that slot's tiles still misses. A missing tile
that is not pending is allocated, one per cycle, and a demand fill is requested.
A missing tile that is already pending (for example from a prefetch) waits for
that fill, with no second request.

Fill
----

A line is filled by eight AXI bursts of two beats, one per tile row r, at
source_base + (8ty + r) * stride + 32tx. Beat 0 holds pixels 0 to 3 of the row
(pixel k in bits 32k+29:32k) and beat 1 pixels 4 to 7. The fill unit pairs rows
2r' and 2r'+1 into the four quads qy = 4ty + r', qx = 4tx to 4tx+3, which go to
four distinct banks. A line is pending from allocation until all 16 quads are
written, and valid after that.

Demand fills, prefetch fills and mesh rows use AXI IDs 0, 1 and 2, so each
kind returns in order and a demand fill never waits behind prefetch data. On the
address channel demand requests go first, then mesh rows, then prefetches, and
an assertion in the RTL checks that a demand request does not wait behind a
queued prefetch. The fill unit keeps up to 64 bursts in flight per tile ID
(eight tiles of eight rows). At a read latency of 100 cycles and one beat per
cycle, about 50 bursts of two beats cover the latency, so 64 leave some room.

Fill-ahead
----------

When the walker issues the first slot of cell n, the fill unit computes, per
eye, the box of cell n+1 (the next cell in walk order). It takes the minimum and
maximum of the four corners' integer parts (x >> 4, y >> 4), adds one to the
maximum for the footprint, clamps the box to the source frame and converts it
to tiles. A separate probe port then looks up each tile. A tile that hits or
is pending is skipped. A miss allocates a way that is neither protected nor used
by the current cell, or is skipped when there is none, and requests a prefetch
fill.

A cell at 0.6 scale spans about 20 source pixels, so a normal box has at most 16
tiles per eye. A box of more than 32 tiles is not prefetched, because a bad mesh
row (an AXI error returns zeros) can make a box of thousands of tiles. No box is
computed at the end of the frame, or when the next cell's mesh rows are not yet
in the store. Probes left for cell n+1 are dropped when the walker issues the
first slot of cell n+2. Demand allocation goes ahead of probes in the same cycle.

At frame start no earlier cell has prefetched cell 0, so the walker issues its
first slot only after the probes of cell 0 of both eyes have been accepted and
mesh rows 0 and 1 of both eyes are in the stores.

Replacement and protection
--------------------------

A line is protected while the slot in Q or in B refers to it, while a lookup
port hits it in the current cycle, and while it is pending. A protected line is
not replaced.

A demand miss takes an invalid way of the set if there is one, else the next way
from the set's round-robin pointer that is not protected. It may replace a line
that the current cell has used. A probe may not, so prefetching the next cell
does not evict the current cell's working set.

Lines used by the current cell stay replaceable by demand misses to avoid a
deadlock. A bad mesh can make one cell use all four ways of a set. A demand miss
in that set that waited for such a line would wait forever, because the bits
clear only when the next cell starts, and the pipeline cannot get there.

With the rules above no demand miss waits forever. The tiles of one eye's
footprint are adjacent, and adjacent tiles differ in set index, so a slot uses
at most one way of any set per eye, and two with both eyes. The slot in B then
protects at most two ways of the missing tile's set, and the slot in Q at most
one more (its other eye's tile), which leaves at least one way once the pending
fills of that set have completed. Pending fills do complete during a miss stall,
because the slot in B issues its demand reads at stalled edges too, which frees
the banks for fill writes, and fill writes go ahead of early reads. Probe hits
protect a line for one cycle only, and the probe queue is finite. Demand
allocation also goes first in any cycle, so a probe cannot take the way that a
waiting demand miss needs.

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
   flips on each conflict.
2. Fill writes, on banks that no demand read uses.
3. Early reads for the slot in Q, on banks still free, for words whose lines
   hit.

An early read of eye e and parity p is allowed only when the slot in B has no
unissued demand read of (e, p) at the start of the cycle, and fewer than four
words of (e, p) are outstanding (issued and not yet taken at X). So at most one
word per eye and parity is issued in a cycle, and reads of each (e, p) are
issued in slot order.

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

Each bank has address, enable, write-data and tag flops at the macro pins (S),
the macro, and a bank data register (D) that captures the macro output at the
edge after each read. All of these are clocked in each cycle, whatever the
stall does, because the macro's read data is valid only in the cycle after a
read. The bank data register's tag is an eye mask (both eyes for a shared word)
and a valid bit.

Per eye and parity, a four-entry delivery queue of 120-bit words is fed from the
two bank data registers of that parity (b2 = 0 and 1). A word for eye e in the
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
stage clock gates (about 300, inferred by synthesis from the stage registers'
``if (advance)`` enables), not the flops, so its net reaches hundreds of loads
instead of ten thousand. The output flag is computed from registered queue
occupancy, so no pixel is dropped or duplicated, and the pipeline keeps one
pixel per cycle while ready stays high.

The logic that ends a stall keeps running while the stall holds the stages, on
separate enables: the miss flag and its retried lookup, the conflict flag, the
pending read masks and the priority bit, the tag, valid, pending, used and
replacement flops, the bank registers, the delivery queues, the fill unit, the
AXI master and the output queues. The miss flag's next value is whether the
slot in Q still lacks a valid line, and the conflict flag clears once the
loser's read is issued.

A root clock gate (``u_root_gate``) at the clock's entry turns off everything
that waits between frames: walker, interpolators, tags, arbiter, queues,
filters and the SRAM clocks. Its enable is high while a frame is active, a
frame start is pending or the core reset is active. The always-on branch keeps only the
frame-start synchronizer and snapshot, the root gate's control and the status
responder. The test enable of all clock gates is ``scan_en``.

Flops have synchronous resets, and a synchronous reset needs clock edges. The
synchronized reset of each domain therefore forces all enables of that domain
true (``if (!rst_n) ... else if (enable) ...``), which opens its clock
gates, the root gate included.

Frames and configuration
========================

The configuration registers live in the cfg_clk domain. An accepted frame start
copies all read-write registers into a holding set of cfg_clk flops and raises
a level request, ``start_req``. Later register writes do not change the holding
set. The core domain sees ``start_req`` through a two-flop synchronizer and,
when no frame is active, copies the holding set into its snapshot registers,
raises ``start_ack`` and starts the frame. The holding set is stable from before
``start_req`` rises until the core has acknowledged, so its bits cross without
synchronizers, qualified by the handshake. The cfg side drops ``start_req`` when
it sees ``start_ack``, and frees the holding set when it then sees ``start_ack``
fall. A frame start during a frame thus waits, one deep, and starts as soon as
the current frame has drained. One that finds the holding set full is dropped
and counted.

The holding set replaces a snapshot taken directly from the registers, because
register writes during such a snapshot could give a frame a mix of old and new
values. Its data bits have no reset, so a configuration reset does not disturb
a waiting frame's values.

A frame is active from its start until the last pixel of both eyes has been
accepted and all AXI bursts it issued (demand, prefetch and mesh) have returned
their last beats. Only then can the root gate close and the next frame start. A
frame that ended with its pixels alone would leave prefetch bursts in flight,
whose data would then be lost behind a closed root gate or land in lines of the
next frame after its tags were cleared.

Status (frame active, core in reset, frame count, AXI error count) reaches the
cfg domain through a sampling handshake that runs continuously, so read values
may be a few cfg_clk cycles old. AXI read errors are counted, and the frame goes
on with the returned data.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - core_clk
     - 1.0 ns
     - 10 ns
     - Everything but the register port
   * - cfg_clk
     - 5.0 ns, asynchronous to core_clk
     - 10 ns
     - Register port, configuration registers, holding set, frame start

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. The SS
corner is 0.63 V at 100 C. In ``shift`` the constraints set ``scan_en`` to 1 by
case analysis, and both clock ports carry 100 MHz from the tester. The signals
that cross between the clocks are ``start_req``, ``start_ack``, the holding set,
the status handshake and the core reset, each through the scheme above.

Each reset is asynchronous at the pin and synchronized in its domain by
``wrp_reset_sync``, whose two flops are the only ones with an asynchronous
input. All other flops use their domain's synchronous reset, because ASAP7 has
no scan flop with an asynchronous reset. The cfg domain also synchronizes the
raw ``reset_core_n``, to know when the core is in reset.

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

Full scan, with eight chains, seven in core_clk and one in cfg_clk, so no chain
crosses a domain. With 10,000 to 12,000 flops a core chain holds about 1,500
flops. Flops are synthesized as DFFHQN and swapped to SDFH after the floorplan,
so the chains invert. The chains are stitched by placement after the first global
placement, and none ends on a synchronizer's first stage. The reset
synchronizer flops stay off the chains, because they have an asynchronous input.
The RTL declares ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` and ties
``scan_out`` low.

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
15.95% out between lockstep loss, misses and conflicts:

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

The testbench measures the figure on this workload:

- a 512 x 256 view per eye
- a camera at 0.6 of the view's scale with mild barrel distortion
- a fovea of 30% of the view in each eye, the right rectangle 8 pixels to the
  right of the left one
- a disparity between the eyes' meshes that runs from 24 source pixels at the
  top of the view to 56 at the bottom (a receding floor, so every alignment of
  the two eyes' quads occurs)
- a memory that returns the first beat of a burst 100 core_clk cycles after the
  address is accepted, then one beat per cycle
- a compositor that is always ready

The figure is::

    eye_mpix_per_s = min(left pixels, right pixels) x 1000 / cycles

where cycles are the core_clk cycles from the ``frame_start`` pulse to the
acceptance of the last pixel of the frame. The run prints it as
``FIGURE eye_mpix_per_s N``, with N rounded down to one decimal. The goal is at
least 841. Counting from the frame start pulse is stricter than counting from
the walker's first issue, but the first issue is not visible at the ports. Runs
with fixed disparities of 40 and 44 pixels print their figure the same way.

For a sense of scale, the case generator's 280 x 140 fovea (29.9%) gives each
eye 39,200 fovea pixels and 22,968 periphery pixels, 62,168 in all. The 8-pixel
offset adds 280 blocks that take four slots for one eye only, so the frame takes
63,008 slots (a lockstep loss of 1.3%). At 841 the run may take 73,921 cycles.
The frame start costs an estimated 300 cycles (crossing and snapshot, the first
mesh rows, the first fills of cell 0), which leaves about 10,600 cycles, 14.4%
of the run, for misses and conflicts.

Workload construction
---------------------

The case generator builds the workload's source image, meshes, memory image and
register values, and the reference model computes the expected pixel streams
from them. The meshes map each eye's view onto the camera image at 0.6 of the
view's scale with a mild barrel distortion. The right eye's mesh is offset
horizontally from the left one by the disparity, which runs from 24 source
pixels at the top of the view to 56 at the bottom. The exact formulas and
constants (source size, distortion, disparity law, fovea rectangles, memory
addresses) are those of the case generator and the reference model.

Floorplan
=========

Size
----

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Standard cells at 128 lines
     - 48,000: tags and their nine lookup ports 13,000, filters 8,000,
       crossbar and bank registers 5,000, mesh interpolators 4,000, fill unit
       and AXI 4,000, the rest 14,000
   * - Flops
     - about 10,000
   * - Cell area
     - 10,000 x 0.36 um2 (scan flop) + 38,000 x 0.09 um2 = 7,020 um2
   * - Macro area
     - 8 x 16.72 x 84 um + 2 x 16.72 x 42 um = 12,640 um2
   * - Core at 50% utilization
     - (7,020 + 12,640) / 0.5 = 39,320 um2
   * - Outline at 1.6:1, long side east-west
     - about 251 x 157 um

These figures are estimates until trial synthesis replaces them, and the
outline is frozen only after that. The cell estimate predates the delivery
queues, which hold 3,840 bits, about 1,900 flops more than the registers they
replace. At 251 x 157 um that would raise the starting utilization to about 52%.

Placement
---------

A 157 um core fits one row of 84 um macros, so all macros stand along the
north edge, flush with it, as R0 or MY, so that their pins (all on the M4 left
edge) face a shared channel. The two mesh memories (42 um each) stack in one
column. Nine macro columns of 16.72 um and five channels of about 10 um make a
macro row of about 200 x 84 um::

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

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West (AXI)
     - 196
     - M4, M6
   * - East (pixel streams)
     - 68
     - M4, M6
   * - South (register port, frame start, resets, scan, clocks)
     - 97
     - M5, M7

Clocking
--------

Both clocks enter at the middle of the south edge. The root gate sits at the
core_clk entry, and the tree below it drives about 300 stage gates and the
always-on branch. The insertion budget at SS is 350 ps:

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
   * - Root buffer and gate
     - 60 ps
   * - Four tree levels
     - 140 ps
   * - Wires
     - 50 ps
   * - Stage gate
     - 35 ps
   * - Total
     - about 285 ps of 350

The banks' clock pins skip the stage gates, so they are clocked about 35 ps
before the flops that drive their inputs. That eases hold into the macros, which
needs about 50 ps at each corner.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. Rails are on M1 and
M2. Over the logic, M5 and M6 straps join the rails. Over each macro, M5 straps
cross its M4 supply stripes. M7 straps cover the whole block, so M6 reaches M8
through M7, and M8 and M9 straps cover the whole block as a mesh. The grid is
fed from the SoC's bumps, taken as 16 um pads on a 50 um pitch for each rail,
and each pad's M9 straps are the sources for the drop analysis.

The block is one flat level, so the whole 3% per rail (21 mV at 0.7 V) applies
to it. The macro row draws 8 x 8 mW + 2 x 3 mW = 70 mW in about 200 x 84 um, a
density of 4.2 W/mm2. The cells draw perhaps 40 mW over the remaining 22,600
um2, about 1.8 W/mm2. As a reference point from outside this project, an ASAP7
grid of this kind at 1.6 W/mm2 was recorded at 1.3% drop with such pads. Scaled
by density, that is about 3.4% over the
macro row, above the limit, and about 1.4% over the logic. The M8 and M9 straps
over the macro row are therefore at least twice as dense as over the logic,
which brings the estimate there to about 1.7% if the drop scales with the strap
resistance. These are estimates. The grid's drop is checked with estimated
currents before placement, and sign-off measures it.

Timing budgets at SS, 0.63 V, 100 C
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Path
     - Budget
   * - Stall
     - Flag flop 60 ps, OR 25 ps, tree to about 300 gates 150 ps, wire 80 ps,
       gate setup 40 ps, about 50 ps lost because a gate is clocked ahead of its
       flops: about 400 ps of 970
   * - SRAM read
     - 218 ps clock to output, plus 10% because the macro's model is typical
       only, then a short wire into the bank data register
   * - Delivery
     - Bank data register to queue and quad register: a select and up to 180 um
       of buffered wire, a full cycle
   * - Lerp
     - 11 x 6 multiply, add and round in one stage, split if it misses

LVT is the base library. SLVT is used where a path needs it, up to 35% of the
cells.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - Outline
     - Rectangle, 1.6:1, long side east-west, fixed at RTL freeze
   * - Starting utilization
     - 50%
   * - Layers
     - Signals M1 to M7, M8 and M9 power
   * - Static IR drop
     - 3% per rail, with 8 mW per 256x128 macro and 3 mW per 256x64 macro
   * - Vt mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - Clock insertion delay
     - 350 ps, the latest arrival at any flop or macro clock pin at SS
   * - Idle power
     - Standard-cell power with the block enabled and no frame in flight, at
       most 15% of full load from the throughput run, both from simulation
       activity at the same corner
   * - Throughput
     - ``eye_mpix_per_s`` at least 841 on the throughput workload
   * - Latency
     - A pixel leaves at most 20 cycles after its issue when nothing stalls

Utilization, the SLVT share, the clock insertion delay, idle against full-load
power, the scan shift simulation and the four-state reset check are measured by
scripts in the project, and each is listed as pending until it passes.
