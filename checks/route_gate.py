#!/usr/bin/env python3
"""Routed-design gate"""

import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 3:
        print("route-gate: usage: route_gate.py FINAL_REPORT PENDING")
        return 2
    report, pending = sys.argv[1], sys.argv[2]

    # Read the final report's figures
    patterns = {
        "route_setup": r"^worst slack max\s+(-?[0-9.]+)",
        "route_hold": r"^worst slack min\s+(-?[0-9.]+)",
        "route_drc": r"^routing violations\s+([0-9]+)",
    }
    figures = {}
    with open(report) as handle:
        text = handle.read()
    for key, pattern in patterns.items():
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            print(f"route-gate: {report} has no line for {key}")
            return 1
        figures[key] = float(found.group(1))
    print(f"route-gate: read {report}: setup {figures['route_setup']} ps, "
          f"hold {figures['route_hold']} ps, {int(figures['route_drc'])} router violations")

    # Hold each figure to its bound unless the pending list names it
    listed = read_pending(pending)
    misses = []
    for key in ("route_setup", "route_hold"):
        if figures[key] < 0:
            misses.append(key)
    if figures["route_drc"] > 0:
        misses.append("route_drc")
    unlisted = [key for key in misses if key not in listed]
    for key in misses:
        state = "listed in the pending list" if key in listed else "NOT listed"
        print(f"route-gate: {key} misses its bound, {state}")
    if unlisted:
        print("route-gate: FAIL")
        return 1
    print("route-gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
