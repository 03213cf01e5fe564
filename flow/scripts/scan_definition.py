#!/usr/bin/env python3
"""Scan chain definition of one level"""

import argparse
import json
import os
import re
import sys

PARTITION = re.compile(r"^u_pair_(\d+)$")
SHIFT_CLOCK = re.compile(r"^shift_clk(\d*)$")


def fail(text):
    print(f"scan_definition: FAIL, {text}")
    sys.exit(1)


def load_json(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{what} {path} does not parse: {error}")


def read_clocks(path):
    """Shift clocks of each register, from the router's trace"""
    if not os.path.isfile(path):
        fail(f"no clock trace at {path}")
    clocks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path} line {number} is not a cell and a clock: {line.strip()!r}")
            cell, clock = fields
            if SHIFT_CLOCK.match(clock):
                clocks.setdefault(cell, set()).add(clock)
    if not clocks:
        fail(f"{path} names no register on a shift clock")
    return clocks


def expected_clock(design, block):
    """Shift clock of a segment: its column's phase in a partition, phase 0 at the top"""
    match = PARTITION.match(block)
    if design == "lane_pair":
        return "shift_clk"
    if match:
        return f"shift_clk{int(match.group(1)) % 4}"
    return "shift_clk0"


def phase_of(clock):
    digits = SHIFT_CLOCK.match(clock).group(1)
    return int(digits) if digits else None


def build(chains_file, clocks_file):
    traced = load_json(chains_file, "traced chains")
    clocks = read_clocks(clocks_file)
    design = traced.get("design")
    chains = traced.get("chains")
    if not design or not isinstance(chains, list) or not chains:
        fail(f"{chains_file} holds no design name or no chains")

    definition = {"design": design, "source": chains_file, "chains": []}
    seen = set()
    for index, chain in enumerate(chains):
        cells = chain.get("cells", [])
        if chain.get("length") != len(cells):
            fail(f"chain {index} gives length {chain.get('length')} but lists {len(cells)} cells")

        # Group the cells into segments by block, each on one shift clock
        segments = []
        listed = []
        for position, cell in enumerate(cells):
            name = cell["name"]
            if name in seen:
                fail(f"cell {name} stands in two chains")
            seen.add(name)
            on = clocks.get(name, set())
            if len(on) != 1:
                fail(f"chain {index} cell {position} {name} is on shift clocks {sorted(on) or 'none'}")
            (clock,) = on
            block = cell["block"]
            if not segments or segments[-1]["block"] != block:
                kind = "top" if block == design and design != "lane_pair" else "partition"
                segments.append({"block": block, "kind": kind,
                                 "first": position, "length": 0, "clock": clock,
                                 "phase": phase_of(clock), "entry_inverted": cell["inverted"]})
            segment = segments[-1]
            if clock != segment["clock"]:
                fail(f"chain {index} cell {position} {name} is on {clock}, its segment on {segment['clock']}")
            segment["length"] += 1
            listed.append({"position": position, "name": name, "block": block,
                           "inverted": cell["inverted"], "clock": clock})

        # Check each segment's phase, and that no chain passes to a later one
        for segment in segments:
            wanted = expected_clock(design, segment["block"])
            if segment["clock"] != wanted:
                fail(f"chain {index} segment {segment['block']} shifts on {segment['clock']}, not {wanted}")
        phases = [segment["phase"] for segment in segments if segment["phase"] is not None]
        if phases != sorted(phases, reverse=True):
            fail(f"chain {index} passes to a later phase: {phases}")

        definition["chains"].append({
            "index": index, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
            "length": len(cells), "output_inverted": chain["output_inverted"],
            "segments": segments, "cells": listed})

    lengths = [chain["length"] for chain in definition["chains"]]
    definition["longest"] = max(lengths)
    definition["shortest"] = min(lengths)
    return definition


def phase_text(segment):
    if segment["phase"] is None:
        return "column's phase"
    return f"phase {segment['phase']}"


def polarity(inverted):
    return "inverted" if inverted else "upright"


def write_table(definition, path):
    chains = definition["chains"]
    lines = [
        f"Scan chains of {definition['design']}",
        "",
        f"Traced chains: {definition['source']}",
        f"Chains: {len(chains)}, {definition['shortest']} to {definition['longest']} cells",
        "Polarity is that of the bit a cell holds, or of the bit at scan_out, against the bit",
        "driven at scan_in. Cells are listed in shift order, the cell next to scan_in first.",
        "",
        f"{'chain':>5}  {'scan_in':<12} {'scan_out':<12} {'length':>6}  {'scan_out':<9} segments",
    ]
    for chain in chains:
        segments = ", ".join(f"{segment['block']} {segment['length']} on {segment['clock']}"
                             for segment in chain["segments"])
        lines.append(f"{chain['index']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<12} "
                     f"{chain['length']:>6}  {polarity(chain['output_inverted']):<9} {segments}")
    for chain in chains:
        lines += ["", f"Chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, "
                  f"{chain['length']} cells, scan_out {polarity(chain['output_inverted'])}"]
        for segment in chain["segments"]:
            lines.append(f"  segment {segment['block']} ({segment['kind']}), cells {segment['first']} to "
                         f"{segment['first'] + segment['length'] - 1}, {segment['clock']} ({phase_text(segment)}), "
                         f"enters {polarity(segment['entry_inverted'])}")
        lines.append(f"  {'cell':>5}  {'polarity':<9} {'clock':<11} name")
        for cell in chain["cells"]:
            lines.append(f"  {cell['position']:>5}  {polarity(cell['inverted']):<9} {cell['clock']:<11} {cell['name']}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_table(path):
    """Summary rows of a written table: index, scan_in, scan_out, length"""
    if not os.path.isfile(path):
        fail(f"no chain table at {path}")
    rows = {}
    row = re.compile(r"^\s*(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(upright|inverted)\s")
    with open(path) as file:
        for line in file:
            match = row.match(line)
            if match:
                rows[int(match.group(1))] = (match.group(2), match.group(3), int(match.group(4)),
                                             match.group(5) == "inverted")
    return rows


def check(chains_file, folder, partition_folder=None):
    """The written definition against the traced chains"""
    traced = load_json(chains_file, "traced chains")
    definition = load_json(os.path.join(folder, "scan_definition.json"), "scan chain definition")
    table = read_table(os.path.join(folder, "scan_definition.txt"))
    faults = []

    chains = traced.get("chains", [])
    defined = definition.get("chains", [])
    if definition.get("design") != traced.get("design"):
        faults.append(f"design {definition.get('design')} against {traced.get('design')}")
    if len(defined) != len(chains) or len(table) != len(chains):
        faults.append(f"{len(defined)} chains defined and {len(table)} in the table, {len(chains)} traced")

    for index, chain in enumerate(chains):
        if index >= len(defined):
            break
        entry = defined[index]
        ends = (chain.get("scan_in"), chain.get("scan_out"))
        if (entry.get("scan_in"), entry.get("scan_out")) != ends:
            faults.append(f"chain {index} runs {entry.get('scan_in')} to {entry.get('scan_out')}, traced {ends[0]} to {ends[1]}")
        length = len(chain.get("cells", []))
        if chain.get("length") != length:
            faults.append(f"chain {index} traced with length {chain.get('length')} and {length} cells")
        if entry.get("length") != length or len(entry.get("cells", [])) != length:
            faults.append(f"chain {index} defined with length {entry.get('length')} and "
                          f"{len(entry.get('cells', []))} cells, traced {length}")
        if sum(segment.get("length", 0) for segment in entry.get("segments", [])) != length:
            faults.append(f"chain {index} segments add up to another length than {length}")
        if entry.get("output_inverted") != chain.get("output_inverted"):
            faults.append(f"chain {index} scan_out polarity differs")
        pairs = zip(entry.get("cells", []), chain.get("cells", []))
        for position, (mine, theirs) in enumerate(pairs):
            if (mine.get("name"), mine.get("inverted")) != (theirs.get("name"), theirs.get("inverted")):
                faults.append(f"chain {index} cell {position} is {mine.get('name')}, traced {theirs.get('name')}")
                break
        if table.get(index) != (ends[0], ends[1], length, chain.get("output_inverted")):
            faults.append(f"chain {index} table row {table.get(index)} differs from the traced chain")

    # Compare each partition segment with the partition's own chain
    if partition_folder:
        partition = load_json(os.path.join(partition_folder, "scan_definition.json"), "partition definition")
        own = partition.get("chains", [])
        for entry in defined:
            for segment in entry.get("segments", []):
                if segment.get("kind") != "partition":
                    continue
                index = entry["index"] % 4
                if index >= len(own):
                    faults.append(f"chain {entry['index']} has no partition chain {index}")
                    continue
                first = segment["first"]
                cells = entry["cells"][first:first + segment["length"]]
                names = [cell["name"].split("/", 1)[-1] for cell in cells]
                flips = {cell["inverted"] ^ theirs["inverted"] for cell, theirs in zip(cells, own[index]["cells"])}
                if names != [cell["name"] for cell in own[index]["cells"]] or len(flips) != 1:
                    faults.append(f"chain {entry['index']} segment {segment['block']} is not partition chain {index}")

    if faults:
        for fault in faults[:10]:
            print(f"scan_definition: {fault}")
        fail(f"{len(faults)} differences between {folder} and {chains_file}")
    cells = sum(len(chain["cells"]) for chain in chains)
    print(f"scan_definition: pass, {len(chains)} chains and {cells} cells agree with {chains_file}")
    if partition_folder:
        print(f"scan_definition: pass, every partition segment is its partition's chain in {partition_folder}")


def damage(chains_file, output, chain, cells):
    """A copy of the traced chains with cells cut from the end of one chain"""
    traced = load_json(chains_file, "traced chains")
    victim = traced["chains"][chain]
    del victim["cells"][-cells:]
    with open(output, "w") as file:
        json.dump(traced, file, indent=1)
    print(f"scan_definition: chain {chain} of {output} cut by {cells} cells, its length left at {victim['length']}")


def main():
    parser = argparse.ArgumentParser(description="Scan chain definition of one level")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--chains", required=True)
    write.add_argument("--clocks", required=True)
    write.add_argument("--out", required=True)
    verify = commands.add_parser("check")
    verify.add_argument("--chains", required=True)
    verify.add_argument("--definition", required=True)
    verify.add_argument("--partition", help="the partition's definition, to compare the top's segments with")
    cut = commands.add_parser("damage")
    cut.add_argument("--chains", required=True)
    cut.add_argument("--out", required=True)
    cut.add_argument("--chain", type=int, default=0)
    cut.add_argument("--cells", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.command == "write":
        definition = build(arguments.chains, arguments.clocks)
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "scan_definition.json"), "w") as file:
            json.dump(definition, file, indent=1)
        write_table(definition, os.path.join(arguments.out, "scan_definition.txt"))
        print(f"scan_definition: {definition['design']}, {len(definition['chains'])} chains of "
              f"{definition['shortest']} to {definition['longest']} cells written to {arguments.out}")
    elif arguments.command == "check":
        check(arguments.chains, arguments.definition, arguments.partition)
    else:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        damage(arguments.chains, arguments.out, arguments.chain, arguments.cells)


if __name__ == "__main__":
    main()
