#!/usr/bin/env python3
# Lists the memory words of a synthesized netlist whose registers are never written (D is Q)
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]

instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

with open(netlist) as source:
    text = source.read()

drivers = {}
flops = {}
for master, name, body in instance.findall(text):
    pins = {pin_name: net.strip().lstrip("\\") for pin_name, net in pin.findall(body)}
    name = name.lstrip("\\")
    if master.startswith(("INV", "BUF")):
        drivers[pins["Y"]] = (master.startswith("INV"), pins["A"])
    elif master.startswith("DFFHQN"):
        flops[name] = pins
if not flops:
    sys.exit(f"{netlist}: no DFFHQN register, so it is not a netlist of the flow's synthesis")

# A register holds when its D reaches its own QN through an odd number of inverters.
words = set()
plain = []
for name, pins in flops.items():
    net = pins["D"]
    inverted = False
    for _ in range(16):
        if net == pins["QN"]:
            break
        if net not in drivers:
            net = None
            break
        flip, net = drivers[net]
        inverted ^= flip
    if net != pins["QN"] or not inverted:
        continue
    word = re.fullmatch(r"(.+\[\d+\])\[\d+\]", name)
    if word:
        words.add(word.group(1))
    else:
        plain.append(name)
if plain:
    sys.exit(f"{netlist}: never-written registers outside a memory word: {' '.join(sorted(plain)[:10])}")

with open(output, "w") as out:
    for word in sorted(words):
        out.write(word + "\n")
print(f"{len(words)} never-written memory words in {netlist}")
