#!/usr/bin/env python3
"""Write the bump feed points of the placed grid as sign-off power sources."""
import re
import sys
from pathlib import Path


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (bump_\w+) ([\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {"VDD": [], "VSS": []}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for width, x, y0, y1 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( \S+ (\S+) \)", block):
            half = float(width) / units / 2
            straps[net].append((float(x) / units - half, float(x) / units + half, float(y0) / units, float(y1) / units))
    return die, straps


def pads(die, pitch, offset, pad, reading):
    """(net, x, y) of every pad that lies wholly on the die, on a lattice of half the pitch."""
    found = []
    step = pitch / 2
    for i in range(int(die[2] / step) + 1):
        for j in range(int(die[3] / step) + 1):
            x = die[0] + offset + i * step
            y = die[1] + offset + j * step
            if x + pad / 2 > die[2] or y + pad / 2 > die[3]:
                continue
            if reading == "offset":
                if i % 2 != j % 2:
                    continue
                net = "VDD" if i % 2 == 0 else "VSS"
            else:
                if i % 2 or j % 2:
                    continue
                net = "VDD" if (i // 2 + j // 2) % 2 == 0 else "VSS"
            found.append((net, x, y))
    return found


def sources(die, straps, pitch, offset, pad, reading):
    points = {"VDD": [], "VSS": []}
    for net, x, y in pads(die, pitch, offset, pad, reading):
        under = [s for s in straps[net] if s[0] >= x - pad / 2 and s[1] <= x + pad / 2 and s[2] <= y - pad / 2 and s[3] >= y + pad / 2]
        if not under:
            sys.exit(f"no whole M9 strap of {net} under the pad at ({x:.1f}, {y:.1f})")
        for left, right, _, _ in under:
            for dy in (-pad / 2 + 2, 0.0, pad / 2 - 2):
                points[net].append((round((left + right) / 2, 3), round(y + dy, 3)))
    return points


def write(path, points, note):
    lines = [f"# {note}", "# Written by power_sources.py from the placed DEF.", "[power]"]
    for net in ("VDD", "VSS"):
        entries = ",\n".join(f'    ["M9", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [\n{entries},\n]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    def_path, out_dir = sys.argv[1], Path(sys.argv[2])
    settings = read_settings(Path(__file__).with_name("settings.tcl"))
    pitch, offset, pad = settings["bump_pitch"], settings["bump_offset"], settings["bump_pad"]
    die, straps = read_def(def_path)
    write(out_dir / "power_sources.toml", sources(die, straps, pitch, offset, pad, "offset"),
          "VDD bumps on a 50 um grid, VSS bumps on the same grid moved 25 um in x and y.")
    write(out_dir / "power_sources_checkerboard.toml", sources(die, straps, pitch, offset, pad, "checkerboard"),
          "VDD and VSS bumps alternating on one 50 um grid.")


if __name__ == "__main__":
    main()
