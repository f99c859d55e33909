#!/usr/bin/env python3
# Power by register group

import argparse
import re
import sys
from collections import defaultdict

# Register groups named in the plan, as release 1.2 and release 2.0 name their flops
GROUPS = [
    ("lane queue spare entries", re.compile(r"\.u_lane\.(spare\[|g_spare\[\d+\]\.g_half\[\d+\]\.stored)")),
    ("lane queue heads", re.compile(r"\.u_lane\.head_walk\[")),
    ("reorder buffer slots", re.compile(r"^u_rob\d\.(next_hop\[|status\[|g_slot\[\d+\]\.slot_(next_hop|status))")),
    ("bank access contexts", re.compile(r"\.u_bank\.access_context\[")),
    ("bypass stages", re.compile(r"^u_level\d\.(bypass_result\[|g_bypass_stage\[\d\]\.g_lane\[\d\]\.stored)")),
]
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
CLOCK_BUFFER = re.compile(r"^(clkbuf|sram_clock_|clkload)")
EMPTY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's power by instance into register groups.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.instances).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.instances}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("the header is not instance, cell, internal, switching, leakage, total")
    print(f"power_groups: reading {arguments.instances}, {len(lines) - 1} instances")

    # Sort each instance into one group
    power = defaultdict(float)
    count = defaultdict(int)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"line {number} has {len(fields)} fields")
        name, cell = fields[0], fields[1]
        try:
            total = float(fields[5])
        except ValueError:
            fail(f"line {number} has no number for its total")
        if EMPTY.match(cell):
            group = "fill, decap and taps"
        elif MACRO.match(cell):
            group = "SRAM macros"
        elif GATE.match(cell):
            group = "clock gates"
        elif CLOCK_BUFFER.match(name):
            group = "clock tree buffers"
        elif FLOP.match(cell):
            group = "other flops"
            for label, pattern in GROUPS:
                if pattern.search(name):
                    group = f"flops: {label}"
                    break
        else:
            group = "other cells"
        power[group] += total
        count[group] += 1

    # Report the groups in milliwatts
    for label, _ in GROUPS:
        if count[f"flops: {label}"] == 0:
            fail(f"no flop matched the group {label}")
    width = max(len(group) for group in power)
    for group in sorted(power, key=lambda key: -power[key]):
        print(f"power_groups: {group:<{width}} {count[group]:7d} cells {1000.0 * power[group]:9.3f} mW")
    print(f"power_groups: {'total':<{width}} {sum(count.values()):7d} cells {1000.0 * sum(power.values()):9.3f} mW")


if __name__ == "__main__":
    main()
