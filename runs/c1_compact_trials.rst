C1 and C2: the compact derivative's first trials, to global route
=================================================================

``meshwork_thf_compact`` carries revision 2's RTL (``build/eco2/src``, written by ``make
eco-sources``), synthesized afresh and laid out by the base's scripts with ``FLOW_VARIANT=compact``.
Both trials ran in the working checkout; excerpts are in ``meshwork_thf_compact_trials.txt`` and the
placement picture of C1 in ``meshwork_thf_compact_c1_place.png``. The IR figures are OpenROAD's own
estimate (flow/report_ir.tcl: TT, placement parasitics, data inputs at an activity of 0.1, clocks at
their own, each bank at 1.5 mW, fed at the M9 pins), not sign-off's, and the bank currents rest on
the typical-only model: estimates.

C1: the first outline
---------------------

- Outline from the arithmetic of doc/plan.rst (Compact derivative): die 175.608 x 117.180 um
  (20,577.7 um², ratio 1.4986), core 171.288 x 112.860 um. Synthesis gives 63,742 cells and the 12
  banks; the scan netlist and banks take 12,191.4 um², 63.06% of the core.
- Bank band, channels (8.0 um), link strip (13.5 um), halos and mouth blockages as in the base; the
  band takes 161.3 of 171.3 um with its halos.
- Placement density 0.78, set from the region under the band: with the one-site padding the cells
  fill about 71% of the free area on average. Timing-driven placement raised its target to 0.855.
- Density after detailed placement (``make region-report``): under the band 64.0% of 11,079 um²,
  beside it 55.7% of 358 um², link strip 57.2% of 2,127 um², bank channels 34.1% of 1,253 um². The
  base, same report on its R6 placement: 43.9%, 40.7%, 39.3% and 22.5%.
- Timing at SS in the flow: +3.1 ps after detailed placement (ideal clocks); after the tree and repair
  +13.09 ps setup and +7.82 ps hold at both corners (657 hold buffers); after global route and repair
  +14.04 ps setup and +7.04 ps hold (184 more hold buffers), TNS 0.
- Global route: 33.04% of the tracks (M2 53.7%, M3 43.3%, M4 38.4%, M5 18.8%, M6 31.7%, M7 4.5%), no
  overflow. The base used 27.7%.
- IR estimate on the tree's database after hold repair: **2.43% on VDD and 2.91% on VSS**, above the
  2.5% at which routing may start. The worst VDD points are the bank clock buffers at the tops of the
  channels (``clk_bank_13_buffer`` at (49.9, 99.6) um and four more), which have no M7 or M9 strap
  of their own; the worst VSS points are at the west core edge under the band ((4.8, 50.2) um), where
  the nearest VSS strap above M6 was 12.3 um from the edge, and at the channel tops. The same
  estimate on the base's tree database (R6 clone) gives 2.11% and 2.08%; sign-off measured 1.63% and
  1.57% on R4's routed base.

C2: straps over the channels and at the edges
---------------------------------------------

The cause is the grid above M6, not the placement: the base's mesh stands over the banks only, and
the compact core carries 1.34 times the base's cell and macro area per square micron of core (63.06% against 46.92%). C2 keeps C1's placement
settings and adds, for the derivative only (``PDN_CHANNEL_STRAPS = 1``, ``PDN_EDGE_STRAP_UM = 6``):

- a VDD and a VSS strap on M7 and M9 over the middle of every bank channel, 3.9 um apart;
- a strap of each net near the west or east core edge where that net's nearest strap lies more than
  6 um away: VSS at x 6.360 and 169.048 um.

With the base's settings (both 0) neither addition is made; the base's grid was not rebuilt to show it. Placement, tree and repair came out the
same as C1's (the grid lies above the cells' layers): +13.09 ps setup, +7.82 ps hold, 657 hold
buffers. The IR estimate fell to **1.75% on VDD and 2.34% on VSS**, both under 2.5%; the worst VSS
point is now in the link strip above pair 3 ((112.2, 102.6) um).

The outline of C1 is kept as the derivative's: 175.608 x 117.180 um, 63.06% starting utilization
(doc/plan.rst). C2's database goes on to global and detailed routing.

C2 again, from a fresh clone of ``26b6c86``
-------------------------------------------

A fresh clone of ``26b6c86`` built C2's settings again at six threads, beside the clean-checkout
run R7 (runs/r7_release.rst): floorplan, placement, tree and global route came out as in C2 at four
threads (+13.09 ps setup and +7.82 ps hold after the tree, +5.42 ps and +3.69 ps after global route,
TNS 0; 53.65% of M2, 43.45% of M3 and no overflow on any layer; region densities 64.0%, 55.7%,
57.2% and 34.1%; IR estimate 1.75% on VDD and 2.34% on VSS). Its detailed route ran under a raised
out-of-memory score so that the kernel would end it before R7's work, and it did so after 40 minutes
(00:38 to 01:18 UTC), at 60% of the third pass, the first two having left 31,123 and 6,087
violations; it held 22.1 GB, while R7's base sign-off and revision 1's patch ran beside it. The derivative has not yet been routed; ``make signoff`` now
runs one detailed routing session at a time (ROUTER_LOCK), so that its route and the base's no
longer meet.

C2 routed (the same clone, at ``3a13b4f``)
------------------------------------------

The clone took ``3a13b4f`` (make's routing lock; every stage's stamp held) and ran ``make gds
FLOW_VARIANT=compact FLOW_THREADS=6`` from 05:33 UTC, beside the last sign-off step of R8 only.

- Detailed routing: 31,123, 6,087, 5,151, 345, 22 and 0 violations over its passes, 53.7 minutes
  at six threads, peak 22.1 GB.
- ECO stage on the routed, extracted design: setup -21.2 ps at SS (TNS -74.5 ps), hold +0.7 ps at
  FF, 42 pins over their slew limit. 204 paths were below the 15 ps margin; 591 LVT cells took their
  SLVT twins in one round, after which setup read +15.2 ps with TNS 0. One endpoint under the 2 ps
  hold margin (``banks.bank[4]`` ``raddr_in[5]``, +0.7 ps, an estimate on the bank model) took an
  ``HB1xp67``.
- **Slew: 41 pins stay over the 320 ps limit**, all loads of one net: ``net8234``, driven by the
  placement repair's buffer ``place8235`` (``BUFx6f``, swapped to its SLVT twin by the ECO) with 56
  loads, reaching 384.0 ps at SS on the extracted wires (report_check_types on the ECO's SPEF). The
  flow's repair, which works on estimated wires with a 10% slew margin, left the net within its
  limit; the routed wires on the denser core are longer than that estimate. The ECO stage swaps
  thresholds only, so it cannot split the net. The base's worst slew in R8 is 316.5 ps, also close
  to the limit, on another pin.
- What comes next, at the cause: the derivative's repairs before routing need a wider slew margin or
  a fanout bound, so that such a net is split while cells can still move (a derivative's setting, so
  the base keeps its signed-off settings); that reruns the derivative from placement.

C2's first sign-off run
-----------------------

ECO routing of the one delay cell ended with 4 and then 0 violations; GDS at 06:57 UTC. ``signoff
run signoff/meshwork_thf_compact.toml -j 14 --out build/signoff/compact`` on that database (not a
recording run), in the same clone:

    SIGNOFF FAIL meshwork_thf_compact (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

- electrical: slew 40 pins over at SS and TT and 41 at FF, worst ``_085690_/A`` 374.4 ps at SS
  (393.0 ps at FF) against 320 ps: the loads of ``net8234`` above. Capacitance passes.
- record: ``runs/signoff.csv has no row for meshwork_thf_compact``, since no recording run of the
  derivative has been made.
- Passing, with their figures: setup +26.3 ps at SS (``scan_en`` to ``in.spare_data[44]/SE``), hold
  +1.9 ps at FF into ``banks.bank[4]`` ``raddr_in[1]`` (a bank input: estimate); IR drop 1.53% on
  VDD at ``clk_bank_12_buffer`` and 1.12% on VSS (bank currents from the typical-only model:
  estimate); port-register skew 26.9 ps at SS; die 20,577.7 um² against at most 20,582.5; 68,015
  placed cells, 66.97% utilization; 0 router violations and drc passing; power 117.6 mW at TT;
  bench 128 cycles a tile; lines and branches 100%; mutants 100% and 95%.
- The own checks were not run on this database.
