#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_gate.py
# Netlist with one gate's function swapped
# ----------------------------------------------------------------------------

# Usage: swap_gate.py NETLIST BAD_NETLIST

import re
import sys


# An escaped identifier loses its backslash, as the checker's reports print it
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


source, bad = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)

# Nets on the D pins of flops
flop_inputs = set()
for found in instance.finditer(text):
    if re.match(r"sky130_fd_sc_hd__s?e?df", found.group(1)):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
        if "D" in pins:
            flop_inputs.add(pins["D"].strip())

# The first two-input NAND that drives a flop becomes a NOR
for found in instance.finditer(text):
    if found.group(1) != "sky130_fd_sc_hd__nand2_1":
        continue
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
    if pins.get("Y", "").strip() in flop_inputs:
        body = found.group(0).replace("sky130_fd_sc_hd__nand2_1", "sky130_fd_sc_hd__nor2_1", 1)
        text = text[:found.start()] + body + text[found.end():]
        break
else:
    sys.exit("no NAND gate drives a flop input")

with open(bad, "w") as netlist:
    netlist.write(text)
print(f"Bad netlist: {plain(found.group(2))} is a NOR in place of a NAND, driving {plain(pins['Y'])}")
