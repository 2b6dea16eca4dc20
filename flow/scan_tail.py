#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib


def crossing_sources(config):
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("crossing", [])
    return [name for entry in entries if "scan_out" in entry.get("to", []) for name in entry.get("from", [])]


def chain_tails(record):
    tails = {}
    with open(record) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "instance", "inverted"]:
            sys.exit(f"scan tail: {record} has no stitching record header")
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"scan tail: unreadable line in {record}: {line.strip()}")
            chain, _, instance, _ = fields
            if not instance.startswith("scan_out"):
                tails[int(chain)] = instance
    return tails


def register_name(instance):
    # Flop instances carry the synthesized cell suffix and escaped brackets.
    return re.sub(r"\$_.*$", "", instance.replace("\\", ""))


parser = argparse.ArgumentParser()
parser.add_argument("record")
parser.add_argument("config")
args = parser.parse_args()

sources = crossing_sources(args.config)
tails = chain_tails(args.record)
if not tails:
    sys.exit(f"scan tail: no chain in {args.record}")
last = max(tails)
tail = register_name(tails[last])
if sources != [tail]:
    sys.exit(f"scan tail: FAILED, chain {last} ends on {tail}, the crossing of scan_out names {sources}")
print(f"scan tail: chain {last} ends on {tail}, as the crossing of scan_out names it")
