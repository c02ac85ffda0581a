#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edit_abstract.py
# Supply pins at the strap ends, obstructions clear of pins
# ----------------------------------------------------------------------------

"""Rewrites the router's abstract of the block for the SoC.

The raw abstract gives VPWR and VGND the whole met5 straps as pins and
blocks every layer over the whole die, pins included. The SoC ring joins
the straps at their ends only, so the supply pins keep the squares at the
die edge. Each obstruction is then set back from the edge by the depth of
the pins on its layer, so that every pin stays reachable from outside.
"""

import argparse
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
END_SIZE = 5.0
SKIPPED_LAYERS = ("nwell", "pwell")


def parse_rect(line):
    return tuple(float(value) for value in line.split()[1:5])


def touches_edge(rect, size):
    x0, y0, x1, y1 = rect
    return x0 <= 0.0 or y0 <= 0.0 or x1 >= size[0] or y1 >= size[1]


def depth(rect, size):
    x0, y0, x1, y1 = rect
    return min(x1, y1, size[0] - x0, size[1] - y0)


def edit(lines):
    size = None
    output = []
    pin_rects = {}
    supply = False
    layer = None
    in_obs = False
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        index += 1

        if stripped.startswith("SIZE "):
            numbers = re.findall(r"[\d.]+", stripped)
            size = (float(numbers[0]), float(numbers[1]))
        elif stripped.startswith("PIN "):
            supply = False
        elif stripped.startswith("USE ") and stripped.split()[1] in SUPPLY_USES:
            supply = True
        elif stripped.startswith("LAYER ") and not in_obs:
            layer = stripped.split()[1]
        elif stripped.startswith("RECT ") and not in_obs:
            rect = parse_rect(stripped.replace(";", ""))
            if supply and not (touches_edge(rect, size) and
                               max(rect[2] - rect[0], rect[3] - rect[1]) <= END_SIZE):
                continue
            pin_rects.setdefault(layer, []).append(rect)

        # Obstructions
        if stripped == "OBS":
            in_obs = True
            output.append(line)
            obs_layers = []
            while lines[index].strip() != "END":
                entry = lines[index].strip()
                if entry.startswith("LAYER "):
                    obs_layers.append(entry.split()[1])
                index += 1
            for name in obs_layers:
                if name in SKIPPED_LAYERS:
                    continue
                inset = max((depth(rect, size) for rect in pin_rects.get(name, [])), default=0.0)
                output.append(f"    LAYER {name} ;\n")
                output.append(f"     RECT  {inset:g} {inset:g} {size[0] - inset:g} {size[1] - inset:g} ;\n")
            continue
        if stripped == "END" and in_obs:
            in_obs = False
        output.append(line)
    return output, pin_rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw")
    parser.add_argument("edited")
    args = parser.parse_args()

    with open(args.raw) as lef:
        lines = lef.readlines()
    output, pin_rects = edit(lines)
    if not pin_rects:
        sys.exit(f"no pins in {args.raw}")
    with open(args.edited, "w") as lef:
        lef.writelines(output)
    shapes = ", ".join(f"{name} {len(rects)}" for name, rects in sorted(pin_rects.items()))
    print(f"Abstract: {args.edited}, pin shapes {shapes}")


if __name__ == "__main__":
    main()
