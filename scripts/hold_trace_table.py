#!/usr/bin/env python3
"""Tables of the hold measurement.

cells:  the hold cells that each traced repair added (scripts/hold_trace.tcl), by the class of the end that
        they pad and by the slack that end had before the repair against the repair's margin; with --final,
        only the cells that the finished layout still holds.
compare: hold slack end by end between two timing views of the same ends (scripts/hold_end_table.tcl):
        by class, the count, the mean and the worst of (second - first), and the same for the ends that the
        second view puts under a bound.
bins:   the same difference by class and by the first view's slack.
"""

import argparse
import collections
import csv
import math
import re
import sys

CLASS_ORDER = ["sram_wd", "sram_addr", "sram_we", "sram_ce", "scan_input", "flop_data", "logic", "port"]
CLASS_GROUP = {
    "sram_wd": "SRAM pins",
    "sram_addr": "SRAM pins",
    "sram_we": "SRAM pins",
    "sram_ce": "SRAM pins",
    "scan_input": "scan inputs",
    "flop_data": "functional flops",
    "logic": "other pins",
    "port": "other pins",
}
GROUPS = ["SRAM pins", "scan inputs", "functional flops", "other pins"]


def fail(message):
    sys.exit(f"hold_trace_table: {message}")


def read_trace(path):
    """Rows of one trace table; every field must parse."""
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["call", "kind", "margin", "cell", "master", "end", "class", "slack_before"]
        if reader.fieldnames != expected:
            fail(f"{path}: header {reader.fieldnames}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            if row["class"] == "removed":
                rows.append(row)
                continue
            if row["class"] not in CLASS_GROUP:
                fail(f"{path}:{number}: unknown class {row['class']!r}")
            try:
                row["slack"] = float(row["slack_before"])
                row["margin_ps"] = 0.0 if row["margin"] == "-" else float(row["margin"])
            except ValueError:
                fail(f"{path}:{number}: unreadable slack or margin {row['slack_before']!r} {row['margin']!r}")
            if not math.isfinite(row["slack"]):
                fail(f"{path}:{number}: end {row['end']} has no hold check before the repair")
            rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def final_cells(path):
    """Names of the hold cells that a DEF places."""
    names = set()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and match.group(1).startswith("hold") and re.match(r"(BUF|HB)", match.group(2)):
                    names.add(match.group(1))
    if not names:
        fail(f"{path}: no hold cells found")
    return names


def cells_table(traces, final):
    # One verdict per cell: its worst end decides the class and the bucket
    cells = {}
    removed = set()
    for stage, rows in traces:
        for row in rows:
            if row["class"] == "removed":
                removed.add(row["cell"])
                continue
            key = row["cell"]
            entry = cells.get(key)
            if entry is None or row["slack"] < entry["slack"]:
                cells[key] = dict(row, stage=stage)
    if final is not None:
        missing = final - set(cells)
        kept = {name: entry for name, entry in cells.items() if name in final}
    else:
        missing = set()
        kept = {name: entry for name, entry in cells.items() if name not in removed}

    counts = collections.defaultdict(lambda: [0, 0, 0])
    by_call = collections.defaultdict(lambda: [0, 0, 0])
    for entry in kept.values():
        slack, margin = entry["slack"], entry["margin_ps"]
        bucket = 0 if slack >= margin else (1 if slack >= 0 else 2)
        counts[entry["class"]][bucket] += 1
        by_call[(entry["stage"], entry["call"], entry["kind"], entry["margin"])][bucket] += 1

    lines = ["class               met_margin  under_margin  missed_hold   total"]
    totals = [0, 0, 0]
    for group in GROUPS:
        sums = [0, 0, 0]
        for name in CLASS_ORDER:
            if CLASS_GROUP[name] != group or name not in counts:
                continue
            row = counts[name]
            lines.append(f"  {name:<17} {row[0]:>10} {row[1]:>13} {row[2]:>12} {sum(row):>7}")
            sums = [a + b for a, b in zip(sums, row)]
        lines.append(f"{group:<19} {sums[0]:>10} {sums[1]:>13} {sums[2]:>12} {sum(sums):>7}")
        totals = [a + b for a, b in zip(totals, sums)]
    lines.append(f"{'all':<19} {totals[0]:>10} {totals[1]:>13} {totals[2]:>12} {sum(totals):>7}")
    lines.append("")
    lines.append("stage   call kind    margin  met_margin  under_margin  missed_hold")
    for key in sorted(by_call, key=lambda k: ([s for s, _ in traces].index(k[0]), int(k[1]))):
        row = by_call[key]
        lines.append(f"{key[0]:<7} {key[1]:>4} {key[2]:<7} {key[3]:>6} {row[0]:>11} {row[1]:>13} {row[2]:>12}")
    if final is not None:
        lines.append("")
        lines.append(f"hold cells in the layout: {len(final)}; traced: {len(kept)}; not traced: {len(missing)}")
    return "\n".join(lines)


def read_ends(path):
    ends = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["end", "class", "slack_ps"]:
            fail(f"{path}: header {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                slack = float(row["slack_ps"])
            except ValueError:
                fail(f"{path}:{number}: unreadable slack {row['slack_ps']!r}")
            if row["class"] not in CLASS_GROUP:
                fail(f"{path}:{number}: unknown class {row['class']!r}")
            if math.isfinite(slack):
                ends[row["end"]] = (row["class"], slack)
    if not ends:
        fail(f"{path}: no ends")
    return ends


def compare_table(first_path, second_path, bound, classes):
    first = read_ends(first_path)
    second = read_ends(second_path)
    shared = set(first) & set(second)
    if len(shared) < 0.9 * min(len(first), len(second)):
        fail(f"only {len(shared)} ends in both views ({len(first)}, {len(second)})")
    groups = collections.defaultdict(list)
    for end in shared:
        name = first[end][0]
        if classes and name not in classes:
            continue
        groups[CLASS_GROUP[name]].append((second[end][1] - first[end][1], second[end][1]))
    lines = [f"class              ends   mean_ps  worst_ps   ends<{bound:g}  mean_ps  worst_ps  p1_ps"]
    for group in GROUPS:
        if group not in groups:
            continue
        diffs = sorted(d for d, _ in groups[group])
        near = sorted(d for d, s in groups[group] if s < bound)
        near_text = "       -        -         -      -"
        if near:
            p1 = near[int(0.01 * len(near))]
            near_text = f"{len(near):>9} {sum(near) / len(near):>8.2f} {near[0]:>9.2f} {p1:>6.2f}"
        lines.append(f"{group:<17} {len(diffs):>6} {sum(diffs) / len(diffs):>9.2f} {diffs[0]:>9.2f} {near_text}")
    return "\n".join(lines)


def bins_table(first_path, second_path, edges):
    """Difference (second - first) by class and by the first view's slack."""
    first = read_ends(first_path)
    second = read_ends(second_path)
    groups = collections.defaultdict(list)
    for end in set(first) & set(second):
        groups[CLASS_GROUP[first[end][0]]].append((first[end][1], second[end][1] - first[end][1]))
    bounds = [-math.inf] + edges + [math.inf]
    lines = ["class              first_slack_ps     ends   mean_ps  p1_ps  worst_ps"]
    for group in GROUPS:
        for low, high in zip(bounds, bounds[1:]):
            diffs = sorted(d for s, d in groups.get(group, []) if low <= s < high)
            if not diffs:
                continue
            span = f"{low:g} to {high:g}".replace("-inf to ", "under ").replace(" to inf", " and over")
            lines.append(f"{group:<17} {span:>16} {len(diffs):>8} {sum(diffs) / len(diffs):>9.2f} "
                         f"{diffs[int(0.01 * len(diffs))]:>6.2f} {diffs[0]:>9.2f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    cells = sub.add_parser("cells")
    cells.add_argument("--trace", action="append", required=True, metavar="STAGE=FILE")
    cells.add_argument("--final", help="the finished layout's DEF: count only the cells that it holds")
    compare = sub.add_parser("compare")
    compare.add_argument("first")
    compare.add_argument("second")
    compare.add_argument("--bound", type=float, default=30.0)
    compare.add_argument("--classes", default="", help="comma list of end classes to take")
    bins = sub.add_parser("bins")
    bins.add_argument("first")
    bins.add_argument("second")
    bins.add_argument("--edges", default="10,15,20,30,60", help="slack bounds of the first view, in ps")
    args = parser.parse_args()

    if args.command == "cells":
        traces = []
        for item in args.trace:
            stage, _, path = item.partition("=")
            if not path:
                fail(f"--trace {item}: give STAGE=FILE")
            traces.append((stage, read_trace(path)))
        print(cells_table(traces, final_cells(args.final) if args.final else None))
    elif args.command == "bins":
        print(bins_table(args.first, args.second, [float(edge) for edge in args.edges.split(",")]))
    else:
        classes = set(filter(None, args.classes.split(",")))
        print(compare_table(args.first, args.second, args.bound, classes))


if __name__ == "__main__":
    main()
