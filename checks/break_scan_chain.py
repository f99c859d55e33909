#!/usr/bin/env python3
# Scan chain break

import argparse
import re
import sys


def fail(message):
    print(f"break_scan_chain: FAIL {message}")
    sys.exit(1)


def read_chain(path, chain):
    # Collect the chain's instances in shift order
    order = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(chain):
            order.append(fields[2])
    return order


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan input left open.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order file from scan stitching")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=9)
    arguments = parser.parse_args()

    order = read_chain(arguments.chains, arguments.chain)
    if len(order) < 2:
        fail(f"chain {arguments.chain} has {len(order)} flops in {arguments.chains}")
    position = len(order) // 2
    target = order[position]
    print(f"break_scan_chain: opening SI of chain {arguments.chain} position {position} ({target})")

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")

    # Find the instance by its plain or escaped name
    name = re.escape("\\" + target + " ") if re.search(r"[^\w]", target) else re.escape(target) + r"\s"
    matches = list(re.finditer(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {target} in {arguments.netlist}")
    start = matches[0].end()
    end = text.find(");", start)

    # Leave its scan input unconnected
    body, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        fail(f"{target} has {count} SI connections")
    try:
        with open(arguments.output, "w") as output:
            output.write(text[:start] + body + text[end:])
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error}")
    print(f"break_scan_chain: wrote {arguments.output}")


if __name__ == "__main__":
    main()
