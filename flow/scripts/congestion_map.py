import argparse
import struct
import sys
import zlib

import odb


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


# White below half use, then yellow to red at full use, and dark red over capacity.
def colour(ratio):
    if ratio < 0.5:
        return (255, 255, 255)
    if ratio > 1.0:
        return (120, 0, 0)
    level = (ratio - 0.5) / 0.5
    return (255, int(255 * (1.0 - level)), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--scale", type=int, default=4)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"{arguments.odb} holds no global routing grid")
    layers = [database.getTech().findLayer(name) for name in arguments.layers.split()]
    if None in layers:
        sys.exit("a routing layer named for the map does not exist")

    # GCELL USE
    # Each gcell shows its usage over its capacity, summed over the routing layers. Blockages count as
    # used tracks, so macros, straps and the notch show as full.
    columns = len(grid.getGridX())
    rows = len(grid.getGridY())
    ratios = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            capacity = sum(grid.getCapacity(layer, column, row) for layer in layers)
            usage = sum(grid.getUsage(layer, column, row) for layer in layers)
            ratios[row][column] = usage / capacity if capacity > 0 else 1.0

    # PICTURE
    # Rows run bottom to top in the grid and top to bottom in the picture. Macros are outlined in black.
    scale = arguments.scale
    width = columns * scale
    height = rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            red, green, blue = colour(ratios[row][column])
            for dy in range(scale):
                start = ((height - 1 - (row * scale + dy)) * width + column * scale) * 3
                pixels[start:start + scale * 3] = bytes((red, green, blue)) * scale
    grid_x = grid.getGridX()
    grid_y = grid.getGridY()

    def column_of(x):
        return max(0, min(columns - 1, sum(1 for edge in grid_x if edge <= x) - 1))

    def row_of(y):
        return max(0, min(rows - 1, sum(1 for edge in grid_y if edge <= y) - 1))

    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        left, right = column_of(box.xMin()) * scale, column_of(box.xMax()) * scale + scale - 1
        bottom, top = row_of(box.yMin()) * scale, row_of(box.yMax()) * scale + scale - 1
        for x in range(left, right + 1):
            for y in (bottom, top):
                pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\x00\x00\x00"
        for y in range(bottom, top + 1):
            for x in (left, right):
                pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\x00\x00\x00"
    write_png(arguments.png, pixels, width, height)

    over = sum(1 for row in ratios for ratio in row if ratio > 1.0)
    busy = sum(1 for row in ratios for ratio in row if ratio > 0.9)
    print(f"congestion map: {columns} x {rows} gcells, {busy} above 90% use, {over} over capacity")


if __name__ == "__main__":
    main()
