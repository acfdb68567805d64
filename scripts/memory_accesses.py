#!/usr/bin/env python3
# Memory accesses and the memory models' clock charge

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_window import load, workload

# The memories' Liberty charges 1.345 pJ on each rise and on each fall of a clock pin, whatever ce_in,
# wen_in or ren_in say, so a clock cycle costs twice that on every clock pin.
PICOJOULES_PER_TRANSITION = 1.345
TRANSITIONS_PER_CYCLE = 2

KINDS = {
    "head_table": ("head tables", "fakeram7_256x32"),
    "node_memory": ("node memories", "fakeram7_2048x39"),
    "queue_memory": ("queue memories", "fakeregfile_64x64"),
}
MONITOR = "scripts/memory_access_monitor.sv"


def fail(message):
    print(f"memory accesses: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"memory accesses: {message}", file=sys.stderr, flush=True)


# Write the simulator's file list and print the run's plusargs
def run(arguments):
    config = load(arguments.config)
    args, period = workload(config)
    if arguments.from_ns is not None or arguments.to_ns is not None:
        if arguments.from_ns is None or arguments.to_ns is None:
            fail("give both --from-ns and --to-ns")
        start, end = arguments.from_ns, arguments.to_ns
    else:
        power = config.get("power", {})
        for key in ("from_ns", "to_ns"):
            if not isinstance(power.get(key), (int, float)):
                fail(f"{arguments.config} sets no number for power.{key}")
        start, end = float(power["from_ns"]), float(power["to_ns"])
    if end <= start:
        fail(f"the window {start:g} to {end:g} ns is empty")

    design_path = config["design"]
    design = json.load(open(design_path))
    models = sorted(glob.glob(os.path.join(os.path.dirname(design_path), "rtl/models/*.v")))
    lines = ["-I" + name for name in design["bench"]["inc"]] + models + design["files"] + design["bench"]["files"]
    with open(arguments.filelist, "w") as handle:
        handle.write("\n".join(lines + [MONITOR]) + "\n")
    progress(f"{arguments.config}: core period {period} ns, window {start:g} to {end:g} ns")
    print(" ".join(args + [f"+memory_from_ns={start:g}", f"+memory_to_ns={end:g}"]))


# Read the monitor's lines from a passing run
def read_log(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = open(path).read().splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"{path} holds no passing bench run")
    window = None
    instances = []
    kinds = []
    for line in lines:
        if not line.startswith("MEMORY-ACCESSES"):
            continue
        found = re.fullmatch(r"MEMORY-ACCESSES window from_ns (\S+) to_ns (\S+) end_ns (\S+) core_edges (\d+)", line)
        if found:
            if window is not None:
                fail(f"{path} gives the window twice")
            window = tuple(float(found.group(index)) for index in (1, 2, 3)) + (int(found.group(4)),)
            continue
        found = re.fullmatch(r"MEMORY-ACCESSES instance (\S+) kind (\S+) pin (\S+) edges (\d+) reads (\d+) writes (\d+)",
                             line)
        if found:
            instances.append((found.group(1), found.group(2), found.group(3),
                              int(found.group(4)), int(found.group(5)), int(found.group(6))))
            continue
        found = re.fullmatch(r"MEMORY-ACCESSES kind (\S+) pin (\S+) instances (\d+) edges (\d+) reads (\d+) writes (\d+)",
                             line)
        if found:
            kinds.append((found.group(1), found.group(2), int(found.group(3)), int(found.group(4)),
                          int(found.group(5)), int(found.group(6))))
            continue
        fail(f"unparsed line in {path}: {line}")
    if window is None or not instances or not kinds:
        fail(f"{path} lacks the monitor's window, instance or kind lines")
    for kind, pin, *_ in kinds:
        if kind not in KINDS:
            fail(f"unknown memory kind {kind} in {path}")
    return window, instances, kinds


# Read the macros' power and the activity window of a sign-off run
def read_signoff(folder):
    table_path = os.path.join(folder, "power", "instances.tsv")
    command_path = os.path.join(folder, "activity", "run.log.cmd")
    report_path = os.path.join(folder, "report.json")
    for path in (table_path, command_path, report_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    power = defaultdict(lambda: [0, 0.0, 0.0])
    cells = {cell: kind for kind, (_, cell) in KINDS.items()}
    with open(table_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if number == 1:
                continue
            if len(words) != 6:
                fail(f"unparsed line {number} of {table_path}")
            if words[1] in cells:
                entry = power[cells[words[1]]]
                entry[0] += 1
                entry[1] += float(words[2]) * 1e3
                entry[2] += float(words[5]) * 1e3
    missing = [kind for kind in KINDS if kind not in power]
    if missing:
        fail(f"{table_path} has no {KINDS[missing[0]][1]}")
    command = open(command_path).read()
    start = re.findall(r"\+so_from_ns=(\S+)", command)
    end = re.findall(r"\+so_to_ns=(\S+)", command)
    report = json.load(open(report_path))
    workload_ns = report.get("figures", {}).get("workload_ns")
    if not isinstance(workload_ns, (int, float)):
        fail(f"{report_path} gives no workload_ns")
    if start and end:
        window = (float(start[0]), float(end[0]))
    elif not start and not end:
        window = (0.0, float(workload_ns))
    else:
        fail(f"{command_path} sets only one end of the window")
    return power, window


def milliwatts(transitions, window_ns):
    return transitions * PICOJOULES_PER_TRANSITION / window_ns


def table(headers, rows):
    cells = [[str(item) for item in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip() for row in cells]
    return "\n".join([rule, body[0], rule] + body[1:] + [rule])


# Turn the counted accesses into the model's present and gated clock charge
def estimate(arguments):
    (start, end, finish, core_edges), instances, kinds = read_log(arguments.log)
    stop = min(end, finish)
    window_ns = stop - start
    if window_ns <= 0.0:
        fail(f"the window {start:g} to {stop:g} ns of {arguments.log} is empty")
    title = arguments.title or f"Memory accesses, {start:g} to {stop:g} ns"
    out = [f"{title}\n{'~' * len(title)}"]

    signoff = None
    if arguments.signoff:
        power, signoff_window = read_signoff(arguments.signoff)
        if abs(signoff_window[0] - start) > 1.0 or abs(signoff_window[1] - stop) > 1.0:
            fail(f"{arguments.signoff} takes power over {signoff_window[0]:g} to {signoff_window[1]:g} ns, "
                 f"and the count covers {start:g} to {stop:g} ns")
        signoff = power

    # by memory kind and clock pin
    rows = []
    totals = defaultdict(lambda: [0.0, 0.0])
    for kind, pin, count, edges, reads, writes in kinds:
        accesses = reads + writes
        present = milliwatts(edges * TRANSITIONS_PER_CYCLE, window_ns)
        gated = milliwatts(accesses * TRANSITIONS_PER_CYCLE, window_ns)
        totals[kind][0] += present
        totals[kind][1] += gated
        duty = accesses / edges if edges else 0.0
        rows.append([KINDS[kind][0], pin, count, edges, reads, writes, f"{duty:.4f}",
                     f"{present:.3f}", f"{gated:.3f}", f"{present - gated:.3f}"])
    out.append(table(["Memory kind", "Pin", "Instances", "Edges", "Reads", "Writes", "Access share",
                      "Present mW", "Gated mW", "Saving mW"], rows))

    rows = []
    for kind, (present, gated) in totals.items():
        row = [KINDS[kind][0], f"{present:.3f}", f"{gated:.3f}", f"{present - gated:.3f}"]
        if signoff is not None:
            count, internal, total = signoff[kind]
            row += [f"{internal:.3f}", f"{total:.3f}"]
        rows.append(row)
    present = sum(value[0] for value in totals.values())
    gated = sum(value[1] for value in totals.values())
    row = ["all memories", f"{present:.3f}", f"{gated:.3f}", f"{present - gated:.3f}"]
    if signoff is not None:
        row += [f"{sum(value[1] for value in signoff.values()):.3f}", f"{sum(value[2] for value in signoff.values()):.3f}"]
    rows.append(row)
    headers = ["Memory kind", "Present mW", "Gated mW", "Saving mW"]
    if signoff is not None:
        headers += ["Sign-off internal mW", "Sign-off total mW"]
    out.append(table(headers, rows))

    text = (f"The counts come from an RTL run of the locked bench with the access monitor beside it, over "
            f"{start:g} to {stop:g} ns ({window_ns:g} ns, {core_edges} core clock edges). An edge counts when it "
            f"falls after the window opens and no later than it closes. A head table or node memory is accessed "
            f"at an edge where its wrapper's enable is high (a write when its write input is high too), and a "
            f"queue memory's write clock and read clock each at an edge where its own enable is high. The model "
            f"charges {PICOJOULES_PER_TRANSITION} pJ on each rise and each fall of every memory clock pin, so the "
            f"present charge is edges x {TRANSITIONS_PER_CYCLE} x {PICOJOULES_PER_TRANSITION} pJ over the window, "
            f"and with a gate on each clock pin, enabled by its own access, the charge would be accesses x "
            f"{TRANSITIONS_PER_CYCLE} x {PICOJOULES_PER_TRANSITION} pJ over the window. Both leave out the "
            f"macros' leakage and their pins' switching. Every figure is an estimate against the placeholder "
            f"model.")
    if signoff is not None:
        text += (f" The sign-off columns are the macros' internal and total power in instances.tsv of "
                 f"``{arguments.signoff}``, over the same window, without the stated macro power that "
                 f"report.json adds.")
    out.append(text)

    rows = [[instance, pin, edges, reads, writes] for instance, kind, pin, edges, reads, writes in instances]
    out.append(table(["Instance", "Pin", "Edges", "Reads", "Writes"], rows))
    print("\n\n".join(out) + "\n")
    progress(f"PASS, {sum(kind[3] for kind in kinds)} clock pin edges and "
             f"{sum(kind[4] + kind[5] for kind in kinds)} accesses in {arguments.log}")


def main():
    parser = argparse.ArgumentParser(description="Count memory accesses in a power window, and estimate the "
                                                 "memory models' clock charge with and without clock gates.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("run", help="write the simulator's file list and print the plusargs")
    command.add_argument("config", help="a sign-off configuration")
    command.add_argument("filelist", help="the file list to write")
    command.add_argument("--from-ns", type=float, help="another window's start")
    command.add_argument("--to-ns", type=float, help="another window's end")
    command = commands.add_parser("estimate", help="turn a run's counts into tables")
    command.add_argument("log", help="the simulator's log of a run with the monitor")
    command.add_argument("--signoff", help="a sign-off folder over the same window, to compare with")
    command.add_argument("--title", help="the tables' heading")
    arguments = parser.parse_args()
    if arguments.command == "run":
        run(arguments)
    else:
        estimate(arguments)


if __name__ == "__main__":
    main()
