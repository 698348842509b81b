R7 and R8: release 1.0 from a clean checkout
============================================

Both runs are fresh clones built by ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record
SIGNOFF_TARGETS="base eco1 eco2"`` under a build folder that started empty: the base from synthesis
to GDS, each revision's layout from the database before it, and on each of the three configurations
``signoff run`` (recording runs/signoff.csv), ``make own-checks`` and ``signoff run --release``.
Beside R7, a clone of the same commit built the compact derivative to global route (six threads) and
then started its detailed route under a raised out-of-memory score, so that the kernel would end it
first; it did so at 01:18 UTC, while R7's base sign-off and revision 1's patch ran.

R7: the clean-checkout run at ``26b6c86``
-----------------------------------------

Started 23:55 UTC at ``SIGNOFF_THREADS=6`` and the four sign-off jobs of that commit.

- Synthesis: 63,588 cells and the 12 banks; ``1_synth.v`` has the checksum of R6's
  (``24a7b3c8...``), so net numbering held across commits whose synthesis inputs are equal.
- After the tree and repair: setup -10.2 ps, hold +7.6 ps in the flow's timing. After global route
  and repair: setup -19.1 ps, hold +8.8 ps, TNS -1.8 ns. Both as in R6.
- Detailed routing: 26,314, 4,787, 3,890, 179, 1 and 0 violations, R6's sequence exactly; 33 min
  (peak 25.3 GB).
- ECO stage, now timing ``scan_en`` as sign-off does: the routed, extracted design had setup
  -13.3 ps (the ``scan_en`` paths) and hold -5.0 ps. 63 paths were below the 15 ps margin; 115 LVT
  cells took their SLVT twins in the first round (none in the second, whose 23 paths had no LVT cell
  left), after which setup read +8.9 ps with no slew or capacitance miss. The same five endpoints as
  in R6 took one delay cell each (``HB2xp67`` before ``banks.bank[5]`` ``waddr_in[5]``, ``HB1xp67``
  before ``banks.bank[1]`` ``waddr_in[5]`` and three ``mover.refill_data`` flops). ECO routing ended
  with 0 violations and no antenna violation.
- Base: **SIGNOFF PASS meshwork_thf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record.** Setup +7.7 ps at SS, hold +4.2 ps at FF, 118.2 mW. Own checks 6 of 6 (69,115
  standard cells, insertion 317.2 ps, SLVT 4.40%, starting utilization 46.92%). ``--release``:
  SIGNOFF PASS, 29 passed.
- Revision 1: the patch added 163 instances (139 freed gates reused in place), removed 44, moved
  none; incremental routing 1,038, 493, 12, 0 violations (peak 27.8 GB); 9 of the patch's cells took
  SLVT twins. **SIGNOFF PASS meshwork_thf_eco1: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record.** Setup +9.0 ps at SS, hold +4.2 ps at FF; ``eco_instances`` 163. Own checks 6 of 6.
- Revision 2: the patch added 127 instances (59 reused), removed 8, moved none. Its incremental
  routing was ended 1.5 minutes in by the kernel's out-of-memory kill (``Killed process 18276
  (openroad.bin) ... anon-rss:19667736kB``), while three sign-off steps ran beside it under make's
  four jobs; make stopped with ``eco/eco.mk:184: build/eco2/layout/6_1_route.odb] Error 1``.
  Revision 2 was not signed off, and neither was the release run of revision 1.

**Cause.** ``make signoff`` ran its steps four at a time, and a routing session (20 to 28 GB on this
design) beside three sign-off steps (each up to about 16 GB: the tool's own process near 9 GB and a
routing check near 6 GB) does not fit the machine's 47 GB. **Fix** (``3a13b4f``): two jobs at a time
(``SIGNOFF_JOBS``), every detailed routing session under one lock (``ROUTER_LOCK``, shared by the
base, the revisions and the compact derivative), and the full runs listed first, so that each
revision's layout starts as soon as the database before it is there.

R8: a fresh clone of ``3a13b4f``, continued at ``0745666``
----------------------------------------------------------

Started 02:08 UTC at ``SIGNOFF_THREADS=7``, two jobs and the routing lock of ``3a13b4f``.

- Synthesis to the ECO stage as in R7: the same ``1_synth.v`` checksum, the same detailed routing
  (flow/db_digest.py on ``5_2_route.odb`` of both clones gave equal instances, places, nets,
  connections and wires: ``r7_repeat.txt``), the same 115 swaps and five delay cells, ECO routing
  199, 2 and 0 violations. Base GDS at 03:42.
- Base: SIGNOFF PASS, 28 passed, with R7's 16 figures exactly; own checks 6 of 6, the same lines as
  R7's.
- Revision 1's incremental route, beside the base's sign-off run, reached 28.4 GB and was ended by
  the kernel at 03:59 (``Killed process 1736 (openroad.bin) ... anon-rss:28397932kB``); a clock
  arrival report of about 3 GB, started by hand on the base at the same time, was part of the load.
- ``0745666`` makes every sign-off step wait for the last layout. The clone took that commit (it
  changes the Makefile and the README only; every stage's stamp held) and ``make signoff`` ran again
  from 04:03: revision 1's route from its patch on, revision 2's layout, and all nine sign-off steps
  afresh.

R8, the second ``make signoff`` at ``0745666``
----------------------------------------------

From 04:03 UTC, every sign-off step after the last layout, two at a time; no step was killed. The
machine's use, sampled every 30 s, peaked at 40.0 GB while revision 1 routed (its session alone held
28.2 GB) and at 43.3 GB with two sign-off steps and a clock arrival report side by side, so two
sign-off steps can take as much as one routing session.

- Revision 1: the patch as in R7 (163 added, 139 reused, 44 removed, 0 moved); incremental route
  493, 12 and 0 violations in its repair passes (peak 28.2 GB); 9 swaps; GDS.
- Revision 2: 127 added (59 freed gates reused), 8 removed, 0 moved, 369 nets routed again; 0
  swaps; GDS at about 04:48.

.. list-table::
   :header-rows: 1

   * - Step
     - Base ``meshwork_thf``
     - Revision 1 ``meshwork_thf_eco1``
     - Revision 2 ``meshwork_thf_eco2``
   * - ``signoff run --record``
     - SIGNOFF PASS meshwork_thf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record
     - SIGNOFF PASS meshwork_thf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
       record
     - SIGNOFF PASS meshwork_thf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults,
       record
   * - ``make own-checks``
     - own-checks: 6 passed, 0 failed
     - own-checks: 6 passed, 0 failed
     - own-checks: 6 passed, 0 failed
   * - ``signoff run --release``
     - SIGNOFF PASS meshwork_thf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - SIGNOFF PASS meshwork_thf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - SIGNOFF PASS meshwork_thf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - setup at SS (worst path)
     - +7.7 ps, ``scan_en`` to ``mover.old[1][7]/SE`` (R4: +12.1)
     - +9.0 ps, the same path (R5: +10.5)
     - +6.6 ps, the same path (R5: +12.0)
   * - hold at FF (worst path)
     - +4.2 ps, ``rf_data[156]`` to ``mover.refill_data[1][278]/D`` (R4: +2.9)
     - +4.2 ps, the same path (R5: +4.9)
     - +4.2 ps, the same path (R5: +3.8)
   * - instances added, moved ([frozen])
     -
     - 163 added, 44 removed, 0 resized, 0 moved, 1,230 nets rerouted (R5: 164 added, 0 moved)
     - 127 added, 8 removed, 0 resized, 0 moved, 824 nets rerouted (R5: 126 added, 0 moved)
   * - routed standard cells (own check)
     - 69,115 (R4: 69,213)
     - 69,234
     - 69,353
   * - power at TT, workload
     - 118.2 mW (R4: 118.1)
     - 118.3 mW
     - 118.3 mW
   * - IR drop, VDD / VSS (estimate: bank model)
     - 1.63% / 1.56% (R4: 1.63% / 1.57%)
     - 1.63% / 1.56%
     - 1.63% / 1.56%
   * - insertion at SS, latest pin (own check)
     - 317.2 ps (R4: 321.7 ps, sign-off)
     - 317.1 ps
     - 317.2 ps
   * - port-register skew at SS (sign-off)
     - 24.2 ps (R4: 24.5)
     - 24.2 ps
     - 24.3 ps
   * - worst slew (sign-off, SS)
     - 316.5 ps of 320 (R4: 318.3)
     - 316.5 ps
     - 316.5 ps
   * - coverage, lines and branches
     - 99.8%, 99.5%
     - 100%, 100%
     - 100%, 100%

Setup is 3.4 to 5.4 ps below R4's and R5's: in every configuration the worst path now starts at
``scan_en``, whose paths the ECO stage repairs down to its 15 ps margin in the flow's own view
(+8.9 ps there after the swaps), and sign-off reads them 1.2 ps lower in the base. The database is
not R4's (R6 found that R4's does not come back from its inputs), so no path-by-path comparison
was made. Hold at FF gained 1.3 ps in the base and lost 0.7 ps in revision 1; the worst hold
endpoint is no longer a bank input. Every figure
that rests on a bank pin rests on the typical-only model and is an estimate.

The clock arrival figures of doc/integration.rst were made by ``make clock-arrival`` on these three
databases and their sign-off parasitics (``r8_clock_arrival.txt``); the base's were taken from the
parasitics of R8's first sign-off run, whose figures the second run repeated exactly.

**What R8 is.** One fresh clone, built with ``make signoff`` twice: at ``3a13b4f`` from synthesis
to the base's sign-off, and at ``0745666`` (Makefile and README only; every stage's stamp held)
for the revisions' layouts from revision 1's route on and all nine sign-off steps. It is therefore
not the single clean-checkout run that release 1.0 asks for, though every stage that it kept was
built in that clone at a commit whose flow inputs equal the later one's.
