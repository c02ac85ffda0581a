#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_copies.py
# Enables of the clock gate copies against their originals
# ----------------------------------------------------------------------------

import argparse
import sys

import scan_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--test-enable", default="test_mode", help="port that every test enable comes from")
parser.add_argument("--min-copies", type=int, default=0, help="fewest copies that the netlist may hold")
options = parser.parse_args()

try:
    netlist = scan_netlist.Netlist(options.netlist)
    regional = {name for names in netlist.regional_gates().values() for name in names}
    port = {name for _, names in netlist.port_gates().values() for name in names}
except (OSError, scan_netlist.NetlistError) as error:
    sys.exit(f"Gate copies FAIL: {error}")
always_on = set(netlist.always_on_gates())
gates = sorted((cell for cell in netlist.cells.values() if cell.is_clock_gate()), key=lambda cell: cell.name)
if not gates:
    sys.exit(f"Gate copies FAIL: no clock gate in {options.netlist}")


# Net behind repair's buffers and inverters, and whether it arrives inverted.
# A constant counts by its value, since each copy on a tie has a tie cell
# of its own.
def source(cell, pin):
    if pin not in cell.pins:
        return None
    value = netlist.constant(cell.pins[pin])
    if value is not None:
        return f"1'b{value}", False
    _, _, net, inverted = netlist.logic_source(cell.pins[pin])
    return net, inverted


def describe(found):
    if found is None:
        return "nothing"
    net, inverted = found
    return scan_netlist.display(net) + (" inverted" if inverted else "")


failures = []

# Test enables
for cell in gates:
    found = source(cell, "SCE")
    if found != (options.test_enable, False):
        failures.append(f"{scan_netlist.display(cell.name)}: test enable from {describe(found)}, "
                        f"not {options.test_enable}")

# Copies
kinds = {"regional": 0, "port": 0, "always-on": 0, "split": 0}
for cell in gates:
    original_name = netlist.original(cell.name)
    if original_name is None:
        continue
    original = netlist.cells.get(original_name)
    if original is None or not original.is_clock_gate():
        failures.append(f"{scan_netlist.display(cell.name)}: no gate cell {scan_netlist.display(original_name)} "
                        "that it copies")
        continue
    root = original_name
    while netlist.original(root) in netlist.cells:
        root = netlist.original(root)
    kind = ("regional" if root in regional else "port" if root in port
            else "always-on" if root in always_on else "split")
    kinds[kind] += 1
    for pin, role in (("GATE", "enable"), ("SCE", "test enable")):
        copy_source, original_source = source(cell, pin), source(original, pin)
        if copy_source is None or copy_source != original_source:
            failures.append(f"{scan_netlist.display(cell.name)}: {role} from {describe(copy_source)}, "
                            f"its original {scan_netlist.display(original_name)} from {describe(original_source)}")

copies = sum(kinds.values())
print(f"Gate copies: {len(gates)} gate cells, {copies} of them copies ("
      + ", ".join(f"{count} {kind}" for kind, count in kinds.items()) + ")")
if copies < options.min_copies:
    failures.append(f"{copies} copies in {options.netlist}, fewer than {options.min_copies}")
for failure in failures:
    print(f"Gate copies FAIL {failure}")
if failures:
    sys.exit(1)
print(f"Gate copies PASS: every test enable from {options.test_enable}, and every copy on the enable "
      "and test enable of its original")
