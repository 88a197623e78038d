# Draws the routed GDS as a small PNG for the README. Each pixel shows how much of it the signal
# wires of Metal2 to Metal5 cover, one colour a layer, with the SRAM outlines and the die edge
# on top. Power straps, rails and the cells' own shapes are left out.
# usage: $PYTHON_EXE scripts/gds_picture.py GDS PNG [WIDTH]
import struct
import sys
import zlib

import klayout.db as kdb
import numpy

SIGNAL_LAYERS = [
    ((10, 0), (46, 134, 193)),    # Metal2
    ((30, 0), (39, 174, 96)),     # Metal3
    ((50, 0), (192, 57, 43)),     # Metal4
    ((67, 0), (243, 156, 18)),    # Metal5
]

# Signal wires are at most 0.5 um wide here, straps and macro pins wider.
WIDEST_WIRE_UM = 0.8


def coverage(shapes, x0, y0, scale, width, height):
    """Share of each pixel's area that the boxes cover, summed over overlaps."""
    grid = numpy.zeros((height, width + 1))
    for left, bottom, right, top in shapes:
        row_low = int((bottom - y0) * scale)
        row_high = int((top - y0) * scale)
        column_low = int((left - x0) * scale)
        column_high = int((right - x0) * scale)
        area = (right - left) * (top - bottom) * scale * scale
        rows = range(max(row_low, 0), min(row_high, height - 1) + 1)
        columns = max(column_high - column_low + 1, 1)
        share = area / (len(rows) * columns)
        for row in rows:
            grid[row, max(column_low, 0)] += share
            grid[row, min(column_high, width - 1) + 1] -= share
    return numpy.cumsum(grid, axis=1)[:, :width]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def outline(pixels, box, x0, y0, scale, color, thickness):
    height, width, _ = pixels.shape
    left = int((box.left - x0) * scale)
    right = min(int((box.right - x0) * scale), width - 1)
    bottom = int((box.bottom - y0) * scale)
    top = min(int((box.top - y0) * scale), height - 1)
    for step in range(thickness):
        pixels[height - 1 - (bottom + step), left:right + 1] = color
        pixels[height - 1 - (top - step), left:right + 1] = color
        pixels[height - 1 - top:height - bottom, left + step] = color
        pixels[height - 1 - top:height - bottom, right - step] = color


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: gds_picture.py GDS PNG [WIDTH]")
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    scale = width / die.width()
    height = int(round(die.height() * scale))

    image = numpy.ones((height, width, 3))
    for (number, datatype), color in SIGNAL_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            raise SystemExit(f"layer {number}/{datatype} missing in {gds}")
        boxes = []
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if min(box.width(), box.height()) <= WIDEST_WIRE_UM:
                boxes.append((box.left, box.bottom, box.right, box.top))
        if not boxes:
            raise SystemExit(f"no signal wires on layer {number}/{datatype} in {gds}")
        # A pixel a fifth covered by one layer takes most of its colour.
        alpha = numpy.clip(coverage(boxes, die.left, die.bottom, scale, width, height) * 4.0, 0.0, 0.85)
        alpha = alpha[::-1, :, None]
        image = image * (1.0 - alpha) + alpha * numpy.array(color) / 255.0

    # Colours in steps of 24 keep the file small.
    pixels = (numpy.round(image * 255.0 / 24.0) * 24.0).clip(0, 255).astype(numpy.uint8)
    macros = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            outline(pixels, instance.dbbox(), die.left, die.bottom, scale, (0, 0, 0), 2)
            macros += 1
    if macros == 0:
        raise SystemExit(f"no SRAM macro found in {gds}")
    outline(pixels, die, die.left, die.bottom, scale, (96, 96, 96), 1)
    write_png(png, pixels)
    print(f"{png}: {width} x {height}, {macros} macros")


main()
