#!/usr/bin/env python3
# ==========================================================================
# reset_xcheck.py: verdict on the four-state reset simulations
# ==========================================================================

import argparse
import re
import sys

LINE = re.compile(r"XCHECK output (\w+) known_from_ns (-?[0-9.]+) samples (\d+) unknown (\d+)\s*")


def read_run(path):
    outputs = {}
    ended = False
    status = None
    unread = []
    with open(path) as log:
        for line in log:
            match = LINE.fullmatch(line)
            if match:
                name, known, samples, unknown = match.groups()
                outputs[name] = (float(known), int(samples), int(unknown))
            elif line.strip() == "XCHECK END":
                ended = True
            elif re.fullmatch(r"XCHECK EXIT \d+\s*", line):
                status = int(line.split()[2])
            elif line.startswith("XCHECK"):
                unread.append(line.strip())
    return outputs, ended, status, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("DESIGN", "LOG", "OUTPUTS"),
                        help="simulation log and the comma-separated outputs it must judge")
    arguments = parser.parse_args()

    passed = failed = 0
    print(f"{'design':10} {'output':16} {'known from':>10} {'samples':>7} {'unknown':>7}  result")
    for design, path, expected in arguments.run:
        try:
            outputs, ended, status, unread = read_run(path)
        except OSError as error:
            print(f"FAIL  {design}: {error}")
            failed += 1
            continue
        for name in expected.split(","):
            if name not in outputs:
                print(f"{design:10} {name:16} {'':>10} {'':>7} {'':>7}  FAIL not reported")
                failed += 1
                continue
            known, samples, unknown = outputs[name]
            ok = samples > 0 and unknown == 0
            start = "never" if known < 0 else f"{known:.3f} ns"
            print(f"{design:10} {name:16} {start:>10} {samples:>7} {unknown:>7}  "
                  f"{'pass' if ok else 'FAIL'}")
            passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)
        extra = sorted(set(outputs) - set(expected.split(",")))
        ok = ended and status == 0 and not unread and not extra
        detail = f"end {'seen' if ended else 'missing'}, exit status {status}"
        if unread or extra:
            detail += f", unread {unread[:2]} {extra[:2]}"

        print(f"{'pass' if ok else 'FAIL'}  {design} simulation {detail}")
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
