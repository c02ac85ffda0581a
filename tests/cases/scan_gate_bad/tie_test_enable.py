#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_test_enable.py
# Netlist with one gate cell's test enable low
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_netlist
from scan_shift_sim import CHAINS, chain_lengths, setting


# Clock of each chain, from the last chain_clocks of the settings files
def chain_clocks(paths):
    words = setting(paths, "chain_clocks")
    clocks = {int(chain): clock for chain, clock in zip(words[0::2], words[1::2])}
    if sorted(clocks) != list(range(CHAINS)):
        sys.exit(f"no clock for every chain in the chain_clocks of {' '.join(paths)}")
    return clocks


parser = argparse.ArgumentParser()
parser.add_argument("--kind", required=True, choices=["regional", "port", "split"])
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
# Split copies are taken where the layout made them, and inferred gates
# otherwise. The RTL's own gate wrappers name their cell u_cell, so the
# inferred gates are the other cells left.
kind = options.kind
if kind == "regional":
    gates = netlist.regional_gates()
elif kind == "port":
    gates = {source: cells for source, (_, cells) in netlist.port_gates().items()}
else:
    known = {name for names in netlist.regional_gates().values() for name in names}
    known |= {name for _, names in netlist.port_gates().values() for name in names}
    known |= set(netlist.always_on_gates())
    others = [name for name, cell in netlist.cells.items() if cell.is_test_gate() and name not in known]
    copies = [name for name in others if netlist.original(name) in netlist.cells]
    if not copies:
        kind = "inferred"
        copies = [name for name in others if not name.endswith(".u_cell")]
    gates = {kind: sorted(copies)} if copies else {}
if not gates:
    sys.exit(f"no {kind} clock gate in {options.netlist}")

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
    sys.exit(f"no {kind} gate cell clocks a scan flop")
_, gated_count, cell, behind = min(candidates)

# The chains behind the cell must be chains of its clock
clock = netlist.clock_root(netlist.cells[cell])
clock_chains = sorted(chain for chain, name in clock_of_chain.items() if name == clock)
if not set(behind) <= set(clock_chains):
    sys.exit(f"{scan_netlist.display(cell)} on {clock} clocks flops of chains {behind}, "
             f"but the chains of {clock} are {clock_chains}")

with open(options.out, "w") as copy:
    copy.write(netlist.tied({(cell, "SCE"): "1'b0"}))
print(f"Broken netlist: {scan_netlist.display(cell)} on {clock} has its test enable tied low, "
      f"{gated_count} scan flops behind it, one of {sum(len(cells) for cells in gates.values())} "
      f"{kind} gate cells")
print(f"Chains of {clock}: " + " ".join(str(chain) for chain in clock_chains))
print("Chains behind it: " + " ".join(str(chain) for chain in behind))
