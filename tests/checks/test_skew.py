#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_skew.py: skew check on the fixture layout and broken copies
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge, replace_once

DELAY_CELLS = 12


def net_statement(text, pin):
    """Span of the NETS statement that holds an instance pin such as ( u_flop_50 CLK )."""
    nets = text.index("\nNETS ")
    match = re.search(r"\n    - (\S+) [^;]*?\( " + re.escape(pin) + r" \)", text[nets:])
    if match is None:
        sys.exit(f"cannot make the broken input: no net holds {pin}")
    start = nets + match.start() + 1
    return match.group(1), start, text.index(";", start) + 1


def delayed_clock(text, flop):
    """The flop's clock pin moved behind a chain of buffers."""
    net, start, end = net_statement(text, f"{flop} CLK")
    statement = text[start:end].replace(f"( {flop} CLK )", "( skew_delay_0 A )")
    text = text[:start] + statement + text[end:]
    x, y = re.search(r"- " + re.escape(flop) + r" \S+ \+ PLACED \( (\d+) (\d+) \)", text).groups()
    components = "".join(f"    - skew_delay_{index} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\n"
                         for index in range(DELAY_CELLS))
    nets = "".join(f"    - skew_delay_net_{index} ( skew_delay_{index} Y ) "
                   f"( {f'skew_delay_{index + 1} A' if index + 1 < DELAY_CELLS else f'{flop} CLK'} ) "
                   f"+ USE CLOCK ;\n" for index in range(DELAY_CELLS))
    text = replace_once(text, r"\nEND COMPONENTS", "\n" + components.rstrip("\n") + "\nEND COMPONENTS",
                        "END COMPONENTS")
    text = replace_once(text, r"\nEND NETS", "\n" + nets.rstrip("\n") + "\nEND NETS", "END NETS")
    text = re.sub(r"\nCOMPONENTS (\d+) ;", lambda match: f"\nCOMPONENTS {int(match.group(1)) + DELAY_CELLS} ;",
                  text, count=1)
    return re.sub(r"\nNETS (\d+) ;", lambda match: f"\nNETS {int(match.group(1)) + DELAY_CELLS} ;", text, count=1)


def unclocked(text, flop):
    net, start, end = net_statement(text, f"{flop} CLK")
    return text[:start] + text[start:end].replace(f"( {flop} CLK ) ", "").replace(f"( {flop} CLK )", "") \
        + text[end:]


def spef_without(text, net):
    number = re.search(r"^\*(\d+) " + re.escape(net) + r"$", text, re.M)
    if number is None:
        sys.exit(f"cannot make the broken input: {net} is not in the SPEF name map")
    return replace_once(text, r"\*D_NET \*" + number.group(1) + r" .*?\*END\n", "",
                        f"the SPEF block of {net}", flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="routed fixture layout")
    parser.add_argument("spef", type=Path, help="its parasitics")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    layout = args.def_file.read_text()

    delayed = args.work / "delayed_clock.def"
    delayed.write_text(delayed_clock(layout, "u_flop_50"))
    loose = args.work / "unclocked_flop.def"
    loose.write_text(unclocked(layout, "u_flop_60"))
    bare = args.work / "clock_net_missing.spef"
    bare.write_text(spef_without(args.spef.read_text(), "clknet_0_clk"))

    def check(def_file, work, spef=None):
        command = [sys.executable, ROOT / "scripts" / "check_skew.py", def_file,
                   "--mode", "func=constraints/gcr_packer_func.sdc",
                   "--mode", "shift=constraints/gcr_packer_shift.sdc",
                   "--platform", args.platform, "--openroad", args.openroad, "--work", args.work / work]
        return command + (["--spef", spef] if spef else [])

    return judge("test_skew", [
        ("fixture layout, estimated parasitics", check(args.def_file, "good"), None),
        ("fixture layout, its SPEF", check(args.def_file, "good_spef", args.spef), None),
        (f"{DELAY_CELLS} buffers before one flop's clock pin", check(delayed, "delayed"),
         r"clk: skew \d+\.\d ps is above 80 ps"),
        ("a flop with its clock pin open", check(loose, "loose"), r"hang on no clock port, such as u_flop_60/CLK"),
        ("a SPEF without the clock root net", check(args.def_file, "bare_spef", bare),
         r"clock net drivers without parasitics"),
        ("missing layout", check(args.work / "missing.def", "missing"), r"cannot read .*missing\.def"),
    ])


if __name__ == "__main__":
    sys.exit(main())
