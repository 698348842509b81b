Meshwork-THF integration
========================

Meshwork-THF is a hard block of the multi-view display processor, one flat ASAP7 level named
``meshwork_thf`` with a die of 202.878 x 135.270 um. It sits between the view warper and the
interleaver on the pixel stream, talks to the frame-buffer agent over a refill link and a write-back
link, and is one node of the configuration ring. Signals use M1 to M7, and the pins are on M4 (west
and east) and M5 (north and south). M8 and M9 carry only power, and the M9 straps are the block's
supply pins. What the ports do is specified in the Meshwork-THF interface, and why the block is
built this way in the Meshwork-THF plan.

Pins
----

The pins are grouped by edge so that each neighbour sees its own interface. ``clk`` sits at the
middle of the south edge, at x = 101.436 um on M5. The other pins are spread along their edge by the
pin placer after global placement, so their exact positions come from the LEF view of each revision.
The three revisions share one pin list and one pin placement (Revisions and views below).

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 10 20

   * - Edge
     - Layer
     - Ports
     - Pins
     - Neighbour
   * - west
     - M4
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[95:0]``, ``s_axis_tuser[26:0]``,
       ``s_axis_tlast``
     - 126
     - view warper
   * - east
     - M4
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[63:0]``, ``m_axis_tlast``
     - 67
     - interleaver
   * - north
     - M5
     - ``rf_req_valid``, ``rf_req_ready``, ``rf_req_addr[21:0]``, ``rf_valid``, ``rf_ready``,
       ``rf_data[511:0]``, ``wb_valid``, ``wb_ready``, ``wb_addr[21:0]``, ``wb_data[511:0]``
     - 1,074
     - frame-buffer agent
   * - south
     - M5
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_valid``,
       ``ring_out_data[7:0]``, ``ring_out_valid``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 41
     - clock and reset sources, the ring, the tester

The north edge is the crowded one. Its 1,074 pins stand two M5 tracks (0.096 um) apart and take
about 103 um of the edge (Meshwork-THF plan, Ports). Each switching port has a buffer placed at its
pin, and every port is driven from, or captured into, a register next to its edge. No path runs from
an input port to an output port.

Supplies and IR drop
--------------------

The supply pins are M9 straps, 1.6 um wide, from y = 2.151 um to y = 133.119 um. They follow the
band of bank pairs, with one VDD and one VSS strap over each bank, a quarter and three quarters of
the way across it, mirrored in the facing bank, and the pattern repeats at the pair pitch of 26.88 um
across the whole core. The table gives the left edges of the first four straps from the west, read
from the LEF abstract of the base routed at commit ``0260acb``. Six more groups of four follow at
26.88 um steps.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Net
     - Layer
     - Straps
     - Left edges of the first four (um)
   * - VSS
     - M9
     - 14
     - 11.840 and 26.540
   * - VDD
     - M9
     - 14
     - 16.020 and 22.360

The chip grid must land on every strap of both nets. Below M9 the block has its own mesh (M8 at
10.8 um, M7 over every bank, M5 and M6 at 5.4 um, M1 and M2 rails), described in the Meshwork-THF
plan, Power grid and IR drop.

The block takes 3% of the supply, 18.9 mV at 0.63 V, on each rail, measured from its M9 pins. The
drop of the chip grid down to those pins is the chip's share and is not included in that figure.
Each bank is budgeted at 1.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static IR drop inside the block
     - VDD
     - VSS
     - Run
   * - limit
     - 3%
     - 3%
     -
   * - sign-off, current grid
     - 1.57% (11.0 mV), in the base and each revision
     - 1.56% (10.9 mV), in the base and each revision
     - R12 (R11 the same)
   * - sign-off, current grid, before the flush repair
     - 1.63% (11.4 mV)
     - 1.57% (11.0 mV)
     - R4
   * - sign-off, earlier uniform grid (worst at the banks)
     - 3.92%
     - 3.43%
     - R3

Clocks
------

``clk`` (943 ps) enters at the middle of the south edge, where a trunk carries it to the centre of
the core and a balanced tree reaches every register. ``ring_clk`` (10 ns, asynchronous to ``clk``)
has a small tree of its own in the south. Both must run whenever either reset is asserted. ``clk``
runs at least 1.5 times as fast as ``ring_clk`` (10.6 times at the rated clocks). Outside a reset
either clock may stop, and a commit or snapshot then stays pending until ``clk`` runs again.

The pixel ports are synchronous with the view warper and the interleaver, so the chip's clock tree
must balance the block's port registers with theirs. The block's port budgets (next section) count
from the mean clock arrival at its port registers, and sign-off holds every port register within
47 ps (5% of the period) of that mean. ``make clock-arrival`` (flow/report_clock_arrival.tcl)
measures, one corner a session, on a routed database and its sign-off run's parasitics: the mean late
arrival of ``clk`` at the pixel port registers and at the link port registers (a port register is a
flop that a port of the group reaches, or that reaches one, with no register between), and the
earliest (early arrival) and latest (late arrival) of all register and bank clock pins. The figures
below are from run R12 (runs/r12_release.rst, excerpts in runs/r12_clock_arrival.txt; R11's databases
and figures were the same), on the base and on each revision; where the three differ, the cell gives base / revision 1 / revision 2. Arrivals
include the constraints' derates and rest on the banks' typical-only model where a bank clock pin is
named: the latest pin is a bank's ``rclk`` at every corner, so the latest figures are estimates.
"All port registers" is sign-off's own set, from the clocks check of R12's sign-off runs: it
counts nearly every register, which suggests that it counts those that ``scan_en`` reaches too; its
definition was not read.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay from the clock pin
     - SS
     - TT
     - FF
   * - ``clk``, mean at the pixel port registers (``s_axis``, ``m_axis``; 349 in the base and
       revision 1, 352 in revision 2)
     - 288.6 / 290.5 / 290.4 ps
     - 225.3 / 226.9 / 226.8 ps
     - 190.9 / 192.4 / 192.4 ps
   * - ``clk``, largest distance of a pixel port register from that mean
     - 13.8 / 15.7 / 15.7 ps
     - 11.9 / 13.5 / 13.5 ps
     - 11.3 / 12.8 / 12.8 ps
   * - ``clk``, mean at the 1,619 link port registers (``rf``, ``wb``)
     - 292.9 / 293.5 / 293.4 ps
     - 229.4 / 230.0 / 229.9 ps
     - 194.9 / 195.5 / 195.5 ps
   * - ``clk``, largest distance of a link port register from that mean
     - 29.0 / 29.9 / 29.9 ps
     - 28.0 / 28.8 / 28.8 ps
     - 27.8 / 28.6 / 28.6 ps
   * - ``clk``, earliest register clock pin (early arrival), at ``out.slot[0].row_beats[39]`` in
       the base and ``out.slot[3].row_beats[179]`` in the revisions
     - 221.9 / 222.1 / 221.9 ps
     - 171.6 / 171.8 / 171.6 ps
     - 144.0 / 144.2 / 144.0 ps
   * - ``clk``, latest clock pin (late arrival), at ``banks.bank[5]`` ``rclk``
     - 335.8 / 337.2 / 337.2 ps
     - 267.3 / 268.7 / 268.7 ps
     - 230.4 / 231.8 / 231.7 ps
   * - ``clk``, mean at all port registers, sign-off's set (10,988, 11,018 and 11,029), the
       reference of the port budgets
     - 264.7 / 265.2 / 265.1 ps
     - 206.1 / 206.5 / 206.5 ps
     - 174.2 / 174.5 / 174.5 ps
   * - ``clk``, largest distance of a port register from that mean, sign-off
     - 35.5 / 36.5 / 36.4 ps
     - 34.2 / 35.1 / 35.1 ps
     - 34.1 / 35.0 / 35.0 ps
   * - ``ring_clk``, mean at the ring port registers (66 in the base and revision 1, 69 in revision 2)
     - 137.4 / 137.4 / 138.1 ps
     - 104.6 / 104.6 / 105.2 ps
     - 86.4 / 86.4 / 87.0 ps

The insertion delay is capped at 350 ps at SS. The Liberty views carry the shortest and longest
insertion delay of each clock, over every register and bank clock pin, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``ring_clk``. The longest is at a bank clock pin, well
after the port registers, so a chip tree that balances the pixel ports should aim at the mean of the
port registers in the table and not at these arcs.

Port budgets
------------

The constraints give each port an outside delay against the block's clock, counted from the mean
arrival at its port registers. The outside logic (the neighbour's flop, its wires and buffers) must
fit in the maximum delay, and the block meets hold for an outside delay of 0. The clock uncertainty
is 28 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 12 26

   * - Ports
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
     - Inside the block (func)
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 380
     - 0
     - 943 - 380 - 28 = 535 ps
   * - ``rf_*``, ``wb_*``
     - ``clk``
     - 515
     - 0
     - 943 - 515 - 28 = 400 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5,000
     - 0
     - 10,000 - 5,000 - 28 = 4,972 ps
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 378 (40% of the period)
     - 0
     - 943 - 378 - 28 = 537 ps
   * - ``scan_in[8]``, ``scan_out[8]``, and ``scan_en`` again
     - ``ring_clk``
     - 4,000 (40% of the period)
     - 0
     - 10,000 - 4,000 - 28 = 5,972 ps
   * - ``rst_n``, ``ring_rst_n``
     - none
     -
     -
     - asynchronous, at most 943 ps to the first synchronizer stages

In the ``shift`` mode both clocks run at 10 ns, ``scan_en`` is held at 1, and every port but the
resets has 4,000 ps outside (40% of the period). The block is closed with a ``BUFx2_ASAP7_75t_L``
driving each input and 5 fF on each output. The Liberty views carry the real pin capacitances and
output delay tables, so chip-level timing with them uses the chip's own drivers and loads.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low and asynchronous at
the pins. Each passes a two-stage synchronizer in both clock domains, so both clocks must run while
either is low. The minimum lengths are given in the Meshwork-THF interface, Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Reset
     - Minimum length
     - Must be reset with it
   * - ``rst_n`` alone
     - 4 ``ring_clk`` cycles
     - the output stage of the view warper, the input of the interleaver and the agent's link logic
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - nothing, but the ring must be idle when the reset ends
   * - both
     - 4 ``ring_clk`` cycles each
     - as above

The edges are counted in the port's own clock, with the pin's change caught by the first edge after
it (a change close to an edge can be caught one edge later).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge after the pin changes
     - Ports of that reset
   * - falls, edges 1 to 3
     - a transfer can still complete
   * - falls, edge 3 on
     - ``m_axis_tvalid``, ``rf_req_valid``, ``wb_valid`` and ``ring_out_valid`` are low, so an offered
       beat is withdrawn
   * - falls, edge 4 on
     - no transfer completes while the pin is low
   * - rises, edge 3
     - the logic leaves reset
   * - rises, edge 4 on
     - transfers can complete

A start-up that keeps these rules runs in this order:

#. Both pins are held low, with both clocks running, for at least four ``ring_clk`` cycles.
#. ``ring_rst_n`` rises while the ring is idle, and ``rst_n`` rises.
#. The agent clears every background word of every view to zero.
#. The configuration is written over the ring and committed.
#. The first tile is sent.

A core reset alone clears the active and staged configuration to their reset values and keeps the
shadow registers, so the last values written over the ring take effect again only after another
commit. A ring reset alone keeps the active configuration. After a ring reset alone the shadow
registers hold their reset values and the next commit copies all of them, so software writes every
shadow register (0x02 to 0x08) again before that commit.

Configuration ring
------------------

A packet is three bytes on three consecutive ``ring_clk`` cycles with ``ring_in_valid`` high, which
are a header, a register address and a data byte. Packets may follow each other without a gap, and each
node delays them by one cycle. The header's bit 7 selects a read (1) or a write (0), bit 6 (``done``)
is set by the addressed node, and bits 5:0 (``hops``) count the nodes still to pass before the
addressed one. The addressed node returns the register's value in the data byte, after the write for
a write. A packet that comes back with ``done`` clear addressed no node.

For example, with Meshwork-THF the third node after the controller (``hops`` = 2), the packet
``0x02 0x02 0x03`` writes 3 to ``BLEND_SHIFT`` and comes back as ``0x40 0x02 0x03``, since each node
on the way lowers ``hops`` by one. ``0x82 0x18 0x00`` reads ``STATUS``, whose value comes back in the
third byte.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 54

   * - Address
     - Register
     - Access
     - Reset
     - Field
   * - 0x00
     - ``CONTROL``
     - W, R
     - 0
     - write: bit 0 ``COMMIT``, bit 1 ``FLUSH`` (a commit that also writes back the window), bit 2
       ``SNAPSHOT``; read: bit 0 commit pending, bit 2 snapshot pending
   * - 0x01
     - ``IDENTITY``
     - R
     - 0x7F
     - constant in every revision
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
     - revision 2 only: bits 2:0, the least word confidence for temporal fill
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
     - pixels sent with tag 1 (from the background)
   * - 0x14, 0x15
     - ``SPATIAL_COUNT``
     - R
     - 0
     - pixels sent with tag 2 (from the tile row)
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

Registers 0x02 to 0x08 are shadow registers on ``ring_clk``, and a read returns the shadow value. To
change the configuration, read ``CONTROL`` until bit 0 is clear, write the shadow registers, then
write ``CONTROL`` with ``COMMIT`` (0x01) and read ``CONTROL`` until bit 0 is clear. The new values take effect at the next tile start, and
every pixel of a tile uses one configuration. A write to a shadow register while a commit is pending
is ignored, and its packet returns the unchanged value. ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` should
change only while the window is empty, after a ``FLUSH`` commit or a core reset.

To write the window back, read ``CONTROL`` until bit 0 is clear, write ``CONTROL`` with ``FLUSH``
(0x02), read ``CONTROL`` until bit 0 is clear, then snapshot until flush busy is clear and idle is set.
A ``CONTROL`` write while a commit or snapshot of its kind is pending, or on the edge at which the
pending one completes, is ignored and cannot be told from an accepted one, which is why each step
first reads the pending bit clear.

To read the counters, read ``CONTROL`` until bit 2 is clear, write ``CONTROL`` with ``SNAPSHOT``
(0x04), read ``CONTROL`` until bit 2 is clear, then read 0x10 to 0x18. The counters wrap at 16 bits and clear on a core reset.

``FILL_CONFIDENCE`` exists in revision 2 only. A hole inside the frame is then filled from the
background when the word's confidence is at least this value, and otherwise from its tile row. The
reset value 1 keeps the rule of revisions 0 and 1, 7 leaves temporal fill to words of confidence 7 to
15, and 0 fills every hole inside the frame from the background (with RGB zero where the word lies
outside the frame). In revisions 0 and 1 the address holds no register, so it reads zero and ignores
writes. Software can therefore tell revision 2 by reading 1 at 0x08 after a ring reset. Revisions 0
and 1 cannot be told apart over the ring.

Frame-buffer agent
------------------

The agent serves both links in the ``clk`` domain. Its duties, from the Meshwork-THF interface, Window
and links, are these.

- It answers every accepted refill request with one beat on ``rf_data``, in the order of the requests,
  with any latency and any pattern of ``rf_valid``. Once ``rf_valid`` is high it stays high with its
  data unchanged until the transfer.
- A refill request that it accepts after a write-back beat of the same address was accepted returns
  that beat's data.
- It accepts write-back beats without waiting for ``rf_ready`` or for its own answers to drain, since
  the block may hold refill answers until the rows that they replace have been written back.
- Its link logic is reset by ``rst_n`` with the block. A core reset drops every request that it has not
  answered, and keeps every write-back beat that it has accepted.
- It clears every background word of every view to zero before the first tile of a stream after
  power-up, under software control. A later clear is allowed only while the pixel stream is stopped
  and the window is empty (after a core reset, or after a ``FLUSH`` commit once ``STATUS`` shows flush
  busy clear and idle set).

For a tile every 128 cycles it must also accept write-back beats without wait states and answer each
refill request within 40 cycles. In return, the block requests an address only after every write-back
beat of that address has been accepted, never writes back an address while a refill answer for it is
owed, and writes zeros into bits 63:50 of every word.

Revisions and views
-------------------

The block has three revisions (Meshwork-THF interface, Revisions). Both ECOs are edits of the routed
base database. The outline, pins, supply straps and macros are those of the base, and the clock
tree keeps its structure, with any new flop on an existing leaf.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Revision
     - Contains
     - Database
     - Views
   * - 0
     - the base
     - ``build/meshwork_thf/6_final.odb``
     - ``build/views/base``
   * - 1
     - ECO 1
     - ``build/eco1/layout/6_final.odb``
     - ``build/views/eco1``
   * - 2
     - ECO 1 and ECO 2
     - ``build/eco2/layout/6_final.odb``
     - ``build/views/eco2``

Both revisions are signed off on their own configurations, with the base, in one ``make signoff`` of
release run R12 (earlier R11 on the same databases, and R8 and R5 on the layouts before the flush
repair). Against the base they change the timing little: setup at SS is +6.9 ps in
revision 1 and +8.6 ps in revision 2 (+9.3 ps in the base), hold at FF +3.0 and +3.1 ps at a bank's
write-data pin (an estimate; +3.5 ps in the base), and the port registers stay within 36.5 and
36.4 ps of their mean arrival at SS (35.5 ps in the base). Revision 1 adds 30 flops and revision 2 another 14, all on existing leaves of the tree.

``make views`` builds the three folders, and each is remade when its database changes. A database
that is missing is built first, through the flow and the ECO stages. Every folder holds the same set
of files.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``meshwork_thf.gds``
     - the layout, a copy of the revision's GDS
   * - ``meshwork_thf.lef``
     - abstract with every pin, the M9 supply straps, and each used layer blocked over the whole die
   * - ``meshwork_thf.v``
     - netlist without taps, fill and decaps, for timing, simulation and equivalence
   * - ``meshwork_thf_pg.v``
     - netlist of every instance with its supply pins, for LVS
   * - ``meshwork_thf_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``meshwork_thf_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics extracted from the routed database in each corner's session; the kit has one set
       of extraction rules, so the three files carry the same values
   * - ``meshwork_thf.func.sdc``, ``meshwork_thf.shift.sdc``
     - the constraints of each mode as read on the built tree, with the port delays resolved against
       the port register nearest the mean arrival at all three corners

Each timing model is written in an OpenROAD session of its own with only its corner's libraries
loaded, so that no other corner's delays enter it. The models are written from the functional
constraints without ``set_driving_cell``, so that no input arc includes the delay of an assumed
driver. The models hold the block's delays without its OCV derates, since ``write_timing_model``
sets them aside, and the chip's timing applies its own. The block-level SDC files name registers
inside the block as the reference of their port delays, so they serve timing of the block's own
netlist and parasitics, and the chip uses the Liberty views.

Figures on the typical-only bank model
--------------------------------------

The twelve ``fakeregfile_128x64`` banks have a Liberty view at the typical corner only, read
unchanged at SS and FF with twice the usual derate (10% instead of 5%). Every figure below rests on
that view, or on the 1.5 mW budget in its place, and is an estimate until the banks have views at
every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - What the bank model gives it
     - Latest value
   * - setup slack of the bank stages (R, D and W of both lanes)
     - clock to output 218 ps and setup 50 ps, plus 10%
     - not measured apart; the worst setup path of R12 (+9.3 / +6.9 / +8.6 ps at SS, ``wb_ready`` to
       ``mover.wb_words[180]``) does not end at a bank
   * - hold slack at the bank inputs at FF, and the delay cells in front of them
     - hold 50 ps at the address and data pins
     - +3.0 and +3.1 ps at FF in revisions 1 and 2, ``lanes[1].update.update_word[46]`` into
       ``banks.bank[5]`` (R12); +2.9 ps in R4
   * - clock arrival at the bank clock pins, and the latest insertion delay
     - 25 fF on each ``rclk`` and ``wclk`` pin
     - 335.8 / 337.2 / 337.2 ps at SS with the late derate, at ``banks.bank[5]`` ``rclk`` (R12);
       321.7 ps in R4
   * - static IR drop at the banks
     - 1.5 mW per bank in place of a power model
     - see Supplies and IR drop
   * - power of the banks
     - 1.5 mW per bank, 18 mW in all
     - sign-off's power check gives the block 118.2 / 118.3 / 118.3 mW at TT on the workload (R12).
       Its instance table gives the twelve banks 70.5 mW in each configuration, from the bank's
       Liberty tables (an estimate), and sums to 100.2 / 100.3 / 100.3 mW, 18.0 mW under the total;
       where the tool counts those 18.0 mW (twelve times the 1.5 mW budget) was not read. Earlier
       notes gave 88.5 mW to the macros, which is 70.5 plus 18.0 mW
   * - the clock-tree arcs of the Liberty views, where a bank clock pin is the latest
     - as the clock arrival above
     - for ``clk`` in the SS views written from R12's databases (``make views-one``), from the
       ``min_clock_tree_path`` to the ``max_clock_tree_path`` arc: rise 224.1 to 307.8 / 224.3 to
       309.2 / 224.1 to 309.1 ps, fall 240.5 to 335.7 / 240.9 to 337.2 / 240.7 to 337.1 ps (base /
       revision 1 / revision 2; runs/r12_views.txt); 226.0 to 318.8 ps in R4's view

Compact derivative
------------------

``meshwork_thf_compact`` is the same block, with revision 2's function (ECO 1 and ECO 2 in its RTL),
on a die a quarter smaller for the next stepping. Its top module, port list, clocks, resets, port
budgets and ring are those of revision 2; only the outline and the layout differ. It is built
afresh, not patched (``make ... FLOW_VARIANT=compact``, build folder ``build/meshwork_thf_compact``,
configuration ``signoff/meshwork_thf_compact.toml``).

- **Outline:** die 175.608 x 117.180 um (20,577.7 um², 3:2 within 0.1%), core 171.288 x 112.860 um
  inside a 2.16 um margin (doc/plan.rst, Compact derivative). The twelve banks keep their band of
  six facing pairs under the north edge, 161.3 um wide with its halos.
- **Pins:** the same edges, layers and neighbours as in the table above, placed by the same pin
  placer along the shorter edges. On the trial C2 database: the 1,074 link pins on M5 along the
  north edge from x = 2.0 to 173.6 um; the pixel inputs on M4 along the west edge and the outputs on
  M4 on the east edge (y = 4.7 to 23.8 um); ``clk`` at x = 87.80 um on the south edge, with the
  ring, resets and scan pins beside it. The pins' exact places come from its LEF view, as for the
  revisions; they are not those of the base.
- **Supplies:** the M9 straps of the base's pattern, plus one VDD and one VSS strap over each bank
  channel and a VSS strap near each of the west and east core edges (trial C2, which brought
  OpenROAD's IR estimate from 2.91% to 2.34% on VSS). The chip grid must land on every M9 strap.
- **Views:** ``make views-compact`` (and ``make views``) writes the same set of views as for the
  revisions under ``build/views/compact``, from ``build/meshwork_thf_compact/6_final.odb``, one
  corner a session.
- **Status:** the derivative has been placed, given its clock trees and routed globally (runs C1 and
  C2, runs/c1_compact_trials.rst); it is not yet signed off, so no figure of its routed design is
  given here.
