#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_hold_buffers.py: hold buffer check on good and broken reports
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="report of flow/hold_report.tcl on a routed layout")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    text = args.report.read_text()
    found = re.search(r"^Hold buffers in \S+: (\d+)$", text, re.M)
    if found is None:
        print(f"test_hold_buffers: {args.report} has no count line")
        return 1
    count = int(found.group(1))

    # A report whose class table lost a row, and one without its count line
    lines = text.splitlines(keepends=True)
    table_row = next(index for index, line in enumerate(lines) if re.search(r"\d+\.\d%$", line))
    short = args.work / "short_table.rpt"
    short.write_text("".join(lines[:table_row] + lines[table_row + 1:]))
    no_count = args.work / "no_count.rpt"
    no_count.write_text(re.sub(r"^Hold buffers in .*\n", "", text, flags=re.M))

    def check(report, limit):
        return [sys.executable, ROOT / "scripts" / "check_hold_buffers.py", report, "--limit", limit]

    return judge("test_hold_buffers", [
        ("the report at its own count", check(args.report, count), None),
        ("the report one over the limit", check(args.report, count - 1), r"FAIL: \d+ hold buffers"),
        ("a class row cut out", check(short, count), r"FAIL: classes add up"),
        ("no count line", check(no_count, count), r"FAIL: .* has no count line"),
        ("no report", check(args.work / "missing.rpt", count), r"FAIL: no report"),
    ])


if __name__ == "__main__":
    sys.exit(main())
