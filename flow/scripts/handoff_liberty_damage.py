#!/usr/bin/env python3
"""Damaged copy of a model: one output arc's delays scaled"""

import re
import sys
from pathlib import Path

source, pin, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), Path(sys.argv[4])
text = Path(source).read_text()

# Find the pin's first timing group
start = text.find(f'pin("{pin}")')
if start < 0:
    print(f"handoff_liberty_damage: FAIL, no pin {pin} in {source}")
    sys.exit(1)
begin = text.find("timing()", start)
end = text.find("timing()", begin + 1)
group = text[begin:end]

# Scale its cell_rise and cell_fall tables
def scale(match):
    values = re.sub(r'\d+(?:\.\d+)?', lambda number: f"{float(number.group()) * factor:.2f}", match.group(2))
    return match.group(1) + values + ");"

damaged, count = re.subn(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)\);', scale, group)
if not count:
    print(f"handoff_liberty_damage: FAIL, {pin} has no delay table in its first timing group")
    sys.exit(1)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:begin] + damaged + text[end:])
print(f"handoff_liberty_damage: {count} delay tables of {pin}'s first arc scaled by {factor} in {target}")
