#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_slvt.py: SLVT share check at and over its limit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge, run

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def with_slvt(text, count):
    """The first count logic cells of the RVT flavour turned into SLVT."""
    changed = 0

    def swap(match):
        nonlocal changed
        if changed < count and not PHYSICAL.match(match.group(2)):
            changed += 1
            return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "
        return match.group(0)

    text = re.sub(r"(\n    - \S+ )(\w+)_ASAP7_75t_R ", swap, text)
    if changed != count:
        sys.exit(f"cannot make the broken input: only {changed} RVT cells to turn into SLVT")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="fixture layout with RVT cells only")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    def check(def_file):
        return [sys.executable, ROOT / "scripts" / "check_slvt.py", def_file, "--platform", args.platform]

    status, output = run(check(args.def_file))
    found = re.search(r"^instances \(taps, fill and decap left out\): (\d+)", output, re.M)
    if status != 0 or found is None:
        print(f"test_slvt: the fixture layout itself fails the check:\n{output}")
        return 1
    instances = int(found.group(1))
    at_limit = instances * 32 // 100
    layout = args.def_file.read_text()
    limit_file = args.work / "slvt_at_limit.def"
    limit_file.write_text(with_slvt(layout, at_limit))
    over_file = args.work / "slvt_over_limit.def"
    over_file.write_text(with_slvt(layout, at_limit + 1))
    unknown_file = args.work / "unknown_master.def"
    unknown_file.write_text(re.sub(r"(\n    - \S+ )INVx1_ASAP7_75t_R ", r"\1INVx1_OTHER_KIT ", layout, count=1))

    return judge("test_slvt", [
        ("fixture layout", check(args.def_file), None),
        (f"{at_limit} of {instances} cells SLVT", check(limit_file), None),
        (f"{at_limit + 1} of {instances} cells SLVT", check(over_file), r"SLVT share \d+\.\d+% is above 32%"),
        ("a master in no LEF", check(unknown_file), r"master INVx1_OTHER_KIT is in no LEF"),
        ("missing layout", check(args.work / "missing.def"), r"cannot read .*missing\.def"),
    ])


if __name__ == "__main__":
    sys.exit(main())
