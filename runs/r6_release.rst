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

**Cause, the stage.** The setup loop of flow/eco.tcl took the pins of each path end that
``find_timing_paths`` returned and swapped cells as it went: after the round's first
``replace_cell`` it still read the remaining path ends and their pins, which belong to the timer
and are not kept valid across a change to the netlist. Any handle read after a swap could point
at freed memory, and one of them reached ``sta_to_db_inst`` as something that was not an instance.
Whether it failed depended on the memory that the run happened to reuse. A test on the R6 clone's
tree database with a 100 ps margin (1,000 swaps in one round) finished with both the old and the
new loop, so the failure itself was not reproduced here; the reading above rests on the code.

**Fix** (``4bc48d5``). Each round first reads the names of its paths' cells, in path order and
each once, and only then swaps, finding each cell again by name. The stage stops with the pin and
the cell named when a path pin belongs to more than one cell or a name is not an instance of the
database.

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
