#!/usr/bin/env python3
# Clock skew, insertion delay and port register spread

import argparse
import sys
from collections import defaultdict

KINDS = ("port", "register", "macro")


def fail(message):
    print(f"clock_skew: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Clock figures from the final stage's arrival table.")
    parser.add_argument("table", help="clock, corner, kind, pin, early and late arrival in ps, tab separated")
    parser.add_argument("--port-limit", type=float, default=30.0, help="largest port register offset from the mean, ps")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.table).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.table}: {error}")
    if not lines or lines[0].split("\t") != ["clock", "corner", "kind", "pin", "early", "late"]:
        fail("the table has no header line")
    print(f"clock_skew: reading {arguments.table}, {len(lines) - 1} pins")

    # Read the arrivals
    late = defaultdict(list)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in KINDS:
            fail(f"line {number} cannot be read: {line}")
        clock, corner, kind, pin = fields[:4]
        try:
            late[(clock, corner, kind)].append((float(fields[5]), pin))
        except ValueError:
            fail(f"line {number} has no arrival: {line}")

    # Report each clock at each corner
    # Skew and insertion delay count the registers; port registers are held to the mean of all registers.
    worst = 0.0
    groups = sorted({(clock, corner) for clock, corner, _ in late})
    if not groups:
        fail("no clock arrivals")
    print("clock_skew: clock corner registers insertion_min insertion_mean insertion_max skew macro_mean port_registers port_offset")
    for clock, corner in groups:
        registers = late[(clock, corner, "register")] + late[(clock, corner, "port")]
        if not registers:
            fail(f"{clock} at {corner} has no registers")
        times = [time for time, _ in registers]
        mean = sum(times) / len(times)
        macros = late[(clock, corner, "macro")]
        macro_mean = f"{sum(time for time, _ in macros) / len(macros):.1f}" if macros else "-"
        ports = late[(clock, corner, "port")]
        offset = max((abs(time - mean) for time, _ in ports), default=0.0)
        worst = max(worst, offset)
        print(f"clock_skew: {clock} {corner} {len(registers)} {min(times):.1f} {mean:.1f} {max(times):.1f} "
              f"{max(times) - min(times):.1f} {macro_mean} {len(ports)} {offset:.1f}")
        if ports:
            time, pin = max(ports, key=lambda item: abs(item[0] - mean))
            print(f"clock_skew: {clock} {corner} farthest port register {pin} at {time:.1f} ps")
    if not any(late[(clock, corner, "port")] for clock, corner in groups):
        fail("no port registers in the table")

    print(f"clock_skew: port registers lie within {worst:.1f} ps of their clock's mean (limit {arguments.port_limit:.0f} ps)")
    if worst > arguments.port_limit:
        fail(f"a port register lies {worst:.1f} ps from the mean")
    print("clock_skew: PASS")


if __name__ == "__main__":
    main()
