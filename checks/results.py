#!/usr/bin/env python3
# ==========================================================================
# results.py: closing count over the result files of a check
# ==========================================================================

import argparse
import re
import sys

COUNT = re.compile(r"(\d+) passed, (\d+) failed")


def read(path):
    """Result lines of one file, and the faults of the file itself."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [], [f"{path}: {error.strerror}"]

    faults = []
    passed = failed = 0
    count = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# ") or not line.strip():
            continue
        if line.startswith("pass  "):
            passed += 1
        elif line.startswith("FAIL  "):
            failed += 1
        elif COUNT.fullmatch(line) and number == len(lines):
            count = tuple(int(value) for value in COUNT.fullmatch(line).groups())
        else:
            faults.append(f"{path}:{number}: unread line: {line[:60]}")
    if count is None:
        faults.append(f"{path}: no closing count, so the run stopped early")
    elif count != (passed, failed):
        faults.append(f"{path}: closing count {count} against {passed} pass and {failed} FAIL lines")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    passed = failed = 0
    for path in arguments.files:
        lines, faults = read(path)
        for line in lines:
            if line.startswith("pass  "):
                passed += 1
            elif line.startswith("FAIL  "):
                failed += 1
            if not COUNT.fullmatch(line):
                print(line)
        for fault in faults:
            print(f"FAIL  {fault}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
