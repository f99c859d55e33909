#!/usr/bin/env python3
# SLVT cell share

import argparse
import re
import sys

# Physical cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    print(f"slvt_share: reading {arguments.netlist}")

    # Count instances by flavour
    counts = {"R": 0, "L": 0, "SL": 0}
    other = {}
    physical = 0
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            other[master] = other.get(master, 0) + 1
    cells = sum(counts.values())
    if cells == 0:
        fail("no standard cells in the netlist")
    unknown = {master: count for master, count in other.items() if not master.startswith("fakeram7_")}
    if unknown:
        fail(f"cells of no known flavour: {', '.join(sorted(unknown)[:5])}")
    share = 100.0 * counts["SL"] / cells
    print(f"slvt_share: {cells} cells ({counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT), "
          f"{physical} physical cells and {sum(other.values())} macros left out")
    print(f"slvt_share: {share:.1f}% SLVT (limit {arguments.limit:.0f}%)")
    if share > arguments.limit:
        fail(f"{share:.1f}% of cells are SLVT")
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
