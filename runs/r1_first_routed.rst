R1: first routed pass and full sign-off
=======================================

The RTL of commit ``cac8b8c`` went through every stage of the flow at eight threads (``make gds
FLOW_THREADS=8``), and ``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off on the result,
then the project's own checks. The verdict is **SIGNOFF FAIL**: 19 checks pass, and every failed item
stands in signoff/pending with its figure. The configuration's ``[[allow]]`` entries for the unused
link and pixel bits were added after this run, and ``--only structure`` then passed (7 of 7). The run
also failed ``constrained``: the false paths that separated scan_en's two clock copies left its paths
between the clocks with no bound. Those copies are now bounded by one ring period, and ``--early`` on
the placed database then passed ``constrained`` (19 of 19); the routed design was not timed again with
that change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 61,904 cells (LVT, SS); scan netlist 61,892 cells with 10,856 scan flops
   * - floorplan
     - die 202.878 x 135.270 um, core 198.558 x 130.950 um, 45.99% starting utilization
   * - detailed placement (ideal clocks, SS)
     - WNS -15.1 ps, TNS -0.46 ns
   * - clock tree
     - two-buffer trunk, 27 tree nets, 760 leaf buffers; ungated registers 305.0 ps against the late
       gated branches' 344.1 ps, so two delay cells at the register tree's root and one to four in
       front of each early clock gate
   * - repair after the tree (SS and FF)
     - setup -41.3 ps (940 endpoints, mostly the link ports); 10,034 hold buffers on 6,942 endpoints
       (+5.7% area), most of them scan shift paths
   * - global route
     - no overflow, 28.0% of the resources (M2 52%); after repair WNS -54.5 ps, hold +8.9 ps, 1,048 more
       hold buffers, 52% utilization
   * - detailed route
     - 0 violations after the fourth pass, 0 antenna violations, 48 minutes
   * - GDS
     - streamed with the cells as instances, the banks as empty black boxes (``GDS_ALLOW_EMPTY``)

Sign-off
--------

Passed: lock, design, bench (13 of 13), coverage (99.8% lines, 99.5% branches), mutants, gatesim (18
of 18), equiv (final netlist against synthesis), crossings (7 of 7), size, placement, macros, grid,
routing, drc, lvs (metal traced to the pins, ASAP7 has no LVS deck), corners, sdc, exceptions, goals.
Setup at SS is -28.5 ps on 417 endpoints and hold passes at every corner (+1.4 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Item and figure
     - Cause as read from the reports
   * - timing
     - ``slack:setup/func/SS`` -28.5 ps, 417 endpoints
     - ``mover.refill_oldest`` selects the refill write data of all twelve banks through a buffer tree
       of 32 and 20 loads; the other misses are the link ports
   * - timing
     - ``electrical:slew`` 38 pins over 320 ps at SS (347.7 ps)
     - a few long high-fanout nets left after the last repair
   * - clocks
     - ``port_skew`` 53.5 ps (at most 47.15), 3 of 10,716 port registers
     - refill data registers on the leaf that also carries a bank's clock pins
   * - clocks
     - ``slew`` 96.7 ps at TT (at most 60), 86 pins
     - the same leaves, loaded by the hung bank clock pins
   * - extraction
     - ``parasitics`` 516 port nets partial; ``power`` and ``ir`` stop on it
     - port registers named exactly as their ports (``wb_data[13]``), so the SPEF node ``wb_data[13]:26``
       is read as a pin of that instance
   * - proof
     - ``rtl`` 1,932 registers and 792 bank inputs unproved
     - synthesis keeps no flop names, so 1,783 registers find no partner in the RTL; ``equiv`` shows the
       final netlist equal to the synthesized one
   * - own checks
     - ``clock_insertion`` 430.4 ps (limit 350), ``instance_count`` 77,811 (planned 48,000)
     - the tree was raised to the late gated branches; 10,034 hold buffers

Own checks: scan shift PASS (nine chains of 1,339 to 1,340 flops and one of 140, with their
inversions), four-state reset run PASS (no control output unknown over 1,199 edges), SLVT share
2.25% of cells on the routed design, starting utilization 46.17% on the scan netlist (45.99% when the outline was sized). The figures of the sign-off run are in
``signoff.csv``, the worst paths of that run in ``meshwork_thf_route_paths.txt``, and the picture of
the routed block in ``meshwork_thf_route.png``.
