#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_test_enable.py
# Netlist with one regional gate cell's test enable low
# ----------------------------------------------------------------------------

# Usage: tie_test_enable.py NETLIST STITCH_LOG BROKEN_NETLIST

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_netlist
from scan_shift_sim import CHAINS, chain_lengths

source, report, broken = sys.argv[1], sys.argv[2], sys.argv[3]
lengths = chain_lengths(report)
try:
    netlist = scan_netlist.Netlist(source)
    orders = {chain: netlist.scan_chain(chain) for chain in range(CHAINS)}
except (OSError, scan_netlist.NetlistError) as error:
    sys.exit(str(error))
gates = netlist.regional_gates()
if not gates:
    sys.exit(f"no regional clock gate in {source}")

# Chains as the netlist wires them, which the simulation takes by length
chain_of = {}
for chain, flops in orders.items():
    if len(flops) != lengths[chain]:
        sys.exit(f"chain {chain} has {len(flops)} flops in the netlist and {lengths[chain]} in {report}")
    chain_of.update((flop, chain) for flop in flops)

# A gate cell from a region that the layout copied, or any regional gate
# where none was copied
groups = [cells for cells in gates.values() if len(cells) > 1] or list(gates.values())

# The cell whose flops lie on the fewest chains, so that the most chains
# must still pass
candidates = []
for cells in groups:
    for cell in cells:
        gated = [flop for flop in netlist.clock_sinks(cell) if flop in chain_of]
        behind = sorted({chain_of[flop] for flop in gated})
        if behind:
            candidates.append((len(behind), cell, behind, len(gated)))
if not candidates:
    sys.exit("no regional gate cell clocks a scan flop")
_, cell, behind, gated_count = min(candidates)

with open(broken, "w") as copy:
    copy.write(netlist.tied({(cell, "SCE"): "1'b0"}))
print(f"Broken netlist: {scan_netlist.display(cell)} has its test enable tied low, "
      f"{gated_count} scan flops behind it, one of {sum(len(cells) for cells in gates.values())} regional gate cells")
print("Chains behind it: " + " ".join(str(chain) for chain in behind))
