#!/usr/bin/env python3
# Flow slack against the pending list

import argparse
import sys

# Figures that must not be negative, and counts that must be zero
SLACKS = {
    "setup_wns_ps": "flow_setup",
    "hold_wns_ps": "flow_hold",
}
COUNTS = {
    "router_violations": "flow_drc",
    "antenna_violations": "flow_antenna",
    "overflow_tracks": "flow_overflow",
    "unrouted_nets": "flow_unrouted",
}


def read_report(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"check_slack: {path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, action="append")
    parser.add_argument("--count", action="append", default=[])
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", default="place")
    parser.add_argument("--level", default="", help="level name that ends the pending keys of a level other than the base")
    args = parser.parse_args()

    figures = {}
    for path in args.report:
        figures.update(read_report(path))
    rows = {}
    with open(args.pending) as pending:
        for line in pending:
            text = line.strip()
            if text and not text.startswith("#"):
                rows[text.split()[0]] = text

    wanted = [(figure, base, "slack") for figure, base in SLACKS.items()]
    wanted += [(figure, COUNTS[figure], "count") for figure in args.count]

    failed = False
    for figure, base, kind in wanted:
        key = f"{base}_{args.stage}" + (f"_{args.level}" if args.level else "")
        if figure not in figures:
            print(f"FAIL  {figure}: missing from {' '.join(args.report)}")
            failed = True
            continue
        try:
            value = float(figures[figure])
        except ValueError:
            print(f"FAIL  {figure}: '{figures[figure]}' is not a number")
            failed = True
            continue
        missed = value < 0 if kind == "slack" else value > 0
        if missed and key not in rows:
            print(f"FAIL  {figure} {figures[figure]} and no pending row {key}")
            failed = True
        elif not missed and key in rows:
            print(f"FAIL  {figure} {figures[figure]} is met: remove the pending row {key}")
            failed = True
        elif missed:
            print(f"OPEN  {figure} {figures[figure]}, pending as {key}")
        else:
            print(f"PASS  {figure} {figures[figure]}")

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
