# Four-state Icarus run: no control output unknown after both resets
import glob
import os
import re
import subprocess
import sys

from cell_models import write_models

source, work = sys.argv[1], sys.argv[2]
checks = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(checks)


def result(passed, text):
    print(f"own-check xprop_reset: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# the RTL with the project's models, or a netlist with the kit's cell models
os.makedirs(work, exist_ok=True)
if os.path.isdir(source):
    package = os.path.join(source, "thf_pkg.sv")
    design_files = [package] + sorted(set(glob.glob(os.path.join(source, "*.sv"))) - {package})
    design_files += sorted(glob.glob(os.path.join(root, "sim", "*.sv")))
    used = f"RTL in {source}"
else:
    if not os.path.exists(source):
        result(False, f"no netlist {source}")
    design_files = [source, os.path.join(root, "sim", "fakeregfile_128x64.sv")]
    design_files += write_models([source], os.path.join(work, "cells"))
    used = f"netlist {source}"

program = os.path.join(work, "xprop_reset.vvp")
compiled = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "xprop_reset_tb",
                           os.path.join(checks, "xprop_reset_tb.sv")] + design_files,
                          capture_output=True, text=True, timeout=1200)
errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
if compiled.returncode != 0 or errors:
    print("\n".join(errors[:20] or compiled.stderr.splitlines()[-20:]))
    result(False, f"Icarus could not compile the {used}")

simulated = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=3600)
with open(os.path.join(work, "xprop_reset.log"), "w") as log:
    log.write(simulated.stdout + simulated.stderr)
outputs = {}
for line in simulated.stdout.splitlines():
    found = re.match(r"OUTPUT (\S+) unknown (\d+) first ([\d.]+)$", line)
    if found:
        outputs[found.group(1)] = (int(found.group(2)), float(found.group(3)))
done = re.search(r"^DONE (\d+) edges$", simulated.stdout, re.M)
if simulated.returncode != 0 or len(outputs) != 16 or not done:
    print(simulated.stdout[-2000:])
    result(False, f"simulation of the {used} ended without a full report (exit {simulated.returncode})")

unknown = [name for name, (count, _) in outputs.items() if count]
for name in unknown:
    count, first = outputs[name]
    print(f"{name}: unknown at {count} edges, first at {first:.3f} ns")
edges = int(done.group(1))
result(not unknown, f"{len(unknown)} of {len(outputs)} control outputs unknown over {edges} clk edges after release, on the {used}")
