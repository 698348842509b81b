Meshwork-THF design review
==========================

The plan was reviewed once before any design work, against the specification alone, by working
concrete cases through it and recomputing its budgets. Ten faults were shown, each with a failing case,
and all are fixed in the plan (R1 to R10). A second reading of the plan against the specification
raised five more cases (R11 to R15), each run on the design as built. The table gives the bench run or
check that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile (10, 5) with motion vector (+2, -8), then tile (11, 5) with (0, +7). Beat 127 and beat 0 read
       bank 4 word 111 and bank 5 word 111 one cycle apart. With the stored confidence at zero, beat 127
       (depth 900) is inserted, but beat 0 (depth 700, nearer) still sees confidence zero in a separate
       gate stage, replaces the word and lands last. The same happens with (+8, -8) then (+6, +7).
     - serious
     - Depth and confidence are decided in G and forwarded from G's output register into the next G. An
       inserted pixel stores its own depth. RGB blends in B with forwarding from B's output register.
       Chaining B into G instead comes to about 1,015 ps derated at SS.
     - ``test=vectors`` with both tile pairs, the Murphi lane-pipeline model
       (``model/murphi/lane_pipeline.m``), and G and B loop slack from placement
   * - R2
     - 40 refill requests accepted, 30 answered, then ``rst_n`` alone. The first 10 answers after the reset
       are stale words of view 2, written into the window of view 0 and later into the frame buffer, and
       every later refill is 10 beats late.
     - serious
     - The agent's link logic is on ``clk`` and is reset by ``rst_n`` with the block, as the interface
       states, so unanswered requests are dropped.
     - ``test=reset_core`` with refills outstanding, the bench agent dropping its queue, and the frame
       buffer checked after the next frame
   * - R3
     - A toggle handshake whose sides are cleared only by their own resets. After three commits a
       ``ring_rst_n`` alone looks like a commit, and the ``clk`` side copies the reset shadow values into
       the active configuration. After two commits it changes nothing.
     - serious
     - Four-phase handshake with the same idle state on both sides. Each reset is synchronized into the
       other domain and idles that side. A ring reset alone keeps the active configuration, and a core
       reset alone returns it to its reset values.
     - ``test=reset_config`` after an odd and an even number of commits, in mid-traffic, with the active
       configuration checked through the output
   * - R4
     - A commit, then a ring write 30 ns later while ``m_axis_tready`` is low mid-tile. The copy, which
       waited for a tile boundary, takes one new register and the others old. A commit at the first beat
       of tile 11 also changed the blend shift for the last pixels of tile 10 still in B.
     - serious
     - The ``clk`` side copies the shadows into staging within a few cycles and then acknowledges. The
       commit-pending bit tells software when to write again, and writes while it is set are ignored.
       The staged configuration becomes active at the next tile start and travels with that tile.
     - ``test=ring`` with a commit under output backpressure, a write right after the pending bit clears,
       and a commit at a tile's first beat
   * - R5
     - Tile (31, 67), beat 80, row 1082 with motion vector (0, -5) maps to row 1077, inside the frame. A
       padding pixel of zeros that is not a hole replaces a word of confidence zero with black.
     - serious
     - A pixel outside the frame is never inserted and leaves with its input value and tag 0.
     - ``test=vectors`` on the last tile row of a 37-line frame with non-hole padding pixels, frame-buffer rows above the bottom checked
   * - R6
     - Every tile-row turn reloaded the window. Tile (119, t) to (0, t + 1) needs 96 refill beats plus the
       agent's round trip, at least 128.8 cycles per tile over a row, and the figure left out the first
       tile of each row.
     - serious
     - During tile 119 the mover loads the next row's first window into the halves of strip 121 and of
       the outside half of strip 120, which works for any width that is a multiple of 48 pixels. Words
       outside the frame read as confidence zero by address and are never written. The figure counts
       every tile after the stream's first.
     - ``test=workload`` over at least two tile rows and a view turn, ``FIGURE tile_cycles`` at most 128
   * - R7
     - Strip 30 leaves slot 0 at T+7 and ``wb_ready`` is low for 20 cycles from T+12. The refill of strip
       33 writes rows 3 to 9 before they are read, and 112 updated words are lost. With motion vector 0,
       lane reads on the read port of bank 0 alone let a refill write pass the eviction read of that word.
     - serious
     - A row pointer per slot. A row is refilled only after the write-back reader has read it, and a read
       and a write of one word on one edge count as read first.
     - ``test=backpressure`` holding ``wb_ready`` low for 20 cycles or more during an eviction, and the
       Murphi mover-link model (``model/murphi/mover_link.m``)
   * - R8
     - ``rst_n`` falls and the synchronizer asserts at the second edge while ``s_axis_tready`` is still
       high. At the third edge the source retires a pair that the reset then drops, and
       ``rf_req_valid`` sends a request on the same edge.
     - serious
     - The ready and valid flops of every port are cleared from an earlier synchronizer stage, so they
       are low at every edge at which their logic is in reset.
     - ``test=reset_core`` and ``test=reset_ring`` with transfers offered on every port during reset and
       in the first cycle after it
   * - R9
     - The platform's model of ``fakeregfile_128x64`` has one address, one clock and a ``ce_in`` pin,
       unlike the 1R1W LEF and Liberty (``rclk``, ``wclk``, ``raddr_in``, ``waddr_in``, ``wmask_in``), and
       ORs each write into the old word, so a word holding 5 still reads 5 after a write of 0.
     - minor
     - The project's own 1R1W model, which returns the old word on a read and write of one word on one
       edge and honours ``wmask_in``.
     - ``sim/fakeregfile_128x64.sv`` in every bench run and gate-level simulation, and
       ``test=vectors`` for a same-edge read and write
   * - R10
     - Clock-gated branches off a hand-built trunk can differ by 84 ps in ASAP7, against a window of about
       47 ps for port registers.
     - minor
     - Port registers use load enables, not clock gates.
     - port-register skew in the sign-off ``clocks`` check, in ``func`` and ``shift``
   * - R11
     - At a tile-row turn, beat 127 of tile 119 with motion vector (+8, -8) addresses x = 1926 and 1927,
       outside the frame, and beat 0 of the next row's tile 0 with (+6, +7) addresses x = 6 and 7. Both
       meet on window column 14 and 15 of row 15 (bank 2 word 47 and bank 3 word 47). Forwarding from
       the out-of-frame access would give tile 0 a word that was never valid.
     - serious
     - None needed. Only accesses inside the frame are forwarding sources, because an out-of-frame word
       is no access at all in the lanes (it reads as confidence zero and is never written).
     - ``test=vectors``, row-turn phase on a 1920-pixel frame (row turn, row turn with a hole on the
       outside word, and the turn into the next view), seen failing on a lane that forwards from every
       stage in flight
   * - R12
     - If the port ready and valid registers were cleared from the first stage of a reset synchronizer,
       a late-settling first stage could raise ``s_axis_tready`` while the input logic is still in reset.
     - serious
     - None needed. The port registers clear from the second stage and the rest of the logic from a
       register after it, and every first stage drives only its second stage.
     - ``make check-reset-sync`` on the synthesized netlist, seen failing on a damaged sample
   * - R13
     - Software holds ``rst_n`` low, writes the shadow registers and ``COMMIT``, and releases the reset.
       The core reset held the ring side of the handshake idle, so the commit was dropped while
       commit-pending read clear, and tiles ran with reset values. The same held for a commit in the
       first ring cycles after ``rst_n`` rose, and for one pending when it fell.
     - serious
     - A core reset holds a commit or snapshot that is pending when the reset reaches the ring side or
       is written while it lasts, keeps its pending bit set, and starts the handshake once the reset has
       ended there. A commit that completed before the reset reached the ring side is cleared with the
       configuration. A ring reset still drops both.
     - ``test=reset_core``, commit phase (during the reset, at ring edges 1 to 5 after it, and pending
       when it starts), seen failing on the previous ring RTL
   * - R14
     - The frame buffer starts with random contents. A word with depth 60000 and confidence 5, over a
       background at depth 20000, is never replaced, because no rule lowers a stored depth, so its hole
       pixels keep a random colour for good.
     - serious
     - The interface requires every background word to be zero before the first tile after power-up,
       written by the frame-buffer owner, and a later clear only with the stream stopped and the window
       empty.
     - ``BackgroundStart`` in ``tests/test_model.py``, and the bench agent's memory starting at zero
   * - R15
     - ``rst_n`` pulses while beat 57 of a tile is offered. A warper that kept its state would resume at
       beat 57, which the block would take as beat 0, and every later tile would be shifted.
     - serious
     - The interface states that ``rst_n`` also resets the warper's output stage and the interleaver's
       input, so the first beat accepted after a core reset is beat 0 of a tile.
     - ``test=reset_core``, mid-tile phase with beat 57 offered and two whole tiles checked afterwards

Compact derivative
------------------

A reading of the plan's compact derivative (a 3:2 die of at most 20,582.5 um², revision 2's function)
against the base's measured figures raised four more items. The table gives the check or run that
covers each; the runs are those of the derivative's trials (runs/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The derivative starts at about 63% utilization, so the specification's 46% rule, which the own
       checks and the CI floorplan check apply, would fail it, and relaxing those checks would let the
       base drift too.
     - serious
     - The 46% rule and its outline stay with the base and both revisions. The derivative has its own
       outline in their place (doc/plan.rst, Compact derivative), and each check takes that figure for
       the derivative's configuration only (``FLOW_VARIANT=compact``).
     - ``make check-outline`` in CI (base at 46% and its fixed outline, the derivative at 63% and at
       most 20,582.5 um²), seen failing on the base's settings at 50%
       (``tests/cases/bad_outline/base.env``); the own check ``starting_utilization`` on each
       configuration's scan netlist
   * - D2
     - The locked die-area goal has only a maximum, so a 190 x 108 um die (1.76:1) would pass it.
     - minor
     - The derivative's outline check holds it to 3:2 within 1%, and its outline is fixed in the plan.
     - ``make check-outline-bad``, which fails on the derivative's settings with a 190.026 x 108.000 um
       die (``tests/cases/bad_outline/compact.env``); the own check ``starting_utilization`` (3:2) on
       its database, and its damaged-outline run in ``make own-checks-bad FLOW_VARIANT=compact``
   * - D3
     - The base's worst drop was a clock buffer in a bank channel, which has no M7 or M9 strap; neither
       the clock buffers nor the hold cells exist at global placement, so an IR check there misses them.
     - minor
     - IR is estimated on the clock-tree database after hold repair, with the clock nets at their own
       full activity, and detailed routing starts only below 2.5% on each rail.
     - ``make ir-report FLOW_VARIANT=compact REPORT_STAGE=4_cts`` (flow/report_ir.tcl) in each trial's
       record; sign-off's ir check on the routed derivative
   * - D4
     - The area is lost under the band (about a third of its room), not in the channels or the link
       strip; a density target from the average would leave the region under the band over-full.
     - minor
     - The placement density is set from the region under the band, the strip is judged by its own
       density, and each bank channel stays at most 9.7 um wide.
     - ``make region-report`` (flow/report_regions.py) in each trial's record, and the band and
       channel checks of ``make check-outline``
