#!/usr/bin/env python3
"""Hand-off timing models of one level in one mode"""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)')
BUS = re.compile(r'^\s*bus\s*\(')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+?)"?\s*;')

# Arcs that a register behind a clock pin gives its ports
CHECKS = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
LAUNCHES = {"rising_edge", "falling_edge"}


def read(path, label):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        print(f"{label}: FAIL, missing or empty: {path}")
        sys.exit(1)
    return path.read_text()


def expected_ports(path, label):
    text = read(path, label)
    ports = set()
    if path.endswith(".lef"):
        for name in re.findall(r'^\s*PIN\s+(\S+)', text, re.M):
            if name not in ("VDD", "VSS"):
                ports.add(name.replace("\\", ""))
        return ports
    for width, name in re.findall(r'^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;', text, re.M):
        if not width:
            ports.add(name)
            continue
        high, low = map(int, width[1:-1].split(":"))
        ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return ports


def scan_model(text):
    """Cell names, pin names, the worst clock-to-output delay of each output,
    the outputs that no timing group reaches, and each pin's arcs as pairs of
    related pin and timing type."""
    cells, pins, delays = [], set(), {}
    outputs, timed = set(), set()
    arcs = {}
    pin = direction = None
    group = None
    in_table = False
    for line in text.splitlines():
        match = CELL.match(line)
        if match:
            cells.append(match.group(1))
            continue
        match = PIN.match(line)
        if match:
            pin, direction, group = match.group(1), None, None
            pins.add(pin)
            arcs.setdefault(pin, set())
            continue
        if BUS.match(line):
            pin, direction, group = None, None, None
            continue
        stripped = line.strip()
        if stripped.startswith("direction :"):
            direction = stripped.split(":")[1].strip(" ;")
            if direction == "output" and pin is not None:
                outputs.add(pin)
        elif stripped.startswith("timing()"):
            group = {"related_pin": None, "timing_type": "combinational"}
            if pin is not None:
                timed.add(pin)
        elif ATTRIBUTE.match(line) and group is not None:
            name, value = ATTRIBUTE.match(line).groups()
            group[name] = value
        elif re.match(r'cell_(rise|fall)\b', stripped):
            in_table = direction == "output" and group is not None and group["timing_type"] == "rising_edge"
        elif stripped.startswith(("rise_transition", "fall_transition", "rise_constraint", "fall_constraint")):
            in_table = False
        if group is not None and pin is not None and group["related_pin"] and stripped.startswith(("cell_", "rise_", "fall_")):
            arcs[pin].add((group["related_pin"], group["timing_type"]))
        if in_table and "values" in line or in_table and stripped.startswith('"'):
            values = [float(value) for value in NUMBER.findall(line.split("values", 1)[-1])]
            if values:
                delays[pin] = max(delays.get(pin, values[0]), *values)
            if stripped.endswith(");"):
                in_table = False
    return cells, pins, delays, sorted(outputs - timed), arcs


def bit_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def check_clocks(corner, arcs, clocks, failures):
    """Every register arc must hang on a clock of the mode."""
    foreign = {}
    for pin, pairs in arcs.items():
        for related, kind in pairs:
            if kind in CHECKS | LAUNCHES and related not in clocks:
                foreign.setdefault(related, set()).add(pin)
    for related, pins in sorted(foreign.items()):
        failures.append(f"{corner} model times {len(pins)} pins against {related}, not a clock of the mode, "
                        f"among them {' '.join(sorted(pins, key=bit_order)[:5])}")


def check_scan(corner, pins, arcs, clock, failures):
    """Scan inputs need setup and hold against the shift clock, scan outputs
    a clock-to-output arc from it."""
    scan_in = sorted((pin for pin in pins if pin.startswith("scan_in")), key=bit_order)
    scan_out = sorted((pin for pin in pins if pin.startswith("scan_out")), key=bit_order)
    if not scan_in or not scan_out:
        failures.append(f"{corner} model has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs")
        return 0, 0
    inputs = [pin for pin in scan_in
              if not {"setup_rising", "hold_rising"} <= {kind for related, kind in arcs[pin] if related == clock}]
    if inputs:
        failures.append(f"{corner} model gives {len(inputs)} of {len(scan_in)} scan inputs no setup and hold "
                        f"against {clock}, among them {' '.join(inputs[:5])}")
    outputs = [pin for pin in scan_out if (clock, "rising_edge") not in arcs[pin]]
    if outputs:
        failures.append(f"{corner} model gives {len(outputs)} of {len(scan_out)} scan outputs no clock-to-output "
                        f"arc from {clock}, among them {' '.join(outputs[:5])}")
    ports = len(scan_in) + len(scan_out)
    return ports - len(inputs) - len(outputs), ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constant", default="", help="outputs that the mode holds constant, comma-separated")
    parser.add_argument("--clocks", default="", help="the mode's clock ports, comma-separated")
    parser.add_argument("--scan", help="the shift clock port, against which every scan port must be timed")
    parser.add_argument("--mode", default="func")
    parser.add_argument("level")
    parser.add_argument("ports")
    parser.add_argument("models", nargs="*")
    options = parser.parse_args()
    level = options.level
    constant = set(filter(None, options.constant.split(",")))
    clocks = set(filter(None, options.clocks.split(",")))
    label = f"handoff_liberty_check {level} {options.mode}"
    if len(options.models) != 3:
        print(f"{label}: FAIL, give the slow, fast and typical models")
        sys.exit(1)
    if not clocks:
        print(f"{label}: FAIL, give the clock ports of the mode")
        sys.exit(1)
    failures = []
    expected = expected_ports(options.ports, label)
    if not expected:
        print(f"{label}: FAIL, no ports found in {options.ports}")
        sys.exit(1)
    print(f"{label}: {len(expected)} ports in {Path(options.ports).name}")

    # Check each model's cell, ports and clocks
    delays = {}
    for corner, path in zip(("slow", "fast", "typ"), options.models):
        cells, pins, delays[corner], untimed, arcs = scan_model(read(path, label))
        if cells != [level]:
            failures.append(f"{corner} model holds the cells {cells}, not {level}")
        missing = sorted(expected - pins)
        if missing:
            failures.append(f"{corner} model lacks {len(missing)} ports, among them {' '.join(missing[:5])}")
        print(f"{label}: {corner} model {Path(path).name}, {Path(path).stat().st_size} bytes, "
              f"{len(pins)} pins, {len(delays[corner])} outputs with clock-to-output arcs")
        check_clocks(corner, arcs, clocks, failures)
        if options.scan:
            timed_scan, scan_ports = check_scan(corner, pins, arcs, options.scan, failures)
            print(f"{label}: {corner} model times {timed_scan} of {scan_ports} scan ports against {options.scan}")

        # Only the outputs that the mode holds constant may go untimed
        if set(untimed) != constant:
            failures.append(f"{corner} model leaves the outputs {' '.join(untimed) or 'none'} untimed, "
                            f"where only {' '.join(sorted(constant)) or 'none'} may be")
        elif untimed:
            print(f"{label}: {corner} model leaves {' '.join(untimed)} untimed, constant in the mode")

    # Compare clock-to-output arcs, pin by pin
    slow, fast = delays["slow"], delays["fast"]
    if not slow:
        failures.append("the slow model has no clock-to-output arc")
    only_slow = sorted(set(slow) - set(fast))
    if only_slow:
        failures.append(f"{len(only_slow)} outputs have clock-to-output arcs in the slow model only, "
                        f"among them {' '.join(only_slow[:5])}")
    not_later = sorted(pin for pin in slow if pin in fast and slow[pin] <= fast[pin])
    if not_later:
        failures.append(f"{len(not_later)} outputs leave no later in the slow model than in the fast one, "
                        f"among them {' '.join(not_later[:5])}")
    common = [pin for pin in slow if pin in fast]
    if common:
        pin = min(common, key=lambda name: slow[name] / max(fast[name], 1e-3))
        print(f"{label}: least slow-over-fast clock-to-output ratio {slow[pin] / max(fast[pin], 1e-3):.2f} "
              f"at {pin} ({slow[pin]:.1f} against {fast[pin]:.1f} ps)")

    for failure in failures:
        print(f"{label}: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print(f"{label}: pass")


if __name__ == "__main__":
    main()
