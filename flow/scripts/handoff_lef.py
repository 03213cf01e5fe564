#!/usr/bin/env python3
"""Abstract of a level against its routed DEF."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402


def fail(message):
    print("handoff_lef: FAIL, %s" % message)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    names = set(re.findall(r"^\s*- (\S+) \+ NET", pins.group(1), re.M)) if pins else set()
    layers = set()
    for section in ("NETS", "SPECIALNETS"):
        body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        if body:
            layers.update(re.findall(r"\b(M\d)\b", body.group(1)))
    return die, names, layers


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        fail("%s holds no macro" % path)
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                shapes.append((layer,) + tuple(float(v) for v in found.groups()))
        use = re.search(r"USE (\S+) ;", pin)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    blocked = {}
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                blocked.setdefault(layer, []).append(tuple(float(v) for v in found.groups()))
    return macro.group(1), size, pins, blocked


def check_bumps(pins, die):
    """Every bump whose pad lies on the die stands over a pin strap of its net."""
    count = 0
    for net, origin in bump_sources.ORIGIN.items():
        use, shapes = pins.get(net, (None, []))
        straps = [s for s in shapes if s[0] == "M9"]
        if not straps:
            fail("%s has no pin shape on M9" % net)
        half = bump_sources.PAD / 2
        x = origin
        while x + half <= die[2]:
            y = origin
            while y + half <= die[3]:
                if x - half >= die[0] and y - half >= die[1]:
                    under = [s for s in straps if s[1] >= x - half and s[3] <= x + half
                             and s[2] <= y - half + 1 and s[4] >= y + half - 1]
                    if not under:
                        fail("the %s bump at %.2f %.2f stands over no %s pin on M9" % (net, x, y, net))
                    count += 1
                y += bump_sources.PITCH
            x += bump_sources.PITCH
    return count


def main():
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "--bumps"):
        sys.exit("usage: handoff_lef.py LEF DEF LEVEL [--bumps]")
    lef, def_file, level = sys.argv[1:4]
    print("handoff_lef: %s against %s" % (lef, def_file))
    die, ports, routed = read_def(def_file)
    name, size, pins, blocked = read_lef(lef)

    # Check the name and size
    if name != level:
        fail("the macro is %s, not %s" % (name, level))
    if not size or abs(float(size.group(1)) - (die[2] - die[0])) > 1e-3 \
            or abs(float(size.group(2)) - (die[3] - die[1])) > 1e-3:
        fail("the macro's size is not the die's %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1]))

    # Check the pins against the ports
    missing = sorted(ports - set(pins))
    if missing:
        fail("%d ports have no pin, among them %s" % (len(missing), " ".join(missing[:5])))
    extra = sorted(set(pins) - ports)
    if extra:
        fail("%d pins are no port, among them %s" % (len(extra), " ".join(extra[:5])))
    bare = sorted(pin for pin, (use, shapes) in pins.items() if not shapes)
    if bare:
        fail("%d pins have no RECT, among them %s" % (len(bare), " ".join(bare[:5])))
    supplies = {pin: use for pin, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    if supplies.get("VDD") != "POWER" or supplies.get("VSS") != "GROUND":
        fail("VDD and VSS are not both supply pins (%s)" % supplies)
    print("handoff_lef: %d pins, each a port with a shape, VDD and VSS among them" % len(pins))

    # Check that every metal up to the highest routed one is blocked over the die
    top = max(int(layer[1:]) for layer in routed)
    for number in range(1, top + 1):
        layer = "M%d" % number
        covering = [r for r in blocked.get(layer, [])
                    if r[0] <= die[0] + 1e-3 and r[1] <= die[1] + 1e-3
                    and r[2] >= die[2] - 1e-3 and r[3] >= die[3] - 1e-3]
        if not covering:
            fail("no obstruction covers the die on %s, which the level routes up to M%d" % (layer, top))
    print("handoff_lef: obstructions cover the die on M1 to M%d, the highest routed layer" % top)

    if len(sys.argv) == 5:
        count = check_bumps(pins, die)
        print("handoff_lef: all %d bumps on the die stand over supply pins of their net on M9" % count)
    print("handoff_lef: pass")


if __name__ == "__main__":
    main()
