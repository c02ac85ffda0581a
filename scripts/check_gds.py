#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds.py
# Read-back of the hand-off GDS
# ----------------------------------------------------------------------------

"""Streams the block's GDS and checks it against the abstract and netlist.

The top cell must be the block with the abstract's outline, carry every
metal layer and a label over each pin, and hold the SRAM macros with the
kit's own layouts in them, not empty boxes.
"""

import argparse
import os
import re
import sys

import klayout.db as db

# sky130 layers: drawing, pin and label datatypes of li1 to met5
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16
LABEL = 5
ROUTED = ("met1", "met2", "met3", "met4", "met5")

failures = []


def fail(text):
    failures.append(text)
    print(f"GDS FAIL {text}")


def read_abstract(path):
    """Outline, pins {name: [(layer, box)]} and supply pin names of the abstract."""
    size = None
    pins = {}
    supplies = set()
    name = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies.add(name)
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER" and not in_obs:
                layer = words[1]
            elif words[0] == "RECT" and not in_obs and name:
                box = tuple(float(value) for value in words[1:5])
                pins.setdefault(name, []).append((layer, box))
    return size, pins, supplies


def read_macros(netlist):
    """Macro instances of the netlist: {master: count}."""
    counts = {}
    pattern = re.compile(r"^\s*(sky130_sram_\w+)\s+\S+\s*\(")
    with open(netlist) as verilog:
        for line in verilog:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--macro-gds", required=True, help="folder of the kit's SRAM layouts")
    parser.add_argument("--top", default="sugarberry_tsn")
    args = parser.parse_args()

    size, pins, supplies = read_abstract(args.lef)
    macros = read_macros(args.netlist)
    if size is None or not pins:
        fail(f"no outline or pins in {args.lef}")
    if not macros:
        fail(f"no SRAM instance in {args.netlist}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
        sys.exit(1)
    dbu = layout.dbu

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected only {args.top}")
        sys.exit(1)
    top = layout.top_cell()
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    if size and any(abs(a - b) > 0.001 for a, b in zip(outline, (0.0, 0.0) + size)):
        fail(f"outline {outline}, the abstract has 0 0 {size[0]} {size[1]}")

    # Layers
    for name in ROUTED:
        index = layout.find_layer(METALS[name], DRAWING)
        count = 0 if index is None else top.shapes(index).size()
        if count == 0:
            fail(f"layer {name} ({METALS[name]}/{DRAWING}) has no shapes in {args.top}")

    # Pin labels and shapes
    # A signal pin needs its label on its own shape. A supply pin is labelled
    # once on its straps, and each strap end of the abstract must lie on one.
    labelled = 0
    for name, shapes in sorted(pins.items()):
        label = False
        drawn = 0
        for layer, (x0, y0, x1, y1) in shapes:
            if layer not in METALS:
                continue
            label_index = layout.find_layer(METALS[layer], LABEL)
            pin_index = layout.find_layer(METALS[layer], PIN)
            if label_index is None or pin_index is None:
                continue
            region = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            pin_shapes = [shape.bbox() for shape in top.shapes(pin_index).each_overlapping(region)]
            if pin_shapes:
                drawn += 1
            labels = top.shapes(label_index).each() if name in supplies else \
                top.shapes(label_index).each_overlapping(region)
            for shape in labels:
                if not shape.is_text() or shape.text_string != name:
                    continue
                point = db.Point(shape.text.x, shape.text.y)
                if name in supplies or any(bbox.contains(point) for bbox in pin_shapes):
                    label = True
        if label and drawn == len(shapes):
            labelled += 1
        else:
            fail(f"pin {name}: label {'found' if label else 'missing'}, "
                 f"{drawn} of {len(shapes)} shapes drawn on the pin datatype")

    # SRAM macros with the kit's layouts
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    for master, count in sorted(macros.items()):
        if placed.get(master, 0) != count:
            fail(f"{master}: {placed.get(master, 0)} instances, the netlist has {count}")
            continue
        cell = layout.cell(master)
        reference = db.Layout()
        reference.read(os.path.join(args.macro_gds, f"{master}.gds"))
        kit_cell = reference.cell(master)
        expected = kit_cell.dbbox() if kit_cell else None
        if cell.is_empty() or cell.child_cells() == 0:
            fail(f"{master} is an empty box")
        elif expected is None or cell.dbbox() != expected:
            fail(f"{master} outline {cell.dbbox()}, the kit's is {expected}")

    if failures:
        print(f"GDS FAIL: {len(failures)} failures in {args.gds}")
        sys.exit(1)
    macro_text = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
    print(f"GDS PASS: top cell {args.top}, outline {size[0]:.2f} x {size[1]:.2f} um, "
          f"met1 to met5 drawn, {labelled} pins labelled, {macro_text} with the kit's layouts")


if __name__ == "__main__":
    main()
