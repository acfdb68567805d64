#!/usr/bin/env python3
# Pin order of a LEF abstract

import argparse
import re
import sys
from decimal import Decimal

EDGES = ("west", "east", "south", "north")
SIGNAL_USES = {"SIGNAL", "CLOCK", "ANALOG", "RESET", "SCAN", "TIEOFF"}
COLUMNS = ("Pin", "Edge", "Order", "Layer", "Position (um)")
ROW = re.compile(r"^(\S+)\s+(west|east|south|north)\s+(\d+)\s+(\S+)\s+(-?\d+(?:\.\d+)?)$")


def fail(message):
    print(f"pin order: {message}")
    print("pin order: FAIL")
    sys.exit(1)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# read the outline and every signal pin's shapes
def read_lef(path):
    macros = []
    pins = {}
    pin = None
    section = None
    size = None
    origin = (Decimal(0), Decimal(0))
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            keyword = words[0]
            where = f"{path} line {number}"

            if section == "obstruction":
                if words == ["END"]:
                    section = None
                continue

            if section == "port":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4 or layer is None:
                        fail(f"cannot read the shape at {where}")
                    x0, y0, x1, y1 = (Decimal(value) for value in values)
                    pins[pin]["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif words == ["END"]:
                    section = "pin"
                else:
                    fail(f"cannot read '{line.strip()}' at {where}")
                continue

            if section == "pin":
                if keyword == "PORT":
                    section = "port"
                    layer = None
                elif keyword == "USE":
                    pins[pin]["use"] = words[1]
                elif keyword == "END" and len(words) > 1 and words[1] == pin:
                    section = "macro"
                elif keyword == "END":
                    fail(f"pin {pin} ends with '{line.strip()}' at {where}")
                continue

            if keyword == "MACRO":
                macros.append(words[1])
                section = "macro"
            elif section == "macro" and keyword == "SIZE":
                size = (Decimal(words[1]), Decimal(words[3]))
            elif section == "macro" and keyword == "ORIGIN":
                origin = (Decimal(words[1]), Decimal(words[2]))
            elif section == "macro" and keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    fail(f"pin {pin} appears twice, at {where}")
                pins[pin] = {"use": "SIGNAL", "shapes": []}
                section = "pin"
            elif section == "macro" and keyword == "OBS":
                section = "obstruction"

    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    if size is None:
        fail(f"{path} gives no size for {macros[0]}")
    return macros[0], size, origin, pins


# place each signal pin on an edge
def pin_table(size, origin, pins):
    width, height = size
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in SIGNAL_USES:
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        layers = "+".join(sorted({shape[0] for shape in pin["shapes"]}))
        x0 = min(shape[1] for shape in pin["shapes"]) + origin[0]
        y0 = min(shape[2] for shape in pin["shapes"]) + origin[1]
        x1 = max(shape[3] for shape in pin["shapes"]) + origin[0]
        y1 = max(shape[4] for shape in pin["shapes"]) + origin[1]
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(EDGES, key=lambda side: (gaps[side], EDGES.index(side)))
        if gaps[edge] != 0:
            fail(f"pin {name} does not reach the outline ({gaps[edge]} um from the {edge} edge)")
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        rows.append([name, edge, 0, layers, position])

    # Number the pins along each edge, west and east from the south, south and north from the west
    rows.sort(key=lambda row: (EDGES.index(row[1]), row[4], row[0]))
    for edge in EDGES:
        for order, row in enumerate((row for row in rows if row[1] == edge), 1):
            row[2] = order
    if not rows:
        fail("no signal pins")
    return rows


# write the table in reStructuredText
def write_table(path, lef_name, macro, rows):
    places = max(3, max(-row[4].normalize().as_tuple().exponent for row in rows))
    text = [COLUMNS] + [(row[0], row[1], str(row[2]), row[3], f"{row[4]:.{places}f}") for row in rows]
    widths = [max(len(line[column]) for line in text) for column in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells = [line[0].ljust(widths[0]), line[1].ljust(widths[1]), line[2].rjust(widths[2]),
                 line[3].ljust(widths[3]), line[4].rjust(widths[4])]
        return "  ".join(cells).rstrip()

    with open(path, "w") as table:
        table.write(f".. Generated by scripts/pin_order.py from {lef_name} ({macro}). Do not edit by hand.\n\n")
        table.write(rule + "\n" + format_line(text[0]) + "\n" + rule + "\n")
        for line in text[1:]:
            table.write(format_line(line) + "\n")
        table.write(rule + "\n")


# read a table written as above
def read_table(path):
    rows = {}
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table]
    rules = [index for index, line in enumerate(lines) if line.startswith("=")]
    if len(rules) != 3:
        fail(f"cannot find the table in {path}")
    for line in lines[rules[1] + 1:rules[2]]:
        match = ROW.match(line.strip())
        if not match:
            fail(f"cannot read '{line}' in {path}")
        name, edge, order, layer, position = match.groups()
        rows[name] = (edge, int(order), layer, Decimal(position))
    return rows


def main():
    parser = argparse.ArgumentParser(description="List the edge, order, layer and position of each pin of a LEF abstract.")
    parser.add_argument("lef", help="abstract of one block")
    parser.add_argument("--out", help="write the table here")
    parser.add_argument("--check", help="compare with this table and fail on any difference")
    arguments = parser.parse_args()

    print(f"pin order: reading {arguments.lef}")
    macro, size, origin, pins = read_lef(arguments.lef)
    rows = pin_table(size, origin, pins)
    counts = ", ".join(f"{sum(row[1] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"pin order: {macro} is {size[0]} by {size[1]} um with {len(rows)} signal pins, {counts}")

    if arguments.out:
        write_table(arguments.out, arguments.lef.rsplit("/", 1)[-1], macro, rows)
        print(f"pin order: wrote {arguments.out}")

    if arguments.check:
        print(f"pin order: comparing with {arguments.check}")
        expected = read_table(arguments.check)
        found = {row[0]: tuple(row[1:]) for row in rows}
        differences = 0
        for name in sorted(set(expected) | set(found), key=natural_key):
            if name not in found:
                print(f"pin order: {name} is missing")
            elif name not in expected:
                print(f"pin order: {name} is not in the table")
            elif found[name] != expected[name]:
                edge, order, layer, position = found[name]
                was_edge, was_order, was_layer, was_position = expected[name]
                print(f"pin order: {name} is {edge} {order} {layer} at {position} um, "
                      f"the table has {was_edge} {was_order} {was_layer} at {was_position} um")
            else:
                continue
            differences += 1
        if differences:
            print(f"pin order: {differences} of {len(expected)} pins differ")
            print("pin order: FAIL")
            return 1
        print(f"pin order: all {len(expected)} pins as in the table")
        print("pin order: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
