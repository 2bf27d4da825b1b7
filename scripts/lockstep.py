#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep.py: a changed RTL copy against the original, every output, every cycle
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def renamed_copy(rtl, folder, suffix):
    """The copy's modules take a suffix, so that both copies live in one simulation."""
    folder.mkdir(parents=True)
    for path in sorted(rtl.glob("*.sv")):
        text = re.sub(r"\b(gcr_[a-z_0-9]+)\b", rf"\1_{suffix}", path.read_text())
        (folder / path.name).write_text(text)
    return sorted(folder.glob("*.sv"))


def wrapper(top_file, path):
    """gcr_packer with the original inside, the changed copy beside it and a compare of every output."""
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", top_file.read_text(), re.M)
    if not ports:
        raise SystemExit(f"lockstep: no ports in {top_file}")
    outputs = [(width or "", name) for direction, width, name in ports if direction == "output"]
    output_names = {name for _, name in outputs}
    lines = ["module gcr_packer ("]
    lines.append(",\n".join(f"  {direction} logic {width or ''} {name}" for direction, width, name in ports))
    lines.append(");")
    lines += [f"  logic {width} changed_{name};" for width, name in outputs]
    lines.append("  gcr_packer_a original (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("  gcr_packer_b changed (" + ", ".join(
        f".{name}(changed_{name})" if name in output_names else f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("  int differences = 0;")
    lines.append("  always @(negedge clk) begin")
    for width, name in outputs:
        lines.append(f"    if ({name} !== changed_{name}) begin")
        lines.append("      differences++;")
        lines.append(f"      $display(\"LOCKSTEP %0t {name} %h against %h, dst_tvalid %b\", $time, {name}, "
                     f"changed_{name}, dst_tvalid);")
        lines.append("    end")
    lines.append("  end")
    lines.append("  final $display(\"LOCKSTEP differences %0d\", differences);")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run testbenches on a changed RTL copy in lock step with the "
                                                 "original and count the cycles in which any output differs.")
    parser.add_argument("original", type=Path, help="folder of the original RTL")
    parser.add_argument("changed", type=Path, help="folder of the changed RTL")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--bench", action="append", nargs=3, metavar=("TOP", "FILES", "RUNS"), required=True,
                        help="a testbench top, its files (comma separated) and its runs (plusargs, ';' between runs)")
    parser.add_argument("--simulator", required=True, help="the run script and simulator")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    shutil.rmtree(arguments.work, ignore_errors=True)
    original = renamed_copy(arguments.original, arguments.work / "original", "a")
    changed = renamed_copy(arguments.changed, arguments.work / "changed", "b")
    wrapper(arguments.original / "gcr_packer.sv", arguments.work / "wrapper.sv")
    total = 0
    failed = []
    for top, files, runs in arguments.bench:
        file_list = arguments.work / f"{top}.f"
        file_list.write_text("\n".join(str(path) for path in original + changed + [arguments.work / "wrapper.sv"]
                                       + arguments.models + files.split(",")) + "\n")
        for run in runs.split(";"):
            name = f"{top}_{re.sub(r'[^a-z0-9]+', '_', run.lower()).strip('_')}"
            log = arguments.work / f"{name}.log"
            subprocess.run(arguments.simulator.split() + [str(file_list), top, str(log), "--timescale", "1ns/1ps"]
                           + run.split(), check=False)
            text = log.read_text()
            found = re.search(r"^LOCKSTEP differences (\d+)$", text, re.M)
            if not found or not re.search(r"^BENCH PASS", text, re.M):
                failed.append(name)
                print(f"lockstep: {name}: the run did not pass or gave no count (log {log})")
                continue
            count = int(found.group(1))
            total += count
            print(f"lockstep: {name}: {count} cycles differ")
            for line in re.findall(r"^LOCKSTEP \d+ .*$", text, re.M)[:5]:
                print(f"  {line}")
    print(f"lockstep: {total} cycles differ in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
