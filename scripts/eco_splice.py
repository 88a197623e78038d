# Revision netlist for the equivalence check: the synthesis of the patched RTL, with each unit
# that no patch touches, and everything below it, taken from the base's synthesis.
# usage: python3 scripts/eco_splice.py REVISION_V BASE_V OUT_V PATCH...
import re
import sys

revision_file, base_file, out_file = sys.argv[1:4]
patches = sys.argv[4:]

# RTL FILES THAT THE PATCHES CHANGE
changed = set()
for patch in patches:
    for line in open(patch):
        match = re.match(r"\+\+\+ b/rtl/(\w+)\.sv", line)
        if match:
            changed.add(match.group(1))


# MODULES
# Yosys names a unit's module after its source module and its instance path, for example
# \ddp_digest_window$lemongrass_ddp.u_digest_compactor.u_window.
def modules(text):
    found = {}
    for match in re.finditer(r"^module (\S+)(.*?)^endmodule\n", text, re.M | re.S):
        found[match.group(1)] = (match.start(), match.end(), match.group(0))
    return found


revision_text = open(revision_file).read()
revision = modules(revision_text)
base = modules(open(base_file).read())

source_of = {}
for name in revision:
    match = re.match(r"\\(\w+)\$lemongrass_ddp\.(\S+)", name)
    if match:
        source_of[match.group(2)] = match.group(1)


def untouched(name):
    match = re.match(r"\\(\w+)\$lemongrass_ddp\.(\S+)", name)
    if not match or match.group(1) in changed:
        return False
    path = match.group(2).split(".")
    for depth in range(1, len(path)):
        if source_of.get(".".join(path[:depth]), "") in changed:
            return False
    return True


# SPLICE
# A module is only taken where its header, and so its ports, read the same in both.
spliced = []
pieces = []
position = 0
for name, (start, end, body) in sorted(revision.items(), key=lambda item: item[1][0]):
    pieces.append(revision_text[position:start])
    position = end
    if untouched(name) and name in base and base[name][2].split("\n", 1)[0] == body.split("\n", 1)[0]:
        pieces.append(base[name][2])
        spliced.append(name)
    else:
        pieces.append(body)
pieces.append(revision_text[position:])
open(out_file, "w").write("".join(pieces))
print(f"eco_splice: {len(spliced)} of {len(revision)} modules from the base, RTL changed in {', '.join(sorted(changed))}")
