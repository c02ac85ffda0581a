#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_rtl.py
# RTL copy with the reset of m_axis_rx_tlast removed
# ----------------------------------------------------------------------------

# Usage: make_bad_rtl.py FOLDER RTL_FILES...
# Prints the copied file list.

import os
import re
import sys

folder, files = sys.argv[1], sys.argv[2:]
os.makedirs(folder, exist_ok=True)
copies = []
edited = 0
for path in files:
    with open(path) as source:
        text = source.read()
    if os.path.basename(path) == "tsn_rx_egress.sv":
        text, edited = re.subn(r"\n\s*m_axis_rx_tlast\s*<=\s*1'b0;", "", text, count=1)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as target:
        target.write(text)
    copies.append(copy)
if edited != 1:
    sys.exit("no reset of m_axis_rx_tlast in tsn_rx_egress.sv")
print(" ".join(copies))
