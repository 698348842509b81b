#!/usr/bin/env python3
# Numbers the internal nets of a Yosys netlist in the order of their first use, in place.
#
# Yosys gives a netlist the same cells, instance names and connections from run to run, but numbers
# its internal nets (_NNNNNN_) in an order that changes between runs of one script on one input. The
# database that the floorplan reads keeps the nets in the netlist's order, and placement then differs.
# This script keeps the set of net names and gives them out again in the order in which the cells,
# whose order and names are stable, first use the nets, so that one input gives one file.
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: net_order.py NETLIST.v")
path = sys.argv[1]
with open(path) as file:
    lines = file.read().split("\n")

private = re.compile(r"(?<![A-Za-z0-9_$\\.\[])_([0-9]{6,})_(?![A-Za-z0-9_$])")
declaration = re.compile(r"^  wire _([0-9]{6,})_;$")
instance = re.compile(r"^  [A-Za-z0-9_]+ (\S+) \($")

modules = sum(1 for line in lines if line.startswith("module "))
if modules != 1:
    sys.exit(f"{path}: {modules} modules, where one flat module was expected")

declared = []
for line in lines:
    found = declaration.match(line)
    if found:
        declared.append(found.group(1))
if not declared:
    sys.exit(f"{path}: no internal net declared")
if len(set(declared)) != len(declared):
    sys.exit(f"{path}: an internal net is declared twice")
declared_set = set(declared)

# the order of first use, in connections only: declarations and instance names are left out
used = []
seen = set()
for number, line in enumerate(lines, 1):
    if declaration.match(line):
        continue
    if line.startswith("module "):
        continue
    head = instance.match(line)
    if head:
        if not private.fullmatch(head.group(1)) and head.group(1).startswith("_") and head.group(1).endswith("_"):
            sys.exit(f"{path}:{number}: unexpected instance name {head.group(1)}")
        continue
    if line.lstrip().startswith("wire ") or line.lstrip().startswith("input ") or line.lstrip().startswith("output "):
        if private.search(line):
            sys.exit(f"{path}:{number}: an internal net in a declaration that is not a single wire: {line.strip()}")
        continue
    for found in private.finditer(line):
        name = found.group(1)
        if name not in declared_set:
            sys.exit(f"{path}:{number}: _{name}_ is used but not declared")
        if name not in seen:
            seen.add(name)
            used.append(name)

# new names: the same set of numbers, sorted, handed out in order of first use; unused nets last
targets = sorted(declared, key=int)
unused = sorted(declared_set - seen, key=int)
mapping = {old: new for old, new in zip(used + unused, targets)}


def rename(found):
    return "_" + mapping[found.group(1)] + "_"


out = []
declarations = []
first_declaration = None
for line in lines:
    found = declaration.match(line)
    if found:
        if first_declaration is None:
            first_declaration = len(out)
            out.append(None)
        declarations.append(mapping[found.group(1)])
        continue
    head = instance.match(line)
    if head:
        out.append(line)
        continue
    out.append(private.sub(rename, line))
out[first_declaration:first_declaration + 1] = [f"  wire _{name}_;" for name in sorted(declarations, key=int)]

with open(path + ".new", "w") as file:
    file.write("\n".join(out))
os.replace(path + ".new", path)
print(f"net_order: {len(used)} internal nets renumbered by first use, {len(unused)} unused")
