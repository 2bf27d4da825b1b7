#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_cone_proofs.py: ECO cone proofs on planted faults
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

from check_cases import ROOT

sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tools"))
import cone_proofs  # noqa: E402
import patch_cones as pc  # noqa: E402

RUNNER = str(ROOT / "tools" / "cone_proofs.py")
CELL = "{}_ASAP7_75t_R"


# ============================================================================
# Fixture netlists
# ============================================================================

def gate(lines, master, name, inputs, output):
    pins = [f".{pin}({net})" for pin, net in zip("ABCD", inputs)] + [f".Y({output})"]
    lines.append(f"  {CELL.format(master)} {name} ({', '.join(pins)});")


def wide_and(lines, prefix, bits, groups):
    """AND of twelve bits, grouped four by three or three by four."""
    size = 12 // groups
    parts = []
    for index in range(groups):
        part = f"{prefix}_part{index}"
        lines.append(f"  wire {part};")
        master = "AND4x1" if size == 4 else "AND3x1"
        gate(lines, master, f"{part}_cell", [f"{bits}[{index * size + bit}]" for bit in range(size)], part)
        parts.append(part)
    lines.append(f"  wire {prefix};")
    gate(lines, "AND3x1" if groups == 3 else "AND4x1", f"{prefix}_cell", parts, prefix)


def fixture(path, grouping, top, nand):
    """y = top(AND of a, AND of b), which is rarely 1 on both sides, and
    z = NAND of a[0] and b[0], written either way."""
    lines = ["module fixture (a, b, y, z);", "  input [11:0] a;", "  input [11:0] b;",
             "  output y;", "  output z;"]
    wide_and(lines, "all_a", "a", grouping)
    wide_and(lines, "all_b", "b", grouping)
    gate(lines, top, "top_cell", ["all_a", "all_b"], "y")
    if nand:
        gate(lines, "NAND2xp5", "z_cell", ["a[0]", "b[0]"], "z")
    else:
        lines += ["  wire a0_n;", "  wire b0_n;"]
        gate(lines, "INVx1", "a0_cell", ["a[0]"], "a0_n")
        gate(lines, "INVx1", "b0_cell", ["b[0]"], "b0_n")
        gate(lines, "OR2x2", "z_cell", ["a0_n", "b0_n"], "z")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Cases
# ============================================================================

def stub(folder, text):
    """A folder for the front of PATH holding a checker that runs text."""
    folder = folder.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    command = folder / cone_proofs.CHECKER
    command.write_text("#!/bin/sh\n" + text + "\n")
    command.chmod(0o755)
    return f"{folder}:{os.environ['PATH']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    masters = pc.read_liberty(pc.liberty_files(args.platform))
    signatures = pc.Signatures()
    ports = {}
    for name, grouping, top, nand in (("old", 3, "OR2x2", True), ("new", 4, "OR2x2", False),
                                      ("planted", 4, "XOR2xp5", False)):
        path = args.work / f"{name}.v"
        fixture(path, grouping, top, nand)
        found, _ = signatures.of_netlist(pc.Netlist(path, masters))
        ports[name] = {port: found[port] for port in ("y", "z")}
    restructured = [(ports["old"][port], ports["new"][port]) for port in ("y", "z")]
    planted = (ports["old"]["y"], ports["planted"]["y"])
    if len(set(restructured + [planted])) != 3:
        sys.exit("test_cone_proofs: the fixture cones are not restructured")
    values = pc.simulate(signatures, list(planted))
    if values[planted[0]] != values[planted[1]]:
        sys.exit("test_cone_proofs: random patterns already tell the planted pair apart")

    # No checker on PATH
    python_folder = str(Path(sys.executable).parent)
    bare_path = f"{python_folder}:/usr/bin:/bin"
    if any(Path(folder, cone_proofs.CHECKER).exists() for folder in bare_path.split(":")):
        sys.exit(f"test_cone_proofs: {bare_path} holds the checker")

    # Each prover: PATH, expected {pair: equal} or the pattern of the error
    cases = [
        ("restructured cones", RUNNER, None, restructured, {pair: True for pair in restructured}),
        ("planted difference", RUNNER, None, [planted, restructured[1]],
         {planted: False, restructured[1]: True}),
        ("checker missing", RUNNER, bare_path, restructured, r"is not on PATH"),
        ("checker without an answer", RUNNER, stub(args.work / "no_answer", "exit 2"), restructured,
         r"run 1: exit 2"),
        ("checker without a report", RUNNER, stub(args.work / "no_report", "exit 0"), restructured,
         r"cannot read report\.json"),
        ("side that is no Verilog", f"sh -c 'echo \"module (\" >> \"$1\"; exec \"$0\" \"$@\"' {RUNNER}", None,
         restructured, r"run 1: exit [1-9]"),
        ("unreadable prover output", "sh -c 'echo all equal'", None, restructured, r"cannot read 'all equal'"),
        ("summary short of the outputs", "sh -c 'echo outputs 1, unequal 0'", None, restructured,
         r"does not match"),
        ("silent prover", "true", None, restructured, r"does not match"),
    ]

    passed = failed = 0
    saved_path = os.environ["PATH"]
    for label, prover, path, pairs, expected in cases:
        os.environ["PATH"] = path or saved_path
        try:
            result = pc.prove_equal(signatures, pairs, prover)
            error = None
        except pc.PatchError as raised:
            result, error = None, str(raised)
        finally:
            os.environ["PATH"] = saved_path
        if isinstance(expected, dict):
            good = result == expected
            detail = f"verdicts {[result[pair] for pair in pairs]}" if result else f"error: {error}"
        else:
            good = error is not None and re.search(expected, error) is not None
            detail = (error or f"verdicts {result}").strip().splitlines()
            detail = next((line for line in detail if re.search(expected, line)), detail[-1])
        print(f"test_cone_proofs: {label}: {'as expected' if good else 'unexpected result'}")
        print(f"  {detail}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
