#!/usr/bin/env python3
# Power window against the workload run

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"power_window: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Check that a sign-off configuration's power window is the workload run's measured window.")
    parser.add_argument("config", help="sign-off configuration with from_ns and to_ns under [power]")
    parser.add_argument("log", help="log of the workload run")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest difference in ns")
    arguments = parser.parse_args()

    # Read the window of the configuration
    try:
        with open(arguments.config, "rb") as config_file:
            config = tomllib.load(config_file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {arguments.config}: {error}")
    power = config.get("power", {})
    for key in ("from_ns", "to_ns"):
        if not isinstance(power.get(key), (int, float)):
            fail(f"{arguments.config} has no number for {key} under [power]")
    print(f"power_window: {arguments.config} takes power from {power['from_ns']} to {power['to_ns']} ns")

    # Read the run's period and measured cycles
    try:
        text = open(arguments.log).read()
    except OSError as error:
        fail(f"cannot read {arguments.log}: {error}")
    period = re.findall(r"^bench: test workload, clk period ([\d.]+) ns$", text, re.M)
    window = re.findall(r"^workload: measuring from cycle (\d+) to (\d+)$", text, re.M)
    if len(period) != 1 or len(window) != 1:
        fail(f"{arguments.log} has {len(period)} period lines and {len(window)} window lines, not one each")
    period = float(period[0])
    first, last = (int(cycle) for cycle in window[0])
    print(f"power_window: {arguments.log} measures cycles {first} to {last} at {period} ns")

    # Cycle N is counted at the clock's N-th rising edge, at (N - 0.5) periods, and the window holds
    # the cycles after its first and up to its last, so it spans the edges at first + 0.5 to last + 0.5.
    expected = {"from_ns": (first + 0.5) * period, "to_ns": (last + 0.5) * period}
    faults = []
    for key, value in expected.items():
        difference = power[key] - value
        print(f"power_window: {key} {power[key]} against {value:.3f} ns from the run, {difference:+.3f} ns")
        if abs(difference) > arguments.tolerance:
            faults.append(f"{key} is {difference:+.3f} ns off the run's window")
    if faults:
        fail(", ".join(faults))
    print(f"power_window: PASS, {last - first} cycles, {expected['to_ns'] - expected['from_ns']:.1f} ns")


if __name__ == "__main__":
    main()
