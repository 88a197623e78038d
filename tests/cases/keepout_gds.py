# Writes two small layouts of the die for the keep-out check: one clean, and one with a
# TopMetal2 strap and a Metal1 shape inside the PLL keep-out.
# usage: python3 tests/cases/keepout_gds.py OUTDIR
import os
import sys
import klayout.db as kdb

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for name, bad in (("clean", False), ("bad", True)):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lemongrass_ddp")
    metal1 = layout.layer(8, 0)
    boundary = layout.layer(189, 4)
    top.shapes(boundary).insert(kdb.DBox(0, 0, 2520, 1680))
    top.shapes(metal1).insert(kdb.DBox(100, 100, 200, 101))
    if bad:
        top.shapes(layout.layer(134, 0)).insert(kdb.DBox(20, 500, 2200, 510))
        top.shapes(metal1).insert(kdb.DBox(2400, 1600, 2410, 1601))
    layout.write(os.path.join(out, f"{name}.gds"))
