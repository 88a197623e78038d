"""Accepts a check report whose only failures are items listed as open, each with its reason."""
import re
import sys

report_path, open_path = sys.argv[1], sys.argv[2]
listed = {}
for line in open(open_path):
    line = line.strip()
    if line and not line.startswith("#"):
        item, _, reason = line.partition(" ")
        listed[item] = reason.strip()

failures = []
summary = None
for line in open(report_path):
    line = line.rstrip("\n")
    match = re.match(r"^FAIL ([^:]+):", line)
    if match:
        failures.append((match.group(1), line))
    match = re.match(r"^(\d+) passed, (\d+) failed$", line)
    if match:
        summary = int(match.group(2))

status = 0
if summary is None:
    print(f"FAIL {report_path}: no summary line, so the check did not finish")
    status = 1
elif summary != len(failures):
    print(f"FAIL {report_path}: {summary} failed by the summary, {len(failures)} FAIL lines")
    status = 1
for item, line in failures:
    if item in listed:
        print(f"OPEN {line[5:]} ({listed[item]})")
    else:
        print(f"FAIL not listed as open: {line[5:]}")
        status = 1
sys.exit(status)
