#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_rules.py: manufacturability rule report on broken layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge, replace_once

sys.path.insert(0, str(ROOT / "scripts"))
from layout_files import platform_lefs, read_lefs  # noqa: E402


def trunk_wire_lowered(text, net):
    """The longest M6 wire of a clock trunk net moved to M4."""
    start = text.index(f"\n    - {net} ")
    end = text.index(";", start)
    wires = list(re.finditer(r"NEW M6 \( (\d+) \d+ \) \( (\d+) \* \)", text[start:end]))
    if not wires:
        sys.exit(f"cannot make the broken input: {net} has no M6 wire")
    longest = max(wires, key=lambda match: abs(int(match.group(2)) - int(match.group(1))))
    position = start + longest.start()
    return text[:position] + "NEW M4" + text[position + len("NEW M6"):]


def moved_next_to(text, lef, cell, flop, side):
    """A cell moved into the site on one side of a flop."""
    flop_match = re.search(r"\n    - " + re.escape(flop) + r" (\S+) \+ PLACED \( (\d+) (\d+) \) (\w+) ;", text)
    if flop_match is None:
        sys.exit(f"cannot make the broken input: {flop} not found")
    master, x, y, orientation = flop_match.group(1), int(flop_match.group(2)), int(flop_match.group(3)), \
        flop_match.group(4)
    cell_master = re.search(r"\n    - " + re.escape(cell) + r" (\S+) ", text).group(1)
    cell_width = round(lef.master(cell_master)["size"][0] * 1000)
    flop_width = round(lef.master(master)["size"][0] * 1000)
    x_new = x - cell_width if side == "left" else x + flop_width
    return replace_once(text, r"(\n    - " + re.escape(cell) + r" \S+ \+ PLACED \( )\d+ \d+ \) \w+ ;",
                        rf"\g<1>{x_new} {y} ) {orientation} ;", cell)


def added_beside(text, lef, master, flop):
    """A new cell in the site right of a flop."""
    flop_match = re.search(r"\n    - " + re.escape(flop) + r" (\S+) \+ PLACED \( (\d+) (\d+) \) (\w+) ;", text)
    x = int(flop_match.group(2)) + round(lef.master(flop_match.group(1))["size"][0] * 1000)
    line = f"    - check_beside {master} + PLACED ( {x} {flop_match.group(3)} ) {flop_match.group(4)} ;"
    text = replace_once(text, r"\nEND COMPONENTS", "\n" + line + "\nEND COMPONENTS", "END COMPONENTS")
    return re.sub(r"\nCOMPONENTS (\d+) ;", lambda match: f"\nCOMPONENTS {int(match.group(1)) + 1} ;", text,
                  count=1)


def supply_on_reserved_track(text, phase, period):
    """An M6 supply stripe along a reserved track."""
    start, step = (int(value) for value in
                   re.search(r"\nTRACKS Y (\d+) DO \d+ STEP (\d+) LAYER M6 ;", text).groups())
    y = start + step * (period * 10 + phase)
    stripe = f"\n      NEW M6 32 + SHAPE STRIPE ( 10000 {y} ) ( 30000 {y} )"
    special = text.index("\nSPECIALNETS ")
    vdd = text.index("\n    - VDD ", special)
    end = text.index(";", vdd)
    return text[:end] + stripe + " " + text[end:]


def unrouted(text):
    lines = []
    inside = False
    for line in text.split("\n"):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        stripped = line.strip()
        if inside and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW ")):
            if stripped.endswith(";"):
                lines.append("      ;")
            continue
        lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="routed fixture layout")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    lef = read_lefs(platform_lefs(args.platform))
    layout = args.def_file.read_text()
    settings = args.settings.read_text()
    phase = int(re.search(r"^set reserve_phase\s+(\d+)", settings, re.M).group(1))
    period = int(re.search(r"^set reserve_period\s+(\d+)", settings, re.M).group(1))

    inputs = {
        "lowered": trunk_wire_lowered(layout, "clknet_0_clk"),
        "crowded": moved_next_to(layout, lef, "u_out_0", "u_flop_20", "left"),
        "filler": added_beside(layout, lef, "FILLERxp5_ASAP7_75t_R", "u_flop_30"),
        "decap": added_beside(layout, lef, "DECAPx1_ASAP7_75t_R", "u_flop_30"),
        "stripe": supply_on_reserved_track(layout, phase, period),
        "unrouted": unrouted(layout),
        "truncated": layout[:len(layout) // 2],
    }
    files = {}
    for name, text in inputs.items():
        files[name] = args.work / f"{name}.def"
        files[name].write_text(text)
    other_phase = args.work / "settings_other_phase.tcl"
    other_phase.write_text(re.sub(r"^set reserve_phase\s+\d+", f"set reserve_phase {(phase + 2) % period}",
                                  settings, flags=re.M))
    no_phase = args.work / "settings_no_phase.tcl"
    no_phase.write_text(re.sub(r"^set reserve_phase.*\n", "", settings, flags=re.M))

    def check(def_file, name, settings_file=args.settings):
        return [sys.executable, ROOT / "scripts" / "check_rules.py", def_file, "--platform", args.platform,
                "--settings", settings_file, "--report", args.work / f"{name}.rpt"]

    return judge("test_rules", [
        ("fixture layout", check(args.def_file, "good"), None),
        ("a filler in a padding site", check(files["filler"], "filler"), None),
        ("an M6 trunk wire of clknet_0_clk moved to M4", check(files["lowered"], "lowered"),
         r"clknet_0_clk: M4 shape .* lies more than 1\.0 um from every pin"),
        ("an inverter in the left site of a flop", check(files["crowded"], "crowded"),
         r"u_flop_20 \(SDFHx1_ASAP7_75t_R\): u_out_0 \(INVx1_ASAP7_75t_R\) stands in the left site"),
        ("a decap in the right site of a flop", check(files["decap"], "decap"),
         r"u_flop_30 \(SDFHx1_ASAP7_75t_R\): check_beside \(DECAPx1_ASAP7_75t_R\) stands in the right site"),
        ("a VDD stripe on a reserved M6 track", check(files["stripe"], "stripe"),
         r"supply VDD: M6 shape .* lies on the reserved track"),
        ("settings that reserve another track of four", check(args.def_file, "other_phase", other_phase),
         r"rule \(c\) has \d+ violations"),
        ("settings without reserve_phase", check(args.def_file, "no_phase", no_phase),
         r"lacks the settings reserve_phase"),
        ("layout without routing", check(files["unrouted"], "unrouted"),
         r"rule \(a\) not judged: none of the \d+ clock trunk nets has routed wires"),
        ("truncated layout", check(files["truncated"], "truncated"), r"cannot read .*truncated\.def"),
    ])


if __name__ == "__main__":
    sys.exit(main())
