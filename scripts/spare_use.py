#!/usr/bin/env python3
# Spare use of an ECO layout

import argparse
import shlex
import sys
from collections import Counter, defaultdict


# read a spare listing: name master group label x y clock region
def read_listing(path):
    spares = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = shlex.split(line.replace("{", '"').replace("}", '"'))
            if len(fields) < 8:
                sys.exit(f"spare use: cannot read line {number} of {path}: {line.strip()}")
            name, master, group, label, x, y, clock, region = fields[:8]
            spares[name] = {"master": master.replace("_ASAP7_75t_L", ""), "group": group, "label": label,
                            "clock": clock, "region": region}
    return spares


def table(title, rows, columns):
    print(f"{title}\n")
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(column).ljust(width) for column, width in zip(columns, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="spares that an ECO used, and those left, by region and type")
    parser.add_argument("base", help="the base layout's spares.txt")
    parser.add_argument("left", help="the ECO layout's spares.txt, the spares still unused")
    arguments = parser.parse_args()
    base = read_listing(arguments.base)
    left = read_listing(arguments.left)
    unknown = sorted(set(left) - set(base))
    if unknown:
        sys.exit(f"spare use: {len(unknown)} spares of the ECO are not in the base, such as {unknown[0]}")

    used = {name: spare for name, spare in base.items() if name not in left}
    print(f"spare use: {len(base)} spares in the base, {len(used)} used, {len(left)} left\n")

    # used spares by type and region
    by_region = defaultdict(Counter)
    for spare in used.values():
        by_region[spare["region"]][spare["master"]] += 1
    used_masters = sorted({spare["master"] for spare in used.values()})
    rows = []
    for region in sorted(by_region, key=lambda name: (name != "central band", name)):
        rows.append([region] + [by_region[region][master] or "" for master in used_masters]
                    + [sum(by_region[region].values())])
    rows.append(["all"] + [sum(by_region[region][master] for region in by_region) for master in used_masters]
                + [len(used)])
    table("Spares used, by region and type", rows, ["region"] + used_masters + ["all"])

    # spares left by region, with the flops of each clock
    clocks = sorted({spare["clock"] for spare in base.values() if spare["master"].startswith("SDF")})
    groups = defaultdict(set)
    flops = defaultdict(Counter)
    cells = Counter()
    ties = Counter()
    for spare in left.values():
        groups[spare["region"]].add(spare["group"])
        if spare["master"].startswith("TIE"):
            ties[spare["region"]] += 1
            continue
        cells[spare["region"]] += 1
        if spare["master"].startswith("SDF"):
            flops[spare["region"]][spare["clock"]] += 1
    whole = defaultdict(int)
    for region, names in groups.items():
        for group in names:
            if all(name in left for name, spare in base.items() if spare["group"] == group):
                whole[region] += 1
    rows = [[region, len(groups[region]), whole[region], cells[region]]
            + [flops[region][clock] for clock in clocks] + [ties[region]]
            for region in sorted(groups, key=lambda name: (name != "central band", name))]
    table("Spares left, by region", rows, ["region", "groups", "untouched groups", "cells"]
          + [f"flops on {clock}" for clock in clocks] + ["tie cells"])


if __name__ == "__main__":
    main()
