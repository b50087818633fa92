#!/usr/bin/env python3
# Power figures by part

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_power  # noqa: E402

KINDS = ("internal", "switching", "leakage", "total")
GROUPS = ("clock", "sequential", "combinational")


def fail(message):
    print(f"power-breakdown: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def signoff_parts(report_path, instances_path, limits_path):
    """Sign-off's figures split into standard cells, the SRAMs' Liberty power and the added macro_mw."""
    with open(need(report_path)) as handle:
        figures = json.load(handle).get("figures", {})
    wanted = [f"{kind}_power_mw" for kind in KINDS[:3]] + [f"{group}_power_mw" for group in GROUPS]
    wanted += ["power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{report_path} lacks the figures {', '.join(missing)}")
    with open(need(limits_path), "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # Sum the instance table by macro master and by the rest
    macros = collections.defaultdict(lambda: [0.0] * 4)
    counts = collections.Counter()
    cells = [0.0] * 4
    with open(need(instances_path)) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        columns = [f"{kind}_w" for kind in KINDS]
        if rows.fieldnames is None or not set(columns + ["cell"]) <= set(rows.fieldnames):
            fail(f"{instances_path}: no columns cell, {', '.join(columns)}")
        for row in rows:
            values = [float(row[column]) * 1e3 for column in columns]
            if row["cell"] in macro_mw:
                counts[row["cell"]] += 1
                macros[row["cell"]] = [a + b for a, b in zip(macros[row["cell"]], values)]
            else:
                cells = [a + b for a, b in zip(cells, values)]
    if not counts:
        fail(f"{instances_path} holds none of the macros {', '.join(macro_mw) or '(no macro_mw in the limits)'}")
    liberty = [sum(part[k] for part in macros.values()) for k in range(4)]
    added = sum(macro_mw[master] * count for master, count in counts.items())

    # Check that the figures add up so
    kinds = [figures[f"{kind}_power_mw"] for kind in KINDS[:3]]
    groups = {group: figures[f"{group}_power_mw"] for group in GROUPS}
    tolerance = 0.01
    if abs(sum(kinds) - (cells[3] + liberty[3])) > tolerance:
        fail(f"internal, switching and leakage ({sum(kinds):.3f} mW) are not the instance table's sum")
    if abs(sum(groups.values()) - cells[3]) > tolerance:
        fail(f"clock, sequential and combinational ({sum(groups.values()):.3f} mW) are not the standard cells "
             f"of the instance table ({cells[3]:.3f} mW)")
    if abs(figures["power_mw"] - sum(kinds) - added) > tolerance:
        fail(f"power_mw {figures['power_mw']:.3f} is not the Liberty sum plus macro_mw")
    if abs(figures["macro_power_mw"] - liberty[3] - added) > tolerance:
        fail(f"macro_power_mw {figures['macro_power_mw']:.3f} is not the Liberty macro power plus macro_mw")
    return {"figures": figures, "cells": cells, "groups": groups, "liberty": liberty, "added": added,
            "counts": counts, "macro_mw": macro_mw, "macros": macros}


def row(label, values):
    text = "".join(f"{value:10.3f}" if value is not None else " " * 10 for value in values)
    print(f"power-breakdown: {label:30s}{text}")


def print_signoff(parts):
    figures = parts["figures"]
    print(f"power-breakdown: sign-off power_mw {figures['power_mw']:.3f} over 0 to {figures['workload_ns']:.2f} ns "
          f"of the workload run (bench window {figures.get('bench_workload_start_ns', '?')} to "
          f"{figures.get('bench_workload_end_ns', '?')} ns)")
    print(f"power-breakdown: {'part (mW)':30s}" + "".join(f"{kind:>10s}" for kind in KINDS))
    row("standard cells", parts["cells"])
    for group in GROUPS:
        row(f"  {group}", [None, None, None, parts["groups"][group]])
    for master, values in sorted(parts["macros"].items()):
        row(f"{master} x{parts['counts'][master]}, Liberty", values)
    row("SRAMs, Liberty", parts["liberty"])
    terms = " + ".join(f"{parts['counts'][master]} x {parts['macro_mw'][master]:g}" for master in sorted(parts["counts"]))
    row("SRAMs, macro_mw", [None, None, None, parts["added"]])
    row("sign-off total", [figures["internal_power_mw"], figures["switching_power_mw"],
                           figures["leakage_power_mw"], figures["power_mw"]])
    print(f"power-breakdown: macro_power_mw {figures['macro_power_mw']:.3f} is the SRAMs' Liberty power "
          f"{parts['liberty'][3]:.3f} plus macro_mw {parts['added']:.3f} ({terms})")


def compare(parts, log_path, window, tolerance):
    with open(need(log_path)) as handle:
        windows = idle_power.read_power(handle.read(), log_path, names=(window,))
    groups = windows[window]["groups"]
    own_cells = [(groups["Total"][k] - groups["Macro"][k]) * 1e3 for k in range(4)]
    own_groups = {group: groups[group.capitalize()][3] * 1e3 for group in GROUPS}
    print(f"power-breakdown: standard cells, sign-off against {log_path} (window {window})")
    print(f"power-breakdown: {'part (mW)':30s}{'sign-off':>10s}{'own':>10s}{'own/so':>10s}")
    pairs = [(kind, parts["cells"][k], own_cells[k]) for k, kind in enumerate(KINDS)]
    pairs += [(group, parts["groups"][group], own_groups[group]) for group in GROUPS]
    pairs.append(("SRAMs, Liberty", parts["liberty"][3], groups["Macro"][3] * 1e3))
    for label, theirs, ours in pairs:
        ratio = f"{100 * (ours / theirs - 1):+9.2f}%" if theirs else " " * 10
        print(f"power-breakdown: {label:30s}{theirs:10.3f}{ours:10.3f}{ratio}")
    difference = 100 * (own_cells[3] / parts["cells"][3] - 1)
    figure = f"standard cells {own_cells[3]:.3f} mW against sign-off's {parts['cells'][3]:.3f} mW ({difference:+.2f}%)"
    if abs(difference) > tolerance:
        fail(f"{figure}, more than {tolerance:g}% apart")
    print(f"power-breakdown: PASS {figure}, within {tolerance:g}%")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def write_activity(activity_path, def_path, duration_ns, saif_path, scope):
    """Rewrite sign-off's pin activity (transitions per second, share high) as a pin SAIF."""
    instances = {}
    for connections in idle_power.read_def_pins(need(def_path)).values():
        for instance, _ in connections:
            instances.setdefault(instance.replace("\\", ""), instance)
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    duration = round(duration_ns * 1000)
    by_instance = collections.defaultdict(list)
    ports = []
    unknown = 0
    with open(need(activity_path)) as handle:
        for line in handle:
            found = entry.match(line.strip())
            if not found:
                continue
            name = unescape(found.group(1))
            density, duty = float(found.group(2)), float(found.group(3))
            high = min(duration, round(duty * duration))
            states = f"(T0 {duration - high}) (T1 {high}) (TX 0) (TC {round(density * duration_ns * 1e-9)})"
            if "." not in name:
                ports.append((name, states))
                continue
            instance, pin = name.rsplit(".", 1)
            if instance not in instances:
                unknown += 1
                continue
            by_instance[instances[instance]].append((pin, states))
    pins = sum(len(entries) for entries in by_instance.values())
    if not pins:
        fail(f"{activity_path}: no pin activity of the layout's instances")
    with open(saif_path, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for name in scope:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for port, states in ports:
            out.write(f"({idle_power.saif_token(port)} {states})\n")
        out.write(")\n")
        for instance, entries in by_instance.items():
            out.write(f"(INSTANCE {instance}\n(NET\n")
            out.writelines(f"({pin} {states})\n" for pin, states in entries)
            out.write(")\n)\n")
        out.write(")\n" * (len(scope) + 1))
    print(f"power-breakdown: wrote {pins} pins and {len(ports)} ports over {duration_ns} ns to {saif_path}"
          f" ({unknown} names not in the layout)")


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power figures by part and set them against "
                                                 "an own power analysis.")
    parser.add_argument("--report", help="report.json of a whole sign-off run")
    parser.add_argument("--instances", help="the power check's instance table")
    parser.add_argument("--limits", help="limits file with power.macro_mw")
    parser.add_argument("--own", help="analysis log of scripts/idle_power.tcl")
    parser.add_argument("--window", default="workload", help="the own log's window to compare")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent, on the standard cells")
    parser.add_argument("--activity", help="sign-off's pin activity, to rewrite as a SAIF")
    parser.add_argument("--def", dest="def_file", help="layout whose instance names the SAIF takes")
    parser.add_argument("--duration-ns", type=float, help="length of the run that the activity covers")
    parser.add_argument("--saif", help="SAIF to write")
    parser.add_argument("--scope", default="power_window/bench/dut")
    args = parser.parse_args()

    if args.activity:
        for option, flag in (("def_file", "--def"), ("duration_ns", "--duration-ns"), ("saif", "--saif")):
            if getattr(args, option) is None:
                fail(f"{flag} is needed with --activity")
        write_activity(args.activity, args.def_file, args.duration_ns, args.saif, args.scope.split("/"))
        return
    for option in ("report", "instances", "limits"):
        if not getattr(args, option):
            fail(f"--{option} is needed")
    parts = signoff_parts(args.report, args.instances, args.limits)
    print_signoff(parts)
    if args.own:
        compare(parts, args.own, args.window, args.tolerance)


if __name__ == "__main__":
    main()
