#!/usr/bin/env python3
"""Judge the log of one read-back session."""

import os
import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: handoff_judge.py NAME LOG FAULTS [EXPECTED]")
    name, log, faults = sys.argv[1:4]
    fault = re.compile(faults)

    # A warning that the level's own design explains, such as an output
    # that the mode holds constant, is shown and not counted
    expected = re.compile(sys.argv[4]) if len(sys.argv) == 5 and sys.argv[4] else None
    seen_expected = []

    # Sessions mark each file they read as a view or as the kit's, so that
    # the kit's own warnings are shown but never fail a view
    mark = re.compile(r"^handoff: reading (view|kit) (\S+)")
    section, source = "kit", "session start"
    views, on_views, on_kit = [], [], []
    finished = False
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit("%s: FAIL, no log (%s)" % (name, error))

    for line in lines:
        found = mark.match(line)
        if found:
            section, source = found.groups()
            if section == "view":
                views.append(source)
            continue
        if line.startswith("handoff: done"):
            finished = True
        if fault.search(line):
            if expected and expected.search(line):
                seen_expected.append(line.strip())
                continue
            (on_views if section == "view" else on_kit).append((source, line.strip()))

    if on_kit:
        print("%s: %d warnings on the kit's own files, not judged, for example:" % (name, len(on_kit)))
        for source, line in on_kit[:2]:
            print("  %s" % line[:160])
    for line in seen_expected[:3]:
        print("%s: expected, not counted: %s" % (name, line[:200]))
    if not views:
        print("%s: FAIL, the session read no view" % name)
        sys.exit(1)
    if on_views:
        count = "a warning or error" if len(on_views) == 1 else "%d warnings or errors" % len(on_views)
        print("%s: FAIL, %s on the views:" % (name, count))
        for source, line in on_views[:10]:
            print("  %s: %s" % (source, line[:200]))
        sys.exit(1)
    if not finished:
        print("%s: FAIL, the session ended before its last step; see %s" % (name, log))
        sys.exit(1)
    print("%s: pass, no warning on %s" % (name, ", ".join(os.path.basename(view) for view in views)))


if __name__ == "__main__":
    main()
