#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py
# Netlist with one flop cut out of a scan chain
# ----------------------------------------------------------------------------

# Usage: break_chain.py NETLIST BROKEN_NETLIST CHAIN

import re
import sys

source, broken, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as netlist:
    text = netlist.read()

# Scan flops by the net on their SCD pin, and the net on their Q pin
instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
flop_on = {}
output_of = {}
for found in instance.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
    if "SCD" in pins and "Q" in pins:
        flop_on[pins["SCD"].strip()] = found
        output_of[found.group(2)] = pins["Q"].strip()

# Chain order from the scan input
order = []
net = f"scan_in[{chain}]"
while net in flop_on:
    order.append(flop_on[net])
    net = output_of[flop_on[net].group(2)]
if len(order) < 3:
    sys.exit(f"chain {chain} has {len(order)} flops")

# The flop after the middle one takes the middle one's scan input
middle = len(order) // 2
skipped = order[middle]
follower = order[middle + 1]
skipped_input = re.search(r"\.SCD\(([^()]*)\)", skipped.group(3)).group(1)
body = re.sub(r"\.SCD\([^()]*\)", lambda pin: f".SCD({skipped_input})", follower.group(0), count=1)
text = text[:follower.start()] + body + text[follower.end():]

with open(broken, "w") as netlist:
    netlist.write(text)
print(f"Broken netlist: chain {chain} skips {skipped.group(2).strip()}, flop {middle + 1} of {len(order)}")
