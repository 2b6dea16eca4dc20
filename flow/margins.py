"""Worst slack of each timing item in two sign-off runs, and the change."""
import json
import sys

KINDS = ("setup", "hold", "output_setup", "output_hold", "recovery")


def slacks(run):
    report = json.load(open(f"{run}/report.json"))
    check = report["checks"].get("slack")
    if check is None:
        sys.exit(f"margins: {run} has no slack check")
    found = {}
    for item in check["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in KINDS:
            continue
        value = float(item["text"].split(" ns")[0])
        found[(mode, corner, kind)] = (value * 1000.0, item["text"].split("), ", 1)[-1])
    return found


before = slacks(sys.argv[1])
after = slacks(sys.argv[2])
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
print(f"{'mode':8} {'corner':6} {'item':13} {'before ps':>10} {'after ps':>10} {'change':>8}  path after")
outside = 0
for key in sorted(set(before) | set(after)):
    if key not in before or key not in after:
        print(f"{key[0]:8} {key[1]:6} {key[2]:13} missing in one run")
        outside += 1
        continue
    old, _ = before[key]
    new, path = after[key]
    change = new - old
    mark = "" if abs(change) <= limit else "  <-- over"
    outside += abs(change) > limit
    print(f"{key[0]:8} {key[1]:6} {key[2]:13} {old:10.1f} {new:10.1f} {change:8.1f}  {path}{mark}")
print(f"margins: {outside} items change by more than {limit} ps")
