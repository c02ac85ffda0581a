#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_nets.py
# Nets between units, SRAM ports and pins
# ----------------------------------------------------------------------------

import argparse
import collections
import itertools
import re
import sys

PIN_GROUPS = [
    ("host pins", r"^(s_axis_tx_|m_axis_rx_|dma_req_|irq)"),
    ("port 0 pins", r"^mac0_"),
    ("port 1 pins", r"^mac1_"),
]
SKIPPED_PORTS = r"^(clk_|rst_|test_mode|scan_)"
SRAM_PINS = r"^(din|dout|addr|wmask|csb|web|clk)([01])$"


def endpoint(instance, pin, macros):
    name = instance.lstrip("\\")
    unit = name.split(".")[0] if "." in name else "top"
    if name in macros:
        found = re.match(SRAM_PINS, pin)
        return f"{unit} port {found.group(2)}" if found else None
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--fanout-limit", type=int, default=64,
                        help="nets with more loads are left out as clocks, resets and enables")
    parser.add_argument("--units", nargs="*", default=[], help="list only pairs that hold one of these")
    parser.add_argument("--top", type=int, default=60)
    options = parser.parse_args()

    with open(options.netlist) as netlist:
        text = netlist.read()

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    if not ports:
        sys.exit("unit_nets: no ports found")

    cells = re.findall(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\(\n(.*?)\n\s+\);", text, re.M | re.S)
    if not cells:
        sys.exit("unit_nets: no cells found")
    macros = {instance.lstrip("\\") for master, instance, _ in cells if "sram" in master}

    net_ends = collections.defaultdict(set)
    for master, instance, body in cells:
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)(?:,|$)", body, re.S):
            label = endpoint(instance, pin, macros)
            if label is None:
                continue
            for net in re.findall(r"\\\S+|[\w$\[\]]+", nets.strip("{} ")):
                net_ends[net].add((label, instance))

    # Cells outside every unit are glue between units: the nets on their
    # pins are joined, so that a path through them counts once
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for master, instance, body in cells:
        if "." in instance.lstrip("\\") or "sram" in master:
            continue
        nets = [net for _, group in re.findall(r"\.(\w+)\((.*?)\)(?:,|$)", body, re.S)
                for net in re.findall(r"\\\S+|[\w$\[\]]+", group.strip("{} "))]
        for net in nets[1:]:
            parent[root(net)] = root(nets[0])
    groups = collections.defaultdict(set)
    for net, ends in net_ends.items():
        groups[root(net)].update((label, instance) for label, instance in ends if label != "top")
        groups[root(net)].add(("net", net))
    joined = {}
    for key, ends in groups.items():
        for label, name in ends:
            if label == "net":
                joined[name] = key
    port_label = {}
    for port in ports:
        if re.match(SKIPPED_PORTS, port):
            continue
        for label, pattern in PIN_GROUPS:
            if re.match(pattern, port):
                port_label[port] = label
    pairs = collections.Counter()
    group_labels = collections.defaultdict(set)
    skipped = set()
    for net in net_ends:
        base = re.sub(r"\[\d+\]$", "", net)
        if base in port_label:
            group_labels[joined[net]].add(port_label[base])
        elif base in ports:
            skipped.add(joined[net])
    for key, ends in groups.items():
        units = {label for label, _ in ends if label != "net"}
        if key in skipped or len([1 for label, _ in ends if label != "net"]) > options.fanout_limit:
            continue
        labels = units | group_labels[key]
        for first, second in itertools.combinations(sorted(labels), 2):
            pairs[(first, second)] += 1

    print(f"{'From':<20} {'To':<20} {'Nets':>6}")
    shown = 0
    for (first, second), count in pairs.most_common():
        if options.units and not any(first.startswith(unit) or second.startswith(unit) for unit in options.units):
            continue
        print(f"{first:<20} {second:<20} {count:>6}")
        shown += 1
        if shown >= options.top:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
