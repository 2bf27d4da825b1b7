#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_release_views.py: release view comparison on good and broken views
# ----------------------------------------------------------------------------

import argparse
import shutil
import sys
from pathlib import Path

from check_cases import judge, replace_once

FILES = ("gcr_packer.lef", "gcr_packer_pins.csv", "gcr_packer_func.sdc", "gcr_packer_shift.sdc")


def copy_views(source, folder, edits):
    """Copies the four views into folder and applies edits {file: function of its text}."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in FILES:
        path = source / name
        if not path.is_file():
            sys.exit(f"cannot make the test inputs: {path} is missing")
        text = path.read_text()
        if name in edits:
            text = edits[name](text)
        (folder / name).write_text(text)
    return folder


def moved_rect(text):
    return replace_once(text, r"(  PIN \S+\n(?:.*\n)*?\s+RECT )(\d+\.\d+)",
                        lambda match: f"{match.group(1)}{float(match.group(2)) + 0.048:.3f}",
                        "a pin rectangle")


def dropped_pin(text):
    return replace_once(text, r"  PIN (\S+)\n(?:.*\n)*?  END \1\n", "", "a PIN block")


def swapped_rows(text):
    lines = text.splitlines(keepends=True)
    if len(lines) < 6:
        sys.exit("cannot make the broken input: too few pin rows")
    lines[4], lines[5] = lines[5], lines[4]
    return "".join(lines)


def other_budget(text):
    return replace_once(text, r"\+ 470\}", "+ 480}", "the src_ input budget")


def new_insertion(text):
    return replace_once(text, r"(SS,clk\s+)[0-9.]+", lambda match: f"{match.group(1)}251.2",
                        "the SS clk insertion delay")


def short_insertion(text):
    return replace_once(text, r"\n\s+FF,reg_clk\s+[0-9.]+", "", "the FF reg_clk insertion delay")


def faster_grade(text):
    text = replace_once(text, r"-period 937 ", "-period 833 ", "the clk period")
    return replace_once(text, r"-period 1874 ", "-period 1666 ", "the reg_clk period")


def faster_shift(text):
    return replace_once(text, r"-period 5000 ", "-period 4000 ", "the shift clk period")


def faster_grade_and_budget(text):
    return other_budget(faster_grade(text))


def wider_macros(text):
    text = replace_once(text, r"\*/fakeram_256x64 ", "*/fakeram_256x128 ", "the early macro derate")
    return replace_once(text, r"\*/fakeram_256x64 ", "*/fakeram_256x128 ", "the late macro derate")


def wider_macros_and_derate(text):
    return replace_once(wider_macros(text), r"-late 1.40 -cell_delay \[get_lib_cells",
                        "-late 1.30 -cell_delay [get_lib_cells", "the late macro derate value")


def wider_macros_and_budget(text):
    return other_budget(wider_macros(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="a folder of good views")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    work = arguments.work
    old = copy_views(arguments.views, work / "old", {})
    compare = [sys.executable, "scripts/compare_release_views.py", old]
    cases = [
        ("equal views", {}, None),
        ("new insertion delay only", {"gcr_packer_func.sdc": new_insertion}, None),
        ("moved pin", {"gcr_packer.lef": moved_rect}, r"FAIL: LEF: pin \S+ differs"),
        ("missing pin", {"gcr_packer.lef": dropped_pin}, r"FAIL: LEF: pin \S+ is missing"),
        ("pin order", {"gcr_packer_pins.csv": swapped_rows}, r"FAIL: pin order: line 5 differs"),
        ("budget", {"gcr_packer_func.sdc": other_budget},
         r"FAIL: gcr_packer_func.sdc: line \d+ differs outside the insertion table"),
        ("insertion table", {"gcr_packer_shift.sdc": short_insertion},
         r"FAIL: .*gcr_packer_shift.sdc: the insertion table does not hold"),
    ]
    runs = []
    for index, (label, edits, expected) in enumerate(cases):
        new = copy_views(arguments.views, work / f"case_{index}", edits)
        runs.append((label, compare + [new], expected))
    grade = compare + ["--grade"]
    for label, edits, expected in [
        ("grade: equal views", {}, None),
        ("grade: other periods", {"gcr_packer_func.sdc": faster_grade}, None),
        ("grade: other periods and budget", {"gcr_packer_func.sdc": faster_grade_and_budget},
         r"FAIL: gcr_packer_func.sdc: line \d+ differs outside the insertion table"),
        ("grade: shift period", {"gcr_packer_shift.sdc": faster_shift},
         r"FAIL: gcr_packer_shift.sdc: line \d+ differs outside the insertion table"),
        ("grade: moved pin", {"gcr_packer.lef": moved_rect}, r"FAIL: LEF: pin \S+ differs"),
    ]:
        new = copy_views(arguments.views, work / f"case_{len(runs)}", edits)
        runs.append((label, grade + [new], expected))
    macros = compare + ["--macros"]
    for label, edits, expected in [
        ("macros: other macro names", {"gcr_packer_func.sdc": wider_macros,
                                       "gcr_packer_shift.sdc": wider_macros}, None),
        ("macros: other names and budget", {"gcr_packer_func.sdc": wider_macros_and_budget},
         r"FAIL: gcr_packer_func.sdc: line \d+ differs outside the insertion table"),
        ("macros: other derate value", {"gcr_packer_shift.sdc": wider_macros_and_derate},
         r"FAIL: gcr_packer_shift.sdc: line \d+ differs outside the insertion table"),
        ("macros: moved pin", {"gcr_packer.lef": moved_rect}, r"FAIL: LEF: pin \S+ differs"),
    ]:
        new = copy_views(arguments.views, work / f"case_{len(runs)}", edits)
        runs.append((label, macros + [new], expected))
    runs.append(("other macro names without --macros",
                 compare + [copy_views(arguments.views, work / f"case_{len(runs)}",
                                       {"gcr_packer_func.sdc": wider_macros})],
                 r"FAIL: gcr_packer_func.sdc: line \d+ differs outside the insertion table"))
    runs.append(("other periods without --grade",
                 compare + [copy_views(arguments.views, work / f"case_{len(runs)}",
                                       {"gcr_packer_func.sdc": faster_grade})],
                 r"FAIL: gcr_packer_func.sdc: line \d+ differs outside the insertion table"))
    missing = copy_views(arguments.views, work / "missing", {})
    (missing / "gcr_packer_shift.sdc").unlink()
    runs.append(("missing file", compare + [missing], r"FAIL: cannot read .*gcr_packer_shift.sdc"))
    return judge("test_release_views", runs)


if __name__ == "__main__":
    sys.exit(main())
