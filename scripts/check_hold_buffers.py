#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_hold_buffers.py: hold buffer count against its target
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

COUNT = re.compile(r"^Hold buffers in (\S+): (\d+)$", re.M)
RESIZED = re.compile(r"^Input port buffers sized as delay cells: (\d+)$", re.M)
CLASS_ROW = re.compile(r"^(\S.*?)\s+(\d+)\s+([0-9.]+)%$")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of flow/hold_report.tcl against a limit.")
    parser.add_argument("report", type=Path)
    parser.add_argument("--limit", type=int, required=True, help="most hold buffers allowed")
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"check_hold_buffers: FAIL: no report {args.report}")
        return 1
    text = args.report.read_text()
    count = COUNT.search(text)
    resized = RESIZED.search(text)
    if count is None or resized is None:
        print(f"check_hold_buffers: FAIL: {args.report} has no count line")
        return 1

    # The class rows must add up to the count, or the report was cut short.
    table = text[count.end():].split("\n\n")[1] if "\n\n" in text[count.end():] else ""
    rows = [CLASS_ROW.match(line) for line in table.splitlines()[1:]]
    if not rows or None in rows:
        print(f"check_hold_buffers: FAIL: the class table of {args.report} can't be read")
        return 1
    total = int(count.group(2))
    classes = sum(int(row.group(2)) for row in rows)
    if classes != total:
        print(f"check_hold_buffers: FAIL: classes add up to {classes}, not {total}")
        return 1

    for row in rows:
        print(f"  {row.group(1):44s} {int(row.group(2)):6d}")
    verdict = "PASS" if total <= args.limit else "FAIL"
    print(f"check_hold_buffers: {verdict}: {total} hold buffers in {count.group(1)} (limit {args.limit}), "
          f"{resized.group(1)} input port buffers sized as delay cells")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
