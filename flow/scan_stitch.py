# Scan chains stitched by clock gate and location: eight on clk, one on ring_clk, each from scan_in[i] to scan_out[i]
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_trace import ClockTrace, driver  # noqa: E402

build = os.environ["FLOW_BUILD"]
core_chains = int(os.environ["SCAN_CHAINS_CLK"])
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_1_global_place.odb")
block = design.getBlock()
db = block.getDataBase()
buffer_master = db.findMaster(os.environ["PORT_BUFFER"])
power = block.findNet("VDD")
ground = block.findNet("VSS")


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f"net {name} exists already")
    return net


def place_near(x, y):
    core = block.getCoreArea()
    x = min(max(x, core.xMin()), core.xMax() - buffer_master.getWidth())
    y = min(max(y, core.yMin()), core.yMax() - buffer_master.getHeight())
    return x, y


def add_buffer(name, x, y, input_net, output_net):
    buffer = odb.dbInst_create(block, buffer_master, name)
    buffer.setLocation(*place_near(x, y))
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    buffer.findITerm("VDD").connect(power)
    buffer.findITerm("VSS").connect(ground)
    return buffer


def port_point(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def remove_dead(inst):
    # drop the tie and its buffers that drove scan_out before stitching
    while inst is not None and not inst.getMaster().isBlock():
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if any(net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1 for net in outputs):
            return
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        odb.dbInst_destroy(inst)
        for net in outputs:
            if net is not None and net.getITermCount() == 0 and net.getBTermCount() == 0:
                odb.dbNet_destroy(net)
        inst = None
        if len(inputs) == 1 and inputs[0].getITermCount() + inputs[0].getBTermCount() == 1:
            source = driver(inputs[0])
            if isinstance(source, odb.dbITerm):
                inst = source.getInst()


def move_pin(bterm, x, taken):
    # the nearest free track of the pin's own layer on the south edge
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    half = box.getDX() // 2
    origin, count, step = block.findTrackGrid(layer).getGridPatternX(0)
    track = round((x - origin) / step)
    for offset in sorted(range(-count, count), key=abs):
        centre = origin + (track + offset) * step
        if 0 <= track + offset < count and all(abs(centre - other) >= 2 * step for other in taken):
            break
    y1, y2 = box.yMin(), box.yMax()
    odb.dbBox_destroy(box)
    odb.dbBox_create(bpin, layer, centre - half, y1, centre + half, y2)
    taken.append(centre)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def serpentine(flops, column):
    # columns from the group's west edge, up the even ones and down the odd ones
    west = min(centre(inst)[0] for inst in flops)

    def key(inst):
        x, y = centre(inst)
        index = int((x - west) // column)
        return index, y if index % 2 == 0 else -y

    return sorted(flops, key=key)


def group_order(flops, column):
    # Neighbours on one chain share their clock gate (or the ungated tree), so that a shift path
    # launches and captures on one branch: across branches the skew and the derated uncommon clock
    # path need hold buffers on almost every link. The groups follow each other from west to east.
    groups = {}
    for inst in flops:
        gate = trace.sources(inst)[1]
        groups.setdefault(gate.getName() if gate is not None else "", []).append(inst)
    ordered = sorted(groups.values(), key=lambda group: sum(centre(inst)[0] for inst in group) / len(group))
    print(f"{len(groups)} clock gate groups over {len(flops)} flops")
    return [inst for group in ordered for inst in serpentine(group, column)]


trace = ClockTrace()
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {}
for flop in flops:
    domains.setdefault(trace.port(flop), []).append(flop)
unknown = set(domains) - {"clk", "ring_clk"}
if unknown:
    sys.exit(f"scan flops on unexpected clocks: {unknown}")

# clk flops in group order, cut into chains of equal length; ring_clk flops in one chain
column = int(float(os.environ["SCAN_COLUMN_UM"]) * block.getDbUnitsPerMicron())
core_order = group_order(domains["clk"], column)
chains = []
for index in range(core_chains):
    chains.append(("clk", core_order[index * len(core_order) // core_chains : (index + 1) * len(core_order) // core_chains]))
chains.append(("ring_clk", group_order(domains["ring_clk"], column)))

south = []
for bterm in block.getBTerms():
    if not bterm.getName().startswith(("scan_in[", "scan_out[")):
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            if box.yMin() == block.getDieArea().yMin():
                south.append((box.xMin() + box.xMax()) // 2)

for index, (clock, chain) in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")

    # the chain's pins next to its two ends
    move_pin(scan_in, chain[0].getBBox().xMin(), south)
    move_pin(scan_out, chain[-1].getBBox().xMin(), south)

    # scan_in[i] through its port buffer into the first SI
    in_net = scan_in.getNet() or new_net(f"scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(in_net)
    if in_net.getITermCount() != 0:
        sys.exit(f"scan_in[{index}] already has loads")
    buffered = new_net(f"scan_in_{index}_buffered")
    add_buffer(f"scan_in_{index}_buffer", *port_point(scan_in), in_net, buffered)
    chain[0].findITerm("SI").connect(buffered)

    # each QN into the next SI, so the chain inverts at every flop
    for previous, flop in zip(chain, chain[1:]):
        output = previous.findITerm("QN")
        if output.getNet() is None:
            output.connect(new_net(f"{previous.getName()}_scan_out"))
        flop.findITerm("SI").connect(output.getNet())
    last = chain[-1].findITerm("QN")
    if last.getNet() is None:
        last.connect(new_net(f"scan_chain_{index}_end"))

    # the last QN into scan_out[i]'s buffer, in place of the tie
    out_net = scan_out.getNet()
    source = driver(out_net)
    if isinstance(source, odb.dbITerm) and source.getInst().findITerm("A") is not None:
        port_buffer = source.getInst()
        tie_side = port_buffer.findITerm("A").getNet()
        port_buffer.findITerm("A").disconnect()
        port_buffer.findITerm("A").connect(last.getNet())
        port_buffer.setLocation(*place_near(*port_point(scan_out)))
        if tie_side is not None and tie_side.getITermCount() + tie_side.getBTermCount() == 1:
            dead = driver(tie_side)
            if isinstance(dead, odb.dbITerm):
                remove_dead(dead.getInst())
    else:
        if source is not None:
            source.disconnect()
            if isinstance(source, odb.dbITerm):
                remove_dead(source.getInst())
        add_buffer(f"scan_out_{index}_buffer", *port_point(scan_out), last.getNet(), out_net)
    print(f"chain {index} on {clock}: {len(chain)} flops, {chain[0].getName()} to {chain[-1].getName()}")

design.writeDb(f"{build}/3_place.odb")
