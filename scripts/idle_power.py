#!/usr/bin/env python3
# Idle power against full load

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time

WINDOWS = (("idle", "+test=idle", "+seed=2"), ("workload", "+test=workload", "+seed=1"))
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print(f"idle-power: FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        fail(f"command not found: {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} passed its time limit of {timeout} s, log in {log_path}")


def bench_window(name, log_path):
    """The window's start and end from the bench's FIGURE lines; the run must pass."""
    figures = {}
    last = ""
    with open(log_path) as log:
        for line in log:
            figure = re.match(r"FIGURE (\w+) (-?\d+)\s*$", line)
            if figure:
                figures[figure.group(1)] = int(figure.group(2))
            if line.startswith("BENCH "):
                last = line.strip()
    if last != "BENCH PASS":
        fail(f"{name} run did not pass ({last or 'no verdict'}), log in {log_path}")
    start, end = figures.get(f"{name}_start_ns"), figures.get(f"{name}_end_ns")
    if start is None or end is None or end <= start:
        fail(f"{name} run gave no window, log in {log_path}")
    return start, end


def bench_end(log_path):
    """Just before the run's last time stamp, so that the window closes before the bench finishes."""
    stamps = []
    with open(log_path) as log:
        for line in log:
            stamp = re.match(r"\[(\d+(?:\.\d+)?) ns\]", line)
            if stamp:
                stamps.append(float(stamp.group(1)))
    if not stamps:
        fail(f"no time stamps in {log_path}")
    return round(max(stamps) - 0.1, 1)


def saif_token(name):
    return re.sub(r"([^\w$])", r"\\\1", name)


def read_def_pins(path):
    """Cell pins of each signal net of a DEF, by the net's plain name."""
    pins = collections.defaultdict(list)
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if text == "END NETS":
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            head = re.match(r"- (\S+)(.*)", body)
            if not head:
                fail(f"{path}: unparsed net: {body[:80]}")
            connections = head.group(2).split(" + ")[0]
            net = head.group(1).replace("\\", "")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if instance != "PIN":
                    pins[net].append((instance, pin))
    if not pins:
        fail(f"{path}: no NETS section")
    return pins


def read_saif_nets(path, scope):
    """Durations of the nets right inside the scope of a SAIF, by plain name."""
    with open(path) as handle:
        text = handle.read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE 1 ps\)", text)
    if not duration or not timescale:
        fail(f"{path}: no DURATION or a TIMESCALE other than 1 ps")
    nets = {}
    path_names = []
    open_blocks = []
    for line in text.splitlines():
        line = line.strip()
        instance = re.match(r"\(INSTANCE (\S+)$", line)
        net = re.match(r"\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)(?: \(IG \d+\))?)\)$", line)
        if instance:
            path_names.append(instance.group(1))
            open_blocks.append("instance")
        elif line in ("(SAIFILE", "(NET"):
            open_blocks.append(line)
        elif line == ")":
            if not open_blocks:
                fail(f"{path}: unbalanced closing line")
            if open_blocks.pop() == "instance":
                path_names.pop()
        elif net:
            if path_names == scope and open_blocks[-1:] == ["(NET"]:
                nets[net.group(1).replace("\\", "")] = net.group(2)
        elif not re.fullmatch(r"\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION|VENDOR|VERSION|DATE)\b.*\)", line):
            fail(f"{path}: unparsed line: {line[:80]}")
    return int(duration.group(1)), nets


def convert_saif(source, target, scope, def_pins):
    """Rewrite a net SAIF as cell pins, which is how the timer annotates a flat layout."""
    duration, nets = read_saif_nets(source, scope)
    by_instance = collections.defaultdict(list)
    ports = []
    for net, states in nets.items():
        if net in def_pins:
            for instance, pin in def_pins[net]:
                by_instance[instance].append((pin, states))
        if re.fullmatch(r"\w+(\[\d+\])?", net):
            ports.append((net, states))
    written = 0
    with open(target, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for name in scope:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for net, states in ports:
            out.write(f"({saif_token(net)} {states})\n")
        out.write(")\n")
        for instance, entries in by_instance.items():
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, states in entries:
                out.write(f"({pin} {states})\n")
                written += 1
            out.write(")\n)\n")
        out.write(")\n" * (len(scope) + 1))
    return duration, len(nets), written


def read_power(text, path, names=tuple(name for name, _, _ in WINDOWS)):
    """Each window's group rows (internal, switching, leakage, total in W) and annotated pin count."""
    windows = {}
    current = None
    annotated = None
    for line in text.splitlines():
        count = re.match(r"Annotated (\d+) pin activities", line)
        window = re.match(r"idle_power: window (\w+)", line)
        row = re.match(r"(\w+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+[\d.]+%", line)
        if count:
            annotated = int(count.group(1))
        elif window:
            current = window.group(1)
            windows[current] = {"annotated": annotated, "groups": {}}
            annotated = None
        elif row and current and row.group(1) in GROUPS:
            windows[current]["groups"][row.group(1)] = [float(row.group(k)) for k in range(2, 6)]
    for name in names:
        if name not in windows:
            fail(f"{path}: no power report for the {name} window")
        missing = [group for group in GROUPS if group not in windows[name]["groups"]]
        if missing:
            fail(f"{path}: {name} report lacks rows {', '.join(missing)}")
    return windows


def judge(windows, limit, note):
    figures = {}
    for name, _, _ in WINDOWS:
        groups = windows[name]["groups"]
        cells = [groups["Total"][k] - groups["Macro"][k] for k in range(4)]
        figures[name] = cells[3] * 1e3
        print(f"idle-power: {name:8s} standard cells {cells[3] * 1e3:8.3f} mW (internal {cells[0] * 1e3:.3f}, "
              f"switching {cells[1] * 1e3:.3f}, leakage {cells[2] * 1e3:.3f}; clock {groups['Clock'][3] * 1e3:.3f}, "
              f"sequential {groups['Sequential'][3] * 1e3:.3f}, combinational {groups['Combinational'][3] * 1e3:.3f}), "
              f"macros {groups['Macro'][3] * 1e3:.3f} mW left out")
    if figures["workload"] <= 0:
        fail("full-load power is not positive")
    ratio = figures["idle"] / figures["workload"]
    figure = (f"idle_power_ratio {100 * ratio:.2f}% (idle {figures['idle']:.3f} mW, full {figures['workload']:.3f} mW), "
              f"limit {limit:.0f}%{note}")
    if ratio > limit / 100:
        fail(figure)
    print(f"idle-power: PASS {figure}")


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load at the slow corner.")
    parser.add_argument("--files", nargs="+", help="netlist, cell and macro models and the bench")
    parser.add_argument("--def", dest="def_file", help="layout for the power analysis")
    parser.add_argument("--spef", default="", help="extracted parasitics; without them the wires are estimated")
    parser.add_argument("--work")
    parser.add_argument("--sim-bench", help="plain bench run; {files} and {cache} are filled in")
    parser.add_argument("--sim-activity", help="activity run; {files}, {cache}, {saif} and {start_ps} are filled in")
    parser.add_argument("--scope", default="power_window/bench/dut", help="the design in the activity file")
    parser.add_argument("--analysis", help="command that runs scripts/idle_power.tcl")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--workload-span", choices=("bench", "run"), default="bench",
                        help="full-load window: the bench's FIGURE window, or the whole run from time 0")
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--from-log", help="judge the power reports of an earlier analysis log alone")
    args = parser.parse_args()

    if args.from_log:
        if not os.path.isfile(args.from_log):
            fail(f"no log {args.from_log}")
        with open(args.from_log) as handle:
            judge(read_power(handle.read(), args.from_log), args.limit, " (from a log)")
        return

    for option in ("files", "def_file", "work", "sim_bench", "sim_activity", "analysis"):
        if not getattr(args, option):
            fail(f"--{option.replace('_', '-')} is needed")
    for path in args.files + [args.def_file] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    files_path = os.path.join(args.work, "files.f")
    with open(files_path, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in args.files))
    fill = {"files": files_path, "cache": os.path.join(args.work, "cache")}
    scope = args.scope.split("/")

    # Find each window, then record its activity alone
    def_pins = None
    saifs = []
    for name, test, seed in WINDOWS:
        log_path = os.path.join(args.work, f"{name}.log")
        print(f"idle-power: {name}: bench run on the netlist, log in {log_path}")
        status = run(shlex.split(args.sim_bench.format(**fill)) + [test, seed], log_path, args.timeout)
        start, end = bench_window(name, log_path)
        if status != 0:
            fail(f"{name} run ended with status {status}")
        if name == "workload" and args.workload_span == "run":
            start, end = 0, bench_end(log_path)
        print(f"idle-power: {name}: window {start} to {end} ns")

        saif = os.path.join(args.work, f"{name}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        log_path = os.path.join(args.work, f"{name}_activity.log")
        command = shlex.split(args.sim_activity.format(saif=saif, start_ps=start * 1000, **fill))
        status = run(command + [test, seed, f"+window_end_ns={end}"], log_path, args.timeout)
        with open(log_path) as log:
            ended = any(line.startswith("WINDOW END") for line in log)
        if status != 0 or not ended or not os.path.isfile(saif):
            fail(f"{name} activity run ended with status {status} before the window's end, log in {log_path}")

        # Put the activity on cell pins
        if def_pins is None:
            print(f"idle-power: reading the nets of {args.def_file}")
            def_pins = read_def_pins(args.def_file)
        pin_saif = os.path.join(args.work, f"{name}_pins.saif")
        duration, nets, pins = convert_saif(saif, pin_saif, scope, def_pins)
        if abs(duration - (end - start) * 1000) > 1000:
            fail(f"{name} activity lasts {duration} ps, the window {(end - start) * 1000} ps")
        if nets < 0.9 * len(def_pins):
            fail(f"{name} activity holds {nets} nets of the layout's {len(def_pins)}")
        print(f"idle-power: {name}: {nets} nets, {pins} cell pins over {duration / 1000:.0f} ns")
        saifs += [name, pin_saif]

    # Report power at the slow corner
    log_path = os.path.join(args.work, "analysis.log")
    environment = dict(os.environ, POWER_DEF=args.def_file, POWER_SPEF=args.spef, POWER_SCOPE="/".join(scope),
                       POWER_SAIFS=" ".join(saifs), POWER_THREADS=str(args.threads), BUILD_DIR=args.work)
    print(f"idle-power: power analysis, log in {log_path}")
    start_time = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.analysis) + ["scripts/idle_power.tcl"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout, env=environment).returncode
    except FileNotFoundError:
        fail(f"command not found: {shlex.split(args.analysis)[0]}")
    except subprocess.TimeoutExpired:
        fail(f"power analysis passed its time limit of {args.timeout} s")
    if status != 0:
        fail(f"power analysis ended with status {status}, log in {log_path}")
    print(f"idle-power: analysis took {time.time() - start_time:.0f} s")
    with open(log_path) as handle:
        windows = read_power(handle.read(), log_path)
    for name, _, _ in WINDOWS:
        if not windows[name]["annotated"] or windows[name]["annotated"] < 0.9 * pins:
            fail(f"{name}: {windows[name]['annotated']} pins annotated of {pins} written")
        print(f"idle-power: {name}: {windows[name]['annotated']} pins annotated")
    note = "" if args.spef else f" (wires estimated from the placement in {os.path.basename(args.def_file)})"
    judge(windows, args.limit, note)


if __name__ == "__main__":
    main()
