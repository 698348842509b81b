Meshwork-THF runs
=================

Each row is one flow run on the full design. For the placement runs, timing is setup at the SS corner
(0.63 V, 100 C) with ideal clocks, 5% OCV, 10% on the banks and 28 ps uncertainty, as the placement
report gives it. For R1 it is the sign-off run's, on extracted parasitics with propagated clocks.
Figures that depend on the banks' timing rest on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - S1
     - fe2af82
     - synthesis, reach 4, 8 and 15
     -
     -
     -
     -
     -
     - 62,311 / 64,633 / 67,619
     -
   * - P1
     - fe2af82 with the mover of that hour, reach 8
     - detailed placement
     - -66.6
     - -60.9
     - not run
     - 0
     - not routed
     - 65,188
     - 48%
   * - P2
     - 9883d2b, reach 4
     - detailed placement
     - -30.0
     - -0.32
     - not run
     - 0
     - not routed
     - 62,282
     - 47%
   * - P3
     - 9c89328, reach 4 (reverted after this run)
     - detailed placement
     - -53.2
     - -13.4
     - not run
     - 0
     - not routed
     - 67,757
     - 48%
   * - R1
     - cac8b8c, reach 4, eight threads
     - GDS and full sign-off (SIGNOFF FAIL, every miss in signoff/pending)
     - -28.5
     - -4.6
     - +1.4 ps, all corners
     - 0
     - 0 routing violations; drc passes
     - 77,811
     - 52%

Records: `s1_reach.rst`, `p1_first_placement.rst`, `p2_port_capture.rst`, `p3_wb_mux.rst`, `r1_first_routed.rst`, and for the mutants `m1_mutants.rst`. The sign-off figures of R1 are in `signoff.csv`, its worst paths in `meshwork_thf_route_paths.txt` and its picture in `meshwork_thf_route.png`. Report excerpts of the
latest placement are in `meshwork_thf_place.txt`, and its picture in `meshwork_thf_place.png`.
