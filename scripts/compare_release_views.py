#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_release_views.py: release views against the previous release's
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SDC_MODES = ("func", "shift")


class CompareError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CompareError(f"cannot read {path}")
    return path.read_text()


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def lef_outline_and_pins(path):
    text = read_text(path)
    outline = [line.strip() for line in re.findall(r"^\s*(?:CLASS|ORIGIN|FOREIGN|SIZE|SITE)\b.*;\s*$",
                                                   text, re.M)]
    if not outline:
        raise CompareError(f"{path}: no SIZE or CLASS line")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = match.group(2)
    if not pins:
        raise CompareError(f"{path}: no PIN block")
    return outline, pins


def compare_lef(old_path, new_path):
    faults = []
    old_outline, old_pins = lef_outline_and_pins(old_path)
    new_outline, new_pins = lef_outline_and_pins(new_path)
    if old_outline != new_outline:
        faults.append("LEF: the outline lines differ")
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"LEF: pin {name} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"LEF: pin {name} is new")
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            faults.append(f"LEF: pin {name} differs")
    return faults, f"LEF: {len(new_pins)} pins compared"


# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
def compare_pins(old_path, new_path):
    old_lines = read_text(old_path).splitlines()
    new_lines = read_text(new_path).splitlines()
    if len(old_lines) < 2:
        raise CompareError(f"{old_path}: no pin rows")
    faults = []
    if len(old_lines) != len(new_lines):
        faults.append(f"pin order: {len(old_lines)} lines against {len(new_lines)}")
    for number, (old, new) in enumerate(zip(old_lines, new_lines), start=1):
        if old != new:
            faults.append(f"pin order: line {number} differs ({old!r} against {new!r})")
    return faults, f"pin order: {len(old_lines)} lines compared"


# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------
INSERTION_BLOCK = re.compile(r"^array set insertion \{\n(.*?)^\}\n", re.M | re.S)
INSERTION_LINE = re.compile(r"^\s+(SS|FF),(clk|reg_clk)\s+[0-9.]+\s*$")


def sdc_without_insertion(path):
    text = read_text(path)
    blocks = INSERTION_BLOCK.findall(text)
    if len(blocks) != 1:
        raise CompareError(f"{path}: {len(blocks)} insertion tables, not one")
    values = [line for line in blocks[0].splitlines() if line.strip()]
    if len(values) != 4 or not all(INSERTION_LINE.match(line) for line in values):
        raise CompareError(f"{path}: the insertion table does not hold the four corner and clock values")
    return INSERTION_BLOCK.sub("array set insertion {\n}\n", text), values


def compare_sdc(old_path, new_path):
    old_text, old_values = sdc_without_insertion(old_path)
    new_text, new_values = sdc_without_insertion(new_path)
    faults = []
    old_lines = old_text.splitlines()
    new_lines = new_text.splitlines()
    for number, (old, new) in enumerate(zip(old_lines, new_lines), start=1):
        if old != new:
            faults.append(f"{new_path.name}: line {number} differs outside the insertion table")
            break
    if len(old_lines) != len(new_lines):
        faults.append(f"{new_path.name}: {len(old_lines)} lines against {len(new_lines)}")
    changed = [f"{old.split()[0]} {old.split()[1]} -> {new.split()[1]}"
               for old, new in zip(old_values, new_values) if old != new]
    note = f"{new_path.name}: equal but the insertion table ({', '.join(changed) or 'unchanged'})"
    return faults, note


def main():
    parser = argparse.ArgumentParser(description="Hold a release's views to the previous release's: "
                                                 "equal LEF pins and pin order, SDC equal but the insertion delays.")
    parser.add_argument("old", type=Path, help="views folder of the previous release")
    parser.add_argument("new", type=Path, help="views folder of this release")
    arguments = parser.parse_args()
    faults = []
    notes = []
    try:
        for compare, name in [(compare_lef, "gcr_packer.lef"), (compare_pins, "gcr_packer_pins.csv")] + \
                [(compare_sdc, f"gcr_packer_{mode}.sdc") for mode in SDC_MODES]:
            found, note = compare(arguments.old / name, arguments.new / name)
            faults += found
            notes.append(note)
    except CompareError as error:
        print(f"compare_release_views: FAIL: {error}")
        return 1
    for note in notes:
        print(f"compare_release_views: {note}")
    for fault in faults[:40]:
        print(f"compare_release_views: FAIL: {fault}")
    if faults:
        print(f"compare_release_views: {len(faults)} faults between {arguments.old} and {arguments.new}")
        return 1
    print(f"compare_release_views: PASS {arguments.new} against {arguments.old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
