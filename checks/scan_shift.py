# Scan shift simulation of every chain, lengths and inversions traced in the database
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

checks = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, checks)
from cell_models import write_models

database, work = sys.argv[1], sys.argv[2]
netlist = sys.argv[3] if len(sys.argv) > 3 else os.path.join(work, "scan_netlist.v")
chains = 9


def result(passed, text):
    print(f"own-check scan_shift: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


if not os.path.exists(database):
    result(False, f"no database {database}")
os.makedirs(work, exist_ok=True)
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


def scan_ends(net, inverted):
    # SI pins and scan_out ports behind buffers and inverters, with the inversion on the way
    ends = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            ends.append((iterm, inverted))
        elif master.startswith(("BUF", "HB", "INV")):
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                ends.extend(scan_ends(output.getNet(), inverted ^ master.startswith("INV")))
    ends.extend((bterm, inverted) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return ends


# chains traced from scan_in[i] over SI and QN to scan_out[i]
lengths = []
parities = []
for index in range(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        result(False, f"chain {index} has no scan_in net")
    net = scan_in.getNet()
    length = 0
    inverted = False
    while True:
        ends = [(end, flip) for end, flip in scan_ends(net, inverted)
                if isinstance(end, odb.dbITerm) or end.getName().startswith("scan_out[")]
        if len(ends) != 1:
            result(False, f"chain {index} forks or stops after {length} flops ({len(ends)} scan loads)")
        end, inverted = ends[0]
        if isinstance(end, odb.dbBTerm):
            if end.getName() != f"scan_out[{index}]":
                result(False, f"chain {index} ends at {end.getName()}")
            break
        flop = end.getInst()
        if not flop.getMaster().getName().startswith("SDFH") or flop.findITerm("QN").getNet() is None:
            result(False, f"chain {index} enters {flop.getName()} ({flop.getMaster().getName()}) without a scan output")
        length += 1
        inverted = not inverted
        net = flop.findITerm("QN").getNet()
    lengths.append(length)
    parities.append(int(inverted))
    print(f"chain {index}: {length} flops, {'inverting' if inverted else 'non-inverting'}")

if len(sys.argv) <= 3:
    design.evalTclString(f"write_verilog {netlist}")
if not os.path.exists(netlist):
    result(False, f"no netlist {netlist}")

# Icarus on the netlist with the kit's cell models and the project's bank model
models = write_models([netlist], os.path.join(work, "cells"))
program = os.path.join(work, "scan_shift.vvp")
compile_command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb",
                   os.path.join(checks, "scan_shift_tb.sv"), os.path.join(os.path.dirname(checks), "sim", "fakeregfile_128x64.sv"), netlist] + models
compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=1200)
errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
if compiled.returncode != 0 or errors:
    print("\n".join(errors[:20] or compiled.stderr.splitlines()[-20:]))
    result(False, "Icarus could not compile the netlist")

arguments = [f"+length{i}={lengths[i]}" for i in range(chains)] + [f"+parity{i}={parities[i]}" for i in range(chains)]
simulated = subprocess.run(["vvp", "-n", program] + arguments, capture_output=True, text=True, timeout=3600)
with open(os.path.join(work, "scan_shift.log"), "w") as log:
    log.write(simulated.stdout + simulated.stderr)
reports = {}
for line in simulated.stdout.splitlines():
    found = re.match(r"CHAIN (\d+) length (\d+) parity (\d+) compared (\d+) misses (\d+) first_miss (-?\d+)$", line)
    if found:
        reports[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
if simulated.returncode != 0 or sorted(reports) != list(range(chains)) or "DONE" not in simulated.stdout:
    print(simulated.stdout[-2000:])
    result(False, f"simulation ended without a report for every chain (exit {simulated.returncode})")

failed = []
for index in range(chains):
    length, parity, compared, misses, first_miss = reports[index]
    verdict = "pass" if misses == 0 else f"FAIL, {misses} misses from cycle {first_miss}"
    print(f"chain {index}: shifted {compared} bits through {length} flops, parity {parity}: {verdict}")
    if misses:
        failed.append(str(index))
figure = f"lengths {' '.join(str(length) for length in lengths)}, parities {''.join(str(parity) for parity in parities)}"
result(not failed, f"{chains - len(failed)} of {chains} chains shift, {figure}" + (f"; chains {' '.join(failed)} fail" if failed else ""))
