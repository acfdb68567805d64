#!/usr/bin/env python3
# ECO revision design file

import json
import sys
from pathlib import Path

AREAS = ("rtl", "model", "tb")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py SOURCE_DIR RUNS_FILE")
    source = Path(sys.argv[1])
    runs_file = Path(sys.argv[2])
    path = source / "design.json"
    design = json.loads(path.read_text())

    # point the copied sources into the folder
    def moved(name):
        return str(source / name) if name.split("/")[0] in AREAS else name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]

    # take the revision's bench runs
    runs = []
    for line in runs_file.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            runs.append(" ".join(line.split()))
    if not runs:
        sys.exit(f"eco_design: no bench runs in {runs_file}")
    if len(runs) > 12:
        sys.exit(f"eco_design: {len(runs)} bench runs in {runs_file}, at most 12")
    bench["plusargs"] = runs

    missing = [name for name in design["files"] + bench["files"] if not Path(name).is_file()]
    if missing:
        sys.exit("eco_design: missing " + " ".join(missing))
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {path} with {len(design['files'])} sources and {len(runs)} bench runs")


if __name__ == "__main__":
    main()
