#!/usr/bin/env python3
# Scan chain listing

import argparse
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
from spare_cells import find_spares, kit_lefs, port_bit, read_lef

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


# split the netlist into names, numbers and symbols
def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"scan chains: cannot read the netlist near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise SystemExit("scan chains: cannot read the end of the netlist")


# step through the tokens
class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise SystemExit(f"scan chains: expected {expected!r}, found {value!r} in the netlist")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return


# hold the top module's ports, cells and connections
class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.assigned_from = defaultdict(list)
        self.assign_driver = {}


# read one expression as its bits, most significant first
def bits_of(reader, netlist):
    value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(bits_of(reader, netlist))
            if reader.take() == "}":
                return bits
    kind = reader.items[reader.index][0]
    name = reader.take()
    if kind == "number":
        width = int(name.split("'")[0]) if "'" in name and name.split("'")[0] else 1
        return [f"const:{name}"] * width
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        low = high
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
        reader.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in netlist.ranges:
        high, low = netlist.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# read the top module
def read_netlist(path, top):
    with open(path) as handle:
        reader = Reader(handle.read())
    netlist = Netlist()

    # find the top module
    while True:
        if reader.peek() is None:
            raise SystemExit(f"scan chains: no module {top} in {path}")
        if reader.take() == "module" and reader.take() == top:
            break
    reader.skip_statement()

    while reader.peek() != "endmodule":
        keyword = reader.take()
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if reader.peek() == "[":
                reader.take("[")
                high = int(reader.take())
                reader.take(":")
                low = int(reader.take())
                reader.take("]")
                width = (high, low)
            while True:
                name = reader.take()
                if width is not None:
                    netlist.ranges[name] = width
                if keyword != "wire":
                    netlist.ports[name] = keyword
                if reader.take() == ";":
                    break
        elif keyword == "assign":
            left = bits_of(reader, netlist)
            reader.take("=")
            right = bits_of(reader, netlist)
            reader.take(";")
            if len(left) != len(right):
                raise SystemExit(f"scan chains: assign of unlike widths to {left[0]}")
            for target, source in zip(left, right):
                netlist.assigned_from[source].append(target)
                netlist.assign_driver[target] = source
        else:
            cell = keyword
            if reader.peek() == "#":
                reader.take("#")
                reader.skip_group("(", ")")
            instance = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                bits = [] if reader.peek() == ")" else bits_of(reader, netlist)
                reader.take(")")
                pins[pin] = bits
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            netlist.cells[instance] = cell
            netlist.pins[instance] = pins
            for pin, bits in pins.items():
                for net in bits:
                    netlist.loads[net].append((instance, pin))
    return netlist


# find the one net on a pin
def single(netlist, instance, pin):
    bits = netlist.pins[instance].get(pin, [])
    return bits[0] if len(bits) == 1 else None


def is_inverting_path_cell(cell):
    return bool(INVERTER.match(cell))


def is_path_cell(cell):
    return bool(BUFFER.match(cell) or INVERTER.match(cell))


# follow buffers, inverters and assigns to the scan inputs and scan outputs that a net reaches
def next_elements(netlist, net, inverted):
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and netlist.ports.get("scan_out") == "output":
            found.append(("port", current, parity))
        for target in netlist.assigned_from.get(current, []):
            pending.append((target, parity))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif pin == "A" and (is_path_cell(cell) or "scan_out_gate_" in instance):
                output = single(netlist, instance, "Y")
                if output is not None:
                    pending.append((output, parity ^ is_inverting_path_cell(cell)))
    return found


# trace clock pins back through buffers and clock gates to a port
def make_clock_finder(netlist):
    drivers = {}
    for instance, pins in netlist.pins.items():
        cell = netlist.cells[instance]
        if is_path_cell(cell):
            output, source = single(netlist, instance, "Y"), single(netlist, instance, "A")
        elif CLOCK_GATE.match(cell):
            output, source = single(netlist, instance, "GCLK"), single(netlist, instance, "CLK")
        else:
            continue
        if output is not None and source is not None:
            drivers[output] = source
    known = {}

    def clock_of(net):
        path = []
        while net is not None and net not in known:
            path.append(net)
            if netlist.ports.get(net.split("[")[0]) == "input":
                known[net] = net
                break
            net = drivers.get(net, netlist.assign_driver.get(net))
            if len(path) > 200:
                net = None
        result = known.get(net, "unknown") if net is not None else "unknown"
        for step in path:
            known[step] = result
        return result

    return clock_of


# walk one chain from scan_in to scan_out
def trace_chain(netlist, number, clock_of):
    start = f"scan_in[{number}]"
    chain = {"number": number, "in": start, "flops": [], "out": None, "inverted": False, "errors": []}
    if start not in netlist.loads and start not in netlist.assigned_from:
        chain["errors"].append(f"{start} drives nothing")
        return chain
    net, parity = start, False
    visited = set()
    while True:
        found = next_elements(netlist, net, parity)
        if not found:
            last = chain["flops"][-1][0] if chain["flops"] else start
            chain["errors"].append(f"broken after {last}: it reaches no scan input or scan_out")
            return chain
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            chain["errors"].append(f"forks at {net} into {names}")
            return chain
        kind, name, parity = found[0]
        if kind == "port":
            chain["out"] = name
            chain["inverted"] = parity
            if name != f"scan_out[{number}]":
                chain["errors"].append(f"ends on {name}")
            return chain
        if name in visited:
            chain["errors"].append(f"loops back to {name}")
            return chain
        visited.add(name)
        cell = netlist.cells[name]
        clock = single(netlist, name, "CLK")
        chain["flops"].append((name, cell, clock_of(clock) if clock else "unknown", parity))
        if "QN" in netlist.pins[name]:
            net, parity = single(netlist, name, "QN"), not parity
        else:
            net = single(netlist, name, "Q")
        if net is None:
            chain["errors"].append(f"{name} drives no net")
            return chain


def main():
    parser = argparse.ArgumentParser(description="List the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="margilan_sxe")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--listing", help="file for the full listing, flop by flop")
    parser.add_argument("--summary", help="file with one line per chain: number, length, inverted")
    parser.add_argument("--lef", action="append", help="cell LEF file, once a file (default: the kit's)")
    arguments = parser.parse_args()

    print(f"scan chains: reading {arguments.netlist}", flush=True)
    netlist = read_netlist(arguments.netlist, arguments.top)
    print(f"scan chains: {len(netlist.cells)} cells", flush=True)
    clock_of = make_clock_finder(netlist)

    # find the unused spares by their connections
    masters = read_lef(arguments.lef or kit_lefs())
    shared = {net for net in netlist.loads if port_bit(net, netlist.ports)}
    shared |= set(netlist.assigned_from) | set(netlist.assign_driver)
    spares, spare_ties = find_spares(netlist.cells, netlist.pins, masters, shared)
    print(f"scan chains: {len(spares)} unused spares and {len(spare_ties)} spare tie cells", flush=True)

    # trace every chain
    chains = [trace_chain(netlist, number, clock_of) for number in range(arguments.chains)]
    failures = 0
    for chain in chains:
        clocks = sorted({flop[2] for flop in chain["flops"]})
        chain["clock"] = clocks[0] if len(clocks) == 1 else "+".join(clocks) or "none"
        if len(clocks) > 1:
            chain["errors"].append(f"mixes clocks {', '.join(clocks)}")
        if not chain["flops"]:
            chain["errors"].append("holds no flop")
        state = "inverted" if chain["inverted"] else "not inverted"
        print(f"scan chains: chain {chain['number']:2d} {chain['in']} -> {chain['out']}, "
              f"{len(chain['flops'])} flops on {chain['clock']}, {state}")
        for error in chain["errors"]:
            print(f"scan chains: chain {chain['number']} {error}")
            failures += 1

    # account for every storage cell
    # An unused spare flop has D, SI and SE tied and QN open, so it belongs on no chain. A used one is design logic.
    chained = {flop[0] for chain in chains for flop in chain["flops"]}
    storage = {name: cell for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell)}
    spare_flops = [name for name in storage if name in spares]
    scan_flops = [name for name, cell in storage.items() if SCAN_FLOP.match(cell) and name not in spares]
    plain_flops = [name for name, cell in storage.items() if PLAIN_FLOP.match(cell) and name not in spares]
    left_out = [name for name in scan_flops if name not in chained]
    print(f"scan chains: {len(chained)} of {len(scan_flops)} scan flops on chains, {len(plain_flops)} flops without scan, "
          f"{len(spare_flops)} unused spare flops left out")
    for name in (left_out + plain_flops)[:20]:
        print(f"scan chains: not on a chain: {name} ({netlist.cells[name]})")
    failures += len(left_out) + len(plain_flops)

    # write the listing and the summary
    if arguments.listing:
        with open(arguments.listing, "w") as listing:
            for chain in chains:
                listing.write(f"chain {chain['number']} clock {chain['clock']} length {len(chain['flops'])} "
                              f"inverted {int(chain['inverted'])}\n")
                listing.write(f"  in {chain['in']}\n")
                for position, (name, cell, clock, parity) in enumerate(chain["flops"]):
                    listing.write(f"  {position} {name} {cell}\n")
                listing.write(f"  out {chain['out']}\n")
    if arguments.summary:
        with open(arguments.summary, "w") as summary:
            for chain in chains:
                summary.write(f"{chain['number']} {len(chain['flops'])} {int(chain['inverted'])}\n")

    if failures:
        print(f"scan chains: FAIL, {failures} faults")
        return 1
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
