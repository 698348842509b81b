R13: the slower-clock handshakes on release 1.0's databases
===========================================================

``1f04893`` adds snapshots and commits at four slower ``clk`` periods to the ``ring`` run
(runs/m1_mutants.rst, last section) and changes nothing else that the flow reads. R13 checks that the
full sign-off still passes with that bench, on the databases of release 1.0.

A clone of ``3bab5b3``, whose flow and design inputs are those of ``b0edc90``, built the three layouts
with ``make -j2 gds eco1-layout eco2-layout FLOW_THREADS=8`` from 07:32 to 10:39 UTC on 2026-12-27
(3 hours 7 minutes), under a build folder that started empty. flow/db_digest.py then gave the
detailed-routed base and the three final databases the same instances, places, nets, connections and
wires as R12, hash for hash (runs/r13_repeat.txt).

The clone was then moved to ``1f04893``, and ``make eco-sources`` renewed the revisions' patched
copies, so that each revision's bench is the new one with its patch applied. ``signoff run`` and then
``signoff run --release`` ran for each configuration at ``-j 10``, one at a time, from 10:40 to 11:56.
Each took 12 to 13 minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run``
     - ``--release``
     - bench
     - gatesim
     - mutants (all, control)
   * - ``meshwork_thf``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - 14 of 14
     - 20 of 20
     - 30 of 30, 19 of 20
   * - ``meshwork_thf_eco1``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - 15 of 15
     - 22 of 22
     - 30 of 30, 19 of 20
   * - ``meshwork_thf_eco2``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - 16 of 16
     - 24 of 24
     - 30 of 30, 19 of 20

Every gate-level run of ``ring``, on the synthesized and the final netlist and from each of the four
start states, passed with the new phase. The record check compared each configuration's figures with
runs/signoff.csv and found them equal: setup +9.3 / +6.9 / +8.6 ps at SS, hold +3.5 / +3.0 / +3.1 ps
at FF, power 118.2 / 118.3 / 118.3 mW. The control survivor is the held snapshot of
runs/m1_mutants.rst, numbered 95 in this draw.

Not run: the own checks, which read no file that changed, and one ``make signoff`` of ``1f04893`` from
a clean checkout. That make would also build the revisions' synthesis again, since their stamps
include the bench, but synthesis reads no bench file. The base's 29 passed checks include record,
because the configuration finds runs/signoff.csv; R12's full runs were started with ``--record``,
which leaves that check out.
