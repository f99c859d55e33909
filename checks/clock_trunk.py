#!/usr/bin/env python3
# Clock trunk layer share

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)")
TRUNK_LAYERS = ("M6", "M7")


def fail(message):
    print(f"clock_trunk: FAIL {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def read_nets(text):
    # Return each net's connections and its wire length by layer, in DEF units
    nets = {}
    for statement in statements(section(text, "NETS")):
        head, _, routing = statement.partition("+")
        words = head.split()
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        lengths = defaultdict(int)
        routed = False
        for part in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\bROUTED\b", "+" + routing)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                    routed = True
                last = (x, y)
        nets[name] = (connections, lengths, routed)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Share of clock trunk wire on M6 and M7 in a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--clocks", default="clk,pclk", help="clock ports, comma separated")
    parser.add_argument("--target", type=float, default=90.0, help="least share in percent")
    arguments = parser.parse_args()

    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail("no UNITS in the DEF")
    units = int(units.group(1))
    print(f"clock_trunk: reading {arguments.def_file}")

    # Read cells and nets
    masters = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        masters[words[1]] = words[2]
    nets = read_nets(text)
    net_of = {}
    for name, (connections, _, _) in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = name
    print(f"clock_trunk: {len(masters)} components, {len(nets)} nets")

    # Walk each tree from its port
    # A net that reaches any pin other than a tree buffer's input is a leaf net; clock gates pass their branch on.
    total = defaultdict(int)
    trunk_count = 0
    for clock in arguments.clocks.split(","):
        start = net_of.get(("PIN", clock))
        if start is None:
            fail(f"no net on the port {clock}")
        queue = [start]
        seen = set()
        trunk = []
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            leaf = False
            for instance, pin in nets[name][0]:
                if instance == "PIN":
                    continue
                master = masters.get(instance, "")
                if BUFFER.match(master) and pin == "A":
                    if (instance, "Y") in net_of:
                        queue.append(net_of[(instance, "Y")])
                    continue
                if BUFFER.match(master) and pin == "Y":
                    continue
                if master.startswith("ICG") and pin == "GCLK":
                    continue
                leaf = True
                if master.startswith("ICG") and pin == "CLK" and (instance, "GCLK") in net_of:
                    queue.append(net_of[(instance, "GCLK")])
            if not leaf:
                trunk.append(name)
        unrouted = [name for name in trunk if not nets[name][2]]
        if unrouted:
            fail(f"{len(unrouted)} trunk nets of {clock} have no routed wire, such as {unrouted[0]}")
        lengths = defaultdict(int)
        for name in trunk:
            for layer, length in nets[name][1].items():
                lengths[layer] += length
                total[layer] += length
        wire = sum(lengths.values())
        share = 100.0 * sum(lengths[layer] for layer in TRUNK_LAYERS) / wire if wire else 0.0
        layers = ", ".join(f"{layer} {lengths[layer] / units:.0f}" for layer in sorted(lengths))
        print(f"clock_trunk: {clock} {len(seen)} tree nets, {len(trunk)} trunk nets, {wire / units:.0f} um ({layers})")
        print(f"clock_trunk: {clock} {share:.1f}% of trunk wire on {' and '.join(TRUNK_LAYERS)}")
        trunk_count += len(trunk)

    # Judge the share over both trees
    if trunk_count == 0:
        fail("no trunk nets")
    wire = sum(total.values())
    share = 100.0 * sum(total[layer] for layer in TRUNK_LAYERS) / wire
    print(f"clock_trunk: {trunk_count} trunk nets, {wire / units:.0f} um, {share:.1f}% on "
          f"{' and '.join(TRUNK_LAYERS)} (target at least {arguments.target:.0f}%)")
    if share < arguments.target:
        fail(f"{share:.1f}% of trunk wire on {' and '.join(TRUNK_LAYERS)}")
    print("clock_trunk: PASS")


if __name__ == "__main__":
    main()
