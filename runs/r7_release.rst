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
