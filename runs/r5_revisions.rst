R5: revisions 1 and 2 on the R4 base, SIGNOFF PASS
===================================================

Both ECOs were built as layout revisions of the routed R4 database (``0260acb``) in a clone of
``461a8fc`` with the patch of ``c656b74`` and the except lists of that commit, at eight threads.
The base stages were not run again: their inputs are unchanged, apart from the synthesis script,
whose new step runs only when KEEP_WORDS is set. Run again on the R4 inputs without it, the script
gives the same cells with the same names as R4 (only net names differ between runs), so the R4
database stands for its output. Figures through the banks rest on their typical-only model and are
estimates.

First attempt: equiv fails on never-written words
--------------------------------------------------

The first revision 1 (patch of ``c3d0b8b``, 286 instances added) passed every check but one:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 315 s
           error registers: 18 of 11181 registers' next states are undecided: mover.evict_row[7][0],
           mover.evict_row[7][1], mover.evict_row[7][2], mover.held[6][18], mover.held[6][20] and 13 more

All 18 are bits of words 6 and 7 of the mover's six-entry arrays, which synthesis turns into
eight-word memories. Those words are never written: in the database each such flop takes its own
output back through one inverter. The base netlist keeps 108 of their 144 bits. The first
resynthesis of revision 1 kept 103, and 19 of the base's 108 were not among them (register lists of
the two netlists, compared by name). A flop
of the database that the new netlist lacks cannot be matched, so its next state stays undecided.
The revision's synthesis now keeps every never-written word of its start netlist
(flow/eco_keep_words.py finds 12 words in the base; flow/synth.tcl keeps them when KEEP_WORDS is
set). Revision 1 then holds all 11,138 registers of the base, 36 more never-written bits, and the
30 new ones.

Second attempt: over the instance limit
---------------------------------------

With that netlist the patch's cones came out larger, and the patch stopped itself:

.. code-block:: text

   added 311, removed 183, moved 0, fill removed 383, nets to route 541
   the patch adds or moves 311 instances, over the limit of 300

The patch now uses a freed gate again in place where a new gate of the same cell would land within
10 um of it. A first trial reused 140 gates and left ECO 1's insert decision, which drives 35 loads,
on a reused AND3x1 that repair could not size: 520 ps of slew and -210 ps of setup after routing.
Gates with more than four loads now stay new. The final patch reuses 138 gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1 (ECO 1)
     - Revision 2 (ECOs 1 and 2)
   * - start database
     - R4 base
     - revision 1
   * - changed and new registers
     - 42 and 30 (``g_insert_margin``, 15 a lane)
     - 5 and 14 (``FILL_CONFIDENCE`` in the ring, staging and tile copies)
   * - instances added / moved (limit 300)
     - 164 / 0
     - 126 / 0
   * - gates reused in place / removed
     - 138 / 45
     - 60 / 7
   * - detailed routing passes, violations after each
     - 443, 0
     - 251, 2, 0
   * - SLVT swaps of the patch's cells
     - 6 (flow's timing +9.0 ps before, +15.4 ps after)
     - 0 (flow's timing +15.3 ps)
   * - setup at SS / TT / FF
     - +10.5 / +80.5 / +116.8 ps
     - +12.0 / +79.6 / +117.0 ps
   * - hold at FF / SS
     - +4.9 ps (``mover.held[4][21]`` to ``mover.old[4][21]/SI``) / +14.6 ps
     - +3.8 ps (``lanes[0].update.b_peer_forward`` to ``in.first_pair_stage[1]/SI``) / +15.5 ps
   * - worst slew at SS (limit 320 ps)
     - 318.3 ps
     - 318.3 ps
   * - port-register skew at SS (limit 47.15 ps)
     - 23.4 ps
     - 23.0 ps
   * - static IR drop, VDD / VSS
     - 1.63% / 1.57%
     - 1.63% / 1.57%
   * - power (workload, TT)
     - 118.2 mW
     - 118.3 mW
   * - routed standard cells
     - 69,332
     - 69,451
   * - equiv
     - 11,176 of 11,176 registers proved
     - 11,191 of 11,191 registers proved
   * - rtl
     - 108 of 11,184 registers rest on 20,000 random cycles, 0 differences
     - 108 of 11,198 registers rest on 20,000 random cycles, 0 differences
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - mutants, all / control
     - 100% / 95%
     - 100% / 95%
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

The worst setup path of both revisions is the base's (``wb_ready`` to ``mover.wb_words[198]``); the
patches' own paths have more. The 108 registers that rest on random cycles in the rtl check are the
never-written bits of words 6 and 7, whose RTL value is unknown.

The tool's lines
----------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 151 s
   PASS  frozen       7 of 7 items passed, 196 s
           note: clock_tree: frozen.except allows 30 changes
           note: placement: frozen.except allows 45 changes
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS meshwork_thf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  frozen       7 of 7 items passed, 228 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS meshwork_thf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks on revision 1: scan shift through all nine chains (chain 0 is 1,403 flops with the 30
new ones), the four-state reset run on its synthesized netlist, insertion 322.5 ps at SS, SLVT 3.83%
of 69,332 cells, starting utilization 46.92% and 69,332 cells against the planned 70,000: 6 of 6
pass. Revision 2: chains of 1,403 to 1,374 flops and 143 on ``ring_clk`` shift, the reset run passes,
insertion 323.4 ps, SLVT 3.82% of 69,451 cells, 46.92%, and 69,451 cells: 6 of 6 pass.

``signoff run --release`` then passed on the base (29 checks, the record among them) and on both
revisions (30 checks each), against the figures that the two recorded runs wrote to signoff.csv.

Where the ECOs land, at SS on each revision's own parasitics (``meshwork_thf_eco_paths.txt``): the
depth gate keeps +159.7 ps (lane 0) and +145.7 ps (lane 1) in revision 1, and +155.3 and +144.9 ps in
revision 2; the fill select keeps +338.7 / +376.6 ps and +340.4 / +339.5 ps. ECO 1 used about 3 and
23 ps of the base's reserve, and ECO 2 up to 37 ps of the fill select's.

What was left as it is
----------------------

- The never-written words are a property of the base RTL: six-entry arrays indexed by three bits.
  Sizing them differently would change the signed-off base, so they stay, and each revision keeps
  them.
- Hold at FF stays thin (+3.8 ps in revision 2, on a shift path into a new flop).
- Mutant 96 survives in both revisions as in the base (runs/m1_mutants.rst).
