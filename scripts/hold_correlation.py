#!/usr/bin/env python3
"""Hold-slack correlation between two sources of parasitics (make hold-correlation).

Each input is written by scripts/hold_slacks.tcl: one line "corner pin slack" per endpoint and
corner. EARLY is the source that a hold repair reads (the tree stage's global routes, or the
flow's extraction), LATE the one that judges its result (the flow's extraction, or sign-off's).
For each corner the report gives the change of each endpoint's slack from EARLY to LATE, and for
each candidate margin how many endpoints lie under it on EARLY (the repair's work) and how many
meet it on EARLY but miss hold on LATE (what the next repair, or sign-off, still finds).

It fails on a missing or empty file, an unread line, a corner without endpoints, or fewer than
90% of EARLY's endpoints found in LATE.
"""
import argparse
import sys

MARGINS = (0.0, 0.01, 0.02, 0.03, 0.04, 0.05, 0.08)
QUANTILES = (0.001, 0.01, 0.05, 0.5, 0.95, 0.99, 0.999)


def fail(message):
    print(f"hold_correlation FAIL: {message}")
    sys.exit(1)


def read(path):
    slacks = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines:
        fail(f"{path}: empty")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("fast", "slow"):
            fail(f"{path}:{number}: not read: {line!r}")
        try:
            slacks[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: slack not read: {line!r}")
    return slacks


def quantile(values, q):
    index = min(len(values) - 1, max(0, int(round(q * (len(values) - 1)))))
    return values[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("early")
    parser.add_argument("late")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    early = read(args.early)
    late = read(args.late)
    if args.label:
        print(args.label)
    for corner in ("fast", "slow"):
        keys = [key for key in early if key[0] == corner]
        if not keys:
            fail(f"no endpoint at {corner} in {args.early}")
        matched = [key for key in keys if key in late]
        if len(matched) < 0.9 * len(keys):
            fail(f"{corner}: only {len(matched)} of {len(keys)} endpoints found in {args.late}")
        deltas = sorted(late[key] - early[key] for key in matched)
        mean = sum(deltas) / len(deltas)
        print(f"{corner}: {len(matched)} endpoints matched, {len(keys) - len(matched)} of EARLY not in LATE")
        print(f"  late - early (ns): mean {mean:+.4f}, min {deltas[0]:+.4f}, max {deltas[-1]:+.4f}")
        print("  quantiles: " + ", ".join(f"{100 * q:g}% {quantile(deltas, q):+.4f}" for q in QUANTILES))
        print(f"  worst slack: early {min(early[key] for key in matched):+.4f}, late {min(late[key] for key in matched):+.4f}")
        for margin in MARGINS:
            under = sum(1 for key in matched if early[key] < margin)
            escape = sum(1 for key in matched if early[key] >= margin and late[key] < 0)
            print(f"  margin {margin:.2f}: {under} endpoints under it early; {escape} meet it early and miss hold late")


if __name__ == "__main__":
    main()
