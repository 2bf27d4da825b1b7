#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_bins.py: placement density by bin from a DEF
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from layout_files import CheckError, platform_lefs, read_lefs

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLOPS = ("DFF", "SDF", "DLL", "DHL")
PAD_PIN_COUNT = 5
PAD_WIDTH = 0.054


def read_components(path):
    """Units, die box and (master, name, x, y) of every placed component."""
    units = None
    die = None
    components = []
    with open(path) as handle:
        in_components = False
        statement = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = numbers[:4]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    statement = ""
                    if "(" not in parts:
                        continue
                    at = parts.index("(")
                    components.append((parts[2], parts[1], int(parts[at + 1]), int(parts[at + 2])))
    if units is None or die is None or not components:
        raise CheckError(f"{path} has no UNITS, DIEAREA or placed COMPONENTS")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description="Standard cell density by bin, and by flop share.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin side (um)")
    arguments = parser.parse_args()
    try:
        masters = read_lefs(platform_lefs(arguments.platform)).macros
        units, die, components = read_components(arguments.def_file)
    except (CheckError, OSError, ValueError) as error:
        print(f"density_bins: FAIL: {error}")
        return 1

    side = arguments.bin * units
    columns = int((die[2] - die[0]) // side) + 1
    rows = int((die[3] - die[1]) // side) + 1
    cells = [[0.0] * columns for _ in range(rows)]
    flops = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]

    for master_name, name, x, y in components:
        master = masters.get(master_name)
        if master is None:
            print(f"density_bins: FAIL: {name} has the unknown master {master_name}")
            return 1
        width, height = master["size"]
        if master_name.startswith(PHYSICAL):
            continue

        # Padding of one site on each side of flops and of cells of five or
        # more signal pins, which no other cell may take
        signals = sum(1 for pin in master["pins"].values() if pin.get("use", "SIGNAL") == "SIGNAL")
        if master_name.startswith(FLOPS) or signals >= PAD_PIN_COUNT:
            width += 2 * PAD_WIDTH
        x0, y0 = x / units, y / units
        x1, y1 = x0 + width, y0 + height
        column0, column1 = int(x0 // arguments.bin), int(x1 // arguments.bin)
        row0, row1 = int(y0 // arguments.bin), int(y1 // arguments.bin)
        for row in range(row0, min(row1, rows - 1) + 1):
            for column in range(column0, min(column1, columns - 1) + 1):
                overlap = (max(0.0, min(x1, (column + 1) * arguments.bin) - max(x0, column * arguments.bin))
                           * max(0.0, min(y1, (row + 1) * arguments.bin) - max(y0, row * arguments.bin)))
                if master["class"].startswith("BLOCK"):
                    blocked[row][column] += overlap
                else:
                    cells[row][column] += overlap
                    if master_name.startswith(FLOPS):
                        flops[row][column] += overlap

    bins = []
    area = arguments.bin * arguments.bin
    for row in range(rows):
        for column in range(columns):
            free = area - blocked[row][column]
            if free < 0.5 * area:
                continue
            bins.append((cells[row][column] / free, flops[row][column] / max(cells[row][column], 1e-9),
                         column * arguments.bin, row * arguments.bin))
    if not bins:
        print("density_bins: FAIL: no bin of standard cell area")
        return 1
    bins.sort(reverse=True)
    heavy = [entry for entry in bins if entry[1] >= 0.5]
    average = sum(entry[0] for entry in bins) / len(bins)
    print(f"bins of {arguments.bin:.0f} um with at least half free: {len(bins)}, mean density {100 * average:.1f} %")
    print(f"densest bin {100 * bins[0][0]:.1f} % at ({bins[0][2]:.0f}, {bins[0][3]:.0f}), "
          f"95th percentile {100 * bins[len(bins) // 20][0]:.1f} %")
    if heavy:
        print(f"flop-heavy bins (flops at least half the cell area): {len(heavy)}, densest "
              f"{100 * heavy[0][0]:.1f} % at ({heavy[0][2]:.0f}, {heavy[0][3]:.0f}), mean "
              f"{100 * sum(entry[0] for entry in heavy) / len(heavy):.1f} %")
    print("densest bins: density %, flop share %, x, y (um)")
    for density, share, x, y in bins[:10]:
        print(f"  {100 * density:6.1f} {100 * share:6.1f} {x:7.0f} {y:7.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
