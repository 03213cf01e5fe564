#!/usr/bin/env python3
"""Worst static drop of each rail and workload"""

import argparse
import csv
import sys


def fail(text):
    print(f"ir_worst: FAIL, {text}")
    sys.exit(1)


def worst_drop(path, rail_volts):
    """The pin with the largest drop from its rail, in volts"""
    try:
        file = open(path, newline="")
    except OSError as error:
        fail(f"no voltage file at {path} ({error.strerror})")
    with file:
        rows = csv.DictReader(file)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not rows.fieldnames or not needed <= set(rows.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        worst = None
        count = 0
        for number, row in enumerate(rows, 2):
            try:
                drop = abs(rail_volts - float(row["Voltage"]))
                x, y = float(row["X location"]), float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} does not parse: {row}")
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if worst is None:
        fail(f"{path} holds no voltages")
    return worst + (count,)


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of each rail and workload")
    parser.add_argument("--level", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--scale", type=float, required=True, help="power factor of the maps")
    parser.add_argument("--limit", type=float, required=True, help="the level's share in percent at the measured power")
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", help="WORKLOAD:NET:VOLTAGE_CSV")
    arguments = parser.parse_args()

    # Read every voltage file before writing anything
    results = []
    for run in arguments.runs:
        workload, net, path = run.split(":", 2)
        if net not in ("VDD", "VSS"):
            fail(f"net {net} is neither VDD nor VSS")
        rail = arguments.supply if net == "VDD" else 0.0
        drop, instance, x, y, count = worst_drop(path, rail)
        scaled = drop * arguments.scale
        results.append((workload, net, drop, scaled, instance, x, y, count, path))
        print(f"ir_worst: {arguments.level} {net} {workload}, {scaled * 1000:.2f} mV "
              f"({100 * scaled / arguments.supply:.3f}%) at {arguments.scale} times the power")

    limit = arguments.limit * arguments.scale
    lines = [
        f"Static drop of {arguments.level} at {arguments.scale} times the power of each workload",
        "",
        f"Supply {arguments.supply} V. The level's share of the drop is {arguments.limit}% at the measured power,",
        f"{limit:.3f}% at {arguments.scale} times it. Drops are scaled from the analysis at the measured",
        "power, which is exact for a static drop.",
        "",
        f"{'workload':<11} {'rail':<4} {'mV':>7} {'%':>7} {'measured mV':>12}  {'x um':>8} {'y um':>8}  instance",
    ]
    for workload, net, drop, scaled, instance, x, y, count, path in results:
        lines.append(f"{workload:<11} {net:<4} {scaled * 1000:>7.2f} {100 * scaled / arguments.supply:>7.3f} "
                     f"{drop * 1000:>12.2f}  {x:>8.2f} {y:>8.2f}  {instance}")
    lines += ["", "Voltage files:"]
    lines += [f"  {workload} {net}: {path} ({count} pins)"
              for workload, net, drop, scaled, instance, x, y, count, path in results]
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"ir_worst: {arguments.out}")


if __name__ == "__main__":
    main()
