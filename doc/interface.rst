Meshwork-THF interface
======================

Meshwork-THF takes a stream of 16 x 16 pixel tiles from the view warper, fills the holes in them from a
background model of the view, and passes the tiles on to the interleaver in the same order. The
background model lives in the frame buffer. The block keeps a window of it in twelve banks, reads the
window through two refill and write-back links to the frame-buffer agent, and is configured over a
byte-wide register ring. This document gives everything that can be seen at the ports and registers.
Where two requests can meet on one address or resource, it says which wins or that the order is free.

Ports
-----

All ports but the ring and scan are synchronous to ``clk``. Every output comes from a register, and
every input is captured into a register, so no path runs from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz (943 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - pixel input handshake (AXI4-Stream)
   * - ``s_axis_tdata``
     - in
     - 96
     - two pixels, pixel 0 (the left one) in bits 47:0
   * - ``s_axis_tuser``
     - in
     - 27
     - tile header, read on the first beat of a tile
   * - ``s_axis_tlast``
     - in
     - 1
     - set on beat 127 of a tile
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - pixel output handshake (AXI4-Stream)
   * - ``m_axis_tdata``
     - out
     - 64
     - two output pixels, pixel 0 in bits 31:0
   * - ``m_axis_tlast``
     - out
     - 1
     - set on beat 127 of a tile
   * - ``rf_req_valid``, ``rf_req_ready``
     - out, in
     - 1, 1
     - refill request handshake
   * - ``rf_req_addr``
     - out
     - 22
     - frame-buffer beat address of the request
   * - ``rf_valid``, ``rf_ready``
     - in, out
     - 1, 1
     - refill answer handshake
   * - ``rf_data``
     - in
     - 512
     - refill answer, eight words
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1, 1
     - write-back handshake
   * - ``wb_addr``
     - out
     - 22
     - frame-buffer beat address of the write-back
   * - ``wb_data``
     - out
     - 512
     - write-back beat, eight words
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring bytes from the previous node, on ``ring_clk``
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring bytes to the next node, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

A transfer on a valid and ready pair happens at a rising clock edge at which both are high. Once
``rf_req_valid``, ``m_axis_tvalid`` or ``wb_valid`` is high, it stays high with its payload unchanged
until the transfer. The block expects the same of ``s_axis_tvalid`` and ``rf_valid``, and never
depends on a ready being high before a valid.

Formats
-------

A pixel slot of ``s_axis_tdata`` has 48 bits. A larger depth code is farther from the viewer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - blue
   * - 19:10
     - green
   * - 29:20
     - red
   * - 45:30
     - depth
   * - 46
     - hole (the warper left no pixel here)
   * - 47
     - zero, ignored

``s_axis_tuser`` is read on the first beat of each tile and ignored on the other 127.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - ``mv_x``, two's complement, -8 to +8
   * - 9:5
     - ``mv_y``, two's complement, -8 to +8
   * - 16:10
     - ``tile_x``
   * - 23:17
     - ``tile_y``
   * - 26:24
     - ``view``

A tile is 128 beats in raster order, two pixels a beat. Beat ``n`` carries the pixels at
``x = 16 tile_x + 2 (n mod 8)`` and ``x + 1`` on row ``y = 16 tile_y + n div 8``.

An output slot of ``m_axis_tdata`` has 32 bits: the RGB in bits 29:0 as above, and the fill-source tag
in bits 31:30.

.. list-table::
   :header-rows: 1

   * - Tag
     - Source
     - RGB
   * - 0
     - the input pixel (not a hole, or outside the frame)
     - the input RGB
   * - 1
     - temporal, from the background
     - the background word's RGB
   * - 2
     - spatial, from the tile row
     - the chosen pixel's input RGB
   * - 3
     - unfilled
     - zero

A bank word and a frame-buffer word have 64 bits: the RGB and depth as in a pixel slot, the
confidence in bits 49:46, and zeros in bits 63:50. A link beat carries eight words, word ``i`` in bits
``64 i + 63 : 64 i``, for the pixels ``x = 8 a + i`` of one row. A link address is
``{view[2:0], y[10:0], a[7:0]}``. The block writes zeros into bits 63:50 of every word that it
writes back, whatever the refill brought there.

Pixel processing
----------------

The output is the input stream with each pixel's RGB and tag replaced. Beat ``n`` of an output tile
belongs to beat ``n`` of the same input tile, tiles leave in the order that they came, and
``m_axis_tlast`` is set on beat 127 of every tile.

The frame is ``FRAME_WIDTH`` tiles wide and ``FRAME_HEIGHT`` lines high (registers below, 1920 x 1080
after reset). A pixel is outside the frame when its row is ``FRAME_HEIGHT`` or more. This happens on
the padding rows of the last tile row, for example rows 1080 to 1087 of tile row 67. A background word
is outside the frame when its ``x`` or ``y`` lies outside the frame, either below zero or at or above
the width or height.

Each pixel that is inside the frame uses the background word at ``(x + mv_x, y + mv_y)``, where ``mv``
is the tile's motion vector. The pixels are processed one at a time in stream order, pixel 0 of a beat
before pixel 1. Each one sees the word as every earlier pixel of the stream left it, even when the
earlier pixel is one beat or one tile ahead.

A word outside the frame reads as confidence zero, whatever a bank or the frame buffer holds there,
and is never written.

**Update.** A pixel that is inside the frame and not a hole is inserted into its word when the stored
confidence is zero or its depth is at least the stored depth. An inserted pixel replaces the word
(RGB and depth, confidence 1) when the stored confidence is zero or the two depths differ by more than
``REPLACE_THRESHOLD``. Otherwise it is blended into the word: each channel becomes
``old + ((new - old) >>> BLEND_SHIFT)`` (an arithmetic shift of the 11-bit signed difference), the depth
becomes the pixel's depth, and the confidence rises by one up to 15. A pixel that is not inserted
leaves the word as it was. A hole never changes its word. Revisions 1 and 2 insert only with a margin
of four depth codes (Revisions below).

**Output.** A pixel that is not a hole leaves with its input RGB and tag 0. A hole inside the frame
takes the word's RGB with tag 1 when the word's confidence is at least 1. Otherwise the spatial
fallback looks along the tile's row of 16 pixels for the nearest pixel that is not a hole, on each
side, up to ``FALLBACK_REACH`` (4) pixels away. Holes that were filled from the background do not
count as candidates. When both sides have a candidate, the one with the larger depth is copied, and
the left one on equal depths. When one side has a candidate, it is copied. The result has tag 2, or
tag 3 with RGB zero when neither side has one. Pixels outside the frame leave with their input RGB and
tag 0, whether or not they are holes. In revision 2 the confidence that temporal fill needs is
``FILL_CONFIDENCE`` instead of 1 (Revisions below).

**Malformed input.** The block counts beats itself and starts a new tile every 128 beats. A beat 127
without ``s_axis_tlast``, or ``s_axis_tlast`` on another beat, sets the ``TLAST`` error bit and changes
nothing else. A motion-vector component outside -8 to +8 is clamped into that range and sets the
``VECTOR`` error bit. A tile whose ``tile_x`` is ``FRAME_WIDTH`` or more, or whose ``tile_y`` lies
wholly below the frame, sets the ``TILE`` error bit, and all its pixels leave as pixels outside the
frame. Such a tile does not touch the window.

Window and links
----------------

The window holds six columns of link beats, 8 pixels wide and 32 rows high, that is 48 columns. The
beat column ``a`` (pixels ``8 a`` to ``8 a + 7``) always lives in window half ``(a + 1) mod 6``, and its
rows are those of the current tile row, ``16 tile_y - 8`` to ``16 tile_y + 23``. Tile ``tile_x = k``
needs the beat columns ``2k - 1`` to ``2k + 2``. While it runs, the block writes back the beat columns
that no later tile in raster order needs and loads ``2k + 3`` and ``2k + 4`` for the next tile. Beat columns
past the frame's right edge stand for the same columns of the next tile row, or of tile row 0 of view
``(view + 1) mod 8`` after the frame's last tile row. Beat column 0 of the next row is therefore loaded
during tile ``FRAME_WIDTH - 2`` and columns 1 and 2 during the last tile of the row. They go where the
frame's right edge leaves the window empty, because the width is a multiple of three tiles. A beat column or row outside the frame is
neither loaded nor written back. A tile that is neither the eastern neighbour of the previous one nor
the predicted first tile of the next row is a reload: the block writes back every beat column that the
new tile and its successor do not read, keeps those that they do, and loads the rest. The input
stalls until the tile's own four columns are loaded.

After the last tile of a frame, the block writes back the window without waiting for another tile. A
flush (``CONTROL`` below) writes back every beat column of the window that a tile has used, once every
tile whose first beat was accepted before the flush reached the ``clk`` side has passed the lanes, and
leaves the window empty. Such a tile still loads its window if it is a reload. A tile whose first beat is accepted
later waits for the write-back and is a reload. A stream ends with a flush, or with the last tile of a
frame, when the frame buffer must hold its result.

**Refill requests** ask for one beat at ``rf_req_addr`` each. The agent answers every accepted request
with one beat on ``rf_data``, in the order of the requests. The block may hold ``rf_ready`` low.

**Write-backs** send one beat with its address. The block requests an address only after every
write-back beat of that address has been accepted.

**The agent's obligations.** It answers requests in order, with any latency and any pattern of
``rf_valid``. A refill request that it accepts after a write-back beat of the same address was
accepted returns that beat's data. Its link logic is in the ``clk`` domain and is reset by ``rst_n``
with the block: a core reset drops every request that it has not answered, so no answer to a request
from before a reset is delivered after it. A write-back beat that it accepted before the reset is
kept. It accepts write-back beats without waiting for ``rf_ready`` or for its own answers to
drain, since the block may hold refill answers until the rows that they replace have been written
back. The block never sends a write-back beat of an address while a refill answer for that address
is owed.

**Frame-buffer contents.** The block never clears the frame buffer, and the update cannot recover from
arbitrary contents, because a stored word with confidence above zero and a large depth is never
replaced by a nearer pixel. Every background word of every view must therefore be zero before the
first tile of a stream after power-up. The agent clears them, under software control. A later clear is
allowed only while the pixel stream is stopped and the window is empty. The window is empty after a
core reset, and after a ``FLUSH`` commit once a snapshot shows flush busy clear and idle set.

Throughput
----------

In a raster stream of tiles (each tile the eastern neighbour of the one before, or the first tile of
the next tile row or view), with the output always ready, write-backs accepted and refill requests
answered within 40 cycles, the block accepts one tile every 128 cycles, including tile-row and view
turns. The first tile of a stream is a reload. Its first three beats are accepted at once and the
rest wait for the window, so the rate is counted from the start of the second tile (the acceptance of
its first beat) on. Output backpressure stalls the input once the output buffers are full, after 35
beats (32 in the output buffers and 3 in the input buffer), and never stops the update of the
background.

A reload stalls the input while the window is written back and loaded. The stall is counted from the
acceptance of the tile's first beat to that of its fourth, with write-backs and refill requests
accepted without wait states and every refill request answered within 40 cycles. Into an empty window
it is at most 138 cycles plus the agent's latency, reached by a tile whose 32 window rows all lie
inside the frame. The largest write-back that a reload can meet is the whole window, 192 beats, when
every half holds a modified beat column. Refill answers for rows that are still to be written back
wait in order, so the tile's own refills are answered only as the write-back ends, and the stall is
then at most 333 cycles: 10 to the first write-back beat, 192 write-back beats, 128 refill beats less
the 2 that overlap them, and 5 to the grant. Up to 64 requests are outstanding, which hides any
latency up to 40 cycles in that case.

Configuration ring
------------------

The ring is a chain of nodes, each of which delays the bytes by one ``ring_clk`` cycle.
Meshwork-THF is one node. A packet is three bytes on three consecutive cycles with
``ring_in_valid`` high: a header, a register address and a data byte. Packets may follow each other
without a gap. The node counts the bytes of a run of valid cycles modulo three, and a run that ends
early leaves its last packet incomplete. The node has then already passed on the header (with
``done`` set or ``hops`` lowered, as for a whole packet) but writes nothing. Bytes that arrive while
``ring_rst_n`` holds the node in reset are dropped, and the byte count restarts with the first valid
byte after it, so the ring must be idle when the reset ends.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 7
     - ``read``: 1 reads, 0 writes
   * - 6
     - ``done``: set by the addressed node
   * - 5:0
     - ``hops``: nodes still to pass before the addressed one

A node that receives a header with ``done`` clear and ``hops`` zero is the addressed one. It sets
``done`` and passes the packet on with its data byte replaced by the register's value, after the
write for a write. A node that receives ``done`` clear and ``hops`` not zero passes it on with ``hops``
one less. A packet with ``done`` set passes unchanged. A packet that comes back with ``done`` clear
addressed no node. Bits that a register does not have are ignored on a write and read as zero.
An address that holds no register reads as zero and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CONTROL``
     - W, R
     - 0
     - write: bit 0 ``COMMIT``, bit 1 ``FLUSH`` (a commit that also flushes the window), bit 2
       ``SNAPSHOT``; read: bit 0 commit pending, bit 2 snapshot pending
   * - 0x01
     - ``IDENTITY``
     - R
     - 0x7F
     - constant
   * - 0x02
     - ``BLEND_SHIFT``
     - RW
     - 2
     - bits 2:0
   * - 0x03, 0x04
     - ``REPLACE_THRESHOLD``
     - RW
     - 256
     - low byte, high byte
   * - 0x05
     - ``FRAME_WIDTH``
     - RW
     - 120
     - bits 6:0, in tiles, a multiple of 3 from 6 to 126
   * - 0x06, 0x07
     - ``FRAME_HEIGHT``
     - RW
     - 1080
     - low byte, high byte bits 2:0, in lines, 1 to 2032
   * - 0x08
     - ``FILL_CONFIDENCE``
     - RW
     - 1
     - revision 2 only, bits 2:0, the least word confidence for temporal fill
   * - 0x10, 0x11
     - ``TILE_COUNT``
     - R
     - 0
     - tiles started (inside the frame or not), low and high byte; a tile counts when its first beat
       leaves the input for the lanes, so a reload tile counts once its window is loaded
   * - 0x12, 0x13
     - ``TEMPORAL_COUNT``
     - R
     - 0
     - pixels sent with tag 1
   * - 0x14, 0x15
     - ``SPATIAL_COUNT``
     - R
     - 0
     - pixels sent with tag 2
   * - 0x16, 0x17
     - ``UNFILLED_COUNT``
     - R
     - 0
     - pixels sent with tag 3
   * - 0x18
     - ``STATUS``
     - R
     - 0
     - bit 0 ``TLAST``, bit 1 ``VECTOR``, bit 2 ``TILE`` (sticky errors), bit 3 flush busy, bit 4 idle

Registers 0x02 to 0x07, and 0x08 in revision 2, are shadow registers in the ``ring_clk`` domain.
Reading one returns the shadow value. Values outside the stated ranges are reserved and leave the
block's output unspecified, though it keeps accepting and sending tiles.

**Commit.** Writing ``CONTROL`` with ``COMMIT`` or ``FLUSH`` set starts a commit, unless one is pending.
The commit-pending bit then stays set until the ``clk`` side has copied every shadow register into its
staging register and the four-phase handshake has returned to idle, which takes less than 10 ring cycles
at the functional clock ratio when no core reset holds the commit (Resets below). The packet that writes
``CONTROL`` returns the pending bits as they are after the write. A write on the edge at which the
pending one completes is ignored too, and returns the bit clear. An ignored write cannot be told from
an accepted one, so software writes ``COMMIT``, ``FLUSH`` or ``SNAPSHOT`` only once it has read that
pending bit clear. A write to a shadow register while a commit is pending is ignored, and the packet
returns the unchanged value. The staged configuration
becomes active at the next tile start and stays with that tile to the end of the pipeline, so every
pixel of a tile uses one configuration. ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` should be changed only
while the window is empty, after a flush or a core reset.

**Snapshot.** Writing ``SNAPSHOT`` copies the four counters and ``STATUS`` from the ``clk`` side into
registers 0x10 to 0x18 by a second four-phase handshake. Snapshot pending stays set until they are
copied. The counters wrap at 16 bits and clear on a core reset. Bit 4 (idle) means that no pixel is in
the block, every write-back has been accepted, and every refill that the window needs has been
answered.

Resets
------

Each reset pin passes a two-stage synchronizer in its own clock domain and in the other one. Both
clocks must run during a reset. ``clk`` runs at least 1.5 times as fast as ``ring_clk`` (10.6 times
at the rated clocks). Outside a reset either clock may stop, and a commit or snapshot then stays
pending until ``clk`` runs again. A ring reset alone keeps the active configuration because at that
ratio the ``clk`` side sees the reset before the ring side drops its request.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 4 ``ring_clk`` cycles
     - pipeline, output buffers, window state (unwritten data is lost), mover, active and staged
       configuration (to reset values), counters, the ``STATUS`` errors and flush busy (idle then reads
       1), and the ``clk`` side of both handshakes
     - shadow registers, ring registers 0x10 to 0x18, pending commits and snapshots (held, see
       below), the banks' contents (not used again)
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - ring node, shadow registers and registers 0x10 to 0x18 (to reset values), and the ``clk`` side
       of both handshakes
     - active and staged configuration, and all ``clk``-domain state
   * - both
     - 4 ``ring_clk`` cycles each
     - all of the above
     -

A core reset holds commits and snapshots instead of dropping them. The reset reaches the ring side
at the third ``ring_clk`` edge after ``rst_n`` falls and leaves it at the third edge after ``rst_n``
rises, and no handshake starts in that time. A ``CONTROL`` write that asks for a commit or snapshot in
that time, including the cycles right after ``rst_n`` rises, sets its pending bit as usual. One that
is still pending when the reset reaches the ring side stays pending, because the reset clears the
staging register and the counters on the ``clk`` side. Once the reset has left the ring side, each
held commit or snapshot starts its handshake, and its pending bit clears when that handshake has
completed. A held commit copies the shadow registers, which cannot change while it is pending, and a
held snapshot copies the counters and ``STATUS`` as the reset left them. A commit that completed
before the reset reached the ring side is cleared by the reset, like any earlier one. A ring reset,
alone or with ``rst_n``, drops pending and held commits and snapshots and clears both pending bits. A
commit whose copy into the staging register was made before a ring reset alone still becomes active at
the next tile start. After a ring reset alone the shadow registers hold their reset values and the next
commit copies all of them, so software writes every shadow register (0x02 to 0x08) again before that
commit.

**Ports during reset.** While the logic behind a port is in reset, the port accepts no transfer: its
ready and valid outputs are cleared from the synchronizer's second stage, one cycle before the rest of
the logic, which takes its reset from a register after that stage. Counted in rising edges of the port's clock after the reset pin falls, a transfer can
still complete at the first three, and none completes from the fourth on while the pin is low. These
counts take the pin's change as caught by the first edge after it. A change close to an edge can be
caught one edge later. After
the pin rises, the logic leaves reset at the third edge, and a transfer can complete from the fourth
edge on. The valid outputs ``m_axis_tvalid``, ``rf_req_valid``, ``wb_valid`` and ``ring_out_valid`` are
low from the third edge after the fall until the logic runs again, so an offered ``m_axis`` beat or
link beat is withdrawn by a reset, as the reset discards it. A packet that is in the ring node when
``ring_rst_n`` falls is lost.

**Pixel source after a core reset.** The output stage of the view warper and the input of the
interleaver are reset by ``rst_n`` with the block. The first beat that the block accepts after a core
reset is therefore beat 0 of a tile, and a beat that the warper was holding when the reset came is not
offered again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two pixels, one word (a later beat, or the next tile's first beats)
     - processed in stream order, as if one at a time
   * - a lane and the mover on one bank port in one cycle
     - the lane goes first, the mover waits; not visible at the ports
   * - a read and a write of one bank word on one edge
     - the read returns the old word; the lanes forward the new one, so this is not visible at the ports
   * - a write-back and a refill of one frame address
     - the block sends the refill request only after the write-back beat was accepted; the agent
       returns the written data
   * - a ring write to a shadow register during a commit
     - ignored; the packet returns the unchanged value
   * - ``COMMIT`` while a commit is pending
     - ignored
   * - ``SNAPSHOT`` while a snapshot is pending
     - ignored
   * - a commit at the first beat of a tile
     - the tile uses the configuration that was active when its first beat was accepted
   * - ``FLUSH`` after a tile's first beat was accepted
     - the tile completes, then the window is written back; flush busy stays set until then
   * - ``rst_n`` with refill requests outstanding
     - the agent drops them with the block; no stale answer arrives after reset

Revisions
---------

Two late changes (ECO 1 and ECO 2) give the block three revisions. The sections above describe
revision 0, the base, and a revision keeps every rule of the one before that it does not replace.

.. list-table::
   :header-rows: 1

   * - Revision
     - Contains
     - Changed rule
   * - 0
     - the base
     -
   * - 1
     - ECO 1
     - insertion needs a depth margin of four codes
   * - 2
     - ECO 1 and ECO 2
     - temporal fill needs a word confidence of at least ``FILL_CONFIDENCE``

**Insertion margin (revisions 1 and 2).** A pixel that is inside the frame and not a hole is inserted
into its word when the stored confidence is zero or its depth is at least the stored depth plus 4. The
stored depth and confidence are those that every earlier pixel of the stream left, as in revision 0,
and the sum is taken without wrap at the top of the 16-bit range. Over a stored depth of 1000 with
confidence 3, for example, a pixel of depth 1003 is not inserted and one of depth 1004 is. A pixel of
depth 65535 is inserted over a stored depth of 65531 but not over 65532, so a word with a stored depth
above 65531 can only be replaced through confidence zero. What an inserted pixel does to the word
(replace beyond ``REPLACE_THRESHOLD``, blend otherwise) is unchanged.

**Fill confidence (revision 2).** A hole inside the frame takes the word's RGB with tag 1 when the
word's confidence is at least ``FILL_CONFIDENCE``, and otherwise goes to the spatial fallback as in
revision 0. The reset value 1 gives the rule of revisions 0 and 1, and 7 leaves temporal fill to
words of confidence 7 to 15. The register is a shadow register like 0x02 to 0x07. A read returns the
shadow value, a write while a commit is pending is ignored, and a commit copies it into the staging
register with the other fields, so a new value takes effect at the next tile start and every pixel of
a tile uses one value.

With ``FILL_CONFIDENCE`` 0, every hole inside the frame is filled from the background with tag 1 and
counts in ``TEMPORAL_COUNT``, also when its word has confidence zero. A word outside the frame holds
nothing, so a hole whose word lies outside the frame takes RGB zero with tag 1. Holes outside the
frame still leave with their input RGB and tag 0.

``IDENTITY`` reads 0x7F in every revision. Address 0x08 reads zero in revisions 0 and 1, and 1 after
a ring reset in revision 2.
