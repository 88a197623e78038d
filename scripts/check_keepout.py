# Nothing on TopMetal2 and nothing inside the PLL keep-out, read from the streamed GDS.
# usage: $PYTHON_EXE scripts/check_keepout.py GDS TOP DIE_WIDTH_UM DIE_HEIGHT_UM
import sys
import klayout.db as kdb

KEEPOUT_SIZE = 250.0
TOPMETAL2 = [(134, layer_type) for layer_type in (0, 2, 4, 22, 25)]
TOPVIA2 = [(133, 0)]

failed = 0


def verdict(ok, name, detail):
    global failed
    if not ok:
        failed += 1
    print(("PASS" if ok else "FAIL") + f" {name}: {detail}")


try:
    gds, top_name = sys.argv[1], sys.argv[2]
    die_width, die_height = float(sys.argv[3]), float(sys.argv[4])
except (IndexError, ValueError) as error:
    print(f"FAIL arguments: {error}")
    sys.exit(1)

layout = kdb.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    print(f"FAIL top cell: {top_name} not in {gds}")
    sys.exit(1)
dbu = layout.dbu

# TOPMETAL2 AND ITS VIAS
# The whole hierarchy counts, SRAM macros included.
for name, layers in (("TopMetal2", TOPMETAL2), ("TopVia2", TOPVIA2)):
    count = 0
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            count += kdb.Region(top.begin_shapes_rec(index)).count()
    verdict(count == 0, f"{name} shapes", f"{count} shapes")

# KEEP-OUT
# Every drawn layer counts, except shapes that span the whole die, such as its boundary marker.
keepout = kdb.Box(int(round((die_width - KEEPOUT_SIZE) / dbu)), int(round((die_height - KEEPOUT_SIZE) / dbu)),
                  int(round(die_width / dbu)), int(round(die_height / dbu)))
inside = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = 0
    shapes = top.begin_shapes_rec_touching(index, keepout)
    while not shapes.at_end():
        shape = shapes.shape()
        box = shape.bbox().transformed(shapes.trans())
        spans_die = box.contains(kdb.Point(0, 0)) and box.contains(keepout.p2)
        if not spans_die and shape.polygon is not None:
            overlap = kdb.Region(shape.polygon.transformed(shapes.trans())) & kdb.Region(keepout)
            if overlap.area() > 0:
                count += 1
        shapes.next()
    if count:
        inside.append(f"{info.layer}/{info.datatype}:{count}")
verdict(not inside, "keep-out", "shapes by layer " + (", ".join(inside) if inside else "none"))

print(f"{failed} failed")
sys.exit(1 if failed else 0)
