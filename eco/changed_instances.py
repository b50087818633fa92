#!/usr/bin/env python3
# Changed instances of the ECO

import argparse
import csv
import os
import re
import sys

REASONS = ["banned", "setup", "hold", "limits", "legalization", "unrecorded"]
KINDS = ["added", "removed", "resized", "moved"]
# Repair steps of the ECO script, by the reason that each stands for
STEP_REASONS = {"banned": "banned", "setup": "setup", "hold": "hold", "design": "limits"}
# Name prefixes of the repairs' new cells, for changes that no step recorded
PREFIX_REASONS = [("hold", "hold"), ("rebuffer", "setup"), ("split", "setup"), ("clone", "setup"),
                  ("load_slew", "limits"), ("wire", "limits"), ("max_cap", "limits")]
FILLER = re.compile(r"^FILLER")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def fail(message):
    print(f"eco-changes: FAIL {message}")
    sys.exit(1)


def read_components(path):
    """Master, place and orientation of each component, and the number of fillers."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = None
    section = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            section.append(line)
    if units is None or not section:
        fail(f"{path} has no UNITS or no COMPONENTS")
    cells = {}
    fillers = 0
    for statement in "".join(section).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        if FILLER.match(master):
            fillers += 1
            continue
        place = PLACE.search(statement)
        if place is None or place.group(1) == "UNPLACED":
            cells[name] = (master, None, place.group(1) if place else "UNPLACED")
            continue
        cells[name] = (master, (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)),
                       place.group(1))
    return cells, fillers


def read_steps(path):
    """Steps of the ECO script that added, removed or resized each instance, in order."""
    steps = {}
    if not path:
        return steps
    if not os.path.isfile(path):
        fail(f"no step record {path}")
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            steps.setdefault(row["instance"], []).append(row["step"])
    return steps


def place_text(place):
    if place is None:
        return "-"
    return f"({place[0]:.3f} {place[1]:.3f}) {place[2]}"


def reasons_of(name, kind, old_master, banned, steps):
    reasons = []
    if old_master in banned:
        reasons.append("banned")
    for step in steps.get(name, []):
        reason = STEP_REASONS.get(step, step)
        if reason not in reasons:
            reasons.append(reason)
    if kind == "moved" and not reasons:
        reasons.append("legalization")
    if not reasons and kind == "added":
        reasons += [reason for prefix, reason in PREFIX_REASONS if name.startswith(prefix)][:1]
    return reasons or ["unrecorded"]


def main():
    parser = argparse.ArgumentParser(description="List the instances that the ECO changed, with the reason")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen design")
    parser.add_argument("--eco", required=True, help="DEF of the ECO level")
    parser.add_argument("--banned", required=True, help="banned masters of the kit update")
    parser.add_argument("--steps", help="step record of the ECO script")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    # Read both layouts and the ban
    if not os.path.isfile(args.banned):
        fail(f"no ban {args.banned}")
    with open(args.banned) as handle:
        banned = {line.split()[0] for line in handle if line.strip()}
    print(f"eco-changes: reading {args.frozen}")
    frozen, frozen_fillers = read_components(args.frozen)
    print(f"eco-changes: reading {args.eco}")
    eco, eco_fillers = read_components(args.eco)
    steps = read_steps(args.steps)

    # Compare instance by instance
    rows = []
    for name in sorted(set(frozen) | set(eco)):
        old = frozen.get(name)
        new = eco.get(name)
        if old and new and old[0] == new[0] and old[1] == new[1]:
            continue
        if old is None:
            kind = "added"
        elif new is None:
            kind = "removed"
        elif old[0] != new[0]:
            kind = "resized"
        else:
            kind = "moved"
        old_master = old[0] if old else "-"
        reasons = reasons_of(name, kind, old_master, banned, steps)
        rows.append((kind, reasons, name, old_master, new[0] if new else "-", place_text(old[1] if old else None),
                     place_text(new[1] if new else None)))

    # Count by kind and by the first reason
    counts = {(kind, reason): 0 for kind in KINDS for reason in REASONS}
    for kind, reasons, *_ in rows:
        counts[(kind, reasons[0])] += 1
    used = [reason for reason in REASONS if any(counts[(kind, reason)] for kind in KINDS)] or REASONS[:1]
    header = ["kind"] + used + ["total"]
    table = []
    for kind in KINDS:
        values = [counts[(kind, reason)] for reason in used]
        table.append([kind] + values + [sum(values)])
    totals = [sum(row[index] for row in table) for index in range(1, len(header))]
    table.append(["total"] + totals)

    # Write the report
    banned_left = sorted(name for name, cell in eco.items() if cell[0] in banned)
    lines = [f"Changed instances, {args.frozen} to {args.eco}", ""]
    widths = [max(len(str(row[index])) for row in [header] + table) for index in range(len(header))]
    for row in [header] + table:
        lines.append("  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                               for index, (item, width) in enumerate(zip(row, widths))))
    lines.append("")
    lines.append(f"Counted by the first reason. Fillers are laid anew and not listed: {frozen_fillers} in the frozen "
                 f"design, {eco_fillers} in the ECO. Banned instances left in the ECO: {len(banned_left)}.")
    unrecorded = sum(1 for row in rows if row[1][0] == "unrecorded")
    if unrecorded:
        lines.append(f"Warning: {unrecorded} changes match no step of the ECO script.")
    lines.append("")
    columns = ["kind", "reason", "instance", "old_master", "new_master", "old_place_um", "new_place_um"]
    body = [(kind, "+".join(reasons), name, old_master, new_master, old_place, new_place)
            for kind, reasons, name, old_master, new_master, old_place, new_place in rows]
    body.sort(key=lambda row: (KINDS.index(row[0]), REASONS.index(row[1].split("+")[0]), row[2]))
    widths = [max(len(row[index]) for row in [columns] + body) for index in range(len(columns))]
    for row in [columns] + body:
        lines.append("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco-changes: {len(rows)} changed instances, {unrecorded} unrecorded, written to {args.out}")


if __name__ == "__main__":
    main()
