#!/usr/bin/env python3
"""Abstract of a level against its routed DEF, and the top's bump pins."""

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


def bump_pads(die):
    """Pad rectangle of every bump of each supply net, in the macro's coordinates."""
    half = bump_sources.PAD / 2
    pads = {net: set() for net in bump_sources.NETS}
    for net, x, y in bump_sources.bumps(die):
        x -= die[0]
        y -= die[1]
        pads[net].add((round(x - half, 3), round(y - half, 3), round(x + half, 3), round(y + half, 3)))
    return pads


def write_bumps(lef, def_file):
    """Replace the supply pins of the abstract by the bump pads on M9."""
    die, straps = bump_sources.read_def(def_file)
    bump_sources.feed_points(die, straps)
    text = open(lef).read()
    for net, pads in bump_pads(die).items():
        pin = re.search(r"^  PIN %s\n(.*?)^  END %s\n" % (net, net), text, re.S | re.M)
        if not pin or "    PORT\n" not in pin.group(1):
            fail("%s has no supply pin with a port in %s" % (net, lef))
        head = pin.group(1)[:pin.group(1).index("    PORT\n")]
        port = "".join("        RECT %.3f %.3f %.3f %.3f ;\n" % pad for pad in sorted(pads))
        text = text[:pin.start(1)] + head + "    PORT\n      LAYER M9 ;\n" + port + "    END\n" + text[pin.end(1):]
        print("handoff_lef: %s pin written as %d bump pads on M9" % (net, len(pads)))
    with open(lef, "w") as out:
        out.write(text)


def check_bumps(pins, die, def_file):
    """The supply pins are exactly the bump pads, each over straps of its net."""
    die_def, straps = bump_sources.read_def(def_file)
    bump_sources.feed_points(die_def, straps)
    count = 0
    for net, pads in bump_pads(die).items():
        use, shapes = pins.get(net, (None, []))
        off = sorted(set(s[0] for s in shapes if s[0] != "M9"))
        if off:
            fail("%s has pin shapes on %s, where only bump pads on M9 belong" % (net, " ".join(off)))
        found = set(tuple(round(v, 3) for v in s[1:]) for s in shapes)
        missing = sorted(pads - found)
        if missing:
            fail("the %s pin misses %d of its bump pads, among them the pad at %.3f %.3f"
                 % (net, len(missing), missing[0][0], missing[0][1]))
        extra = sorted(found - pads)
        if extra:
            fail("the %s pin has %d shapes that are no bump pad, among them %.3f %.3f %.3f %.3f"
                 % ((net, len(extra)) + extra[0]))
        count += len(pads)
    return count


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--write-bumps":
        write_bumps(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "--bumps"):
        sys.exit("usage: handoff_lef.py LEF DEF LEVEL [--bumps]\n       handoff_lef.py --write-bumps LEF DEF")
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
        count = check_bumps(pins, die, def_file)
        print("handoff_lef: VDD and VSS pins are the %d bump pads of the array, each over M9 straps of its net" % count)
    print("handoff_lef: pass")


if __name__ == "__main__":
    main()
