#!/usr/bin/env python3
"""Judge a unit bench that fails only by a listed miss"""

import argparse
import pathlib
import re
import sys
import tempfile

LIST = pathlib.Path(__file__).with_name("listed_misses.tsv")


def read_list(path):
    misses = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            raise SystemExit(f"listed_miss: {path}:{number} does not have three fields")
        misses.setdefault(fields[0], []).append((fields[1], fields[2]))
    return misses


def judge(test, logs, misses):
    if not logs:
        print(f"listed_miss: {test}: no log to judge")
        return 1
    listed = misses.get(test, [])
    seen = set()
    other = []
    for log in logs:
        lines = pathlib.Path(log).read_text(errors="replace").splitlines()
        if not any(re.search(r"tb: (PASS|FAIL)\b", line) for line in lines):
            other.append(f"{log}: the run did not reach its verdict")
        for line in lines:
            if "error" not in line.lower():
                continue
            matches = [text for text, _ in listed if text in line]
            if matches:
                seen.update(matches)
            elif not re.search(r"tb: FAIL, \d+ errors|Verilog \$(fatal|stop)|tb: failed", line):
                other.append(f"{log}: {line.strip()}")
    if other:
        print(f"listed_miss: {test} FAILED with {len(other)} error lines that no listed miss covers, the first:")
        print("  " + other[0])
        return 1
    if not seen:
        print(f"listed_miss: {test} shows none of its listed misses; remove its row from {LIST.name}")
        return 1
    for text, reason in listed:
        if text in seen:
            print(f"listed_miss: {test} LISTED MISS '{text}'. {reason}")
    return 0


def self_test(misses):
    failures = 0
    # use a sample row while the list is empty
    misses = misses or {"sample-test": [("sample miss", "sample reason")]}
    test = next(iter(misses))
    text = misses[test][0][0]
    cases = {
        "listed error only": ([f"tb: ERROR at cycle 5: {text}", "tb: FAIL, 1 errors"], 0),
        "an unlisted error as well": ([f"tb: ERROR at cycle 5: {text}", "tb: ERROR at cycle 9: tile 3 differs", "tb: FAIL, 2 errors"], 1),
        "no error at all": (["tb: PASS"], 1),
        "a crash before the verdict": ([f"tb: ERROR at cycle 5: {text}", "%Error: signal 11"], 1),
    }
    with tempfile.TemporaryDirectory() as folder:
        for name, (lines, expected) in cases.items():
            log = pathlib.Path(folder) / "case.log"
            log.write_text("\n".join(lines) + "\n")
            status = judge(test, [str(log)], misses)
            verdict = "as expected" if status == expected else "WRONG"
            print(f"listed_miss self-test: {name}: exit {status}, {verdict}")
            failures += status != expected
        status = judge(test, [], misses)
        print(f"listed_miss self-test: no log: exit {status}, {'as expected' if status == 1 else 'WRONG'}")
        failures += status != 1
    print("listed_miss self-test: " + ("pass" if failures == 0 else "FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", nargs="?")
    parser.add_argument("logs", nargs="*")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    misses = read_list(LIST)
    if arguments.self_test:
        return self_test(misses)
    if arguments.test is None:
        parser.error("name the test")
    return judge(arguments.test, arguments.logs, misses)


if __name__ == "__main__":
    sys.exit(main())
