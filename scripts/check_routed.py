#!/usr/bin/env python3
"""Hold a routed level to the flow's own final timing and router reports."""

import argparse
import re
import sys

SLACK_LINE = re.compile(
    r"^final: (\w+) worst setup slack (-?[0-9.]+) ps, worst hold slack (-?[0-9.]+) ps$")
CORNERS = ("slow", "typical", "fast")


def timing(log_path):
    """Return the worst setup and hold slack of each corner, or raise."""
    found = {}
    with open(log_path) as log:
        for line in log:
            match = SLACK_LINE.match(line.strip())
            if match:
                found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        raise ValueError(f"{log_path} gives no final slack at {', '.join(missing)}")
    return found


def violations(drc_path):
    with open(drc_path) as report:
        return sum(1 for line in report if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--drc", required=True)
    args = parser.parse_args()

    failed = False
    try:
        slacks = timing(args.final_log)
    except (OSError, ValueError) as error:
        print(f"{args.level} final slack: {error}: FAIL")
        slacks = {}
        failed = True
    for corner, (setup, hold) in slacks.items():
        for side, slack in (("setup", setup), ("hold", hold)):
            verdict = "PASS" if slack >= 0 else "FAIL"
            failed |= slack < 0
            print(f"{args.level} final {side} slack at {corner}: {slack:.1f} ps: {verdict}")

    try:
        count = violations(args.drc)
    except OSError as error:
        print(f"{args.level} router violations: {error}: FAIL")
        failed = True
    else:
        verdict = "PASS" if count == 0 else "FAIL"
        failed |= count > 0
        print(f"{args.level} router violations: {count} in {args.drc}: {verdict}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
