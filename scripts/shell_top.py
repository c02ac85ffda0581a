#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shell_top.py
# Empty top level holding the block
# ----------------------------------------------------------------------------

"""Writes a top level whose ports feed one instance of the block.

The ports keep the block's names, so that the block's own constraints
apply to the top level unchanged.
"""

import argparse
import re
import sys


def read_ports(netlist, module):
    with open(netlist) as verilog:
        text = verilog.read()
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"no module {module} in {netlist}")
    declarations = []
    for line in match.group(2).split(";"):
        found = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*$", line)
        if found:
            declarations.append((found.group(1), found.group(2) or "", found.group(3)))
    return declarations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="sugarberry_tsn")
    parser.add_argument("--top", default="sugarberry_tsn_shell")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    names = [name for _, _, name in ports]
    lines = [f"module {args.top} ({', '.join(names)});"]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines.append(f"  {args.module} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.output, "w") as verilog:
        verilog.write("\n".join(lines) + "\n")
    print(f"Shell top: {args.output}, {len(names)} ports")


if __name__ == "__main__":
    main()
