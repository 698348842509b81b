#!/usr/bin/env python3
# Writes the [frozen] except list of a revision's sign-off configuration from its patch's change list
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--changes", required=True, help="6_0_patch_changes.txt of the revision")
parser.add_argument("--config", required=True, help="signoff/meshwork_thf_ecoN.toml")
parser.add_argument("--check", action="store_true", help="fail if the configuration is not up to date")
args = parser.parse_args()

# New flops are new clock-tree sinks, and removed gates are start cells that left their places.
# Both are named exactly, so that any other change to the clock tree or placement still fails.
registers = []
removed = []
with open(args.changes) as changes:
    for number, line in enumerate(changes, 1):
        fields = line.rstrip("\n").split("\t")
        if not fields[0] or fields[0].startswith("#"):
            continue
        if fields[0] == "register" and len(fields) == 3:
            if fields[1] == "new":
                registers.append(fields[2])
        elif fields[0] == "removed" and len(fields) == 4:
            removed.append(fields[1])
        elif fields[0] not in ("register", "added", "moved", "fill", "net", "output", "removed", "reused"):
            sys.exit(f"{args.changes}:{number}: unknown line: {line.strip()}")
        elif fields[0] == "moved":
            sys.exit(f"{args.changes}:{number}: the patch moved a start cell, which the revision may not do")
if not registers and not removed:
    sys.exit(f"{args.changes}: no new register and no removed gate, so the change list is not a patch's")

lines = ["except = ["]
lines += [f'  "{name}",' for name in registers + removed]
lines.append("]")
block = "\n".join(lines)

with open(args.config) as config:
    text = config.read()
pattern = re.compile(r"^except = \[.*?\]$", re.MULTILINE | re.DOTALL)
frozen = text.find("\n[frozen]\n")
found = pattern.search(text, frozen if frozen >= 0 else len(text))
if frozen < 0 or not found:
    sys.exit(f"{args.config}: no except list in a [frozen] table")
updated = text[:found.start()] + block + text[found.end():]

if args.check:
    if updated != text:
        sys.exit(f"{args.config}: the except list does not match {args.changes} (run make eco-except)")
    print(f"{args.config}: except list matches, {len(registers)} new registers and {len(removed)} removed gates")
else:
    with open(args.config, "w") as config:
        config.write(updated)
    print(f"{args.config}: {len(registers)} new registers and {len(removed)} removed gates")
