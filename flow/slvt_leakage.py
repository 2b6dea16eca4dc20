"""Share of SLVT cells in a netlist and the leakage that they cost at SS.

Usage: slvt_leakage.py NETLIST LIB_DIR
Each cell's leakage is its Liberty state-average at SS. Fill, decap and tap
cells have no Liberty view and are left out. The cost is the SLVT
cells' leakage less that of the same cells in LVT.
"""
import collections
import glob
import gzip
import re
import sys

netlist, lib_dir = sys.argv[1], sys.argv[2]


def read_leakage(path):
    opener = gzip.open if path.endswith(".gz") else open
    leakage = {}
    cell = None
    block = None
    with opener(path, "rt") as lib:
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
            if match:
                cell = match.group(1)
                leakage[cell] = 0.0
                continue
            if re.match(r"\s*leakage_power\s*\(\s*\)", line):
                block = {"when": False, "value": None}
                continue
            if block is not None:
                if "when" in line:
                    block["when"] = True
                value = re.match(r"\s*value\s*:\s*([-0-9.eE+]+)", line)
                if value:
                    block["value"] = float(value.group(1))
                if "}" in line:
                    if not block["when"] and block["value"] is not None and cell is not None:
                        leakage[cell] += block["value"]
                    block = None
    return leakage


leakage = {}
for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*"):
    if "RVT" in path:
        continue
    leakage.update(read_leakage(path))
if not leakage:
    sys.exit("slvt_leakage: no Liberty leakage read")

masters = collections.Counter()
for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s+\S+\s*\(", open(netlist).read(), re.M):
    masters[match.group(1)] += 1
if not masters:
    sys.exit("slvt_leakage: no kit cells in the netlist")

total = slvt = cost = cells = fast = 0.0
for master, count in masters.items():
    if re.match(r"(DECAP|FILLER|TAPCELL)", master):
        continue
    if master not in leakage:
        sys.exit(f"slvt_leakage: no leakage for {master}")
    total += count * leakage[master]
    cells += count
    if master.endswith("_SL"):
        twin = master[:-3] + "_L"
        if twin not in leakage:
            sys.exit(f"slvt_leakage: no LVT twin for {master}")
        fast += count
        slvt += count * leakage[master]
        cost += count * (leakage[master] - leakage[twin])
print(f"SLVT {int(fast)} of {int(cells)} kit cells, {100 * fast / cells:.1f}%")
print(f"leakage at SS {total / 1e9:.3f} mW, of it SLVT cells {slvt / 1e9:.3f} mW")
print(f"SLVT cost {cost / 1e9:.3f} mW over the same cells in LVT ({100 * cost / (total - cost):.0f}% of the all-LVT leakage)")
