#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

MACROS = {"fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46"}
MACRO_ROLES = {
    "wd_in": "data", "wdata_in": "data",
    "wmask_in": "mask",
    "addr_in": "address", "raddr_in": "address", "waddr_in": "address",
    "we_in": "enable", "ce_in": "enable", "wen_in": "enable", "ren_in": "enable",
}
CLOCK_PORTS = {"clk", "pclk", "tck"}
APB_TAP_PORTS = re.compile(r"^(paddr|psel|penable|pwrite|pwdata|presetn|tms|tdi|trst_n)(\[\d+\])?$")
OTHER_REPAIR = re.compile(r"^(input|output|rebuffer|split|wire|max_cap|load_slew|scan_in_buffer)\d*")
CANDIDATES = ["BUFx2", "BUFx4", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
LIGHT_SLEW = 10.0                       # ps, second index of the kit's tables
LIGHT_LOAD = 1.44                       # fF, second index of the kit's tables
CLOCK_SLEW = 10.0                       # ps, for the hold constraints


def fail(message):
    sys.exit(f"breakdown: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# DEF
class Layout:
    def __init__(self, path):
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.clock_nets = set()
        section = None
        declared = {}
        ended = False
        current = None
        with open(need_file(path)) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;", text)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                    continue
                if text.startswith("END "):
                    if text == "END DESIGN":
                        ended = True
                    section = None
                    current = None
                    continue
                if section == "COMPONENTS" and text.startswith("- "):
                    fields = text.split()
                    if len(fields) < 3:
                        fail(f"{path}:{number}: unparsed component line")
                    self.masters[fields[1].replace("\\", "")] = fields[2]
                elif section == "PINS" and text.startswith("- "):
                    match = re.match(r"^- (\S+) \+ NET (\S+).*?(?:\+ DIRECTION (\w+))?", text)
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    if not match or not direction:
                        fail(f"{path}:{number}: unparsed pin line")
                    self.ports[match.group(1).replace("\\", "")] = direction.group(1)
                elif section == "NETS":
                    if text.startswith("- "):
                        name = text.split()[1].replace("\\", "")
                        current = self.nets[name] = []
                        text = text[2 + len(text.split()[1]):]
                    if current is None:
                        continue
                    head = text.split("+", 1)[0].split(";", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if "(" in inst:
                            continue
                        current.append((inst.replace("\\", ""), pin.replace("\\", "")))
                    if "+ USE CLOCK" in text:
                        self.clock_nets.add(name)
                    if "+" in text or ";" in text:
                        current = None
        if not ended:
            fail(f"{path}: no END DESIGN, the file is cut short")
        for section, count in (("COMPONENTS", len(self.masters)), ("PINS", len(self.ports)),
                               ("NETS", len(self.nets))):
            if section not in declared:
                fail(f"{path}: no {section} section")
            if declared[section] != count:
                fail(f"{path}: {section} declares {declared[section]} and {count} were read")

    def connect(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.output_nets = defaultdict(list)
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(inst, pin)] = net
                direction = pin_direction(library, self.masters[inst], pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                    self.output_nets[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))


def pin_direction(library, master, pin):
    pins = library.get(master, {}).get("pins")
    if pins is None:
        fail(f"no Liberty cell {master}")
    entry = pins.get(pin) or pins.get(pin.split("[")[0])
    if entry is None:
        fail(f"no pin {pin} on {master} in the Liberty")
    return entry["direction"]


# LIBERTY
def read_kit(lib_dir, masters):
    pins = {}
    timing = liberty.Library()
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_FF_nldm_*.lib*"))):
        if re.search(r"_(LVT|SLVT)_FF_", path) and "FAKE" not in path:
            liberty.scan_pins(path, pins)
    for vt in ("LVT", "SLVT", "RVT"):
        for group in ("INVBUF", "SEQ"):
            found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_FF_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} {vt} FF Liberty in {lib_dir}")
            timing.add(found[0])
    for macro in MACROS:
        timing.add(need_file(os.path.join(lib_dir, f"{macro}.lib")))
        liberty.scan_pins(os.path.join(lib_dir, f"{macro}.lib"), pins)
    slow = liberty.Library()
    for vt in ("LVT", "RVT"):
        slow.add(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_2*.lib*"))[0])
    missing = sorted({master for master in masters if master not in pins
                      and not re.match(r"(FILLER|DECAP|TAPCELL)", master)})
    if missing:
        fail(f"no Liberty for {', '.join(missing)}")
    for master in masters:
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            pins.setdefault(master, {"area": 0.0, "pins": {}})
    return pins, timing, slow


# SPEF
def read_spef(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(need_file(path)) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{path}: unparsed line {line.strip()}")
                caps[names.get(fields[1], fields[1].replace("\\", ""))] = float(fields[2]) * scale
    if scale is None or not caps:
        fail(f"{path}: no C_UNIT or no D_NET read")
    return caps


# CELL KINDS
def kind_of(name, master):
    if re.match(r"(FILLER|DECAP)", master):
        return None, None
    if name.startswith("spare_"):
        return "spares", "spare_*"
    if master.startswith("TAPCELL"):
        return "taps and ties", "TAPCELL (tap rows and row ends)"
    if master.startswith("TIE"):
        return "taps and ties", "TIEHI/TIELO"
    if name.startswith("hold"):
        return "hold repair", "hold*"
    match = OTHER_REPAIR.match(name)
    if match:
        return "other repair buffers", match.group(1) + "*"
    if name.startswith("clkbuf_macro_delay"):
        return "clock buffers and gates", "clkbuf_macro_delay*"
    if name.startswith("clkbuf_macro"):
        return "clock buffers and gates", "clkbuf_macro*"
    if name.startswith("clkbuf"):
        return "clock buffers and gates", "clkbuf* (tree)"
    if master.startswith("ICG"):
        return "clock buffers and gates", "ICG masters"
    if master.startswith("CKINV"):
        return "clock buffers and gates", "CKINVDC masters"
    if name.startswith("remap"):
        return "logic", "remap* (timing repair)"
    if re.match(r"(DFF|SDF)", master):
        return "logic", "registers"
    if master.startswith("DLL"):
        return "logic", "latches"
    if re.match(r"_\d+_$", name):
        return "logic", "unnamed (synthesis)"
    return "logic", "named (RTL)"


def cell_kinds(layout):
    kinds = Counter()
    details = Counter()
    for name, master in layout.masters.items():
        kind, detail = kind_of(name, master)
        if kind is None:
            continue
        kinds[kind] += 1
        details[(kind, detail)] += 1
    return kinds, details


# HOLD CHAINS
def endpoint_class(layout, inst, pin, origin):
    master = layout.masters[inst]
    if origin and APB_TAP_PORTS.match(origin):
        return "APB and TAP inputs"
    if master in MACROS:
        role = MACRO_ROLES.get(pin.split("[")[0])
        if role is None:
            fail(f"hold chain ends on unexpected macro pin {inst}/{pin}")
        return f"{master} {role}"
    if pin == "SI":
        return "scan shift"
    if origin:
        return "other input ports"
    return "register to register"


def chain_origin(layout, net):
    source = layout.driver.get(net)
    while source is not None:
        inst, pin = source
        if inst == "PIN":
            return pin
        if not inst.startswith("input") and not inst.startswith("scan_in_buffer"):
            return None
        source = layout.driver.get(layout.pin_net.get((inst, "A")))
    return None


def hold_chains(layout, pins, timing, caps):
    holds = {name for name in layout.masters if name.startswith("hold")}
    endpoints = []
    load_of = {}
    for hold in holds:
        out = layout.output_nets[hold]
        if len(out) != 1:
            fail(f"hold cell {hold} drives {len(out)} nets")
        net = out[0]
        load = caps.get(net)
        if load is None:
            fail(f"no parasitics for net {net}")
        for inst, pin in layout.loads[net]:
            load += pins[layout.masters[inst]]["pins"].get(pin, pins[layout.masters[inst]]["pins"].get(
                pin.split("[")[0], {"capacitance": 0.0}))["capacitance"]
        load_of[hold] = load
    roots = [hold for hold in holds
             if layout.driver.get(layout.pin_net[(hold, "A")], ("", ""))[0] not in holds]

    def walk(hold, slew, delay, cells, origin):
        added, out_slew = timing.delay(layout.masters[hold], slew, load_of[hold])
        delay += added
        cells = cells + [hold]
        for inst, pin in layout.loads[layout.output_nets[hold][0]]:
            if inst in holds:
                walk(inst, out_slew, delay, cells, origin)
            else:
                endpoints.append({"inst": inst, "pin": pin, "delay": delay, "cells": cells, "origin": origin,
                                  "class": endpoint_class(layout, inst, pin, origin)})

    for root in roots:
        walk(root, LIGHT_SLEW, 0.0, [], chain_origin(layout, layout.pin_net[(root, "A")]))
    return holds, endpoints


def hold_table(layout, timing, holds, endpoints, candidate_delays):
    classes = defaultdict(list)
    for endpoint in endpoints:
        classes[endpoint["class"]].append(endpoint)
    owner = {}
    order = sorted(classes, key=lambda name: -len(classes[name]))
    for name in order:
        for endpoint in classes[name]:
            for cell in endpoint["cells"]:
                owner.setdefault(cell, name)
    unreached = holds - set(owner)
    rows = []
    for name in order:
        members = classes[name]
        cells = Counter(layout.masters[cell] for cell, owned in owner.items() if owned == name)
        shared = len({cell for endpoint in members for cell in endpoint["cells"]
                      if owner[cell] != name})
        constraints = []
        for endpoint in members:
            master = layout.masters[endpoint["inst"]]
            try:
                constraints.append(timing.hold(master, endpoint["pin"], LIGHT_SLEW, CLOCK_SLEW))
            except liberty.LibertyError:
                pass
        delays = [endpoint["delay"] for endpoint in members]
        pins = sorted({endpoint["pin"].split("[")[0] for endpoint in members})
        need = {cell: sum(math.ceil(endpoint["delay"] / candidate_delays[cell]) for endpoint in members)
                for cell in ("HB4xp67", "HB3xp67", "HB2xp67")}
        rows.append({
            "class": name, "pins": pins, "endpoints": len(members), "cells": cells,
            "owned": sum(cells.values()), "shared": shared,
            "path cells": sum(len(endpoint["cells"]) for endpoint in members),
            "constraint": (min(constraints), max(constraints)) if constraints else None,
            "constrained": len(constraints),
            "delay": (min(delays), statistics.median(delays), max(delays), sum(delays)),
            "need": need,
        })
    return rows, unreached


def candidate_table(timing, slow):
    rows = []
    for vt, suffix in (("LVT", "L"), ("RVT", "R")):
        for cell in CANDIDATES:
            master = f"{cell}_ASAP7_75t_{suffix}"
            fast_delay = timing.delay(master, LIGHT_SLEW, LIGHT_LOAD)[0]
            slow_delay = slow.delay(master, LIGHT_SLEW, LIGHT_LOAD)[0]
            rows.append((master, slow_delay, fast_delay, timing.cells[master]["area"]))
    return rows


# UNITS
def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    match = re.match(r"^((?:u_|g_)[^.]*)\.", name)
    return match.group(1) if match else None


def unit_weights(layout):
    cache = {}

    def forward(inst):
        if inst in cache:
            return cache[inst]
        cache[inst] = {}
        if re.match(r"(FILLER|DECAP|TAPCELL)", layout.masters[inst]):
            cache[inst] = {"physical only (fill, decap, taps)": 1.0}
            return cache[inst]
        unit = unit_of(inst)
        if unit:
            cache[inst] = {unit: 1.0}
            return cache[inst]
        total = Counter()
        for net in layout.output_nets[inst]:
            for load, _ in layout.loads[net]:
                weights = forward(load)
                for name, share in weights.items():
                    total[name] += share
        size = sum(total.values())
        cache[inst] = {name: share / size for name, share in total.items()} if size else {}
        return cache[inst]

    sys.setrecursionlimit(1000000)
    inputs = defaultdict(list)
    for (inst, pin), net in layout.pin_net.items():
        if net in layout.driver and layout.driver[net][0] != inst:
            inputs[inst].append(net)
    result = {}
    for inst in layout.masters:
        weights = forward(inst)
        if not weights:
            seen = set()
            frontier = list(inputs[inst])
            total = Counter()
            while frontier and not total:
                following = []
                for net in frontier:
                    if net in seen:
                        continue
                    seen.add(net)
                    source = layout.driver[net][0]
                    if source == "PIN":
                        continue
                    unit = unit_of(source)
                    if unit:
                        total[unit] += 1
                    else:
                        following.extend(inputs[source])
                frontier = following
            size = sum(total.values())
            weights = {name: share / size for name, share in total.items()} if size else {"top (ports only)": 1.0}
        result[inst] = weights
    return result


# POWER
def power_group(layout, name, master):
    if master in MACROS:
        return "macros"
    if any(net in layout.clock_nets for net in layout.output_nets[name]):
        return "clock network"
    if re.match(r"(DFF|SDF|DLL)", master):
        return "registers"
    return "combinational"


def read_power(power_dir, layout):
    table = need_file(os.path.join(power_dir, "power", "instances.tsv"))
    report = need_file(os.path.join(power_dir, "report.json"))
    rows = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table}:{number}: unparsed line")
            rows[fields[0]] = [float(value) for value in fields[2:]]
    if not rows:
        fail(f"{table}: no instances")
    with open(report) as handle:
        signoff = json.load(handle)
    return rows, signoff


def signoff_figures(signoff, path):
    figures = signoff.get("figures", {})
    names = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return {name: figures[name] for name in names}


def stated_macro_power(path):
    import tomllib
    with open(need_file(path), "rb") as handle:
        limits = tomllib.load(handle)
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        fail(f"{path}: no power.macro_mw")
    return stated


# CLOCK GATING
def trace_clock(layout, net):
    while True:
        source = layout.driver.get(net)
        if source is None:
            return "undriven", net
        inst, _ = source
        if inst == "PIN":
            return "port", source[1]
        master = layout.masters[inst]
        if master.startswith("ICG"):
            return "gate", inst
        if re.match(r"(BUF|INV|CKINV)", master):
            net = layout.pin_net[(inst, "A")]
            continue
        return "logic", inst


def read_activity(path):
    enables = {}
    with open(need_file(path)) as handle:
        for line in handle:
            match = re.match(r'^set "::so::activity\((.*)\.ENA\)" \{(\S+) (\S+)\}', line)
            if match:
                enables[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not enables:
        fail(f"{path}: no clock gate enable read")
    return enables


# OUTPUT
def write(out, name, lines):
    with open(os.path.join(out, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--power-dir")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--limits", help="sign-off limits with power.macro_mw, added per macro as sign-off does")
    parser.add_argument("--period", type=float, default=0.833, help="ns, for toggles per cycle")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    layout = Layout(args.def_file)
    pins, timing, slow = read_kit(args.lib_dir, set(layout.masters.values()))
    layout.connect(pins)
    spef = args.spef or os.path.join(os.path.dirname(args.def_file), "final.spef")
    caps = read_spef(spef)

    # CELLS BY KIND
    kinds, details = cell_kinds(layout)
    lines = ["kind,recognized by,cells"]
    for kind in ("logic", "hold repair", "other repair buffers", "clock buffers and gates", "taps and ties",
                 "spares"):
        for (group, detail), count in sorted(details.items()):
            if group == kind:
                lines.append(f"{kind},{detail},{count}")
        lines.append(f"{kind},all,{kinds[kind]}")
    lines.append(f"all placed cells without fill and decap,,{sum(kinds.values())}")
    write(args.out, "cells.csv", lines)

    # HOLD CHAINS
    candidates = candidate_table(timing, slow)
    delay_of = {master.split("_")[0]: fast for master, _, fast, _ in candidates if master.endswith("_L")}
    holds, endpoints = hold_chains(layout, pins, timing, caps)
    rows, unreached = hold_table(layout, timing, holds, endpoints, delay_of)
    lines = ["class,macro pins,endpoints,hold cells,by master,cells per endpoint,path cells,cells shared with "
             "another class,hold constraint at FF ps (min max),chain delay at FF ps (min median max),"
             "need ps (sum),HB4xp67 cells,HB3xp67 cells,HB2xp67 cells"]
    for row in rows:
        masters = " ".join(f"{master}:{count}" for master, count in row["cells"].most_common())
        constraint = ("{:.1f} {:.1f}".format(*row["constraint"]) if row["constraint"]
                      else "not read")
        if row["constraint"] and row["constrained"] != row["endpoints"]:
            constraint += f" ({row['constrained']} of {row['endpoints']} read)"
        low, middle, high, total = row["delay"]
        macro_pins = " ".join(row["pins"]) if row["class"].split()[0] in MACROS else ""
        lines.append(f"{row['class']},{macro_pins},{row['endpoints']},{row['owned']},{masters},"
                     f"{row['owned'] / row['endpoints']:.2f},{row['path cells']},{row['shared']},{constraint},"
                     f"{low:.1f} {middle:.1f} {high:.1f},{total:.0f},{row['need']['HB4xp67']},"
                     f"{row['need']['HB3xp67']},{row['need']['HB2xp67']}")
    lines.append(f"all,,{sum(row['endpoints'] for row in rows)},{sum(row['owned'] for row in rows)},,,,,,,,"
                 f"{sum(row['need']['HB4xp67'] for row in rows)},{sum(row['need']['HB3xp67'] for row in rows)},"
                 f"{sum(row['need']['HB2xp67'] for row in rows)}")
    if unreached:
        lines.append(f"hold cells reaching no endpoint,,,{len(unreached)}")
    ports = defaultdict(lambda: [set(), 0])
    for endpoint in endpoints:
        if endpoint["origin"]:
            entry = ports[(endpoint["origin"].split("[")[0], endpoint["class"])]
            entry[0].add(endpoint["origin"])
            entry[1] += 1
    lines += ["", "input port,class,port bits,endpoints"]
    lines += [f"{port},{name},{len(bits)},{count}" for (port, name), (bits, count) in sorted(ports.items())]
    kinds = Counter((endpoint["class"], "register" if re.match(r"(DFF|SDF)", layout.masters[endpoint["inst"]])
                     else "macro" if layout.masters[endpoint["inst"]] in MACROS else "logic gate")
                    for endpoint in endpoints)
    lines += ["", "class,endpoint cell,endpoints"]
    lines += [f"{name},{kind},{count}" for (name, kind), count in sorted(kinds.items())]
    write(args.out, "hold.csv", lines)
    lines = [f"cell,delay at SS ps,delay at FF ps,area um2  (input slew {LIGHT_SLEW:g} ps, load {LIGHT_LOAD:g} fF, "
             "mean of rise and fall)"]
    lines += [f"{master},{slow_delay:.1f},{fast_delay:.1f},{area:.4f}" for master, slow_delay, fast_delay, area
              in candidates]
    write(args.out, "hold_cells.csv", lines)

    if not args.power_dir:
        print("breakdown: no --power-dir, power and clock gating not given")
        return

    # CLOCK GATING
    enables = read_activity(os.path.join(args.power_dir, "activity", "activity.tcl"))
    flops = defaultdict(lambda: Counter())
    per_gate = Counter()
    roots = Counter()
    for name, master in layout.masters.items():
        if not re.match(r"(DFF|SDF)", master):
            continue
        unit = unit_of(name) or "top"
        clock = layout.pin_net.get((name, "CLK"))
        if clock is None:
            fail(f"flop {name} has no clock net")
        kind, source = trace_clock(layout, clock)
        flops[unit]["all"] += 1
        if kind == "gate":
            flops[unit]["gated"] += 1
            per_gate[source] += 1
        else:
            roots[f"{kind} {re.sub(r'[0-9]+', 'N', source)}"] += 1
    lines = ["unit,flops,gated flops,coverage %"]
    for unit in sorted(flops):
        counts = flops[unit]
        lines.append(f"{unit},{counts['all']},{counts['gated']},{100.0 * counts['gated'] / counts['all']:.1f}")
    every = sum(counts["all"] for counts in flops.values())
    gated = sum(counts["gated"] for counts in flops.values())
    lines.append(f"all,{every},{gated},{100.0 * gated / every:.1f}")
    lines += ["", "ungated flops by clock source,flops"] + [f"{root},{count}" for root, count in roots.most_common()]
    write(args.out, "gating.csv", lines)
    lines = ["clock gate,flops,enable high %,enable toggles per cycle"]
    for gate in sorted(name for name, master in layout.masters.items() if master.startswith("ICG")):
        if gate not in enables:
            lines.append(f"{gate},{per_gate[gate]},not in activity,not in activity")
            continue
        density, high = enables[gate]
        lines.append(f"{gate},{per_gate[gate]},{100.0 * high:.2f},{density * args.period * 1e-9:.4f}")
    write(args.out, "gate_duty.csv", lines)

    # POWER
    power, signoff = read_power(args.power_dir, layout)
    absent = [name for name in layout.masters if name not in power
              and not re.match(r"(FILLER|DECAP|TAPCELL)", layout.masters[name])]
    weights = unit_weights(layout)
    by_group = defaultdict(lambda: [0.0] * 4)
    by_unit = defaultdict(lambda: [0.0] * 4)
    by_both = defaultdict(float)
    unknown = []
    for name, values in power.items():
        if name not in layout.masters:
            unknown.append(name)
            continue
        group = power_group(layout, name, layout.masters[name])
        by_group[group] = [a + b * 1e3 for a, b in zip(by_group[group], values)]
        for unit, share in weights[name].items():
            by_unit[unit] = [a + b * 1e3 * share for a, b in zip(by_unit[unit], values)]
            by_both[(unit, group)] += values[3] * 1e3 * share
    total = sum(values[3] for values in power.values()) * 1e3
    figures = signoff_figures(signoff, os.path.join(args.power_dir, "report.json"))

    # The macros' Liberty holds only part of their power, and sign-off adds
    # power.macro_mw of its limits file for every macro on top of the table.
    stated = Counter()
    if args.limits:
        per_master = stated_macro_power(args.limits)
        for name, master in layout.masters.items():
            if master in MACROS:
                if master not in per_master:
                    fail(f"{args.limits}: no power.macro_mw for {master}")
                stated[unit_of(name) or "top"] += per_master[master]
    lines = ["group,internal mW,switching mW,leakage mW,stated macro mW,total mW,sign-off mW"]
    reported = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
    for group in ("clock network", "registers", "combinational", "macros"):
        extra = sum(stated.values()) if group == "macros" else 0.0
        lines.append(f"{group}," + ",".join(f"{value:.3f}" for value in by_group[group][:3])
                     + f",{extra:.3f},{by_group[group][3] + extra:.3f},{figures[reported[group]]:.3f}")
    lines.append("sum," + ",".join(f"{sum(row[i] for row in by_group.values()):.3f}" for i in range(3))
                 + f",{sum(stated.values()):.3f},{total + sum(stated.values()):.3f},{figures['power_mw']:.3f}")
    if not args.limits:
        lines.append("stated macro power,not added (no --limits)")
    if unknown:
        lines.append(f"instances in the power table but not in the DEF,{len(unknown)}")
    if absent:
        lines.append(f"placed cells without a power row,{len(absent)}")
    write(args.out, "power_groups.csv", lines)
    cells = Counter()
    for name, master in layout.masters.items():
        if name in power:
            for unit, share in weights[name].items():
                cells[unit] += share
    lines = ["unit,cells (shares),clock network mW,registers mW,combinational mW,macros mW,stated macro mW,total mW"]
    for unit in sorted(by_unit, key=lambda name: -(by_unit[name][3] + stated[name])):
        lines.append(f"{unit},{cells[unit]:.0f}," + ",".join(f"{by_both[(unit, group)]:.3f}" for group in
                                                          ("clock network", "registers", "combinational", "macros"))
                     + f",{stated[unit]:.3f},{by_unit[unit][3] + stated[unit]:.3f}")
    lines.append(f"sum,{sum(cells.values()):.0f},,,,,{sum(stated.values()):.3f},"
                 f"{sum(row[3] for row in by_unit.values()) + sum(stated.values()):.3f}")
    lines.append(f"sign-off total,,,,,,,{figures['power_mw']:.3f}")
    write(args.out, "power_units.csv", lines)


if __name__ == "__main__":
    main()
