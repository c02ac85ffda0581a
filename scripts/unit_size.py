#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_size.py
# Cells and flops by unit from the synthesis netlist
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Each row takes the cells under its instance paths; the longest matching
# path wins, so the synchronisers come out of their parent units.
ROWS = [
    ("``tsn_walker``",         "``u_walker``",                  ["u_walker"]),
    ("``tsn_launch_queue``",   "``u_launch_queue``",            ["u_launch_queue"]),
    ("``tsn_dispatch``",       "``u_dispatch``",                ["u_dispatch"]),
    ("``tsn_tx_ingress``",     "``u_tx_ingress``",              ["u_tx_ingress"]),
    ("``tsn_ptp_clock``",      "``u_ptp_clock``",               ["u_ptp_clock"]),
    ("``tsn_gcl``",            "``u_gcl_port0``",               ["u_gcl_port0"]),
    ("``tsn_gcl``",            "``u_gcl_port1``",               ["u_gcl_port1"]),
    ("``tsn_tx_port``",        "``u_tx_port0``",                ["u_tx_port0"]),
    ("``tsn_tx_port``",        "``u_tx_port1``",                ["u_tx_port1"]),
    ("``tsn_rx_port``",        "``u_rx_port0``",                ["u_rx_port0"]),
    ("``tsn_rx_port``",        "``u_rx_port1``",                ["u_rx_port1"]),
    ("``tsn_rx_capture``",     "``u_rx_capture0``, ``1``",      ["u_rx_capture?"]),
    ("``tsn_seq_recovery``",   "``u_seq_recovery``",            ["u_seq_recovery"]),
    ("``tsn_rx_egress``",      "``u_rx_egress``",               ["u_rx_egress"]),
    ("``tsn_config``",         "``u_config``",                  ["u_config"]),
    ("``tsn_time_sync``",      "``u_time_sync``",               ["u_time_sync"]),
    ("``tsn_window_timer``",   "``u_window_timer``",            ["u_window_timer"]),
    ("``tsn_async_fifo``",     "``u_txcmd_fifo``",              ["u_txcmd_fifo"]),
    ("``tsn_async_fifo``",     "``u_record_fifo0``",            ["u_record_fifo0"]),
    ("``tsn_async_fifo``",     "``u_record_fifo1``",            ["u_record_fifo1"]),
    ("``tsn_async_fifo``",     "``u_event_fifo0``",             ["u_event_fifo0"]),
    ("``tsn_async_fifo``",     "``u_event_fifo1``",             ["u_event_fifo1"]),
    ("``tsn_async_fifo``",     "``u_rx_fifo0``",                ["u_rx_fifo0"]),
    ("``tsn_async_fifo``",     "``u_rx_fifo1``",                ["u_rx_fifo1"]),
    ("``tsn_gate_ctrl``",      "``u_gate_ctrl_g1`` to ``g4``",  ["u_gate_ctrl_g?"]),
    ("``tsn_clock_gate``",     "regional and port gates",       ["u_gate_g?", "u_gate_a?", "u_gate_tx*", "u_gate_rx*"]),
    ("``tsn_reset_sync``",     "``u_reset_*``",                 ["u_reset_*"]),
    ("``tsn_sync``",           "seven, in five units",          ["u_config.u_rx_count_sync", "u_config.u_bank_sync",
                                                                 "u_time_sync.u_request_sync",
                                                                 "u_time_sync.u_acknowledge_sync",
                                                                 "u_tx_ingress.u_free_request_sync",
                                                                 "u_tx_port?.u_free_acknowledge_sync"]),
    ("SRAM macros, wrappers",  "``u_stream0`` to ``u_hist1``",  ["u_stream?", "u_stage?", "u_gcl?", "u_hist?"]),
    ("top level",              "glue, ties",                    [""]),
]

FLOP = re.compile(r"__s?e?df\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
CELL = re.compile(r"\s+(sky130_\w+)\s+(\\\S+|\S+)\s*\($")

FIFO_UNIT = "``tsn_async_fifo``"


def fail(message):
    print(f"Unit size FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

def netlist_cells(path):
    cells = []
    try:
        with open(path) as netlist:
            for line in netlist:
                found = CELL.match(line)
                if found:
                    cells.append((found.group(1), found.group(2).lstrip("\\")))
    except OSError as error:
        fail(f"no netlist: {error}")
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def report_totals(path):
    totals = {}
    try:
        with open(path) as report:
            for line in report:
                words = line.split()
                if len(words) == 2 and words[0] in ("cells", "registers"):
                    totals[words[0]] = int(words[1])
    except OSError as error:
        fail(f"no synthesis results: {error}")
    if set(totals) != {"cells", "registers"}:
        fail(f"{path} gives no cell or register total")
    return totals


# Area of one cell of each type, from the flat cell usage report
def cell_areas(path):
    areas = {}
    try:
        with open(path) as report:
            for line in report:
                words = line.split()
                if len(words) == 3 and words[0].isdigit() and words[2].startswith("sky130_"):
                    areas[words[2]] = float(words[1]) / int(words[0])
    except OSError as error:
        fail(f"no cell usage report: {error}")
    return areas


# ----------------------------------------------------------------------------
# FIFO shapes from the RTL
# ----------------------------------------------------------------------------

def struct_widths(package_path):
    widths = {}
    text = open(package_path).read()
    for body, name in re.findall(r"typedef struct packed \{(.*?)\}\s*(\w+);", text, re.S):
        width = 0
        for field in re.findall(r"logic\s*(\[[^\]]*\])?\s*\w+;", body):
            if field:
                high, low = re.match(r"\[(\d+):(\d+)\]", field).groups()
                width += int(high) - int(low) + 1
            else:
                width += 1
        widths[name] = width
    return widths


def fifo_shapes(top_path, package_path):
    widths = struct_widths(package_path)
    shapes = {}
    text = open(top_path).read()
    pattern = r"tsn_async_fifo\s*#\(\.WIDTH\(([^)]*\)?)\),\s*\.ADDR_BITS\((\d+)\)(?:,\s*\.WORD_GATES\([^)]*\))?\)\s*(\w+)"
    for width_text, address_bits, instance in re.findall(pattern, text):
        bits = re.match(r"\$bits\((\w+)\)", width_text)
        width = widths[bits.group(1)] if bits else int(width_text)
        shapes[instance] = (1 << int(address_bits), width, int(address_bits))
    return shapes


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

def row_of(name):
    best, best_length = None, -1
    for index, (_, _, paths) in enumerate(ROWS):
        for path in paths:
            if path == "":
                matched = not name.startswith("u_")
            else:
                depth = path.count(".") + 1
                head = ".".join(name.split(".")[:depth])
                matched = fnmatch.fnmatchcase(head, path) and name != head
            if matched and len(path) > best_length:
                best, best_length = index, len(path)
    return best


def count(cells, areas):
    rows = [{"cells": 0, "flops": 0, "gates": 0, "area": 0.0} for _ in ROWS]
    for kind, name in cells:
        index = row_of(name)
        if index is None:
            fail(f"cell {name} belongs to no row")
        if kind not in areas:
            fail(f"cell type {kind} has no area in the cell usage report")
        row = rows[index]
        row["cells"] += 1
        row["flops"] += bool(FLOP.search(kind))
        row["gates"] += bool(CLOCK_GATE.search(kind))
        row["area"] += areas[kind]
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(caption, header, lines, aligns):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)

    def render(items):
        cells = []
        for item, width, align in zip(items, widths, aligns):
            cells.append(str(item).ljust(width) if align == "<" else str(item).rjust(width))
        return ("  ".join(cells)).rstrip()

    out = [f".. table:: {caption}", ""]
    out += ["   " + rule, "   " + render(header), "   " + rule]
    out += ["   " + render(line) for line in lines]
    out += ["   " + rule, ""]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--queue-depth", type=int, default=48)
    parser.add_argument("netlist")
    parser.add_argument("results")
    parser.add_argument("cell_usage")
    parser.add_argument("output")
    options = parser.parse_args()

    cells = netlist_cells(options.netlist)
    totals = report_totals(options.results)
    areas = cell_areas(options.cell_usage)
    rows = count(cells, areas)

    # Totals against the synthesis report
    cell_sum = sum(row["cells"] for row in rows)
    flop_sum = sum(row["flops"] for row in rows)
    if cell_sum != totals["cells"]:
        fail(f"{cell_sum} cells by unit, {totals['cells']} in the synthesis report")
    if flop_sum != totals["registers"]:
        fail(f"{flop_sum} flops by unit, {totals['registers']} registers in the synthesis report")
    area_sum = sum(row["area"] for row in rows)

    # FIFO flops against their shape
    shapes = fifo_shapes(f"{options.rtl}/sugarberry_tsn.sv", f"{options.rtl}/tsn_pkg.sv")
    fifos = []
    for (unit, _, paths), row in zip(ROWS, rows):
        if unit != FIFO_UNIT:
            continue
        instance = paths[0]
        if instance not in shapes:
            fail(f"{instance} is not a tsn_async_fifo of the top level")
        depth, width, address_bits = shapes[instance]
        storage = depth * width
        others = 8 * (address_bits + 1) + 6
        if row["flops"] != storage + others:
            fail(f"{instance} has {row['flops']} flops, its shape gives {storage + others}")
        fifos.append((instance, depth, width, storage, others, row["flops"], row["cells"]))

    fifo_lines = [(f"``{fifo[0]}``", fifo[1], fifo[2], *(f"{value:,}" for value in fifo[3:]))
                  for fifo in fifos]
    fifo_lines.append(("total", "", "", *(f"{sum(fifo[column] for fifo in fifos):,}"
                                          for column in range(3, 7))))

    unit_lines = []
    for (unit, instances, _), row in zip(ROWS, rows):
        unit_lines.append((unit, instances, f"{row['cells']:,}", f"{row['flops']:,}",
                           f"{row['gates']:,}", f"{row['area']:,.0f}",
                           f"{100.0 * row['cells'] / cell_sum:.1f}"))
    unit_lines.append(("total", "", f"{cell_sum:,}", f"{flop_sum:,}",
                       f"{sum(row['gates'] for row in rows):,}", f"{area_sum:,.0f}", "100.0"))

    lines = [
        ".. " + "-" * 76,
        ".. unit_size.rst",
        ".. Generated by scripts/unit_size.py from the synthesis netlist",
        ".. " + "-" * 76,
        "",
        f"The table below counts every cell of the netlist at ``QUEUE_DEPTH``",
        f"{options.queue_depth} by its instance path. Flops are the registers of the",
        "synthesis report, clock gates are the instantiated and the inferred ones,",
        "and the area includes the SRAM macros.",
        "",
    ]
    lines += table("Size by unit",
                   ("Unit", "Instances", "Cells", "Flops", "Clock gates", "Area (um2)", "Cells (%)"),
                   unit_lines, "<<>>>>>")
    lines += [
        "The crossing FIFOs keep their entries in flops. Besides the depth times",
        "the width of storage, each holds four pointers of one bit more than its",
        "address on each side (binary and Gray pointer, two synchroniser stages)",
        "and two peer reset chains of three flops. The table below gives that count",
        "beside the measured one, which must agree.",
        "",
    ]
    lines += table("Crossing FIFOs",
                   ("FIFO", "Depth", "Width", "Storage flops", "Other flops", "Flops", "Cells"),
                   fifo_lines, "<>>>>>>")

    with open(options.output, "w") as output:
        output.write("\n".join(lines))
    print(f"Unit size PASS: {cell_sum} cells and {flop_sum} flops in {len(ROWS)} rows, "
          f"as in the synthesis report")


if __name__ == "__main__":
    main()
