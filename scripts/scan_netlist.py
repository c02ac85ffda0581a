# ----------------------------------------------------------------------------
# scan_netlist.py
# Clock gates and scan chains of a flat netlist
# ----------------------------------------------------------------------------

import collections
import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_PORTS = os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd__blackbox.v")

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", re.M)
GATE_MASTER = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
COPY_NAME = re.compile(r"^(.*)_(copy|split)\d+$")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

def cell_ports(path=CELL_PORTS):
    ports = {}
    with open(path) as models:
        text = models.read()
    for found in re.finditer(r"^module (\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
        body = found.group(2)
        inputs = set(re.findall(r"^\s*input\s+(\w+)", body, re.M))
        outputs = set(re.findall(r"^\s*output\s+(\w+)", body, re.M))
        ports[found.group(1)] = (inputs, outputs)
    if not ports:
        raise NetlistError(f"no cell ports in {path}")
    return ports


class Cell:
    def __init__(self, name, master, pins, span, directions):
        self.name = name
        self.master = master
        self.pins = pins
        self.span = span
        self.inputs, self.outputs = directions

    def is_buffer(self):
        return self.inputs == {"A"} and self.outputs == {"X"}

    def is_inverter(self):
        return self.inputs == {"A"} and self.outputs == {"Y"}

    def is_clock_gate(self):
        return {"CLK", "GATE"} <= self.inputs and "GCLK" in self.outputs

    def is_test_gate(self):
        return bool(GATE_MASTER.match(self.master))

    def is_register(self):
        return "CLK" in self.inputs and "Q" in self.outputs and not self.is_clock_gate()

    def is_scan_flop(self):
        return self.is_register() and "SCD" in self.inputs

    def is_latch(self):
        return "D" in self.inputs and "Q" in self.outputs and bool({"GATE", "GATE_N"} & self.inputs)

    def is_constant(self):
        return not self.inputs and bool(self.outputs)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, ports=None):
        ports = ports or cell_ports()
        with open(path) as source:
            self.text = source.read()
        self.aliases = dict(ASSIGN.findall(self.text))
        self.inputs = set(INPUT.findall(self.text))
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for found in INSTANCE.finditer(self.text):
            master, name, body = found.groups()
            pins = {pin: self.net(net) for pin, net in PIN.findall(body) if net.strip()}
            cell = Cell(name, master, pins, found.span(), ports.get(master, (set(pins), set())))
            self.cells[name] = cell
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
        if not self.cells:
            raise NetlistError(f"no cells in {path}")

    def net(self, name):
        name = name.strip()
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def is_input(self, net):
        return net.split("[")[0] in self.inputs and net not in self.driver

    # Driving cell and pin behind buffers, and inverters if allowed, or None
    # at a port or an undriven net
    def source(self, net, inverters=False):
        while net in self.driver:
            cell, pin = self.driver[net]
            if cell.is_buffer() or (inverters and cell.is_inverter()):
                net = cell.pins.get("A", "")
                continue
            return cell, pin, net
        return None, None, net

    # Driver behind buffers and inverters, as (cell, pin, net, inverted),
    # with no cell at a port, an undriven net or a literal
    def logic_source(self, net):
        inverted = False
        while net in self.driver:
            cell, pin = self.driver[net]
            if cell.is_buffer() or cell.is_inverter():
                inverted ^= cell.is_inverter()
                net = cell.pins.get("A", "")
                continue
            return cell, pin, net, inverted
        return None, None, net, inverted

    # 0 or 1 for a net held by a literal or a tie cell, else None
    def constant(self, net):
        cell, pin, net, inverted = self.logic_source(net)
        if cell is None and net in ("1'b0", "1'b1"):
            value = int(net[-1])
        elif cell is not None and cell.is_constant() and pin in ("LO", "HI"):
            value = int(pin == "HI")
        else:
            return None
        return value ^ inverted

    # ------------------------------------------------------------------------
    # Gate cells by kind
    # ------------------------------------------------------------------------

    # Gate cells whose enable is held at 1, the always-on twins and copies
    def always_on_gates(self):
        return sorted(cell.name for cell in self.cells.values()
                      if cell.is_clock_gate() and self.constant(cell.pins.get("GATE", "")) == 1)

    # Cell that a layout copy was made from, or None for a cell that is
    # not a copy
    def original(self, name):
        found = COPY_NAME.match(name)
        return found.group(1) if found else None

    # Clock input above a cell's clock pin, through buffers, inverters and
    # the gates above it, or None
    def clock_root(self, cell):
        net = cell.pins.get("CLK", "")
        seen = set()
        while net not in seen:
            seen.add(net)
            driver, _, net = self.source(net, inverters=True)
            if driver is None:
                return net if self.is_input(net) else None
            if not driver.is_clock_gate():
                return None
            net = driver.pins.get("CLK", "")
        return None

    # ------------------------------------------------------------------------
    # Regional and port gates
    # ------------------------------------------------------------------------

    # Enable source and clock input of a clock gate with a test enable that
    # hangs straight from a clock input, with no other gate above it, or
    # None. Straight means through buffers and inverters alone, which repair
    # puts in pairs on the enables.
    def top_gate(self, cell):
        if not cell.is_clock_gate() or "SCE" not in cell.inputs or "GATE" not in cell.pins:
            return None
        clock_cell, _, clock_net = self.source(cell.pins.get("CLK", ""), inverters=True)
        if clock_cell is not None or not self.is_input(clock_net):
            return None
        enable, pin, enable_net = self.source(cell.pins["GATE"], inverters=True)
        return enable, pin, enable_net, clock_net

    # A regional gate cell is a top gate whose enable comes from a register.
    # The result maps each enable register to its gate cells.
    def regional_gates(self):
        regions = collections.defaultdict(list)
        for cell in self.cells.values():
            top = self.top_gate(cell)
            if top is None:
                continue
            register, pin, _, _ = top
            if register is not None and register.is_register() and pin == "Q":
                regions[register.name].append(cell.name)
        return {register: sorted(names) for register, names in regions.items()}

    # A port gate cell is a top gate on a clock that has no regional gate,
    # with an enable from logic. The clock rule leaves out the window
    # timer's own gate, which also hangs from clk_core with an enable from
    # logic. The always-on twins have a tie cell on their enable and are
    # left out too. The result maps each enable source (cell or input) to
    # its clock and gate cells.
    def port_gates(self):
        regional = {name for names in self.regional_gates().values() for name in names}
        regional_clocks = {self.top_gate(self.cells[name])[3] for name in regional}
        ports = {}
        for cell in self.cells.values():
            top = self.top_gate(cell)
            if top is None or cell.name in regional:
                continue
            enable, _, enable_net, clock_net = top
            if clock_net in regional_clocks:
                continue
            if enable is not None and (enable.is_constant() or enable.is_register()):
                continue
            if enable is None and not self.is_input(enable_net):
                continue
            source = enable.name if enable is not None else enable_net
            ports.setdefault(source, (clock_net, []))[1].append(cell.name)
        return {source: (clock, sorted(names)) for source, (clock, names) in ports.items()}

    # Registers clocked from a gate cell, through buffers, inverters and the
    # clock gates below it
    def clock_sinks(self, gate_name):
        sinks = set()
        pending = [self.cells[gate_name].pins.get("GCLK", "")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                if pin == "A" and (cell.is_buffer() or cell.is_inverter()):
                    pending.extend(cell.pins.get(out, "") for out in cell.outputs)
                elif pin == "CLK" and cell.is_clock_gate():
                    pending.append(cell.pins.get("GCLK", ""))
                elif pin == "CLK" and cell.is_register():
                    sinks.add(cell.name)
        return sinks

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    # Scan inputs reached from a net through buffers, inverters and lock-up
    # latches, and whether the chain's scan output is among the nets passed.
    # Repair puts inverter pairs on the chain links.
    def _next_scan_flops(self, net, end):
        flops = []
        reached_end = False
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            reached_end = reached_end or net == end
            for cell, pin in self.loads.get(net, []):
                if pin == "SCD" and cell.is_scan_flop():
                    flops.append(cell)
                elif pin == "A" and (cell.is_buffer() or cell.is_inverter()):
                    pending.extend(cell.pins.get(out, "") for out in cell.outputs)
                elif pin == "D" and cell.is_latch():
                    pending.append(cell.pins.get("Q", ""))
        return flops, reached_end

    # Scan flops of one chain, in shift order from its scan input
    def scan_chain(self, index):
        net = self.net(f"scan_in[{index}]")
        end = self.net(f"scan_out[{index}]")
        order = []
        members = set()
        while True:
            flops, reached_end = self._next_scan_flops(net, end)
            if len(flops) == 1:
                if flops[0].name in members:
                    raise NetlistError(f"chain {index} loops at {display(flops[0].name)}")
                order.append(flops[0].name)
                members.add(flops[0].name)
                net = flops[0].pins.get("Q", "")
                continue
            if not flops and reached_end:
                return order
            raise NetlistError(f"chain {index}: after {len(order)} flops, net {net} "
                               f"reaches {len(flops)} scan inputs and {'the' if reached_end else 'no'} scan output")

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------

    # Netlist text with pins tied, from {(cell name, pin): constant}
    def tied(self, ties):
        by_cell = collections.defaultdict(dict)
        for (name, pin), value in ties.items():
            by_cell[name][pin] = value
        pieces = []
        position = 0
        for name in sorted(by_cell, key=lambda cell_name: self.cells[cell_name].span[0]):
            start, finish = self.cells[name].span
            body = self.text[start:finish]
            for pin, value in by_cell[name].items():
                body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", body)
                if count != 1:
                    raise NetlistError(f"{name} has no pin {pin} to tie")
            pieces.append(self.text[position:start])
            pieces.append(body)
            position = finish
        pieces.append(self.text[position:])
        return "".join(pieces)


def display(name):
    return name[1:] if name.startswith("\\") else name
