#!/usr/bin/env python3
"""Damaged copy of a model: the first output arc of some pins scaled"""

import fnmatch
import re
import sys
from pathlib import Path

source, pattern, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), Path(sys.argv[4])
text = Path(source).read_text()


def scale(match):
    values = re.sub(r'\d+(?:\.\d+)?', lambda number: f"{float(number.group()) * factor:.2f}", match.group(2))
    return match.group(1) + values + ");"


# Find each matching pin's first timing group, last pin first, so that
# earlier offsets stay valid
pins = [(match.start(), match.group(1)) for match in re.finditer(r'pin\("([^"]+)"\)', text)]
pins = [(start, name) for start, name in pins if fnmatch.fnmatchcase(name, pattern)]
if not pins:
    print(f"handoff_liberty_damage: FAIL, no pin matches {pattern} in {source}")
    sys.exit(1)
tables = 0
for start, name in reversed(pins):
    begin = text.find("timing()", start)
    end = text.find("timing()", begin + 1)
    end = len(text) if end < 0 else end
    following = text.find("pin(", start + 1)
    if begin < 0 or 0 <= following < begin:
        print(f"handoff_liberty_damage: FAIL, {name} has no timing group")
        sys.exit(1)

    # Scale its cell_rise and cell_fall tables
    damaged, count = re.subn(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)\);', scale, text[begin:end])
    if not count:
        print(f"handoff_liberty_damage: FAIL, {name} has no delay table in its first timing group")
        sys.exit(1)
    text = text[:begin] + damaged + text[end:]
    tables += count

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"handoff_liberty_damage: {tables} delay tables of the first arc of {len(pins)} pins ({pattern}) "
      f"scaled by {factor} in {target}")
