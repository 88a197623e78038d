# Writes copies of a good view folder, each with one fault that the view check must reject.
# usage: python3 tests/cases/bad_views.py GOOD_FOLDER OUTDIR
import os
import shutil
import sys

CELL = "lemongrass_ddp"
good, out = sys.argv[1:]


def lines(corner):
    with open(os.path.join(good, f"{CELL}_{corner}.lib")) as handle:
        return handle.readlines()


def write_case(name, corner, text):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for other in ("fast", "typ", "slow"):
        if other != corner:
            shutil.copy(os.path.join(good, f"{CELL}_{other}.lib"), folder)
    with open(os.path.join(folder, f"{CELL}_{corner}.lib"), "w") as handle:
        handle.writelines(text)

    # The LEF and netlist are large and stay as they are.
    for view in ("8_final.lef", "8_final.v"):
        os.symlink(os.path.abspath(os.path.join(good, view)), os.path.join(folder, view))


# SLOW TABLES IN THE FAST VIEW
fast = lines("fast")
slow = lines("slow")
if len(fast) != len(slow):
    sys.exit("bad_views: the fast and slow views differ in length, so their tables cannot be swapped line by line")
swapped = [slow_line if "values(" in fast_line else fast_line for fast_line, slow_line in zip(fast, slow)]
if swapped == fast:
    sys.exit("bad_views: no table was swapped")
write_case("slow_tables", "fast", swapped)

# PIN DROPPED FROM THE TYPICAL VIEW
typical = lines("typ")
start = next(index for index, line in enumerate(typical) if line.strip() == 'pin("cpl_ready") {')
depth = 0
for end in range(start, len(typical)):
    depth += typical[end].count("{") - typical[end].count("}")
    if depth == 0:
        break
write_case("dropped_pin", "typ", typical[:start] + typical[end + 1:])

# TABLE LINE CUT SHORT IN THE SLOW VIEW
cut = list(slow)
line = next(index for index, text in enumerate(cut) if "values(" in text and "," in text)
cut[line] = cut[line][:cut[line].index(",") + 1] + "\n"
write_case("cut_line", "slow", cut)
