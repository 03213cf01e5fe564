#!/usr/bin/env python3
"""Static drop at the partition pins of the top, with each partition's own current map."""

import argparse
import csv
import os
import re
import sys
import time

try:
    import numpy
    import scipy.sparse
    import scipy.sparse.linalg
    import scipy.spatial
except ImportError as error:
    print(f"drop_pins: FAIL, {error}; the judge needs numpy and scipy")
    sys.exit(1)

START = time.time()
NODE = re.compile(r"(?:ITerm)?Node_(\w+?)_(-?\d+)_(-?\d+)$")
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}
INVERSE = {"R0": "R0", "R90": "R270", "R180": "R180", "R270": "R90",
           "MY": "MY", "MX": "MX", "MXR90": "MXR90", "MYR90": "MYR90"}
# A map point must land this close to a pin node of the top's network, in um
NODE_REACH = 0.5
# The solved network must reproduce the router's own voltages this closely,
# in volts; its voltage files carry six decimals
AGREEMENT = 2e-6


class Failure(Exception):
    pass


def say(text):
    print(f"drop_pins: {text}", flush=True)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing input: {path}")
    return path


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unparsed line {line} of {path}: {text!r} is no number") from None


def read_rows(path, columns):
    """Rows of a CSV file as dicts, every named column present and every row complete."""
    with open(need(path), newline="") as text:
        reader = csv.reader(text)
        header = next(reader, None)
        if header is None or not set(columns) <= set(header):
            raise Failure(f"{path} lacks the columns {', '.join(columns)}")
        rows = []
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise Failure(f"unparsed line {line} of {path}: {','.join(fields)}")
            rows.append((line, dict(zip(header, fields))))
    return rows


def transform(orient, offset, x, y):
    if orient not in ORIENTATIONS:
        raise Failure(f"unknown orientation {orient}")
    u, v = ORIENTATIONS[orient](x, y)
    return u + offset[0], v + offset[1]


def check_orientations(grid):
    """The own transform against the database's, in every orientation."""
    path = f"{grid}/orientations.csv"
    rows = read_rows(path, ["orient", "x1", "y1", "x2", "y2"])
    for line, row in rows:
        corners = [transform(row["orient"], (1000, 2000), x, y) for x, y in ((10, 20), (110, 60))]
        box = (min(c[0] for c in corners), min(c[1] for c in corners),
               max(c[0] for c in corners), max(c[1] for c in corners))
        expected = tuple(number(row[k], path, line) for k in ("x1", "y1", "x2", "y2"))
        if box != expected:
            raise Failure(f"the transform of {row['orient']} gives {box}, the database {expected}")
    if len(rows) != len(ORIENTATIONS):
        raise Failure(f"{path} has {len(rows)} orientations, not {len(ORIENTATIONS)}")


def read_partitions(grid):
    """Each partition's place, and its supply pin shapes in its own and in the top's coordinates."""
    path = f"{grid}/partitions.csv"
    partitions = {}
    for line, row in read_rows(path, ["instance", "master", "orient", "offset_x", "offset_y"]):
        partitions[row["instance"]] = {
            "master": row["master"],
            "orient": row["orient"],
            "offset": (number(row["offset_x"], path, line), number(row["offset_y"], path, line)),
            "pins": {},
        }
    path = f"{grid}/pins.csv"
    columns = ["x1", "y1", "x2", "y2", "top_x1", "top_y1", "top_x2", "top_y2"]
    for line, row in read_rows(path, ["instance", "net", "layer"] + columns):
        if row["instance"] not in partitions:
            raise Failure(f"line {line} of {path} names {row['instance']}, which is no partition")
        values = [number(row[k], path, line) for k in columns]
        partitions[row["instance"]]["pins"].setdefault(row["net"], []).append(
            {"layer": row["layer"], "local": tuple(values[:4]), "top": tuple(values[4:])})
    for name, partition in partitions.items():
        for net, pins in partition["pins"].items():
            pins.sort(key=lambda pin: (pin["local"][1], pin["local"][0]))
            for pin in pins:
                corners = [transform(partition["orient"], partition["offset"], x, y)
                           for x, y in ((pin["local"][0], pin["local"][1]), (pin["local"][2], pin["local"][3]))]
                box = (min(c[0] for c in corners), min(c[1] for c in corners),
                       max(c[0] for c in corners), max(c[1] for c in corners))
                if max(abs(a - b) for a, b in zip(box, pin["top"])) > 0.001:
                    raise Failure(f"{name} {net}: a pin's place in the top is {pin['top']}, the transform gives {box}")
    return partitions


def inside(box, x, y, margin=0.0015):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_map(run, net, pins):
    """Current into the partition through each feed of its supply pins, from its own drop run.

    A feed is a wire or via with one end on a pin shape of the net and the
    other off every pin, so the map's total is the partition's whole current.
    """
    path = f"{run}/ir/{net}.current.csv"
    columns = ["Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    pin_layers = {pin["layer"] for pin in pins}
    points = []
    for line, row in read_rows(path, columns):
        if row["Node0 Layer"] not in pin_layers and row["Node1 Layer"] not in pin_layers:
            continue
        ends = []
        for side in ("Node0", "Node1"):
            x = number(row[f"{side} X location"], path, line)
            y = number(row[f"{side} Y location"], path, line)
            on = [index for index, pin in enumerate(pins)
                  if pin["layer"] == row[f"{side} Layer"] and inside(pin["local"], x, y)]
            ends.append((x, y, on))
        current = number(row["Current"], path, line)
        if current < 0:
            raise Failure(f"line {line} of {path} has a negative current")
        if bool(ends[0][2]) != bool(ends[1][2]):
            x, y, on = ends[0] if ends[0][2] else ends[1]
            points.append((on[0], x, y, current))
    if not points:
        raise Failure(f"no feed of a {net} pin in {path}")
    return points


def read_partition_power(run):
    path = need(f"{run}/partition_power.toml")
    with open(path) as text:
        found = re.search(r"^macro_mw\.\w+\s*=\s*([0-9.eE+-]+)\s*$", text.read(), re.M)
    if not found:
        raise Failure(f"no macro_mw line in {path}")
    return float(found.group(1))


def read_network(path):
    """Resistors, bump sources and current sinks of the router's network file."""
    names = {}

    def node(name):
        index = names.get(name)
        if index is None:
            index = names[name] = len(names)
        return index

    first, second, ohms = [], [], []
    sources = {}
    sinks = {}
    label = None
    with open(need(path)) as text:
        for line_number, line in enumerate(text, start=1):
            kind = line[:1]
            fields = line.split()
            if kind == "R" and len(fields) == 4 and fields[3].startswith("R="):
                first.append(node(fields[1]))
                second.append(node(fields[2]))
                ohms.append(number(fields[3][2:], path, line_number))
            elif kind == "I" and len(fields) == 5 and fields[3] == "DC" and label is not None:
                if fields[1] == "0":
                    index, sign = node(fields[2]), 1.0
                elif fields[2] == "0":
                    index, sign = node(fields[1]), -1.0
                else:
                    raise Failure(f"unparsed line {line_number} of {path}: {line.strip()}")
                sinks.setdefault(label, []).append([index, sign * number(fields[4], path, line_number)])
                label = None
            elif kind == "V" and len(fields) == 5 and fields[2] == "0" and fields[3] == "DC":
                sources[node(fields[1])] = number(fields[4], path, line_number)
            elif line.startswith("* Sink for "):
                label = line[len("* Sink for "):].strip().rsplit("/", 1)[0].replace("\\", "")
            elif kind in ("*", ".", "") or not line.strip():
                continue
            else:
                raise Failure(f"unparsed line {line_number} of {path}: {line.strip()}")
    places = numpy.zeros((len(names), 2))
    layers = numpy.empty(len(names), dtype=object)
    for name, index in names.items():
        found = NODE.match(name)
        if not found:
            raise Failure(f"node {name} of {path} has no layer and place")
        layers[index] = found.group(1)
        places[index] = (int(found.group(2)), int(found.group(3)))
    if not sources:
        raise Failure(f"no sources in {path}")
    return {
        "first": numpy.array(first), "second": numpy.array(second), "ohms": numpy.array(ohms),
        "sources": sources, "sinks": sinks, "layers": layers, "places": places, "size": len(names),
    }


def solve(network, injected):
    """Node voltages for the injected currents (amperes into each node), the sources held."""
    size = network["size"]
    conductance = 1.0 / network["ohms"]
    first, second = network["first"], network["second"]
    matrix = scipy.sparse.csr_matrix(
        (numpy.concatenate([conductance, conductance, -conductance, -conductance]),
         (numpy.concatenate([first, second, first, second]), numpy.concatenate([first, second, second, first]))),
        shape=(size, size))
    held = numpy.zeros(size, dtype=bool)
    voltages = numpy.zeros(size)
    for index, volts in network["sources"].items():
        held[index] = True
        voltages[index] = volts
    free = numpy.flatnonzero(~held)
    fixed = numpy.flatnonzero(held)
    reduced = matrix[free][:, free].tocsc()
    right = injected[free] - matrix[free][:, fixed] @ voltages[fixed]
    solution = scipy.sparse.linalg.spsolve(reduced, right)
    if not numpy.all(numpy.isfinite(solution)):
        raise Failure("the solver returned no finite solution; a part of the grid may float")
    residual = numpy.linalg.norm(reduced @ solution - right) / max(numpy.linalg.norm(right), 1e-30)
    if residual > 1e-9:
        raise Failure(f"the solver did not converge: relative residual {residual:.2e}")
    voltages[free] = solution
    # every ampere drawn must come from the bumps
    supplied = (matrix @ voltages)[fixed].sum()
    drawn = injected[free].sum()
    if abs(supplied + drawn) > 1e-6 * max(abs(drawn), 1e-12):
        raise Failure(f"the sources give {supplied * 1e3:.4f} mA against {-drawn * 1e3:.4f} mA drawn")
    return voltages, residual


def injected_currents(network):
    currents = numpy.zeros(network["size"])
    for sinks in network["sinks"].values():
        for index, amperes in sinks:
            currents[index] += amperes
    return currents


def compare_router(network, voltages, path):
    """Worst difference from the router's own voltages, by instance, over its sink nodes."""
    worst = 0.0
    compared = 0
    nominal = voltages[next(iter(network["sources"]))]
    for line, row in read_rows(path, ["Instance", "Voltage"]):
        sinks = network["sinks"].get(row["Instance"].replace("\\", ""))
        if not sinks:
            continue
        mine = voltages[[index for index, _ in sinks]]
        theirs = number(row["Voltage"], path, line)
        # the router reports each instance at its node farthest from the rail
        ours = mine[numpy.argmax(numpy.abs(mine - nominal))]
        worst = max(worst, abs(ours - theirs))
        compared += 1
    if compared == 0:
        raise Failure(f"no instance of {path} has a sink in the network")
    return worst, compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid", help="folder of the router's session (checks/drop_pins.tcl)")
    parser.add_argument("--partition-run", required=True, help="folder of the partition's drop run")
    parser.add_argument("--partition-mw", type=float, help="power of each partition; default: its run's")
    parser.add_argument("--cells-mw", type=float, help="total of the top's own cells, their currents scaled to it")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", help="folder for the pins' voltages; default: the grid's")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        failures = judge(args)
    except Failure as failure:
        say(f"FAIL, {failure}")
        sys.exit(1)
    if failures:
        say(f"FAIL in {' '.join(failures)}")
        sys.exit(1)
    say("pass")


def judge(args):
    for net in args.nets:
        for path in (f"{args.partition_run}/ir/{net}.current.csv", f"{args.grid}/{net}.sp", f"{args.grid}/{net}.psm.csv"):
            need(path)
    check_orientations(args.grid)
    partitions = read_partitions(args.grid)
    run_mw = read_partition_power(args.partition_run)
    partition_mw = run_mw if args.partition_mw is None else args.partition_mw
    say(f"{len(partitions)} partitions at {partition_mw:.3f} mW each"
        + ("" if args.partition_mw is None else f" (given; their run drew {run_mw:.3f} mW)")
        + f", current maps from {args.partition_run}/ir")
    if args.title:
        say(args.title)

    failures = []
    for net in args.nets:
        failures += judge_net(args, net, partitions, partition_mw, run_mw)
    return failures


def judge_net(args, net, partitions, partition_mw, run_mw):
    nominal = args.volts if net == "VDD" else 0.0
    masters = {partition["master"] for partition in partitions.values()}
    if len(masters) != 1:
        raise Failure(f"the partitions are of {len(masters)} masters; the map is of one")
    first = next(iter(partitions.values()))
    pins = first["pins"].get(net)
    if not pins:
        raise Failure(f"the partitions have no {net} pin")

    # read the partition's map and scale it to the partition's power
    points = read_map(args.partition_run, net, pins)
    total = sum(point[3] for point in points)
    if abs(total * args.volts * 1e3 - run_mw) > 0.02 * run_mw:
        raise Failure(f"the {net} map carries {total * args.volts * 1e3:.3f} mW, its run {run_mw:.3f} mW")
    factor = partition_mw / (total * args.volts * 1e3)
    say(f"{net}: map of {len(points)} feeds over {len(pins)} pins, {total * 1e3:.3f} mA, scaled by {factor:.4f}")

    # read the router's network and check the solver against its own voltages
    network = read_network(f"{args.grid}/{net}.sp")
    say(f"{net}: network of {network['size']} nodes, {len(network['ohms'])} resistors, "
        f"{len(network['sources'])} bump points ({time.time() - START:.0f} s)")
    currents = injected_currents(network)
    voltages, residual = solve(network, currents)
    difference, compared = compare_router(network, voltages, f"{args.grid}/{net}.psm.csv")
    if difference > AGREEMENT:
        raise Failure(f"{net}: the solution differs from the router's by {difference * 1e6:.1f} uV")
    say(f"{net}: the router's own currents solve to its voltages within {difference * 1e6:.2f} uV "
        f"at {compared} instances (residual {residual:.1e})")
    even = {name: numpy.abs(voltages[[i for i, _ in network["sinks"][name]]] - nominal).max()
            for name in partitions if name in network["sinks"]}

    # replace each partition's even draw with its map, at the nearest node of the pin
    sign = None
    for name, partition in partitions.items():
        sinks = network["sinks"].get(name)
        if not sinks:
            raise Failure(f"{net}: {name} draws nothing in the router's network")
        for sink in sinks:
            if sign is None:
                sign = 1.0 if sink[1] > 0 else -1.0
            currents[sink[0]] -= sink[1]
            sink[1] = 0.0
        nodes = numpy.array([index for index, _ in sinks])
        tree = scipy.spatial.cKDTree(network["places"][nodes])
        top_pins = partition["pins"][net]
        for pin_index, x, y, amperes in points:
            top_x, top_y = transform(partition["orient"], partition["offset"], x, y)
            if not inside(top_pins[pin_index]["top"], top_x, top_y):
                raise Failure(f"{net}: a feed of {name} at {top_x:.3f} {top_y:.3f} lies off its pin")
            distance, nearest = tree.query((top_x * 1e3, top_y * 1e3))
            if distance > NODE_REACH * 1e3:
                raise Failure(f"{net}: no pin node of {name} within {NODE_REACH} um of {top_x:.3f} {top_y:.3f}")
            drawn = sign * amperes * factor
            currents[nodes[nearest]] += drawn
            sinks[nearest][1] += drawn

    # scale the top's own cells where their total is given
    cell_sinks = [sink for name, sinks in network["sinks"].items() if name not in partitions for sink in sinks]
    cell_amperes = abs(sum(amperes for _, amperes in cell_sinks))
    if args.cells_mw is not None:
        if cell_amperes == 0:
            raise Failure(f"{net}: the top's cells draw nothing to scale to {args.cells_mw} mW")
        ratio = args.cells_mw / (cell_amperes * args.volts * 1e3)
        for sink in cell_sinks:
            currents[sink[0]] += sink[1] * (ratio - 1.0)
            sink[1] *= ratio
        cell_amperes *= ratio
    say(f"{net}: the top's cells draw {cell_amperes * 1e3:.3f} mA at {len(cell_sinks)} pins")

    voltages, residual = solve(network, currents)
    drops = numpy.abs(voltages - nominal)
    say(f"{net}: solved with the maps (residual {residual:.1e}, {time.time() - START:.0f} s)")

    # judge at the partition pins, and show each partition beside its even draw
    worst = None
    rows = []
    for name, partition in partitions.items():
        nodes = numpy.array([index for index, _ in network["sinks"][name]])
        node = nodes[numpy.argmax(drops[nodes])]
        x, y = network["places"][node] / 1e3
        if worst is None or drops[node] > worst[0]:
            worst = (drops[node], name, node)
        say(f"{net}: {name} worst pin drop {100 * drops[node] / args.volts:.3f}% at {x:.3f} {y:.3f} um; "
            f"{100 * even[name] / args.volts:.3f}% with its power even along the pins")
        for index, amperes in network["sinks"][name]:
            px, py = network["places"][index] / 1e3
            rows.append((name, network["layers"][index], px, py, voltages[index], abs(amperes)))
    drop, name, node = worst
    x, y = network["places"][node] / 1e3
    partition = partitions[name]
    pin_index, local = locate_pin(partition, net, x, y)
    percent = 100 * drop / args.volts
    verdict = "pass" if percent <= args.limit else "FAIL"
    say(f"{net}: {verdict}, {percent:.3f}% ({drop * 1e3:.2f} mV) at {name}'s {net} pin {pin_index}, "
        f"{x:.3f} {y:.3f} um in the top ({local[0]:.3f} {local[1]:.3f} um in the partition), "
        f"at most {args.limit}%; {percent * args.scale:.3f}% at {args.scale} times")
    print(f"FIGURE drop_pins_pct_{net} {percent:.3f}")

    # the top's own cells in the same solution
    if cell_sinks:
        cell_nodes = numpy.array([index for index, _ in cell_sinks])
        cell_node = cell_nodes[numpy.argmax(drops[cell_nodes])]
        cx, cy = network["places"][cell_node] / 1e3
        cell_name = next(n for n, sinks in network["sinks"].items() if n not in partitions
                         and any(index == cell_node for index, _ in sinks))
        cell_percent = 100 * drops[cell_node] / args.volts
        cell_verdict = "pass" if cell_percent <= args.limit else "FAIL"
        say(f"{net}: top cells {cell_verdict}, {cell_percent:.3f}% ({drops[cell_node] * 1e3:.2f} mV) at {cell_name}, "
            f"{cx:.1f} {cy:.1f} um")
        print(f"FIGURE drop_pins_cells_pct_{net} {cell_percent:.3f}")
    else:
        cell_verdict = "pass"
        say(f"{net}: no cell of the top draws current")

    # the drop by layer above the worst pin: the nearest node of each layer
    steps = []
    for layer in sorted(set(network["layers"]), key=layer_order):
        on_layer = numpy.flatnonzero(network["layers"] == layer)
        if layer_order(layer) < layer_order(network["layers"][node]) or on_layer.size == 0:
            continue
        nearest = on_layer[numpy.argmin(numpy.hypot(*(network["places"][on_layer] - network["places"][node]).T))]
        steps.append(f"{layer} {drops[nearest] * 1e3:.2f}")
    say(f"{net}: drop in mV above the worst pin, nearest node of each layer: {', '.join(steps)}")
    report_straps(network, voltages, partition, net, layer_order(network["layers"][node]))

    write_pins(f"{args.out or args.grid}/{net}.voltage.csv", net, rows)
    return [f"{net}/pins"] * (verdict == "FAIL") + [f"{net}/cells"] * (cell_verdict == "FAIL")


def layer_order(layer):
    found = re.search(r"(\d+)$", layer)
    return int(found.group(1)) if found else 0


def locate_pin(partition, net, x, y):
    """Index of the pin under a point of the top, and the point in the partition's coordinates."""
    for index, pin in enumerate(partition["pins"][net]):
        if inside(pin["top"], x, y):
            inverse = INVERSE[partition["orient"]]
            return index, ORIENTATIONS[inverse](x - partition["offset"][0], y - partition["offset"][1])
    raise Failure(f"{x:.3f} {y:.3f} lies on no {net} pin of the partition")


def report_straps(network, voltages, partition, net, lowest):
    """Current carried by each layer's wires and vias over the partition with the worst pin."""
    boxes = [pin["top"] for pin in partition["pins"][net]]
    x1 = min(b[0] for b in boxes) * 1e3
    x2 = max(b[2] for b in boxes) * 1e3
    y1 = min(b[1] for b in boxes) * 1e3
    y2 = max(b[3] for b in boxes) * 1e3
    places = network["places"]
    first, second = network["first"], network["second"]
    over = ((places[first][:, 0] >= x1) & (places[first][:, 0] <= x2)
            & (places[first][:, 1] >= y1) & (places[first][:, 1] <= y2))
    currents = numpy.abs(voltages[first] - voltages[second]) / network["ohms"]
    parts = []
    for kind in sorted({f"{a}-{b}" if a != b else a
                        for a, b in zip(network["layers"][first[over]], network["layers"][second[over]])},
                       key=lambda k: [layer_order(p) for p in k.split("-")]):
        layers = kind.split("-")
        chosen = over & (network["layers"][first] == layers[0]) & (network["layers"][second] == layers[-1])
        if layer_order(layers[0]) < lowest or not chosen.any():
            continue
        parts.append(f"{kind} {currents[chosen].max() * 1e3:.2f}")
    say(f"{net}: largest current in mA of one wire or via over that partition: {', '.join(parts)}")


def write_pins(path, net, rows):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("Instance,Terminal,Layer,X location,Y location,Voltage,Current\n")
        for name, layer, x, y, volts, amperes in rows:
            out.write(f"{name},{net},{layer},{x:.4f},{y:.4f},{volts:.6f},{amperes:.4e}\n")


if __name__ == "__main__":
    main()
