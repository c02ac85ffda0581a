#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_timing.py
# Port slacks of the timing model against flat timing
# ----------------------------------------------------------------------------

"""Compares the port slacks of the block's model with those of the flat block.

Both sides ran with the same constraints, so a slack that differs by more
than the tolerance is an arc of the model that does not match the layout.
Ports are grouped by interface for the summary. The resets are left out:
their bound is a maximum delay without clock latency, while the model
gives them recovery arcs that count the latency inside the block.
"""

import argparse
import csv
import re
import sys

SKIPPED_GROUPS = ("reset",)
GROUPS = (
    ("host", r"^(s_axis_tx_|m_axis_rx_|dma_req_|irq$)"),
    ("mac0", r"^mac0_"),
    ("mac1", r"^mac1_"),
    ("scan", r"^scan_"),
    ("reset", r"^rst_"),
    ("test", r"^test_mode$"),
)


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read(path):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            slack = None if row["slack"] == "none" else float(row["slack"])
            slacks[(row["port"], row["direction"], row["check"])] = slack
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    flat = read(args.flat)
    model = read(args.model)
    failures = []
    worst = {}
    compared = 0
    for key in sorted(flat):
        port, direction, check = key
        if key not in model:
            failures.append(f"{port} {check}: missing from the model's timing")
            continue
        if group_of(port) in SKIPPED_GROUPS:
            continue
        flat_slack, model_slack = flat[key], model[key]
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            failures.append(f"{port} {check}: flat {flat_slack}, model {model_slack}")
            continue
        difference = model_slack - flat_slack
        compared += 1
        group = (group_of(port), direction, check)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port)
        if abs(difference) > args.tolerance:
            failures.append(f"{port} {check}: flat {flat_slack:.4f}, model {model_slack:.4f}, "
                            f"difference {difference:+.4f} ns")
    skipped = sorted({key[0] for key in flat if group_of(key[0]) in SKIPPED_GROUPS})
    print(f"Timing model {args.corner}: not compared {' '.join(skipped)}")
    for key in sorted(set(model) - set(flat)):
        failures.append(f"{key[0]} {key[2]}: in the model only")

    print(f"Timing model {args.corner}: worst difference (model minus flat) per port group")
    print(f"{'group':6} {'direction':9} {'check':6} {'difference':>10}  port")
    for (group, direction, check), (difference, port) in sorted(worst.items()):
        print(f"{group:6} {direction:9} {check:6} {difference:+10.4f}  {port}")
    overall = max((abs(value[0]) for value in worst.values()), default=0.0)

    for failure in failures[:20]:
        print(f"Timing model FAIL {args.corner} {failure}")
    if failures or compared == 0:
        print(f"Timing model FAIL {args.corner}: {len(failures)} of {compared} slacks beyond "
              f"{args.tolerance:.3f} ns or unmatched")
        sys.exit(1)
    print(f"Timing model PASS {args.corner}: {compared} port slacks within {args.tolerance:.3f} ns, "
          f"worst difference {overall:.4f} ns")


if __name__ == "__main__":
    main()
