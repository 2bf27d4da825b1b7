#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_timing_model.py: Liberty models against the block's port paths
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_name("check_timing_model.tcl")
CORNERS = ("SS", "FF")
GROUPS = {"func": ("src", "dst", "len", "map", "axil"), "shift": ("scan",)}
CLOCKS = ("clk", "reg_clk")
CHECKS = ("setup", "hold")
DIRECTIONS = ("input", "output")
WRAPPER = "gcr_packer_wrapper"

# Operating point of each corner in the kit (V, C)
CORNER_POINTS = {"SS": (0.63, 100.0), "FF": (0.77, 0.0)}

# The block's port slacks are moved to count from the mean clock arrival, as
# the hand-off SDC does, and both sides see the same driver and load at every
# port. What remains is the model's table lookup between its slew and load
# steps, and the insertion delay rounded to 0.1 ps, which came to under 1 ps.
# A model with an arc 30 ps off, or with another corner's clock-to-output,
# fails by far more.
TOLERANCE = 2.0
LISTED = 20


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Worst port slacks of the Liberty models against the "
                                                 "routed block, by mode, corner and port group.")
    parser.add_argument("database", type=Path, help="routed database of the block")
    parser.add_argument("--views", type=Path, required=True,
                        help="folder with the hand-off SDC, Liberty and SPEF files")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"),
                        help="folder of the project's SDC files")
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--router", required=True, help="timer that reads the routed database")
    parser.add_argument("--sta", default="sta", help="timer that reads the Liberty models")
    parser.add_argument("--mode-sdc", action="append", default=[], metavar="MODE=SDC",
                        help="the project's SDC of a mode, where it is not CONSTRAINTS/DESIGN_MODE.sdc")
    parser.add_argument("--design", default="gcr_packer")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="largest difference in ps")
    parser.add_argument("--work", type=Path, required=True, help="folder for logs and results")
    parser.add_argument("--jobs", type=int, default=4, help="sessions run side by side")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one session")
    return parser.parse_args()


# ============================================================================
# Sessions
# ============================================================================

def run_session(args, side, mode, corner, command, environment):
    tag = f"{side}_{mode}_{corner}"
    result = args.work / f"{tag}.txt"
    log = args.work / f"{tag}.log"
    result.unlink(missing_ok=True)
    groups = " ".join(f"{group} {group}_*" for group in GROUPS[mode])
    env = dict(os.environ, **environment, PLATFORM_DIR=str(args.platform), TIMING_SIDE=side, TIMING_CORNER=corner,
               TIMING_RESULT=str(result), TIMING_GROUPS=groups)
    full = command + ["-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as log_file:
            status = subprocess.run(full, env=env, stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return tag, None, f"timed out after {args.timeout} s (log {log})"
    except OSError as error:
        return tag, None, f"cannot start {command[0]}: {error}"
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-5:]
        return tag, None, f"{command[0]} exited {status} (log {log}):\n    " + "\n    ".join(tail)
    try:
        return tag, read_result(result, side), None
    except CheckError as error:
        return tag, None, f"{error} (log {log})"


def read_result(path, side):
    if not path.is_file():
        raise CheckError(f"no result file {path}")
    result = {"ports": {}, "slack": {}, "port_slack": {}, "reference": {}, "bare_ports": None, "port_list": [],
              "done": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "ports":
                result["ports"][(words[1], words[2])] = int(words[3])
            elif key == "slack":
                group, direction, check = words[1:4]
                if words[4] == "none":
                    result["slack"][(group, direction, check)] = None
                else:
                    result["slack"][(group, direction, check)] = (float(words[4]), words[5], words[6])
            elif key == "port_slack":
                group, direction, check, port = words[1:5]
                value = None if words[5] == "none" else float(words[5])
                result["port_slack"][(port, check)] = (group, direction, value)
            elif key == "reference":
                result["reference"][words[1]] = {"early": float(words[2]), "late": float(words[3]),
                                                 "mean": float(words[4]), "pin": words[5]}
            elif key == "bare_ports":
                result["bare_ports"] = (int(words[1]), words[2:])
            elif key == "port":
                if words[2] not in DIRECTIONS:
                    raise ValueError(line)
                result["port_list"].append((words[1], words[2]))
            elif key == "done":
                result["done"] = True
            else:
                raise ValueError(line)
        except (ValueError, IndexError):
            raise CheckError(f"{path} line {number} is not understood: {line}")
    if not result["done"]:
        raise CheckError(f"{path} ends before the session finished")
    if side == "block":
        if result["bare_ports"] is None or set(result["reference"]) != set(CLOCKS) or not result["port_list"]:
            raise CheckError(f"{path} lacks its annotation, reference or port lines")
    return result


def run_all(args, sessions):
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, *session) for session in sessions]
        return [future.result() for future in futures]


# ============================================================================
# Wrapper around the model
# ============================================================================

def write_wrapper(path, design, ports):
    """A top with the block's ports, which instantiates the block's cell."""
    buses = {}
    for name, direction in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            base, index = match.group(1), int(match.group(2))
        elif re.fullmatch(r"\w+", name):
            base, index = name, None
        else:
            raise CheckError(f"port name {name} can't be written into the wrapper")
        entry = buses.setdefault(base, {"direction": direction, "indices": []})
        if entry["direction"] != direction:
            raise CheckError(f"port {base} has bits of both directions")
        entry["indices"].append(index)
    lines = [f"module {WRAPPER} ({', '.join(buses)});"]
    for base, entry in buses.items():
        indices = entry["indices"]
        if indices == [None]:
            lines.append(f"  {entry['direction']} {base};")
        elif None in indices:
            raise CheckError(f"port {base} is both a bit and a bus")
        else:
            lines.append(f"  {entry['direction']} [{max(indices)}:{min(indices)}] {base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"  {design} u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Verdict
# ============================================================================

def offset_to_mean(reference, direction, check):
    """Change of the block's slack when its budgets count from the mean clock
    arrival instead of the reference register's early or late arrival."""
    if (direction, check) in (("input", "setup"), ("output", "hold")):
        return reference["late"] - reference["mean"]
    return reference["mean"] - reference["early"]


def group_clock(group):
    return "reg_clk" if group == "axil" else "clk"


def operating_point(path):
    """Nominal voltage and temperature in a Liberty file's library group."""
    found = {}
    with open(path, errors="replace") as liberty:
        for number, line in enumerate(liberty):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 200:
                break
    return found.get("voltage"), found.get("temperature")


def judge(blocks, models, tolerance):
    rows = []
    faults = []
    for (mode, corner), block in sorted(blocks.items()):
        model = models.get((mode, corner))
        if model is None:
            continue
        for group in GROUPS[mode]:
            for direction in DIRECTIONS:
                block_ports = block["ports"].get((group, direction))
                model_ports = model["ports"].get((group, direction))
                if block_ports is None or model_ports is None:
                    faults.append(f"{mode} {corner} {group} {direction}s: group missing from a result")
                    continue
                if block_ports != model_ports:
                    faults.append(f"{mode} {corner} {group} {direction}s: {block_ports} ports in the block, "
                                  f"{model_ports} in the wrapper")
                if block_ports == 0:
                    continue
                for check in CHECKS:
                    key = (group, direction, check)
                    block_slack = block["slack"].get(key)
                    model_slack = model["slack"].get(key)
                    label = f"{mode} {corner} {group} {direction} {check}"
                    if block_slack is None or model_slack is None:
                        sides = [name for name, value in (("block", block_slack), ("model", model_slack))
                                 if value is None]
                        faults.append(f"{label}: no constrained path in the {' and the '.join(sides)}")
                        continue
                    offset = offset_to_mean(block["reference"][group_clock(group)], direction, check)
                    expected = block_slack[0] + offset
                    difference = model_slack[0] - expected
                    verdict = "ok" if abs(difference) <= tolerance else "FAIL"
                    if verdict == "FAIL":
                        faults.append(f"{label}: model slack {model_slack[0]:.1f} ps, block {expected:.1f} ps "
                                      f"counted from the mean arrival, {difference:+.1f} ps apart "
                                      f"(block path {block_slack[1]} to {block_slack[2]}, "
                                      f"model path {model_slack[1]} to {model_slack[2]})")
                    rows.append((mode, corner, group, direction, check, block_slack[0], offset, expected,
                                 model_slack[0], difference, verdict))
    return rows, faults


def judge_ports(blocks, models, tolerance):
    """Worst setup and hold slack of every single port, model against block."""
    rows = []
    faults = []
    for (mode, corner), block in sorted(blocks.items()):
        model = models.get((mode, corner))
        if model is None:
            continue
        summary = {}
        for (port, check), (group, direction, block_slack) in sorted(block["port_slack"].items()):
            label = f"{mode} {corner} {port} {check}"
            if (port, check) not in model["port_slack"]:
                faults.append(f"{label}: port missing from the wrapper's result")
                continue
            model_slack = model["port_slack"][(port, check)][2]
            entry = summary.setdefault((group, direction, check), {"ports": 0, "unconstrained": 0, "worst": None})
            if block_slack is None and model_slack is None:
                entry["unconstrained"] += 1
                continue
            if block_slack is None or model_slack is None:
                side = "block" if block_slack is None else "model"
                faults.append(f"{label}: no constrained path in the {side}")
                continue
            offset = offset_to_mean(block["reference"][group_clock(group)], direction, check)
            difference = model_slack - (block_slack + offset)
            entry["ports"] += 1
            if entry["worst"] is None or abs(difference) > abs(entry["worst"][1]):
                entry["worst"] = (port, difference)
            if abs(difference) > tolerance:
                faults.append(f"{label}: model slack {model_slack:.1f} ps, block {block_slack + offset:.1f} ps "
                              f"counted from the mean arrival, {difference:+.1f} ps apart")
        missing = set(model["port_slack"]) - set(block["port_slack"])
        for port, check in sorted(missing):
            faults.append(f"{mode} {corner} {port} {check}: port missing from the block's result")
        for (group, direction, check), entry in sorted(summary.items()):
            rows.append((mode, corner, group, direction, check, entry))
    return rows, faults


def report_ports(rows, tolerance):
    lines = ["", f"Every port (ps): ports compared, ports with no constrained path on either side, and the largest "
                 f"difference of a port, model against block at the mean arrival (tolerance {tolerance:g} ps)."]
    lines.append(f"{'mode':<6} {'corner':<6} {'group':<5} {'ports':<6} {'check':<5} {'compared':>8} {'none':>5} "
                 f"{'largest':>8}  port")
    for mode, corner, group, direction, check, entry in rows:
        port, difference = entry["worst"] if entry["worst"] else ("-", 0.0)
        lines.append(f"{mode:<6} {corner:<6} {group:<5} {direction + 's':<6} {check:<5} {entry['ports']:>8} "
                     f"{entry['unconstrained']:>5} {difference:>+8.1f}  {port}")
    return lines


def report(rows, blocks, args):
    lines = [f"database: {args.database}", f"views:    {args.views}", ""]
    lines.append("Reference of the port budgets in the block (ps): the SDC's register near the mean, and the "
                 "mean over every register")
    lines.append(f"{'mode':<6} {'corner':<6} {'clock':<8} {'early':>8} {'late':>8} {'mean':>8}  register")
    for (mode, corner), block in sorted(blocks.items()):
        for clock in CLOCKS:
            reference = block["reference"][clock]
            lines.append(f"{mode:<6} {corner:<6} {clock:<8} {reference['early']:>8.1f} {reference['late']:>8.1f} "
                         f"{reference['mean']:>8.1f}  {reference['pin']}")
    lines.append("")
    lines.append("Worst slack (ps) by port group. The block's slack is moved by the offset to count from the mean "
                 "arrival, as the hand-off SDC does.")
    lines.append(f"{'mode':<6} {'corner':<6} {'group':<5} {'ports':<6} {'check':<5} {'block':>8} {'offset':>7} "
                 f"{'at mean':>8} {'model':>8} {'diff':>7}  result")
    for mode, corner, group, direction, check, raw, offset, expected, model, difference, verdict in rows:
        lines.append(f"{mode:<6} {corner:<6} {group:<5} {direction + 's':<6} {check:<5} {raw:>8.1f} "
                     f"{offset:>+7.1f} {expected:>8.1f} {model:>8.1f} {difference:>+7.1f}  {verdict}")
    return lines


def main():
    args = parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    modes = list(GROUPS)
    sources = {mode: args.constraints / f"{args.design}_{mode}.sdc" for mode in modes}
    try:
        for entry in args.mode_sdc:
            mode, _, path = entry.partition("=")
            if mode not in sources or not path:
                raise CheckError(f"--mode-sdc {entry}: not MODE=SDC with a mode of {', '.join(modes)}")
            sources[mode] = Path(path)
        needed = [args.database]
        needed += [args.views / f"{args.design}_{corner}.spef" for corner in CORNERS]
        needed += [args.views / f"{args.design}_{mode}.sdc" for mode in modes]
        needed += [args.views / f"{args.design}_{mode}_{corner}.lib" for mode in modes for corner in CORNERS]
        needed += [sources[mode] for mode in modes]
        for path in needed:
            if not path.is_file():
                raise CheckError(f"cannot read {path}: no such file")
    except CheckError as error:
        print(f"check_timing_model: FAIL: {error}")
        return 1

    block_jobs = []
    for mode in modes:
        for corner in CORNERS:
            environment = {"TIMING_DATABASE": str(args.database),
                           "TIMING_SPEF": str(args.views / f"{args.design}_{corner}.spef"),
                           "TIMING_SDC": str(sources[mode])}
            block_jobs.append(("block", mode, corner, args.router.split(), environment))
    outcomes = run_all(args, block_jobs)
    errors = [f"{tag}: {error}" for tag, _, error in outcomes if error]
    blocks = {tuple(tag.split("_")[1:]): result for tag, result, error in outcomes if not error}

    faults = []
    models = {}
    if blocks:
        port_lists = {tuple(result["port_list"]) for result in blocks.values()}
        if len(port_lists) != 1:
            faults.append("the block sessions disagree on the port list")
        wrapper = args.work / f"{WRAPPER}.v"
        try:
            write_wrapper(wrapper, args.design, sorted(port_lists)[0])
        except CheckError as error:
            faults.append(str(error))
        else:
            model_jobs = []
            for mode in modes:
                for corner in CORNERS:
                    environment = {"TIMING_MODEL": str(args.views / f"{args.design}_{mode}_{corner}.lib"),
                                   "TIMING_CELL": args.design, "TIMING_WRAPPER": str(wrapper),
                                   "TIMING_TOP": WRAPPER,
                                   "TIMING_SDC": str(args.views / f"{args.design}_{mode}.sdc")}
                    model_jobs.append(("model", mode, corner, args.sta.split(), environment))
            outcomes = run_all(args, model_jobs)
            errors += [f"{tag}: {error}" for tag, _, error in outcomes if error]
            models = {tuple(tag.split("_")[1:]): result for tag, result, error in outcomes if not error}

    for (mode, corner), block in sorted(blocks.items()):
        count, names = block["bare_ports"]
        if count:
            faults.append(f"{mode} {corner}: the SPEF leaves {count} port nets with loads unannotated, "
                          f"such as {', '.join(names)}")

    points = []
    for mode in modes:
        for corner in CORNERS:
            path = args.views / f"{args.design}_{mode}_{corner}.lib"
            voltage, temperature = operating_point(path)
            points.append(f"{mode} {corner} {voltage} V {temperature} C")
            if (voltage, temperature) != CORNER_POINTS[corner]:
                faults.append(f"{path} is written for {voltage} V and {temperature} C, not for {corner} "
                              f"at {CORNER_POINTS[corner][0]} V and {CORNER_POINTS[corner][1]:g} C")

    rows, slack_faults = judge(blocks, models, args.tolerance)
    port_rows, port_faults = judge_ports(blocks, models, args.tolerance)
    compared = sum(entry["ports"] for *_, entry in port_rows)
    if blocks and models and not compared:
        port_faults.append("no port slack was compared")
    faults = errors + faults + slack_faults + port_faults[:LISTED]
    if len(port_faults) > LISTED:
        faults.append(f"... and {len(port_faults) - LISTED} more port faults")
    lines = report(rows, blocks, args) if rows else []
    if port_rows:
        lines += report_ports(port_rows, args.tolerance)
    lines.insert(min(len(lines), 2), f"models:   {', '.join(points)}")
    lines.append("")
    if faults:
        lines += [f"check_timing_model: {fault}" for fault in faults]
        lines.append(f"check_timing_model: FAIL: {len(faults)} faults (tolerance {args.tolerance:g} ps)")
    else:
        lines.append(f"check_timing_model: PASS: {len(rows)} worst slacks of the port groups and {compared} "
                     f"of single ports within {args.tolerance:g} ps of the block, {len(modes)} modes x "
                     f"{len(CORNERS)} corners")
    (args.work / "timing_model.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
