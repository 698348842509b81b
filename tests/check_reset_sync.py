#!/usr/bin/env python3
"""Checks the reset synchronizers and the reset of the port flops in a mapped ASAP7 netlist."""

from __future__ import annotations

import argparse
import gzip
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_NETLIST = ROOT / "build" / "meshwork_thf" / "1_synth.v"

# port flops and the reset pin of their domain
PORTS = {
    "s_axis_tready": "rst_n",
    "m_axis_tvalid": "rst_n",
    "rf_req_valid": "rst_n",
    "rf_ready": "rst_n",
    "wb_valid": "rst_n",
    "ring_out_valid": "ring_rst_n",
}

# inputs held in functional mode
HELD = {"scan_en": 0}

FIRST_STAGE = "sync_stage1"
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class CheckError(Exception):
    """The check cannot run."""


# Liberty functions

@dataclass
class Cell:
    name: str
    inputs: list[str] = field(default_factory=list)
    outputs: dict[str, str] = field(default_factory=dict)
    state: tuple[str, str] | None = None  # (state variable, next_state), for a flip-flop
    state_inverted: str | None = None
    clock_pin: str | None = None
    clock_gate: bool = False

    @property
    def sequential(self) -> bool:
        return self.state is not None or self.clock_gate


def read_liberty(paths: list[Path], wanted: set[str]) -> dict[str, Cell]:
    cells: dict[str, Cell] = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            function = None
            depth = 0
            cell_depth = pin_depth = -1
            for line in handle:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if found and depth == 1:
                    cell = Cell(found.group(1)) if found.group(1) in wanted else None
                    cell_depth = depth
                elif cell is not None:
                    found_pin = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                    found_ff = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", text)
                    if found_pin and depth == cell_depth + 1:
                        pin = found_pin.group(1)
                        direction = None
                        function = None
                        pin_depth = depth
                    elif found_ff:
                        cell.state = (found_ff.group(1), "")
                        cell.state_inverted = found_ff.group(2)
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                    elif pin is not None and text.startswith("direction"):
                        direction = text.split(":")[1].strip(" ;\"")
                    elif pin is not None and text.startswith("function") and depth == pin_depth + 1:
                        function = text.split(":", 1)[1].strip().rstrip(";").strip().strip("\"")
                    elif text.startswith("next_state") and cell.state is not None:
                        cell.state = (cell.state[0], text.split(":", 1)[1].strip().rstrip(";").strip().strip("\""))
                    elif text.startswith("clocked_on") and cell.state is not None:
                        cell.clock_pin = text.split(":", 1)[1].strip().rstrip(";").strip().strip("\"")
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = function or ""
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cells[cell.name] = cell
                    cell = None
    return cells


def liberty_files(netlist_cells: set[str]) -> list[Path]:
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    directory = Path(flow) / "platforms" / "asap7" / "lib" / "NLDM"
    flavours = set()
    for name in netlist_cells:
        found = re.search(r"_ASAP7_75t_(\w+)$", name)
        if found and found.group(1) in FLAVOURS:
            flavours.add(FLAVOURS[found.group(1)])
    files = []
    for flavour in sorted(flavours):
        files += sorted(directory.glob(f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*"))
    if not files:
        raise CheckError(f"no SS Liberty files for {sorted(flavours)} in {directory}")
    return files


# Liberty expressions, evaluated in three-valued logic (None is unknown)

def tokenize_expression(text: str) -> list[str]:
    return re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text)


def parse_expression(text: str):
    tokens = tokenize_expression(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {text!r}")
            return postfix(node)
        if token in ("0", "1"):
            return postfix(("const", int(token)))
        return postfix(("var", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"cannot read Liberty function {text!r}")
    return tree


def evaluate(tree, values: dict[str, int | None]) -> int | None:
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# structural Verilog as yosys and OpenROAD write it

@dataclass
class Instance:
    name: str
    cell: str
    pins: dict[str, list[str]]


@dataclass
class Netlist:
    inputs: set[str] = field(default_factory=set)
    outputs: set[str] = field(default_factory=set)
    instances: dict[str, Instance] = field(default_factory=dict)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(){},;\[\]:=]")


def read_netlist(path: Path) -> Netlist:
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    netlist = Netlist()
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
    statements = modules[0].split(";")
    widths: dict[str, tuple[int, int]] = {}
    for statement in statements[1:]:
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(statement)]
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            bounds = None
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [token for token in rest if token != ","]:
                if bounds:
                    widths[name] = bounds
                bits = expand(name, bounds)
                if keyword == "input":
                    netlist.inputs.update(bits)
                elif keyword == "output":
                    netlist.outputs.update(bits)
            continue
        if keyword == "assign":
            raise CheckError(f"{path}: assign statements are not supported: {' '.join(tokens)}")
        if len(tokens) < 3 or tokens[2] != "(":
            raise CheckError(f"{path}: cannot read statement {' '.join(tokens[:6])}")
        instance = Instance(tokens[1], tokens[0], {})
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                position += 2
                expression = []
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            position += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
                    expression.append(token)
                    position += 1
                instance.pins[pin] = bits_of(expression, widths)
            else:
                position += 1
        netlist.instances[instance.name] = instance
    return netlist


def expand(name: str, bounds: tuple[int, int] | None) -> list[str]:
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def bits_of(expression: list[str], widths: dict[str, tuple[int, int]]) -> list[str]:
    bits = []
    position = 0
    while position < len(expression):
        token = expression[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            bits.append(f"const:{token}")
            position += 1
            continue
        if position + 3 < len(expression) and expression[position + 1] == "[" and expression[position + 3] == "]":
            bits.append(f"{token}[{expression[position + 2]}]")
            position += 4
            continue
        bits += expand(token, widths.get(token))
        position += 1
    return bits


# the graph of nets and cells

@dataclass
class Graph:
    netlist: Netlist
    cells: dict[str, Cell]
    drivers: dict[str, tuple[str, str]] = field(default_factory=dict)
    loads: dict[str, list[tuple[str, str]]] = field(default_factory=dict)
    trees: dict[tuple[str, str], object] = field(default_factory=dict)

    def build(self) -> None:
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.cell)
            for pin, bits in instance.pins.items():
                if cell is None:
                    # a macro: its pins are read as loads and are sources where nothing else drives the net
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((instance.name, pin))
                    continue
                if len(bits) != 1:
                    raise CheckError(f"{instance.name}.{pin} connects {len(bits)} bits")
                if pin in cell.outputs:
                    if bits[0] in self.drivers:
                        raise CheckError(f"net {bits[0]} has two drivers")
                    self.drivers[bits[0]] = (instance.name, pin)
                else:
                    self.loads.setdefault(bits[0], []).append((instance.name, pin))
        for name, cell in self.cells.items():
            for pin, function in cell.outputs.items():
                if function:
                    self.trees[(name, pin)] = parse_expression(function)
            if cell.state is not None:
                self.trees[(name, "next")] = parse_expression(cell.state[1])

    def instance(self, name: str) -> Instance:
        return self.netlist.instances[name]

    def cell_of(self, name: str) -> Cell | None:
        return self.cells.get(self.instance(name).cell)

    def is_flop(self, name: str) -> bool:
        cell = self.cell_of(name)
        return cell is not None and cell.state is not None

    def net(self, name: str, pin: str) -> str:
        return self.instance(name).pins[pin][0]

    def flop_next(self, name: str, pin: str, values: dict[str, int | None]) -> int | None:
        """Value of a flop's output pin after the next clock edge."""
        cell = self.cell_of(name)
        inputs = {p: values.get(self.net(name, p)) for p in cell.inputs if p in self.instance(name).pins}
        state = evaluate(self.trees[(cell.name, "next")], inputs)
        inverted = None if state is None else 1 - state
        return evaluate(self.trees[(cell.name, pin)], {cell.state[0]: state, cell.state_inverted: inverted})

    def value(self, net: str, leaves: dict[str, int | None], memo: dict[str, int | None]) -> int | None:
        """Value of a net from the leaf nets of its cone; every other net of the cone is computed."""
        if net in leaves:
            return leaves[net]
        if net in memo:
            return memo[net]
        if net.startswith("const:"):
            return int(net[-1]) if net[-1] in "01" else None
        driver = self.drivers.get(net)
        result = None
        if driver is not None and not self.cell_of(driver[0]).sequential:
            name, pin = driver
            cell = self.cell_of(name)
            inputs = {p: self.value(self.net(name, p), leaves, memo) for p in cell.inputs
                      if p in self.instance(name).pins}
            result = evaluate(self.trees[(cell.name, pin)], inputs)
        memo[net] = result
        return result

    def cone_leaves(self, net: str) -> set[str]:
        """Nets where the combinational cone of a net begins: flop and macro outputs, ports, constants."""
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or self.cell_of(driver[0]).sequential:
                leaves.add(current)
                continue
            name, _ = driver
            cell = self.cell_of(name)
            for p in cell.inputs:
                if p in self.instance(name).pins:
                    stack.append(self.net(name, p))
        return leaves


def driving_flop(graph: Graph, net: str) -> tuple[str, str] | None:
    driver = graph.drivers.get(net)
    if driver is None or not graph.is_flop(driver[0]):
        return None
    return driver


# reset registers: the first stages of the synchronizers of a reset pin, and the registers after them

@dataclass
class ResetRegister:
    name: str
    pin: str
    stage: int
    clock: str
    asserted: int  # value of its output while the reset pin is held low


def reset_registers(graph: Graph) -> dict[str, ResetRegister]:
    registers: dict[str, ResetRegister] = {}
    flops = [name for name in graph.netlist.instances if graph.is_flop(name)]
    output_of = {name: [(pin, graph.net(name, pin)) for pin in graph.cell_of(name).outputs
                        if pin in graph.instance(name).pins] for name in flops}

    # first stages sample a reset pin and nothing else
    for name in flops:
        if FIRST_STAGE not in name:
            continue
        data = graph.net(name, "D")
        leaves = graph.cone_leaves(data)
        pins = leaves & set(PORTS.values())
        if len(pins) != 1 or leaves - pins - set(HELD):
            continue
        pin = pins.pop()
        values = {leaf: HELD.get(leaf) for leaf in leaves}
        values[pin] = 0
        net_values = {data: graph.value(data, values, {})}
        for output, net in output_of[name]:
            asserted = graph.flop_next(name, output, net_values)
            if asserted is None:
                continue
            registers[net] = ResetRegister(name, pin, 1, graph.net(name, graph.cell_of(name).clock_pin), asserted)

    # later stages take one reset register and nothing else
    changed = True
    while changed:
        changed = False
        for name in flops:
            if any(register.name == name for register in registers.values()):
                continue
            data = graph.net(name, "D")
            leaves = graph.cone_leaves(data) - set(HELD)
            if len(leaves) != 1 or next(iter(leaves)) not in registers:
                continue
            source = registers[next(iter(leaves))]
            values = {next(iter(leaves)): source.asserted}
            values.update(HELD)
            net_values = {data: graph.value(data, values, {})}
            for output, net in output_of[name]:
                asserted = graph.flop_next(name, output, net_values)
                if asserted is None:
                    continue
                registers[net] = ResetRegister(name, source.pin, source.stage + 1,
                                               graph.net(name, graph.cell_of(name).clock_pin), asserted)
                changed = True
    return registers


# the checks

def check_first_stages(graph: Graph, problems: list[str], report: list[str]) -> None:
    stages = [name for name in graph.netlist.instances if FIRST_STAGE in name]
    if not stages:
        problems.append(f"no instance name contains {FIRST_STAGE}")
    for name in sorted(stages):
        if not graph.is_flop(name):
            problems.append(f"{name}: {FIRST_STAGE} is a {graph.instance(name).cell}, not a flip-flop")
            continue
        cell = graph.cell_of(name)
        clock = graph.net(name, cell.clock_pin)
        outputs = [graph.net(name, pin) for pin in cell.outputs if pin in graph.instance(name).pins]
        used = [net for net in outputs if graph.loads.get(net)]
        if len(used) != 1:
            problems.append(f"{name}: {len(used)} of its outputs have loads, expected one")
            continue

        # the one output runs through a chain of single loads to the D pin of the second stage
        net = used[0]
        path = []
        while True:
            loads = graph.loads.get(net, [])
            if net in graph.netlist.outputs:
                loads = loads + [("port", net)]
            if len(loads) != 1:
                targets = ", ".join(f"{load}.{pin}" for load, pin in loads[:6])
                problems.append(f"{name}: net {net} after {FIRST_STAGE} has {len(loads)} loads ({targets})")
                break
            load, pin = loads[0]
            if load == "port" or graph.cell_of(load) is None:
                problems.append(f"{name}: {FIRST_STAGE} drives {load}.{pin}, not a second stage")
                break
            load_cell = graph.cell_of(load)
            if load_cell.state is not None:
                if pin != "D":
                    problems.append(f"{name}: {FIRST_STAGE} drives pin {pin} of flip-flop {load}, not its D")
                elif FIRST_STAGE in load:
                    problems.append(f"{name}: {FIRST_STAGE} drives another first stage, {load}")
                elif graph.net(load, load_cell.clock_pin) != clock:
                    problems.append(f"{name}: second stage {load} is clocked by "
                                    f"{graph.net(load, load_cell.clock_pin)}, not {clock}")
                else:
                    through = f" through {', '.join(path)}" if path else ""
                    report.append(f"first stage {name} -> second stage {load}{through}")
                break
            if load_cell.sequential:
                problems.append(f"{name}: {FIRST_STAGE} drives clock gate {load}")
                break
            outputs = [graph.net(load, p) for p in load_cell.outputs if p in graph.instance(load).pins]
            if len(outputs) != 1:
                problems.append(f"{name}: {FIRST_STAGE} drives {load}, which has {len(outputs)} outputs")
                break
            path.append(f"{load} ({load_cell.name})")
            net = outputs[0]


def check_ports(graph: Graph, registers: dict[str, ResetRegister], problems: list[str], report: list[str]) -> None:
    first_stage_nets = {net for net, register in registers.items() if register.stage == 1}
    for name in graph.netlist.instances:
        if FIRST_STAGE in name and graph.is_flop(name):
            cell = graph.cell_of(name)
            first_stage_nets.update(graph.net(name, pin) for pin in cell.outputs if pin in graph.instance(name).pins)

    for port, pin in PORTS.items():
        if port not in graph.netlist.outputs:
            problems.append(f"{port}: no such output port")
            continue

        # back from the port through buffers and inverters to its flip-flop
        net = port
        chain = []
        while True:
            driver = graph.drivers.get(net)
            if driver is None:
                problems.append(f"{port}: net {net} has no driver")
                break
            name, output = driver
            cell = graph.cell_of(name)
            if cell.state is not None:
                break
            inputs = [p for p in cell.inputs if p in graph.instance(name).pins]
            if cell.sequential or len(inputs) != 1:
                problems.append(f"{port}: driven by {name} ({cell.name}), not from a flip-flop through buffers")
                driver = None
                break
            chain.append((name, output, inputs[0]))
            net = graph.net(name, inputs[0])
        if driver is None:
            continue
        flop, flop_output = driver
        flop_cell = graph.cell_of(flop)
        clock = graph.net(flop, flop_cell.clock_pin)

        data = graph.net(flop, "D")
        leaves = graph.cone_leaves(data)
        if leaves & first_stage_nets:
            sources = sorted(graph.drivers[net][0] for net in leaves & first_stage_nets)
            problems.append(f"{port}: flip-flop {flop} takes {FIRST_STAGE} output of {', '.join(sources)} into its D")
            continue

        # a reset register of the port's own pin and clock must force the port low, whatever else holds
        clears = []
        for net in sorted(leaves & set(registers)):
            register = registers[net]
            if register.pin != pin or register.clock != clock:
                continue
            values = {leaf: None for leaf in leaves}
            values.update({leaf: HELD[leaf] for leaf in leaves if leaf in HELD})
            values[net] = register.asserted
            level = graph.flop_next(flop, flop_output, {data: graph.value(data, values, {})})
            for name, output, source in reversed(chain):
                level = evaluate(graph.trees[(graph.cell_of(name).name, output)], {source: level})
            if level == 0:
                clears.append(register)
        if not clears:
            problems.append(f"{port}: no reset register of {pin} on {clock} clears flip-flop {flop}")
            continue
        earliest = min(clears, key=lambda register: register.stage)
        if earliest.stage < 2:
            problems.append(f"{port}: flip-flop {flop} is cleared from stage {earliest.stage} ({earliest.name})")
            continue
        report.append(f"{port}: flip-flop {flop} is cleared from stage {earliest.stage} of {pin} ({earliest.name})")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(DEFAULT_NETLIST))
    arguments = parser.parse_args()

    problems: list[str] = []
    report: list[str] = []
    try:
        netlist = read_netlist(Path(arguments.netlist))
        used = {instance.cell for instance in netlist.instances.values()}
        cells = read_liberty(liberty_files(used), used)
        graph = Graph(netlist, cells)
        graph.build()
        registers = reset_registers(graph)
        check_first_stages(graph, problems, report)
        check_ports(graph, registers, problems, report)
    except CheckError as error:
        print(f"RESET SYNC FAIL: {error}")
        return 2

    print(f"{arguments.netlist}: {len(netlist.instances)} instances, "
          f"{len({r.name for r in registers.values()})} reset registers")
    for line in report:
        print(f"  {line}")
    for line in problems:
        print(f"  FAIL {line}")
    print("RESET SYNC PASS" if not problems else f"RESET SYNC FAIL: {len(problems)} problems")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
