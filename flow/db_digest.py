# Digest of a database, to compare two builds of one commit: run with openroad -python -exit
# flow/db_digest.py DB.odb. Each line gives a count and a SHA-256 over the sorted items:
#   instances: name and cell; places: name, location, orientation and placement status;
#   nets: name and its pins (instance/pin and ports); wires: each net's wire encoding, where routed.
import hashlib
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: db_digest.py DB.odb")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    sys.exit(f"{sys.argv[1]}: no block")


def digest(name, items):
    items = sorted(items)
    hashed = hashlib.sha256("\n".join(items).encode()).hexdigest()
    print(f"{name} {len(items)} {hashed}")


insts = list(block.getInsts())
digest("instances", (f"{inst.getName()} {inst.getMaster().getName()}" for inst in insts))
digest("places", (f"{inst.getName()} {inst.getLocation()[0]} {inst.getLocation()[1]} {inst.getOrient()} {inst.getPlacementStatus()}"
                  for inst in insts))
nets = list(block.getNets())


def net_pins(net):
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    pins += [f"port:{bterm.getName()}" for bterm in net.getBTerms()]
    return " ".join(sorted(pins))


digest("nets", (f"{net.getName()} {net_pins(net)}" for net in nets))
# connections without net names: each net as the sorted set of its pins
digest("connections", (net_pins(net) for net in nets))
# each routed net's wire as its raw encoding: opcodes and data words, which name layers, vias and
# coordinates by the database's own numbers
wires = []
for net in nets:
    wire = net.getWire()
    if wire is None:
        continue
    words = " ".join(f"{wire.getOpcode(i)}:{wire.getData(i)}" for i in range(wire.count()))
    wires.append(f"{net.getName()} {words}")
digest("wires", wires)
