#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# broken_layouts.py: floorplan check must reject broken layouts
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def run_check(def_file):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--settings", str(ROOT / "flow" / "settings.tcl"), "--platform", str(PLATFORM), str(def_file)],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def move_pin_east(text, pin):
    """Moves one pin of the west edge to the same height on the east edge."""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_x1 = int(die.group(3))
    pattern = re.compile(r"(    - " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) )(\w+)( ;)",
                         re.S)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"broken_layouts: {pin} not found in the DEF")
    x = die_x1 - int(match.group(2))
    return text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}FS{match.group(6)}" \
        + text[match.end():]


def unmirror(text, pattern):
    """Turns the first macro that matches back to R0 (N)."""
    regex = re.compile(r"(    - (\S*" + pattern + r"\S*) fakeram\S+ .*?\( -?\d+ -?\d+ \) )FN( ;)")
    match = regex.search(text)
    if match is None:
        raise SystemExit("broken_layouts: no mirrored macro found in the DEF")
    return text[:match.start()] + match.group(1) + "N" + match.group(3) + text[match.end():]


def strap_into_keepout(text):
    """Moves one M5 supply strap into the fuse keep-out."""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x1, y1 = int(die.group(3)), int(die.group(4))
    match = re.search(r"NEW M5 (\d+) \+ SHAPE STRIPE \( \d+ \d+ \) \( \d+ \d+ \)", text)
    if match is None:
        raise SystemExit("broken_layouts: no M5 strap found in the DEF")
    x = x1 - 10000
    strap = f"NEW M5 {match.group(1)} + SHAPE STRIPE ( {x} {y1 - 20000} ) ( {x} {y1 - 5000} )"
    return text[:match.start()] + strap + text[match.end():]


def main():
    placed = Path(sys.argv[1])
    work = Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)
    text = placed.read_text()
    cases = []

    wrong_edge = work / "wrong_pin_edge.def"
    wrong_edge.write_text(move_pin_east(text, "src_tdata[0]"))
    cases.append(("src_tdata[0] on the east edge", wrong_edge, r"pin src_tdata\[0\] is on the east edge"))

    unmirrored = work / "unmirrored_macro.def"
    unmirrored.write_text(unmirror(text, "u_buffer_a"))
    cases.append(("page A macro not mirrored", unmirrored, r"not mirrored \(FN\)"))

    strap = work / "strap_in_keepout.def"
    strap.write_text(strap_into_keepout(text))
    cases.append(("M5 strap in the keep-out", strap, r"M5 shape of net VDD lies in the fuse keep-out"))

    truncated = work / "truncated.def"
    truncated.write_text(text[: len(text) // 3])
    cases.append(("truncated DEF", truncated, r"cannot read|FAIL"))

    cases.append(("missing DEF", work / "missing.def", r"cannot read .*missing\.def"))

    status, output = run_check(placed)
    passed = failed = 0
    if status == 0:
        print("broken_layouts: the placed DEF passes, as it must")
        passed += 1
    else:
        print("broken_layouts: the placed DEF itself fails the check:\n" + output)
        failed += 1
    for label, def_file, expected in cases:
        status, output = run_check(def_file)
        if status != 0 and re.search(expected, output):
            print(f"broken_layouts: {label}: rejected as expected")
            print("  " + next(line for line in output.splitlines() if re.search(expected, line)))
            passed += 1
        else:
            print(f"broken_layouts: {label}: not rejected (exit {status})\n{output}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
