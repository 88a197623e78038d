#!/usr/bin/env python3
# Synthesis of a revision with the frozen synthesis of every module whose source no patch
# touches: NETLIST, the hierarchical synthesis of the patched sources, is rewritten in place
# with those modules' text from FROZEN, the base's synthesis.
# usage: scripts/eco_synth_merge.py NETLIST FROZEN PATCH...
import re
import sys


def modules(text):
    parts = re.split(r"(?m)^(?=module )", text)
    head = parts[0]
    found = {}
    order = []
    for part in parts[1:]:
        name = part.split("(", 1)[0].split()[1]
        found[name] = part
        order.append(name)
    return head, found, order


def source(name):
    return name.lstrip("\\").split("$", 1)[0]


netlist_path, frozen_path = sys.argv[1], sys.argv[2]
patched = set()
for patch in sys.argv[3:]:
    for line in open(patch):
        match = re.match(r"\+\+\+ b/rtl/(\w+)\.sv", line)
        if match:
            patched.add(match.group(1))

head, new, order = modules(open(netlist_path).read())
_, frozen, _ = modules(open(frozen_path).read())
kept = 0
for name in order:
    if source(name) not in patched and name in frozen:
        new[name] = frozen[name]
        kept += 1
with open(netlist_path, "w") as out:
    out.write(head + "".join(new[name] for name in order))
print(f"eco_synth_merge: {kept} of {len(order)} modules from the frozen synthesis, patched sources {sorted(patched)}")
