Meshwork-THF plan
=================

Meshwork-THF is the temporal hole filler of the multi-view display processor. The processor has two
instances, and each one fills eight 1080p60 views of the 16-view panel. Tiles of 16 x 16 pixels arrive
from the view warper at two pixels a cycle, one tile every 128 cycles at 1.06 GHz. For every pixel the
block reads the background word at the motion-compensated address, updates it (depth gate, recursive
blend) and writes it back in place. A hole is filled from the background when the word is confident
enough, and otherwise from the nearest valid pixel of its tile row. The background model of each view
lives in the frame buffer. The block caches a window of 48 x 32 pixels of it in twelve 1R1W SRAM banks and
moves that window over two 512-bit links to the frame-buffer agent.

The block is one flat ASAP7 level, ``meshwork_thf``, of at most 70,000 standard cells and twelve
``fakeregfile_128x64`` macros. What is seen at the ports and registers is specified in the
Meshwork-THF interface. This plan gives the targets, the sizes and margins behind the architecture,
and the floorplan and clocking that implement it.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Corners
     - SS, 0.63 V, 100 C with 5% OCV, and hold also at FF
   * - ``clk``
     - 943 ps (1.06 GHz), uncertainty 28 ps for setup and 8 ps for hold
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` (scan shift with both clocks at 100 MHz and ``scan_en`` at 1)
   * - Clock insertion delay
     - at most 350 ps
   * - Delay outside the ports
     - pixel ports 380 ps, memory links 515 ps, ring 5 ns
   * - Threshold voltage
     - SLVT at most 28% of cells, LVT unrestricted
   * - Static IR drop
     - at most 3% on each rail, with 1.5 mW per macro
   * - Throughput
     - one tile per 128 cycles in a raster stream
   * - Size
     - at most 70,000 routed standard cells (corrected from the estimate of 48,000, see Cells and
       size), twelve macros
   * - ECOs
     - two, each adding or moving at most 300 instances on the frozen routed database

The insertion delay is capped because the pixel ports are synchronous with the warper and the
interleaver, and the top level balances the three blocks.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Job
   * - ``thf_in``
     - input skid buffer, tile context, window check, background address and bank of each pixel
   * - ``thf_lane`` (two)
     - read, forwarding, depth gate, blend and write-back, one lane for each pixel of a pair
   * - ``thf_banks``
     - twelve ``thf_bank_ram``, port arbitration per bank, lane and mover crossbars
   * - ``thf_mover``
     - strip eviction (write-back reader), refill requests and refill writer, link registers
   * - ``thf_fallback``
     - spatial search along the tile row, ``FALLBACK_REACH`` on each side
   * - ``thf_out``
     - row buffers, fill selection, output stream
   * - ``thf_ring``, ``thf_cfg``
     - ring node and shadow registers on ``ring_clk``, staging and active configuration on ``clk``
   * - ``thf_clock_gate``, ``thf_sync``, ``thf_reset_sync``
     - wrappers around the ICG, the two-flop synchronizer and the reset synchronizer

Window and banks
----------------

The window is three strips of 16 columns by 32 rows. That is 48 x 32 = 1,536 words, which fills twelve
banks of 128 words. We address it as six half strips of 8 columns, each holding one column of link
beats. Beat column ``a`` (pixels ``8a`` to ``8a + 7``) always lives in half ``(a + 1) mod 6``, so a
pixel at ``x`` sits in window column

   ``c = (x + 8) mod 48 = 8 ((a + 1) mod 6) + (x mod 8)``

on window row ``y - 16 tile_y + 8``. The word is in bank ``c mod 12`` at address
``{c div 12, row}`` (2 + 5 bits). For example, the pixel at (177, 87) in tile row 5 lands in column
185 mod 48 = 41, row 15, bank 5, word 3 x 32 + 15 = 111.

Tile ``tile_x = k`` reads beat columns ``2k - 1`` to ``2k + 2`` (pixels ``16k - 8`` to ``16k + 23``)
on rows ``16 tile_y - 8`` to ``16 tile_y + 23``, which covers every motion vector of up to 8 pixels
each way. The remaining two halves receive beat columns ``2k + 3`` and ``2k + 4`` for the next tile.

The two pixels of a pair sit in columns ``c`` and ``c + 1``. Because 12 divides 48, the wrap at 48
keeps them adjacent modulo 12, and they are in different banks. A link beat covers the columns ``8h``
to ``8h + 7`` of one half, which never wrap and fall in eight consecutive banks. Each bank holds four
window columns (in four of the six halves) of 32 rows, which is its 128 words.

The mover's crossbar is small. In half ``h`` word ``i`` of a beat goes to bank ``(8h + i) mod 12``,
and ``8h mod 12`` is 0, 8 or 4. Each write-back word therefore comes from one of three banks (``i``,
``i + 4``, ``i + 8``), and each bank takes a refill word from one of two positions (``b mod 4`` or
``b mod 4 + 4``). The lanes need the wide part, a 12-to-1 read mux of 64 bits in each lane.

Bank ports
----------

The lanes have priority on both ports of every bank. The mover uses the free cycles through small
queues per bank. The worst bank of a tile sees the following accesses.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Accesses per bank and tile, worst case
     - Read port
     - Write port
     - Reason
   * - Lanes
     - 32
     - 32
     - 16 columns a row, four banks twice, 16 rows
   * - Mover
     - 64
     - 64
     - two columns of 32 rows
   * - Total against 128 cycles
     - 96
     - 96
     -

A tile row at one motion vector reads 16 consecutive window columns, so four banks are hit twice per
row and 32 times per tile. A pair never hits one bank twice, so the lanes use a bank port at most once
a cycle and at most twice in the eight cycles of a tile row. A strip slot is 16 consecutive columns,
two of them in four banks, so eviction and refill each take at most 64 accesses of one bank per tile.
The three halves loaded at a tile-row turn are 24 consecutive columns, two in every bank, which is
again 64. Each bank port keeps at least 32 spare cycles per tile.

Links
-----

A link beat is eight words of one row of one beat column. A strip is two beat columns of 32 rows, so it
takes 64 beats each way, and each link carries 64 beats per 128-cycle tile. Rows outside the frame are
neither loaded nor written back, so tile rows 0 and 67 move fewer beats.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tile (1920-pixel frame)
     - Refill beats
     - Write-back beats
   * - ordinary tile ``k + 1``
     - 64 (strip ``k + 3``)
     - 64 (strip ``k``)
   * - tile 118
     - 32 (beat column 239, as 240 is outside)
     - 64 (strip 117)
   * - tile 119, last of the row
     - 96 (beat columns 0 to 2 of the next row)
     - 64 (strip 118)
   * - tile 0 of the next row
     - 64 (beat columns 3 and 4)
     - 96 (strip 119 and beat column 239)
   * - tile 1 of the next row
     - 64
     - 32 (beat column 0)

The tile-row turn needs no stall when the frame is a multiple of 48 pixels wide (``FRAME_WIDTH`` a
multiple of three tiles). With a width of ``48m``, the last tile of a row (``k = 3m - 1``) reads beat
columns ``6m - 3`` to ``6m``, in halves 4, 5, 0 and 1. Beat column ``6m`` in half 1 is outside the frame
and reads as confidence zero by its address, and halves 2 and 3 hold the strip that leaves during this
tile. The first tile of the next row needs beat columns 0, 1 and 2 in halves 1, 2 and 3, which are
the halves that the last tile does not need from the banks. Its beat column -1 falls in half 0, still
holding beat column ``6m - 1``, but it is outside the frame and is never read from a bank or written.
For 1920 pixels, ``m = 40``. At any other multiple of 16 the halves shift by two or four, one of them
collides with a half that the last tile reads, and the turn becomes a reload.

The write-back reader keeps four eviction slots of one row each behind the write-back register. A slot
reads its eight words in the free cycles of their banks whether the link is stalled or not, and 18 cycles
are enough to issue four slots and read them, with the lanes taking each bank up to three times. After a
write-back stall of 18 cycles or more, the held beat and up to four more beats therefore leave on
consecutive cycles while ``wb_ready`` stays high. The slots are shared, so those beats are the next rows
of the held beat's column or of another column written back at the same time (a reload's write-back
beside a strip write-back, for example).

Throughput
----------

The lanes take one pair per cycle and never stall, so the block accepts a tile every 128 cycles, tile-row
and view turns included, under these conditions (Meshwork-THF interface, Throughput):

- The stream is in raster order. Each tile is the eastern neighbour of the one before, or the first tile
  of the next tile row or view.
- The frame width is a multiple of 48 pixels.
- The output is always ready.
- Write-back beats are accepted without wait states.
- The agent answers each refill request within 40 cycles.

Two internal loops must keep up. The input spends one of ``OUTPUT_PAIRS`` (32) credits per pair and
gets it back when the pair leaves on ``m_axis``. The lanes (7 cycles) and the wait for a whole tile row
in the fallback (8 cycles) take 15 cycles of that loop, which leaves 17 for the fallback search, the
output register and the credit return.

The mover must also finish each refill before the next tile starts. A slot can be refilled only behind
the write-back reader, which starts when the last lane write of the previous tile has landed, 7 cycles
into the tile. In the worst bank the lanes take 2 of every 8 write cycles, so a strip moves at about
0.75 beats per cycle and its 64 beats take about 85 cycles. Requests sent only when the slot frees would
therefore finish near cycle 132 with a 40-cycle agent. We send a slot's refill requests up to 40 cycles
before it frees and hold early answers with ``rf_ready`` until the write-back reader has passed their
row. The refill then ends near cycle 95. At the turn half 1 has been free since tile 118, so beat column
0 is loaded first while the reader clears halves 2 and 3, and the 96 beats end near cycle 110. These
cycle counts are estimates from the access pattern. The workload run measures the real interval.

The bench prints the mean interval between tile starts after the stream's first tile as
``FIGURE tile_cycles``, and it must be at most 128 (Meshwork-THF design review, R6).

Lane pipeline
-------------

Each lane runs six stages with no stall. The table counts edges from the one at which a pair enters
stage A.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Stage ends
     - Event
   * - 1
     - A
     - window column, bank and word registered, with the forwarding tags
   * - 2
     - R
     - the macro samples the read address
   * - 3
     - D
     - the read word (or a forwarded one) is registered in the lane
   * - 4
     - G
     - depth, confidence and the insert and replace decisions registered
   * - 5
     - B
     - blended RGB registered
   * - 6
     - W
     - the macro takes the write
   * - 7
     -
     - first edge at which a macro read returns the new word

A word read by a pair is therefore in flight for at most seven edges (``LANE_WRITE_LATENCY``). A pair
that enters ``j`` cycles later reads the macro at edge ``j + 2``. It sees the write only if
``j + 2 >= 7``, so the four pairs behind each pair (``j`` = 1 to 4) must take the word from the pipeline.
A macro read that meets a write to the same word on the same edge returns the old word, and the lanes
forward the new one. Stage A compares each pixel's word with the words of the four pairs ahead, eight
entries held in R, D, G and B of both lanes, and records which is newest. This is an 11-bit equality per
entry and a priority select, well inside one cycle next to the address arithmetic.

At a tile boundary the same word can be read on two consecutive cycles, for example beat 127 of tile
(10, 5) with motion vector (+2, -8) and beat 0 of tile (11, 5) with (0, +7). Both read column 41, row 15
(bank 5, word 111). The later pixel's G runs in the cycle right after the earlier one's G, so G's depth
and confidence must be ready for the next G in one cycle, and RGB from B for the next B likewise. The
depth and confidence loop runs from G's output register back into G, and the RGB loop from B's output
register back into B. Chaining B into G comes to about 1,015 ps derated at SS (Meshwork-THF design
review, R1), which is why the two loops are separate stages. A gate of two cycles would need a result
for ``j = 1`` that does not yet exist, which only a stall could provide.

G fits one cycle because its loop holds compares and selects but no adder. An inserted pixel stores its
own depth. The values that the forwarded stored depth is compared with (the incoming depth, and the
incoming depth less ``REPLACE_THRESHOLD``) are prepared from the incoming pixel before G, and the
forwarding select arrives pre-decoded from A. ECO 1 follows the same rule. Its four-code margin is taken
off the incoming depth before G, so it changes the operand of a compare and stays off the forwarded path.
G must keep about 50 ps of setup slack in the base so that the ECO's extra select and rerouting fit.

The stage budgets start from 943 - 28 = 915 ps. For a scan flop at SS we plan with about 90 ps from
clock to output and 30 ps of setup. The macro figures come from its typical-only Liberty (218 ps from
clock to output, 50 ps setup and hold) with the 10% derate that sign-off applies to such instances, so
the rows that contain them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 44 28 20

   * - Stage
     - Work
     - Fixed delays (ps)
     - Left for logic and wire (ps)
   * - A
     - window column, bank, word, compare with eight words in flight
     - 90 + 30
     - 795
   * - R
     - per-bank address select (lane 0, lane 1, mover), route to the macro pin
     - 90 + 50 macro setup
     - 775, estimate
   * - D
     - macro output, 12-to-1 read mux, route down to the lane
     - 240 macro (218 + 10%) + 30
     - 645, estimate
   * - G
     - forwarding select, depth gate, new depth and confidence
     - 90 + 30 + 50 ECO 1 reserve
     - 745
   * - B
     - forwarding select, per-channel blend
     - 90 + 30
     - 795
   * - W
     - per-bank write select, route to the macro pin
     - 90 + 50 macro setup
     - 775, estimate

The logic figures are before the 5% OCV derate. At about 30 ps a gate level with its local wire, 795 ps
is roughly 25 levels. The longest route between a bank and a lane is about 80 um (the outer channel is
62 um from the middle of the band, plus the drop to the lanes), which sits in R, D and W. The hold check
at a macro input is 50 ps plus 8 ps of uncertainty, more than a flop and a short route give at FF, so
hold repair will add delay cells on the address and data paths into the banks (estimate).

Ports
-----

Every port is driven from a register or captured into one next to its edge, and no path runs from an
input port to an output port. Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 25 12 15 48

   * - Ports
     - Edge
     - Pins
     - Inside budget (func)
   * - ``s_axis_*``
     - west
     - 126
     - 943 - 380 - 28 = 535 ps
   * - ``m_axis_*``
     - east
     - 67
     - 943 - 380 - 28 = 535 ps
   * - ``rf_*``, ``wb_*``
     - north
     - 1,074
     - 943 - 515 - 28 = 400 ps
   * - ``ring_*``
     - south
     - 20
     - 10 - 5 - 0.028 = 4.97 ns (data and valid)
   * - ``scan_*``
     - south
     - 19
     - 60% of the 10 ns shift period
   * - ``clk``, ``rst_n``
     - south
     - 2
     - clock, and a reset that is asynchronous at the pin

The north edge is the crowded one. On M5 with the pins two tracks (0.096 um) apart, 1,074 pins take
103 um of the 180 um edge. The link registers sit in the strip just inside it, so a 400 ps budget leaves
over 300 ps for the buffer and wire after the flop. The port registers must arrive within 47 ps (5% of the
period) of their mean clock arrival, which is why they use load enables and no clock gates.

Each switching port has a buffer, and the flow puts it at its pin before detailed placement. Left where
global placement put it, near its loads, the buffer of an input with many loads made the outside
driver carry the wire: in R1, 21 fF and 70 ps at SS on ``wb_ready``, whose paths to the write-data
registers were 372 of the 417 setup misses.

Clocks
------

``clk`` enters at the middle of the south edge. A designed trunk of buffers carries it about 60 um north
to the core centre, where a balanced tree starts and reaches every register. The 24 macro clock pins
(``rclk`` and ``wclk`` of each bank) are kept out of tree synthesis and joined to the built register tree
afterwards, each by a buffer of its own beside the pin, fed from the net that feeds the nearest leaf, so
that the pin sits at the leaves' level. Left in, the band's 150 um row of macro pins would set the depth
of the whole tree and press against the insertion cap; hung straight on a leaf (run R1), a bank's two
25 fF pins slowed that leaf past the clock slew limit and moved its registers off the port-register
mean. The cap is 350 ps, and we aim at 300 ps to leave room for the macro hookup. The trunk and tree
buffers are SLVT for that reason; the delay cells that balance the branches stay LVT.

``ring_clk`` enters on the south edge and has its own small tree for the ring node, the shadow registers
and the ring side of the two handshakes, all placed in the south. In ``shift`` both clocks run at 100 MHz.

The only crossings are the commit and snapshot handshakes (four-phase, request and acknowledge through
``thf_sync``) and the resets. The shadow registers hold still while a commit is pending, so the
configuration bus crosses without its own synchronizer. Each crossing is bounded by a maximum delay of
one ``clk`` period, ignoring clock latency, with its hold check removed. No crossing is cut by a false
path or a clock group.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Inside, the block uses
synchronous active-high resets, because ASAP7 scan flops have no asynchronous reset. Each pin passes a
two-stage synchronizer (``thf_reset_sync``) in its own domain and in the other one. A ring reset returns
both sides of the handshakes to idle. A core reset idles the ``clk`` side and holds a commit or snapshot
on the ring side until it has ended, so that one written during or just before the reset still takes
effect (Meshwork-THF design review, R13). Both clocks must run during a reset.

The synchronizer's second stage clears the ready and valid flops of the ports directly, and one more
register clears the rest of the logic a cycle later. A port's ready and valid are therefore low at every
edge at which its logic is in reset, and no transfer is accepted and then dropped (Meshwork-THF design
review, R8). What each reset clears and keeps, and the edge counts after the pin falls and rises, are
given in the Meshwork-THF interface, Resets. The minimum lengths are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - 4 ``ring_clk`` cycles
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
   * - both
     - 4 ``ring_clk`` cycles each

Four cycles of the slower clock cover the two synchronizer stages, the extra register of the logic
reset and one cycle for a pin that falls just after an edge. The agent's link logic is reset by
``rst_n`` with the block, so no refill answer from before a core reset arrives after it.

Scan and clock gating
---------------------

Scan is full. Every flop except the first stage of each synchronizer (instances named
``sync_stage1``) is a scan flop. Synthesis maps to DFFHQN, and an OpenDB script swaps each one for the
SDFH of the same drive, which has the same QN output plus SE and SI. Utilization is counted on this scan
netlist. After global placement a second script stitches the chains. It takes the registers of one
clock gate (or of the ungated tree) together, up and down 5.4 um columns from west to east, and the
groups follow each other by the position of their centre. The clk registers in that order are cut into
eight chains of equal length. A shift path then launches and captures on one branch of the tree, except
where one group meets the next. Stitched by location alone, neighbours on different branches needed
hold repair on about 3,300 shift paths (run R4a, after the tree and before repair).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Ports
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``

The chains never mix clock domains. Chains 0 to 7 are kept near equal in length.

ICG cells behind ``thf_clock_gate`` gate the lane stages, the output row buffers and the ring registers,
and their test enable is ``scan_en``. Port registers use load enables instead. A gate puts a register on
a branch of its own, and such branches off a hand-built trunk can differ by 84 ps in ASAP7, against the
47 ps window for port registers (Meshwork-THF design review, R10).

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, at 46% starting utilization (cells of the scan netlist plus
the twelve macros, over the core). The macros take 12 x 8.36 x 33.6 = 3,371 um². If the 48,000
instances average 0.14 um² (estimate), the cells take about 6,700 um², and the core comes to
(3,371 + 6,700) / 0.46 = 21,900 um², about 180 x 120 um. The first synthesis sets the outline, and it is
fixed at RTL freeze.

The macros stand upright (33.6 um tall) in one band across the upper part of the core. Their pins are on
one long edge on M4, so we place them in six facing pairs, one of each pair mirrored, with a channel of
about 8 um between the pin edges. Their obstructions cover only M1 to M4. A pair is 8.36 + 8 + 8.36 = 24.7 um
wide, and the band is 6 x 24.7 = 148 um of the 180 um width. A pair brings about 290 signal nets into its
channel (per macro 64 read data, 64 write data, 14 address, 2 enables, 2 clocks and a tie net for the
write mask), against about 510 vertical tracks on M3, M5 and M7 in 8 um, and M5 to M7 also pass over the
macros.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Contents
   * - strip between band and north edge
     - mover link registers, about 1,100 flops for ``rf_`` and ``wb_``
   * - band, upper part
     - twelve banks in six facing pairs
   * - under the middle of the band
     - both lanes, the lane crossbar and the per-bank selects
   * - west
     - ``thf_in``
   * - east
     - ``thf_fallback`` and ``thf_out``
   * - south
     - ``thf_ring``, ``thf_cfg``, the clock and reset entries

The lanes sit under the middle so that the farthest bank is about 62 um away sideways rather than 124.
Soft blockages cover the channel mouths, where the buses turn out of the channels, to keep cells from
crowding the turns. Otherwise the core is placed at one density, and no region is reserved for the
ECOs. An ECO placer needs free sites next to the changed logic (Trojan Insertion versus Layout
Defenses for Modern ICs, Security Metrics), and the ECO cells are legalized into the free sites that
the base's utilization leaves there.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layers
     - Use
   * - M1, M2
     - cell rails
   * - M5, M6
     - straps at 5.4 um, and over every macro M5 straps at 1.35 um onto its M4 supply stripes
   * - M7, M9
     - straps at the pitch of the bank pairs (26.88 um), one VDD and one VSS strap over each bank
   * - M8
     - straps at 10.8 um
   * - M1 to M7
     - signals (M8 and M9 carry only power); the M9 straps are the block's supply pins

The macros' supply pins are M4 stripes across their full width, so an M5 strap anywhere over a macro
lands on all of them. The IR limit is 3% of 0.63 V, 18.9 mV on each rail, measured from the M9 pins. The
drop of the chip grid to those pins is the integrator's share. Each macro draws 1.5 mW, 2.4 mA at 0.63 V,
so the band carries about 29 mA in a strip 34 um tall. The cells' power comes from the workload run's
activity at sign-off.

In run R3 the mesh above M6 had a uniform 21.6 um pitch, and an 8.36 um bank could have no M7 or M9 strap
of its own net above it. Its current then ran along M6 to the nearest M7 strap, and the drop peaked on the
banks (3.92% on VDD at ``banks.bank[5]``, 3.43% on VSS at ``banks.bank[6]``). The mesh now follows the
band: straps on M7 and M9 stand a quarter and three quarters into each bank, and the pattern repeats at
the pair pitch across the whole core, so the logic under and beside the band is fed as densely. On the
R3 placement with the flow's own analysis (OpenROAD's, the banks at 1.5 mW and the cells at default
activity, so not the sign-off figure), the worst drop went from 4.91% to 2.02% on VDD and from 4.28% to
1.57% on VSS. The worst VDD point moved to the cells in the channel beside ``banks.bank[10]``.

Cells and size
--------------

Synthesis maps to LVT. Timing repair may swap cells to SLVT, and a flow check holds SLVT to 28% of all
cells for the chip's leakage budget.

The specification sizes the block at about 48,000 instances. That figure is an estimate made before
the RTL existed. The fallback reach moves the size most, because the search is row-parallel.
``FALLBACK_REACH`` may be 4 to 15. It was chosen at the first synthesis to come nearest 48,000, and every
reach landed above it (run S1: 62,311 cells at reach 4, 64,633 at 8 and 67,619 at 15), so the reach is 4
and the planned size is corrected. Throughput does not depend on the reach.

The corrected plan is at most 70,000 routed standard cells, counted without taps, fill and decap:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - synthesis at reach 4 (R3)
     - 62,230
   * - clock tree, bank clock buffers and delay cells
     - about 1,000
   * - port buffers and repair of slew and setup
     - about 2,000
   * - hold repair, in both modes
     - about 2,500
   * - margin for the ECOs and for repair after routing
     - about 2,000

Hold repair is mainly on the link inputs, whose registers see the clock about one skew later than the
mean arrival that the port delays count from. Shift paths add little, because each chain visits the
registers of one clock gate before the next (see Scan and clock gating).

ECOs
----

Both changes come after netlist freeze, as scripts on the routed database. Macros, the clock tree and all
other placement stay frozen, and new flops join existing clock leaves and scan chains. Each ECO is
proved equivalent to its RTL patch and signed off again with the same limits.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - ECO
     - Change
     - Where it lands
   * - 1
     - insertion needs the incoming depth to exceed the stored depth by four codes, unless the stored
       confidence is zero
     - the G stage of both lanes, using the 50 ps reserve and the free sites by the depth gate
   * - 2
     - temporal fill only where the confidence reaches a new 3-bit ring field (reset value 1), else the
       spatial fallback
     - the ring and configuration registers, and the temporal flag next to G

A revision is built from the routed database of the one before it (eco/eco.mk). The RTL and bench
patches go onto a copy of the sources, and the copy is synthesized with the flow's script. The
mover's six-entry arrays become eight-word memories whose words 6 and 7 are never written, and
synthesis keeps a different part of those words each time the RTL changes. The revision's synthesis
therefore keeps every never-written word that its start netlist holds (flow/eco_keep_words.py lists
them), because a register of the routed database that the new netlist lacks cannot be proved equal.

flow/eco_patch.py compares the next-state function of every register in the two netlists, copies the
changed cones into the database, and takes any signal that the database already carries instead of
copying it (found by simulation and proved by ABC). New flops go on the nearest leaf of their clock
gate and into the chain after the nearest flop of that gate. Gates that then drive nothing are
removed, and where a new gate of the same cell would land within 10 um of a freed one, the freed gate
is used again in place, keeping its name and site. The new cells are legalized into free sites with
every other instance locked. The changed nets are then routed again incrementally, and the patch's
own cells take their SLVT twins where setup on extracted parasitics misses the 15 ps margin. The
patch's cones have had no hold repair, so an endpoint that the routed revision leaves under the 2 ps
hold margin takes a delay cell in front of it, as in the base's ECO stage, and its nets are routed
again. Fill and GDS follow. The [frozen] table of each revision's sign-off names its new flops and removed gates,
written by flow/eco_except.py from the patch's change list.

RTL freeze
----------

The RTL is frozen at commit ``cac8b8c``. The first routed pass (run R1) was made on it, and no report
or failing test of that pass called for another RTL change. From here on an RTL change needs a reason
from a report, a review or a failing test, and the two ECOs are scripts on the routed database.

Two changes were made since, each with its reason. The mover's write-back words and refill tag table
became packed arrays, because the sign-off RTL comparison read them as memories and lost the tag read
register and the second write-back word (R3: 685 registers and 50 outputs unmatched). And an assertion
in the output unit is now gated by reset. Neither changes behaviour: the bench passes unchanged.

The outline is fixed with the freeze: a die of 202.878 x 135.270 um (3:2, 27,443 um²) with a core of
198.558 x 130.950 um, from the scan netlist of 61,892 cells and twelve banks at a starting utilization
of 45.99% (R1).

Measured
--------

The figures come from the runs recorded in runs/ (run names in parentheses). Figures through the
banks rest on their typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - cells after synthesis
     - 62,311 at reach 4, 64,633 at 8, 67,619 at 15 (S1); 61,904 at the freeze (R1); 62,230 with the
       RTL register names kept (R3); 63,588 with equal registers kept apart (R4)
   * - cells after routing
     - 69,213 standard cells, 2,115 of them hold delay cells (R4), against at most 70,000 planned;
       74,598 with 8,036 hold buffers in R3, 77,811 in R1
   * - routed timing, sign-off
     - setup +12.1 ps at SS and hold +2.9 ps at FF (R4); +5.1 and +2.1 ps in R3, -28.5 ps at SS in R1;
       bank paths are estimates
   * - ECO reserves at SS
     - G-stage depth gate +162.1 ps (lane 0) and +168.9 ps (lane 1), fill select +336.6 and +376.2 ps
       (R4, ``make eco-paths``)
   * - ECO revisions
     - ECO 1 adds 164 instances and reuses 138 freed gates, ECO 2 adds 126 and reuses 60, none
       moved, against 300; setup at SS +10.5 and +12.0 ps, hold at FF +4.9 and +3.8 ps (R5)
   * - clock tree
     - 224.0 to 321.7 ps at SS with derates (the latest at a bank clock pin), port registers within
       24.5 ps of their mean (R4); 318.8 and 19.0 ps in R3, 430.4 ps and 53.5 ps in R1
   * - static IR drop
     - 1.63% on VDD and 1.57% on VSS against 3% (R4); 3.92% and 3.43%, worst on the banks, in R3 (bank
       currents are estimates)
   * - ``FALLBACK_REACH`` chosen
     - 4, the nearest to the planned size (S1)
   * - outline
     - die 202.878 x 135.270 um, core 198.558 x 130.950 um, 45.99% starting utilization (R1), fixed at the RTL freeze
   * - placed timing at SS, ideal clocks
     - WNS -30.0 ps, TNS -0.32 ns, worst on the link ports; every lane register keeps at least 185.8 ps, the G stage's insert decision being the worst (P2)
   * - throughput
     - 128.00 cycles a tile in the workload run of the bench

Compact derivative
------------------

``meshwork_thf_compact`` is the same block for the next stepping on a die a quarter smaller: revision
2's function (ECO 1 and ECO 2 in its RTL, taken from the patched copy ``build/eco2/src`` that make
writes), synthesized, placed and routed afresh with the base's scripts (``FLOW_VARIANT=compact``,
build folder ``build/meshwork_thf_compact``, configuration ``signoff/meshwork_thf_compact.toml``).
Every target of the specification stays, apart from the outline.

The specification's 3:2 outline from 46% starting utilization belongs to the base and its two
revisions, which keep it. The derivative has its own outline in its place:

- The bound is three quarters of the base's die, 0.75 x 27,443.3 = 20,582.5 um², at 3:2.
- Inside the base's 2.16 um margin, on whole rows (0.27 um) and sites (0.054 um), the largest die
  under the bound within 1% of 3:2 has 418 rows and 3,172 sites: die **175.608 x 117.180 um**
  (20,577.7 um², ratio 1.4986), core 171.288 x 112.860 um (19,331.6 um²).
- The scan netlist of revision 2's RTL and the banks take 8,820.6 + 3,370.8 = 12,191.4 um², so the
  starting utilization is **63.06%** (trial C1, ``2_0_die_size.log``). The own check
  ``starting_utilization`` and ``make check-outline`` hold the derivative to 63% and 3:2, and the
  base still to 46% and its fixed outline.
- The bank band keeps its six facing pairs at the 26.88 um pair pitch with 8.0 um channels: with the
  halos it takes 161.3 of the core's 171.3 um. Wider channels fit only up to about 9.7 um.

The area is lost under the band. On the base's placement (R6's clone, ``make region-report``) the
regions hold: under the band 16,426 um² free at 43.9% standard-cell density, beside it 1,333 um² at
40.7%, the link strip 2,474 um² at 39.3% and the bank channels 1,253 um² at 22.5%. The placement
density of the derivative is set from the region under the band, where its padded cells fill about
71% of the free area, and each trial's record gives the density of every region, its congestion map,
placed and post-tree timing, the hold repair count and OpenROAD's IR estimate on the clock-tree
database after hold repair (runs/README.rst).
