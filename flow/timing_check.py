#!/usr/bin/env python3
"""Set the worst setup and hold slack of the hand-off timing reports beside those of the sign-off run."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

SIDES = {"setup": "max", "hold": "min"}
CHECK_ROW = re.compile(r"^(\S+(?: \S+)?)\s+(max|min)\s+([+-]\d+\.\d+)\s+(\S+)\s+(\S+)$")
REFERENCE_ROW = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)$")

# Registers picked by the SDC helper for the port budgets. Both lie at the
# mean arrival by the midway of early and late, so their early and late
# arrivals can still differ by a few ps.
REFERENCE_SPREAD = 3.0

REASONS = {
    "capture edge": {
        "checks": {"output setup", "output hold"},
        "text": "An output budget counts from the clock of the reference register. Sign-off's timer takes that "
                "register's late arrival as the capture edge for setup and its early arrival for hold, with no "
                "pessimism removed. The layout tool takes the early arrival for setup and the late one for hold, "
                "less reconvergence pessimism, as for any capture clock. The hand-off is the pessimistic side, by "
                "at most the register's spread between early and late arrival.",
    },
    "reference register": {
        "checks": {"setup", "hold", "recovery", "removal", "output setup", "output hold"},
        "text": "The SDC helper refers the port budgets to the register nearest the mean clock arrival, taken "
                "midway between early and late. Many registers lie within hundredths of a ps of the mean, and in "
                "the layout tool the helper also counts the macros' clock pins and leaves out the lockup latch "
                "and the falling-edge flop, so it can pick another register than sign-off does. Paths from and "
                "to ports then move by the difference of the two registers' early or late arrivals, at most "
                f"{REFERENCE_SPREAD:g} ps either way.",
    },
}


class Unreadable(Exception):
    pass


def handoff_figures(path):
    """Worst slack by check and the port budgets' reference registers, from a hand-off timing report.

    ({check: (side, slack ps, endpoint, startpoint)}, {clock: (early ps, late ps, register)})
    """
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    tables = {}
    for title in ("Worst slack by check", "Port budgets count from"):
        starts = [number for number, line in enumerate(lines) if line.startswith(title)]
        if len(starts) != 1:
            raise Unreadable(f"{path} has no table '{title}'")
        rows = []
        for line in lines[starts[0] + 2:]:
            if not line.strip():
                break
            rows.append(line)
        tables[title] = rows

    checks = {}
    for row in tables["Worst slack by check"]:
        match = CHECK_ROW.match(row)
        if not match:
            raise Unreadable(f"{path}: cannot read the check row {row!r}")
        slack = float(match[3])
        if not math.isfinite(slack):
            raise Unreadable(f"{path}: the slack of {match[1]} is not a number")
        checks[match[1]] = (match[2], slack, match[4], match[5])
    for side in SIDES.values():
        if not any(entry[0] == side for entry in checks.values()):
            raise Unreadable(f"{path} gives no {side} check")

    references = {}
    for row in tables["Port budgets count from"]:
        match = REFERENCE_ROW.match(row)
        if not match:
            raise Unreadable(f"{path}: cannot read the reference row {row!r}")
        references[match[1]] = (float(match[2]), float(match[3]), match[4])
    return checks, references


def signoff_figures(folder):
    """The same from the facts of one sign-off session.

    ({check: (side, slack ps, endpoint, startpoint)}, {clock: register})
    """
    path = folder / "sta.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    checks = {}
    references = {}
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                side, check, port, slack, endpoint, startpoint = fields[1:4] + [float(fields[4])] + fields[5:7]
                if port == "1":
                    check = "output " + ("setup" if side == "max" else "hold")
                slack *= 1e3
                if check not in checks or slack < checks[check][1]:
                    checks[check] = (side, slack, endpoint, startpoint)
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1e3
            elif fields[0] == "reference":
                references[fields[1]] = fields[2]
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: cannot read {line!r}")
    for side in SIDES.values():
        if side not in worst:
            raise Unreadable(f"{path} gives no worst {side} slack")
        found = min((entry[1] for entry in checks.values() if entry[0] == side), default=None)
        if found is None or abs(found - worst[side]) > 0.01:
            raise Unreadable(f"{path}: the worst {side} slack {worst[side]} ps is not that of its endpoints")
    return checks, references


def explain(check, difference, ends, handoff_references, signoff_references):
    """The reason that covers a difference (hand-off less sign-off, ps) of one check, or None.

    ends are the endpoint and startpoint of the check's worst path in the hand-off.
    """
    for name, reason in REASONS.items():
        if check not in reason["checks"]:
            continue
        if name == "capture edge":
            bound = max((late - early for early, late, _ in handoff_references.values()), default=0.0)
            if -bound <= difference < 0:
                return name
        elif name == "reference register":
            moved = [clock for clock, (_, _, register) in handoff_references.items()
                     if signoff_references.get(clock, register) != register]
            at_port = any("/" not in end for end in ends)
            if moved and at_port and abs(difference) <= REFERENCE_SPREAD:
                return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of the sign-off run")
    parser.add_argument("reports", type=Path, help="folder of the hand-off timing reports")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow=SS", "fast=FF"],
                        help="hand-off corner=sign-off corner")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()
    args.output.unlink(missing_ok=True)

    report_path = args.run / "report.json"
    try:
        figures = json.loads(report_path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"timing_check: cannot read the figures of {report_path}: {error}")

    rows = []
    details = []
    problems = []
    used = set()
    for mode in args.modes:
        for pair in args.corners:
            corner, process = pair.split("=")
            try:
                handoff, handoff_references = handoff_figures(args.reports / f"{args.top}_{mode}_{corner}.rpt")
                signoff, signoff_references = signoff_figures(args.run / "timing" / mode / process)
            except Unreadable as error:
                problems.append(str(error))
                continue

            if set(handoff) != set(signoff):
                problems.append(f"{mode} {corner}: the hand-off times the checks {', '.join(sorted(handoff))}, "
                                f"sign-off {', '.join(sorted(signoff))}")
                continue

            row = [mode, corner]
            notes = []
            for word, side in SIDES.items():
                name = f"{word}_slack_{mode}_{process}_ns"
                value = figures.get(name)
                if not isinstance(value, (int, float)) or not math.isfinite(value):
                    problems.append(f"{report_path} has no figure {name}")
                    row += ["..", "..", ".."]
                    continue
                ours = min(entry[1] for entry in handoff.values() if entry[0] == side)
                theirs = 1e3 * value
                if abs(theirs - min(entry[1] for entry in signoff.values() if entry[0] == side)) > 0.01:
                    problems.append(f"{name} is not the worst {side} slack of {mode}/{process} in the run's facts")
                difference = ours - theirs
                row += [f"{ours:+.3f}", f"{theirs:+.3f}", f"{difference:+.3f}"]
                if abs(difference) <= args.tolerance:
                    continue

                # Every check that sets the figure on either side must agree, or
                # differ for a listed reason.
                ceiling = max(ours, theirs)
                for check in sorted(handoff):
                    if handoff[check][0] != side:
                        continue
                    _, mine, endpoint, startpoint = handoff[check]
                    _, yours, their_endpoint, _ = signoff[check]
                    if min(mine, yours) > ceiling:
                        continue
                    apart = mine - yours
                    if abs(apart) <= args.tolerance:
                        reason = "agrees"
                    else:
                        reason = explain(check, apart, (endpoint, startpoint), handoff_references, signoff_references)
                        if reason is None:
                            problems.append(f"{mode} {corner} {word}: {check} differs by {apart:+.3f} ps "
                                            f"({endpoint} against {their_endpoint}) for no listed reason")
                            reason = "NOT EXPLAINED"
                        else:
                            used.add(reason)
                            notes.append(reason)
                    pessimistic = "hand-off" if apart < 0 else "sign-off"
                    details.append(f"{mode:<8} {corner:<5} {check:<13} {mine:>+10.3f} {yours:>+10.3f} {apart:>+8.3f}  "
                                   f"{pessimistic if reason != 'agrees' else '':<9} {reason}: {endpoint}")
            row.append(", ".join(sorted(set(notes))) or "agree")
            rows.append(row)

    if problems:
        for problem in problems:
            print(f"timing_check: {problem}", file=sys.stderr)
        sys.exit(1)

    lines = [
        f"Hand-off timing against sign-off run {args.run}",
        "",
        f"Worst slack over every check of each mode and corner, ps. The figures agree where they lie within "
        f"{args.tolerance:g} ps.",
        "",
        f"{'mode':<8} {'corner':<6} {'setup':>10} {'sign-off':>10} {'diff':>8}  {'hold':>10} {'sign-off':>10} "
        f"{'diff':>8}  reason",
    ]
    for mode, corner, *values, note in rows:
        setup, hold = values[:3], values[3:]
        lines.append(f"{mode:<8} {corner:<6} {setup[0]:>10} {setup[1]:>10} {setup[2]:>8}  "
                     f"{hold[0]:>10} {hold[1]:>10} {hold[2]:>8}  {note}")
    if details:
        lines += ["", "Checks behind each figure that differs, ps",
                  f"{'mode':<8} {'corner':<5} {'check':<13} {'hand-off':>10} {'sign-off':>10} {'diff':>8}  "
                  f"{'pessimism':<9} reason: hand-off endpoint"]
        lines += details
    for name in sorted(used):
        lines += ["", f"{name[0].upper()}{name[1:]}. {REASONS[name]['text']}"]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
