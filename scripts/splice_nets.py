#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_nets.py: routed wiring of listed nets into a DEF
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def parse_args():
    parser = argparse.ArgumentParser(
        description="Writes the base DEF with the NETS statements of the listed nets taken "
                    "from the routed DEF; every other line stays as it is.")
    parser.add_argument("base", type=Path, help="DEF whose listed nets are unrouted")
    parser.add_argument("routed", type=Path, help="DEF in which the listed nets are routed")
    parser.add_argument("--nets", type=Path, required=True, help="names of the nets to take, a line each")
    parser.add_argument("--out", type=Path, required=True)
    return parser.parse_args()


def nets_section(lines, path):
    """Index range of the NETS section's statements and the statements by net."""
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"splice_nets: {path} has no NETS section")
    statements = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words or words[0] != "-":
            sys.exit(f"splice_nets: {path} line {index + 1} starts no net statement: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"splice_nets: {path}: net {words[1]} has no closing ';'")
        statements[words[1]] = (first, index + 1)
        index += 1
    return start, end, statements


def main():
    args = parse_args()
    names = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
    base = args.base.read_text().splitlines(keepends=True)
    routed = args.routed.read_text().splitlines(keepends=True)
    _, _, base_nets = nets_section(base, args.base)
    _, _, routed_nets = nets_section(routed, args.routed)

    replacements = {}
    for name in names:
        if name not in base_nets:
            sys.exit(f"splice_nets: net {name} is not in {args.base}")
        if name not in routed_nets:
            sys.exit(f"splice_nets: net {name} is not a routed net of {args.routed}")
        first, last = routed_nets[name]
        text = "".join(routed[first:last])
        if "+ ROUTED" not in text:
            sys.exit(f"splice_nets: net {name} has no wiring in {args.routed}")
        replacements[base_nets[name][0]] = (base_nets[name][1], text)

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            last, text = replacements[index]
            out.append(text)
            index = last
        else:
            out.append(base[index])
            index += 1
    args.out.write_text("".join(out))
    print(f"splice_nets: {len(replacements)} nets of {args.routed} written into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
