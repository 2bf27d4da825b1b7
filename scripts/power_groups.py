#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py: workload power of a sign-off run by group
# ----------------------------------------------------------------------------

import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

VOLTS = 0.7
HOLD = re.compile(r"^hold(_port_)?\d+$")
CLOCK = re.compile(r"^(clkbuf_|clock_)")
REGISTER = re.compile(r"^(SDF|DFF|DLL)")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def clock_pin_capacitance(platform):
    """CLK pin capacitance (fF) of every flop master in the TT Liberty views"""
    found = {}
    for path in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_*_TT_nldm_220123.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell \((\w+)\)", line)
                if match:
                    cell, pin = match.group(1), None
                match = re.match(r"\s*pin \((\w+)\)", line)
                if match:
                    pin = match.group(1)
                match = re.match(r"\s*capacitance : ([0-9.]+);", line)
                if match and cell and pin == "CLK" and cell not in found:
                    found[cell] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power table by group.")
    parser.add_argument("table", type=Path, help="instances.tsv of a sign-off run's power check")
    parser.add_argument("--macro-mw", type=float, required=True, help="the macros' assumed power (mW)")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--period-ns", type=float, default=0.937, help="the core clock's period (ns)")
    args = parser.parse_args()

    if not args.table.is_file():
        print(f"power_groups: no table {args.table}")
        return 1
    pin_caps = clock_pin_capacitance(args.platform)
    groups = {name: [0, 0.0, 0.0] for name in
              ("macro views", "clock network", "registers", "hold buffers", "other logic")}
    leakage = 0.0
    clock_pins_ff = 0.0
    with open(args.table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            if PHYSICAL.match(cell):
                continue
            if cell.startswith("fakeram"):
                group = "macro views"
            elif CLOCK.match(name) or cell.startswith("ICG"):
                group = "clock network"
            elif REGISTER.match(cell):
                group = "registers"
                if cell not in pin_caps and cell.startswith("SDF"):
                    print(f"power_groups: no CLK capacitance for {cell}")
                    return 1
                clock_pins_ff += pin_caps.get(cell, 0.0)
            elif HOLD.match(name):
                group = "hold buffers"
            else:
                group = "other logic"
            groups[group][0] += 1
            groups[group][1] += float(row["internal_w"]) * 1e3
            groups[group][2] += float(row["switching_w"]) * 1e3
            leakage += float(row["leakage_w"]) * 1e3

    print(f"{'group':34s} {'cells':>7s} {'internal':>9s} {'switching':>10s} {'total':>8s}  (mW)")
    total = args.macro_mw + leakage
    print(f"{'macros, assumed':34s} {'':>7s} {'':>9s} {'':>10s} {args.macro_mw:8.2f}")
    for group, (cells, internal, switching) in groups.items():
        print(f"{group:34s} {cells:7d} {internal:9.2f} {switching:10.2f} {internal + switching:8.2f}")
        total += internal + switching
    print(f"{'leakage, every cell and macro':34s} {'':>7s} {'':>9s} {'':>10s} {leakage:8.2f}")
    print(f"{'total':34s} {'':>7s} {'':>9s} {'':>10s} {total:8.2f}")
    # Register clock pins switch twice a cycle; gated ones less, so this is a
    # bound on their share of the clock network's switching power.
    pins_mw = clock_pins_ff * 1e-15 * VOLTS ** 2 / (args.period_ns * 1e-9) * 1e3
    print(f"register clock pins in the clock network's switching, at most: {pins_mw:.2f} mW "
          f"({clock_pins_ff / 1000:.2f} pF)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
