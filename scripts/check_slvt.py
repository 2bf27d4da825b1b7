#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py: SLVT share of the placed instances
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from pathlib import Path

from layout_files import CheckError, platform_lefs, read_def, read_lefs

# Taps, fillers, decaps and end caps hold no logic and are left out of both
# counts, so that fill added at the end of the flow does not thin the share.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the instances of a layout.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    args = parser.parse_args()

    try:
        lef = read_lefs(platform_lefs(args.platform))
        design = read_def(args.def_file, lef, want_routes=False)
        flavours = Counter()
        physical = 0
        for master_name, *_ in design.components.values():
            master = lef.master(master_name)
            if master["class"].startswith(PHYSICAL_CLASSES):
                physical += 1
                continue
            if master["class"].startswith("BLOCK"):
                flavours["macro"] += 1
            elif master_name.endswith("_SL"):
                flavours["SLVT"] += 1
            elif master_name.endswith("_L"):
                flavours["LVT"] += 1
            elif master_name.endswith("_R"):
                flavours["RVT"] += 1
            else:
                raise CheckError(f"master {master_name} has no threshold suffix (_R, _L or _SL)")
    except CheckError as error:
        print(f"check_slvt: FAIL: {error}")
        return 1

    instances = sum(flavours.values())
    if instances == 0:
        print(f"check_slvt: FAIL: {args.def_file} holds no logic instances")
        return 1
    share = 100.0 * flavours["SLVT"] / instances
    print(f"layout: {args.def_file}")
    print(f"instances (taps, fill and decap left out): {instances}, "
          f"besides {physical} physical-only cells of {len(design.components)} components")
    print(f"{'flavour':<8} {'count':>7} {'share':>7}")
    for flavour in ("RVT", "LVT", "SLVT", "macro"):
        print(f"{flavour:<8} {flavours[flavour]:>7} {100.0 * flavours[flavour] / instances:>6.2f}%")
    if share > args.limit:
        print(f"check_slvt: FAIL: SLVT share {share:.2f}% is above {args.limit:.0f}%")
        return 1
    print(f"check_slvt: PASS: SLVT share {share:.2f}% is at most {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
