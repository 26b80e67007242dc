#!/usr/bin/env python3
# SAIF window of the workload run

import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
NET = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(.*)$")


def fail(message):
    print(f"saif: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: idle_power.py SOURCE TARGET FROM_NS TO_NS")
    source, target = sys.argv[1], sys.argv[2]
    from_ns, to_ns = float(sys.argv[3]), float(sys.argv[4])
    if not to_ns > from_ns:
        fail(f"the window {from_ns} to {to_ns} ns is empty")
    try:
        lines = open(source).read().splitlines()
    except OSError as error:
        fail(f"{source}: {error.strerror}")

    # Read the time unit and the duration
    header = "\n".join(lines[:20])
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", header)
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    if not scale or not duration:
        fail(f"{source} has no TIMESCALE or DURATION")
    unit_ps = int(scale.group(1)) * UNITS_PS[scale.group(2)]
    start = round(from_ns * 1000 / unit_ps)
    end = round(to_ns * 1000 / unit_ps)
    if abs(int(duration.group(1)) - end) > 1:
        fail(f"{source} ends at {duration.group(1)} units, not at the window end {end}")

    # Move every net to the window
    # Verilator gives the duration from time zero and books the time before $dumpvars as T0,
    # so that time is taken off. Toggles count from $dumpvars only.
    window = end - start
    nets = 0
    output = []
    for line in lines:
        if line.startswith("(DURATION"):
            line = f"(DURATION {window})"
        match = NET.match(line)
        if match:
            low = int(match.group(2)) - start
            high, floating, unknown = (int(match.group(index)) for index in (3, 4, 5))
            if low < 0 or abs(low + high + floating + unknown - window) > 1:
                fail(f"{source}: the states of {match.group(1).strip()[1:]} do not add up to the window")
            line = f"{match.group(1)}(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}){match.group(6)}"
            nets += 1
        output.append(line)
    if nets == 0:
        fail(f"{source} holds no nets")

    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"saif: {nets} nets of {source} moved to {from_ns:.1f} to {to_ns:.1f} ns in {target}")


if __name__ == "__main__":
    main()
