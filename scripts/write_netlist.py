#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_netlist.py: routed netlist without physical-only cells
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from layout_files import CheckError, platform_lefs, read_lefs

# Fill, decap, tap and antenna cells have no logic function. Tie cells,
# clock gates, lockup latches and every buffer are kept.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def main():
    parser = argparse.ArgumentParser(description="Netlist of the routed block without physical-only cells.")
    parser.add_argument("netlist", type=Path, help="netlist written by the layout flow")
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--top", default="gcr_packer")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        lef = read_lefs(platform_lefs(args.platform))
        if not args.netlist.is_file():
            raise CheckError(f"cannot read {args.netlist}: no such file")
        kept = Counter()
        dropped = Counter()
        modules = []
        lines = []
        skipping = False
        for line in args.netlist.read_text().splitlines(keepends=True):
            if skipping:
                skipping = not line.rstrip().endswith(");")
                continue
            module = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if module:
                modules.append(module.group(1))
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                master_name = instance.group(1)
                master = lef.master(master_name)
                if master["class"].startswith(PHYSICAL_CLASSES):
                    dropped[master_name] += 1
                    skipping = not line.rstrip().endswith(");")
                    continue
                kept["macro" if master["class"].startswith("BLOCK") else "cell"] += 1
            lines.append(line)
        if modules != [args.top]:
            raise CheckError(f"{args.netlist} holds the modules {modules or 'none'}, not {args.top} alone")
        if skipping:
            raise CheckError(f"{args.netlist} ends inside an instance")
        if not kept:
            raise CheckError(f"{args.netlist} holds no instances")
        physical = {name for name, master in lef.macros.items() if master["class"].startswith(PHYSICAL_CLASSES)}
        left = physical.intersection(re.findall(r"[\w$]+", "".join(lines)))
        if left:
            raise CheckError(f"physical-only masters still in the netlist: {', '.join(sorted(left))}")
    except CheckError as error:
        print(f"write_netlist: FAIL: {error}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"write_netlist: {args.out}: {kept['cell']} cells and {kept['macro']} macros kept, "
          f"{sum(dropped.values())} physical-only instances left out")
    for master_name, count in sorted(dropped.items()):
        print(f"  left out {count} {master_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
