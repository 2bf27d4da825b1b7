#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_xstate.py: reset X check on the RTL and on broken copies
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge, replace_once


def copy_with(sources, work, name, change=None):
    """The sources copied into a folder, with one file changed."""
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in sources:
        text = source.read_text()
        if change and source.name == change[0]:
            text = change[1](text)
        copy = folder / source.name
        copy.write_text(text)
        copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", type=Path, nargs="+", help="RTL and simulation models")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # The write response valid loses its register reset.
    def no_bvalid_reset(text):
        return replace_once(text, r"(if \(reg_reset\) begin(?:(?!end).)*?)\n\s*bvalid_q\s*<=\s*1'b0;", r"\1",
                            "the reset of bvalid_q", flags=re.S)

    def broken_syntax(text):
        return replace_once(text, r"endmodule", "endmodul", "endmodule")

    unreset = copy_with(args.sources, args.work, "no_bvalid_reset", ("gcr_registers.sv", no_bvalid_reset))
    broken = copy_with(args.sources, args.work, "broken_syntax", ("gcr_registers.sv", broken_syntax))

    def check(sources, name, bench=args.bench):
        return [sys.executable, ROOT / "scripts" / "check_xstate.py", *sources, "--bench", bench,
                "--simulator", args.simulator, "--work", args.work / name / "run"]

    return judge("test_xstate", [
        ("RTL as it is", check(args.sources, "good"), None),
        ("bvalid_q without its reset", check(unreset, "no_bvalid_reset"), r"axil_bvalid is unknown after reset"),
        ("RTL that does not compile", check(broken, "broken_syntax"), r"the simulator exited [1-9]"),
        ("missing bench", check(args.sources, "no_bench", args.work / "missing_tb.sv"),
         r"cannot read .*missing_tb\.sv"),
    ])


if __name__ == "__main__":
    sys.exit(main())
