#!/usr/bin/env python3
# Insertion delay and port skew

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
import tomllib

# Sign-off's rule for registers on port paths: within this share of the clock period, or this many ps, of the
# mean arrival, whichever is larger (the sign-off guide, timing, check 'clocks')
SKEW_RULES = {"asap7": (5.0, 30.0)}


def fail(message):
    print(f"port-skew: FAIL {message}")
    sys.exit(1)


def read_limits(path):
    """The kit and each clock's shortest period in ps, from the specification's limits."""
    if not os.path.isfile(path):
        fail(f"no limits file {path}")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    kit = limits.get("kit")
    if kit not in SKEW_RULES:
        fail(f"{path}: no port skew rule for kit {kit!r}")
    periods = {}
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry.get("name", [])
        period = entry.get("period_ns")
        if period is None:
            continue
        for name in [names] if isinstance(names, str) else names:
            periods[name] = min(periods.get(name, float("inf")), 1000.0 * period)
    if not periods:
        fail(f"{path}: no [[timing.clock]] with period_ns")
    share, floor = SKEW_RULES[kit]
    return {name: (period, max(share / 100 * period, floor)) for name, period in periods.items()}


def constant_ports(sdc):
    """Ports that the constraints hold by case analysis."""
    if not os.path.isfile(sdc):
        fail(f"no constraints {sdc}")
    with open(sdc) as handle:
        return sorted(set(re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([\w\[\]*]+)\}?\]", handle.read(), re.M)))


def read_report(path):
    """Each clock's registers as (name, kind, arrival in ps, port), and how the parasitics were found."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    registers = {}
    parasitics = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "parasitics":
                parasitics = " ".join(words[1:])
            elif words[0] == "register" and len(words) == 6 and words[3] in ("port", "core"):
                try:
                    arrival = float(words[4])
                except ValueError:
                    fail(f"{path}:{number}: arrival '{words[4]}' is not a number")
                registers.setdefault(words[1], []).append((words[2], words[3], arrival, words[5]))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if parasitics is None:
        fail(f"{path}: no parasitics line")
    return registers, parasitics


def read_pending(path):
    rows = {}
    if path:
        if not os.path.isfile(path):
            fail(f"no pending list {path}")
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text and not text.startswith("#"):
                    rows[text.split()[0]] = text
    return rows


def judge(registers, parasitics, limits, pending):
    print(f"port-skew: parasitics {parasitics}")
    failed = False
    missing = sorted(set(limits) - set(registers))
    if missing:
        fail(f"no registers on clock {', '.join(missing)}")
    print(f"port-skew: {'clock':6s} {'group':6s} {'count':>6s} {'min':>8s} {'mean':>8s} {'max':>8s}  (insertion delay, ps)")
    for clock in sorted(limits):
        period, limit = limits[clock]
        every = [entry[2] for entry in registers[clock]]
        ports = [entry for entry in registers[clock] if entry[1] == "port"]
        if not ports:
            fail(f"clock {clock} has no port registers")
        mean = statistics.fmean(every)
        for group, values in (("all", every), ("port", [entry[2] for entry in ports])):
            print(f"port-skew: {clock:6s} {group:6s} {len(values):6d} {min(values):8.1f} {statistics.fmean(values):8.1f} "
                  f"{max(values):8.1f}")
        worst = max(ports, key=lambda entry: abs(entry[2] - mean))
        over = [entry for entry in ports if abs(entry[2] - mean) > limit]
        figure = (f"{clock} port skew {abs(worst[2] - mean):.1f} ps at {worst[0]} ({worst[2]:.1f} ps, {worst[3]}), "
                  f"mean {mean:.1f} ps, limit {limit:.1f} ps ({len(over)} of {len(ports)} over)")
        key = f"port_skew_{clock}"
        if over and key in pending:
            print(f"port-skew: OPEN {figure}, pending as {key}")
        elif over:
            for name, _, arrival, port in sorted(over, key=lambda entry: -abs(entry[2] - mean))[:5]:
                print(f"port-skew:   over {name} {arrival:.1f} ps ({arrival - mean:+.1f}), {port}")
            print(f"port-skew: FAIL {figure}")
            failed = True
        elif key in pending:
            print(f"port-skew: FAIL {figure} is met: remove the pending row {key}")
            failed = True
        else:
            print(f"port-skew: PASS {figure}")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and port register skew at the slow corner.")
    parser.add_argument("--layout", help="routed or placed database (.odb) or DEF")
    parser.add_argument("--spef", default="", help="extracted parasitics; without them the routes are extracted")
    parser.add_argument("--sdc", help="functional constraints")
    parser.add_argument("--limits", required=True, help="the specification's limits (TOML)")
    parser.add_argument("--pending", default="", help="pending list, for misses that stand open")
    parser.add_argument("--timer", help="command that runs scripts/port_skew.tcl")
    parser.add_argument("--report", help="arrival report to write, or to judge with --from-report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--from-report", action="store_true", help="judge an earlier report alone")
    args = parser.parse_args()

    limits = read_limits(args.limits)
    pending = read_pending(args.pending)
    if not args.report:
        fail("--report is needed")
    if args.from_report:
        judge(*read_report(args.report), limits, pending)
        return

    for option in ("layout", "sdc", "timer"):
        if not getattr(args, option):
            fail(f"--{option} is needed")
    for path in [args.layout] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if os.path.exists(args.report):
        os.remove(args.report)
    work = os.path.dirname(os.path.abspath(args.report))
    os.makedirs(work, exist_ok=True)
    log_path = os.path.splitext(args.report)[0] + ".log"
    constants = constant_ports(args.sdc)
    environment = dict(os.environ, PORT_SKEW_LAYOUT=args.layout, PORT_SKEW_SPEF=args.spef,
                       PORT_SKEW_REPORT=args.report, PORT_SKEW_THREADS=str(args.threads),
                       PORT_SKEW_CONSTANTS=" ".join(constants), SDC_FILE=args.sdc, BUILD_DIR=work,
                       NETLIST=os.environ.get("NETLIST", ""))
    print(f"port-skew: timing {args.layout} at the slow corner, ports held constant: {' '.join(constants) or 'none'}, "
          f"log in {log_path}")
    start = time.time()
    command = shlex.split(args.timer) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_skew.tcl")]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except FileNotFoundError:
        fail(f"command not found: {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"the timer passed its time limit of {args.timeout} s, log in {log_path}")
    if status != 0 or not os.path.isfile(args.report):
        fail(f"the timer ended with status {status} and no report, log in {log_path}")
    print(f"port-skew: timing took {time.time() - start:.0f} s")
    judge(*read_report(args.report), limits, pending)


if __name__ == "__main__":
    main()
