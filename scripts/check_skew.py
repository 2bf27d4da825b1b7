#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_skew.py: clock skew over every sink, by mode and corner
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_name("check_skew.tcl")
KINDS = ("flop", "gated_flop", "latch", "macro")


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Clock skew over every sink of a layout.")
    parser.add_argument("def_file", type=Path, help="layout DEF (routed, with the clock tree)")
    parser.add_argument("--spef", type=Path, help="parasitics of the layout; estimated when absent")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="mode name and its SDC, once per mode")
    parser.add_argument("--corner", action="append", default=[], help="Liberty corner (SS, FF)")
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--limit", type=float, default=80.0, help="largest skew in ps")
    parser.add_argument("--work", type=Path, required=True, help="folder for logs and results")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--jobs", type=int, default=4, help="sessions run side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    return parser.parse_args()


# ============================================================================
# One session a mode and corner
# ============================================================================

def run_session(args, mode, sdc, corner):
    tag = f"{mode}_{corner}"
    result = args.work / f"{tag}.txt"
    log = args.work / f"{tag}.log"
    result.unlink(missing_ok=True)
    env = dict(os.environ, PLATFORM_DIR=str(args.platform), SKEW_DEF=str(args.def_file),
               SKEW_SDC=str(sdc), SKEW_MODE=mode, SKEW_CORNER=corner, SKEW_RESULT=str(result),
               SKEW_SPEF=str(args.spef) if args.spef else "")
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as log_file:
            status = subprocess.run(command, env=env, stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return tag, None, f"timed out after {args.timeout} s (log {log})"
    except OSError as error:
        return tag, None, f"cannot start {args.openroad}: {error}"
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-5:]
        return tag, None, f"OpenROAD exited {status} (log {log}):\n    " + "\n    ".join(tail)
    try:
        return tag, read_result(result), None
    except CheckError as error:
        return tag, None, f"{error} (log {log})"


def read_result(path):
    if not path.is_file():
        raise CheckError(f"no result file {path}")
    result = {"clocks": {}, "parasitics": None, "opened_gates": None, "macros": None, "untraced": None,
              "unannotated": None, "done": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "parasitics":
                result["parasitics"] = " ".join(words[1:])
            elif key == "opened_gates":
                result["opened_gates"] = int(words[1])
            elif key == "sinks":
                counts = dict(zip(words[2::2], (int(word) for word in words[3::2])))
                if set(counts) != set(KINDS):
                    raise ValueError(line)
                result["clocks"].setdefault(words[1], {})["sinks"] = counts
            elif key in ("missing", "foreign"):
                result["clocks"].setdefault(words[1], {})[key] = (int(words[2]), words[3:])
            elif key == "latency":
                clock = result["clocks"].setdefault(words[1], {})
                clock["earliest"] = (float(words[2]), words[3], words[4])
                clock["latest"] = (float(words[5]), words[6], words[7])
            elif key == "unannotated":
                result["unannotated"] = (int(words[1]), words[2:])
            elif key == "macros":
                result["macros"] = int(words[1])
            elif key == "untraced":
                result["untraced"] = (int(words[1]), words[2:])
            elif key == "done":
                result["done"] = True
            else:
                raise ValueError(line)
        except (ValueError, IndexError):
            raise CheckError(f"{path} line {number} is not understood: {line}")
    if not result["done"]:
        raise CheckError(f"{path} ends before the session finished")
    if None in (result["parasitics"], result["unannotated"], result["macros"], result["untraced"]) \
            or not result["clocks"]:
        raise CheckError(f"{path} lacks its parasitics, annotation, macro, clock or untraced lines")
    return result


# ============================================================================
# Verdict
# ============================================================================

def judge(sessions, limit):
    rows = []
    faults = []
    for tag, result in sessions:
        mode, corner = tag.rsplit("_", 1)
        count, names = result["untraced"]
        if count:
            faults.append(f"{mode} {corner}: {count} register or macro clock pins hang on no clock port, "
                          f"such as {', '.join(names)}")
        bare, names = result["unannotated"]
        if bare:
            faults.append(f"{mode} {corner}: the SPEF leaves {bare} clock net drivers without parasitics, "
                          f"such as {', '.join(names)}")
        macro_sinks = sum(data.get("sinks", {}).get("macro", 0) for data in result["clocks"].values())
        if macro_sinks != result["macros"]:
            faults.append(f"{mode} {corner}: {macro_sinks} macro clock pins are sinks, "
                          f"but the layout has {result['macros']} macros")
        for clock, data in sorted(result["clocks"].items()):
            sinks = data.get("sinks")
            if sinks is None or "missing" not in data or "foreign" not in data:
                faults.append(f"{mode} {corner} {clock}: incomplete result")
                continue
            total = sum(sinks.values())
            missing, missing_names = data["missing"]
            foreign, foreign_names = data["foreign"]
            if total == 0:
                faults.append(f"{mode} {corner} {clock}: the clock reaches no sink")
            if missing:
                faults.append(f"{mode} {corner} {clock}: {missing} of {total} sinks get no clock arrival, "
                              f"such as {', '.join(missing_names)}")
            if foreign:
                faults.append(f"{mode} {corner} {clock}: {foreign} sinks take their arrival from another clock, "
                              f"such as {', '.join(foreign_names)}")
            if "latest" not in data:
                if total:
                    faults.append(f"{mode} {corner} {clock}: no latency measured")
                continue
            earliest, latest = data["earliest"], data["latest"]
            skew = latest[0] - earliest[0]
            verdict = "ok" if skew <= limit and not missing and not foreign else "FAIL"
            if skew > limit:
                faults.append(f"{mode} {corner} {clock}: skew {skew:.1f} ps is above {limit:.0f} ps, "
                              f"from {earliest[1]} ({earliest[2]}, {earliest[0]:.1f} ps) "
                              f"to {latest[1]} ({latest[2]}, {latest[0]:.1f} ps)")
            rows.append((mode, corner, clock, sinks, earliest, latest, skew, verdict))
    return rows, faults


def report(rows, sessions, args):
    lines = []
    parasitics = sorted({result["parasitics"] for _, result in sessions})
    lines.append(f"layout:     {args.def_file}")
    lines.append(f"parasitics: {'; '.join(parasitics)}")
    lines.append("latency:    late arrival of the rising edge at each sink pin, with the SDC's derates; "
                 "skew is the spread over all sinks of a clock")
    opened = {tag: result["opened_gates"] for tag, result in sessions if result["opened_gates"]}
    for tag, count in sorted(opened.items()):
        lines.append(f"note: {tag}: {count} clock gates held open by case analysis were timed through "
                     f"with a rising case value on ENA and SE")
    lines.append("")
    lines.append(f"{'mode':<6} {'corner':<6} {'clock':<8} {'flops':>6} {'gated':>6} {'latches':>7} "
                 f"{'macros':>6} {'min_ps':>9} {'max_ps':>9} {'skew_ps':>8}  result")
    for mode, corner, clock, sinks, earliest, latest, skew, verdict in rows:
        lines.append(f"{mode:<6} {corner:<6} {clock:<8} {sinks['flop']:>6} {sinks['gated_flop']:>6} "
                     f"{sinks['latch']:>7} {sinks['macro']:>6} {earliest[0]:>9.1f} {latest[0]:>9.1f} "
                     f"{skew:>8.1f}  {verdict}")
    lines.append("")
    for mode, corner, clock, sinks, earliest, latest, skew, verdict in rows:
        lines.append(f"{mode} {corner} {clock}: earliest {earliest[1]} ({earliest[2]}), "
                     f"latest {latest[1]} ({latest[2]})")
    return lines


def main():
    args = parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    corners = args.corner or ["SS", "FF"]
    try:
        if not args.def_file.is_file():
            raise CheckError(f"cannot read {args.def_file}: no such file")
        if args.spef and not args.spef.is_file():
            raise CheckError(f"cannot read {args.spef}: no such file")
        modes = []
        for entry in args.mode:
            name, _, sdc = entry.partition("=")
            if not sdc or not Path(sdc).is_file():
                raise CheckError(f"mode {entry}: no SDC file")
            modes.append((name, Path(sdc)))
    except CheckError as error:
        print(f"check_skew: FAIL: {error}")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, mode, sdc, corner) for mode, sdc in modes for corner in corners]
        outcomes = [future.result() for future in futures]

    errors = [f"{tag}: {error}" for tag, _, error in outcomes if error]
    sessions = [(tag, result) for tag, result, error in outcomes if not error]
    rows, faults = judge(sessions, args.limit)
    lines = report(rows, sessions, args) if sessions else []
    faults = errors + faults
    if faults:
        lines.append("")
        lines += [f"check_skew: {fault}" for fault in faults]
        lines.append(f"check_skew: FAIL: {len(faults)} faults (limit {args.limit:.0f} ps)")
    else:
        lines.append("")
        lines.append(f"check_skew: PASS: skew at most {args.limit:.0f} ps over every sink, "
                     f"{len(modes)} modes x {len(corners)} corners")
    (args.work / "skew.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
