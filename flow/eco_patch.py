# Functional ECO on a placed or routed database: the fan-in cones of the registers and outputs that
# the patched netlist changes are copied in, new flops join their clock leaves and scan chains
import argparse
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_logic import (BUFFERS, FLOPS, INVERTERS, MASK, NODES, Database, Graph, Netlist, base_cell,  # noqa: E402
                       cell_functions, db_name, libraries, plain, prove)

INVERTER = "INVx1_ASAP7_75t_L"

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--start-netlist", required=True)
parser.add_argument("--patched-netlist", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--changes", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--limit", type=int, default=300)
parser.add_argument("--fill", default="")
parser.add_argument("--work", required=True)
parser.add_argument("--sdc", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
# slow-corner views for the electrical repair of the patch's own cells
platform = os.environ["PLATFORM_DIR"]
for vt in os.environ["LAYOUT_VT"].split():
    for group in (f"AO_{vt}VT_SS_nldm_211120.lib.gz", f"INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                  f"OA_{vt}VT_SS_nldm_211120.lib.gz", f"SIMPLE_{vt}VT_SS_nldm_211120.lib.gz", f"SEQ_{vt}VT_SS_nldm_220123.lib"):
        design.evalTclString(f"read_liberty {platform}/lib/NLDM/asap7sc7p5t_{group}")
design.evalTclString(f"read_liberty {platform}/lib/NLDM/{os.environ['BANK_MACRO']}.lib")
design.readDb(args.database)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
power = block.findNet("VDD")
ground = block.findNet("VSS")

directions = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        pins = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()}
        pins["__block"] = master.isBlock()
        directions[master.getName()] = pins
library_paths = libraries(os.environ["LAYOUT_VT"].split())
Graph.functions = cell_functions(library_paths)
start = Netlist(args.start_netlist, directions)
patched = Netlist(args.patched_netlist, directions)
layout = Database(block)
print(f"never-written registers, read as 0: {len(start.stuck)} in the start netlist, {len(patched.stuck)} in the "
      f"patched one, {len(layout.stuck)} in the database")
proofs = [0]


def differing(pairs):
    # Names of the pairs (start net, patched net) whose functions differ. Equal structure settles a
    # pair, and so does a difference in simulation; ABC proves the rest equal, or names those that
    # are not, which leave and the rest go back to it.
    different = []
    open_pairs = {}
    for name, (old, new) in pairs.items():
        if start.node(old) == patched.node(new):
            continue
        if start.value(old) != patched.value(new):
            different.append(name)
        else:
            open_pairs[name] = (old, new)
    while open_pairs:
        names = sorted(open_pairs)
        proofs[0] += 1
        failing = prove(f"{args.work}/diff_{proofs[0]}",
                        start, {f"o{i}": open_pairs[name][0] for i, name in enumerate(names)},
                        patched, {f"o{i}": open_pairs[name][1] for i, name in enumerate(names)}, library_paths)
        if not failing:
            break
        for output in failing:
            name = names[int(output.lstrip("o"))]
            different.append(name)
            del open_pairs[name]
    return sorted(different)


# what the patch changes: registers by the function of D, new registers, outputs
start_registers = {name: cell for name, cell in start.registers().items() if name not in start.stuck}
patched_registers = {name: cell for name, cell in patched.registers().items() if name not in patched.stuck}
removed_registers = sorted(set(start_registers) - set(patched_registers))
if removed_registers:
    sys.exit(f"registers removed by the patch are not handled: {' '.join(removed_registers[:10])}")
if set(patched.ports) != set(start.ports):
    sys.exit("the patch changes the ports, which is not handled")
added = sorted(set(patched_registers) - set(start_registers))
common = sorted(set(patched_registers) & set(start_registers))
clocks = differing({name: (start_registers[name][1]["CLK"], patched_registers[name][1]["CLK"]) for name in common})
if clocks:
    sys.exit(f"registers change their clock, which is not handled: {' '.join(clocks[:10])}")
changed = differing({name: (start_registers[name][1]["D"], patched_registers[name][1]["D"]) for name in common})
outputs = differing({port: (port, port) for port, kind in patched.ports.items()
                     if kind == "output" and not port.startswith("scan_out")})
print(f"cone diff: {len(changed)} changed registers, {len(added)} new registers, {len(outputs)} changed outputs, "
      f"{proofs[0]} proofs")
for name in changed:
    print(f"changed register {name}")
for name in added:
    print(f"new register {name}")
for name in outputs:
    print(f"changed output {name}")

# Every signal of the database by its structure and by its simulated function. Where several nets
# carry one, the one with the most loads other than buffers stands for it, so that a port's signal
# is taken behind its port buffer.
representative = {}
by_value = {}
weight = {}
value_weight = {}
insts_before = {}
for inst in block.getInsts():
    insts_before[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    # A never-written register is not a constant source, and a tie in a far corner is no good one:
    # the patch brings its own ties.
    node = layout.node(net)
    if NODES.keys[node][0] == "const":
        continue
    value = layout.value(net)
    loads = 0
    for iterm in net.getITerms():
        if iterm.isInputSignal() and not BUFFERS.match(base_cell(iterm.getInst().getMaster().getName())):
            loads += 1
    score = (loads, any(iterm.isOutputSignal() for iterm in net.getITerms()))
    if node not in representative or score > weight[node]:
        representative[node] = net
        weight[node] = score
    if value not in by_value or score > value_weight[value]:
        by_value[value] = net
        value_weight[value] = score

# the database must hold the start netlist: every register is there, with the same D function
missing = [name for name in start_registers if block.findInst(db_name(name)) is None]
if missing:
    sys.exit(f"registers of the start netlist missing in the database: {' '.join(missing[:10])}")
unlike = [name for name, (master, pins) in start_registers.items()
          if layout.value(block.findInst(db_name(name)).findITerm("D").getNet()) != start.value(pins["D"])]
print(f"start netlist against the database: {len(start_registers)} registers, {len(unlike)} with another D function "
      f"in simulation")
if unlike:
    sys.exit(f"the database does not hold the start netlist: {' '.join(unlike[:10])}")

# edit log
added_insts = []
removed_insts = []
removed_places = {}
reused = []
touched_nets = set()
new_count = [0]


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        touched_nets.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched_nets.add(net.getName())


def new_net():
    while True:
        new_count[0] += 1
        name = f"{args.prefix}_net_{new_count[0]}"
        if block.findNet(name) is None:
            return odb.dbNet_create(block, name)


def new_inst(master_name, reason, name=None):
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"no master {master_name}")
    if name is None:
        while True:
            new_count[0] += 1
            name = f"{args.prefix}_{new_count[0]}"
            if block.findInst(name) is None:
                break
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        sys.exit(f"cannot create {name}")
    inst.findITerm("VDD").connect(power)
    inst.findITerm("VSS").connect(ground)
    added_insts.append((inst, reason))
    return inst


# new flops first: their outputs may be leaves of any cone, their own among them
new_flops = {}
for name in added:
    master, pins = patched_registers[name]
    twin = master.replace("DFFHQN", "SDFH")
    if "sync_stage1" in name or twin == master:
        sys.exit(f"new register {name} ({master}) has no scan twin")
    flop = new_inst(twin, "new register", db_name(name))
    output = new_net()
    flop.findITerm("QN").connect(output)
    touched_nets.add(output.getName())
    representative[NODES.intern(("reg", name, "QN"))] = output
    new_flops[name] = flop

patched_nets = {}
for net, node in patched.memo.items():
    patched_nets.setdefault(node, net)


inverted = {}


def match(roots):
    # Signals of the patched cones that the database already carries: equal in structure, or equal
    # in simulation and then proved by ABC. A failed candidate is opened up and the rest tried again.
    rejected = set()
    while True:
        pending = {}
        visited = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            node = patched.node(net)
            if node in visited or node in representative or node in inverted:
                continue
            visited.add(node)
            kind = patched.describe(net)
            if kind[0] == "through":
                stack.append(kind[1])
                continue
            if kind[0] == "leaf":
                continue
            value = patched.value(net)
            if node not in rejected and value in by_value:
                pending[node] = (net, by_value[value])
                continue
            if node not in rejected and (~value & MASK) in by_value:
                pending[node] = (net, ("not", by_value[~value & MASK]))
                continue
            stack.extend(source for _, source in kind[3])
        if not pending:
            return
        nodes = sorted(pending)
        proofs[0] += 1
        failing = prove(f"{args.work}/match_{proofs[0]}",
                        patched, {f"o{i}": pending[node][0] for i, node in enumerate(nodes)},
                        layout, {f"o{i}": pending[node][1] for i, node in enumerate(nodes)}, library_paths)
        if not failing:
            for node in nodes:
                if isinstance(pending[node][1], tuple):
                    inverted[node] = pending[node][1][1]
                else:
                    representative[node] = pending[node][1]
            print(f"matched {len(nodes)} signals of the patched cones in the database, "
                  f"{sum(isinstance(pending[node][1], tuple) for node in nodes)} of them inverted")
            return
        rejected.update(nodes[int(output.lstrip("o"))] for output in failing)


def realize(net, reason):
    # the database net that carries the patched netlist's signal, built where it is missing
    stack = [net]
    while stack:
        top = stack[-1]
        node = patched.node(top)
        if node in representative:
            stack.pop()
            continue
        if node in inverted:
            gate = new_inst(INVERTER, f"logic of {reason}")
            connect(gate.findITerm("A"), inverted.pop(node))
            output = new_net()
            connect(gate.findITerm("Y"), output)
            representative[node] = output
            stack.pop()
            continue
        kind = patched.describe(top)
        if kind[0] == "through":
            source = kind[1]
            if patched.node(source) in representative:
                representative[node] = representative[patched.node(source)]
                stack.pop()
            else:
                stack.append(source)
            continue
        if kind[0] == "leaf":
            leaf = kind[1]
            if leaf[0] != "const":
                sys.exit(f"signal {top} ({leaf}) has no counterpart in the database")
            cell = "TIEHIx1_ASAP7_75t_L" if leaf[1] else "TIELOx1_ASAP7_75t_L"
            tie = new_inst(cell, f"constant {leaf[1]} for {reason}")
            output = new_net()
            connect(tie.findITerm("H" if leaf[1] else "L"), output)
            representative[node] = output
            stack.pop()
            continue
        _, base, pin, inputs, master = kind
        # an inverter pair of the patched netlist is the signal in front of it
        if INVERTERS.match(base):
            inner = NODES.keys[patched.node(inputs[0][1])]
            if inner[0] == "inv":
                stack[-1] = patched_nets[inner[1]]
                continue
        missing = [source for _, source in inputs if patched.node(source) not in representative]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        gate = new_inst(master, f"logic of {reason}")
        for input_pin, source in inputs:
            connect(gate.findITerm(input_pin), representative[patched.node(source)])
        output = new_net()
        connect(gate.findITerm(pin), output)
        representative[node] = output
    return representative[patched.node(net)]


def sweep(nets):
    # cells whose outputs drive nothing, back through their inputs; nets are held by name, since one
    # may be met again after it is gone
    work = [net.getName() for net in nets if net is not None]
    while work:
        net = block.findNet(work.pop())
        if net is None:
            continue
        if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTermCount():
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            touched_nets.discard(net.getName())
            odb.dbNet_destroy(net)
            continue
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if master.isBlock() or base_cell(master.getName()).startswith(FLOPS + ("ICG",)):
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(any(i.isInputSignal() for i in other.getITerms()) or other.getBTermCount() for other in outputs):
            continue
        inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        removed_insts.append((inst.getName(), master.getName(), "drives nothing after the patch"))
        removed_places[inst.getName()] = (inst.getLocation(), inst.getOrient())
        touched_nets.update(inputs)
        output_names = [other.getName() for other in outputs]
        odb.dbInst_destroy(inst)
        for name in output_names:
            other = block.findNet(name)
            if other is not None and other.getITermCount() == 0 and other.getBTermCount() == 0:
                touched_nets.discard(name)
                odb.dbNet_destroy(other)
        work.extend(inputs)


# changed and new registers take their patched D cones
match([patched_registers[name][1]["D"] for name in changed + added] + outputs)
freed = []
for name in changed + added:
    d_net = realize(patched_registers[name][1]["D"], name)
    flop = block.findInst(db_name(name))
    old = flop.findITerm("D").getNet()
    if old is not None and old.getId() == d_net.getId():
        continue
    connect(flop.findITerm("D"), d_net)
    freed.append(old)

# changed outputs: the port's last buffer takes the new signal
for port in outputs:
    signal = realize(port, f"output {port}")
    bterm = block.findBTerm(port)
    net = bterm.getNet()
    while True:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not BUFFERS.match(base_cell(driver.getInst().getMaster().getName())):
            break
        upstream = driver.getInst().findITerm("A").getNet()
        if layout.node(upstream) != layout.node(net) or len([i for i in upstream.getITerms() if i.isInputSignal()]) > 1:
            break
        net = upstream
    if driver is not None and BUFFERS.match(base_cell(driver.getInst().getMaster().getName())):
        old = driver.getInst().findITerm("A").getNet()
        connect(driver.getInst().findITerm("A"), signal)
        freed.append(old)
    else:
        sys.exit(f"output {port} has no port buffer")

sweep(freed)


# placement targets: the mean place of each new cell's connections, new neighbours included
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


new_set = {inst.getName() for inst, _ in added_insts}
anchors = {}
neighbours = {}
for inst, _ in added_insts:
    points = []
    others = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if iterm.getMTerm().getName() in ("SE", "SI", "CLK"):
            continue
        if net.getITermCount() > 24:
            continue
        for other in net.getITerms():
            other_inst = other.getInst()
            if other_inst.getName() == inst.getName():
                continue
            if other_inst.getName() in new_set:
                others.append(other_inst.getName())
            elif other_inst.isPlaced():
                points.append(centre(other_inst))
    anchors[inst.getName()] = points
    neighbours[inst.getName()] = others
core = block.getCoreArea()
middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
target = {}
for name, points in anchors.items():
    target[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else middle
for _ in range(40):
    for name in target:
        points = anchors[name] + [target[other] for other in neighbours[name]]
        if points:
            target[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# clock sources: the leaf nets below a clock gate or a clock port, and the flops on them
def leaf_nets(source):
    leaves = []
    seen = set()
    work = [source]
    while work:
        net = work.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        flops = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and not iterm.isClocked():
                continue
            inst = iterm.getInst()
            base = base_cell(inst.getMaster().getName())
            if base.startswith(("DFF", "SDF")) and iterm.getMTerm().getName() == "CLK":
                flops = True
            elif BUFFERS.match(base) or INVERTERS.match(base):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    work.append(output.getNet())
        if flops:
            leaves.append(net)
    return leaves


def clock_source(name):
    clock = patched_registers[name][1]["CLK"]
    leaf = NODES.keys[patched.node(clock)]
    if leaf[0] == "gate":
        gate = block.findInst(db_name(leaf[1]))
        if gate is None:
            sys.exit(f"clock gate {leaf[1]} of {name} is not in the database")
        return gate.findITerm("GCLK").getNet(), leaf[1]
    if leaf[0] == "port":
        return block.findBTerm(leaf[1]).getNet(), leaf[1]
    sys.exit(f"register {name} has a clock that is neither a gate nor a port: {leaf}")


def scan_successor(net):
    # The pin on this flop's QN net that leads to the next SI (or scan_out) and to nothing else,
    # found through buffers: the hold buffers of the shift path stay with the path.
    def ends(start):
        found = []
        work = [start]
        while work:
            current = work.pop()
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm.getName()))
                else:
                    found.append(("other", bterm.getName()))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                base = base_cell(inst.getMaster().getName())
                if iterm.getMTerm().getName() == "SI":
                    found.append(("si", inst.getName()))
                elif BUFFERS.match(base) and inst.findITerm("Y").getNet() is not None:
                    work.append(inst.findITerm("Y").getNet())
                else:
                    found.append(("other", inst.getName()))
        return found

    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            return iterm
        inst = iterm.getInst()
        if BUFFERS.match(base_cell(inst.getMaster().getName())) and inst.findITerm("Y").getNet() is not None:
            reached = ends(inst.findITerm("Y").getNet())
            scan = [end for end in reached if end[0] in ("si", "port")]
            if scan and len(scan) == len(reached):
                return iterm
            if scan:
                sys.exit(f"the shift path from {net.getName()} shares a buffer with other loads")
    return None


for name, flop in new_flops.items():
    source, source_name = clock_source(name)
    leaves = leaf_nets(source)
    if not leaves:
        sys.exit(f"no clock leaf below {source_name} for {name}")
    place = target[flop.getName()]

    def driver_place(net):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        return centre(driver.getInst()) if driver is not None else middle

    leaf = min(leaves, key=lambda net: distance(driver_place(net), place))
    connect(flop.findITerm("CLK"), leaf)

    # scan: after the nearest flop of the same clock source
    peers = []
    for net in leaves:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if (iterm.getMTerm().getName() == "CLK" and inst.getName() not in new_set
                    and base_cell(inst.getMaster().getName()).startswith("SDF")):
                peers.append(inst)
    if not peers:
        sys.exit(f"no scan flop on {source_name} beside which {name} could join a chain")
    neighbour = min(peers, key=lambda inst: distance(centre(inst), place))
    connect(flop.findITerm("SE"), neighbour.findITerm("SE").getNet())
    neighbour_out = neighbour.findITerm("QN").getNet()
    successor = scan_successor(neighbour_out)
    if successor is None:
        sys.exit(f"{neighbour.getName()} has no shift path to follow")
    connect(successor, flop.findITerm("QN").getNet())
    connect(flop.findITerm("SI"), neighbour_out)
    print(f"new register {name}: clock leaf {leaf.getName()} of {source_name}, scan after {plain(neighbour.getName())}")


# A gate that the patch frees is used again where a new gate of the same cell would land within
# REUSE_UM of it. It keeps its name and place, and only its connections change, so the layout's
# base layers stay as they were there. A reused gate keeps its size too, so a gate with more than
# REUSE_LOADS loads stays new, where repair can size and buffer it: ECO 1's insert decision drives 35.
REUSE_UM = 10.0
REUSE_LOADS = 4


def load_count(inst):
    return sum(1 for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
               for other in iterm.getNet().getITerms() if other.isInputSignal())


candidates = []
for inst, reason in added_insts:
    if not reason.startswith(("logic of", "constant")) or load_count(inst) > REUSE_LOADS:
        continue
    for name, master_name, _ in removed_insts:
        if master_name != inst.getMaster().getName():
            continue
        (x, y), _ = removed_places[name]
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        gap = distance(target[inst.getName()], (x + width / 2, y + height / 2)) / dbu
        if gap <= REUSE_UM:
            candidates.append((gap, inst.getName(), name))
taken_new = set()
taken_old = set()
for gap, new_name, old_name in sorted(candidates):
    if new_name in taken_new or old_name in taken_old:
        continue
    taken_new.add(new_name)
    taken_old.add(old_name)
    inst = block.findInst(new_name)
    (x, y), orient = removed_places[old_name]
    reason = next(reason for other, reason in added_insts if other.getName() == new_name)
    inst.rename(old_name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    reused.append((inst, reason, gap))
added_insts = [(inst, reason) for inst, reason in added_insts if inst.getName() not in taken_old]
removed_insts = [entry for entry in removed_insts if entry[0] not in taken_old]
new_set = {inst.getName() for inst, _ in added_insts}
print(f"reused {len(reused)} freed gates in place")

# The copied cells keep the drive of the synthesized netlist, which has no buffers yet: one of ECO 1's
# insert decisions drove 35 loads from a NAND2x1 at 570 ps of slew. The patch's own cells and nets get
# the flow's electrical repair at the slow corner, with every other instance and net held.
for inst, _ in added_insts:
    x, y = target[inst.getName()]
    x = min(max(int(x - inst.getMaster().getWidth() / 2), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(int(y - inst.getMaster().getHeight() / 2), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
design.evalTclString(f"read_sdc {args.sdc}")
design.evalTclString("set_propagated_clock [all_clocks]")
design.evalTclString(f"source {platform}/setRC.tcl")
design.evalTclString(f"set_dont_use {{{os.environ['DONT_USE_CELLS']}}}")
held_insts = {}
for inst in block.getInsts():
    if inst.getName() not in new_set:
        held_insts[inst.getName()] = inst.isDoNotTouch()
        inst.setDoNotTouch(True)
own_nets = set()
for inst, _ in added_insts + [(inst, reason) for inst, reason, _ in reused]:
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            own_nets.add(iterm.getNet().getName())
held_nets = {}
for net in block.getNets():
    if net.getName() not in own_nets:
        held_nets[net.getName()] = net.isDoNotTouch()
        net.setDoNotTouch(True)
design.evalTclString("estimate_parasitics -placement")
design.evalTclString(f"repair_design -slew_margin {os.environ.get('SLEW_MARGIN_PCT', '10')}")
design.evalTclString("report_worst_slack -max -digits 1")
design.evalTclString(f"repair_timing -setup -setup_margin {os.environ.get('SETUP_MARGIN_PS', '0')} -skip_pin_swap "
                     "-skip_gate_cloning -max_passes 20")
design.evalTclString("report_worst_slack -max -digits 1")
for inst in block.getInsts():
    if inst.getName() in held_insts:
        inst.setDoNotTouch(held_insts[inst.getName()])
for net in block.getNets():
    if net.getName() in held_nets:
        net.setDoNotTouch(held_nets[net.getName()])

# buffers of the repair take the patch's prefix
for inst in block.getInsts():
    name = inst.getName()
    if name in new_set or name in insts_before:
        continue
    while True:
        new_count[0] += 1
        renamed = f"{args.prefix}_{new_count[0]}"
        if block.findInst(renamed) is None:
            break
    inst.rename(renamed)
    inst.setPlacementStatus("PLACED")
    added_insts.append((inst, "buffer of the patch's own net"))
    new_set.add(renamed)
for inst, _ in added_insts:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched_nets.add(iterm.getNet().getName())

# Placement: the fill goes, every other instance is locked, and the new cells are legalized from
# their places into free sites; the fill that the new cells leave room for comes back as it was.
fill_masters = set(args.fill.split())
fill = []
for inst in list(block.getInsts()):
    if inst.getMaster().getName() in fill_masters:
        fill.append((inst.getName(), inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                     inst.getPlacementStatus()))
        odb.dbInst_destroy(inst)
statuses = {}
for inst in block.getInsts():
    if inst.getName() in new_set:
        continue
    statuses[inst.getName()] = inst.getPlacementStatus()
    if inst.getPlacementStatus() not in ("NONE", "UNPLACED"):
        inst.setPlacementStatus("LOCKED")
if added_insts:
    design.evalTclString("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in statuses:
        inst.setPlacementStatus(statuses[inst.getName()])

occupied = []
for inst, _ in added_insts:
    box = inst.getBBox()
    occupied.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
fill_removed = []
for name, master_name, (x, y), orient, status in fill:
    master = db.findMaster(master_name)
    box = (x, y, x + master.getWidth(), y + master.getHeight())
    if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] for other in occupied):
        fill_removed.append((name, master_name))
        continue
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    for pin, net in (("VDD", power), ("VSS", ground)):
        if inst.findITerm(pin) is not None:
            inst.findITerm(pin).connect(net)

# nothing else may have moved or changed
moved = []
for inst in block.getInsts():
    before = insts_before.get(inst.getName())
    if before is None or inst.getName() in new_set:
        continue
    if (inst.getMaster().getName(), inst.getLocation(), inst.getOrient()) != before:
        moved.append(inst.getName())
unplaced = [inst.getName() for inst, _ in added_insts if not inst.isPlaced()]
if unplaced:
    sys.exit(f"new cells left unplaced: {' '.join(unplaced[:10])}")

# change list
nets = sorted(name for name in touched_nets if block.findNet(name) is not None)
with open(args.changes, "w") as changes:
    changes.write(f"# {args.prefix}: {len(changed)} changed registers, {len(added)} new registers, "
                  f"{len(outputs)} changed outputs\n")
    for name in changed:
        changes.write(f"register\tchanged\t{name}\n")
    for name in added:
        changes.write(f"register\tnew\t{name}\n")
    for name in outputs:
        changes.write(f"output\tchanged\t{name}\n")
    for inst, reason in added_insts:
        x, y = inst.getLocation()
        changes.write(f"added\t{inst.getName()}\t{inst.getMaster().getName()}\t{x / dbu:.3f}\t{y / dbu:.3f}\t{reason}\n")
    for name, master_name, reason in removed_insts:
        changes.write(f"removed\t{name}\t{master_name}\t{reason}\n")
    for inst, reason, gap in reused:
        changes.write(f"reused\t{inst.getName()}\t{inst.getMaster().getName()}\t{gap:.2f}\t{reason}\n")
    for name in moved:
        changes.write(f"moved\t{name}\n")
    for name, master_name in fill_removed:
        changes.write(f"fill\t{name}\t{master_name}\tmakes room for a new cell\n")
    for name in nets:
        changes.write(f"net\t{name}\n")
    changes.write(f"# added {len(added_insts)}, removed {len(removed_insts)}, reused {len(reused)}, moved {len(moved)}, "
                  f"fill removed {len(fill_removed)}, nets to route {len(nets)}\n")
print(f"added {len(added_insts)}, removed {len(removed_insts)}, reused {len(reused)}, moved {len(moved)}, fill removed {len(fill_removed)}, "
      f"nets to route {len(nets)}")

if moved:
    sys.exit(f"instances moved that the patch does not own: {' '.join(moved[:10])}")
if len(added_insts) + len(moved) > args.limit:
    sys.exit(f"the patch adds or moves {len(added_insts) + len(moved)} instances, over the limit of {args.limit}")
design.writeDb(args.output)
