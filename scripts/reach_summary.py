#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reach_summary.py: review cases reached by each bench run
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def read_log(path):
    """Counts and beat start columns that the probe printed at the end of a run."""
    text = path.read_text()
    if not re.search(r"^BENCH PASS", text, re.M):
        raise SystemExit(f"reach_summary: {path}: the run did not pass")
    counts = {}
    columns = [0] * 64
    for first, values in re.findall(r"^REACH beat_start\[(\d+)\.\.\d+\] (.*)$", text, re.M):
        for offset, value in enumerate(values.split()):
            columns[int(first) + offset] += int(value)
    for name, value in re.findall(r"^REACH (\w+) (\d+)$", text, re.M):
        counts[name] = int(value)
    if not counts:
        raise SystemExit(f"reach_summary: {path}: no probe counts")
    return counts, columns


def main():
    parser = argparse.ArgumentParser(description="Totals of the reach probe over bench runs, locked against pairs.")
    parser.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args()
    benches = {}
    for path in arguments.logs:
        bench, run = path.stem.split("_", 1)
        counts, columns = read_log(path)
        entry = benches.setdefault(bench, {"counts": {}, "columns": [0] * 64, "runs": {}})
        for name, value in counts.items():
            entry["counts"][name] = entry["counts"].get(name, 0) + value
            if value:
                entry["runs"].setdefault(name, []).append(run)
        entry["columns"] = [a + b for a, b in zip(entry["columns"], columns)]
    names = sorted({name for entry in benches.values() for name in entry["counts"]})
    print(f"{'case':<40}" + "".join(f"{bench:>12}" for bench in benches) + "  runs of the pairs bench")
    for name in ["beat_start_columns_total"] + names:
        row = f"{name:<40}"
        for entry in benches.values():
            if name == "beat_start_columns_total":
                value = sum(1 for count in entry["columns"] if count)
            else:
                value = entry["counts"].get(name, 0)
            row += f"{value:>12}"
        pairs = benches.get("pairs", {}).get("runs", {}).get(name, [])
        print(row + "  " + " ".join(pairs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
