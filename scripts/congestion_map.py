# ----------------------------------------------------------------------------
# congestion_map.py
# Picture of global-route demand against track capacity
# ----------------------------------------------------------------------------

import argparse
import struct
import zlib

import numpy as np

# sky130hd routing layers: pitch in um and whether tracks run along x
LAYERS = {
    "met1": (0.34, True),
    "met2": (0.46, False),
    "met3": (0.68, True),
    "met4": (0.92, False),
}


def read_guides(path, gcell, width, height):
    columns = int(width / gcell) + 1
    rows = int(height / gcell) + 1
    demand = {layer: np.zeros((rows, columns)) for layer in LAYERS}
    step = gcell * 1000
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in demand:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            i0, i1 = int(x0 // step), int((x1 - 1) // step)
            j0, j1 = int(y0 // step), int((y1 - 1) // step)
            # A box of one gcell is a via or a pin access, not a wire
            if i0 == i1 and j0 == j1:
                continue
            demand[fields[4]][j0:j1 + 1, i0:i1 + 1] += 1
    return demand


def colour(ratio):
    ratio = np.clip(ratio, 0.0, 2.0)
    low = ratio <= 1.0
    image = np.zeros(ratio.shape + (3,))
    image[..., 0] = np.where(low, 255 * ratio, 255)
    image[..., 1] = np.where(low, 255 * ratio, 255 * (2.0 - ratio))
    image[..., 2] = np.where(low, 90 * (1.0 - ratio), 0)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    pixels = image.astype(np.uint8)
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("image")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--adjustments", nargs=8, required=True, metavar="LAYER VALUE")
    parser.add_argument("--scale", type=int, default=2)
    arguments = parser.parse_args()

    adjustments = dict(zip(arguments.adjustments[0::2], map(float, arguments.adjustments[1::2])))
    demand = read_guides(arguments.guides, arguments.gcell, *arguments.die)

    # Horizontal layers on the left, vertical on the right, 1.0 in yellow
    halves = []
    for along_x in (True, False):
        used = sum(demand[layer] for layer, (_, horizontal) in LAYERS.items() if horizontal == along_x)
        tracks = sum(arguments.gcell / pitch * (1.0 - adjustments.get(layer, 0.0))
                     for layer, (pitch, horizontal) in LAYERS.items() if horizontal == along_x)
        ratio = used / tracks
        print(f"{'horizontal' if along_x else 'vertical'}: {int((ratio > 1.0).sum())} of {ratio.size} gcells "
              f"over the derated tracks, worst {ratio.max():.2f}")
        halves.append(colour(ratio[::-1]))
    gap = np.full((halves[0].shape[0], 4, 3), 255.0)
    image = np.concatenate([halves[0], gap, halves[1]], axis=1)
    image = np.repeat(np.repeat(image, arguments.scale, axis=0), arguments.scale, axis=1)
    write_png(arguments.image, image)


if __name__ == "__main__":
    main()
