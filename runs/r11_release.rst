R11: release run with the slew repeater and the revisions' hold repair
======================================================================

R11 is a fresh clone of ``4ab514b``, which adds to R10 the ECO stage's repeater for slew
(``d7f2c68``) and the revisions' hold repair (``21a70ae``). It ran ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record`` under a build folder that started empty, from 01:13 UTC,
alone on the machine until sign-off began.

Layout of the base
------------------

- Synthesis: the ``1_synth.v`` of R9 and R10, checksum for checksum.
- Clock tree: the same stray-register move as R10 (``mover.refill_data\[0\]\[303\]``, 49.5 um to
  3.9 um). After the tree's repair setup -17.4 ps, hold +7.8 ps, TNS -2.8 ns.
- Global route and repair: setup -15.6 ps, hold +10.1 ps, TNS -0.8 ns, no overflow.
- Detailed routing, 01:58 to 02:50: 27,358, 5,097, 3,823, 168 and 0 violations, 51.6 minutes at
  eight threads (peak 25.7 GB), R10's sequence.
- ECO stage, as in the trial on R10's database: the routed, extracted design had setup -14.1 ps and
  hold +3.7 ps. 264 LVT cells took their SLVT twins in the first round and none in the second, and
  3 drivers of pins over the slew limit took theirs (267 swaps); setup then read +6.0 ps and hold
  +3.5 ps, with two pins over the slew limit. ``ECO: slew on net net10593: BUFx4_ASAP7_75t_L at
  (113.237, 99.697) um takes 3 of its loads``. No endpoint was under the hold margin.
- ECO route, 02:52 to 03:16: the repeater was legalized to (113.508, 99.630) um, and its two nets
  went from 235 violations in the incremental pass to 6 and then 0. DRT-1231 did not arise.
- Revision 1: the patch added 178 instances (127 freed gates reused in place), removed 57 and moved
  none; its route went from 852 to 0 violations in six passes. The timing step read setup +5.9 ps and
  hold +1.3 ps: ``ECO: hold 1.3 ps at lanes[0].update.g_insert_margin[2]/D takes
  HB1xp67_ASAP7_75t_L (about 9.8 ps at FF), setup there 786.8 ps``. The final step put that cell at
  (18.846, 63.180) um, routed its two nets from 97 to 0 violations in three passes, and placed 425
  fill cells.
- Revision 2: the patch added 140 instances (40 reused), removed 14 and moved none; its route went
  from 832 to 0 violations in two passes. The timing step read setup +6.4 ps and hold +3.1 ps, so no
  cell was added (``ECO: 0 delay cells for hold``).
- The last layout, revision 2's GDS, was written at 04:50 UTC (3 hours 37 minutes after the start).

Sign-off
--------

Sign-off began at 04:50 UTC. The make's own lines:

::

  PASS run-base: SIGNOFF PASS meshwork_thf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS own-base: own-checks: 6 passed, 0 failed
  PASS release-base: SIGNOFF PASS meshwork_thf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS run-eco1: SIGNOFF PASS meshwork_thf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS own-eco1: own-checks: 6 passed, 0 failed
  PASS release-eco1: SIGNOFF PASS meshwork_thf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  FAIL run-eco2:
  PASS own-eco2: own-checks: 6 passed, 0 failed
  FAIL release-eco2: SIGNOFF FAIL meshwork_thf_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
  signoff: 2 steps failed

**Revision 2's run was ended by the kernel.** At 05:50 UTC, six minutes into ``signoff run
signoff/meshwork_thf_eco2.toml``, with ``release-eco1`` beside it, the machine ran out of memory and
the kernel ended the run's own process (``Out of memory: Killed process 23503 (python3)``, 10.3 GB).
Its log stops after the crossings check, with no verdict line. The two sign-off tools held 10.3 and
7.6 GB themselves, and the tools that they had started (two OpenROAD sessions of 8 GB each, two Yosys
sessions of 4.6 and 3.7 GB, a Verilator build and others) the rest of the 47 GB. The same two-at-a-time
sign-off had passed in R8 and R10. Since revision 2's run did not record, its release run then failed
``record`` alone against R8's row (``eco_instances: 140, recorded as 127``; ``excepted_endpoints:
34071, recorded as 34077``); its other 29 checks passed.

The make ended at 06:15 UTC (5 hours 2 minutes). Revision 2's two steps were then run again alone in
the same clone, with the commands of the make's steps:

::

  signoff run signoff/meshwork_thf_eco2.toml -j 7 --record --out build/signoff/eco2    06:15 to 06:43 UTC
  SIGNOFF PASS meshwork_thf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff run signoff/meshwork_thf_eco2.toml -j 7 --release --out build/signoff/eco2-release    06:43 to 07:06 UTC
  SIGNOFF PASS meshwork_thf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Fix (``3c2f2a7``): every ``signoff run`` step of ``make signoff`` now takes one lock
(``SIGNOFF_LOCK``), so that no two run at once; the own checks still run beside one. Alone, revision
2's run took the machine's used memory to 21.9 GB at most once the database digests below had ended,
and to 27.0 GB with them beside it (``free``, sampled every 5 s). Two such runs at their peaks need
about 44 of the 47 GB before anything else, and in R11 they went over. From R11's step times (25 to
30 minutes a run), serial sign-off should add about an hour to a release run; that is an estimate,
not yet run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Base
     - Revision 1
     - Revision 2
     - R8 (base / revision 1 / revision 2)
   * - setup at SS
     - +9.3 ps
     - +6.9 ps
     - +8.6 ps
     - +7.7 / +9.0 / +6.6 ps
   * - hold at FF
     - +3.5 ps
     - +3.0 ps (at a bank's ``wdata_in``: estimate)
     - +3.1 ps (at a bank's ``wdata_in``: estimate)
     - +4.2 ps each
   * - worst signal slew at SS
     - 318.9 ps
     - 318.9 ps
     - 318.9 ps
     - under 320 ps
   * - clock slew at TT
     - 50.1 ps
     - 50.1 ps
     - 50.1 ps
     - under 60 ps
   * - port-register skew at SS
     - 35.5 ps
     - 36.5 ps
     - 36.4 ps
     - 24.2 / 24.2 / 24.3 ps
   * - IR drop, VDD / VSS (estimate)
     - 1.57% / 1.56%
     - 1.57% / 1.56%
     - 1.57% / 1.56%
     - 1.63% / 1.56%
   * - power at TT on the workload
     - 118.2 mW
     - 118.3 mW
     - 118.3 mW
     - 118.1 mW
   * - clock insertion at SS (own check; estimate)
     - 335.8 ps
     - 337.2 ps
     - 337.2 ps
     - 317.2 / 317.1 / 317.2 ps
   * - SLVT share (own check)
     - 4.11%
     - 4.11%
     - 4.10%
     - 4.40 / 4.41 / 4.41%
   * - routed standard cells (own check)
     - 68,691
     - 68,813
     - 68,939
     - 69,115 / 69,234 / 69,353
   * - instances added / removed / moved (sign-off's frozen check)
     -
     - 179 / 57 / 0 (178 by the patch, 1 hold cell)
     - 140 / 14 / 0
     - 163 / 44 / 0 and 127 / 8 / 0

The base's other figures: 0 routing violations, 0 of 70,123 signal nets open, 596,484 um of wire,
check_placement clean, 258 DRC rules run with no violation, and the own checks' scan shift (nine
chains) and four-state reset run passing.

The repeat
----------

flow/db_digest.py read the base's databases of R10 and R11 (runs/r11_repeat.txt). The detailed-routed
``5_2_route.odb`` of the two, built from the same synthesis and flow inputs by clones of two commits,
has the same 72,780 instances, places, 70,124 nets, connections and 69,840 routed wires, hash for
hash. The final databases differ, as they should, by R11's repeater: one more net (70,125) and wire,
and other fill around it.

Clock arrival
-------------

``make clock-arrival`` ran on the three databases with the parasitics of their sign-off runs; the
figures are in runs/r11_clock_arrival.txt and doc/integration.rst.

Not run
-------

- Release 1.0 is not shown by one ``make signoff``: revision 2's ``signoff run`` and ``--release``
  verdicts come from the runs made again alone in R11's clone after the make ended, on the databases
  that the make built. The lock of ``3c2f2a7`` has not yet run in a release run.
- The Liberty views and the rest of ``make views`` were not built from R11's databases; the views'
  clock-tree arcs in doc/integration.rst are still R4's.
- The ECO reserves (``make eco-paths``) were not measured again.
- The excerpt runs/r11_worst_paths.txt takes revision 2's items from the run made again alone.
