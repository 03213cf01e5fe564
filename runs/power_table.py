#!/usr/bin/env python3
"""Power tables for a run record."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
    "macro_power_mw", "pad_power_mw",
]
SUMMARY = [
    ("Macro", "macro_power_mw"),
    ("Sequential", "sequential_power_mw"),
    ("Clock", "clock_power_mw"),
    ("Combinational", "combinational_power_mw"),
    ("Leakage", "leakage_power_mw"),
    ("Total", "power_mw"),
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = [("internal_power_mw", 2), ("switching_power_mw", 3), ("leakage_power_mw", 4)]

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SEQUENTIAL = re.compile(r"(ASYNC_)?(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
TREE_NAME = re.compile(r"^(clkbuf|clkload|clock_)|_port_buffer|cts|_clk_(tap|trunk)")
INDEX = re.compile(r"\\?\[\d+\\?\]")
LARGEST = 10


def fail(message):
    sys.exit("power_table: FAIL, " + message)


def progress(message):
    print("power_table: " + message, file=sys.stderr)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{folder} has no report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} does not parse ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")

    for key in FIGURES:
        value = figures.get(key)
        if key not in figures:
            fail(f"{path} has no figure {key}")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} gives {key} as {value!r}, not a number")
    return report


def read_instances(folder, figures):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{folder} has no power/instances.tsv")
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        fail(f"{path} ends inside a line, so it was cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: the header is not {' '.join(HEADER)}")

    # parse and check every row
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            fail(f"{path}:{number}: {len(fields)} fields, expected an instance, a cell and four powers")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power is not a number: {line!r}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: a power is not finite: {line!r}")
        # A cut inside an exponent can leave a plausible number, so each total
        # must match its parts. The timer's rounding leaves about 1e-7 between them.
        scale = max(abs(values[3]), sum(abs(value) for value in values[:3]))
        if abs(values[3] - sum(values[:3])) > 1e-5 * scale:
            fail(f"{path}:{number}: total_w is not the sum of its parts: {line!r}")
        rows.append((fields[0], fields[1], [value * 1e3 for value in values]))
    if len(rows) == 0:
        fail(f"{path} lists no instances")

    # compare the sums with report.json
    for key, column in PARTS:
        total = sum(row[2][column - 2] for row in rows)
        if abs(total - figures[key]) > 1e-4 * max(1.0, abs(figures[key])):
            fail(f"{path} sums to {total:.4f} mW of {key.replace('_power_mw', '')} power, "
                 f"report.json gives {figures[key]:.4f} mW, so one of them is incomplete")
    return rows


def kind_of(instance, cell):
    if cell.startswith("fakeram") or cell == "lane_pair":
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if SEQUENTIAL.match(cell):
        return "sequential"
    if BUFFER.match(cell) and TREE_NAME.search(instance.rsplit("/", 1)[-1]):
        return "clock tree"
    return "combinational"


def module_path(instance, top):
    # Everything after the first '$' belongs to the leaf (flop suffixes,
    # synthesis names such as $auto$ff.cc:266$12), dots in it included.
    head = instance.split("$", 1)[0]
    cut = max(head.rfind("/"), head.rfind("."))
    if cut <= 0:
        return top
    return INDEX.sub("", head[:cut])


def group(rows, top):
    groups = {}
    for instance, cell, values in rows:
        if cell.startswith(PHYSICAL):
            continue
        key = (kind_of(instance, cell), module_path(instance, top))
        entry = groups.setdefault(key, [0, 0.0])
        entry[0] += 1
        entry[1] += values[3]
    return groups


def load(folder):
    progress(f"reading {folder}")
    report = read_report(folder)
    rows = read_instances(folder, report["figures"])
    name = report.get("name") or os.path.basename(os.path.normpath(folder))
    progress(f"{folder}: {name}, {len(rows)} instances, {report['figures']['power_mw']:.2f} mW")
    return name, report["figures"], rows


def change(before, after):
    if before == 0:
        return "0.0 %" if after == 0 else "n/a"
    return f"{100.0 * (after - before) / before:+.1f} %"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def tables(arguments):
    name, before, before_rows = load(arguments.before)
    after_name, after, after_rows = load(arguments.after)
    if name != after_name:
        fail(f"{arguments.before} holds {name} but {arguments.after} holds {after_name}")
    labels = (arguments.label_before, arguments.label_after)

    # summary from report.json
    lines = [
        f"Power of {name} in mW, from ``{arguments.before}/report.json`` ({labels[0]}) "
        f"and ``{arguments.after}/report.json`` ({labels[1]}).",
        "",
    ]
    summary = [[group_name, f"{before[key]:.2f}", f"{after[key]:.2f}", change(before[key], after[key])]
               for group_name, key in SUMMARY]
    lines += list_table(f"Power of {name} (mW)", ["Group", labels[0], labels[1], "Change"], summary)

    # largest groups of instances
    groups_before = group(before_rows, name)
    groups_after = group(after_rows, name)
    largest = sorted(groups_after.items(), key=lambda item: (-item[1][1], item[0]))[:LARGEST]
    gaps = [figures["macro_power_mw"] - sum(entry[1] for key, entry in groups.items() if key[0] == "macro")
            for figures, groups in ((before, groups_before), (after, groups_after))]
    lines += [
        "",
        f"The ten largest consumers of {name} in {labels[1]} by kind and module path, in mW, "
        f"summed from ``{arguments.before}/power/instances.tsv`` ({labels[0]}) "
        f"and ``{arguments.after}/power/instances.tsv`` ({labels[1]}). "
        f"These are the Liberty figures of the instances alone. The macro power in report.json is "
        f"{gaps[0]:.2f} mW ({labels[0]}) and {gaps[1]:.2f} mW ({labels[1]}) higher, because it adds "
        f"the configured power of each SRAM macro and the partitions' own power.",
        "",
    ]
    consumers = []
    for (kind, path), (count, power) in largest:
        power_before = groups_before.get((kind, path), [0, 0.0])[1]
        consumers.append([kind, f"``{path}``", str(count), f"{power_before:.2f}", f"{power:.2f}"])
    lines += list_table(f"Largest consumers of {name} (mW)",
                        ["Kind", "Module path", "Instances", labels[0], labels[1]], consumers)
    print("\n".join(lines))
    return 0


def copy_folder(source, target, instances=None, report=None):
    os.makedirs(os.path.join(target, "power"))
    with open(os.path.join(source, "power", "instances.tsv"), "rb") as handle:
        data = handle.read()
    with open(os.path.join(target, "power", "instances.tsv"), "wb") as handle:
        handle.write(instances(data) if instances else data)
    with open(os.path.join(source, "report.json")) as handle:
        content = json.load(handle)
    if report:
        report(content)
    with open(os.path.join(target, "report.json"), "w") as handle:
        json.dump(content, handle, indent=1)
    return target


def cut_inside_line(data):
    end = data.index(b"\n", len(data) // 2)
    return data[:end - 4]


def cut_at_line_end(data):
    return data[:data.index(b"\n", len(data) // 2) + 1]


def drop_power(content):
    del content["figures"]["power_mw"]


def self_test(source):
    script = os.path.abspath(__file__)
    cases = [
        ("instances.tsv cut inside a line", {"instances": cut_inside_line}, "instances.tsv"),
        ("instances.tsv cut at a line end", {"instances": cut_at_line_end}, "instances.tsv"),
        ("report.json without power_mw", {"report": drop_power}, "power_mw"),
    ]
    passed = True
    with tempfile.TemporaryDirectory(prefix="power_table.") as scratch:
        print(f"self-test: copying {source} to {scratch}")
        intact = copy_folder(source, os.path.join(scratch, "intact"))

        # check that the intact copy gives tables
        result = subprocess.run([sys.executable, script, intact, intact], capture_output=True, text=True)
        if result.returncode != 0 or "list-table" not in result.stdout:
            print(f"self-test: FAIL, the intact copy gives exit {result.returncode}: {result.stderr.strip()}")
            return 1
        print("self-test: intact copy gives both tables")

        # run each damaged copy as the later release
        for number, (title, damage, word) in enumerate(cases):
            damaged = copy_folder(source, os.path.join(scratch, f"damaged{number}"), **damage)
            result = subprocess.run([sys.executable, script, intact, damaged], capture_output=True, text=True)
            message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
            if result.returncode != 0 and not result.stdout and word in message:
                print(f"self-test: {title}: fails as it should ({message})")
            else:
                print(f"self-test: {title}: FAIL, exit {result.returncode}, "
                      f"{len(result.stdout)} characters printed, message {message!r}")
                passed = False
    print("self-test: PASS" if passed else "self-test: FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Compare the power of two sign-off runs as reStructuredText tables.")
    parser.add_argument("before", nargs="?", metavar="BEFORE_DIR")
    parser.add_argument("after", nargs="?", metavar="AFTER_DIR")
    parser.add_argument("--label-before", default="1.0")
    parser.add_argument("--label-after", default="1.1")
    parser.add_argument("--self-test", action="store_true",
                        help="damage copies of BEFORE_DIR and check that each is refused")
    arguments = parser.parse_args()
    if arguments.self_test:
        if not arguments.before or arguments.after:
            parser.error("--self-test takes one folder, a sign-off run to copy")
        return self_test(arguments.before)
    if not arguments.after:
        parser.error("give BEFORE_DIR and AFTER_DIR")
    return tables(arguments)


if __name__ == "__main__":
    sys.exit(main())
