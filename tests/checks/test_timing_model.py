#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_timing_model.py: timing model check on good and broken views
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge, replace_once

DESIGN = "gcr_packer"
VIEWS = [f"{DESIGN}_{corner}.spef" for corner in ("SS", "FF")] \
    + [f"{DESIGN}_{mode}.sdc" for mode in ("func", "shift")] \
    + [f"{DESIGN}_{mode}_{corner}.lib" for mode in ("func", "shift") for corner in ("SS", "FF")]

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n.*?^    \}\n', re.M | re.S)
TIMING = re.compile(r"^      timing\(\) \{\n.*?^      \}\n", re.M | re.S)
TEMPLATE = re.compile(r"^  lu_table_template\(template_\d+\) \{\n.*?^  \}\n", re.M | re.S)


def pin_block(text, name):
    for match in PIN.finditer(text):
        if match.group(1) == name:
            return match.start(), match.end()
    sys.exit(f"cannot make the broken input: no pin {name} in the model")


def edit_pin(text, name, edit):
    start, end = pin_block(text, name)
    return text[:start] + edit(text[start:end]) + text[end:]


def slow_clock_to_output(fast, slow):
    """The fast model with the clock-to-output groups of the slow one, whose
    table templates come along under names of their own."""
    templates = "".join(re.sub(r"template_(\d+)", r"template_slow_\1", match.group(0))
                        for match in TEMPLATE.finditer(slow))
    last = list(TEMPLATE.finditer(fast))
    if not templates or not last:
        sys.exit("cannot make the broken input: no table templates in the models")
    fast = fast[:last[-1].end()] + templates + fast[last[-1].end():]

    slow_pins = {match.group(1): match.group(0) for match in PIN.finditer(slow)}
    swapped = 0

    def swap(match):
        nonlocal swapped
        block = match.group(0)
        if "direction : output;" not in block:
            return block
        arcs = [group for group in TIMING.findall(slow_pins.get(match.group(1), ""))
                if "timing_type : rising_edge;" in group]
        own = [group for group in TIMING.findall(block) if "timing_type : rising_edge;" in group]
        if len(arcs) != len(own):
            sys.exit(f"cannot make the broken input: pin {match.group(1)} has other arcs in the slow model")
        if not own:
            return block
        for group, replacement in zip(own, arcs):
            block = block.replace(group, re.sub(r"template_(\d+)", r"template_slow_\1", replacement), 1)
        swapped += 1
        return block

    fast = PIN.sub(swap, fast)
    if swapped == 0:
        sys.exit("cannot make the broken input: no output pin in the fast model")
    return fast


def later_setup(block, delay):
    """Every setup table of a pin moved by delay (ps)."""
    def shift(group):
        if "timing_type : setup_rising;" not in group:
            return group
        return re.sub(r'"([-0-9.,]+)"',
                      lambda match: '"' + ",".join(f"{float(value) + delay:g}"
                                                   for value in match.group(1).split(",")) + '"', group)
    new = TIMING.sub(lambda match: shift(match.group(0)), block)
    if new == block:
        sys.exit("cannot make the broken input: the pin has no setup arc")
    return new


def without_arcs(block):
    new = TIMING.sub("", block)
    if new == block:
        sys.exit("cannot make the broken input: the pin has no arcs")
    return new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path, help="routed database of the block")
    parser.add_argument("--views", type=Path, required=True, help="folder with the good hand-off views")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--mode-sdc", action="append", default=[], metavar="MODE=SDC")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    for name in VIEWS:
        if not (args.views / name).is_file():
            sys.exit(f"test_timing_model: no good view {args.views / name}; build the views first")

    def views(case, replaced=None):
        """A views folder of links to the good files, with one file replaced."""
        folder = args.work / case
        folder.mkdir(parents=True, exist_ok=True)
        for name in VIEWS:
            path = folder / name
            path.unlink(missing_ok=True)
            if replaced and name in replaced:
                if replaced[name] is not None:
                    path.write_text(replaced[name])
            else:
                path.symlink_to((args.views / name).resolve())
        return folder

    def read(name):
        return (args.views / name).read_text()

    fast = views("slow_clock_to_output", {f"{DESIGN}_func_FF.lib": slow_clock_to_output(
        read(f"{DESIGN}_func_FF.lib"), read(f"{DESIGN}_func_SS.lib"))})
    late = views("late_setup_arc", {f"{DESIGN}_func_SS.lib": edit_pin(
        read(f"{DESIGN}_func_SS.lib"), "map_ready", lambda block: later_setup(block, 30.0))})
    late_bit = views("late_setup_arc_one_bit", {f"{DESIGN}_func_SS.lib": edit_pin(
        read(f"{DESIGN}_func_SS.lib"), "src_tdata[100]", lambda block: later_setup(block, 30.0))})
    bare = views("pin_without_arcs", {f"{DESIGN}_func_SS.lib": edit_pin(
        read(f"{DESIGN}_func_SS.lib"), "map_ready", without_arcs)})
    insertion = read(f"{DESIGN}_func.sdc")
    slow_clk = re.search(r"^    SS,clk\s+([-0-9.]+)$", insertion, re.M)
    if slow_clk is None:
        sys.exit("cannot make the broken input: no SS insertion delay of clk in the SDC")
    wrong = views("slow_insertion_delay", {f"{DESIGN}_func.sdc": replace_once(
        insertion, r"(?m)^(    FF,clk\s+)[-0-9.]+$", r"\g<1>" + slow_clk.group(1), "the FF insertion delay of clk")})
    liberty = read(f"{DESIGN}_shift_FF.lib")
    cut = views("truncated_model", {f"{DESIGN}_shift_FF.lib": liberty[:len(liberty) // 2]})
    missing = views("missing_model", {f"{DESIGN}_shift_SS.lib": None})

    def check(folder):
        return [sys.executable, ROOT / "scripts" / "check_timing_model.py", args.database, "--views", folder,
                "--platform", args.platform, "--router", args.router, "--sta", args.sta,
                *[f"--mode-sdc={entry}" for entry in args.mode_sdc], "--work", args.work / folder.name / "check"]

    return judge("test_timing_model", [
        ("the built views", check(views("good")), None),
        ("FF model with the SS clock-to-output", check(fast),
         r"func FF \w+ output setup: model slack .* ps apart"),
        ("one setup arc 30 ps later (map_ready, func SS)", check(late),
         r"func SS map input setup: model slack .* -(29|30|31)\.\d ps apart"),
        ("one setup arc 30 ps later on a bit that is not its group's worst (src_tdata[100], func SS)",
         check(late_bit), r"func SS src_tdata\[100\] setup: model slack .* -(29|30|31)\.\d ps apart"),
        ("no arcs on map_ready (func SS)", check(bare),
         r"func SS map input setup: no constrained path in the model"),
        ("FF insertion delay of clk taken from SS (func SDC)", check(wrong),
         r"func FF src input setup: model slack .* ps apart"),
        ("shift FF model cut in half", check(cut), r"model_shift_FF: "),
        ("shift SS model missing", check(missing), r"cannot read .*gcr_packer_shift_SS\.lib: no such file"),
    ])


if __name__ == "__main__":
    sys.exit(main())
