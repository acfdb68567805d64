#!/usr/bin/env python3
# Setup paths by class

import argparse
import json
import re
import sys
from collections import OrderedDict

CLASSES = OrderedDict([
    ("ingress", "from an in_* port or into the ingress unit"),
    ("credit", "from a dst_credit port"),
    ("destination output", "into a dst_* or in_ready port"),
    ("reset", "from a reset port"),
    ("walk loop", "from a node memory back to its address"),
    ("scaler", "into the price scaler"),
    ("lane", "other lane logic"),
    ("crossbar", "into the crossbar"),
    ("queue", "into a destination queue"),
    ("host", "AHB slave, bridge and status"),
    ("other", "anything else"),
])


def classify(check):
    start = check["startpoint"]
    end = check["endpoint"]
    if start.startswith("in_") or end.startswith("u_ingress."):
        return "ingress"
    if start.startswith("dst_credit"):
        return "credit"
    if re.match(r"(dst_|in_ready)", end):
        return "destination output"
    if re.match(r"(core|fabric)_rst_n$", start):
        return "reset"
    if "u_node_ram" in start and "u_node_ram" in end:
        return "walk loop"
    if ".u_scaler." in end:
        return "scaler"
    if end.startswith("g_lane["):
        return "lane"
    if end.startswith("u_crossbar."):
        return "crossbar"
    if end.startswith("g_dest["):
        return "queue"
    if end.startswith("u_host") or start.startswith("ahb_") or end.startswith("ahb_"):
        return "host"
    return "other"


def is_hold_buffer(point):
    return point.get("instance", "").startswith("hold")


def shares(check):
    """Split a path into clock, hold buffers, wire and logic, in ps."""
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    points = check["source_path"]
    hold = wire = logic = 0.0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if before.get("instance") and before.get("instance") == after.get("instance"):
            if is_hold_buffer(after):
                hold += step
            else:
                logic += step
        else:
            wire += step
    # a port's input delay counts from the mean clock arrival, so it stands with the clock
    start_delay = points[0]["arrival"] - launch if points else 0.0
    return {
        "launch": launch * 1e12,
        "capture": capture * 1e12,
        "skew": (capture - launch + check.get("crpr", 0.0)) * 1e12,
        "start": start_delay * 1e12,
        "hold": hold * 1e12,
        "wire": wire * 1e12,
        "logic": logic * 1e12,
        "margin": check.get("margin", 0.0) * 1e12,
    }


def main():
    parser = argparse.ArgumentParser(description="Sort setup paths by class")
    parser.add_argument("paths", help="JSON from timing_paths.tcl")
    parser.add_argument("--limit", type=float, default=0.0, help="slack in ps below which an endpoint fails")
    parser.add_argument("--show", type=int, default=0, help="print this many worst paths of each class")
    args = parser.parse_args()

    try:
        checks = json.load(open(args.paths))["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"timing classes: FAIL, cannot read {args.paths}: {error}")
        return 1
    checks = [check for check in checks if check.get("type") in ("check", "output_delay", "path_delay")]
    print(f"timing classes: {len(checks)} endpoints in {args.paths}")

    by_class = OrderedDict((name, []) for name in CLASSES)
    for check in checks:
        by_class[classify(check)].append(check)

    header = f"{'class':<20}{'fail':>6}{'near':>6}{'worst':>9}{'TNS':>10}   worst path: launch capture start hold wire logic setup (ps)"
    print(header)
    for name, members in by_class.items():
        if not members:
            continue
        members.sort(key=lambda check: check["slack"])
        failing = [check for check in members if check["slack"] * 1e12 < args.limit]
        tns = sum(check["slack"] for check in failing) * 1e12
        worst = members[0]
        part = shares(worst)
        print(f"{name:<20}{len(failing):>6}{len(members) - len(failing):>6}{worst['slack'] * 1e12:>9.1f}{tns:>10.1f}"
              f"   {part['launch']:.0f} {part['capture']:.0f} {part['start']:.0f} {part['hold']:.0f}"
              f" {part['wire']:.0f} {part['logic']:.0f} {part['margin']:.0f}")
        for check in members[:args.show]:
            part = shares(check)
            print(f"    {check['slack'] * 1e12:7.1f}  {check['startpoint']} -> {check['endpoint']}"
                  f"  (hold {part['hold']:.0f}, wire {part['wire']:.0f}, logic {part['logic']:.0f}, skew {part['skew']:.0f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
