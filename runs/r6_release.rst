R6: release 1.0 from a clean checkout
=====================================

This record is written in parts as the run goes; each part says what had been run when it was
written.

The failed clean-checkout run (before R6)
-----------------------------------------

A fresh clone of ``047f439`` ran ``make signoff`` at the default eight threads. Synthesis to detailed
routing took 112 minutes; detailed routing ended with 0 violations (4,072, 156 and 0 over its
passes), and the routed, extracted design had +3.7 ps setup and +4.8 ps hold in the flow's own
timing. The base's ECO stage then stopped, so nothing was signed off and neither revision was
built::

    == routed, extracted
    worst slack max 3.7
    worst slack min 4.8
    tns max 0.0
    slew violations: 0, capacitance violations: 0
    [WARNING STA-1010] No common period was found between clocks clk and ring_clk.
    Error: eco.tcl, 84 TypeError in method 'sta_to_db_inst', argument 1 of type 'Instance *'
    make: *** [flow/flow.mk:271: build/meshwork_thf/5_3_eco_changes.txt] Error 1

**Cause, the stage.** R6 (below) stopped at the same place, this time with the message that
``4bc48d5`` added: ``ECO: pin scan_en of a path below the margin belongs to 2 cells``. The setup
loop of flow/eco.tcl took the cell of every pin on a path below the margin, and a path that starts at
a port begins with the port's own pin, for which ``get_cells -of_objects`` gives two objects; the old
loop handed that pair to ``sta_to_db_inst``, which is the TypeError above. R4 passed only because no
path from a port was below the margin there. The paths in question run from ``scan_en`` to the SE
pins, which sign-off's functional mode times too. A second, smaller weakness was fixed with it in
``4bc48d5``: the loop read path handles after its first swap, which a swap can invalidate; each
round now reads its cells' names first and swaps afterwards. A test on R6's tree database with a
100 ps margin (1,000 swaps in one round) ran with both loops, so that weakness was not seen to fail.

**Fix** (``dcbfe37``). The loop skips port pins. The same commit also held ``scan_en`` at 0
during the swaps, on the belief that sign-off's functional mode does so; it does not (see R6
continued), and the commit after this record's last part takes that out again.

**Cause, the build not repeating.** Yosys gives the same cells, instance names and connections from
run to run but numbers its internal nets differently: two syntheses of ``047f439``'s inputs on this
machine gave netlists of one size that differ in 12,104 lines, all of them net numbers. The
floorplan reads the nets in the netlist's order, and placement sums over them, so a new numbering
can move every later stage; how far each stage moved was not traced. On the same inputs as R4's
base, R6's tree gave 1,178 hold buffers where R4's gave 1,970, so R4's database does not come back.

**Fix** (``4bc48d5``). flow/net_order.py renumbers the internal nets at the end of synthesis by
their first use in the cell list, whose order is stable; the two netlists above then have one
checksum. Two clones of ``4bc48d5`` (R6 and a second one, R6b) were built to detailed placement side
by side at eight threads and compared by flow/db_digest.py: the synthesized netlists, and on
``2_scan_swap.odb``, ``3_place.odb`` and ``3_place_detailed.odb`` the instances with their cells,
the places (location, orientation, status), the nets with their pins, and the connections without
net names, are the same in both (``r6_repeat.txt``). Routed wires were not compared, since R6b
stopped at detailed placement.

**The except lists.** The revisions' [frozen] except lists named instances of R4's database. They
are now written at build time by flow/eco_except.py from each patch's own change list (new flops and
removed gates) into ``build/ecoN/layout/frozen_except.toml``, which the revision's configuration
includes; any change that the patch did not report still fails the frozen check.

R6: the clean-checkout run at ``4bc48d5``
-----------------------------------------

A fresh clone of ``4bc48d5`` started ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=6
SIGNOFF_ARGS=--record`` at 17:38 UTC. A second clone (R6b) built the base to detailed placement beside
it, for the comparison above. The compact derivative's trials and a local CI run shared the machine
with it from 18:05, so its stage times are longer than R4's.

- Synthesis: 63,588 cells and the 12 banks, as in R4; the same checksum in R6 and R6b.
- After the tree and repair: setup -10.2 ps, hold +7.6 ps in the flow's timing (scan_en free); 1,178
  hold buffers (R4: 1,970). After global route and repair: setup -19.1 ps, hold +8.8 ps, 178 more
  hold buffers; no overflow, M7 at 1.6%.
- Detailed routing: 26,314, 4,787, 3,890, 179, 1 and 0 violations over its passes, 1 h 38 min.
- The ECO stage on the routed, extracted design: setup -13.3 ps (all on SE pins from ``scan_en``),
  hold -5.0 ps at FF, then the stop on the port pin described above. With ``scan_en`` held at 0, as
  sign-off holds it: setup +7.6 ps (``mover.wb_words[305]``), and two endpoints under the hold
  margin, ``banks.bank[5]`` ``waddr_in[5]`` at -5.05 ps and ``banks.bank[1]`` ``waddr_in[5]`` at
  -0.07 ps, both bank inputs (their hold rests on the typical-only model: estimates). At global
  route the worst hold had been +8.8 ps, so these bank inputs lost more than 10 ps between the
  placement estimate and the extracted wires.

No configuration was signed off in R6: the base stopped in the ECO stage, and the revisions, which
start from the base's final database, were not built.

R6 continued at ``9a73fa4``
---------------------------

The clone's scripts were brought to ``9a73fa4`` (its flow, ECO and make files); the stages up to the
routed database were kept, their stamps written again for the new settings without running them, and
``make signoff SIGNOFF_TARGETS="base eco1 eco2"`` went on from the ECO stage at 21:51 UTC. This is no
longer one clean-checkout run.

- ECO stage: 92 LVT cells swapped for their SLVT twins (38 paths below 15 ps, then 5 left with no
  twin), with ``scan_en`` held at 0; setup at SS in that view went from +7.6 to +12.7 ps. Five endpoints under the
  2 ps hold margin took a delay cell each: ``HB2xp67`` before ``banks.bank[5]`` ``waddr_in[5]``
  (-5.0 ps), ``HB1xp67`` before ``banks.bank[1]`` ``waddr_in[5]`` (-0.1 ps) and before
  ``mover.refill_data[1][105]``, ``[1][276]`` and ``[0][276]`` (+1.6 to +1.9 ps), each with 142 to
  225 ps of setup at the endpoint.
- ECO routing: the five cells legalized within 1.5 um of their pins, 10 nets routed again
  incrementally; the router's first pass left 199 violations, and its repair passes were running
  when this record was written.

- ECO routing finished with 199, 2 and 0 violations and no antenna violation.
- Base sign-off (``signoff run``, R6 at ``9a73fa4``): slack fails, 35 of 36 items. Setup in the
  functional mode at SS is -14.5 ps from ``scan_en`` to ``mover.old[1][7]/SE``, 18 of 34,326
  endpoints, 0.19 ns in all: sign-off times the ``scan_en`` paths in the functional mode, so holding
  ``scan_en`` at 0 in the ECO's setup loop left exactly these paths unrepaired. The other checks read
  by this record's time passed (lock, placement, size, structure, grid, design, equiv, macros, lvs,
  electrical, parasitics, corners, bench, crossings, rtl), and the own checks passed 6 of 6. The
  setup loop now times ``scan_en`` as sign-off does (the commit after this part); that was not run.
- Revision 1's patch on this base: 42 changed and 30 new registers, 163 instances added, 139 freed
  gates reused, 44 removed, none moved; its incremental routing was running.

Nothing was signed off in R6.
