R4: closure rebuild, SIGNOFF PASS on the base
=============================================

A fresh clone at ``0260acb`` ran ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``
from synthesis to the own checks in one go (about 2 h 10 min, 53 minutes of it in detailed routing).
It carries every fix that the R3 reports called for, in one rebuild, because the grid, the chain order
and the netlist all change the floorplan's outputs. Figures through the banks rest on their
typical-only model and are estimates.

R4a, a clone of ``32e8b39`` (the R3 flow), was built to the clock tree first to read the hold paths and
the grid. It reproduced R3 stage for stage (7,546 hold buffers after the tree).

Causes and fixes
----------------

**IR drop.** The M7 and M9 straps had a uniform 21.6 um pitch, so an 8.36 um bank could have no strap
of its own net above it, and its current ran along M6 to the next M7 strap. The mesh now follows the
band of bank pairs: one VDD and one VSS strap on M7 and M9 over every bank, repeated at the pair pitch
(26.88 um) across the core, M8 at 10.8 um and the banks' own M5 straps at 1.35 um. OpenROAD's own
analysis on the R4a placement (default activity, not the sign-off figure) went from 4.91% to 2.02% on
VDD and from 4.28% to 1.57% on VSS before the rebuild.

**Hold repair.** After the tree of R4a, 5,424 endpoints were below the 10 ps hold margin: 3,516 shift
paths (SI pins), 796 link inputs (``mover.refill_data``), about 220 pixel inputs and a few bank pins.
Of the shift paths, 3,257 joined registers on different clock-gate branches; none joined two registers
of one leaf. The chains now take each clock gate's registers together (flow/scan_stitch.py), and hold
repair may use the kit's HB delay cells, which the ``*xp*`` pattern of the flow's dont-use list had
barred: one HB4xp67 covers the 20 to 45 ps that a link input needs. The tree builder's dummy loads
(about 1,100 cells) were dropped, with the registers' arrival spread unchanged on a trial (mean 297 and
295 ps, 99th percentile 321 and 320 ps at SS).

**RTL comparison.** Points of R3: 685 registers and ``wb_data[64]`` to ``wb_data[113]``, nearly all in
the mover. Synthesis now spells out Yosys's script with ``-keepdc`` and without ``fsm``, so that
registers with no initial value are never merged, and the mover's write-back words and refill tag
table are packed arrays, which the comparison's RTL read does not fold into memories. A trial on the
floorplan netlist gave 633 mismatches with the synthesis change alone and 7 of 7 items with both.

**Margins.** Setup repair aims at 15 ps instead of 5, and repair_design keeps a 10% slew margin.

.. list-table::
   :header-rows: 1

   * - Class
     - R3 (``8768540``)
     - R4 (``0260acb``)
   * - static IR drop, VDD
     - 3.92% at ``banks.bank[5]``
     - 1.63% (11.4 mV) at a clock buffer at (31.9, 110.4) um
   * - static IR drop, VSS
     - 3.43% at ``banks.bank[6]``
     - 1.57% (11.0 mV) at ``clk_bank_3_buffer``
   * - shift endpoints under the hold margin after the tree
     - 3,516 (R4a)
     - 416, of which 2 across clock-gate branches
   * - hold buffers, after the tree and at global route
     - 8,036 BUFx2 (7,546 and 490)
     - 2,115 HB4xp67 (1,970 and 145)
   * - routed standard cells
     - 74,598
     - 69,213 (63,588 at synthesis), plan at most 70,000
   * - rtl
     - 4 of 6 items, 685 registers and 50 outputs unmatched
     - 7 of 7 items; 108 of 35,601 points rest on 20,000 random cycles
   * - setup, SS
     - +5.1 ps
     - +12.1 ps (``wb_ready`` to ``mover.wb_words[198]``)
   * - hold, FF
     - +2.1 ps (bank input, estimate)
     - +2.9 ps (``lanes[1].update.update_word[43]`` to ``banks.bank[4]``, estimate)
   * - worst slew, SS
     - 319.9 ps
     - 318.3 ps (``place10023/A``), limit 320
   * - global route, M5 / M6 / M7 use
     - 27.7% in all, no overflow
     - 11.7% / 24.2% / 1.5%, 27.6% in all, no overflow
   * - verdict
     - SIGNOFF OPEN (rtl, ir)
     - SIGNOFF PASS, own checks 6 of 6

The tool's lines
----------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 704 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
   PASS  rtl          7 of 7 items passed, 701 s
           note: not a full proof: 108 of 35601 compare points rest on 20000 random cycles (mover.answer_row[6][0], ...)
   PASS  slack        36 of 36 items passed, 295 s
   PASS  mutants      2 of 2 items passed, 957 s
           note: survivor 96 (control): rtl/thf_ring.sv:190 ...
           note: survivor 108 (control): rtl/thf_mover.sv:414 ...
   SIGNOFF PASS meshwork_thf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-check clock_insertion: PASS clk 321.7 ps at banks.bank[7].memory.memory/rclk ... limit 350 ps
   own-check slvt_share: PASS 3.82% of 69213 cells are SLVT (2646), 4.65% of their area, limit 28% of cells
   own-check starting_utilization: PASS 46.92% of the core (target 46 +/- 1%) ...
   own-check instance_count: PASS 69213 standard cells, 0.989 of the planned 70000 ...
   own-checks: 6 passed, 0 failed

Other figures (report.json): setup +81.5 ps at TT and +117.1 ps at FF; hold +15.8 ps at SS; port skew
24.5 ps against 47.15; clock slew 49.2 ps at TT; 118.1 mW; 586,130 um of wire and 782,431 vias;
utilization 50.2%; coverage 99.8% of lines and 99.5% of branches; mutants 100% and 90% of the control
mutants. Detailed routing ended with 0 violations; the ECO stage swapped 6 LVT cells for their SLVT
twins.

The ECO reserves, timed in an OpenSTA session of our own on the final database with the sign-off
run's SS parasitics (``make eco-paths``, flow/report_eco_paths.tcl; not a sign-off item): the G-stage depth gate (endpoints
``gate_depth``, ``gate_confidence``, ``b_insert`` and ``b_replace``) has +162.1 ps in lane 0 and
+168.9 ps in lane 1, so ECO 1 keeps its 50 ps; the fill select (``b_temporal``), where ECO 2 lands,
has +336.6 ps and +376.2 ps. Both worst paths start at the forwarding select ``g_peer_forward``.

What was left as it is
----------------------

- Mutants: the bench of ``0260acb`` let 96 and 108 survive. The bench of ``37ec390`` catches 108
  (runs/m1_mutants.rst); 96 changes nothing that an input allowed by the interface can show.
- Hold at FF (+2.9 ps) and the worst slew (1.7 ps under the limit) stay thin. The hold path ends at a
  bank, whose view is typical-only.
- Wire length did not grow (595,460 um in R3, 586,130 um in R4), although the chains now run through
  each clock gate's registers in columns.

Picture: ``meshwork_thf_route.png``; worst paths: ``meshwork_thf_route_paths.txt``; figures:
``signoff.csv``.
