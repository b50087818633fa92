#!/usr/bin/env python3
# Frozen design under the updated kit, against the baseline

import argparse
import csv
import os
import re
import sys

BASE = "stock"
UPDATED = "updated"
SPLITS = ["rules_only", "swap_only"]
MODES = ["func", "shift"]
WORST_PATHS = 20
WORST_NETS = 30
PORT_PATHS = 10


def fail(message):
    print(f"eco-measure: FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return dict(line.rstrip("\n").split("\t", 1) for line in handle if "\t" in line)


def table(rows, header):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def number(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}"


# Delays of the slow corner from SDF

INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) (.*)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "(.*)"\)\s*$')
VALUES = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def largest(text):
    values = [float(value) for value in VALUES.findall(text)]
    return max(values) if values else 0.0


def read_sdf(path):
    """Largest cell delay into each output pin, largest wire delay out of each driver pin, and each instance's cell."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    cells = {}
    wires = {}
    masters = {}
    instance = ""
    celltype = ""
    with open(path) as handle:
        for line in handle:
            if "INTERCONNECT" in line:
                match = INTERCONNECT.match(line)
                if match:
                    source = unescape(match.group(1))
                    wires[source] = max(wires.get(source, 0.0), largest(match.group(3)))
                continue
            if "IOPATH" in line:
                match = IOPATH.match(line)
                if match:
                    key = f"{instance}/{match.group(2)}"
                    cells[key] = max(cells.get(key, 0.0), largest(match.group(3)))
                continue
            match = CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                masters[instance] = celltype
    if not wires or not cells:
        fail(f"{path}: no delays read")
    return cells, wires, masters


def main():
    parser = argparse.ArgumentParser(description="Compare the runs of the frozen design under both kits")
    parser.add_argument("--runs", required=True, help="folder with one folder per kit and mode")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    def run(kit, mode):
        return os.path.join(args.runs, f"{kit}_{mode}")

    lines = []
    say = lines.append

    # Runs
    rows = []
    for kit in [BASE, UPDATED] + SPLITS:
        for mode in MODES:
            if kit in SPLITS and mode != "func":
                continue
            summary = read_summary(os.path.join(run(kit, mode), "summary.tsv"))
            rows.append([kit, mode, "/".join(os.path.realpath(summary["rules"]).split("/")[-2:]),
                         "/".join(os.path.realpath(summary["layer_rc"]).split("/")[-2:]),
                         summary["swapped"], summary["seconds"]])
    say("Runs")
    say(table(rows, ["kit", "mode", "rules", "layer_rc", "swapped", "seconds"]))

    # Slack by path group
    for mode in MODES:
        base = {(row["check"], row["group"]): row for row in read_table(os.path.join(run(BASE, mode), "groups.tsv"))}
        new = {(row["check"], row["group"]): row for row in read_table(os.path.join(run(UPDATED, mode), "groups.tsv"))}
        rows = []
        for key in sorted(set(base) | set(new), key=lambda item: (item[0] != "setup", item[1] == "all", item[1])):
            before = base.get(key)
            after = new.get(key)
            corner = (before or after)["corner"]
            delta = float(after["wns_ps"]) - float(before["wns_ps"]) if before and after else None
            rows.append([key[0], corner, key[1],
                         before["wns_ps"] if before else "-", before["tns_ps"] if before else "-",
                         before["violating"] if before else "-",
                         after["wns_ps"] if after else "-", after["tns_ps"] if after else "-",
                         after["violating"] if after else "-", number(delta, 2)])
        say("")
        say(f"Slack by path group, {mode} mode (ps; setup at SS, hold at FF)")
        say(table(rows, ["check", "corner", "group", "stock_wns", "stock_tns", "stock_viol",
                         "updated_wns", "updated_tns", "updated_viol", "delta_wns"]))

    # Split of the change
    rows = []
    for kit in [BASE] + SPLITS + [UPDATED]:
        groups = {(row["check"], row["group"]): row for row in read_table(os.path.join(run(kit, "func"), "groups.tsv"))}
        setup = groups[("setup", "all")]
        hold = groups[("hold", "all")]
        rows.append([kit, setup["wns_ps"], setup["tns_ps"], groups.get(("setup", "clk"), {}).get("violating", "-"),
                     hold["wns_ps"], hold["tns_ps"]])
    say("")
    say("Causes, func mode: rules_only has the updated rules and layer RC without the swap, swap_only the swap alone")
    say(table(rows, ["kit", "setup_wns", "setup_tns", "clk_viol", "hold_wns", "hold_tns"]))

    # Worst setup paths
    for kit, other in ((UPDATED, BASE), (BASE, UPDATED)):
        paths = read_table(os.path.join(run(kit, "func"), "setup_paths.tsv"))
        others = {row["endpoint"]: float(row["slack_ps"]) for row in
                  read_table(os.path.join(run(other, "func"), "setup_paths.tsv"))}
        rows = []
        for row in paths[:WORST_PATHS]:
            slack = float(row["slack_ps"])
            before = others.get(row["endpoint"])
            rows.append([row["rank"], f"{slack:.2f}", "-" if before is None else f"{before:.2f}",
                         row["group"], row["startpoint"], row["endpoint"]])
        say("")
        say(f"Worst {WORST_PATHS} setup paths at SS, {kit} kit, func mode, with the {other} slack of the same endpoint")
        say(table(rows, ["rank", f"{kit}_ps", f"{other}_ps", "group", "startpoint", "endpoint"]))

    # Egress ready ports
    base = read_table(os.path.join(run(BASE, "func"), "ports.tsv"))
    new = read_table(os.path.join(run(UPDATED, "func"), "ports.tsv"))
    say("")
    say("Setup paths from the egress ready ports at SS, func mode (ps)")
    rows = []
    for port in ("ae_ready", "pe_ready"):
        before = {row["endpoint"]: float(row["slack_ps"]) for row in base if row["port"] == port}
        after = [row for row in new if row["port"] == port]
        if not before or not after:
            fail(f"no paths from {port}")
        worst_before = min(before.values())
        worst_after = float(after[0]["slack_ps"])
        rows.append([port, f"{worst_before:.2f}", f"{worst_after:.2f}", number(worst_after - worst_before, 2),
                     len(before), sum(1 for row in after if float(row["slack_ps"]) < 0)])
    say(table(rows, ["port", "stock_worst", "updated_worst", "delta", "endpoints", "updated_violating"]))
    rows = []
    for port in ("ae_ready", "pe_ready"):
        before = {row["endpoint"]: float(row["slack_ps"]) for row in base if row["port"] == port}
        for row in [row for row in new if row["port"] == port][:PORT_PATHS]:
            slack = float(row["slack_ps"])
            old = before.get(row["endpoint"])
            rows.append([port, "-" if old is None else f"{old:.2f}", f"{slack:.2f}",
                         number(None if old is None else slack - old, 2), row["endpoint"]])
    say("")
    say(f"Worst {PORT_PATHS} endpoints of each ready port under the updated kit")
    say(table(rows, ["port", "stock_ps", "updated_ps", "delta", "endpoint"]))

    # Nets by added delay
    print("eco-measure: reading the slow corner's delays of both runs")
    base_cells, base_wires, base_masters = read_sdf(os.path.join(run(BASE, "func"), "SS.sdf"))
    new_cells, new_wires, new_masters = read_sdf(os.path.join(run(UPDATED, "func"), "SS.sdf"))
    base_nets = {row["net"]: row for row in read_table(os.path.join(run(BASE, "func"), "nets.tsv"))}
    new_nets = {row["net"]: row for row in read_table(os.path.join(run(UPDATED, "func"), "nets.tsv"))}
    changes = []
    for name, row in new_nets.items():
        if name not in base_nets:
            continue
        driver = row["driver"]
        instance = driver.rsplit("/", 1)[0] if "/" in driver else ""
        cell_before = base_cells.get(driver, 0.0)
        cell_after = new_cells.get(driver, 0.0)
        wire_before = base_wires.get(driver, 0.0)
        wire_after = new_wires.get(driver, 0.0)
        changes.append({
            "net": name, "driver": driver,
            "master": new_masters.get(instance, "port"),
            "swapped": base_masters.get(instance) != new_masters.get(instance),
            "stage": (cell_after + wire_after) - (cell_before + wire_before),
            "cell": cell_after - cell_before, "wire": wire_after - wire_before,
            "stage_after": cell_after + wire_after,
            "cap_before": float(base_nets[name]["wire_fF"]), "cap_after": float(row["wire_fF"]),
            "layers": row["layers"]})
    if not changes:
        fail("no nets in common between the runs")
    for key, label in (("stage", "stage delay (driver cell and wire)"), ("wire", "wire delay")):
        rows = []
        for item in sorted(changes, key=lambda entry: -entry[key])[:WORST_NETS]:
            cap_ratio = item["cap_after"] / item["cap_before"] if item["cap_before"] > 0 else 0.0
            rows.append([item["net"], item["master"] + (" (swapped)" if item["swapped"] else ""),
                         number(item["stage"], 2), number(item["cell"], 2), number(item["wire"], 2),
                         f"{item['stage_after']:.1f}", f"{item['cap_before']:.1f}", f"{cap_ratio:.3f}",
                         item["layers"]])
        say("")
        say(f"Nets with the largest added {label} at SS, stock to updated (ps, wire capacitance in fF, layers in um)")
        say(table(rows, ["net", "driver", "d_stage", "d_cell", "d_wire", "stage", "wire_fF", "cap_x", "layers"]))
    swapped = [item for item in changes if item["swapped"]]
    kept = [item for item in changes if not item["swapped"]]
    say("")
    say(f"Nets compared: {len(changes)}; driven by a swapped cell: {len(swapped)}, mean added stage delay "
        f"{sum(item['stage'] for item in swapped) / max(len(swapped), 1):.2f} ps; others: mean "
        f"{sum(item['stage'] for item in kept) / max(len(kept), 1):.2f} ps")

    # Scan shift hold
    base = {row["endpoint"]: float(row["slack_ps"])
            for row in read_table(os.path.join(run(BASE, "shift"), "hold_paths.tsv"))}
    rows = []
    for row in read_table(os.path.join(run(UPDATED, "shift"), "hold_paths.tsv"))[:PORT_PATHS]:
        old = base.get(row["endpoint"])
        rows.append([row["rank"], "-" if old is None else f"{old:.2f}", row["slack_ps"], row["group"],
                     row["startpoint"], row["endpoint"]])
    say("")
    say(f"Worst {PORT_PATHS} hold paths at FF, shift mode, updated kit, with the stock slack of the same endpoint")
    say(table(rows, ["rank", "stock_ps", "updated_ps", "group", "startpoint", "endpoint"]))

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
