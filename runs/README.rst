Meshwork-THF runs
=================

Each row is one flow run on the full design. For the placement runs, timing is setup at the SS corner
(0.63 V, 100 C) with ideal clocks, 5% OCV, 10% on the banks and 28 ps uncertainty, as the placement
report gives it. For R1 to R3 it is the sign-off run's, on extracted parasitics with propagated clocks.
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
   * - R2
     - c9beeae flow, clean clone, sign-off at 8bf2465
     - GDS and full sign-off (SIGNOFF FAIL: name clash in the final netlist stopped five checks)
     - -22.6
     - -0.025
     - +2.8 ps at FF
     - 0
     - 0 routing violations; drc passes
     - 74,598
     - 51%
   * - R3
     - 048c15d clean clone, ECO and sign-off at 8768540
     - GDS after the threshold-swap ECO and full sign-off (SIGNOFF OPEN: rtl and ir open, both pending)
     - +5.1
     - 0
     - +2.1 ps at FF
     - 0
     - 0 routing violations; drc passes
     - 74,598
     - 51%
   * - R4a
     - 32e8b39 clean clone (the R3 flow), to the clock tree only
     - clock tree and its repair, read for hold paths and the grid
     - +0.9
     - 0
     - +0.8 ps, 7,546 hold buffers
     - not routed
     - not routed
     - 74,093
     - not routed
   * - R4
     - 0260acb clean clone, make signoff in one go
     - GDS and full sign-off (SIGNOFF PASS, own checks 6 of 6)
     - +12.1
     - 0
     - +2.9 ps at FF
     - 0
     - 0 routing violations; drc passes
     - 69,213
     - 50%
   * - R5a
     - revision 1 on the R4 base, patch of c3d0b8b
     - revision 1 layout and sign-off (SIGNOFF FAIL: equiv, 18 never-written registers undecided)
     - +11.8
     - 0
     - +4.9 ps at FF
     - 0
     - 0 routing violations; drc passes
     - 69,213 + 286 added
     - 50%
   * - R5
     - revisions 1 and 2 on the R4 base, clone of 461a8fc with the patch of c656b74
     - both revisions' layouts, sign-off and own checks (SIGNOFF PASS each, also with --release)
     - +10.5 / +12.0
     - 0
     - +4.9 / +3.8 ps at FF
     - 0
     - 0 routing violations; drc passes
     - 69,332 / 69,451
     - 50%

   * - R6
     - 4bc48d5 clean clone, make signoff in one go; from the ECO stage on, the same clone with the
       scripts of 9a73fa4
     - detailed routing (0 violations); the ECO stage stopped (port pin, then two bank inputs under
       the hold margin); continued with the hold delay cells of 9a73fa4: base sign-off fails slack
       only (setup from scan_en), own checks 6 of 6
     - -13.3 before the ECO; sign-off after it (9a73fa4): -14.5 at SS, on paths from scan_en
     - -0.17 before the ECO; -0.19 at sign-off
     - -5.05 ps at FF (bank input, estimate), before the delay cells
     - 0
     - 0 routing violations before the ECO
     - 63,588 synthesized
     - 46.76% starting
   * - R7
     - 26b6c86 clean clone, make signoff, eight threads
     - base: SIGNOFF PASS (28 checks), own checks 6 of 6, --release PASS; revision 1: SIGNOFF PASS
       (163 added, 0 moved), own checks 6 of 6; revision 2's route ended by the out-of-memory kill
     - +7.7 at SS (base sign-off); +9.0 (revision 1)
     - 0
     - +4.2 ps at FF (base and revision 1)
     - 0
     - 0 routing violations; drc passes
     - 69,115 routed (base)
     - 46.92% starting
   * - R8
     - 3a13b4f clean clone, make signoff; continued in the same clone at 0745666 after revision 1's
       route was ended by the out-of-memory kill
     - base, revision 1 and revision 2: SIGNOFF PASS, own checks 6 of 6, --release: see
       r7_release.rst
     - +7.7 / +9.0 / +6.6 at SS (sign-off)
     - 0
     - +4.2 ps at FF, each
     - 0
     - 0 routing violations; drc passes
     - 69,115 / 69,234 / 69,353 routed
     - 46.92% starting
   * - R9a
     - 5c39ca9 (flush repair) clean clone, make gds, eight threads; stopped after the ECO stage
     - ECO stage (214 swaps, 1 delay cell); ECO route not run
     - -14.5 after global route; +8.2 after the ECO swaps (flow, extracted)
     - -1.2 after global route
     - +0.1 ps (flow, extracted), before the delay cell
     - 0
     - 0 routing violations before the ECO
     - 63,167 synthesized
     - 46.67% starting (CI placement of eae0699)
   * - R9
     - eae0699 clean clone, make signoff, eight threads
     - base ECO route failed (DRT-1231 twice, then 293 violations left); nothing signed off
     - as R9a
     - as R9a
     - as R9a
     - 0
     - 0 after detailed routing; 293 after the failed ECO route
     - 63,167 synthesized
     - as R9a
   * - R10
     - 44725ea clean clone, make signoff, eight threads
     - base and both revisions built and signed off; SIGNOFF FAIL on each (slew of two pins; revision 2
       also hold), own checks 6 of 6 each
     - -15.6 after global route; +9.6 / +9.2 / +7.6 at SS (sign-off)
     - -0.8 after global route; 0 (sign-off)
     - +3.5 / +0.2 / -0.017 ps at FF (sign-off)
     - 0
     - 0 routing violations; drc passes
     - 68,690 / 68,811 / 68,937 routed
     - 46.84% starting
   * - R11
     - 4ab514b clean clone, make signoff, eight threads
     - base and both revisions built and signed off; SIGNOFF PASS for the base and revision 1 in the
       make; revision 2's run ended by the kernel (out of memory) and run again alone: SIGNOFF PASS;
       own checks 6 of 6 each
     - -15.6 after global route; +9.3 / +6.9 / +8.6 at SS (sign-off)
     - -0.8 after global route; 0 (sign-off)
     - +3.5 / +3.0 / +3.1 ps at FF (sign-off)
     - 0
     - 0 routing violations; drc passes
     - 68,691 / 68,813 / 68,939 routed
     - 46.84% starting
   * - R12
     - b0edc90 clean clone, make signoff, eight threads (release 1.0)
     - base and both revisions built and signed off in one make: SIGNOFF PASS in ``signoff run`` and
       ``--release`` for each, own checks 6 of 6 each; databases equal to R11's
     - -15.6 after global route; +9.3 / +6.9 / +8.6 at SS (sign-off)
     - -0.8 after global route; 0 (sign-off)
     - +3.5 / +3.0 / +3.1 ps at FF (sign-off)
     - 0
     - 0 routing violations; drc passes
     - 68,691 / 68,813 / 68,939 routed
     - 46.84% starting
   * - R13
     - 3bab5b3 clean clone to the routed layouts, eight threads; sign-off with the bench of 1f04893
     - the three layouts of R12 built again, equal hash for hash; SIGNOFF PASS in ``signoff run`` and
       ``--release`` for each with the slower-clock handshakes in the bench
     - +9.3 / +6.9 / +8.6 at SS (sign-off)
     - 0 (sign-off)
     - +3.5 / +3.0 / +3.1 ps at FF (sign-off)
     - 0
     - 0 routing violations; drc passes
     - 68,691 / 68,813 / 68,939 routed
     - 46.84% starting
   * - C1
     - b72d732, compact derivative, working checkout, 6 threads
     - global route
     - +14.0 (flow, after global route)
     - 0
     - +7.0 ps (flow)
     - 0 (33.0% of the tracks)
     - not routed
     - 63,742 synthesized, 841 hold cells
     - 63.06% starting
   * - C2
     - C1 with channel and edge straps (c7be136), 4 threads
     - global route; detailed routing stopped in its first pass to keep memory for R6
     - +5.4 (flow, after global route)
     - 0
     - +3.7 ps (flow)
     - 0
     - not routed
     - 63,742 synthesized, 657 hold cells after the tree
     - 63.06% starting

Records: `s1_reach.rst`, `p1_first_placement.rst`, `p2_port_capture.rst`, `p3_wb_mux.rst`, `r1_first_routed.rst`, `r2_clean_build.rst`, `r3_clean_build.rst`, `r4_closure.rst`, `r5_revisions.rst`, `r6_release.rst` (with `r6_repeat.txt`), `r7_release.rst` (R7 and R8, with `r7_repeat.txt`), `r9_release.rst` (R9a and R9), `r10_release.rst` (R10), `r11_release.rst` (R11, with `r11_repeat.txt` and `r11_clock_arrival.txt`), `r12_release.rst` (R12, release 1.0, with `r12_repeat.txt`, `r12_clock_arrival.txt`, `r12_views.txt` and `r12_eco_paths.txt`), `r13_bench.rst` (R13, with `r13_repeat.txt`), `c1_compact_trials.rst` (with `meshwork_thf_compact_trials.txt` and `meshwork_thf_compact_c1_place.png`), and for the mutants `m1_mutants.rst`. The sign-off figures of R12 (base and both revisions; R11's are the same) are in `signoff.csv`; R12's worst paths and routing, placement and IR items are in `r12_worst_paths.txt` (flow/signoff_excerpt.py; R11's in `r11_worst_paths.txt`), its routed base's picture, the same database as R11's, in `meshwork_thf_route.png`; R8's excerpt is `r8_worst_paths.txt`, and R4's worst paths in `meshwork_thf_route_paths.txt`. Report excerpts of the
latest placement are in `meshwork_thf_place.txt`, and its picture in `meshwork_thf_place.png`.
