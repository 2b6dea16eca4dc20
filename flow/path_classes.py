"""Setup endpoints of flow/path_list.tcl sorted into path classes.

Usage: path_classes.py PATHS [PATHS_AFTER]
A class is the first pattern below that matches 'start end'. With a second
list, each class shows its worst slack in both.
"""
import re
import sys

CLASSES = [
    ("header write data", r" u_header_buffer\.g_macro\[\d\]\.u_sram\.u_macro/wd_in"),
    ("header macro address and enables", r" u_header_buffer\.g_macro\[\d\]\.u_sram\.u_macro/"),
    ("parse step next state (C cycle)", r" g_step\[\d\]\.u_step\.out_"),
    ("state table read to select and length (B cycle)", r"u_state_table\.u_macro/rdata_out\S* (g_step|u_transition_table)"),
    ("parse step, other", r"g_step\[\d\]\.u_step\.\S* g_step"),
    ("ingress input ports", r"^in_\S* "),
    ("ingress ready and slots", r" u_ingress\.ready_q|^u_ingress\.\S* u_ingress\."),
    ("ingress into BIST and arbiter", r"^u_ingress\.\S* u_(mbist|arbiter)"),
    ("reset forces on ports", r"^rst_n (in_ready|res_valid)"),
    ("result ports", r" res_\S*$"),
    ("ingress ready port", r" in_ready$"),
    ("context store", r"u_context_store"),
    ("result assembly", r"u_result_assembly"),
    ("arbiter", r"u_arbiter"),
    ("realign", r"u_realign"),
    ("APB and EVENTS", r"u_apb_regs"),
    ("BIST", r"u_mbist"),
]


def read(name):
    rows = []
    for line in open(name):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"path_classes: unparsed line in {name}: {line.rstrip()}")
        rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


def classify(rows):
    found = {}
    for slack, start, end in rows:
        text = f"{start} {end}"
        name = next((label for label, pattern in CLASSES if re.search(pattern, text)), "other")
        worst, count, failing = found.get(name, (slack, 0, 0))
        found[name] = (min(worst, slack), count + 1, failing + (slack < 0))
    return found


before = classify(read(sys.argv[1]))
after = classify(read(sys.argv[2])) if len(sys.argv) > 2 else None
names = sorted(set(before) | set(after or {}), key=lambda n: min(before.get(n, (1e9,))[0], (after or {}).get(n, (1e9,))[0]))
header = f"{'class':50} {'worst ps':>9} {'listed':>7} {'failing':>8}"
if after is not None:
    header += f" {'after ps':>9} {'listed':>7} {'failing':>8}"
print(header)
for name in names:
    line = f"{name:50}"
    for table in [before] + ([after] if after is not None else []):
        if name in table:
            worst, count, failing = table[name]
            line += f" {worst:9.1f} {count:7d} {failing:8d}"
        else:
            line += f" {'..':>9} {0:7d} {0:8d}"
    print(line)
