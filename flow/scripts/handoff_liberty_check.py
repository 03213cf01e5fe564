#!/usr/bin/env python3
"""Hand-off timing models of one level"""

import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)')
BUS = re.compile(r'^\s*bus\s*\(')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def read(path, label):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        print(f"{label}: FAIL, missing or empty: {path}")
        sys.exit(1)
    return path.read_text()


def expected_ports(path, level, label):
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
    and the outputs that no timing group reaches."""
    cells, pins, arcs = [], set(), {}
    outputs, timed = set(), set()
    pin = direction = timing_type = None
    in_table = False
    for line in text.splitlines():
        match = CELL.match(line)
        if match:
            cells.append(match.group(1))
            continue
        match = PIN.match(line)
        if match:
            pin, direction, timing_type = match.group(1), None, None
            pins.add(pin)
            continue
        if BUS.match(line):
            pin, direction, timing_type = None, None, None
            continue
        stripped = line.strip()
        if stripped.startswith("direction :"):
            direction = stripped.split(":")[1].strip(" ;")
            if direction == "output" and pin is not None:
                outputs.add(pin)
        elif stripped.startswith("timing()"):
            timing_type = None
            if pin is not None:
                timed.add(pin)
        elif stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif re.match(r'cell_(rise|fall)\b', stripped):
            in_table = direction == "output" and timing_type == "rising_edge"
        elif stripped.startswith(("rise_transition", "fall_transition", "rise_constraint", "fall_constraint")):
            in_table = False
        if in_table and "values" in line or in_table and stripped.startswith('"'):
            values = [float(value) for value in NUMBER.findall(line.split("values", 1)[-1])]
            if values:
                arcs[pin] = max(arcs.get(pin, values[0]), *values)
            if stripped.endswith(");"):
                in_table = False
    return cells, pins, arcs, sorted(outputs - timed)


def main():
    arguments = sys.argv[1:]
    constant = set()
    if arguments[:1] == ["--constant"]:
        constant = set(arguments[1].split(","))
        arguments = arguments[2:]
    level, ports_file, *models = arguments
    label = f"handoff_liberty_check {level}"
    if len(models) != 3:
        print(f"{label}: FAIL, give the slow, fast and typical models")
        sys.exit(1)
    failures = []
    expected = expected_ports(ports_file, level, label)
    if not expected:
        print(f"{label}: FAIL, no ports found in {ports_file}")
        sys.exit(1)
    print(f"{label}: {len(expected)} ports in {Path(ports_file).name}")

    # Check each model's cell and ports
    arcs = {}
    for corner, path in zip(("slow", "fast", "typ"), models):
        cells, pins, arcs[corner], untimed = scan_model(read(path, label))
        if cells != [level]:
            failures.append(f"{corner} model holds the cells {cells}, not {level}")
        missing = sorted(expected - pins)
        if missing:
            failures.append(f"{corner} model lacks {len(missing)} ports, among them {' '.join(missing[:5])}")
        print(f"{label}: {corner} model {Path(path).name}, {Path(path).stat().st_size} bytes, "
              f"{len(pins)} pins, {len(arcs[corner])} outputs with clock-to-output arcs")

        # Only the outputs that the mode holds constant may go untimed
        if set(untimed) != constant:
            failures.append(f"{corner} model leaves the outputs {' '.join(untimed) or 'none'} untimed, "
                            f"where only {' '.join(sorted(constant)) or 'none'} may be")
        elif untimed:
            print(f"{label}: {corner} model leaves {' '.join(untimed)} untimed, constant in the mode")

    # Compare clock-to-output arcs, pin by pin
    slow, fast = arcs["slow"], arcs["fast"]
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
