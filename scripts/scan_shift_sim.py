#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py
# Shift simulation of every scan chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

import scan_netlist

CHAINS = 8
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sky130_fd_sc_hd", "verilog")
SRAM_MODELS = os.path.join(KIT, "sky130_sram_macros", "verilog")
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
TESTBENCH = "tests/scan/tb_scan_shift.sv"


def chain_lengths(report):
    lengths = {}
    with open(report) as log:
        for line in log:
            found = re.match(r"Chain (\d+) on (\S+)\s+(\d+) flops", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(3))
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        sys.exit(f"Scan shift FAIL: the stitching report {report} gives no length for chains {missing}")
    return lengths


# The kit's SRAM models are copied quiet, so that the log stays readable.
# They are deselected in test mode and only have to elaborate.
def quiet_sram_models(folder):
    paths = []
    for macro in MACROS:
        with open(os.path.join(SRAM_MODELS, macro + ".v")) as source:
            text = source.read()
        text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        if count != 1:
            sys.exit(f"Scan shift FAIL: no VERBOSE parameter in the model of {macro}")
        path = os.path.join(folder, macro + ".v")
        with open(path, "w") as copy:
            copy.write(text)
        paths.append(os.path.abspath(path))
    return paths


# Last value of a list setting in the flow settings files, as words
def setting(paths, name):
    words = None
    for path in paths:
        with open(path) as settings:
            for found in re.finditer(rf"^\s*set\s+{name}\s*\{{([^}}]*)\}}", settings.read(), re.M):
                words = found.group(1).split()
    if words is None:
        sys.exit(f"Scan shift FAIL: no {name} in {' '.join(paths)}")
    return words


# Every gate cell of the kit's scan gate type (sdlclkp) gets 0 on its
# enable in a copy of the netlist, apart from the always-on twins. The pins
# are tied in the text rather than forced from a testbench, so that the
# value holds from time zero in any simulator and the copy shows what was
# simulated.
def close_gates(path, folder, regions, ports, settings):
    try:
        netlist = scan_netlist.Netlist(path)
        regional = netlist.regional_gates()
        port = netlist.port_gates()
    except (OSError, scan_netlist.NetlistError) as error:
        sys.exit(f"Scan shift FAIL: {error}")
    if not regional:
        sys.exit(f"Scan shift FAIL: no regional clock gate in {path}")
    if not port:
        sys.exit(f"Scan shift FAIL: no port clock gate in {path}")
    for register, cells in sorted(regional.items()):
        print(f"Scan shift: enable register {scan_netlist.display(register)} drives gate cells "
              + " ".join(scan_netlist.display(cell) for cell in cells))
    for source, (clock, cells) in sorted(port.items()):
        print(f"Scan shift: port enable {scan_netlist.display(source)} on {clock} drives gate cells "
              + " ".join(scan_netlist.display(cell) for cell in cells))
    if regions is not None and len(regional) != regions:
        sys.exit(f"Scan shift FAIL: the regional gates hang on {len(regional)} enable registers, not {regions}")
    if ports is not None and len(port) != ports:
        sys.exit(f"Scan shift FAIL: the port gates hang on {len(port)} enables, not {ports}")

    # Always-on twins
    # A twin is recognised by its enable, which a tie cell holds at 1. The
    # wrappers named in the settings must account for exactly those cells.
    always_on = netlist.always_on_gates()
    wrappers = setting(settings, "always_on_gates")
    wrapper_of = {}
    for cell in netlist.cells.values():
        if cell.is_clock_gate():
            owner = [wrapper for wrapper in wrappers if scan_netlist.display(cell.name).startswith(wrapper + ".")]
            if owner:
                wrapper_of[cell.name] = owner[0]
    strays = sorted(set(always_on) ^ set(wrapper_of))
    for name in strays:
        role = "has its enable at 1 but is not" if name in always_on else "has an enable not held at 1 but is"
        print(f"Scan shift FAIL: gate cell {scan_netlist.display(name)} {role} in always_on_gates")
    unmatched = sorted(set(wrappers) - set(wrapper_of.values()))
    if unmatched:
        print(f"Scan shift FAIL: no gate cell of {' '.join(unmatched)} in {path}")
    if strays or unmatched:
        sys.exit(1)
    print(f"Scan shift: {len(always_on)} always-on gate cells left open, their enable held at 1 by a tie cell")

    # Cells to close
    # The cells are taken by type, and every cell with the pins of a clock
    # gate must be among them, so that a gate of another type stops the run.
    regional_cells = {cell for cells in regional.values() for cell in cells}
    port_cells = {cell for _, cells in port.values() for cell in cells}
    closed = {name for name, cell in netlist.cells.items() if cell.is_test_gate() and name not in always_on}
    gates = {name for name, cell in netlist.cells.items() if cell.is_clock_gate() and name not in always_on}
    open_gates = sorted(gates - closed, key=scan_netlist.display)
    if open_gates:
        print(f"Scan shift FAIL: gate cells without a test enable to pass the clock ({len(open_gates)}): "
              + " ".join(f"{scan_netlist.display(name)} ({netlist.cells[name].master})" for name in open_gates[:10]))
        sys.exit(1)
    other_cells = closed - regional_cells - port_cells
    if not other_cells:
        sys.exit(f"Scan shift FAIL: no inferred or other gate cell found in {path}")

    ties = {(cell, "GATE"): "1'b0" for cell in closed}
    try:
        text = netlist.tied(ties)
    except scan_netlist.NetlistError as error:
        sys.exit(f"Scan shift FAIL: {error}")
    closed_path = os.path.join(folder, "gates_closed.v")
    with open(closed_path, "w") as copy:
        copy.write(text)

    # Record of every cell tied
    split = {cell for cell in other_cells if netlist.original(cell) in netlist.cells}
    with open(os.path.join(folder, "gates_closed.txt"), "w") as record:
        for name in sorted(closed, key=scan_netlist.display):
            kind = ("regional" if name in regional_cells else "port" if name in port_cells
                    else "copy" if name in split else "other")
            record.write(f"{kind:<9} {scan_netlist.display(name)}\n")
    counts = (len(regional_cells), len(port_cells), len(other_cells))
    print(f"Scan shift: {counts[0]} regional, {counts[1]} port and {counts[2]} other gate cells "
          "with their enable tied to 0")
    print(f"Scan shift: {len(split)} of the other gate cells are copies made by the layout")
    return closed_path, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="log of the stitching stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates-closed", action="store_true",
                        help="enable of every gate cell at 0, the always-on twins apart")
    parser.add_argument("--regions", type=int, help="enable registers of the regional gates")
    parser.add_argument("--ports", type=int, help="enables of the port gates")
    parser.add_argument("--settings", nargs="+", help="flow settings with always_on_gates")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="simulator command, after --")
    options = parser.parse_args()
    simulator = [word for word in options.simulator if word != "--"]
    if not simulator:
        sys.exit("Scan shift FAIL: no simulator command")

    lengths = chain_lengths(options.report)
    os.makedirs(options.out, exist_ok=True)
    netlist = options.netlist
    closed = None
    if options.gates_closed:
        if not options.settings:
            sys.exit("Scan shift FAIL: no flow settings to name the always-on gates")
        netlist, closed = close_gates(options.netlist, options.out, options.regions, options.ports,
                                      options.settings)

    # Sources
    # The flops get a clock-to-output of 1 ns. At zero delay a flop behind a
    # deeper clock branch could take its neighbour's new value at the same
    # edge, and the chain would read one flop short.
    sources = [
        "+define+FUNCTIONAL",
        "+define+UNIT_DELAY=#1",
        os.path.join(CELL_MODELS, "primitives.v"),
        os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v"),
        *quiet_sram_models(options.out),
        os.path.abspath(netlist),
        os.path.abspath(TESTBENCH),
        "--top-module tb_scan_shift",
    ]
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")

    # Run
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    command = simulator + ["-f", file_list] + plusargs
    log_path = os.path.join(options.out, "scan_shift.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    # Verdict
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if re.match(r"Scan shift (PASS|FAIL)", line)]
    for line in lines:
        print(line)
    passed = [line for line in lines if line.startswith("Scan shift PASS")]
    if status != 0 or len(passed) != CHAINS:
        print(f"Scan shift FAIL: {len(passed)} of {CHAINS} chains passed, simulator exit {status}, log {log_path}")
        return 1
    closed_note = (f", {closed[0]} regional, {closed[1]} port and {closed[2]} other gate cells closed"
                   if closed else "")
    print(f"Scan shift PASS: all {CHAINS} chains, {sum(lengths.values())} flops{closed_note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
