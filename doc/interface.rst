=======================
Hamilton-WRP interface
=======================

Hamilton-WRP reads a camera frame and two lens meshes over an AXI4 read master
on its west edge, and sends the left and right eye views as two valid/ready
pixel streams on its east edge. Software programs it through a request and
acknowledge register port on the south edge and starts each frame with a pulse
there. Everything on the west and east edges runs on ``core_clk`` (1.2 GHz from
release 1.6, 1.0 GHz before), and the register port and frame start run on
``cfg_clk`` (200 MHz), asynchronous to it. How the block works inside is
described in the specification.

Ports
=====

Every input is registered before it drives logic, except ``m_axi_arready``,
which drives the load of the AR register directly, because the register must
take the next request at the edge where the current one is accepted. Every
output comes from a flop, except ``pix_*_data`` and ``pix_*_valid`` (a select
after flops, with no path from any input) and constant outputs. In the
constraints every input is driven by ``BUFx4_ASAP7_75t_L``, and outputs see
4 fF on the west and south edges and 10 fF on the east edge, whose wires cross
the die. In ``shift`` mode every port gets 5 ns against its clock.

West edge, AXI4 read master (400 ps input and output delay)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``m_axi_arvalid``
     - out
     - 1
     - core_clk
     - Read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - core_clk
     - Read address accepted
   * - ``m_axi_arid``
     - out
     - 4
     - core_clk
     - 0 demand tile row, 1 prefetch tile row, 2 mesh row
   * - ``m_axi_araddr``
     - out
     - 40
     - core_clk
     - Byte address
   * - ``m_axi_arlen``
     - out
     - 8
     - core_clk
     - Beats in the burst minus one
   * - ``m_axi_arsize``
     - out
     - 3
     - core_clk
     - Always 4 (16-byte beats)
   * - ``m_axi_arburst``
     - out
     - 2
     - core_clk
     - Always 1 (INCR)
   * - ``m_axi_rvalid``
     - in
     - 1
     - core_clk
     - Read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - core_clk
     - Read data accepted
   * - ``m_axi_rid``
     - in
     - 4
     - core_clk
     - ID of the beat
   * - ``m_axi_rdata``
     - in
     - 128
     - core_clk
     - Read data
   * - ``m_axi_rresp``
     - in
     - 2
     - core_clk
     - Response, anything but OKAY marks the beat's burst as an error
   * - ``m_axi_rlast``
     - in
     - 1
     - core_clk
     - Last beat of a burst

East edge, pixel streams (550 ps input and output delay)
--------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pix_l_data``
     - out
     - 32
     - core_clk
     - Left eye pixel word
   * - ``pix_l_valid``
     - out
     - 1
     - core_clk
     - Left pixel valid
   * - ``pix_l_ready``
     - in
     - 1
     - core_clk
     - Compositor takes the left pixel
   * - ``pix_r_data``
     - out
     - 32
     - core_clk
     - Right eye pixel word
   * - ``pix_r_valid``
     - out
     - 1
     - core_clk
     - Right pixel valid
   * - ``pix_r_ready``
     - in
     - 1
     - core_clk
     - Compositor takes the right pixel

South edge (2.5 ns input and output delay on cfg_clk)
-----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - Register request
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - Byte address of the register
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - Request done
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid while ``cfg_ack`` is high
   * - ``frame_start``
     - in
     - 1
     - cfg_clk
     - One-cycle pulse per display frame
   * - ``reset_core_n``
     - in
     - 1
     - none
     - Core reset, asynchronous, active low
   * - ``reset_cfg_n``
     - in
     - 1
     - none
     - Configuration reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - both
     - Chain inputs, seven chains on core_clk and one on cfg_clk
   * - ``scan_out``
     - out
     - 8
     - both
     - Chain outputs, tied low in the RTL and connected when the chains are
       stitched
   * - ``core_clk``
     - in
     - 1
     -
     - 1.2 GHz core clock (100 MHz in shift)
   * - ``cfg_clk``
     - in
     - 1
     -
     - 200 MHz register clock (100 MHz in shift)

Register port
=============

Handshake
---------

The port uses a four-phase handshake on ``cfg_clk``:

1. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` and holds them all until ``cfg_ack`` rises.
2. The block captures ``cfg_req`` in a request flop at one rising edge and sets
   ``cfg_ack`` at the next. The access is made at that second edge. Every
   access loads ``cfg_rdata`` with the register's value from before the
   access, so a read returns the register and a write returns its old value.
   ``cfg_rdata`` holds while ``cfg_ack`` is high.
3. The requester drops ``cfg_req``. In the same way ``cfg_ack`` falls at the
   edge after the one that samples ``cfg_req`` low.
4. A new request may be raised only after ``cfg_ack`` has fallen.

Outside the configuration reset the block keeps this timing exactly.
``cfg_ack`` changes at the second edge after ``cfg_req`` changes, counting the
first edge that samples the new level as the first, in both directions, so a
request takes four cycles with a prompt requester. Every request is
acknowledged, including those to unused addresses. ``cfg_ack`` stays low while
the configuration domain is in reset, which lasts two or three edges past the
rise of ``reset_cfg_n`` (section Resets), so a request raised then waits that
much longer (section Where requests meet).

Register map
------------

Registers are 32 bits at byte addresses. Bits outside the listed fields read 0
and ignore writes. Unused addresses, every address that is not a multiple of 4
among them (0x01, 0x0A, 0x41 or 0xFF, for example), read 0 and ignore writes,
and writes to read-only registers are ignored. Every read-write register
resets to 0 on the configuration reset.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 10 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0
     - [0] enable, a frame start is accepted only while it is 1
   * - 0x04
     - STATUS
     - RO
     - state
     - [0] frame active, [1] frame waiting (holding set full), [2] core domain
       in reset
   * - 0x08
     - VIEW_SIZE
     - RW
     - 0
     - [11:0] width, [27:16] height, output pixels per eye, multiples of 32
       from 32 to 3840 (bits 4:0 and 20:16 read as written and are ignored)
   * - 0x0C
     - SOURCE_SIZE
     - RW
     - 0
     - [11:0] width, [27:16] height, source pixels, 2 to 4095
   * - 0x10
     - SOURCE_BASE_LOW
     - RW
     - 0
     - [31:5] source base address bits 31:5, bits 4:0 read 0
   * - 0x14
     - SOURCE_BASE_HIGH
     - RW
     - 0
     - [7:0] source base address bits 39:32
   * - 0x18
     - SOURCE_STRIDE
     - RW
     - 0
     - [15:5] source line stride in bytes, bits 4:0 read 0
   * - 0x1C
     - MESH_LEFT_BASE_LOW
     - RW
     - 0
     - [31:9] left mesh base address bits 31:9, bits 8:0 read 0
   * - 0x20
     - MESH_LEFT_BASE_HIGH
     - RW
     - 0
     - [7:0] left mesh base address bits 39:32
   * - 0x24
     - MESH_RIGHT_BASE_LOW
     - RW
     - 0
     - [31:9] right mesh base address bits 31:9, bits 8:0 read 0
   * - 0x28
     - MESH_RIGHT_BASE_HIGH
     - RW
     - 0
     - [7:0] right mesh base address bits 39:32
   * - 0x2C
     - MESH_STRIDE
     - RW
     - 0
     - [15:9] mesh row pitch in bytes, bits 8:0 read 0
   * - 0x30
     - FOVEA_LEFT_X
     - RW
     - 0
     - [11:1] x0, [27:17] x1 (exclusive), bits 0 and 16 read 0
   * - 0x34
     - FOVEA_LEFT_Y
     - RW
     - 0
     - [11:1] y0, [27:17] y1 (exclusive), bits 0 and 16 read 0
   * - 0x38
     - FOVEA_RIGHT_X
     - RW
     - 0
     - As FOVEA_LEFT_X
   * - 0x3C
     - FOVEA_RIGHT_Y
     - RW
     - 0
     - As FOVEA_LEFT_Y
   * - 0x40
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames completed, cleared by the core reset
   * - 0x44
     - DROP_COUNT
     - RO
     - 0
     - [15:0] frame starts dropped, cleared by the configuration reset
   * - 0x48
     - AXI_ERROR_COUNT
     - RO
     - 0
     - [15:0] R bursts with at least one beat whose ``m_axi_rresp`` is not
       OKAY, cleared by the core reset

The counters saturate at 0xFFFF. STATUS bit 0, FRAME_COUNT and AXI_ERROR_COUNT
reflect the core domain. They reach the register port through a sampling
handshake that runs continuously, with a two-flop synchronizer each way. A
read returns the values that the core held at a ``core_clk`` edge less than 12
``cfg_clk`` cycles before the edge at which ``cfg_ack`` rises, or less than 9
when no synchronizer's first stage goes metastable. The three fields read 0
from the cycle after STATUS bit 2 rises until the first sample after the core
reset. After a configuration reset they read 0 in every read whose ``cfg_ack``
rises at or before the eighth ``cfg_clk`` edge after ``reset_cfg_n`` rises, and
sampled values from the ninth edge on (the sixth and the seventh edge when no
first stage goes metastable).

STATUS bit 2 is the register port's own view of the core reset. It rises with
the fall of ``reset_core_n``, without waiting for a ``cfg_clk`` edge, and falls
two or three ``cfg_clk`` edges after the core domain has left reset. The
configuration reset does not change it, so it is right in the first read after
that reset. STATUS bit 1 is 1 from an accepted frame start until the core has
taken the holding set and the handshake has completed, so it reads 1 for a few
``cfg_clk`` cycles even for a frame that starts at once.

Fovea rectangles are in output pixels, on even coordinates, and are clipped to
the view. A rectangle with x0 >= x1 or y0 >= y1 is empty, and that eye then
emits only periphery pixels. The ranges above are the software's to keep. The
block's output for a view size or source size outside them is not specified.

Frame start
===========

``frame_start`` is a one-cycle pulse on ``cfg_clk``. It is accepted when
CONTROL.enable is 1 and neither domain is in reset, and is otherwise ignored
and not counted. The pulse is registered before it is judged, so the
acceptance and the copy below happen at the edge after the one that samples
it.

An accepted frame start with the holding set empty copies every read-write
register except CONTROL into the holding set and sets STATUS bit 1. Writes
after that do not change the holding set, and clearing CONTROL.enable does not
cancel the waiting frame. The core takes the holding set as soon as no frame is
active, which frees it (STATUS bit 1 falls) and starts the frame. An accepted
frame start that finds the holding set full is dropped and DROP_COUNT
increments. So one frame start can wait behind a running frame, and a third is
dropped.

A frame is active (STATUS bit 0) from its start until the last pixel of both
eyes has been accepted and every AXI burst that the frame issued has returned
its last beat. FRAME_COUNT then increments. In the core, the activity falls
and the count increments at most 8 ``core_clk`` cycles after the later of the
last pixel's transfer and the last beat, whatever the back-pressure on either
side, and the register port shows both within the bounds of section Register
map. The source image and both meshes
must stay unchanged in memory from the frame's start until it is no longer
active. A frame that starts while the block is idle presents its first pixels once
the first mesh rows and tiles have been read, so the delay follows the memory's
latency. It has no bound of its own and is free within the frame start's share
of the throughput budget, about 4,960 ``core_clk`` cycles a frame
(specification, section Throughput budget).

Pixel streams
=============

Each eye's stream is a plain valid/ready interface on ``core_clk``. The block
raises ``pix_*_valid`` without waiting for ready, and holds ``pix_*_valid`` and
``pix_*_data`` until valid and ready are both high at one rising edge, which
transfers the pixel. ``pix_*_ready`` goes straight into a flop. ``pix_*_data``
has no meaning while valid is low. With ready held high each stream carries one
pixel per cycle on cache hits.

.. list-table:: Pixel word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 31
     - First pixel of the frame for this eye
   * - 30
     - Periphery pixel, which stands for its 2x2 block
   * - 29:20
     - Red, 10 bits
   * - 19:10
     - Green, 10 bits
   * - 9:0
     - Blue, 10 bits

Pixels come in walk order: bands of 32 lines from the top, 32 x 32 cells from
the left across each band, rows of 2x2 blocks from the top of the cell, blocks
from the left. A block inside the eye's fovea gives its four pixels in the order
(0,0), (1,0), (0,1), (1,1). A block outside it gives one periphery pixel,
computed at the block's top-left pixel. Each eye thus emits 4 pixels per block
in its fovea and 1 per block outside it. The specification, section Arithmetic,
defines every pixel's value.

Both streams come from one pipeline. Without back-pressure the pixels of one
slot are presented in the same cycle, and each leaves at most 20 cycles after
its issue when nothing stalls. When one stream's ready is held low, that eye's
output queue fills and then both streams stop. The compositor may hold either
ready low at any time, but must not hold one stream's ready low until the other
stream delivers a pixel, or both streams wait forever. Each output queue holds
four pixels, and with ready held high it never stops the pipeline.

AXI read master
===============

The block uses the AR and R channels of AXI4 only. It has no ``arlock``,
``arcache``, ``arprot``, ``arqos`` or ``arregion`` ports, and the integration
ties the bridge's inputs for them. ``m_axi_arvalid`` and ``m_axi_rready`` come
from flops. Once ``m_axi_arvalid`` is high it stays high, with the address
fields unchanged, until ``m_axi_arready`` is high at an edge. ``m_axi_rready``
may be low in any cycle.

.. list-table:: Bursts
   :header-rows: 1
   :widths: 6 20 18 56

   * - ID
     - Use
     - Beats
     - Address
   * - 0
     - Demand tile row
     - 2 (arlen 1)
     - source base + min(8 ty + r, SH - 1) x stride + 32 tx, for row r of
       tile (tx, ty)
   * - 1
     - Prefetch tile row
     - 2 (arlen 1)
     - As ID 0
   * - 2
     - Mesh row
     - ceil((W/32 + 1) / 4)
     - mesh base of the eye + j x mesh stride, for row j

The memory must return exactly arlen + 1 beats for each burst, with
``m_axi_rlast`` on the last, and only the IDs that the block issued. A beat
with any other ID is dropped. Each ID returns in order, as AXI requires. Beats
of different IDs may interleave at any beat, and the block accepts them in any
such order. The block keeps up to 64 bursts in flight on each tile ID and up to
eight mesh rows. When several requests are ready, demand tile rows go first,
then mesh rows, then prefetch tile rows. While a demand tile still has rows to
request, including the few cycles in which its first address is computed, no
mesh or prefetch burst is issued.

A beat with ``m_axi_rresp`` other than OKAY (SLVERR, DECERR, and also EXOKAY,
which a read without a lock never gets) is an error beat. Its data is taken as
all zeros, because AXI4 leaves the data of an error beat undefined, and the
frame goes on. Pixels filtered from such a tile row read black source pixels,
and a mesh vertex from such a beat is (0, 0). A mesh row with an error can
therefore give cells with corners far from their neighbours, which the block
survives at the cost of cycles and wrong pixels in those cells.

AXI_ERROR_COUNT counts bursts. A burst of ID 0, 1 or 2 with at least one error
beat adds one to it, once, when its last beat is taken, so a burst with
several error beats, or with an error on a middle beat only, adds one. We
count bursts because software and the interconnect's error reporting count
transactions, and a count of beats would depend on the burst length (one mesh
row can be 31 beats). Since beats of the three IDs interleave, the block keeps
an error flag for each ID. An error beat sets its ID's flag, and the ID's last
beat clears it and adds one if the flag or its own response shows an error.
The count changes two cycles after the last beat is taken at the port. Where
events meet, the rules are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An error on the last beat, the burst's only error
     - The burst counts one at that beat
   * - Error beats of two IDs interleaved, or an error burst of one ID
       interleaved with a clean burst of another
     - Each error burst counts one at its own last beat; a clean burst
       counts nothing
   * - A single-beat burst with an error
     - Counts one
   * - Core reset between an error beat and its burst's last beat
     - The flags and the count clear. The bridge drops the burst with the
       reset, and a later burst of the same ID counts only its own errors
   * - An increment when the count is 0xFFFF
     - The count stays at 0xFFFF
   * - A status sample in the same cycle as an increment
     - The sample takes the count before the increment, and the next sample
       shows it
   * - A beat of an ID that the block did not issue
     - Not allowed. Such a beat is dropped, sets no flag and is not counted

Release 1.0 counted every error beat and used its data as returned. Release
1.1 took the data of an error beat as zeros. Releases 1.1 and 1.2 counted
every error beat, so one bad mesh row added up to 31. Release 1.3 counts
bursts as above, and is otherwise the same as 1.2 at every port.

No burst crosses a 4 KB boundary. A tile row is 32 bytes at an address that is a
multiple of 32, because the source base and stride registers hold their bits
4:0 at zero. A mesh row is at most 31 beats (496 bytes for a 3840-pixel view) at
an address that is a multiple of 512, because the mesh base and stride registers
hold their bits 8:0 at zero.

``reset_core_n`` also resets the NoC bridge, so bursts in flight at a core reset
are dropped with it.

Memory formats
==============

Bus byte order is little-endian: byte address A of a beat is in
``m_axi_rdata`` bits 8(A mod 16)+7 to 8(A mod 16).

Source image. Pixel (x, y) of the SW x SH camera frame is the 32-bit word at
source base + y x stride + 4x, with red in bits 29:20, green in 19:10 and blue
in 9:0. Bits 31:30 are ignored. The block reads whole tile rows, so the stride
must be at least 32 x ceil(SW/8) bytes, and pixels beyond SW in the last tile
column are read but never used. Tile rows below the last line read line SH - 1
again, so memory must be readable for SH lines.

Meshes. Vertex (i, j) of an eye, for output pixel (32i, 32j), is the 32-bit word
at mesh base + j x mesh stride + 4i, with i from 0 to W/32 and j from 0 to H/32.
It holds an unsigned 12.4 source x in bits 15:0 and y in bits 31:16. The block
reads rows 0 to H/32 of each mesh, each as one burst.

Resets
======

``reset_core_n`` must be held low for at least 16 ``core_clk`` cycles, and
``reset_cfg_n`` for at least 4 ``cfg_clk`` cycles. Each is released through a
two-flop synchronizer, so its domain leaves reset two or three edges after the
pin rises. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - Core alone
     - The frame in flight ends and its remaining pixels are not sent.
       ``m_axi_arvalid``, ``m_axi_rready``, ``pix_l_valid`` and ``pix_r_valid``
       are held low. FRAME_COUNT and AXI_ERROR_COUNT are cleared. Registers and
       the holding set are kept, and a waiting frame starts once the core
       reset ends.
   * - Configuration alone
     - Read-write registers return to 0 (so CONTROL.enable is 0), DROP_COUNT
       and the holding set's full flag are cleared, and ``cfg_ack`` is held
       low. The frame in flight finishes with the values it started with.
   * - Both
     - Both of the above. The block is idle afterwards.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Register write during a frame
     - The running frame keeps its values. The holding set is not changed. The
       write takes effect at the next accepted frame start.
   * - Register write near a frame start, with edge n the ``cfg_clk`` edge at
       which ``frame_start`` is high
     - A write whose ``cfg_ack`` rose at edge n or earlier is in the frame. A
       later one is not, so a write whose ``cfg_req`` is first sampled at
       edge n is not in it.
   * - CONTROL.enable cleared while an accepted frame start waits
     - The waiting frame still starts.
   * - Frame start during a frame, holding set empty
     - Accepted. It waits and starts when the running frame is no longer
       active.
   * - Frame start with the holding set full (during a frame, or just after
       another)
     - Dropped, DROP_COUNT increments.
   * - Two frame starts in consecutive cycles
     - The first is accepted and the second dropped and counted, whether or not
       a frame is running.
   * - Frame start with CONTROL.enable 0
     - Ignored, not counted.
   * - Frame start during either reset
     - Ignored, not counted.
   * - Frame start in the first cycles after a reset ends
     - A pulse at one of the first four ``cfg_clk`` edges after either reset
       pin rises may be accepted or ignored (the order is free). From the fifth
       edge on it is accepted as usual.
   * - Register access in the first cycle after the configuration reset ends
     - Completes normally once the domain has left reset. ``cfg_ack`` rises
       within six ``cfg_clk`` edges of the pin rising. A read returns the reset
       value unless the register has been written since.
   * - Register access in the first cycle after the core reset ends
     - Completes normally, because the register port is in the other domain.
       STATUS bit 0, FRAME_COUNT and AXI_ERROR_COUNT read 0 until the sampling
       handshake has refreshed them.
   * - Configuration reset while a frame start waits
     - Free. The core starts the waiting frame with the holding set's values,
       or never sees it.
   * - Core reset while a frame start waits
     - The waiting frame starts after the core reset ends.
   * - Core reset after the core has taken the holding set, while STATUS bit 1
       can still read 1
     - The frame has started and ends with the reset. Until the configuration
       side has seen the core's acknowledge, the frame may instead start again
       after the reset with the same values (free).
   * - Both eyes read one bank in one cycle
     - The same word is read once for both eyes. Different words conflict, the
       pipeline stalls for one cycle, and the priority between the eyes flips
       on each conflict. Which eye wins is not visible at the ports.
   * - Fill write and reads on one bank
     - Demand reads go first, then fill writes, then early reads.
   * - Demand miss and fill-ahead probe in one cycle
     - The demand miss allocates first.
   * - Demand miss on a tile that a prefetch is filling
     - It waits for that fill, with no second request.
   * - Demand, mesh and prefetch requests for the address channel
     - Demand first, then mesh, then prefetch.
   * - AXI read data interleaved across IDs
     - Accepted at any beat. Each ID is in order.
   * - Back-pressure on one or both pixel streams
     - Both streams stall together once an output queue fills. No pixel is
       lost, repeated or reordered.
