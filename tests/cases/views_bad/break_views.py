#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_views.py
# Hand-off views with one known fault each
# ----------------------------------------------------------------------------

"""Writes a copy of one hand-off view with a fault that its check must find.

lef      drops the pin named in removed_pin
gds      clears met4 drawing in every cell
liberty  moves the setup arcs of the pin named in moved_arc by 0.5 ns
sdc      adds an input delay on the port named in missing_port
"""

import argparse
import os
import re
import sys

CASE_DIR = os.path.dirname(os.path.abspath(__file__))
ARC_SHIFT = 0.5


def case_value(name):
    with open(os.path.join(CASE_DIR, name)) as case_file:
        return case_file.read().strip()


def break_lef(source, target):
    pin = case_value("removed_pin")
    with open(source) as lef:
        text = lef.read()
    broken, count = re.subn(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", text, flags=re.S)
    if count != 1:
        sys.exit(f"pin {pin} not found in {source}")
    with open(target, "w") as lef:
        lef.write(broken)


def break_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    index = layout.find_layer(71, 20)
    if index is None:
        sys.exit(f"no met4 in {source}")
    layout.clear_layer(index)
    layout.write(target)


def break_liberty(source, target):
    pin = case_value("moved_arc")
    with open(source) as liberty:
        lines = liberty.readlines()
    in_pin = False
    in_setup = False
    moved = 0
    for number, line in enumerate(lines):
        if re.match(r'\s*pin\("?([^")]+)"?\)', line):
            in_pin = re.match(r'\s*pin\("?([^")]+)"?\)', line).group(1) == pin
        if in_pin and "timing_type : setup_rising" in line:
            in_setup = True
        elif in_setup and "timing_type" in line:
            in_setup = False
        if in_setup and re.search(r"\d", line) and ("values" in line or line.lstrip().startswith('"')):
            head, _, tail = line.partition('"')
            body, quote, rest = tail.rpartition('"')
            values = ",".join(f"{float(value) + ARC_SHIFT:.5f}" for value in body.split(","))
            lines[number] = f'{head}"{values}"{rest}'
            moved += 1
    if moved == 0:
        sys.exit(f"no setup arc of {pin} in {source}")
    with open(target, "w") as liberty:
        liberty.writelines(lines)


def break_sdc(source, target):
    port = case_value("missing_port")
    with open(source) as sdc:
        text = sdc.read()
    text += f"set_input_delay 1.0000 -clock [get_clocks {{clk_rx1}}] -max [get_ports {{{port}}}]\n"
    with open(target, "w") as sdc:
        sdc.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("view", choices=("lef", "gds", "liberty", "sdc"))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    {"lef": break_lef, "gds": break_gds, "liberty": break_liberty, "sdc": break_sdc}[args.view](args.source, args.target)
    print(f"Bad {args.view}: {args.target}")


if __name__ == "__main__":
    main()
