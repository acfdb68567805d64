#!/usr/bin/env python3
# Power breakdown of sign-off runs

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist
from spare_cells import kit_lefs, read_lef

MEMORIES = {
    "fakeram7_256x32": "head tables",
    "fakeram7_2048x39": "node memories",
    "fakeregfile_64x64": "queue memories",
}
MEMORY_CLOCK_PINS = ("clk", "wclk", "rclk")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CLOCK_PORTS = ("core_clk", "fabric_clk")

FLOP = re.compile(r"^(SDF[HL]|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
CELL_NAME = re.compile(r"^(?P<size>.+)_ASAP7_75t_(?P<flavour>L|SL|R)$")
HOLD = re.compile(r"^hold\d+$")

# unit of a cell by its hierarchical name, first match wins
UNIT_RULES = [
    (re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_scaler\."), "scaler"),
    (re.compile(r"^g_lane\[(\d+)\]\."), "walk"),
    (re.compile(r"^u_crossbar\."), "crossbar"),
    (re.compile(r"^g_dest\[(\d+)\]\."), "queue"),
    (re.compile(r"^u_ingress\."), "ingress"),
    (re.compile(r"^u_host_[a-z]+\."), "host"),
    (re.compile(r"^(u_core_reset_sync\.|u_fabric_reset_sync\.|dst_link_up\$)"), "resets"),
    (re.compile(r"^scan_(enable|out)_"), "scan"),
]

UNIT_ORDER = ["walk", "scaler", "crossbar", "queue", "ingress", "host", "resets", "scan"]
UNIT_TITLES = {
    "walk": "lane {} walk",
    "scaler": "lane {} scaler",
    "crossbar": "crossbar",
    "queue": "queue {} logic",
    "ingress": "ingress",
    "host": "host (AHB slave, bridge, registers)",
    "resets": "reset synchronizers and link state",
    "scan": "scan enable tree and scan outputs",
}
CLOCK_ROWS = [
    ("clock", "core"), ("clock", "memory"), ("clock", "fabric"), ("clock", "gates"), ("clock", "behind"),
]
CLOCK_TITLES = {
    "core": "clock tree, core_clk above the gates",
    "memory": "clock tree, memory clock buffers",
    "fabric": "clock tree, fabric_clk above the gates",
    "gates": "clock gates",
    "behind": "clock tree behind the gates",
}


def fail(message):
    print(f"power breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power breakdown: {message}", file=sys.stderr, flush=True)


def milli(watts):
    return watts * 1e3


def number(value, digits=3):
    return f"{value:.{digits}f}"


# Write a simple reStructuredText table
def table(headers, rows):
    cells = [[str(item) for item in row] for row in [headers] + rows]
    for row in cells:
        if len(row) != len(headers):
            fail(f"a table row has {len(row)} columns against {len(headers)}")
        for item in row:
            if item == "":
                fail("a table cell is empty")
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(item.ljust(width) for item, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, underline):
    return f"{text}\n{underline * len(text)}"


def unit_title(unit):
    kind, index = unit
    return UNIT_TITLES[kind].format(index)


def unit_sort_key(unit):
    kind, index = unit
    return (UNIT_ORDER.index(kind), index if index is not None else -1)


def unit_by_name(name):
    for pattern, kind in UNIT_RULES:
        found = pattern.match(name)
        if found:
            index = int(found.group(1)) if kind in ("walk", "scaler", "queue") else None
            return (kind, index)
    return None


# unit of a port bit, for cells that drive an output or are driven by an input
def unit_by_port(net):
    base = net.split("[")[0]
    index = int(net[len(base) + 1:-1]) if "[" in net else None
    if base in ("dst_valid", "dst_credit"):
        return ("queue", index)
    if base == "dst_data":
        return ("queue", index // 64)
    if base in ("in_valid", "in_ready", "in_data"):
        return ("ingress", None)
    if base.startswith("ahb_"):
        return ("host", None)
    if base in ("core_rst_n", "fabric_rst_n", "dst_link_up"):
        return ("resets", None)
    if base in ("scan_en", "scan_in", "scan_out"):
        return ("scan", None)
    return None


# Read the sign-off report's figures
def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    values = {}
    for key in wanted:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail(f"{path} gives no number for the figure {key}")
        values[key] = float(value)
    items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])}
    if "total" not in items:
        fail(f"{path} has no power item 'total', which names the workload run")
    found = re.search(r"on the run (.+?), mode (\S+), corner (\S+)", items["total"])
    if not found:
        fail(f"unparsed power item in {path}: {items['total']}")
    values["run"], values["mode"], values["corner"] = found.group(1), found.group(2), found.group(3)
    found = re.search(r"signs it off at (\S+) ns", items.get("period/core_clk", ""))
    if not found:
        fail(f"{path} has no power item that gives the core clock period")
    values["period_ns"] = float(found.group(1))
    drop = figures.get("ir_drop_pct")
    values["ir_drop_pct"] = float(drop) if isinstance(drop, (int, float)) and not isinstance(drop, bool) else None
    values["notes"] = report.get("checks", {}).get("power", {}).get("notes", [])
    values["name"] = report.get("name") or fail(f"{path} names no configuration")
    values["verdict"] = report.get("verdict", "none")
    return values


# Read the window of the activity run from its command line, and hold it to the power check's note
def read_window(folder, workload_ns, notes):
    path = os.path.join(folder, "activity", "run.log.cmd")
    if not os.path.isfile(path):
        fail(f"{path} is missing, so the activity window is unknown")
    command = open(path).read()
    start = re.findall(r"\+so_from_ns=(\S+)", command)
    end = re.findall(r"\+so_to_ns=(\S+)", command)
    if len(start) > 1 or len(end) > 1:
        fail(f"{path} sets the window more than once")
    try:
        start = float(start[0]) if start else None
        end = float(end[0]) if end else None
    except ValueError:
        fail(f"unparsed window in {path}")
    stated = [re.search(r"activity is counted from (\S+) to (\S+) ns", note) for note in notes]
    stated = [found for found in stated if found]
    if start is None and end is None:
        if stated:
            fail(f"the power check states a window, and {path} sets none")
        return 0.0, workload_ns, "whole run"
    if start is None or end is None:
        fail(f"{path} sets only one end of the window")
    if len(stated) != 1 or (float(stated[0].group(1)), float(stated[0].group(2))) != (start, end):
        fail(f"the power check's note does not state the window {start:g} to {end:g} ns of {path}")
    if abs((end - start) - workload_ns) > 1e-6:
        fail(f"report.json's workload_ns {workload_ns:g} is not the window's length, {end - start:g} ns")
    return start, end, "traffic window"


# Read power/instances.tsv
def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        first = next(reader, None)
        if first != header:
            fail(f"unparsed header in {path}: {first}")
        for number_, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"unparsed line {number_} of {path}: {row}")
            try:
                values = [float(item) for item in row[2:]]
            except ValueError:
                fail(f"unparsed number on line {number_} of {path}: {row}")
            if not all(math.isfinite(value) for value in values):
                fail(f"a number on line {number_} of {path} is not finite: {row}")
            if row[0] in rows:
                fail(f"{row[0]} stands twice in {path}")
            rows[row[0]] = (row[1], *values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


# Read the activity that sign-off annotated, for the named pins and ports
def read_activity(folder, wanted):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    line_pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    found = {}
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = line_pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed line {number_} of {path}: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in wanted:
                try:
                    found[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"unparsed activity on line {number_} of {path}")
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path} gives no activity for {len(missing)} pins, such as {missing[0]}")
    return found


class Design:
    def __init__(self, netlist_path, masters):
        progress(f"reading {netlist_path}")
        if not os.path.isfile(netlist_path):
            fail(f"{netlist_path} is missing")
        netlist = read_netlist(netlist_path, "margilan_sxe")
        self.netlist = netlist
        self.cells = netlist.cells
        unknown = sorted({cell for cell in self.cells.values() if cell not in masters})
        if unknown:
            fail(f"no LEF macro for {', '.join(unknown[:5])}")
        directions = {}
        for name, master in masters.items():
            for pin, (direction, use) in master.pins.items():
                directions[(name, re.sub(r"\[\d+\]$", "", pin))] = (direction, use)

        # split every connection into drivers and loads
        self.driver = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.load_pins = defaultdict(list)
        for instance, pins in netlist.pins.items():
            cell = self.cells[instance]
            for pin, nets in pins.items():
                direction, use = directions.get((cell, pin), (None, None))
                if direction is None:
                    fail(f"{cell} has no pin {pin} in its LEF ({instance})")
                for net in nets:
                    if net.startswith("const:"):
                        continue
                    if direction == "OUTPUT":
                        self.driver[net] = instance
                        self.outputs[instance].append(net)
                    elif direction == "INPUT":
                        self.inputs[instance].append(net)
                        self.load_pins[net].append((instance, pin))
        self.output_port_bits = set()
        for name, kind in netlist.ports.items():
            if kind != "output":
                continue
            if name in netlist.ranges:
                high, low = netlist.ranges[name]
                for index in range(min(high, low), max(high, low) + 1):
                    self.output_port_bits.add(f"{name}[{index}]")
            else:
                self.output_port_bits.add(name)

        self.trace_clocks()
        self.resolve_units()

    # Follow each clock port through buffers, inverters and gates to its sinks
    def trace_clocks(self):
        self.clock_cell = {}
        self.flop_clock = {}
        self.memory_clock = defaultdict(list)
        self.gate_flops = Counter()
        self.gate_upstream = {}
        self.stray_clock_loads = []
        for port in CLOCK_PORTS:
            if self.netlist.ports.get(port) != "input":
                fail(f"the netlist has no input port {port}")
            pending = [(port, None)]
            seen = set()
            while pending:
                net, gate = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in self.load_pins.get(net, []):
                    cell = self.cells[instance]
                    outputs = self.outputs.get(instance, [])
                    if CLOCK_GATE.match(cell) and pin == "CLK":
                        self.clock_cell[instance] = (port, "gate", gate)
                        self.gate_upstream[instance] = gate
                        pending.extend((output, instance) for output in outputs)
                    elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                        self.clock_cell[instance] = (port, "tree", gate)
                        pending.extend((output, gate) for output in outputs)
                    elif (FLOP.match(cell) or LATCH.match(cell)) and pin == "CLK":
                        self.flop_clock[instance] = (port, gate)
                        if gate is not None:
                            self.gate_flops[gate] += 1
                    elif cell in MEMORIES and pin in MEMORY_CLOCK_PINS:
                        self.memory_clock[instance].append((pin, port, gate))
                    else:
                        self.stray_clock_loads.append((instance, pin))
        if not self.clock_cell:
            fail("no clock buffer or gate was reached from the clock ports")

        # buffers that drive only memory clock pins
        self.memory_buffer = set()
        for instance, (port, kind, gate) in self.clock_cell.items():
            if kind != "tree" or gate is not None:
                continue
            loads = [load for net in self.outputs.get(instance, []) for load in self.load_pins.get(net, [])]
            if loads and all(self.cells[other] in MEMORIES and pin in MEMORY_CLOCK_PINS for other, pin in loads):
                self.memory_buffer.add(instance)

    # Give every cell a unit: by its name, else by the units of its loads, else of its drivers
    def resolve_units(self):
        unit = {}
        self.named = {}
        for instance in self.cells:
            found = unit_by_name(instance)
            if found is not None:
                unit[instance] = found
                self.named[instance] = found

        def votes_of_loads(instance):
            votes = Counter()
            for net in self.outputs.get(instance, []):
                if net in self.output_port_bits:
                    port_unit = unit_by_port(net)
                    if port_unit is not None:
                        votes[port_unit] += 1
                for other, _ in self.load_pins.get(net, []):
                    if unit.get(other) is not None:
                        votes[unit[other]] += 1
            return votes

        def pick(votes):
            if not votes:
                return None
            return sorted(votes.items(), key=lambda item: (-item[1], str(item[0])))[0][0]

        # by loads, deepest first, so that each cell sees its loads resolved
        visiting = set()
        for start in self.cells:
            if start in unit:
                continue
            stack = [(start, False)]
            while stack:
                instance, expanded = stack.pop()
                if instance in unit:
                    continue
                if not expanded:
                    if instance in visiting:
                        continue
                    visiting.add(instance)
                    stack.append((instance, True))
                    for net in self.outputs.get(instance, []):
                        for other, _ in self.load_pins.get(net, []):
                            if other not in unit and other not in visiting:
                                stack.append((other, False))
                else:
                    unit[instance] = pick(votes_of_loads(instance))
                    visiting.discard(instance)

        # by drivers, for cells whose loads gave nothing
        changed = True
        while changed:
            changed = False
            for instance in self.cells:
                if unit.get(instance) is not None:
                    continue
                votes = Counter()
                for net in self.inputs.get(instance, []):
                    if self.netlist.ports.get(net.split("[")[0]) == "input":
                        port_unit = unit_by_port(net)
                        if port_unit is not None:
                            votes[port_unit] += 1
                    other = self.driver.get(net)
                    if other is not None and unit.get(other) is not None:
                        votes[unit[other]] += 1
                chosen = pick(votes)
                if chosen is not None:
                    unit[instance] = chosen
                    changed = True
        self.unit = unit

    def row_of(self, instance):
        """Table row of a netlist cell, and whether its unit came from its connections."""
        cell = self.cells[instance]
        if cell in MEMORIES:
            return ("memory", cell), False
        if instance in self.clock_cell:
            port, kind, gate = self.clock_cell[instance]
            if kind == "gate":
                return ("clock", "gates"), False
            if gate is not None:
                return ("clock", "behind"), False
            if instance in self.memory_buffer:
                return ("clock", "memory"), False
            return ("clock", "core" if port == "core_clk" else "fabric"), False
        if HOLD.match(instance):
            return ("hold",), False
        if instance.startswith("spare_"):
            return ("spares",), False
        if instance in self.named:
            return ("unit", self.named[instance]), False
        if "." not in instance and self.unit.get(instance) is not None:
            return ("unit", self.unit[instance]), True
        return ("other",), False


def row_title(row):
    if row[0] == "unit":
        return unit_title(row[1])
    if row[0] == "clock":
        return CLOCK_TITLES[row[1]]
    if row[0] == "memory":
        return f"{MEMORIES[row[1]]} ({row[1]})"
    return {
        "hold": "hold buffers (hold*)",
        "spares": "spares (spare_*)",
        "physical": "fillers, decaps, taps and edge cells",
        "other": "other",
    }[row[0]]


def row_sort_key(row):
    order = ["unit", "clock", "hold", "spares", "memory", "physical", "other"]
    rank = order.index(row[0])
    if row[0] == "unit":
        return (rank, unit_sort_key(row[1]))
    if row[0] == "clock":
        return (rank, (CLOCK_ROWS.index(row), 0))
    if row[0] == "memory":
        return (rank, (list(MEMORIES).index(row[1]), 0))
    return (rank, (0, 0))


def size_and_flavour(cell):
    found = CELL_NAME.match(cell)
    if not found:
        fail(f"the cell {cell} has no threshold flavour suffix")
    return found.group("size"), found.group("flavour")


def sum_power(records):
    totals = [0.0, 0.0, 0.0, 0.0]
    for record in records:
        for index in range(4):
            totals[index] += record[index + 1]
    return totals


# Break down one sign-off run
def breakdown(folder, netlist_path, masters, designs):
    progress(f"reading {folder}")
    report = read_report(folder)
    start, end, window_kind = read_window(folder, report["workload_ns"], report["notes"])
    instances = read_instances(folder)
    if netlist_path not in designs:
        designs[netlist_path] = Design(netlist_path, masters)
    design = designs[netlist_path]
    out = []

    name = report["name"]
    period = report["period_ns"]
    title = f"{name} at {period:g} ns, {window_kind} ({start:g} to {end:g} ns)"
    out.append(heading(title, "-"))
    tag = f"{name}, {window_kind}"
    out.append(
        f"Sign-off folder ``{folder}`` (verdict {report['verdict']}), layout netlist ``{netlist_path}``. "
        f"Power is taken on the run {report['run']} in mode {report['mode']} at corner {report['corner']}, "
        f"over the {window_kind}, {start:g} to {end:g} ns ({end - start:g} ns, and report.json gives workload_ns "
        f"{report['workload_ns']:g}). The window is read from the command line of sign-off's activity run, "
        f"which sets none for a whole run, and held to the power check's note.")

    # netlist and table agree
    netlist_cells = design.cells
    missing = [instance for instance in netlist_cells if instance not in instances]
    if missing:
        fail(f"{len(missing)} cells of {netlist_path} are not in instances.tsv, such as {missing[0]}")
    for instance, record in instances.items():
        if instance in netlist_cells:
            if netlist_cells[instance] != record[0]:
                fail(f"{instance} is {netlist_cells[instance]} in the netlist and {record[0]} in instances.tsv")
        elif not PHYSICAL.match(record[0]):
            fail(f"{instance} ({record[0]}) of instances.tsv is not in {netlist_path}")

    # totals of the table
    standard = [record for instance, record in instances.items() if record[0] not in MEMORIES]
    macros = [record for instance, record in instances.items() if record[0] in MEMORIES]
    table_total = sum_power(instances.values())
    standard_total = sum_power(standard)
    macro_total = sum_power(macros)
    standard_cell_mw = report["power_mw"] - report["macro_power_mw"]

    # power by group
    out.append(heading(f"Power by group, {tag}", "~"))
    rows = [
        ["total", number(report["power_mw"]), "report.json power_mw"],
        ["internal", number(report["internal_power_mw"]), "report.json"],
        ["switching", number(report["switching_power_mw"]), "report.json"],
        ["leakage", number(report["leakage_power_mw"]), "report.json"],
        ["clock", number(report["clock_power_mw"]), "report.json"],
        ["sequential", number(report["sequential_power_mw"]), "report.json"],
        ["combinational", number(report["combinational_power_mw"]), "report.json"],
        ["macro", number(report["macro_power_mw"]), "report.json"],
        ["standard cells", number(standard_cell_mw), "report.json total less its macro figure"],
        ["standard cells, internal", number(milli(standard_total[0])), "instances.tsv"],
        ["standard cells, switching", number(milli(standard_total[1])), "instances.tsv"],
        ["standard cells, leakage", number(milli(standard_total[2])), "instances.tsv"],
        ["standard cells, total", number(milli(standard_total[3])), "instances.tsv"],
        ["macros, total", number(milli(macro_total[3])), "instances.tsv"],
        ["all instances, total", number(milli(table_total[3])), "instances.tsv"],
    ]
    out.append(table(["Group", "mW", "Source"], rows))
    macro_gap = report["macro_power_mw"] - milli(macro_total[3])
    parts = milli(table_total[0] + table_total[1] + table_total[2])
    out.append(
        f"The standard-cell figure is report.json's total less report.json's macro figure, "
        f"{number(standard_cell_mw)} mW. report.json's macro figure exceeds the macros' total in instances.tsv "
        f"by {number(macro_gap)} mW over {len(macros)} macros, which is the configuration's stated macro power "
        f"(power.macro_mw, added to each instance), so the macros' own Liberty power is "
        f"{number(milli(macro_total[3]))} mW. report.json's internal, switching and leakage figures add up to "
        f"{number(report['internal_power_mw'] + report['switching_power_mw'] + report['leakage_power_mw'])} mW, "
        f"against instances.tsv's {number(parts)} mW, and leave the stated macro power out. Its clock, "
        f"sequential and combinational figures add up to "
        f"{number(report['clock_power_mw'] + report['sequential_power_mw'] + report['combinational_power_mw'])} mW, "
        f"against {number(milli(standard_total[3]))} mW for the standard cells in instances.tsv.")

    # power by unit
    by_row = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    other_names = Counter()
    for instance, record in instances.items():
        if instance in netlist_cells:
            row, by_connection = design.row_of(instance)
        else:
            row, by_connection = ("physical",), False
        if row == ("other",):
            other_names[re.sub(r"\d+", "N", instance.split(".")[0])] += 1
        entry = by_row[row]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += record[index + 1]
        if by_connection:
            entry[5] += record[4]
    for row in [("physical",), ("other",)]:
        by_row.setdefault(row, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    unit_sum = [sum(entry[index] for entry in by_row.values()) for index in range(1, 5)]
    for index, label in enumerate(["internal", "switching", "leakage", "total"]):
        if not math.isclose(unit_sum[index], table_total[index], rel_tol=1e-9, abs_tol=1e-12):
            fail(f"the units' {label} power, {milli(unit_sum[index])} mW, is not instances.tsv's "
                 f"{milli(table_total[index])} mW")
    if sum(entry[0] for entry in by_row.values()) != len(instances):
        fail("the units do not hold every instance of instances.tsv")

    out.append(heading(f"Power by unit, {tag}", "~"))
    rows = []
    for row in sorted(by_row, key=row_sort_key):
        entry = by_row[row]
        share = 100.0 * entry[4] / standard_total[3] if row[0] != "memory" else None
        rows.append([row_title(row), entry[0], number(milli(entry[1])), number(milli(entry[2])),
                     number(milli(entry[3])), number(milli(entry[4])), number(milli(entry[5])),
                     f"{share:.1f}" if share is not None else "memory"])
    rows.append(["sum, equal to instances.tsv", len(instances), number(milli(unit_sum[0])),
                 number(milli(unit_sum[1])), number(milli(unit_sum[2])), number(milli(unit_sum[3])),
                 number(milli(sum(entry[5] for entry in by_row.values()))), "100.0"])
    out.append(table(["Unit", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                      "By connection mW", "% of std cells"], rows))
    note = ("A cell belongs to the unit of its hierarchical name (a lane's scaler is ``g_lane[N].u_lane.u_scaler``, "
            "its walk the rest of ``g_lane[N]``). Cells without one (synthesis's numbered cells and the repair, "
            "port and rebuffer cells of the layout) take the unit that most of their loads have, else that of their "
            "drivers, and the column 'By connection' gives their share of each row. The clock tree is traced in the "
            "netlist from the clock ports through buffers, inverters and gates, so a unit's row holds no clock gate "
            "or clock buffer. Hold buffers are the cells named hold*, and spares the cells named spare_*, used or "
            "not. The percentage is of the standard cells in instances.tsv.")
    if other_names:
        listed = ", ".join(f"{name} ({count})" for name, count in other_names.most_common(6))
        note += f" The row 'other' holds {listed}."
    else:
        note += " No cell is left in the row 'other'."
    out.append(note)

    # the same, with lanes and queues together
    groups = defaultdict(lambda: [0, 0.0])
    for row, entry in by_row.items():
        if row[0] == "unit":
            kind, index = row[1]
            key = {"walk": "walk, 8 lanes", "scaler": "scaler, 8 lanes", "queue": "queue logic, 8 queues"}.get(
                kind, unit_title(row[1]))
        elif row[0] == "clock":
            key = "clock tree and gates"
        else:
            key = row_title(row)
        groups[key][0] += entry[0]
        groups[key][1] += entry[4]
    order = ["walk, 8 lanes", "scaler, 8 lanes", "crossbar", "queue logic, 8 queues", "ingress",
             "host (AHB slave, bridge, registers)", "reset synchronizers and link state",
             "scan enable tree and scan outputs", "clock tree and gates", "hold buffers (hold*)", "spares (spare_*)"]
    order += [row_title(("memory", cell)) for cell in MEMORIES] + [row_title(("physical",)), row_title(("other",))]
    keys = [key for key in order if key in groups] + sorted(key for key in groups if key not in order)
    out.append(heading(f"Power by unit, lanes and queues together, {tag}", "~"))
    out.append(table(["Unit", "Cells", "Total mW"],
                     [[key, groups[key][0], number(milli(groups[key][1]))] for key in keys]))

    # leakage by flavour
    flavour_rows = defaultdict(lambda: [0, 0.0])
    for instance, record in instances.items():
        cell = record[0]
        if cell in MEMORIES:
            key = "macros"
        else:
            key = FLAVOURS[size_and_flavour(cell)[1]]
        if not PHYSICAL.match(cell):
            flavour_rows[key][0] += 1
        flavour_rows[key][1] += record[3]
    leakage_sum = sum(entry[1] for entry in flavour_rows.values())
    if not math.isclose(leakage_sum, table_total[2], rel_tol=1e-9, abs_tol=1e-12):
        fail("the leakage by flavour does not add up to instances.tsv's")
    out.append(heading(f"Leakage by threshold flavour, {tag}", "~"))
    rows = []
    for key in ["LVT", "SLVT", "RVT", "macros"]:
        if key not in flavour_rows:
            continue
        count, leakage = flavour_rows[key]
        share = f"{100.0 * leakage / standard_total[2]:.1f}" if key != "macros" else "memory"
        rows.append([key, count, number(milli(leakage), 4), share])
    rows.append(["standard cells", sum(flavour_rows[key][0] for key in flavour_rows if key != "macros"),
                 number(milli(standard_total[2]), 4), "100.0"])
    out.append(table(["Flavour", "Cells", "Leakage mW", "% of std-cell leakage"], rows))
    out.append("The flavour is the cell name's suffix (_L, _SL, _R). Cell counts leave out fillers, decaps and "
               "taps, whose power instances.tsv gives as zero.")

    # clock gating
    gates = [instance for instance, (port, kind, gate) in design.clock_cell.items() if kind == "gate"]
    wanted = {f"{gate}.{pin}" for gate in gates for pin in ("CLK", "GCLK", "ENA")} | set(CLOCK_PORTS)
    activity = read_activity(folder, wanted)
    duty = {}
    enable_high = {}
    for gate in gates:
        clock_rate = activity[f"{gate}.CLK"][0]
        if clock_rate <= 0.0:
            fail(f"the clock gate {gate} sees no clock edge in the window")
        duty[gate] = activity[f"{gate}.GCLK"][0] / clock_rate
        enable_high[gate] = activity[f"{gate}.ENA"][1]

    flops = {instance: value for instance, value in design.flop_clock.items()
             if FLOP.match(design.cells[instance]) and not instance.startswith("spare_")}
    spare_flops = [instance for instance in design.flop_clock
                   if FLOP.match(design.cells[instance]) and instance.startswith("spare_")]
    all_flops = [instance for instance, cell in design.cells.items() if FLOP.match(cell)]
    unclocked = [instance for instance in all_flops if instance not in design.flop_clock]
    if unclocked:
        fail(f"{len(unclocked)} flops are reached from no clock port, such as {unclocked[0]}")
    latches = [instance for instance, cell in design.cells.items() if LATCH.match(cell)]

    def gate_rows(key_of):
        table_rows = defaultdict(lambda: {"flops": 0, "gated": 0, "gates": [], "weighted": 0.0})
        for instance, (port, gate) in flops.items():
            entry = table_rows[key_of(instance, port)]
            entry["flops"] += 1
            if gate is not None:
                entry["gated"] += 1
        for gate in gates:
            port = design.clock_cell[gate][0]
            table_rows[key_of(gate, port)]["gates"].append(gate)
        return table_rows

    def duty_cells(entry):
        members = entry["gates"]
        if not members:
            return ["no gate", "no gate", "no gate"]
        weights = sum(design.gate_flops[gate] for gate in members)
        mean = sum(duty[gate] for gate in members) / len(members)
        weighted = (sum(duty[gate] * design.gate_flops[gate] for gate in members) / weights
                    if weights else None)
        high = sum(enable_high[gate] for gate in members) / len(members)
        return [f"{mean:.3f}", f"{weighted:.3f}" if weighted is not None else "no flop behind", f"{high:.3f}"]

    out.append(heading(f"Clock gating, {tag}", "~"))
    by_clock = gate_rows(lambda instance, port: port)
    rows = []
    for port in CLOCK_PORTS:
        entry = by_clock.get(port)
        if entry is None:
            continue
        share = 100.0 * entry["gated"] / entry["flops"] if entry["flops"] else 0.0
        rows.append([port, entry["flops"], entry["gated"], f"{share:.1f}", len(entry["gates"])] + duty_cells(entry))
    total_gated = sum(1 for port, gate in flops.values() if gate is not None)
    rows.append(["both", len(flops), total_gated, f"{100.0 * total_gated / len(flops):.1f}", len(gates)]
                + duty_cells({"gates": gates}))
    headers = ["Clock", "Flops", "Behind a gate", "% behind", "Gates", "Mean duty", "Flop-weighted duty",
               "Mean ENA high"]
    out.append(table(headers, rows))

    def unit_of_gated(instance, port):
        unit = design.unit.get(instance)
        return unit_title(unit) if unit is not None else "no unit"

    by_unit = gate_rows(unit_of_gated)
    unit_keys = {}
    for instance in list(flops) + gates:
        unit = design.unit.get(instance)
        unit_keys[unit_title(unit) if unit is not None else "no unit"] = (
            unit_sort_key(unit) if unit is not None else (99, 0))
    rows = []
    for key in sorted(by_unit, key=lambda item: unit_keys[item]):
        entry = by_unit[key]
        share = f"{100.0 * entry['gated'] / entry['flops']:.1f}" if entry["flops"] else "no flop"
        rows.append([key, entry["flops"], entry["gated"], share, len(entry["gates"])] + duty_cells(entry))
    out.append(table(["Unit"] + headers[1:], rows))
    nested = sum(1 for gate in gates if design.gate_upstream.get(gate) is not None)
    out.append(
        f"A flop is behind a gate when its clock pin is reached from the gate's output (an ICG cell) through "
        f"buffers and inverters only, as traced in the netlist from the clock ports. The {len(spare_flops)} spare "
        f"flops are left out, and the netlist has {len(latches)} latches. A gate's enable duty is the toggle rate of its "
        f"GCLK pin divided by that of its CLK pin, both from the per-pin activity (toggle rate and fraction of "
        f"time high) that sign-off annotated for power over the {window_kind}, so it is the "
        f"share of clock pulses that the gate passes. The flop-weighted duty weighs each gate by the flops behind "
        f"it, and 'Mean ENA high' is the mean fraction of time that the enable pins are high, for comparison. "
        f"A gate's unit is that of its name, or else that of most of its flops. Of the gates, {nested} stand "
        f"behind another gate. The activity gives core_clk {activity['core_clk'][0]:.4g} toggles per second.")
    if design.stray_clock_loads:
        names = ", ".join(f"{instance}/{pin}" for instance, pin in design.stray_clock_loads[:4])
        out.append(f"The clock nets also reach {len(design.stray_clock_loads)} pins that are not clock pins, "
                   f"such as {names}.")

    # hold buffers
    hold = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, record in instances.items():
        if instance in netlist_cells and design.row_of(instance)[0] == ("hold",):
            size, flavour = size_and_flavour(record[0])
            entry = hold[(size, FLAVOURS[flavour])]
            entry[0] += 1
            entry[1] += record[4]
            entry[2] += record[3]
    out.append(heading(f"Hold buffers, {tag}", "~"))
    rows = [[size, flavour, entry[0], number(milli(entry[1])), number(milli(entry[2]), 4)]
            for (size, flavour), entry in sorted(hold.items())]
    rows.append(["all", "all", sum(entry[0] for entry in hold.values()),
                 number(milli(sum(entry[1] for entry in hold.values()))),
                 number(milli(sum(entry[2] for entry in hold.values())), 4)])
    out.append(table(["Size", "Flavour", "Count", "Total mW", "Leakage mW"], rows))

    # clock tree by size
    tree = defaultdict(lambda: [0, 0.0])
    for instance, (port, kind, gate) in design.clock_cell.items():
        row, _ = design.row_of(instance)
        size, flavour = size_and_flavour(design.cells[instance])
        entry = tree[(CLOCK_ROWS.index(row), CLOCK_TITLES[row[1]], size, FLAVOURS[flavour])]
        entry[0] += 1
        entry[1] += instances[instance][4]
    out.append(heading(f"Clock tree by cell size, {tag}", "~"))
    rows = [[part, size, flavour, entry[0], number(milli(entry[1]))]
            for (_, part, size, flavour), entry in sorted(tree.items())]
    rows.append(["whole tree and gates", "all", "all", sum(entry[0] for entry in tree.values()),
                 number(milli(sum(entry[1] for entry in tree.values())))])
    out.append(table(["Part", "Size", "Flavour", "Count", "Total mW"], rows))
    tree_total = milli(sum(entry[1] for entry in tree.values()))
    out.append(f"The tree and gates take {number(tree_total)} mW, against report.json's clock figure of "
               f"{number(report['clock_power_mw'])} mW. "
               f"The memory clock buffers are buffers above the gates that drive memory clock pins only. "
               f"{sum(len(pins) for pins in design.memory_clock.values())} memory clock pins are reached, "
               f"{sum(1 for pins in design.memory_clock.values() for pin in pins if pin[2] is not None)} of them "
               f"through a gate.")
    summary = [name, f"{period:g}", f"{window_kind}, {start:g} to {end:g}", number(report["power_mw"]),
               number(report["macro_power_mw"]), number(standard_cell_mw), number(milli(standard_total[2]), 4),
               number(tree_total), number(milli(sum(entry[1] for entry in hold.values()))),
               f"{100.0 * total_gated / len(flops):.1f}", f"{sum(duty.values()) / len(duty):.3f}",
               f"{report['ir_drop_pct']:.2f}" if report["ir_drop_pct"] is not None else "not run"]
    by_unit_mw = {row_title(row) if row[0] != "unit" else None: milli(entry[4]) for row, entry in by_row.items()}
    by_unit_mw.pop(None, None)
    by_unit_mw.update({key: milli(value[1]) for key, value in groups.items()})
    by_unit_mw["standard cells"] = standard_cell_mw
    label = f"{name}, {'window' if window_kind == 'traffic window' else 'whole run'}"
    return "\n\n".join(block.strip("\n") for block in out if block.strip()) + "\n\n", summary, (label, by_unit_mw)


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by group, unit, flavour and clock gating, "
                                                 "as reStructuredText tables.")
    parser.add_argument("runs", nargs="+", metavar="FOLDER NETLIST",
                        help="a sign-off output folder and the routed netlist of the layout that it judged, "
                             "for each run")
    arguments = parser.parse_args()
    if len(arguments.runs) % 2:
        fail("give a netlist after each sign-off folder")
    masters = read_lef(kit_lefs())
    pairs = list(zip(arguments.runs[0::2], arguments.runs[1::2]))
    for folder, netlist in pairs:
        if not os.path.isdir(folder):
            fail(f"{folder} is not a folder")
    designs = {}
    summaries = []
    unit_columns = []
    for folder, netlist in pairs:
        text, summary, units = breakdown(folder, netlist, masters, designs)
        summaries.append(summary)
        unit_columns.append(units)
        sys.stdout.write(text)
        sys.stdout.flush()
    if len(summaries) > 1:
        print(heading("Summary", "-") + "\n")
        print(table(["Configuration", "Period ns", "Window ns", "Total mW", "Macro mW", "Std cells mW",
                     "Std leakage mW", "Clock tree mW", "Hold buffers mW", "% flops gated", "Mean duty", "Drop %"],
                    summaries))
        print("Standard cells are report.json's total less its macro figure. Clock tree is the tree and gates "
              "traced in the netlist. Mean duty is the gates' mean enable duty in the window. Drop is report.json's "
              "static drop at that power, the worse rail.\n")
        rows_wanted = ["walk, 8 lanes", "scaler, 8 lanes", "crossbar", "queue logic, 8 queues", "ingress",
                       "host (AHB slave, bridge, registers)"] + [CLOCK_TITLES[part] for _, part in CLOCK_ROWS] + [
                       "hold buffers (hold*)", "spares (spare_*)", "standard cells"]
        rows = []
        for key in rows_wanted:
            rows.append([key] + [number(units[key]) if key in units else "none" for _, units in unit_columns])
        rest = [label_units[1]["standard cells"] - sum(label_units[1].get(key, 0.0) for key in rows_wanted[:-1])
                for label_units in unit_columns]
        rows.insert(-1, ["resets, scan and the rest"] + [number(value) for value in rest])
        print(heading("Standard-cell power by unit, mW", "-") + "\n")
        print(table(["Unit"] + [label for label, _ in unit_columns], rows))
    progress(f"PASS, {len(pairs)} {'run' if len(pairs) == 1 else 'runs'} broken down")


if __name__ == "__main__":
    main()
