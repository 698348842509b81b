R12: release run with one sign-off run at a time
================================================

R12 is a fresh clone of ``b0edc90``, the first release run with the sign-off lock of ``3c2f2a7``.
Its flow and design inputs are R11's (``4ab514b``); since then only the make's sign-off steps, the
README and the records have changed. It ran ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7
SIGNOFF_ARGS=--record`` under a build folder that started empty, from 07:34 UTC. A local CI run
(below) and, from 10:05, the hand-off measurements of this record ran beside it in other folders,
with the kernel told to end them first if memory ran short.

Layout
------

R12 built R11's layout again, step for step:

- Synthesis, 07:35 to 07:38: the ``1_synth.v`` of R9, R10 and R11, checksum for checksum.
- Clock tree and its repair: setup -17.4 ps, hold +7.8 ps, TNS -2.8 ns, as in R11.
- Global route and repair, to 08:17: setup -15.6 ps, hold +10.1 ps, TNS -0.8 ns, no overflow.
- Detailed routing, 08:17 to 09:13: 27,358, 5,097, 3,823, 168 and 0 violations, 52.8 minutes at
  eight threads (peak 25.7 GB).
- ECO stage: 267 threshold swaps, then ``ECO: slew on net net10593: BUFx4_ASAP7_75t_L at (113.237,
  99.697) um takes 3 of its loads``; setup +6.0 ps and hold +3.5 ps in the flow's view. ECO route
  235, 6 and 0 violations. The base's GDS was written at 09:38.
- Revision 1: the patch added 178 instances (127 freed gates reused in place), removed 57 and moved
  none; its route went 852, 405, 18, 2, 2 and 0 violations. The timing step read hold +1.3 ps and
  put ``HB1xp67_ASAP7_75t_L`` in front of ``lanes[0].update.g_insert_margin[2]/D`` at (18.846,
  63.180) um. Its GDS was written at 10:29.
- Revision 2: the patch added 140 instances (40 reused), removed 14 and moved none; the timing step
  read setup +6.4 ps and hold +3.1 ps and added no cell. Its GDS, the last layout, was written at
  11:02 UTC (3 hours 28 minutes after the start).

The repeat
----------

flow/db_digest.py read R11's and R12's databases (runs/r12_repeat.txt): the detailed-routed base
(``5_2_route.odb``) and the three final databases (the base after its ECO stage, revision 1 and
revision 2). Each pair has the same instances, places, nets, connections and routed wires, hash for
hash: 72,780 instances and 69,840 wires in the detailed-routed base, 180,990 / 181,262 / 181,458
instances (fill included) and 69,841 / 69,963 / 70,089 wires in the final three. R12's layouts are
therefore R11's, and so is the route picture (runs/meshwork_thf_route.png, unchanged).

Sign-off
--------

Sign-off began at 11:02 UTC, as soon as the last layout was written. The six ``signoff run`` steps ran
one at a time under the lock, in the order base run (to 11:20), revision 1 run (11:39), base release
(12:02), revision 2 run (12:27), revision 1 release (12:52) and revision 2 release (13:15), 18 to 25
minutes each; the three own-check steps ran beside the first (to 11:07, 11:12 and 11:17). The make ended
at 13:15 UTC (5 hours 41 minutes) with these lines:

::

  PASS run-base: SIGNOFF PASS meshwork_thf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS own-base: own-checks: 6 passed, 0 failed
  PASS release-base: SIGNOFF PASS meshwork_thf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS run-eco1: SIGNOFF PASS meshwork_thf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS own-eco1: own-checks: 6 passed, 0 failed
  PASS release-eco1: SIGNOFF PASS meshwork_thf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS run-eco2: SIGNOFF PASS meshwork_thf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS own-eco2: own-checks: 6 passed, 0 failed
  PASS release-eco2: SIGNOFF PASS meshwork_thf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: 0 steps failed

So one clean-checkout ``make signoff`` at ``b0edc90`` gave SIGNOFF PASS for the base and both revisions
in ``signoff run`` and in ``signoff run --release``, with every own check passing on each: release 1.0.
No step ran out of memory. Memory was not logged; ``free`` read by hand showed 13 GB used at 11:11 and
11 GB at 11:38, with a sign-off run and a hand-off measurement running.

Local CI
--------

``bash .ci/run`` ran in another fresh clone of ``b0edc90`` with an empty HOME, ``FLOW_THREADS=3``
and ``SIGNOFF_THREADS=4``, from 07:35 to about 08:15 UTC beside R12's synthesis and placement:
``ci: 9 passed, 0 failed``.

Hand-off measurements
---------------------

These ran on R12's databases, beside its sign-off, from the checkout of ``b0edc90`` in the local CI's
clone (views, ECO reserves) or in R12's clone (clock arrival):

- Clock arrival: ``make clock-arrival`` on the three final databases with the parasitics of their
  sign-off runs (runs/r12_clock_arrival.txt, doc/integration.rst).
- Liberty views: ``make views-one`` on each of the three final databases (``FLOW_THREADS=2``),
  which wrote the full set of fourteen files for each. The clock-tree arcs on ``clk`` at SS
  (``min_clock_tree_path`` to ``max_clock_tree_path``), rise: 224.1 to 307.8 ps in the base, 224.3
  to 309.2 ps in revision 1 and 224.1 to 309.1 ps in revision 2; fall: 240.5 to 335.7, 240.9 to
  337.2 and 240.7 to 337.1 ps. R4's view gave 226.0 to 318.8 ps. TT and FF are in
  runs/r12_views.txt.
- ECO reserves: flow/report_eco_paths.tcl on each final database with its sign-off run's SS
  parasitics (runs/r12_eco_paths.txt). Depth gate, lane 0 / lane 1:
  +179.7 / +170.2 ps in the base, +162.3 / +147.9 ps in revision 1 and +162.0 / +149.8 ps in revision 2;
  fill select: +346.9 / +396.0, +331.3 / +384.4 and +292.0 / +319.2 ps. Each keeps far more than the
  50 ps that the G stage should keep. R4 gave +162.1 / +168.9 and +336.6 / +376.2 ps in the base, R5
  +159.7 / +145.7 and +338.7 / +376.6 ps in revision 1 and +155.3 / +144.9 and +340.4 / +339.5 ps in
  revision 2.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Base
     - Revision 1
     - Revision 2
     - R11
     - R4 (base) / R5 (revision 1 / revision 2)
   * - setup at SS
     - +9.3 ps
     - +6.9 ps
     - +8.6 ps
     - the same
     - +12.1 / +10.5 / +12.0 ps
   * - hold at FF
     - +3.5 ps
     - +3.0 ps (at a bank's ``wdata_in``: estimate)
     - +3.1 ps (at a bank's ``wdata_in``: estimate)
     - the same
     - +2.9 / +4.9 / +3.8 ps
   * - worst signal slew at SS
     - 318.9 ps
     - 318.9 ps
     - 318.9 ps
     - the same
     - 318.3 ps each
   * - clock slew at TT
     - 50.1 ps
     - 50.1 ps
     - 50.1 ps
     - the same
     - 49.2 ps (R4)
   * - port-register skew at SS
     - 35.5 ps
     - 36.5 ps
     - 36.4 ps
     - the same
     - 24.5 / 23.4 / 23.0 ps
   * - IR drop, VDD / VSS (estimate)
     - 1.57% / 1.56%
     - 1.57% / 1.56%
     - 1.57% / 1.56%
     - the same
     - 1.63% / 1.57% each
   * - power at TT on the workload
     - 118.2 mW
     - 118.3 mW
     - 118.3 mW
     - the same
     - 118.1 / 118.2 / 118.3 mW
   * - wire length
     - 596,484 um
     - 598,397 um
     - 599,909 um
     - the same
     - 586,130 um (R4)
   * - clock insertion at SS (own check; estimate)
     - 335.8 ps
     - 337.2 ps
     - 337.2 ps
     - the same
     - 321.7 / 322.5 / 323.4 ps
   * - SLVT share (own check)
     - 4.11%
     - 4.11%
     - 4.10%
     - the same
     - 3.82 / 3.83 / 3.82%
   * - routed standard cells (own check)
     - 68,691
     - 68,813
     - 68,939
     - the same
     - 69,213 / 69,332 / 69,451
   * - instances added / removed / moved (sign-off's frozen check)
     -
     - 179 / 57 / 0 (178 by the patch, 1 hold cell)
     - 140 / 14 / 0
     - the same
     - 164 / 45 / 0 and 126 / 7 / 0

Every figure that the three ``signoff run --record`` steps wrote to runs/signoff.csv equals R11's,
so the file is unchanged. The sign-off excerpt runs/r12_worst_paths.txt (flow/signoff_excerpt.py on
the three ``signoff run`` reports) differs from R11's only in its first line.

Not run
-------

- The compact derivative is not part of this run (``SIGNOFF_TARGETS`` holds the base and both
  revisions).
- The GDS of each configuration was checked by sign-off's own DRC and LVS only; no other reader
  opened it.
