R10: release run with the clock-tree and ECO-route fixes
========================================================

R10 is a fresh clone of ``44725ea``, which holds the flush repair, the ECO route's retry from its input
database (``df18b68``) and the clock tree step's stray-register move (``66f9954``). It ran ``make
signoff FLOW_THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record`` under a build folder that started
empty, from 19:17 UTC, alone on the machine.

Layout of the base
------------------

- Synthesis: the ``1_synth.v`` of R9, checksum for checksum (``ffb71390...``), 63,167 cells.
- Clock tree: ``stray register mover.refill_data\[0\]\[303\]: 49.5 um from the driver of
  clknet_6_53_0_clk_trunk_012162_regs, now 3.9 um on clknet_leaf_265_clk_trunk_012162_regs``, as in
  the trial on R9's placement. After the tree's repair setup -17.4 ps, hold +7.8 ps, TNS -2.8 ns.
- Global route and repair: setup -15.6 ps, hold +10.1 ps, TNS -0.8 ns, no overflow (28.0% of the
  resources), the figures of that trial.
- Detailed routing, 19:59 to 20:50: 27,358, 5,097, 3,823, 168 and 0 violations, 48.5 minutes at eight
  threads (peak 25.7 GB), 596,543 um of wire.
- ECO stage: the routed, extracted design had setup -14.1 ps, TNS -40.7 ps, hold +3.7 ps and 10 pins
  over the slew limit. 264 LVT cells took their SLVT twins in the first round and none in the second;
  3 drivers of pins over the slew limit took theirs. Setup then read +6.0 ps and hold +3.5 ps, with
  two pins still over the slew limit. No endpoint was under the hold margin, no cell was added, and
  the ECO route passed the database on unchanged (``ECO: 0 delay cells added, 0 nets to route
  again``), so DRT-1231 did not arise.
- Revision 1: the patch added 178 instances (127 freed gates reused in place), removed 57 and moved
  none; its incremental route went from 1,041 to 0 violations in six passes. The flow's timing after
  it read setup +5.8 ps and ``ECO: hold slack 0.2 ps is below the 2 ps margin``.
- Revision 2: the patch added 140 instances (40 reused), removed 14 and moved none; its route reached
  0 violations in three passes. ``ECO: hold slack -0.0 ps is below the 2 ps margin``.

Sign-off
--------

Sign-off began at 22:21 UTC, once revision 2's GDS was written.

Every own check passed on the three configurations; the base and revision 1 fail ``signoff run``
and ``--release`` on the slew of two pins, revision 2 also on hold, and the base also on its pending
row of R9's clock slew. The tool's lines:

::

  FAIL run-base: SIGNOFF FAIL meshwork_thf (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL run-eco1: SIGNOFF FAIL meshwork_thf_eco1 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
  FAIL run-eco2: SIGNOFF FAIL meshwork_thf_eco2 (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
  FAIL release-base: SIGNOFF FAIL meshwork_thf (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL release-eco1: SIGNOFF FAIL meshwork_thf_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults
  FAIL release-eco2: SIGNOFF FAIL meshwork_thf_eco2 (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults
  PASS own-base: own-checks: 6 passed, 0 failed
  PASS own-eco1: own-checks: 6 passed, 0 failed
  PASS own-eco2: own-checks: 6 passed, 0 failed

  fail slew/func/SS: 2 pins over; worst _078685_/A2 0.3225 ns (at most 0.32), _079885_/A2 0.3225 ns (at most 0.32)
  fail hold/func/FF: -1.7e-05 ns (at least 0), lanes[0].update.d_pixel[32]/QN to lanes[0].update.g_insert_margin[2]/D; 1 of 34448 endpoints miss, by 1.7e-05 ns in all   (revision 2)
  fail pending/*: nothing fails under the pending row meshwork_thf:clocks: remove the row   (base)

Because the run recorded, ``record`` was not applicable in the three ``signoff run`` steps. The last
step ended at 23:37 UTC, 4 hours 20 minutes after the start.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Base
     - Revision 1
     - Revision 2
     - R8 (base / revision 1 / revision 2)
   * - setup at SS
     - +9.6 ps
     - +9.2 ps
     - +7.6 ps
     - +7.7 / +9.0 / +6.6 ps
   * - hold at FF
     - +3.5 ps
     - +0.2 ps
     - -0.017 ps (fails)
     - +4.2 ps each
   * - worst signal slew at SS
     - 322.5 ps (fails)
     - 322.5 ps (fails)
     - 322.5 ps (fails)
     - under 320 ps
   * - clock slew at TT
     - 50.1 ps
     - 50.1 ps
     - 50.1 ps
     - under 60 ps
   * - port-register skew at SS
     - 35.7 ps
     - 35.4 ps
     - 35.5 ps
     - 24.2 / 24.2 / 24.3 ps
   * - IR drop, VDD / VSS (estimate)
     - 1.57% / 1.56%
     - 1.57% / 1.56%
     - 1.57% / 1.56%
     - 1.63% / 1.56%
   * - clock insertion at SS (own check; estimate)
     - 335.7 ps
     - 335.8 ps
     - 335.8 ps
     - 317.2 / 317.1 / 317.2 ps
   * - SLVT share (own check)
     - 4.11%
     - 4.11%
     - 4.10%
     - 4.40 / 4.41 / 4.41%
   * - routed standard cells (own check)
     - 68,690
     - 68,811
     - 68,937
     - 69,115 / 69,234 / 69,353
   * - instances added / removed / moved by the patch
     - 
     - 178 / 57 / 0
     - 140 / 14 / 0
     - 163 / 44 / 0 and 127 / 8 / 0

The base's other figures: 118.2 mW at TT on the workload, 0 routing violations, 0 of 70,122 signal
nets open, and the own checks' scan shift (nine chains) and four-state reset run passing.

Causes and fixes
----------------

**Slew on a long net.** Both failing pins are loads of ``net10593``. Its driver ``place10594``
(``BUFx3``, at x = 59 um) feeds eight AO22 and AO221 gates of the banks' write data spread from
x = 63 to x = 168 um, 110 um of wire and 38 fF. The ECO stage had given the driver its SLVT twin; its
own edge is 147 ps at SS, and the rest of the 322.5 ps at the two farthest loads is the wire. A
threshold swap cannot shorten a wire, and the stage let the two pins pass with a line in its log. The
flow's timing of the ECO-routed database gives exactly sign-off's slews: on R9's base it gave
315.4 ps at ``out.fallback.stage1_right_depth[130]/SE``, sign-off's figure.

The ECO stage now puts a repeater (``BUFx4``) halfway between the driver and the net's failing loads,
which takes every load at least as far from the driver as itself, and the routing session puts it in
and routes both nets again (``d7f2c68``). A moved load needs 55 ps of setup. Run on R10's routed
database (a scratch build folder, not a clean run), the stage chose one repeater at (113.2, 99.7) um
for three of the eight loads. Its ECO route made 235 violations in the incremental pass and 0 after
two repair passes (21:40 to 21:52 UTC). Extracted again in the flow's timing: those loads now see
68.0 ps, the worst slew is 318.9 ps at ``_080145_/A2``, no pin is over, setup +5.8 ps and hold
+3.5 ps.

While that step was written, a pin's setup slack read straight after the threshold swaps came out
thousands of picoseconds off (worst setup -4,486 ps in the summary that followed); read after the
summary, every figure matched. The repeaters are therefore chosen after the summary that follows the
swaps.

**Hold in the revisions.** The patch's cones and flops had no hold repair. In revision 1 the new flop
``lanes[0].update.g_insert_margin[2]`` takes ``lanes[0].update.d_pixel[32]/QN`` straight on its D pin,
and its clock arrives 38 ps after the launching flop's at FF, which left 0.2 ps of hold in the flow's
timing, and -0.0 ps in revision 2. The revisions now mend an endpoint under the 2 ps margin as the
base's ECO stage does (``21a70ae``): the timing step chooses an HB delay cell, and the final step puts it in,
makes room in the fill, and routes its nets again under the routing lock. Run on R10's revisions
(scratch folders): each chose ``HB1xp67`` in front of ``g_insert_margin[2]/D``, with 788 ps of setup
there. Revision 1's final step then put it in 0.2 um from that pin, took out 27 fill cells around it,
routed its two nets to 0 violations with no antenna violation, and placed 425 fill cells with
``check_placement`` passing (00:07 to 00:35 UTC). Extracted again in the flow's timing, that endpoint
has +12.9 ps of hold (before: +0.2 ps), the worst hold is +3.5 ps at ``mover.wb_words[124]/SI`` and
setup +5.9 ps. A first version of that step took out all the fill and put it back after legalizing;
its filler placement then laid new fill over every old piece (``DPL-0033``, 107,939 overlaps), so the
step now takes out only the fill within 3 um and a row of the new cell. An earlier try of the same
route, run beside a sign-off step, was ended by the kernel for want of memory (27 GB).

**Clocks.** The stray register of R9 is gone: the clock slew at TT is 50.1 ps at
``out.collect_beat[4].beat_pixels[97]/CLK``, against 74.2 ps in R9's base. The pending row for it
now fails by rule (``nothing fails under the pending row meshwork_thf:clocks: remove the row``) and
is removed.

Not run
-------

Nothing of R10 is signed off, and the repaired layouts were not built from a clean checkout. The
clock arrival report of the hand-off figures was not run on R10's databases. The next release run is
one clean-checkout ``make signoff`` at a commit that holds the repeater and the revisions' hold
repair.
