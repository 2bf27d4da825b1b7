#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_by_group.py: routed wire length by net group
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# A net falls in the first group whose pattern one of its pins matches, as
# "instance pin" with escapes removed, or in "other".
GROUPS = [
    ("clock",              r"^(clkbuf|clk_|macro_clock|.*u_clock_gate \S+|.*\.u_gate \S+|ICG)"),
    ("macro write data",   r"u_macro wd_in"),
    ("macro read data",    r"u_macro rd_out"),
    ("macro address",      r"u_macro (addr_in|we_in|ce_in)"),
    ("aligner",            r"^u_aligner\."),
    ("assembler",          r"^u_assembler\."),
    ("planner",            r"^u_planner\."),
    ("crc",                r"^u_crc\."),
    ("queue",              r"^u_queue\."),
    ("registers",          r"^u_registers\."),
]


def net_lengths(path):
    """Manhattan length of each net's routed segments, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"wire_by_group: {path}: no NETS section")
    nets = {}
    for block in section.group(1).split(";\n"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        head = re.match(r"-\s+(\S+)(.*?)(\+ ROUTED|$)", block, re.S)
        name = head.group(1).replace("\\", "")
        pins = [f"{inst.replace(chr(92), '')} {pin}" for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        length = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length += abs(x1 - x0) + abs(y1 - y0)
        nets[name] = (pins, length / units)
    return nets


def group_of(pins):
    for group, pattern in GROUPS:
        if any(re.search(pattern, pin) for pin in pins):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Routed wire length by net group of one or more DEFs.")
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()
    tables = []
    for path in arguments.defs:
        totals = defaultdict(lambda: [0, 0.0])
        for pins, length in net_lengths(path).values():
            entry = totals[group_of(pins)]
            entry[0] += 1
            entry[1] += length
        tables.append(totals)
    names = [group for group, _ in GROUPS] + ["other"]
    print(f"{'group':<20}" + "".join(f"{'nets':>8}{'wire (um)':>12}" for _ in tables))
    for name in names + ["total"]:
        row = f"{name:<20}"
        for totals in tables:
            if name == "total":
                nets = sum(entry[0] for entry in totals.values())
                wire = sum(entry[1] for entry in totals.values())
            else:
                nets, wire = totals.get(name, [0, 0.0])
            row += f"{nets:>8}{wire:>12.0f}"
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
