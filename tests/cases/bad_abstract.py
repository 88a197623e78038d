# Writes copies of a good abstract, each with one fault that the abstract check must reject.
# usage: python3 tests/cases/bad_abstract.py GOOD_LEF OUTDIR
import os
import sys

good, out = sys.argv[1:]
os.makedirs(out, exist_ok=True)
with open(good) as handle:
    lines = handle.readlines()

# NO OBSTRUCTIONS
start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
with open(os.path.join(out, "no_obstructions.lef"), "w") as handle:
    handle.writelines(lines[:start] + lines[end + 1:])

# OBSTRUCTION LINE CUT SHORT
cut = list(lines)
line = next(index for index in range(start, end) if cut[index].strip().startswith("RECT"))
cut[line] = " ".join(cut[line].split()[:4]) + "\n"
with open(os.path.join(out, "cut_line.lef"), "w") as handle:
    handle.writelines(cut)
