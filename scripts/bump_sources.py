#!/usr/bin/env python3
# Bump sites as supply sources

import argparse
import re
import sys

NETS = ("VDD", "VSS")


def fail(message):
    print(f"bump-sources: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_straps(path, layer):
    """Die size and the upright straps of each supply net on one layer, as (x, width, y_low, y_high) in um."""
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[2] / units, numbers[3] / units)
            elif text.startswith("SPECIALNETS"):
                inside = True
            elif text == "END SPECIALNETS":
                break
            elif inside:
                head = re.match(r"- (\S+)", text)
                if head:
                    net = head.group(1)
                wire = re.search(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", text)
                if wire and net in straps:
                    width, x, y_low, x_end, y_high = wire.groups()
                    if x_end in ("*", x) and y_high != "*":
                        straps[net].append((int(x) / units, int(width) / units, int(y_low) / units, int(y_high) / units))
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    for name, found in straps.items():
        if not found:
            fail(f"{path}: no upright {layer} straps on {name}")
    return die, straps


def main():
    parser = argparse.ArgumentParser(description="Bump sites on the top straps, written as power.sources.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--rows", type=int, default=5)
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest shift of a site onto a strap, um")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)

    # Stagger the rails by half a pitch both ways, and centre the array on the die
    half = args.pitch / 2
    span_x = (args.columns - 1) * args.pitch + half
    span_y = (args.rows - 1) * args.pitch + half
    origin_x = (die[0] - span_x) / 2
    origin_y = (die[1] - span_y) / 2

    # Move the array onto the nearest VDD strap
    first = min(straps["VDD"], key=lambda strap: abs(strap[0] - origin_x))
    origin_x = first[0]

    lines = []
    for index, net in enumerate(NETS):
        sites = []
        shifts = []
        total = 0
        for column in range(args.columns):
            for row in range(args.rows):
                x = origin_x + index * half + column * args.pitch
                y = origin_y + index * half + row * args.pitch
                strap = min(straps[net], key=lambda strap: abs(strap[0] - x))
                shifts.append(abs(strap[0] - x))
                if shifts[-1] > args.tolerance:
                    fail(f"{net} site ({x:.2f}, {y:.2f}) lies {shifts[-1]:.2f} um from the nearest {net} strap")
                # Cover each strap of the rail under the pad with points one strap width apart
                under = [other for other in straps[net] if abs(other[0] - strap[0]) + other[1] / 2 <= args.pad / 2]
                points = []
                for other in under:
                    count = max(1, int(args.pad // other[1]))
                    points += [f'["{args.layer}", {other[0]:.3f}, {y + (step - (count - 1) / 2) * other[1]:.3f}]'
                               for step in range(count)]
                total += len(points)
                sites.append("    " + ", ".join(points) + ",")
        print(f"bump-sources: {net} {len(sites)} sites, {total} points, "
              f"largest shift {max(shifts):.2f} um", file=sys.stderr)
        lines += [f"sources.{net} = ["] + sites + ["]"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
