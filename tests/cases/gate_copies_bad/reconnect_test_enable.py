#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reconnect_test_enable.py
# Netlist with one gate copy's test enable on scan_en
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True, help="netlist with the copy's test enable moved")
parser.add_argument("--net", default="scan_en", help="net that the test enable is moved to")
options = parser.parse_args()

try:
    netlist = scan_netlist.Netlist(options.netlist)
except (OSError, scan_netlist.NetlistError) as error:
    sys.exit(str(error))
if not netlist.is_input(options.net):
    sys.exit(f"no input {options.net} in {options.netlist}")

# The first split copy, or a new copy of the first inferred gate on a
# netlist that has none. scan_en is high through the whole shift, like
# test_mode, so the shift simulation cannot tell the two apart.
gates = sorted(name for name, cell in netlist.cells.items() if cell.is_test_gate())
copies = [name for name in gates if re.search(r"_split\d+$", name)]
if copies:
    copy = copies[0]
    text = netlist.tied({(copy, "SCE"): options.net})
else:
    inferred = [name for name in gates if not name.endswith(".u_cell") and netlist.original(name) is None]
    if not inferred:
        sys.exit(f"no inferred gate to copy in {options.netlist}")
    original = netlist.cells[inferred[0]]
    copy = inferred[0] + "_split1"
    start, finish = original.span
    body = netlist.text[start:finish].replace(inferred[0], copy, 1)
    body, count = re.subn(r"\.SCE\([^()]*\)", f".SCE({options.net})", body)
    moved, gclk = re.subn(r"\.GCLK\([^()]*\)", ".GCLK()", body)
    if count != 1 or gclk != 1 or copy not in moved:
        sys.exit(f"cannot copy {scan_netlist.display(inferred[0])}")
    text = netlist.text[:finish] + "\n" + moved + netlist.text[finish:]

with open(options.out, "w") as broken:
    broken.write(text)
print(f"Broken netlist: {scan_netlist.display(copy)} has its test enable on {options.net}")
print(f"Copy: {scan_netlist.display(copy)}")
