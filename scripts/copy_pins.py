# ----------------------------------------------------------------------------
# copy_pins.py
# Copies the top cell's pin shapes onto drawing
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

# sky130 metal layers, li1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = 0
    for number in METAL_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        copied += shapes.size()
        top.shapes(drawing_layer).insert(shapes)
    layout.write(target)
    print(f"Pin shapes copied to datatype {DRAWING_DATATYPE}: {copied}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
