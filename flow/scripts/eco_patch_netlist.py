#!/usr/bin/env python3
"""Apply a functional patch to a gate-level netlist."""

import argparse
import gzip
import re
import sys

MASTERS = {
    "INV": ("INVx2_ASAP7_75t_R", ["A"], "Y"),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "AND2": ("AND2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    "OR2": ("OR2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    "FLOP": ("SDFHx2_ASAP7_75t_R", ["D", "CLK"], "QN"),
}


def read_patch(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "flop":
            edits.append(("FLOP", words[1], dict(word.split("=", 1) for word in words[2:]), number))
        elif kind == "cell":
            edits.append((words[1], words[2], dict(word.split("=", 1) for word in words[3:]), number))
        elif kind == "move":
            edits.append(("move", words[1], words[2], number))
        else:
            sys.exit(f"patch line {number}: unknown edit {kind}")
    return edits


def split_pin(text):
    instance, pin = text.rsplit("/", 1)
    return instance, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("output")
    parser.add_argument("--top", default="obu_top")
    args = parser.parse_args()

    opener = gzip.open if args.netlist.endswith(".gz") else open
    text = opener(args.netlist, "rt").read()
    start = text.index(f"module {args.top}")
    end = text.index("endmodule", start)
    body = text[start:end]

    # index the base instances: name, master, pin connections, span
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
        name = match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        instances[name] = {"master": match.group(1), "pins": {k: v.strip() for k, v in pins.items()},
                           "span": match.span(3)}

    edits = read_patch(args.patch)
    new_cells = {name: kind for kind, name, _, _ in edits if kind != "move"}

    def source(text, number):
        instance, pin = split_pin(text)
        if instance in new_cells:
            return "eco_net_" + re.sub(r"\W", "_", instance)
        if instance not in instances:
            sys.exit(f"patch line {number}: no instance {instance} in the base netlist")
        net = instances[instance]["pins"].get(pin)
        if not net:
            sys.exit(f"patch line {number}: pin {pin} of {instance} is not connected")
        return net

    # resolve every source against the base before any move
    resolved = []
    for kind, name, pins, number in edits:
        if kind == "move":
            resolved.append((kind, name, source(pins, number), number))
        else:
            resolved.append((kind, name, {pin: source(value, number) for pin, value in pins.items()}, number))

    # rewire the moved pins
    replacements = []
    for kind, name, net, number in resolved:
        if kind != "move":
            continue
        instance, pin = split_pin(name)
        if instance not in instances or pin not in instances[instance]["pins"]:
            sys.exit(f"patch line {number}: no pin {name} to move")
        replacements.append((instances[instance]["span"], pin, net))
    replacements.sort(key=lambda item: item[0][0], reverse=True)
    for (first, last), pin, net in replacements:
        connections = body[first:last]
        connections, count = re.subn(rf"\.{pin}\(([^()]*)\)", f".{pin}({net})", connections, count=1)
        body = body[:first] + connections + body[last:]

    # add the new cells and their output nets
    wires = []
    lines = ["  // functional patch " + args.patch]
    for kind, name, pins, number in resolved:
        if kind == "move":
            continue
        master, inputs, output = MASTERS[kind]
        missing = set(inputs) - set(pins)
        if missing:
            sys.exit(f"patch line {number}: {name} lacks {sorted(missing)}")
        net = "eco_net_" + re.sub(r"\W", "_", name)
        connections = [f".{pin}({pins[pin]})" for pin in inputs]
        if kind == "FLOP":
            connections += [".SE(1'b0)", ".SI(1'b0)"]
        connections.append(f".{output}({net})")
        wires.append(f"  wire {net};")
        lines.append(f"  {master} \\{name} ({', '.join(connections)});")
    # declare the new nets ahead of their first use
    header_end = body.index(");") + 2
    body = body[:header_end] + "\n" + "\n".join(wires) + body[header_end:] + "\n".join(lines) + "\n"

    counts = {}
    for kind, _, _, _ in resolved:
        counts[kind] = counts.get(kind, 0) + 1
    print("patch: " + (", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "no edits"))
    open(args.output, "w").write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
