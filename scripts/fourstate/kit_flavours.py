#!/usr/bin/env python3
"""Simulation wrappers for the kit's LVT and SLVT cells that the netlists use."""
import argparse
import re
import sys

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;")
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\(.*\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "endmodule"}


def kit_models(paths):
    models = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                header = MODULE.match(line)
                if header:
                    name = header.group(1)
                    ports = [port.strip() for port in (header.group(2) or "").split(",") if port.strip()]
                    models[name] = {"ports": ports, "input": [], "output": []}
                    continue
                if name is None:
                    continue
                if line.strip().startswith("endmodule"):
                    name = None
                    continue
                declaration = DECLARATION.match(line)
                if declaration:
                    signals = [signal.strip() for signal in declaration.group(2).split(",")]
                    models[name][declaration.group(1)].extend(signals)
    return models


def used_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in KEYWORDS and KIT_CELL.match(instance.group(1)):
                    cells.add(instance.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT model files")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    models = kit_models(args.models)
    cells = used_cells(args.netlists)
    if not cells:
        sys.exit(f"kit_flavours: no kit cell found in {' '.join(args.netlists)}")

    # The kit ships behavioural models of its RVT cells only, so each LVT or SLVT cell becomes
    # a module of its own name around the RVT model of the same function.
    missing = []
    wrappers = []
    for cell in sorted(cells):
        base, flavour = KIT_CELL.match(cell).groups()
        rvt = f"{base}_ASAP7_75t_R"
        if rvt not in models:
            missing.append(cell)
            continue
        if flavour == "R":
            continue
        model = models[rvt]
        undeclared = set(model["ports"]) - set(model["input"]) - set(model["output"])
        if undeclared:
            sys.exit(f"kit_flavours: ports of {rvt} without a direction: {' '.join(sorted(undeclared))}")
        lines = [f"module {cell} ({', '.join(model['ports'])});" if model["ports"] else f"module {cell};"]
        if model["output"]:
            lines.append(f"  output {', '.join(model['output'])};")
        if model["input"]:
            lines.append(f"  input {', '.join(model['input'])};")
        if model["ports"]:
            connections = ", ".join(f".{port}({port})" for port in model["ports"])
            lines.append(f"  {rvt} model ({connections});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))

    if missing:
        sys.exit(f"kit_flavours: no kit model for {' '.join(missing)}")

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns / 10ps\n")
        handle.write("\n\n".join(wrappers) + "\n")
    print(f"kit_flavours: {len(cells)} kit cells used, {len(wrappers)} wrappers in {args.out}")


if __name__ == "__main__":
    main()
