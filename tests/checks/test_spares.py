#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_spares.py: spare cell check on a layout and broken copies
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge, replace_once, run

sys.path.insert(0, str(ROOT / "scripts"))
from layout_files import platform_lefs, read_lefs  # noqa: E402

CLUSTER = "spare_r0c0_"
NEIGHBOUR = "spare_r0c1_"


def placement(text, name):
    found = re.search(r"\n    - " + re.escape(name) + r" (\S+) \+ FIXED \( (\d+) (\d+) \) (\w+) ;", text)
    if found is None:
        sys.exit(f"cannot make the broken input: {name} is not a FIXED component")
    return found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)


def pin_moved(text, instance, pin, net):
    """An instance pin taken off its net and put on another."""
    text = replace_once(text, r" \( " + re.escape(instance) + " " + pin + r" \)", "", f"{instance} {pin}")
    return replace_once(text, r"(\n    - " + re.escape(net) + " )", rf"\g<1>( {instance} {pin} ) ", net)


def removed(text, name):
    """A component taken out with its pins, the section count lowered."""
    text = replace_once(text, r"\n    - " + re.escape(name) + r" [^;]*;", "", name)
    text = re.sub(r" \( " + re.escape(name) + r" \S+ \)", "", text)
    return re.sub(r"\nCOMPONENTS (\d+) ;", lambda match: f"\nCOMPONENTS {int(match.group(1)) - 1} ;", text,
                  count=1)


def renamed(text, name, new_name):
    text, count = re.subn(r"\b" + re.escape(name) + r"\b", new_name, text)
    if count == 0:
        sys.exit(f"cannot make the broken input: {name} not found")
    return text


def moved_by(text, name, shift):
    _, x, y, _ = placement(text, name)
    return replace_once(text, r"(\n    - " + re.escape(name) + r" \S+ \+ FIXED \( )\d+ ",
                        rf"\g<1>{x + shift} ", name)


def abutted(text, lef, name):
    """The first placed inverter moved against the east side of a spare."""
    master, x, y, orientation = placement(text, name)
    east = x + round(lef.master(master)["size"][0] * 1000)
    return replace_once(text, r"(\n    - (?!spare_)\S+ INVx\d+_ASAP7_75t_\w+ (?:\+ SOURCE \w+ )?\+ PLACED \( )"
                        r"\d+ \d+ \) \w+ ;", rf"\g<1>{east} {y} ) {orientation} ;", "a placed inverter")


def truncated(text):
    """The NETS section cut at a statement half way through."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    cut = text.index("\n    - ", (start + end) // 2)
    return text[:cut] + "\nEND NETS\nEND DESIGN\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="layout with spare cells")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    def check(def_file, reach, *options):
        return [sys.executable, ROOT / "scripts" / "check_spares.py", def_file, "--platform", args.platform,
                "--reach", reach, *options]

    reach = 25.0
    lef = read_lefs(platform_lefs(args.platform))
    layout = args.def_file.read_text()
    nets = layout.index("\nNETS ")
    clock_pin = layout.index(f"( {CLUSTER}flop0 CLK )", nets)
    clock_net = layout[layout.rindex("\n    - ", 0, clock_pin):].split()[1]
    logic_net = re.compile(r"\n    - ((?!spare_|clk)\S+) \( (?!PIN)").search(layout, nets).group(1)

    files = {}

    def write(name, text):
        files[name] = args.work / f"{name}.def"
        files[name].write_text(text)

    write("removed", removed(layout, CLUSTER + "mux0"))
    write("moved", moved_by(layout, CLUSTER + "mux0", 40000))
    write("output", replace_once(layout, r"(\n    - " + re.escape(logic_net) + " )",
                                 rf"\g<1>( {CLUSTER}nand0 Y ) ", logic_net))
    write("foreign_tie", pin_moved(layout, CLUSTER + "nor0", "B", NEIGHBOUR + "low"))
    write("clock", pin_moved(layout, CLUSTER + "flop0", "CLK", CLUSTER + "low"))
    write("placed", replace_once(layout, r"(\n    - " + CLUSTER + r"buf0 \S+ \+ )FIXED", r"\1PLACED", "buf0"))
    write("misnamed", renamed(layout, CLUSTER + "nand0", CLUSTER + "nan0"))
    write("master", replace_once(layout, r"(\n    - " + CLUSTER + r"buf0 )BUFx2_", r"\1BUFx3_", "buf0"))
    write("abutted", abutted(layout, lef, CLUSTER + "flop0"))
    write("unparsed", replace_once(layout, r"(\n    - " + CLUSTER + r"inv0 \S+ \+ FIXED \( \d+ \d+)", r"\1x",
                                   "inv0"))
    write("truncated", truncated(layout))

    result = judge("test_spares", [
        ("the layout", check(args.def_file, reach), None),
        ("mux0 of r0c0 taken out", check(files["removed"], reach), r"cluster r0c0 lacks mux0"),
        ("mux0 of r0c0 moved 40 um east", check(files["moved"], reach), r"mux: the point .* beyond the reach"),
        (f"nand0 Y of r0c0 on {logic_net}", check(files["output"], reach),
         rf"{CLUSTER}nand0 Y drives {re.escape(logic_net)}, but spare outputs stay open"),
        ("nor0 B of r0c0 on the low net of r0c1", check(files["foreign_tie"], reach),
         rf"{CLUSTER}nor0 B is on {NEIGHBOUR}low, not {CLUSTER}low"),
        (f"flop0 CLK of r0c0 off {clock_net} and on its low net", check(files["clock"], reach),
         rf"{CLUSTER}flop0 CLK is on {CLUSTER}low, which neither traces"),
        ("buf0 of r0c0 PLACED", check(files["placed"], reach), rf"{CLUSTER}buf0 is PLACED, not FIXED"),
        ("nand0 of r0c0 named nan0", check(files["misnamed"], reach),
         rf"{CLUSTER}nan0 \(NAND2x1_ASAP7_75t_R\): the name does not follow"),
        ("buf0 of r0c0 a BUFx3", check(files["master"], reach),
         rf"{CLUSTER}buf0 is BUFx3_ASAP7_75t_R, but the buf spares are BUFx2_ASAP7_75t_R"),
        ("an inverter against flop0 of r0c0", check(files["abutted"], reach),
         rf"{CLUSTER}flop0 has \S+ \(INVx\d+_ASAP7_75t_\w+\) 0\.000 um away on its east side"),
        ("a coordinate that is no number", check(files["unparsed"], reach),
         rf"cannot parse \S+: COMPONENTS statement '- {CLUSTER}inv0 "),
        ("NETS cut half way", check(files["truncated"], reach), r"NETS declares \d+ statements and holds \d+"),
        ("no instance of the prefix", check(args.def_file, reach, "--prefix", "nospare_"),
         r"no instance named nospare_\* in the layout"),
        ("missing layout", check(args.work / "missing.def", reach), r"cannot read .*missing\.def"),
    ])

    # The broken copies of a routed layout take close to 1 GB, so they are
    # removed once every case has gone as expected.
    if result == 0:
        for path in files.values():
            path.unlink()
    return result


if __name__ == "__main__":
    sys.exit(main())
