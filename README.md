# Meshwork-THF

Meshwork-THF is the occlusion-aware temporal hole filler of a multi-view display processor. It takes
16 x 16 pixel tiles at two pixels a cycle, keeps a background model of each view in the frame buffer,
caches a 48 x 32 pixel window of it in twelve 1R1W SRAM banks, and fills every hole either from the
background or from the nearest valid pixel of its tile row. It is one flat ASAP7 block, `meshwork_thf`,
closed at 943 ps (1.06 GHz).

![Routed layout](runs/meshwork_thf_route.png)

The picture is the routed base of run R12 (runs/r12_release.rst), whose figures the table gives;
R11 built the same database, hash for hash: twelve `fakeregfile_128x64` banks in six facing pairs
across the upper part of the core under the link pins of the north edge, pixels in at the west edge
and out at the east, drawn up to M4.

## Status

**Release 1.0 is commit `b0edc90`, shown by run R12: one `make signoff` in a fresh clone of that
commit, with a build folder that started empty, gave SIGNOFF PASS for `meshwork_thf`,
`meshwork_thf_eco1` and `meshwork_thf_eco2` in `signoff run` and in `signoff run --release`, and
every own check passed on each (6 of 6).** Release 1.0 is revision 2 (doc/interface.rst, Revisions);
the base and revision 1 are its earlier states on the same routed database.

R12 (runs/r12_release.rst) ran `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record`
from 07:34 to 13:15 UTC on 2026-12-26: the layouts took 3 hours 28 minutes, and the six sign-off
runs, one at a time under the lock of `3c2f2a7`, 2 hours 13 minutes. Its make printed:

```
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
```

The bench of `1f04893` ends its `ring` run with snapshots and commits at four slower `clk` periods
(runs/m1_mutants.rst). Run R13 (runs/r13_bench.rst) built R12's three databases again, hash for hash,
and with that bench `signoff run` and `signoff run --release` gave SIGNOFF PASS for each configuration,
with R12's figures. R13 was not one `make signoff` of a clean checkout, and its own checks were not
run again.

The mover holds a `FLUSH` back until every tile whose first beat was accepted before it has passed
the lanes (`5c39ca9`), and the bench's run `flush` fails on the mover before that commit (`eae0699`,
with four flushes during one reload since `6ca610d`). The ECO stage's repeater (`d7f2c68`) takes
three loads of the one net whose slew failed R10 (worst signal slew 318.9 ps at SS, against 320),
and revision 1's hold repair (`21a70ae`) puts one delay cell in front of the flop that failed R10's
revision 2. R11, a clone of `4ab514b` with the same flow and design inputs, had signed off the same
three databases, but one of its sign-off steps was ended by the kernel for want of memory when two
ran side by side (runs/r11_release.rst); since `3c2f2a7` only one runs at a time.

The build repeats at one commit: synthesis numbers its internal nets by first use
(flow/net_order.py), and two clones of `4bc48d5` built to detailed placement gave the same
instances, cells, places and connections (runs/r6_repeat.txt); the clean clones of R7 and R8 gave
one detailed-routed base, wires included (runs/r7_repeat.txt). R9 to R12 gave the same netlist
checksum, R10, R11 and R12 the same detailed-routed base, and R11 and R12 (clones of two commits
with equal flow inputs) the same final databases of the base and both revisions, wires included
(runs/r12_repeat.txt), and equal sign-off figures (runs/signoff.csv is unchanged by R12's
recording). The revisions' [frozen] except lists are written at build time from each patch's change
list.

The compact derivative `meshwork_thf_compact` (revision 2's function on a 3:2 die of 20,577.7 um²,
a quarter smaller) has its outline fixed at 175.608 x 117.180 um (63.06% starting utilization) after
trials C1 and C2 (runs/c1_compact_trials.rst), which reached global route with no overflow and an IR
estimate under 2.5% on each rail. Its first detailed route, run beside R7, was ended by the kernel
to keep memory for R7; the second routed C2 with 0 violations, and its ECO stage brought setup to
+15.2 ps in the flow's view, but 41 loads of one 56-load net stay over the 320 ps slew limit (384 ps
at SS), which the threshold-swap ECO cannot mend. Its first sign-off run fails electrical on those
pins and record (no recording run yet), with the other 27 checks passing (setup +26.3 ps at SS,
hold +1.9 ps at FF, IR 1.53% and 1.12%: runs/c1_compact_trials.rst). It is not signed off, so
release 1.1 is not declared.

The RTL was frozen at commit `cac8b8c` and changed since only where a report asked for it
(doc/plan.rst, RTL freeze).

| Target (specification) | Limit | Measured, base and revisions | Run, commit | Compact derivative (trials C1, C2) |
|---|---|---|---|---|
| Core clock | 943 ps | setup +9.3 / +6.9 / +8.6 ps at SS, hold +3.5 / +3.0 / +3.1 ps at FF (base / revision 1 / revision 2; sign-off, extracted; the revisions' worst hold ends at a bank's write-data pin: estimate) | R12, b0edc90 (R11 the same) | setup +5.4 ps, hold +3.7 ps in the flow's timing after global route (C2; not extracted, not signed off) |
| Throughput | 128 cycles a tile | 128 cycles (`bench_tile_cycles`), each configuration | R12 | the same RTL and bench as revision 2, whose run gave 128 cycles (R12); not run under the derivative's configuration |
| Size | at most 70,000 routed standard cells (corrected from the estimate of 48,000) | 63,155 / 63,427 / 63,935 synthesized (sign-off's count); 68,691 / 68,813 / 68,939 routed (2,095 HB delay cells in the base) | R12 | 63,742 synthesized; 657 + 184 hold cells by global route (C1) |
| Outline | 3:2, from 46% starting utilization | die 202.878 x 135.270 um (27,443.3 um²); 46.84% on the scan netlist | R12 | die 175.608 x 117.180 um (20,577.7 um², at most 20,582.5), 3:2; 63.06% on the scan netlist (its own target, doc/plan.rst) |
| Insertion delay | at most 350 ps | 335.8 / 337.2 / 337.2 ps at the latest bank clock pin (own check, SS; bank pin: estimate) | R12 | not measured |
| Port-register skew | 5% of the period | 35.5 / 36.5 / 36.4 ps at SS from the mean, none of 10,988 / 11,018 / 11,029 port registers over 47.15 ps | R12 | not measured |
| SLVT share | at most 28% of cells | 4.11% / 4.11% / 4.10% of cells on the routed design | R12 | not measured |
| Static IR drop | at most 3% per rail | 1.57% on VDD, 1.56% on VSS in each configuration (bank currents from their typical-only model: estimate) | R12 | 1.75% on VDD, 2.34% on VSS, OpenROAD's estimate on the tree database (C2), not sign-off's |
| Coverage | 90% of lines and branches | 99.8% and 99.5% (base), 100% and 100% (both revisions) | R12 | the same RTL and bench as revision 2; not run under the derivative's configuration |
| ECO reserves | G stage keeps about 50 ps | depth gate +179.7 / +170.2 ps (lanes 0 / 1) in the base, +162.3 / +147.9 ps in revision 1, +162.0 / +149.8 ps in revision 2; fill select +346.9 / +396.0, +331.3 / +384.4 and +292.0 / +319.2 ps (SS, sign-off parasitics; runs/r12_eco_paths.txt) | R12 | not needed: both ECOs are in its RTL |
| ECO 1 (revision 1) | at most 300 instances added or moved | 179 added (178 by the patch, of which 127 freed gates reused in place, and 1 hold delay cell), 57 removed, 0 moved | R12 | in its RTL |
| ECO 2 (revision 2) | at most 300 instances added or moved | 140 added (40 reused), 14 removed, 0 moved | R12 | in its RTL |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `thf_pkg.sv` holds the sizes and formats |
| sim/ | simulation models of the 1R1W bank macro and of the ASAP7 clock gate |
| model/ | Python reference model and the Murphi models of the lanes and the links |
| tb/ | self-checking top-level testbench (Verilator) |
| tests/ | case generator, generated cases (tests/cases), model unit tests |
| constraints/ | SDC by mode (`func`, `shift`), clocks, interfaces and crossings |
| flow/ | synthesis, floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing and GDS scripts |
| checks/ | the project's own checks of what sign-off does not measure |
| eco/ | the two ECOs as RTL and bench patches, each revision's design description, and its make rules |
| signoff/ | sign-off configurations of the base, both revisions and the compact derivative, and the locked limits |
| doc/ | plan, interface, integration notes and design-review table (reStructuredText) |
| runs/ | run table, run records and report excerpts |

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: the reference model's unit tests, `signoff run signoff/meshwork_thf.toml --only
lock,design,bench,coverage,mutants`, the lock, design and bench checks of each revision on its
patched copy, the compact derivative's lock check, the outline check of the base's and the
derivative's floorplan settings (flow/check_outline.py) and the same check on a damaged copy of each,
which must fail, the flow through global placement with its own checks
(unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies, and
flow/check_floorplan.py against the floorplan and scan targets), `signoff run --early` on the placed
database, and the floorplan check on a damaged copy, which must fail.

`make signoff` builds the whole design from the checkout (synthesis, floorplan, scan, placement, clock
trees, global and detailed routing, an ECO stage that repairs setup and slew on the routed database by
swapping LVT cells for their SLVT twins on extracted parasitics, which keeps every wire, puts a
repeater halfway along any net whose wire still leaves a load over the slew limit, and mends the
few endpoints that routing leaves under the hold margin with a delay cell each, routed incrementally,
then fill and GDS; about two hours at eight threads), and builds each revision's layout from the
database before it. In R12 the whole make, three layouts and nine sign-off steps, took 5 hours 41
minutes at `FLOW_THREADS=8 SIGNOFF_THREADS=7`. The compact derivative joins only when asked for (`SIGNOFF_TARGETS='base eco1 eco2
compact'`), in a make of its own beside the base (`COMPACT_THREADS`, six by default). Each
configuration then gets `signoff run` with every group in both modes,
`make own-checks` on its database and `signoff run --release`; the chains run side by side
(`SIGNOFF_JOBS`, two; no two detailed routing sessions of 20 to 28 GB run at once, whichever make
starts them, the sign-off steps start only once every layout is built, and no two `signoff run`
steps run at once (`SIGNOFF_LOCK`), only an own check beside one, so that the run fits 47 GB),
every step writes its verdict to build/signoff/status/, and the last lines
list them all. `SIGNOFF_ARGS=--record` renews runs/signoff.csv in the first runs, which the release
runs then compare with. The own checks each print one line `own-check NAME: PASS|FAIL` with its figures: a
scan shift simulation of all nine chains in Icarus on the netlist written from the routed database,
with chain lengths and inversions traced in the database; a four-state Icarus run in which no valid,
ready or last output is unknown after both resets (on the synthesized netlist, since Icarus does not
read the RTL's named assignment patterns); the clock insertion delay at SS against 350 ps; the SLVT
share against 28%; the starting utilization and 3:2 outline of the scan netlist; and the routed instance
count against the planned 70,000. They use the kit's cell models, renamed at run time for the flavours
in use, and copy nothing into the repository. A check that cannot run fails, and `make own-checks-bad`
runs each on a damaged input and fails unless every one fails. `make check-reset-sync` checks the
reset synchronizers' structure in the synthesized netlist.

Other targets: `make bench` (all bench runs locally), `make model` (the Murphi models, outside CI;
needs Debian's rumur), `make synth`, `make place`, `make cts`, `make route` (through detailed routing),
`make eco` (through the ECO stage), `make gds`, `make route-report`, `make route-image`, `make
eco-paths` (setup slack where the ECOs land), `make eco-sources`, `make eco-synth`, `make
eco-layout` (the revisions), `make eco-except` (their [frozen] except lists, written at build time from each patch's change list
into build/ecoN/layout/frozen_except.toml, which the revision's configuration includes), `make
clock-arrival` (clock arrival at the pixel and link port registers and at every clock pin, a session
for each corner, on a routed database and the sign-off run's parasitics), `make region-report` and
`make ir-report` (density of each floorplan region and OpenROAD's IR estimate, for the derivative's
trials), `make check-outline`, and `make views` (hand-off views of the base, both revisions and the
derivative, see doc/integration.rst). `FLOW_VARIANT=compact` on any flow target builds the compact
derivative in build/meshwork_thf_compact. Each stage keeps a stamp of its inputs'
checksums and settings and runs again only when they change.

## Tools

The flow needs OpenROAD, Yosys with read_slang, Verilator 5, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
configured in signoff/meshwork_thf.toml. Only its SIGNOFF PASS counts as signed off.
