#!/usr/bin/env python3
# ECO cells by module

import csv
import sys


def read(path):
    with open(path) as table:
        return {row["module"]: (int(row["cells"]), int(row["flops"])) for row in csv.DictReader(table, delimiter="\t")}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_cell_count.py BASE.tsv ECO.tsv")
    base = read(sys.argv[1])
    eco = read(sys.argv[2])
    if not base or not eco:
        sys.exit("eco_cell_count: a table is empty")

    # list every module that either revision has, changed ones marked
    print(f"{'module':28} {'base':>8} {'eco':>8} {'change':>8} {'flops':>8}")
    for module in sorted(set(base) | set(eco)):
        before, before_flops = base.get(module, (0, 0))
        after, after_flops = eco.get(module, (0, 0))
        mark = "" if before == after else "  changed"
        print(f"{module:28} {before:8d} {after:8d} {after - before:+8d} {after_flops - before_flops:+8d}{mark}")


if __name__ == "__main__":
    main()
