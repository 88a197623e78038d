#!/usr/bin/env python3
"""Power and area by cell group, from sign-off's per-instance power table and the groups that
scripts/cell_groups.tcl writes for the same database.

usage: power_groups.py INSTANCES_TSV GROUPS_TSV [--stage-holds NAME=GROUPS_TSV ...]

Every instance of the power table must have a group, and every group row a power row, or the
script fails: a table that leaves cells out would read low."""
import argparse
import collections
import csv
import sys


def read_tsv(path, key_field):
    with open(path, newline="") as f:
        reader = csv.DictReader(f, delimiter="\t")
        rows = {}
        for row in reader:
            rows[row[key_field]] = row
    if not rows:
        sys.exit(f"FAIL: {path} has no rows")
    return rows


def norm(name):
    # The power table and the database spell escaped names differently.
    return name.replace("\\", "")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("instances")
    ap.add_argument("groups")
    ap.add_argument("--stage-holds", nargs="*", default=[])
    args = ap.parse_args()

    power = {norm(k): v for k, v in read_tsv(args.instances, "instance").items()}
    groups = {norm(k): v for k, v in read_tsv(args.groups, "instance").items()}
    missing = sorted(set(power) - set(groups))
    extra = sorted(n for n in set(groups) - set(power) if groups[n]["group"] != "physical")
    if missing:
        sys.exit(f"FAIL: {len(missing)} instances of the power table have no group, e.g. {missing[:3]}")
    if extra:
        sys.exit(f"FAIL: {len(extra)} instances have a group but no power row, e.g. {extra[:3]}")

    fields = ("internal_w", "switching_w", "leakage_w", "total_w")
    sums = collections.defaultdict(lambda: [0.0] * 4)
    count = collections.Counter()
    area = collections.Counter()
    sizes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in groups.items():
        kind = row["group"]
        count[kind] += 1
        area[kind] += float(row["area_um2"])
        p = power.get(name)
        values = [float(p[f]) for f in fields] if p else [0.0] * 4
        for i, v in enumerate(values):
            sums[kind][i] += v
        if kind in ("clock_buffer", "dummy_load"):
            key = (kind, row["master"])
            sizes[key][0] += 1
            sizes[key][1] += float(row["area_um2"])
            sizes[key][2] += values[3]
        if kind == "clock_buffer":
            lv = int(row["level"])
            levels[lv][0] += 1
            levels[lv][1] += float(row["area_um2"])
            levels[lv][2] += values[3]
    total = sum(s[3] for s in sums.values())
    leak = sum(s[2] for s in sums.values())
    print(f"{'group':14s} {'cells':>7s} {'area_um2':>11s} {'internal_mW':>12s} {'switching_mW':>13s} {'leakage_mW':>11s} {'total_mW':>9s} {'share':>6s}")
    for kind in sorted(sums, key=lambda k: -sums[k][3]):
        s = sums[kind]
        print(f"{kind:14s} {count[kind]:7d} {area[kind]:11.0f} {s[0]*1e3:12.2f} {s[1]*1e3:13.2f} {s[2]*1e3:11.3f} {s[3]*1e3:9.2f} {100*s[3]/total:5.1f}%")
    std_area = sum(a for k, a in area.items() if k not in ("sram", "physical"))
    print(f"{'all':14s} {sum(count.values()):7d} {sum(area.values()):11.0f} {'':12s} {'':13s} {leak*1e3:11.3f} {total*1e3:9.2f}")
    print(f"standard-cell area without fill, taps and diodes: {std_area:.0f} um2")
    print()
    print(f"{'clock cells by size':34s} {'cells':>7s} {'area_um2':>11s} {'total_mW':>9s}")
    for key in sorted(sizes):
        c, a, p = sizes[key]
        print(f"{key[0] + ' ' + key[1]:34s} {c:7d} {a:11.0f} {p*1e3:9.2f}")
    print()
    print(f"{'clock buffers by level':34s} {'cells':>7s} {'area_um2':>11s} {'total_mW':>9s}")
    for lv in sorted(levels):
        c, a, p = levels[lv]
        print(f"{'level ' + str(lv):34s} {c:7d} {a:11.0f} {p*1e3:9.2f}")
    if args.stage_holds:
        print()
        print(f"{'hold buffers by stage':34s} {'in database':>12s} {'added there':>12s}")
        before = set()
        for item in args.stage_holds:
            label, path = item.split("=", 1)
            rows = read_tsv(path, "instance")
            holds = {norm(n) for n, r in rows.items() if r["group"] == "hold_buffer"}
            print(f"{label:34s} {len(holds):12d} {len(holds - before):12d}")
            before = holds


if __name__ == "__main__":
    main()
