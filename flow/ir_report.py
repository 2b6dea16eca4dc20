#!/usr/bin/env python3
"""Write a short IR drop report from the power and IR results of a sign-off run."""
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
PHYSICAL_ONLY = ("TAPCELL", "DECAP", "FILLER")
ITEM = re.compile(r"([\d.eE+-]+) % \(at most ([\d.eE+-]+)\), ([\d.eE+-]+) mV at (\S+) \(([-\d.eE+]+), ([-\d.eE+]+)\)")


def fail(message):
    sys.exit(f"ir_report: {message}")


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be read: {error}")


def item(report, check, name):
    items = report.get("checks", {}).get(check, {}).get("items", [])
    found = [entry for entry in items if entry.get("name") == name]
    if not found:
        fail(f"the run has no item {check}:{name}")
    if found[0].get("status") == "error":
        fail(f"{check}:{name} did not run: {found[0].get('text')}")
    return found[0]


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"the run has no figure {name}")
    return value


def logic_cells(folder):
    """Names of the instances that draw current, as the sign-off command counts them for the drop."""
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    names = set()
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if not row["cell"].startswith(PHYSICAL_ONLY):
                names.add(row["instance"])
    if not names:
        fail(f"{path} lists no instance")
    return names


def drops(folder, rail, supply, cells):
    """{instance: (drop in V, x, y)}, the worst terminal of each instance."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    nominal = supply if RAILS[rail] == "power" else 0.0
    found = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if name not in cells:
                continue
            drop = abs(float(row["Voltage"]) - nominal)
            if name not in found or drop > found[name][0]:
                found[name] = (drop, float(row["X location"]), float(row["Y location"]))
    if not found:
        fail(f"{path} has no voltage of a logic cell or macro")
    return found


def hot_spots(found, count, spacing):
    """The worst instances, each at least spacing um from those listed before it."""
    chosen = []
    for name, (drop, x, y) in sorted(found.items(), key=lambda entry: -entry[1][0]):
        if all(math.hypot(x - other[2], y - other[3]) >= spacing for other in chosen):
            chosen.append((name, drop, x, y))
            if len(chosen) == count:
                break
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of the sign-off run")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--reading", required=True, help="the bump reading, in words")
    parser.add_argument("--corner", required=True, help="the corner that the run must have computed power at")
    parser.add_argument("--supply", type=float, required=True, help="supply at that corner, V")
    parser.add_argument("--layout", type=Path, required=True, help="the DEF that the run must have read")
    parser.add_argument("--points", type=int, default=10)
    parser.add_argument("--spacing", type=float, default=10.0, help="um between listed points")
    args = parser.parse_args()
    args.output.unlink(missing_ok=True)

    if not args.run.is_dir():
        fail(f"there is no sign-off run in {args.run}")
    report = read_report(args.run)

    # The run must have read the layout in place.
    layout = os.path.normpath(args.layout)
    if not Path(layout).is_file():
        fail(f"{layout} is missing")
    read_hash = report.get("inputs", {}).get(layout)
    if read_hash is None:
        fail(f"the run in {args.run} did not read {layout}")
    if read_hash != hashlib.sha256(Path(layout).read_bytes()).hexdigest():
        fail(f"the run in {args.run} read another {layout} than the one in place")

    power_mw = figure(report, "power_mw")
    macro_mw = figure(report, "macro_power_mw")
    total = item(report, "power", "total")
    basis = re.search(r"on the run (.+?), mode (\S+), corner (\S+)", total.get("text", ""))
    if not basis:
        fail(f"power:total does not say its workload, mode and corner: {total.get('text')!r}")
    if basis[3] != args.corner:
        fail(f"the run in {args.run} computed power at corner {basis[3]}, not {args.corner}")
    cells = logic_cells(args.run)

    # The power must be the full-rate window's, not the whole run's.
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    window = [re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
              for note in notes]
    window = [match for match in window if match]
    if not window:
        fail(f"the power check of {args.run} gives no window of the workload run")
    start, end, run_ns = (float(value) for value in window[0].groups())

    lines = [
        f"IR drop, {args.reading}",
        "",
        f"Sign-off run {args.run}, layout {layout} (sha256 {read_hash[:12]})",
        f"Power {power_mw:.1f} mW, of which macros {macro_mw:.1f} mW, bench run {basis[1]}, mode {basis[2]}, "
        f"corner {basis[3]}, supply {args.supply:.3f} V",
        f"Activity of the full-rate window, {start:.2f} to {end:.2f} ns of the run's {run_ns:.2f} ns",
        "",
        f"{'rail':<5} {'worst drop':>11} {'share':>7} {'limit':>6}  {'sign-off':<8}  worst point",
    ]
    spots = {}
    for rail in RAILS:
        entry = item(report, "ir", f"drop/{rail}")
        match = ITEM.match(entry.get("text", ""))
        if not match:
            fail(f"ir:drop/{rail} gives no drop: {entry.get('text')!r}")
        share, limit = float(match[1]), float(match[2])
        found = drops(args.run, rail, args.supply, cells)
        worst = max(drop for drop, _, _ in found.values())

        # The voltage file must give the drop that the run judged, or the
        # supply or the cells counted here are not the run's.
        if abs(100 * worst / args.supply - share) > 0.01:
            fail(f"{rail}: the voltage file gives {100 * worst / args.supply:.4f} %, the run {share:.4f} %")

        status = "open" if "pending" in entry else entry.get("status", "..")
        lines.append(f"{rail:<5} {1e3 * worst:>8.2f} mV {share:>6.2f}% {limit:>5.1f}%  {status:<8}  "
                     f"{match[4]} ({float(match[5]):.3f}, {float(match[6]):.3f})")
        spots[rail] = hot_spots(found, args.points, args.spacing)

    for rail, chosen in spots.items():
        lines += ["", f"Worst points of {rail}, at least {args.spacing:g} um apart",
                  f"{'drop':>9} {'share':>7} {'x (um)':>9} {'y (um)':>9}  instance"]
        for name, drop, x, y in chosen:
            lines.append(f"{1e3 * drop:>6.2f} mV {100 * drop / args.supply:>6.2f}% {x:>9.3f} {y:>9.3f}  {name}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
