#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_test_enable.py
# Netlist with one gate cell's test enable low
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_netlist
from scan_shift_sim import CHAINS, chain_lengths


# Clock of each chain, from the last chain_clocks of the settings files
def chain_clocks(paths):
    clocks = {}
    for path in paths:
        with open(path) as settings:
            for found in re.finditer(r"^\s*set\s+chain_clocks\s*\{([^}]*)\}", settings.read(), re.M):
                words = found.group(1).split()
                clocks = {int(chain): clock for chain, clock in zip(words[0::2], words[1::2])}
    if sorted(clocks) != list(range(CHAINS)):
        sys.exit(f"no clock for every chain in the chain_clocks of {' '.join(paths)}")
    return clocks


parser = argparse.ArgumentParser()
parser.add_argument("--kind", required=True, choices=["regional", "port"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True, help="log of the stitching stage")
parser.add_argument("--settings", required=True, nargs="+", help="flow settings with chain_clocks")
parser.add_argument("--out", required=True, help="netlist with the test enable tied low")
options = parser.parse_args()

lengths = chain_lengths(options.report)
clock_of_chain = chain_clocks(options.settings)
try:
    netlist = scan_netlist.Netlist(options.netlist)
    orders = {chain: netlist.scan_chain(chain) for chain in range(CHAINS)}
except (OSError, scan_netlist.NetlistError) as error:
    sys.exit(str(error))

# Gate cells by enable
if options.kind == "regional":
    gates = netlist.regional_gates()
else:
    gates = {source: cells for source, (_, cells) in netlist.port_gates().items()}
if not gates:
    sys.exit(f"no {options.kind} clock gate in {options.netlist}")

# Chains as the netlist wires them, which the simulation takes by length
chain_of = {}
for chain, flops in orders.items():
    if len(flops) != lengths[chain]:
        sys.exit(f"chain {chain} has {len(flops)} flops in the netlist and {lengths[chain]} in {options.report}")
    chain_of.update((flop, chain) for flop in flops)

# A gate cell from a group that the layout copied, or any gate where none
# was copied
groups = [cells for cells in gates.values() if len(cells) > 1] or list(gates.values())

# The cell whose flops lie on the fewest chains, so that the most chains
# must still pass, and then the one with the fewest scan flops, whose
# fault is the hardest to see
candidates = []
for cells in groups:
    for cell in cells:
        gated = [flop for flop in netlist.clock_sinks(cell) if flop in chain_of]
        behind = sorted({chain_of[flop] for flop in gated})
        if behind:
            candidates.append((len(behind), len(gated), cell, behind))
if not candidates:
    sys.exit(f"no {options.kind} gate cell clocks a scan flop")
_, gated_count, cell, behind = min(candidates)

# The chains behind the cell must be chains of its clock
clock = netlist.top_gate(netlist.cells[cell])[3]
clock_chains = sorted(chain for chain, name in clock_of_chain.items() if name == clock)
if not set(behind) <= set(clock_chains):
    sys.exit(f"{scan_netlist.display(cell)} on {clock} clocks flops of chains {behind}, "
             f"but the chains of {clock} are {clock_chains}")

with open(options.out, "w") as copy:
    copy.write(netlist.tied({(cell, "SCE"): "1'b0"}))
print(f"Broken netlist: {scan_netlist.display(cell)} on {clock} has its test enable tied low, "
      f"{gated_count} scan flops behind it, one of {sum(len(cells) for cells in gates.values())} "
      f"{options.kind} gate cells")
print(f"Chains of {clock}: " + " ".join(str(chain) for chain in clock_chains))
print("Chains behind it: " + " ".join(str(chain) for chain in behind))
