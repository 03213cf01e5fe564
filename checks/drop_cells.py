#!/usr/bin/env python3
"""Static drop at the top's own cells, from a sign-off drop run's voltages."""

import argparse
import csv
import fnmatch
import sys


def rail_drop(path, nominal, blocks):
    """Worst drop over the cells' supply pins, and over the blocks' single nodes."""
    worst_cell = None
    worst_block = None
    rows = 0
    try:
        with open(path, newline="") as text:
            reader = csv.DictReader(text)
            needed = {"Instance", "X location", "Y location", "Voltage"}
            if reader.fieldnames is None or not needed <= set(reader.fieldnames):
                raise ValueError(f"columns {sorted(needed)} missing")
            for row in reader:
                drop = abs(nominal - float(row["Voltage"]))
                place = (row["Instance"], float(row["X location"]), float(row["Y location"]))
                rows += 1
                if any(fnmatch.fnmatchcase(row["Instance"], pattern) for pattern in blocks):
                    if worst_block is None or drop > worst_block[0]:
                        worst_block = (drop, place)
                elif worst_cell is None or drop > worst_cell[0]:
                    worst_cell = (drop, place)
    except (OSError, ValueError, KeyError) as error:
        print(f"drop_cells: FAIL, {path} can't be read: {error}")
        sys.exit(1)
    if worst_cell is None:
        print(f"drop_cells: FAIL, no cell voltages in {path}")
        sys.exit(1)
    return worst_cell, worst_block, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of the sign-off drop run")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--blocks", nargs="+", default=["u_pair_[0-9]"])
    args = parser.parse_args()

    # judge each rail at its cells, and show the blocks' nodes beside them
    failures = 0
    for net, nominal in (("VDD", args.volts), ("VSS", 0.0)):
        cell, block, rows = rail_drop(f"{args.run}/ir/{net}.voltage.csv", nominal, args.blocks)
        percent = 100.0 * cell[0] / args.volts
        verdict = "pass" if percent <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        name, x, y = cell[1]
        print(f"drop_cells {net}: {verdict}, {percent:.3f}% ({cell[0] * 1e3:.2f} mV at {name}, {x:.1f} {y:.1f} um)"
              f" over {rows} pins, at most {args.limit}%; {percent * args.scale:.3f}% at {args.scale} times")
        if block is not None:
            name, x, y = block[1]
            print(f"drop_cells {net}: a block's single node reads {100.0 * block[0] / args.volts:.3f}%"
                  f" ({block[0] * 1e3:.2f} mV at {name}, {x:.1f} {y:.1f} um), not judged here")
        print(f"FIGURE drop_cells_pct_{net} {percent:.3f}")
    if failures:
        print("drop_cells: FAIL")
        sys.exit(1)
    print("drop_cells: pass")


if __name__ == "__main__":
    main()
