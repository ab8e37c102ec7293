#!/usr/bin/env python3
"""Traces the scan chains of a structural netlist from each scan input to its scan output."""
import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
KIT_DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);")
KIT_MODULE = re.compile(r"^\s*module\s+(\w+)")
ANSI_PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        kind = match.lastgroup
        value = match.group(kind)
        position = match.end()
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def number_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"const{(value >> bit) & 1}" for bit in reversed(range(32))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        value = int(digits)
        return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["constx"] * per_digit)
        else:
            value = int(digit, base)
            bits.extend(f"const{(value >> bit) & 1}" for bit in reversed(range(per_digit)))
    if len(bits) < width:
        fill = "constx" if bits[0] == "constx" else "const0"
        bits = [fill] * (width - len(bits)) + bits
    return bits[-width:]


def whole(module, name):
    declared = module.ranges.get(name)
    if declared is None:
        return [(name, None)]
    high, low = declared
    step = -1 if high >= low else 1
    return [(name, bit) for bit in range(high, low + step, step)]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return (None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{item[1]}' near token {self.index}")
        self.index += 1
        return item[1]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return number_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        return whole(module, name)

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    value = self.take()
                    if value != ",":
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                keyword = self.peek()[1]
                if keyword in ("input", "output", "inout"):
                    self.take()
                    declared = self.range()
                    while True:
                        name = self.take()
                        module.direction[name] = keyword
                        if declared:
                            module.ranges[name] = declared
                        if self.take() == ";":
                            break
                elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                    self.take()
                    declared = self.range()
                    while True:
                        name = self.take()
                        if declared:
                            module.ranges[name] = declared
                        if self.take() == ";":
                            break
                elif keyword == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        right = (["const0"] * len(left) + right)[-len(left):]
                    module.assigns.extend(zip(left, right))
                elif keyword in ("timeunit", "timeprecision", "parameter", "localparam", "specify"):
                    raise NetlistError(f"{self.path}: module {module.name} is not a plain structural netlist")
                else:
                    cell = self.take()
                    if self.peek()[1] == "#":
                        self.take("#")
                        depth = 0
                        while True:
                            value = self.take()
                            depth += value == "("
                            depth -= value == ")"
                            if depth == 0:
                                break
                    instance = self.take()
                    self.take("(")
                    pins = {}
                    while self.peek()[1] != ")":
                        if self.peek()[1] == ",":
                            self.take(",")
                            continue
                        if self.peek()[1] != ".":
                            raise NetlistError(f"{self.path}: instance {instance} of {cell} connects pins by order")
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                        self.take(")")
                    self.take(")")
                    self.take(";")
                    module.instances.append((cell, instance, pins))
            self.take("endmodule")
            modules[module.name] = module
        return modules


def kit_directions(paths):
    directions = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                header = KIT_MODULE.match(line)
                if header:
                    name = header.group(1)
                    directions[name] = {}
                    continue
                declaration = KIT_DECLARATION.match(line)
                if declaration and name:
                    for signal in declaration.group(2).split(","):
                        directions[name][signal.strip()] = (declaration.group(1), None)
    return directions


def model_directions(paths):
    directions = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                header = KIT_MODULE.match(line)
                if header:
                    name = header.group(1)
                    directions[name] = {}
                    continue
                port = ANSI_PORT.match(line)
                if port and name:
                    declared = (int(port.group(2)), int(port.group(3))) if port.group(2) else None
                    directions[name][port.group(4)] = (port.group(1), declared)
    return directions


class Design:
    """The netlist flattened lazily: a net is (instance path, module, bit)."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.children = {}
        for module in modules.values():
            self.index(module)

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            direction = self.modules[cell].direction.get(pin)
            declared = self.modules[cell].ranges.get(pin)
        else:
            kit = KIT_CELL.match(cell)
            key = f"{kit.group(1)}_ASAP7_75t_R" if kit else cell
            if key not in self.cells:
                raise NetlistError(f"no pin directions for cell {cell}")
            direction, declared = self.cells[key].get(pin, (None, None))
        if direction is None:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return direction, declared

    def index(self, module):
        loads = self.loads.setdefault(module.name, {})
        drivers = self.drivers.setdefault(module.name, {})
        for port in module.ports:
            declared = module.ranges.get(port)
            bits = [(port, None)] if declared is None else \
                [(port, bit) for bit in range(min(declared), max(declared) + 1)]
            for bit in bits:
                if module.direction.get(port) == "input":
                    drivers.setdefault(bit, []).append(("port", port, None))
                else:
                    loads.setdefault(bit, []).append(("port", port, None))
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                direction, declared = self.pin_direction(cell, pin)
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    pin_bit = None
                    if declared is not None or len(bits) > 1:
                        low = min(declared) if declared else 0
                        pin_bit = low + len(bits) - 1 - position
                    entry = ("cell", instance, cell, pin, pin_bit)
                    if direction == "output":
                        drivers.setdefault(bit, []).append(entry)
                    else:
                        loads.setdefault(bit, []).append(entry)
        for left, right in module.assigns:
            drivers.setdefault(left, []).append(("assign", right))
            if not isinstance(right, str):
                loads.setdefault(right, []).append(("assign", left))
        self.children[module.name] = {instance: (cell, pins) for cell, instance, pins in module.instances}

    def check_single_driver(self, module, bit, path):
        found = self.drivers[module].get(bit, [])
        if len(found) > 1:
            names = ", ".join(describe_driver(entry) for entry in found)
            raise NetlistError(f"net {show(path, bit)} has {len(found)} drivers: {names}")
        if not found:
            raise NetlistError(f"net {show(path, bit)} has no driver")

    def successors(self, path, module, bit, outputs):
        """Scan inputs and scan outputs that a net reaches through buffers, inverters and hierarchy."""
        found = []
        stack = [(path, module, bit, 0)]
        seen = set()
        while stack:
            path, module, bit, inversions = stack.pop()
            if (path, bit) in seen:
                continue
            seen.add((path, bit))
            self.check_single_driver(module, bit, path)
            for entry in self.loads[module].get(bit, []):
                if entry[0] == "assign":
                    stack.append((path, module, entry[1], inversions))
                    continue
                if entry[0] == "port":
                    if path:
                        parent_path, parent_module, instance = path[:-1], self.path_module(path[:-1]), path[-1]
                        cell, pins = self.children[parent_module][instance]
                        outer = pin_bit(self.modules[module], pins, entry[1], bit[1])
                        if outer is not None and not isinstance(outer, str):
                            stack.append((parent_path, parent_module, outer, inversions))
                    elif entry[1] == outputs:
                        found.append(("out", bit[1], inversions))
                    continue
                _, instance, cell, pin, pin_index = entry
                if cell in self.modules:
                    inner = (pin, pin_index)
                    stack.append((path + (instance,), cell, inner, inversions))
                elif pin == "SI" and cell.startswith("SDFH"):
                    found.append(("flop", path, instance, cell, inversions))
                elif cell.startswith(("BUF", "HB")) and pin == "A":
                    stack.append((path, module, self.output_bit(module, instance, "Y"), inversions))
                elif cell.startswith("INV") and pin == "A":
                    stack.append((path, module, self.output_bit(module, instance, "Y"), inversions + 1))
        return found

    def path_module(self, path):
        module = self.top
        for instance in path:
            module = self.children[module][instance][0]
        return module

    def output_bit(self, module, instance, pin):
        cell, pins = self.children[module][instance]
        bits = pins.get(pin, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            raise NetlistError(f"output {pin} of {instance} ({cell}) is not connected to a net")
        return bits[0]

    def trace(self, top, inputs, outputs, chain):
        self.top = top
        path = ()
        bit = (inputs, chain if inputs in self.modules[top].ranges else None)
        flops = []
        names = set()
        inversions = 0
        while True:
            found = self.successors(path, self.path_module(path), bit, outputs)
            if not found:
                last = flops[-1][1] if flops else f"{inputs}[{chain}]"
                raise NetlistError(f"chain {chain} ends after {len(flops)} flops: {last} reaches no scan input and no {outputs}")
            if len(found) > 1:
                targets = ", ".join(f"{item[2]}" if item[0] == "flop" else f"{outputs}[{item[1]}]" for item in found)
                raise NetlistError(f"chain {chain} forks after {len(flops)} flops into {targets}")
            item = found[0]
            inversions += item[-1]
            if item[0] == "out":
                if item[1] != chain:
                    raise NetlistError(f"chain {chain} from {inputs}[{chain}] ends on {outputs}[{item[1]}]")
                return flops, inversions
            _, path, instance, cell, _ = item
            name = ".".join(path + (instance,))
            if name in names:
                raise NetlistError(f"chain {chain} loops back to {name}")
            names.add(name)
            flops.append((cell, name, path, instance))
            inversions += 1
            bit = self.output_bit(self.path_module(path), instance, "QN")


def pin_bit(module, pins, port, index):
    bits = pins.get(port, [])
    declared = module.ranges.get(port)
    if declared is None:
        return bits[0] if bits else None
    low = min(declared)
    position = len(bits) - 1 - (index - low)
    return bits[position] if 0 <= position < len(bits) else None


def show(path, bit):
    name = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
    return ".".join(path + (name,))


def describe_driver(entry):
    if entry[0] == "port":
        return f"input {entry[1]}"
    if entry[0] == "assign":
        right = entry[1]
        return f"assign from {right if isinstance(right, str) else show((), right)}"
    return f"{entry[2]} {entry[1]}"


def count_flops(design, module_name):
    scan = 0
    plain = 0
    for cell, instance, _ in design.modules[module_name].instances:
        if cell in design.modules:
            inner_scan, inner_plain = count_flops(design, cell)
            scan += inner_scan
            plain += inner_plain
        elif cell.startswith("SDFH") or cell.startswith("SDFL"):
            scan += 1
        elif cell.startswith(("DFF", "DHL", "DLL")):
            plain += 1
    return scan, plain


SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SCAN_PINS = {"SI", "SE", "CLK"}


def escape(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def bit_text(bit):
    if isinstance(bit, str):
        return {"const0": "1'b0", "const1": "1'b1"}.get(bit, "1'bx")
    name, index = bit
    return escape(name) if index is None else f"{escape(name)}[{index}]"


def module_cone(design, module_name, kept, seeds=None, flops=None):
    """Cells of one module that shifting depends on, with the input ports they read.

    A scan flop shifts from SI under SE on CLK, so its D input is left out, and so is a clock
    gate's enable, which SE overrides. Everything that drives these pins is kept, and a lane on
    the way brings in the pins that its own cone reads. A lane keeps all its flops and outputs.
    Dropped cells leave their nets undriven, so a flop that shifts only through its functional
    input goes unknown and fails the bench.
    """
    module = design.modules[module_name]
    drivers = {}
    for index, (cell, instance, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            if design.pin_direction(cell, pin)[0] == "output":
                for bit in bits:
                    drivers[bit] = index
    assigned = dict(module.assigns)
    keep = set()
    pending = []

    def take(index):
        cell, instance, pins = module.instances[index]
        keep.add(index)
        if cell in design.modules:
            if cell not in kept:
                module_cone(design, cell, kept)
            reads = kept[cell][2]
        for pin, bits in pins.items():
            if design.pin_direction(cell, pin)[0] != "input":
                continue
            if cell.startswith(("SDFH", "ICG")) and pin not in SCAN_PINS:
                continue
            if cell in design.modules:
                child = design.modules[cell]
                bits = [bit for bit, inner in zip(bits, whole(child, pin)) if inner in reads]
            pending.extend(bits)

    if seeds is None:
        for port in module.ports:
            if module.direction.get(port) != "input":
                pending.extend(whole(module, port))
    else:
        pending.extend(seeds)
    for index, (cell, instance, _) in enumerate(module.instances):
        if (flops is None and cell.startswith(("SDFH", "ICG"))) or (flops is not None and instance in flops):
            take(index)
    seen = set()
    while pending:
        bit = pending.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        if bit in assigned:
            pending.append(assigned[bit])
        if bit in drivers and drivers[bit] not in keep:
            take(drivers[bit])
    reads = {bit for bit in seen if module.direction.get(bit[0]) == "input"}
    kept[module_name] = (sorted(keep), seen, reads)


def scan_cone(design, top, group, chains):
    """The cone of a group of chains: their flops at the top, their lanes and their scan outputs."""
    instances = set()
    for chain in group:
        for _, _, path, instance in chains[chain][0]:
            instances.add(path[0] if path else instance)
    kept = {}
    module_cone(design, top, kept, [("scan_out", chain) for chain in group], instances)
    return kept


def write_cone(design, kept, path):
    lines = ["// Scan cone of the netlist: scan flops, clock gates and what drives their scan pins"]
    for module_name, (keep, needed, _) in kept.items():
        module = design.modules[module_name]
        lines.append(f"module {escape(module_name)} ({', '.join(escape(port) for port in module.ports)});")
        for port in module.ports:
            declared = module.ranges.get(port)
            width = f" [{declared[0]}:{declared[1]}]" if declared else ""
            lines.append(f"  {module.direction[port]}{width} {escape(port)};")
        names = set()
        for index in keep:
            for bits in module.instances[index][2].values():
                names.update(bit[0] for bit in bits if not isinstance(bit, str))
        for left, right in module.assigns:
            if left in needed:
                names.add(left[0])
                if not isinstance(right, str):
                    names.add(right[0])
        for name in sorted(names - set(module.ports)):
            declared = module.ranges.get(name)
            width = f" [{declared[0]}:{declared[1]}]" if declared else ""
            lines.append(f"  wire{width} {escape(name)};")
        for index in keep:
            cell, instance, pins = module.instances[index]
            connections = []
            for pin, bits in pins.items():
                text = bit_text(bits[0]) if len(bits) == 1 else "{" + ", ".join(bit_text(bit) for bit in bits) + "}"
                connections.append(f".{pin}({text if bits else ''})")
            lines.append(f"  {cell} {escape(instance)} ({', '.join(connections)});")
        for left, right in module.assigns:
            if left in needed:
                lines.append(f"  assign {bit_text(left)} = {bit_text(right)};")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return {name: len(keep) for name, (keep, _, _) in kept.items()}


def write_wrapper(top, clocks, group, path):
    width = abs(top.ranges["scan_in"][0] - top.ranges["scan_in"][1]) + 1
    first = group[0]
    count = len(group)
    connections = []
    for port in top.ports:
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(scan_en)")
        elif port == "scan_in":
            connections.append(".scan_in(chain_in)")
        elif port == "scan_out":
            connections.append(".scan_out(chain_out)")
        elif top.direction.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    ports = ",\n    ".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns / 1ps
module scan_shift_dut (
  input  logic clk,
  input  logic scan_en,
  input  logic [{count - 1}:0] scan_in,
  output logic [{count - 1}:0] scan_out
);

  logic [{width - 1}:0] chain_in;
  logic [{width - 1}:0] chain_out;

  assign chain_in = {width}'(scan_in) << {first};
  assign scan_out = chain_out[{first + count - 1}:{first}];

  {top.name} dut (
    {ports}
  );

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--groups", nargs="+", default=[], help="ranges of chains simulated together, such as 0-3")
    parser.add_argument("--balanced", nargs="*", default=[], help="ranges of chains whose lengths differ by one at most")
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for each group's chain table, top and netlist")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlists:
            with open(path) as handle:
                modules.update(Parser(tokens(handle.read(), path), path).modules())
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        cells = kit_directions(args.kit_models)
        cells.update(model_directions(args.models))
        design = Design(modules, cells)
        top = modules[args.top]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in top.direction:
                raise NetlistError(f"{args.top} has no port {port}")
        width = abs(top.ranges.get("scan_in", (0, 0))[0] - top.ranges.get("scan_in", (0, 0))[1]) + 1
        if width != args.chains:
            raise NetlistError(f"{args.top} has {width} scan inputs, expected {args.chains}")

        chains = []
        for chain in range(args.chains):
            flops, inversions = design.trace(args.top, "scan_in", "scan_out", chain)
            if not flops:
                raise NetlistError(f"chain {chain} holds no flop")
            chains.append((flops, inversions))
            print(f"scan_chains: chain {chain}: {len(flops)} flops, {inversions} inversions, "
                  f"first {flops[0][1]}, last {flops[-1][1]}")
    except (NetlistError, OSError) as error:
        sys.exit(f"scan_chains: FAIL {error}")

    scan, plain = count_flops(design, args.top)
    on_chains = sum(len(flops) for flops, _ in chains)
    print(f"scan_chains: {on_chains} of {scan} scan flops on {args.chains} chains, {plain} flops without scan")
    if on_chains != scan:
        sys.exit(f"scan_chains: FAIL {scan - on_chains} scan flops are on no chain")

    for text in args.balanced:
        first, _, last = text.partition("-")
        lengths = [len(chains[chain][0]) for chain in range(int(first), int(last or first) + 1)]
        if max(lengths) - min(lengths) > 1:
            sys.exit(f"scan_chains: FAIL chains {text} have lengths {' '.join(map(str, lengths))}, "
                     f"which differ by more than one flop")

    clocks = [clock for clock in args.clocks if top.direction.get(clock) == "input"]
    if not clocks:
        sys.exit(f"scan_chains: FAIL {args.top} has none of the clocks {' '.join(args.clocks)}")

    # Groups
    groups = []
    for text in args.groups or [f"0-{args.chains - 1}"]:
        first, _, last = text.partition("-")
        groups.append(list(range(int(first), int(last or first) + 1)))
    covered = sorted(chain for group in groups for chain in group)
    if covered != list(range(args.chains)):
        sys.exit(f"scan_chains: FAIL the groups {' '.join(args.groups)} do not cover chains 0 to {args.chains - 1} once")

    for number, group in enumerate(groups):
        folder = os.path.join(args.out, f"group{number}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "chains.mem"), "w") as handle:
            for chain in group:
                flops, inversions = chains[chain]
                handle.write(f"{len(flops):08x} {inversions % 2:08x}\n")
        write_wrapper(top, clocks, group, os.path.join(folder, "dut.sv"))
        sizes = write_cone(design, scan_cone(design, args.top, group, chains), os.path.join(folder, "cone.v"))
        print(f"scan_chains: group {number}, chains {group[0]} to {group[-1]}, scan cone of "
              + ", ".join(f"{count} cells in {name}" for name, count in sizes.items()))


if __name__ == "__main__":
    main()
