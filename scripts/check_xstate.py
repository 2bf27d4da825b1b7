#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_xstate.py: four-state reset simulation of the control outputs
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "gcr_reset_xcheck_tb"
OUTPUTS = 14


def main():
    parser = argparse.ArgumentParser(description="Control outputs must be known after a minimum reset.")
    parser.add_argument("sources", type=Path, nargs="+", help="RTL and simulation models")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command that runs FILELIST TOP LOG")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    log = args.work / "xcheck.log"
    log.unlink(missing_ok=True)
    missing = [str(path) for path in args.sources + [args.bench] if not path.is_file()]
    if missing:
        print(f"check_xstate: FAIL: cannot read {', '.join(missing)}")
        return 1
    file_list = args.work / "xcheck_files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in args.sources + [args.bench]) + "\n")
    command = shlex.split(args.simulator) + [str(file_list), TOP, str(log)]
    try:
        status = subprocess.run(command, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"check_xstate: FAIL: the simulation timed out after {args.timeout} s (log {log})")
        return 1
    except OSError as error:
        print(f"check_xstate: FAIL: cannot start the simulator: {error}")
        return 1

    text = log.read_text(errors="replace") if log.is_file() else ""
    lines = [line for line in text.splitlines() if line.startswith("XCHECK")]
    print("\n".join(lines))
    outputs = re.findall(r"^XCHECK output (\S+) (known|unknown)", text, re.M)
    faults = []
    start = re.search(r"^XCHECK start: (\d+) of", text, re.M)
    if not start or int(start.group(1)) == 0:
        faults.append("the run did not start with unknown outputs, so it was not four-state from X")
    if not re.search(r"^XCHECK resets released", text, re.M):
        faults.append("the testbench never released the resets")
    if len(outputs) != OUTPUTS:
        faults.append(f"{len(outputs)} control outputs judged, not {OUTPUTS}")
    faults += [f"{name} is unknown after reset" for name, verdict in outputs if verdict == "unknown"]
    if status != 0:
        faults.append(f"the simulator exited {status}")
    if "XCHECK PASS" not in text:
        faults.append("the testbench did not report XCHECK PASS")
    if faults:
        for fault in faults:
            print(f"check_xstate: {fault}")
        print(f"check_xstate: FAIL: {len(faults)} faults (log {log})")
        return 1
    print(f"check_xstate: PASS: all {OUTPUTS} control outputs known after reset (log {log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
