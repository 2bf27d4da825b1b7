#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_lef.py: LEF abstract check on good and broken abstracts
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge, replace_once


def setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", path.read_text(), re.M)
    if match is None:
        sys.exit(f"cannot make the broken input: {path} has no {name}")
    return match.group(1)


def first_reserved_track(def_file, layer, axis, phase):
    """Position (um) of the first reserved track, from the layout's TRACKS line of the layer."""
    with open(def_file) as handle:
        for line in handle:
            match = re.match(rf"TRACKS {axis} (\d+) DO \d+ STEP (\d+) LAYER {layer} ;", line)
            if match:
                return (int(match.group(1)) + phase * int(match.group(2))) / 1000
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"cannot make the broken input: no {axis} tracks of {layer} in {def_file}")


def with_obstruction(text, layer, box):
    rect = " ".join(f"{value:.3f}" for value in box)
    return replace_once(text, r"\n  OBS\n", f"\n  OBS\n    LAYER {layer} ;\n      RECT {rect} ;\n", "the OBS block")


def moved_pin(text, pin, dy):
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x0:.3f} {y0 + dy:.3f} {x1:.3f} {y1 + dy:.3f} ;"
    return replace_once(text, rf"(  PIN {re.escape(pin)}\n(?:.*\n)*?\s+RECT )([-\d. ]+?) ;", shift, f"pin {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path, help="LEF abstract built from the layout")
    parser.add_argument("def_file", type=Path, help="the routed layout")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    def check(lef):
        return [sys.executable, ROOT / "scripts" / "check_lef.py", lef, "--def", args.def_file,
                "--settings", args.settings, "--platform", args.platform]

    if not args.lef.is_file():
        print(f"test_lef: cannot read {args.lef}: no such file")
        return 1
    text = args.lef.read_text()
    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if size is None:
        print(f"test_lef: {args.lef} has no SIZE")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    keepout = float(setting(args.settings, "keepout_size"))
    phase = int(setting(args.settings, "reserve_phase"))
    track_m6 = first_reserved_track(args.def_file, "M6", "Y", phase)
    track_m7 = first_reserved_track(args.def_file, "M7", "X", phase)
    middle_x, middle_y = width - keepout / 2, height - keepout / 2

    broken = {
        "moved_pin": moved_pin(text, "src_tlast", 0.048),
        "pin_layer": replace_once(text, r"(  PIN dst_tlast\n(?:.*\n)*?\s+LAYER )M4 ;", r"\1M5 ;", "pin dst_tlast"),
        "keepout": with_obstruction(text, "M3", (middle_x - 0.5, middle_y - 0.5, middle_x + 0.5, middle_y + 0.5)),
        "track_m6": with_obstruction(text, "M6", (10.0, track_m6 - 0.016, 20.0, track_m6 + 0.016)),
        "track_m7": with_obstruction(text, "M7", (track_m7 - 0.016, 10.0, track_m7 + 0.016, 20.0)),
        "wide_beside": with_obstruction(text, "M6", (10.0, track_m6 + 0.064 - 0.027, 20.0, track_m6 + 0.064 + 0.027)),
        "narrow_beside": with_obstruction(text, "M6", (10.0, track_m6 + 0.064 - 0.016, 20.0, track_m6 + 0.064 + 0.016)),
        "blanket_m7": with_obstruction(text, "M7", (0.0, 0.0, width, height)),
        "die_size": replace_once(text, r"\n  SIZE ([\d.]+) BY ([\d.]+) ;",
                                 f"\n  SIZE {width:.3f} BY {height - 0.27:.3f} ;", "the SIZE line"),
    }
    files = {}
    for name, content in broken.items():
        files[name] = args.work / f"{name}.lef"
        files[name].write_text(content)

    return judge("test_lef", [
        ("abstract built from the layout", check(args.lef), None),
        ("a min-width obstruction on the free track beside a reserved one", check(files["narrow_beside"]), None),
        ("src_tlast moved by 0.048 um", check(files["moved_pin"]),
         r"pin src_tlast is at \(.*\) in the LEF, at \(.*\) in the layout"),
        ("dst_tlast on M5", check(files["pin_layer"]), r"pin dst_tlast is on M5 in the LEF, on M4 in the layout"),
        ("an M3 obstruction in the fuse keep-out", check(files["keepout"]),
         r"obstruction on M3 at \(.*\) lies in the fuse keep-out"),
        ("an M6 obstruction over a reserved track", check(files["track_m6"]),
         rf"obstruction on M6 at \(.*\) covers the reserved track at y = {track_m6:.3f} um"),
        ("an M7 obstruction over a reserved track", check(files["track_m7"]),
         rf"obstruction on M7 at \(.*\) covers the reserved track at x = {track_m7:.3f} um"),
        ("a wide M6 obstruction on the free track beside a reserved one", check(files["wide_beside"]),
         r"obstruction on M6 at \(.*\) comes within 0\.021 um of the reserved track .* \(needs 0\.072 um\)"),
        ("a blanket obstruction of M7", check(files["blanket_m7"]),
         r"obstruction on M7 at \(0\.000 0\.000 .*\) covers the reserved track"),
        ("a die 0.27 um short", check(files["die_size"]),
         rf"die size {width:.3f} x {height - 0.27:.3f} um in the LEF, {width:.3f} x {height:.3f} um in the layout"),
        ("missing abstract", check(args.work / "missing.lef"), r"cannot read .*missing\.lef"),
    ])


if __name__ == "__main__":
    sys.exit(main())
