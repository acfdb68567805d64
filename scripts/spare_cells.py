# Spare cell rule for netlists read as text

import argparse
import glob
import os
import re
import sys
from collections import defaultdict


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}

    def is_tie(self):
        return self.kind in ("CORE TIEHIGH", "CORE TIELOW")

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction in ("INPUT", "INOUT") and use in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction in ("OUTPUT", "INOUT") and use in ("SIGNAL", "CLOCK")]

    def is_clock(self, pin):
        return self.pins.get(pin, ("", ""))[1] == "CLOCK"


# Find the kit's cell and macro LEFs when no list is given
def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("spare cells: FLOW_HOME is not set, so the kit's LEF files cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(folder, "fake*.lef")))
    if not paths:
        raise SystemExit(f"spare cells: no cell LEF files in {folder}")
    return paths


# Read each macro's class and each pin's direction and use
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ("", "SIGNAL")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin] = (words[1], master.pins[pin][1])
                elif pin is not None and words[0] == "USE":
                    master.pins[pin] = (master.pins[pin][0], words[1])
    if not masters:
        raise SystemExit("spare cells: the LEF files hold no macros")
    return masters


def port_bit(name, ports):
    return re.sub(r"\[\d+\]$", "", name) in ports


# Read the names in the listing written when the spares were made, from
# SPARE_LISTING when no path is given
def read_listing(path=None):
    path = path or os.environ.get("SPARE_LISTING")
    if not path:
        raise SystemExit("spare cells: no spare listing given (SPARE_LISTING), "
                         "so unused spares cannot be told from design logic")
    try:
        with open(path) as listing:
            names = {line.split()[0] for line in listing if line.strip()}
    except OSError as error:
        raise SystemExit(f"spare cells: cannot read the spare listing: {error}")
    print(f"spare cells: {len(names)} cells listed in {path}", flush=True)
    return names


# Find the unused spares and spare tie cells: cells of the spare listing
# whose connections show them unused. A cell that the listing does not name
# is design logic, even with its inputs tied and its output open.
# A net in shared meets a port or an assign. It never counts as a tie net,
# and on an output it counts as a load, so such a spare is taken as used.
def find_spares(cells, pins, masters, shared, listed=None):
    unknown = sorted({cell for cell in cells.values() if cell not in masters})
    if unknown:
        raise SystemExit(f"spare cells: no LEF macro for {', '.join(unknown[:5])}")
    if listed is None:
        listed = read_listing()
    missing = sorted(listed - set(cells))
    if missing:
        raise SystemExit(f"spare cells: {len(missing)} cells of the spare listing are not in the netlist, "
                         f"such as {missing[0]}")

    on_net = defaultdict(list)
    for instance, connections in pins.items():
        for pin, nets in connections.items():
            for net in nets:
                on_net[net].append((instance, pin))

    def driven_by_tie(net):
        if net in shared:
            return False
        drivers = [instance for instance, pin in on_net.get(net, [])
                   if pin in masters[cells[instance]].outputs()]
        return bool(drivers) and all(masters[cells[instance]].is_tie() for instance in drivers)

    def single_net(instance, pin):
        nets = pins[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # unused spares
    unused = set()
    for instance, cell in cells.items():
        master = masters[cell]
        if master.kind != "CORE" or instance not in listed:
            continue
        loaded = False
        for pin in master.outputs():
            net = single_net(instance, pin)
            if net is not None and (net in shared or len(on_net[net]) > 1):
                loaded = True
        if loaded:
            continue
        inputs = [pin for pin in master.inputs() if not master.is_clock(pin)]
        if inputs and all(driven_by_tie(single_net(instance, pin)) for pin in inputs):
            unused.add(instance)

    # tie cells whose every load is an unused spare
    ties = set()
    for instance, cell in cells.items():
        master = masters[cell]
        if not master.is_tie() or instance not in listed:
            continue
        nets = [single_net(instance, pin) for pin in master.outputs()]
        nets = [net for net in nets if net is not None]
        if any(net in shared for net in nets):
            continue
        loads = [other for net in nets for other, pin in on_net[net] if other != instance]
        if all(other in unused for other in loads):
            ties.add(instance)
    return unused, ties


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


# Give the modules of the named cells that a flop's data input comes from and
# its output reaches, through gates, buffers and spares, which carry no module
# path. Scan and clock pins are left out, since the chain runs past any flop.
def neighbour_modules(netlist, masters, instance, limit=20000):
    def pins_of(name, direction):
        master = masters[netlist.cells[name]]
        found = []
        for pin, nets in netlist.pins[name].items():
            pin_direction, use = master.pins.get(pin, ("", ""))
            if pin_direction == direction and use == "SIGNAL" and pin not in ("SI", "SE"):
                found.extend(nets)
        return found

    modules = set()
    for direction, onward in (("INPUT", "INPUT"), ("OUTPUT", "OUTPUT")):
        pending = list(pins_of(instance, direction))
        seen_nets = set()
        seen_cells = {instance}
        while pending and len(seen_cells) < limit:
            net = pending.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            if direction == "INPUT" and net in netlist.assign_driver:
                pending.append(netlist.assign_driver[net])
            if direction == "OUTPUT":
                pending.extend(netlist.assigned_from.get(net, []))
            for other, pin in netlist.loads.get(net, []):
                master = masters[netlist.cells[other]]
                pin_direction, use = master.pins.get(pin, ("", ""))
                wanted = "OUTPUT" if direction == "INPUT" else "INPUT"
                if other in seen_cells or pin_direction != wanted or use != "SIGNAL" or pin in ("SI", "SE"):
                    continue
                seen_cells.add(other)
                if "." in other:
                    modules.add(module_of(other))
                else:
                    pending.extend(pins_of(other, onward))
    return modules


def read_map(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise SystemExit(f"spare map: line {number} of {path} is not 'instance register'")
            entries.append((number, words[0], words[1]))
    return entries


# Check a register map of an ECO layout against the base's spares, before
# any proof: every mapped instance is a spare flop of the base that the layout
# uses, every used spare flop is mapped, and the module of each register has
# a named cell beside the flop
def check_register_map(arguments):
    sys.dont_write_bytecode = True
    from scan_chains import read_netlist

    masters = read_lef(kit_lefs())
    listed = read_listing(arguments.listing)

    def spares_of(path):
        print(f"spare map: reading {path}", flush=True)
        netlist = read_netlist(path, arguments.top)
        shared = {net for net in netlist.loads if port_bit(net, netlist.ports)}
        shared |= set(netlist.assigned_from) | set(netlist.assign_driver)
        unused, _ = find_spares(netlist.cells, netlist.pins, masters, shared, listed)
        return netlist, unused

    def is_flop(cell):
        return any(use == "CLOCK" for _, use in masters[cell].pins.values())

    base, base_unused = spares_of(arguments.base)
    layout, layout_unused = spares_of(arguments.netlist)
    spare_flops = {name for name in base_unused if is_flop(base.cells[name])}
    used = {name for name in spare_flops if name in layout.cells and name not in layout_unused}
    print(f"spare map: {len(spare_flops)} spare flops in the base, {len(used)} used in the layout", flush=True)

    faults = []
    mapped = {}
    for number, instance, register in read_map(arguments.map):
        if instance in mapped:
            faults.append(f"line {number}: {instance} is mapped twice")
        mapped[instance] = register
        if instance not in spare_flops:
            faults.append(f"line {number}: {instance} is not a spare flop of the base")
        elif instance not in used:
            faults.append(f"line {number}: {instance} is a spare flop that the layout leaves unused")
        else:
            module = module_of(register)
            neighbours = neighbour_modules(layout, masters, instance)
            if module and not any(name == module or name.startswith(module + ".") for name in neighbours):
                faults.append(f"line {number}: {instance} stands for {register}, but the cells beside it belong "
                              f"to {', '.join(sorted(neighbours)[:3]) or 'no module'}")
    for name in sorted(used - set(mapped)):
        faults.append(f"{name} is a used spare flop with no register in the map")

    for fault in faults:
        print(f"spare map: {fault}")
    if faults:
        print(f"spare map: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {arguments.map}")
        return 1
    print(f"spare map: PASS, {len(mapped)} used spare flops mapped, each beside its register's module")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Check an ECO layout's register map against the base's spares.")
    parser.add_argument("netlist", help="the ECO layout's netlist")
    parser.add_argument("--map", required=True, help="the map, one line 'instance register' per used spare flop")
    parser.add_argument("--base", required=True, help="the base layout's netlist")
    parser.add_argument("--listing", required=True, help="the base's spare listing")
    parser.add_argument("--top", default="margilan_sxe")
    sys.exit(check_register_map(parser.parse_args()))
