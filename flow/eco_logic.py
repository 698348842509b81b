# Logic of a netlist or a database between registers: structure, simulation and proofs by ABC
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

CELL_NAME = re.compile(r"^(.*?)x(p?\d+(?:p\d+)?)f?_ASAP7_75t_([A-Z]+)$")
# Families whose inputs come in groups named by letter (A1 A2, B1 B2, C), where the pins of a group
# commute and groups of equal size may swap; in the other listed cells every input commutes.
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI)\d*$")
BUFFERS = re.compile(r"^(BUF|HB\d|CKBUF)$")
INVERTERS = re.compile(r"^(INV|CKINVDC)$")
FLOPS = ("DFF", "SDF")
LIBRARY_GROUPS = ["AO_{vt}VT_SS_nldm_211120.lib.gz", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                  "OA_{vt}VT_SS_nldm_211120.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz"]
WIDTH = 2048
MASK = (1 << WIDTH) - 1


def base_cell(master_name):
    match = CELL_NAME.match(master_name)
    return match.group(1) if match else master_name


def plain(name):
    return name.replace("\\", "")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def libraries(vts):
    platform = os.environ["PLATFORM_DIR"]
    return [f"{platform}/lib/NLDM/asap7sc7p5t_{group.format(vt=vt)}" for vt in vts for group in LIBRARY_GROUPS]


def cell_functions(paths):
    # output functions of the combinational cells, as Python expressions over their input pins
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = pin = None
            for line in lib:
                match = re.match(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = eval(f"lambda v: {text}")
    return functions


class Nodes:
    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        node = self.table.get(key)
        if node is None:
            node = len(self.keys)
            self.table[key] = node
            self.keys.append(key)
        return node


NODES = Nodes()


def canonical(base, inputs):
    if SYMMETRIC.match(base):
        return (tuple(sorted(node for _, node in inputs)),)
    if GROUPED.match(base):
        groups = {}
        for pin, node in inputs:
            groups.setdefault(pin[0], []).append(node)
        return tuple(sorted((len(group), tuple(sorted(group))) for group in groups.values()))
    return tuple(sorted(inputs))


def leaf_value(key):
    if key[0] == "const":
        return MASK if key[1] else 0
    seed = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(seed).getrandbits(WIDTH)


class Graph:
    """Signals between registers. describe(net) gives ("leaf", key), ("through", net) for buffers, or
    ("cell", base, pin, [(pin, net)], master). Registers that are never written (next state = own
    output) read as 0 on their Q side: synthesis drops or keeps them by chance, and reads a dropped
    one as 0."""

    functions = {}
    tied = {}

    def __init__(self):
        self.memo = {}
        self.values = {}
        self.stuck = set()

    def walk(self, net, leaf, through, cell, memo):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            kind = self.describe(top)
            if kind[0] == "leaf":
                memo[top] = leaf(kind[1])
                stack.pop()
            elif kind[0] == "through":
                if kind[1] in memo:
                    memo[top] = memo[kind[1]]
                    stack.pop()
                else:
                    stack.append(kind[1])
            else:
                missing = [source for _, source in kind[3] if source not in memo]
                if missing:
                    if len(stack) > 500000:
                        sys.exit("combinational loop")
                    stack.extend(missing)
                    continue
                stack.pop()
                memo[top] = cell(kind, [(pin, memo[source]) for pin, source in kind[3]])
        return memo[net]

    def node(self, net):
        def cell(kind, ids):
            base = kind[1]
            if INVERTERS.match(base):
                inner = NODES.keys[ids[0][1]]
                if inner[0] == "inv":
                    return inner[1]
                return NODES.intern(("inv", ids[0][1]))
            return NODES.intern(("cell", base, kind[2], canonical(base, ids)))

        return self.walk(net, NODES.intern, None, cell, self.memo)

    def value(self, net):
        def cell(kind, values):
            master = kind[4]
            function = self.functions.get(master, {}).get(kind[2])
            if function is None:
                sys.exit(f"no function for {master}/{kind[2]}")
            return function(dict(values)) & MASK

        return self.walk(net, leaf_value, None, cell, self.values)

    def leaf_key(self, kind, name, pin):
        if kind == "reg" and name in self.stuck and pin == "QN":
            return ("const", 1)
        if kind == "port" and name in self.tied:
            return ("const", self.tied[name])
        return (kind, name, pin)


def expand(item):
    # a net, or the bits of a sized constant, most significant first
    constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ]+)$", item)
    if not constant:
        return [item.lstrip("\\")]
    width, radix, digits = int(constant.group(1)), constant.group(2), constant.group(3)
    value = int(digits.replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10}[radix])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist(Graph):
    def __init__(self, path, directions):
        super().__init__()
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.aliases = {}
        self.directions = directions
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = name.lstrip("\\")
                if kind in ("input", "output"):
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            if statement.startswith(("module", "endmodule")):
                if statement.startswith("endmodule") and len(statement) > 9:
                    statement = statement[9:].strip()
                else:
                    continue
            assign = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if assign:
                self.aliases[assign.group(1).lstrip("\\")] = assign.group(2).lstrip("\\")
                continue
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not cell:
                continue
            master, name, body = cell.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = []
                    for item in net.strip("{}").split(","):
                        bits.extend(expand(item.strip()))
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = expand(net)[0] if "'" in net else net.lstrip("\\")
            self.cells[name] = (master, pins)
            if master not in directions:
                sys.exit(f"{path}: cell {master} is not in the kit")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
        for name, (master, pins) in self.cells.items():
            if base_cell(master).startswith(FLOPS) and self._holds(name, pins):
                self.stuck.add(name)

    def _holds(self, name, pins):
        net = pins.get("D")
        inverted = False
        for _ in range(64):
            kind = self._raw(net)
            if kind is None:
                return False
            if kind[0] == "through":
                net = kind[1]
            elif kind[0] == "inv" and not inverted:
                inverted = True
                net = kind[1]
            elif kind[0] == "reg":
                return inverted and kind[1] == name
            else:
                return False
        return False

    def _raw(self, net):
        if net in self.aliases:
            return ("through", self.aliases[net])
        driver = self.drivers.get(net)
        if driver is None:
            return None
        master, pins = self.cells[driver[0]]
        base = base_cell(master)
        if base.startswith(FLOPS):
            return ("reg", driver[0])
        if BUFFERS.match(base):
            return ("through", pins["A"])
        if INVERTERS.match(base):
            return ("inv", pins["A"])
        return ("other",)

    def describe(self, net):
        if re.match(r"^1'[bh][01]$", net):
            return ("leaf", ("const", int(net[-1])))
        if net in self.aliases:
            return ("through", self.aliases[net])
        driver = self.drivers.get(net)
        if driver is None:
            if self.ports.get(net) == "input":
                return ("leaf", self.leaf_key("port", net, ""))
            return ("leaf", ("undriven", net, ""))
        name, pin = driver
        master, pins = self.cells[name]
        base = base_cell(master)
        directions = self.directions[master]
        if directions["__block"]:
            return ("leaf", ("macro", name, pin))
        if base.startswith(FLOPS):
            return ("leaf", self.leaf_key("reg", name, pin))
        if base == "ICG":
            return ("leaf", ("gate", name, pin))
        if base in ("TIEHI", "TIELO"):
            return ("leaf", ("const", 1 if base == "TIEHI" else 0))
        inputs = [(input_pin, source) for input_pin, source in sorted(pins.items()) if directions.get(input_pin) == "INPUT"]
        if BUFFERS.match(base):
            return ("through", inputs[0][1])
        return ("cell", base, pin, inputs, master)

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if base_cell(cell[0]).startswith(FLOPS)}

    def label(self, net):
        return net


class Database(Graph):
    def __init__(self, block):
        super().__init__()
        self.block = block
        for inst in block.getInsts():
            if base_cell(inst.getMaster().getName()).startswith(FLOPS) and self._holds(inst):
                self.stuck.add(plain(inst.getName()))

    def _holds(self, inst):
        d = inst.findITerm("D")
        net = d.getNet() if d is not None else None
        inverted = False
        for _ in range(64):
            if net is None:
                return False
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return False
            source = driver.getInst()
            base = base_cell(source.getMaster().getName())
            if BUFFERS.match(base):
                net = source.findITerm("A").getNet()
            elif INVERTERS.match(base) and not inverted:
                inverted = True
                net = source.findITerm("A").getNet()
            elif base.startswith(FLOPS):
                return inverted and source.getId() == inst.getId()
            else:
                return False
        return False

    def describe(self, net):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
                break
        if driver is None:
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return ("leaf", self.leaf_key("port", bterm.getName(), ""))
            return ("leaf", ("undriven", net.getName(), ""))
        inst = driver.getInst()
        master = inst.getMaster()
        base = base_cell(master.getName())
        pin = driver.getMTerm().getName()
        name = plain(inst.getName())
        if master.isBlock():
            return ("leaf", ("macro", name, pin))
        if base.startswith(FLOPS):
            return ("leaf", self.leaf_key("reg", name, pin))
        if base == "ICG":
            return ("leaf", ("gate", name, pin))
        if base in ("TIEHI", "TIELO"):
            return ("leaf", ("const", 1 if base == "TIEHI" else 0))
        inputs = []
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                inputs.append((iterm.getMTerm().getName(), iterm.getNet()))
        if BUFFERS.match(base):
            return ("through", inputs[0][1])
        return ("cell", base, pin, inputs, master.getName())

    def label(self, net):
        return f"n{net.getId()}"


def leaf_port(key):
    return "\\" + ":".join(str(part) for part in key if part != "") + " "


def emit(graph, module, outputs, leaves):
    """A module with the cones of outputs (name -> net), its inputs the leaves that they reach.
    leaves collects those inputs (as port names) for the other side of a comparison."""
    body = []
    seen = set()
    names = {}
    counter = [0]

    def wire(net):
        if net not in names:
            counter[0] += 1
            names[net] = f"w{counter[0]}"
        return names[net]

    # an output given as ("not", net) is that net inverted
    work = [net[1] if isinstance(net, tuple) else net for net in outputs.values()]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        kind = graph.describe(net)
        if kind[0] == "leaf":
            key = kind[1]
            if key[0] == "const":
                body.append(f"  assign {wire(net)} = 1'b{key[1]};")
            else:
                port = leaf_port(key)
                leaves.add(port)
                body.append(f"  assign {wire(net)} = {port};")
        elif kind[0] == "through":
            body.append(f"  assign {wire(net)} = {wire(kind[1])};")
            work.append(kind[1])
        else:
            _, base, pin, inputs, master = kind
            connections = [f".{input_pin}({wire(source)})" for input_pin, source in inputs]
            connections.append(f".{pin}({wire(net)})")
            body.append(f"  {master} c{len(body)} ({', '.join(connections)});")
            work.extend(source for _, source in inputs)
    for name, net in outputs.items():
        if isinstance(net, tuple):
            body.append(f"  assign {name} = ~{wire(net[1])};")
        else:
            body.append(f"  assign {name} = {wire(net)};")
    declarations = [f"  wire {name};" for name in sorted(set(names.values()))]
    return module, declarations, body


def write_module(path, module, declarations, body, inputs, outputs):
    with open(path, "w") as out:
        ports = sorted(inputs) + sorted(outputs)
        out.write(f"module {module} ({', '.join(ports)});\n")
        for name in sorted(inputs):
            out.write(f"  input {name};\n")
        for name in sorted(outputs):
            out.write(f"  output {name};\n")
        out.write("\n".join(declarations) + "\n")
        out.write("\n".join(body) + "\n")
        out.write("endmodule\n")


def prove(work, gold_graph, gold_outputs, gate_graph, gate_outputs, library_paths, yosys="yosys", abc="yosys-abc"):
    """ABC's cec on the two sides: the outputs that it finds to differ, none when equivalent."""
    os.makedirs(work, exist_ok=True)
    leaves = set()
    gold = emit(gold_graph, "gold", gold_outputs, leaves)
    gate = emit(gate_graph, "gate", gate_outputs, leaves)
    names = set(gold_outputs)
    write_module(f"{work}/gold.v", *gold, leaves, names)
    write_module(f"{work}/gate.v", *gate, leaves, names)
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in library_paths)
    for side in ("gold", "gate"):
        script = f"{reads} read_verilog {work}/{side}.v; hierarchy -top {side}; flatten; techmap; opt_clean -purge; write_blif {work}/{side}.blif"
        result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"yosys failed on {side}: {result.stderr[-2000:]}")
    result = subprocess.run([abc, "-c", f"cec {work}/gold.blif {work}/gate.blif"], capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(f"{work}/cec.log", "w") as log:
        log.write(text)
    if "Networks are equivalent" in text:
        return []
    listed = re.search(r"Verification failed for at least \d+ outputs?:\s*([^\n]*)", text)
    if listed:
        return listed.group(1).split()
    single = re.search(r"Output\s+(\S+?):", text)
    if single:
        return [single.group(1)]
    sys.exit(f"ABC gave no verdict, see {work}/cec.log")
