#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power_window.py
# Cuts a simulation dump to one time window
# ----------------------------------------------------------------------------

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"Idle power FAIL: {message}")
    sys.exit(1)


# A bound is a time in ns or the name of a FIGURE line in the run's log
def bound_ns(value, log_path):
    try:
        return float(value)
    except ValueError:
        pass
    if not log_path:
        fail(f"{value} is a figure name, but no log was given")
    with open(log_path) as log:
        for line in log:
            found = re.match(rf"FIGURE {re.escape(value)} (\S+)", line)
            if found:
                return float(found.group(1))
    fail(f"the run's log {log_path} has no FIGURE {value}")


def timescale_ns(header):
    found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not found:
        fail("the dump has no timescale")
    return int(found.group(1)) * UNITS[found.group(2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="start", required=True, help="ns, or a FIGURE name")
    parser.add_argument("--to", dest="end", required=True, help="ns, or a FIGURE name")
    parser.add_argument("--log", help="log of the run, for FIGURE names")
    parser.add_argument("dump")
    parser.add_argument("window")
    options = parser.parse_args()

    start_ns = bound_ns(options.start, options.log)
    end_ns = bound_ns(options.end, options.log)
    if end_ns <= start_ns:
        fail(f"empty window {start_ns:.0f} to {end_ns:.0f} ns")

    try:
        source = open(options.dump)
    except OSError as error:
        fail(f"no dump: {error}")

    # Header
    header = []
    for line in source:
        header.append(line)
        if line.startswith("$enddefinitions"):
            break
    else:
        fail(f"{options.dump} ends inside its header")
    header_text = "".join(header)
    step_ns = timescale_ns(header_text)
    start = round(start_ns / step_ns)
    end = round(end_ns / step_ns)

    # Values before the window are kept, so that the window opens with the
    # state of every signal. Changes at the opening instant belong to that state.
    values = {}
    time = 0
    changes = 0
    with open(options.window, "w") as window:
        window.write(header_text)
        opened = False
        for line in source:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
                if time > start and not opened:
                    window.write(f"#{start}\n$dumpvars\n")
                    window.writelines(f"{value}\n" for value in values.values())
                    window.write("$end\n")
                    opened = True
                if time > end:
                    break
                if opened:
                    window.write(line)
                continue
            if first in "01xzXZ":
                code = line[1:].rstrip("\n")
                value = line.rstrip("\n")
            elif first in "bBrR":
                value = line.rstrip("\n")
                code = value.split()[1]
            else:
                continue
            if opened:
                window.write(line)
                changes += 1
            else:
                values[code] = value
        if not opened:
            fail(f"the dump ends at {time * step_ns:.0f} ns, before the window {start_ns:.0f} to {end_ns:.0f} ns")
        if time < end:
            fail(f"the dump ends at {time * step_ns:.0f} ns, inside the window {start_ns:.0f} to {end_ns:.0f} ns")
        window.write(f"#{end}\n")
    source.close()

    print(f"Window {start_ns:.0f} to {end_ns:.0f} ns of {options.dump}: {len(values)} signals, {changes} changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
