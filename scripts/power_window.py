#!/usr/bin/env python3
"""Power window of a sign-off configuration against the traffic of its workload run.

    power_window.py run CONFIG             the bench run's plusargs and design file, one per line
    power_window.py check CONFIG LOG       the configured window against the traffic that LOG shows

LOG is a simulator run of the configuration's workload with scripts/power_window_monitor.sv as a second
top. The window is [power] from_ns and to_ns of the configuration, after its includes. It covers the
traffic when it opens at or before the edge that accepts the first message and closes at or after one
core period past the last edge with a destination event. It is tight when neither end lies more than
MARGIN_NS (2 ns, about three core periods) outside those times. The check fails on a missing key, a
missing or unfinished run, or an unparsed line, and passes only when the window covers the traffic and is
tight.
"""
import json
import re
import sys
import tomllib
from pathlib import Path

MARGIN_NS = 2.0


def load(path, seen=None):
    """The configuration with its includes merged, the file's own keys last."""
    seen = seen or set()
    path = Path(path)
    if path in seen:
        raise SystemExit(f"power-window: FAIL, {path} includes itself")
    seen.add(path)
    with open(path, "rb") as handle:
        own = tomllib.load(handle)
    merged = {}
    for name in own.get("include", []):
        merge(merged, load(name, seen))
    merge(merged, own)
    return merged


def merge(into, more):
    for key, value in more.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def workload(config):
    """The plusargs of the run that gives the activity for power, and the core period in ns."""
    design = json.load(open(config["design"]))
    runs = design["bench"]["plusargs"]
    named = {",".join(arg.lstrip("+") for arg in run.split()): run for run in runs}
    spec = config.get("power", {}).get("workload")
    if spec is None:
        chosen = [run for run in runs if "workload" in run]
        if not chosen:
            raise SystemExit("power-window: FAIL, no run named workload in " + config["design"])
        args = chosen[0].split()
    else:
        args = []
        for word in spec.split():
            if word.startswith("+"):
                args.append(word)
            elif word in named:
                args.extend(named[word].split())
            else:
                args.append("+" + word)
    period = None
    for arg in args:
        found = re.fullmatch(r"\+period_ns=([0-9.]+)", arg)
        if found:
            period = float(found.group(1))
    if period is None:
        clocks = {clock["port"]: clock for clock in design["clocks"]}
        period = float(clocks["core_clk"]["period_ns"])
    return args, period


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("run", "check"):
        raise SystemExit(__doc__)
    config = load(sys.argv[2])
    args, period = workload(config)
    if sys.argv[1] == "run":
        print(config["design"])
        print(" ".join(args))
        return
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    power = config.get("power", {})
    for key in ("from_ns", "to_ns"):
        if not isinstance(power.get(key), (int, float)):
            print(f"power-window: FAIL, {sys.argv[2]} sets no number for power.{key}")
            sys.exit(1)
    start, end = float(power["from_ns"]), float(power["to_ns"])
    text = open(sys.argv[3]).read()
    lines = [line for line in text.splitlines() if line.startswith("POWER-WINDOW")]
    if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text or len(lines) != 1:
        print(f"power-window: FAIL, {sys.argv[3]} holds no passing run with one window line")
        sys.exit(1)
    found = re.fullmatch(
        r"POWER-WINDOW first_accept_ns (\S+) first_event_ns (\S+) last_event_ns (\S+) accepted (\d+) events (\d+)",
        lines[0])
    if not found:
        print(f"power-window: FAIL, unparsed line: {lines[0]}")
        sys.exit(1)
    first, _, last = (float(found.group(i)) for i in (1, 2, 3))
    accepted, events = int(found.group(4)), int(found.group(5))
    if first < 0 or last < 0 or accepted == 0 or events == 0:
        print(f"power-window: FAIL, the run {' '.join(args)} shows no traffic")
        sys.exit(1)
    close = last + period
    print(f"power-window: {sys.argv[2]}: run {' '.join(args)}, core period {period} ns, "
          f"{accepted} messages accepted from {first:.3f} ns, {events} events up to {last:.3f} ns; "
          f"window {start:g} to {end:g} ns")
    faults = []
    if start > first:
        faults.append(f"opens at {start:g} ns, after the first accepted message at {first:.3f} ns")
    if end < close:
        faults.append(f"closes at {end:g} ns, before one period past the last event, {close:.3f} ns")
    if start < first - MARGIN_NS:
        faults.append(f"opens at {start:g} ns, more than {MARGIN_NS:g} ns before the traffic at {first:.3f} ns")
    if end > close + MARGIN_NS:
        faults.append(f"closes at {end:g} ns, more than {MARGIN_NS:g} ns after the traffic at {close:.3f} ns")
    for fault in faults:
        print(f"power-window: {sys.argv[2]}: the window {fault}")
    print(f"power-window: {sys.argv[2]}: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
