# The placed design held to the floorplan and scan targets of the flow's settings
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_trace import ClockTrace, driver  # noqa: E402

database = sys.argv[1]
scan_database = sys.argv[2]
settings = os.environ
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
misses = []


def um(value):
    return value / dbu


def report(topic, ok, text):
    print(f"{'PASS' if ok else 'MISS'} {topic}: {text}")
    if not ok:
        misses.append(topic)


# Utilization of the scan netlist and banks over the core, read on the database before placement.
# Timing-driven placement removes synthesis buffers and inserts its own, so the placed database no
# longer holds the netlist that the outline was sized for.
scan_db = odb.dbDatabase.create()
if odb.read_db(scan_db, scan_database) is None:
    sys.exit(f"check_floorplan: cannot read {scan_database}")
scan_block = scan_db.getChip().getBlock()
cell_area = 0
macro_area = 0
for inst in scan_block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif not master.getName().startswith("TAPCELL"):
        cell_area += area
scan_core = scan_block.getCoreArea()
core_area = scan_core.dx() * scan_core.dy()
utilization = 100.0 * (cell_area + macro_area) / core_area
target = float(settings["CORE_UTILIZATION"])
report("utilization", abs(utilization - target) <= 1.0, f"{utilization:.2f}% of the scan netlist and banks against {target:.0f}% starting")
aspect = die.dx() / die.dy()
report("outline", abs(aspect - float(settings["DIE_ASPECT"])) <= 0.01 * float(settings["DIE_ASPECT"]), f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, ratio {aspect:.3f}, core {um(core.dx()):.3f} x {um(core.dy()):.3f} um")

# banks: twelve, upright, fixed, on the grid, in one band under the link strip
banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["BANK_MACRO"]]
report("bank count", len(banks) == 12, f"{len(banks)} instances of {settings['BANK_MACRO']}")
grid = block.getTech().getManufacturingGrid()
for inst in banks:
    box = inst.getBBox()
    upright = box.getDY() > box.getDX() and inst.getOrient() in ("R0", "MY", "MX", "R180")
    report("macro orientation", upright, f"{inst.getName()} {inst.getOrient()}")
    report("macro fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} {inst.getPlacementStatus()}")
    x, y = inst.getLocation()
    report("macro grid", x % grid == 0 and y % grid == 0, f"{inst.getName()} at ({um(x):.3f}, {um(y):.3f})")


def pin_side(inst):
    # the edge that holds the bank's signal pins, after its orientation
    box = inst.getBBox()
    mirrored = inst.getOrient() in ("MY", "R180")
    xs = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                middle = (geometry.xMin() + geometry.xMax()) / 2
                xs.append(box.xMax() - middle if mirrored else box.xMin() + middle)
    return "east" if sum(xs) / len(xs) > (box.xMin() + box.xMax()) / 2 else "west"


banks.sort(key=lambda inst: inst.getBBox().xMin())
channel = float(settings["MACRO_CHANNEL_UM"])
mouth = float(settings["CHANNEL_MOUTH_UM"]) * dbu
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
band_bottoms = {inst.getBBox().yMin() for inst in banks}
report("band", len(band_bottoms) == 1, f"bank bottoms at {sorted(um(y) for y in band_bottoms)} um")
for pair in range(len(banks) // 2):
    west, east = banks[2 * pair], banks[2 * pair + 1]
    facing = pin_side(west) == "east" and pin_side(east) == "west"
    gap = um(east.getBBox().xMin() - west.getBBox().xMax())
    report("macro orientation", facing, f"pair {pair}: {west.getName()} pins {pin_side(west)}, {east.getName()} pins {pin_side(east)}")
    report("channel", abs(gap - channel) <= 0.1, f"pair {pair}: {gap:.3f} um between pin edges, {channel} um set")
    left, right = west.getBBox().xMax(), east.getBBox().xMin()
    for y in (west.getBBox().yMin(), west.getBBox().yMax()):
        covered = any(box.xMin() <= left and box.xMax() >= right and box.yMin() <= y - mouth and box.yMax() >= y + mouth for box in soft)
        report("keep-out", covered, f"pair {pair}: soft blockage over the channel mouth at y {um(y):.3f} um")
band_top = max(inst.getBBox().yMax() for inst in banks)
strip = um(core.yMax() - band_top)
report("link strip", strip >= float(settings["LINK_STRIP_UM"]) - 0.1 and band_top > core.yMin() + core.dy() // 2, f"{strip:.3f} um between the band and the north core edge")

# halos: set on every bank, no row and no cell inside them
halo = round(float(settings["MACRO_HALO_UM"]) * dbu)
keep_outs = []
for inst in banks:
    box = inst.getBBox()
    halo_box = inst.getHalo()
    ok = halo_box is not None and (halo_box.xMin(), halo_box.yMin(), halo_box.xMax(), halo_box.yMax()) == (halo, halo, halo, halo)
    report("keep-out", ok, f"{inst.getName()} halo of {settings['MACRO_HALO_UM']} um")
    keep_outs.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def overlaps(box, keep_out):
    return box.xMin() < keep_out[3] and box.xMax() > keep_out[1] and box.yMin() < keep_out[4] and box.yMax() > keep_out[2]


rows_inside = [row.getName() for row in block.getRows() for keep_out in keep_outs if overlaps(row.getBBox(), keep_out)]
report("keep-out", not rows_inside, f"{len(rows_inside)} rows inside a bank's halo")


def centre_inside(box, keep_out):
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    return keep_out[1] < x < keep_out[3] and keep_out[2] < y < keep_out[4]


# Global placement leaves cells where the rows end, so cells count only once the rows are legalized.
# Before that the cut rows above are what keeps the halos clear.
site_width = block.getRows()[0].getSite().getWidth()
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
legal = all((inst.getLocation()[0] - core.xMin()) % site_width == 0 for inst in cells)
cells_inside = [inst.getName() for inst in cells for keep_out in keep_outs if overlaps(inst.getBBox(), keep_out)]
if legal:
    report("keep-out", not cells_inside, f"{len(cells_inside)} cells inside a bank's halo {' '.join(cells_inside[:5])}")
else:
    print(f"NOTE keep-out: cells not yet legalized, {len(cells_inside)} still overlap a halo and leave it in detailed placement")

# pins by edge, on the kit's pin layers
sides = [("s_axis_", "west"), ("m_axis_", "east"), ("rf_", "north"), ("wb_", "north"), ("ring_", "south"), ("scan_", "south"), ("clk", "south"), ("rst_n", "south")]
layers = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next(edge for prefix, edge in sides if name.startswith(prefix))
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        wrong.append(f"{name} unplaced")
        continue
    box = boxes[0]
    edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(), "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}
    if not edge[side] or box.getTechLayer().getName() != layers[side]:
        wrong.append(f"{name} on {box.getTechLayer().getName()} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}), wants {side}")
report("pin sides", not wrong, f"{len(wrong)} pins off their edge or layer {'; '.join(wrong[:5])}")
clock_box = block.findBTerm("clk").getBPins()[0].getBBox()
offset = um((clock_box.xMin() + clock_box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
report("pin sides", abs(offset) <= 1.0 and clock_box.yMin() == die.yMin(), f"clk {offset:+.3f} um from the middle of the south edge")


# scan chains: traced from scan_in[i] through QN to SI to scan_out[i]
def loads(net):
    found = []
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if name.startswith(("BUF", "INV", "HB")):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    found.extend(loads(output.getNet()))
            else:
                found.append(iterm)
    found.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return found


trace = ClockTrace()


def clock_of(inst):
    return trace.port(inst)


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
scan_enable = block.findBTerm("scan_en").getNet()
off_enable = [inst.getName() for inst in scan_flops + [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
              if inst.findITerm("SE").getNet() is None or driver(inst.findITerm("SE").getNet()) is None]
report("chains", not off_enable, f"{len(off_enable)} scan flops or clock gates with a floating SE")
core_chains = int(settings["SCAN_CHAINS_CLK"])
expected_clocks = ["clk"] * core_chains + ["ring_clk"]
chained = set()
lengths = []
for index, expected in enumerate(expected_clocks):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        report("chains", False, f"chain {index} has no scan_in or scan_out")
        continue
    chain = []
    net = scan_in.getNet()
    ended = False
    for _ in range(len(scan_flops) + 1):
        ends = [end for end in loads(net) if isinstance(end, odb.dbBTerm) and end.getName().startswith("scan_out[")
                or not isinstance(end, odb.dbBTerm) and end.getMTerm().getName() == "SI"]
        if len(ends) != 1:
            break
        end = ends[0]
        if isinstance(end, odb.dbBTerm):
            ended = end.getName() == f"scan_out[{index}]"
            break
        if end.getMTerm().getName() != "SI":
            break
        chain.append(end.getInst())
        net = end.getInst().findITerm("QN").getNet()
        if net is None:
            break
    clocks = {clock_of(inst) for inst in chain}
    first_stages = [inst.getName() for inst in chain if "sync_stage1" in inst.getName()]
    ok = ended and clocks == {expected} and not first_stages and chain
    report("chains", ok, f"chain {index}: {len(chain)} flops on {sorted(str(clock) for clock in clocks)}, scan_in[{index}] to {'scan_out[' + str(index) + ']' if ended else 'no scan_out'}, {len(first_stages)} synchronizer first stages")
    chained.update(inst.getId() for inst in chain)
    if expected == "clk":
        lengths.append(len(chain))
report("chains", len(chained) == len(scan_flops), f"{len(chained)} of {len(scan_flops)} scan flops on a chain")
report("chains", bool(lengths) and max(lengths) - min(lengths) <= 1, f"clk chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
unscanned = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF") and "sync_stage1" not in inst.getName()]
report("chains", not unscanned, f"{len(unscanned)} plain flops outside the synchronizer first stages")

# routing layers: signals up to M7, supply on M8 and M9 with its pins on M9
technology = block.getTech()
top_signal = technology.findLayer(settings["MAX_ROUTING_LAYER"]).getRoutingLevel()
report("routing layers", block.getMaxRoutingLayer() == top_signal, f"signal routing up to routing level {block.getMaxRoutingLayer()}, {settings['MAX_ROUTING_LAYER']} set")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.getTechLayer().getRoutingLevel() > top_signal]
report("routing layers", not high_pins, f"{len(high_pins)} signal pins above {settings['MAX_ROUTING_LAYER']}")
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    wire_layers = set()
    for swire in net.getSWires() if net else []:
        for box in swire.getWires():
            if not box.isVia():
                wire_layers.add(box.getTechLayer().getName())
    pin_layers = {box.getTechLayer().getName() for bterm in (net.getBTerms() if net else []) for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    report("routing layers", {"M8", "M9"} <= wire_layers and pin_layers == {"M9"}, f"{name} straps on {sorted(wire_layers)}, pins on {sorted(pin_layers)}")
signal_high = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getSWires()]
report("routing layers", not signal_high, f"{len(signal_high)} signal nets with special wires")

print(f"check_floorplan: {len(misses)} misses" + (f" ({', '.join(sorted(set(misses)))})" if misses else ""))
sys.exit(1 if misses else 0)
