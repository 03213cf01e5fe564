#!/usr/bin/env python3
"""Clock gate cells mended for OpenSTA"""

import re
import sys
from pathlib import Path

NAME = "clock_gate_liberty"


def fail(text):
    print(f"{NAME}: FAIL, {text}")
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced braces after offset {start}")


def groups(text, kind):
    """(start, end, name) of each group of a kind at the top of text, in order"""
    found = []
    position = 0
    pattern = re.compile(rf'^\s*{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = group_end(text, match.start())
        found.append((match.start(), end, match.group(1)))
        position = end


def attribute(text, name):
    match = re.search(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;', text, re.M)
    return match.group(1).strip() if match else None


def pin_with(pins, body_of, flag):
    names = [name for start, end, name in pins if attribute(body_of(start, end), flag) == "true"]
    if len(names) != 1:
        fail(f"{len(names)} pins with {flag}, expected 1")
    return names[0]


def mend_cell(cell, name):
    pins = groups(cell, "pin")
    body_of = lambda start, end: cell[start:end]
    clock = pin_with(pins, body_of, "clock_gate_clock_pin")
    enable = pin_with(pins, body_of, "clock_gate_enable_pin")
    test = pin_with(pins, body_of, "clock_gate_test_pin")
    output = pin_with(pins, body_of, "clock_gate_out_pin")
    start, end = next((start, end) for start, end, pin in pins if pin == output)
    pin = cell[start:end]

    # Drop the clock arcs that hold a condition. They carry the falling
    # edge only, and OpenSTA turns the plain arc off wherever case analysis
    # makes one of their conditions true, so a gate held open passes no
    # rising edge.
    kept = []
    dropped = 0
    plain = 0
    last = 0
    for arc_start, arc_end, _ in groups(pin, "timing"):
        arc = pin[arc_start:arc_end]
        kept.append(pin[last:arc_start])
        last = arc_end
        if attribute(arc, "related_pin") != clock:
            kept.append(arc)
        elif attribute(arc, "when") is not None:
            dropped += 1
        else:
            if not re.search(r"\bcell_rise\b", arc) or not re.search(r"\bcell_fall\b", arc):
                fail(f"{name}: the plain {clock} to {output} arc lacks a rise or a fall table")
            plain += 1
            kept.append(arc)
    kept.append(pin[last:])
    if dropped == 0 or plain != 1:
        fail(f"{name}: {dropped} conditional and {plain} plain {clock} to {output} arcs, "
             "expected some conditional ones and one plain one")
    pin = "".join(kept)

    # Give the output the gate's function. Without one OpenSTA holds the
    # output at 0 whenever the enable is 0, even where the test enable
    # keeps the gate open.
    function = f'function : "({clock} & ({enable} | {test}))";'
    pin, count = re.subn(r'^(\s*)state_function\s*:\s*"[^"]*"\s*;', lambda match: match.group(1) + function,
                         pin, count=1, flags=re.M)
    if count != 1:
        fail(f"{name}: {output} has no state_function to replace")
    return cell[:start] + pin + cell[end:], dropped


source, target = Path(sys.argv[1]), Path(sys.argv[2])
if not source.is_file():
    fail(f"no Liberty at {source}")
text = source.read_text()
libraries = groups(text, "library")
if len(libraries) != 1:
    fail(f"{source} holds {len(libraries)} libraries, expected 1")

# Mend every integrated clock gate, last first, so that earlier offsets stay
cells = groups(text[:libraries[0][1]], "cell")
mended = []
for start, end, name in reversed(cells):
    cell = text[start:end]
    if attribute(cell, "clock_gating_integrated_cell") is None:
        continue
    cell, dropped = mend_cell(cell, name)
    text = text[:start] + cell + text[end:]
    mended.append((name, dropped))
if not mended:
    fail(f"no integrated clock gate in {source}")

target.parent.mkdir(parents=True, exist_ok=True)
scratch = target.with_name(target.name + ".written")
scratch.write_text(text)
scratch.replace(target)
arcs = sum(dropped for _, dropped in mended)
print(f"{NAME}: {len(mended)} clock gates of {source.name} mended, {arcs} conditional clock arcs dropped, "
      f"written to {target}")
