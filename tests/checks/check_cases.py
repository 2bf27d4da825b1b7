# ----------------------------------------------------------------------------
# check_cases.py: runs a check on good and broken inputs
# ----------------------------------------------------------------------------

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def run(command, timeout=3600):
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True,
                                timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    return result.returncode, result.stdout + result.stderr


def judge(name, cases):
    """cases: (label, command, expected) where expected is None for a pass,
    else a pattern that a failing run must print."""
    passed = failed = 0
    for label, command, expected in cases:
        status, output = run(command)
        if expected is None:
            good = status == 0
        else:
            good = status not in (0, None) and re.search(expected, output, re.M) is not None
        if good:
            verdict = "passes, as it must" if expected is None else "rejected as expected"
            print(f"{name}: {label}: {verdict}")
            if expected is not None:
                line = next(line for line in output.splitlines() if re.search(expected, line))
                print(f"  {line.strip()}")
            passed += 1
        else:
            print(f"{name}: {label}: unexpected result (exit {status})")
            print("  " + "\n  ".join(output.splitlines()[-15:]))
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def replace_once(text, pattern, replacement, what, flags=0):
    """Replaces the first match, and stops the test when there is none."""
    new, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"cannot make the broken input: {what} not found")
    return new
