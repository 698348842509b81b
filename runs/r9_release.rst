R9: release 1.0 with the flush repair, from a clean checkout
===========================================================

The mover now holds a ``FLUSH`` back until every in-frame tile whose first beat was accepted before it
has passed the lanes (``5c39ca9``), and the bench has a run ``flush`` that fails on the mover before
that commit (``eae0699``). The base was therefore laid out again, and both revisions were rebuilt on
it. R9a, a clone of ``5c39ca9``, built the base to GDS as a trial. R9, a fresh clone of ``eae0699``,
is the release run: ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record`` under a
build folder that started empty, which builds the base from synthesis to GDS, each revision's layout
from the database before it, and on each of the three configurations runs ``signoff run``
(recording runs/signoff.csv), ``make own-checks`` and ``signoff run --release``. The two clones ran
side by side from 14:11 UTC. R9's routing lock was linked to R9a's, so that no two detailed routing
sessions of the two clones ran at once.

R9a: the trial at ``5c39ca9``
-----------------------------

Started 13:26 UTC, ``make gds FLOW_THREADS=8``.

- Synthesis: 63,167 cells and the 12 banks (R8: 63,588). The new register
  ``mover.flush_after_tile`` and its gates are the RTL change; the rest of the difference is
  ABC's mapping of the changed mover.
- After the tree and repair: setup -17.4 ps, hold +7.5 ps, TNS -2.8 ns in the flow's timing (R7:
  -10.2 ps, +7.6 ps). After global route and repair: setup -14.5 ps, hold +10.0 ps, TNS -1.2 ns (R7:
  -19.1 ps, +8.8 ps, -1.8 ns).
- Detailed routing: 27,100, 4,737, 3,652, 162 and 0 violations, beside R9's placement (R7:
  26,314 to 0 in six passes).
- ECO stage: the routed, extracted design had setup +5.1 ps, hold +0.1 ps and 10 pins over the slew
  limit. 213 LVT cells took their SLVT twins in the first round and none in the second (33 paths
  below the 15 ps margin had no LVT cell left); one more swap mended the last slew pin
  (``place11776``, ``BUFx5`` before ``cfg.unfilled_count[9]/SE``). Setup then read +8.2 ps with no
  slew or capacitance miss, and one endpoint under the hold margin (``mover.refill_data[1][31]/SI``)
  took an ``HB1xp67``.
- R9a was stopped after its ECO stage, at 15:37, so that its routing lock would not hold back R9's
  ECO route. Its ECO route and GDS were not run.

R9: the release run at ``eae0699``
----------------------------------

Started 14:11 UTC.

- Synthesis: the ``1_synth.v`` of R9a, checksum for checksum (``ffb71390...``). Global route and
  repair gave R9a's figures exactly (setup -14.5 ps, hold +10.0 ps, TNS -1.2 ns).
- Detailed routing waited for R9a's to end and ran from 15:05 to 16:07: 27,100, 4,737, 3,652, 162
  and 0 violations, as in R9a, in 60.8 minutes at eight threads (peak 25.4 GB; R7 took 33 minutes
  for six passes).
- ECO stage: the same 214 swaps and the same delay cell as R9a.
- **ECO route failed.** The router's incremental pass stopped twice on a pin that no edit touched,
  and the third attempt left violations that 40 repair passes did not reduce:

  ::

    [ERROR DRT-1231] Pin out.slot\[3\].row_beats\[240\]/SE does not have access point
    ECO: DRT-1231 on out.slot\[3\].row_beats\[240\]/SE, net net12024 routed again
    [ERROR DRT-1231] Pin mover.slot_data\[2\]\[376\]/SE does not have access point
    ECO: DRT-1231 on mover.slot_data\[2\]\[376\]/SE, net net11870 routed again
    [INFO DRT-0199]   Number of violations = 595.
    ECO: detailed routing pass 0, 303 violations
    ECO: detailed routing pass 1, 293 violations
    ...
    ECO: detailed routing pass 39, 293 violations
    Error: eco_route.tcl, 93 ECO: detailed routing stopped: ECO: detailed routing left 293 violations
    make[1]: *** [flow/flow.mk:316: build/meshwork_thf/5_4_eco_route.odb] Error 1

  Nothing was signed off, and neither revision was built.

**What was found.** Only the delay cell's two nets were to be routed again (the swaps keep every
wire), yet the incremental pass (the router's ``INCR`` rip-up mode over the whole die, about 13
minutes a pass) made new violations as it went: 94 by 30% of the first attempt, 293 when the second
attempt stopped, 595 at the end of the third. The violations are metal spacing on M1 and M2 between
signal nets and the VDD and VSS rails (287 of them; for example ``delaynet_1_``, ``clknet_0_ring_clk``
and ``ring_clk_regs`` against VDD near (9.3, 10.5) um), on nets that no edit touched. A failed
attempt leaves its wires in the database, so each retry starts from a worse state, and after the
first repair pass the router found nothing it could rip up (each later pass took under a second).
In R6 to R8 the same stage made 199 violations in its incremental pass and two repair passes
removed them; the DRT-1231 stops of R3 (``r3_clean_build.rst``) were also on pins that no edit
touched.

**Cause and fix.** The same stage, run again in R9's clone from the routed database with the two
named nets' wires freed from the start (a one-line edit of that clone's eco_route.tcl, not
committed), did not stop: the incremental pass made the same 293 violations, the rip-up pass after
it left 5, and the first repair pass 0 (17:16 to 17:44 UTC, no antenna violation). So the violations
that R9 could not remove came from going on in the session after a stopped pass, not from the edits.
The ECO route now never goes on after a DRT-1231 stop: the script lists the named pins' nets and
exits with 3, and flow/eco_route_retry.sh starts it again from its input database with those nets'
wires freed, up to six times. The revisions' incremental routes take the same path.

The base of R9, finished by hand
--------------------------------

R9's clone then built the base's GDS from that ECO route, and ``signoff run`` (not recording) and
``make own-checks`` ran on it, 17:49 to 18:09 UTC. These figures are not from a clean run, since the
ECO route ran with the uncommitted edit above.

- ``SIGNOFF FAIL meshwork_thf (not signed off): 27 passed; failed: clocks, record; not applicable:
  frozen, antenna, rebuilt, levels, faults``.
- **clocks:** ``fail slew/func/TT: 74.201 ps (at most 60), mover.refill_data[0][303]/CLK; 1 of 11136
  pins over`` (the same in the shift mode). That flop, at x = 99.7 um, is the only register on
  ``clknet_6_53_0_clk_trunk_012162_regs``, a net of the clock tree whose other nine loads are
  ``BUFx8`` buffers, and its driver ``clkbuf_6_53_0_clk_trunk_012162_regs`` (``BUFx12``) sits at
  x = 140.5 um, 41 um away. The flop has the same place in the detailed placement, and the
  connection is already in the tree builder's own database (``4_1_cts.odb``), so
  ``clock_tree_synthesis`` made it; nothing after it moved the flop. R8's tree had no such pin. Why
  the builder hung a register far from its buffer on a level of buffers was not found in this
  session.
- **record:** ``fail excepted_endpoints: 33927, recorded as 33933``: the figures of runs/signoff.csv
  are R8's, and this run did not record.
- Passing: setup +10.7 ps at SS (``wb_ready`` to ``mover.wb_words[215]/D``), hold +3.7 ps at FF
  (``mover.wb_words[315]`` to ``mover.wb_words[114]/SI``), port-register skew 37.4 ps at SS against
  47.15 (R8: 24.2; the latest port register is ``mover.refill_data[0][111]``), worst signal slew
  315.4 ps against 320, IR drop 1.58% on VDD and 1.57% on VSS (bank model: estimate), 0 routing
  violations, 118.2 mW, 63,155 synthesized cells in sign-off's count.
- Own checks: 6 of 6. Insertion 337.6 ps at SS at ``banks.bank[5]`` ``rclk`` against 350 (R8:
  317.2), SLVT 4.00% of cells, starting utilization 46.84%, 68,681 routed standard cells.

**Clock-tree fix** (``66f9954``). After ``clock_tree_synthesis``, a register that sits more than
10 um from the driver of a net that also drives clock buffers moves to the nearest leaf net of its
own tree. Run on R9's placement in the same clone (``make cts``, 18:22 to 18:28 UTC), it printed
``stray register mover.refill_data\[0\]\[303\]: 49.5 um from the driver of
clknet_6_53_0_clk_trunk_012162_regs, now 3.9 um on clknet_leaf_265_clk_trunk_012162_regs``, and no
other register was left on a buffer level. After the tree's repair the flow's timing read setup
-17.4 ps, hold +7.8 ps and TNS -2.8 ns (before the fix: -17.4 ps, +7.5 ps, -2.8 ns), with 1,984 hold
buffers. Global route and its repair then gave setup -15.6 ps, hold +10.1 ps and TNS -0.8 ns, with
no overflow (before the fix: -14.5 ps, +10.0 ps, -1.2 ns).

Not run: detailed routing and sign-off with the clock-tree fix, either revision's layout or
sign-off, any ``--release`` run, and the clock arrival report of the hand-off figures. The next
release run is one clean-checkout ``make signoff`` at a commit that holds both fixes.
