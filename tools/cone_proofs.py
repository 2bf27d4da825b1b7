#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cone_proofs.py: eqcheck proof of ECO cone pairs
# ------------------------------------------------------------------------------
# tools/cone_proofs.py GOLDEN.v CANDIDATE.v WORK_DIR

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHECKER = "eqcheck"
BUDGET_WALL_S = 900


class ProofError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Proves the outputs of two modules of assignments over one input list equal "
                    "one by one, and prints those that differ.")
    parser.add_argument("golden", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("work", type=Path, help="folder for the runs, emptied first")
    return parser.parse_args()


def module_of(text, path):
    top = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if top is None:
        raise ProofError(f"{path}: no module")
    return top.group(1), re.findall(r"^\s*output\s+(\w+)\s*;", text, re.M)


def without(text, dropped):
    """The module with the dropped outputs taken out of its port list, its
    declarations and its assignments."""
    if not dropped:
        return text

    def header(match):
        ports = [port.strip() for port in match.group(2).split(",")]
        return match.group(1) + ", ".join(port for port in ports if port not in dropped) + ");"

    text = re.sub(r"^(module\s+\w+\s*\()([^)]*)\);", header, text, count=1, flags=re.M)
    lines = []
    for line in text.splitlines(keepends=True):
        found = re.match(r"\s*(?:output|assign)\s+(\w+)\s*[;=]", line)
        if found and found.group(1) in dropped:
            continue
        lines.append(line)
    return "".join(lines)


# ==============================================================================
# One run
# ==============================================================================

# The sides hold no clock or register, and the pairs are compared as
# functions of free leaves, as the ECO needs them. The control rule would
# judge pulses on the outputs instead and end in exit 2 on logic such as
# x & ~x, so it is turned off.
def write_job(folder, tops, threads, outputs):
    lines = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{tops[0]}'",
        f"verilog_design2_top: '{tops[1]}'",
        f"threads: {threads}",
        f"budget_wall_s: {BUDGET_WALL_S}",
        f"max_reported_differences: {outputs}",
        "control_rule: off",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


def run_once(folder):
    start = time.monotonic()
    with open(folder / "run.log", "w") as log:
        try:
            run = subprocess.run([CHECKER, "--config", "job.yaml"], cwd=folder, stdout=log,
                                 stderr=subprocess.STDOUT, timeout=BUDGET_WALL_S + 120)
        except FileNotFoundError:
            raise ProofError(f"{CHECKER} is not on PATH")
        except subprocess.TimeoutExpired:
            raise ProofError(f"{folder}: {CHECKER} did not stop within {BUDGET_WALL_S + 120} s")
    return run.returncode, time.monotonic() - start


def verdict_tail(folder, lines=6):
    log = folder / "run.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    return "\n".join(text.splitlines()[-lines:])


def differences(folder, status, kept):
    """Outputs that the report names as different. Exit 0 must come with
    every kept output compared, exit 1 with at least one of them named."""
    try:
        report = json.loads((folder / "report.json").read_text())
        comparison = report["comparison"]
        if report["exit_code"] != status:
            raise ProofError(f"{folder}: report says exit {report['exit_code']}, the run {status}")
        if status == 0:
            if report["verdict"] != "EQUIVALENT" or comparison["differences"] \
                    or comparison["compare_points_compared"] != len(kept):
                raise ProofError(f"{folder}: exit 0 with {comparison['compare_points_compared']} of "
                                 f"{len(kept)} outputs compared")
            return set()
        found = set()
        for entry in comparison["differences"]:
            if entry["golden"] != entry["candidate"] or entry["golden"] not in kept:
                raise ProofError(f"{folder}: difference {entry['golden']} / {entry['candidate']} "
                                 f"is no output pair")
            found.add(entry["golden"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ProofError(f"{folder}: cannot read report.json ({error!r})")
    if not found:
        raise ProofError(f"{folder}: exit 1 names no output")
    return found


# ==============================================================================
# Main
# ==============================================================================

def main():
    args = parse_args()
    threads = int(os.environ.get("TOOL_THREADS", "4"))
    texts = [args.golden.read_text(), args.candidate.read_text()]
    (golden_top, outputs), (candidate_top, candidate_outputs) = (
        module_of(text, path) for text, path in zip(texts, (args.golden, args.candidate)))
    if outputs != candidate_outputs:
        raise ProofError("the two sides have different outputs")

    # eqcheck refuses a path through a symbolic link and inputs in its working
    # folder, so each run gets a resolved folder with the sides one level below.
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)

    # A run that ends in exit 1 names only some of the differences, even when
    # it reports none as cut off. The run is repeated without the outputs
    # named so far, and only exit 0 proves the rest equal.
    unequal = set()
    run = 0
    while len(unequal) < len(outputs):
        run += 1
        kept = [name for name in outputs if name not in unequal]
        folder = work / f"run{run}"
        (folder / "in").mkdir(parents=True)
        for text, name in zip(texts, ("golden.v", "candidate.v")):
            (folder / "in" / name).write_text(without(text, unequal))
        write_job(folder, (golden_top, candidate_top), threads, len(kept))
        status, seconds = run_once(folder)
        if status not in (0, 1):
            raise ProofError(f"run {run}: exit {status} after {seconds:.1f} s\n{verdict_tail(folder)}")
        found = differences(folder, status, set(kept))
        print(f"cone proofs run {run}: {len(kept)} outputs, exit {status}, {len(found)} unequal, "
              f"{seconds:.1f} s", file=sys.stderr)
        if status == 0:
            break
        unequal |= found

    for name in outputs:
        if name in unequal:
            print(f"unequal {name}")
    print(f"outputs {len(outputs)}, unequal {len(unequal)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ProofError, OSError, ValueError) as error:
        sys.exit(f"cone_proofs: {error}")
