#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# timing_classes.py: a sign-off run's endpoint slacks grouped by path class
# ------------------------------------------------------------------------------
# Reads the endpoint slacks that a sign-off run wrote for the functional mode
# (timing/func/CORNER/sta.tsv: each endpoint with its worst path's slack and
# startpoint), puts every endpoint into one class by that worst path, and
# prints for each class and check the endpoints, the failing ones, WNS and
# TNS. The worst setup path of each class at SS is then taken apart by
# flow/timing_classes.tcl on the same layout and parasitics: logic levels,
# cell and wire delay, and the distance from start to end.
#
# Classes, the first that matches:
#   reset        from rst_n, reg_rst_n, the reset synchronizers or the reset
#                distribution flops
#   clock gate   to a clock gate's enable
#   macro        from a macro's read data or to a macro's pins
#   axil/cross   from or to an axil_ port, or between clk and reg_clk
#   port PREFIX  from or to a port of the src_, dst_, len_, map_ or scan_
#                interface
#   offset       to the page-end loop's registers (page_end_offset, open_page)
#   pack         to the rotate stages, the merge or the write registers of the
#                packing path
#   UNIT>UNIT    every other path, by start and end unit

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECKS = (("setup", "SS"), ("setup", "FF"), ("hold", "FF"), ("hold", "SS"))
RESET_START = re.compile(r"^(rst_n|reg_rst_n)$|^(u_core_reset|u_register_reset)\.|^\w+_reset\$")
GATE_END = re.compile(r"\.u_gate/(ENA|SE)$|u_clock_gate/(ENA|SE)$")
OFFSET_END = re.compile(r"^u_planner\.(page_end_offset|open_page)\[")
PACK_END = re.compile(r"^u_aligner\.(rotate_|fill_)|^u_assembler\.(merge_|open_row|write_word)")
PORT_PREFIXES = ("src_", "dst_", "len_", "map_", "scan_")


class ClassError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(pin):
    name = instance(pin)
    match = re.match(r"^(u_[a-z]+)[./]", name)
    return match.group(1)[2:] if match else "top"


def read_slacks(path):
    """Endpoint slacks of one corner: {check: [(slack_ns, endpoint, startpoint)]}."""
    if not path.is_file():
        raise ClassError(f"cannot read {path}")
    slacks = {"setup": [], "hold": []}
    macro_pins = set()
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            macro_pins.add(fields[1])
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ClassError(f"{path}:{number}: a slack row of {len(fields)} fields, not 7")
        kind = fields[2].split()[-1]
        if kind not in slacks:
            raise ClassError(f"{path}:{number}: unknown check {fields[2]!r}")
        try:
            value = float(fields[4])
        except ValueError:
            raise ClassError(f"{path}:{number}: slack {fields[4]!r} is no number")
        slacks[kind].append((value, fields[5], fields[6]))
    if not slacks["setup"] or not slacks["hold"]:
        raise ClassError(f"{path}: no setup or no hold slacks")
    return slacks, macro_pins


def read_clocks(path):
    clocks = {}
    for line in path.read_text().splitlines():
        name, clock = line.split("\t")
        clocks[name] = clock
    if not clocks:
        raise ClassError(f"{path}: no registers")
    return clocks


def port_clock(name):
    return "reg_clk" if name.startswith("axil_") or name == "reg_rst_n" else "clk"


def classify(endpoint, startpoint, macro_pins, clocks):
    if RESET_START.search(instance(startpoint)):
        return "reset"
    if GATE_END.search(endpoint):
        return "clock gate enable"
    if startpoint in macro_pins or endpoint in macro_pins:
        return "macro read or write"
    start_is_port = "/" not in startpoint
    end_is_port = "/" not in endpoint
    if (start_is_port and startpoint.startswith("axil_")) or (end_is_port and endpoint.startswith("axil_")):
        return "axil and clk/reg_clk"
    start_clock = port_clock(startpoint) if start_is_port else clocks.get(instance(startpoint))
    end_clock = port_clock(endpoint) if end_is_port else clocks.get(instance(endpoint))
    if start_clock is None or end_clock is None:
        raise ClassError(f"no clock known for {startpoint} or {endpoint}")
    if start_clock != end_clock:
        return "axil and clk/reg_clk"
    for port in (startpoint if start_is_port else None, endpoint if end_is_port else None):
        if port:
            prefix = next((p for p in PORT_PREFIXES if port.startswith(p)), None)
            if prefix is None:
                raise ClassError(f"port {port} is in no interface")
            return f"port {prefix}"
    if OFFSET_END.search(endpoint):
        return "running offset"
    if PACK_END.search(endpoint):
        return "rotate and merge"
    return f"unit {unit(startpoint)} > {unit(endpoint)}"


def summarise(rows):
    failing = [slack for slack, _, _ in rows if slack < 0]
    worst = min(rows)
    return len(rows), len(failing), worst[0], sum(failing), worst


def main():
    parser = argparse.ArgumentParser(description="A sign-off run's endpoint slacks grouped by path class")
    parser.add_argument("run", type=Path, help="sign-off run folder (build/signoff/NAME or --out)")
    parser.add_argument("--db", type=Path, required=True, help="routed database that the run judged")
    parser.add_argument("--sdc", type=Path, required=True, help="functional SDC of the grade")
    parser.add_argument("--router", required=True, help="command of the router's timing shell")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    try:
        corners = {}
        macro_pins = set()
        for corner in ("SS", "FF"):
            corners[corner], pins = read_slacks(arguments.run / "timing" / "func" / corner / "sta.tsv")
            macro_pins |= pins

        # The router's timing shell gives the registers' clocks and the make-up
        # of each class's worst setup path at SS.
        def router(endpoints, corner, out):
            (arguments.work / f"{out}.endpoints").write_text("".join(e + "\n" for e in endpoints))
            spef = arguments.run / "parasitics" / f"{corner}.spef"
            if not spef.is_file():
                raise ClassError(f"cannot read {spef}")
            env = {"CLASS_DB": str(arguments.db), "CLASS_SPEF": str(spef), "CLASS_CORNER": corner.lower(),
                   "CLASS_ENDPOINTS": str(arguments.work / f"{out}.endpoints"),
                   "CLASS_OUT": str(arguments.work / out), "SDC": str(arguments.sdc)}
            command = f"{arguments.router} -no_init -threads 4 -exit flow/timing_classes.tcl"
            with open(arguments.work / f"{out}.log", "w") as log:
                result = subprocess.run(command, shell=True, env={**__import__("os").environ, **env},
                                        stdout=log, stderr=subprocess.STDOUT)
            if result.returncode:
                raise ClassError(f"flow/timing_classes.tcl failed, see {arguments.work / (out + '.log')}")

        router([], "SS", "clocks")
        clocks = read_clocks(arguments.work / "clocks.clocks")

        tables = {}
        for check, corner in CHECKS:
            groups = {}
            for slack, endpoint, startpoint in corners[corner][check]:
                groups.setdefault(classify(endpoint, startpoint, macro_pins, clocks), []).append(
                    (slack, endpoint, startpoint))
            tables[(check, corner)] = groups

        setup_ss = tables[("setup", "SS")]
        worst_ends = [summarise(rows)[4][1] for _, rows in sorted(setup_ss.items())]
        router(worst_ends, "SS", "worst")
        details = {}
        lines = (arguments.work / "worst.paths").read_text().splitlines()
        for line in lines[1:]:
            fields = line.split("\t")
            details[fields[0]] = fields
        if len(details) != len(set(worst_ends)):
            raise ClassError("the router's timing shell left endpoints out")
    except (ClassError, OSError, ValueError) as error:
        print(f"timing_classes: FAIL: {error}")
        return 1

    print(f"Generated by scripts/timing_classes.py (make timing-classes) from {arguments.run} and {arguments.db}")
    print(f"Endpoint slacks of {arguments.run} (func mode), each endpoint in the class of its worst path")
    for check, corner in CHECKS:
        groups = tables[(check, corner)]
        total = sum(len(rows) for rows in groups.values())
        fails = sum(1 for rows in groups.values() for s, _, _ in rows if s < 0)
        print(f"\n{check} at {corner}: {total} endpoints, {fails} failing")
        print(f"{'class':<34} {'ends':>6} {'fail':>5} {'WNS (ps)':>9} {'TNS (ps)':>9}  worst endpoint")
        for name, rows in sorted(groups.items(), key=lambda item: min(item[1])[0]):
            count, failing, wns, tns, worst = summarise(rows)
            print(f"{name:<34} {count:>6} {failing:>5} {1000 * wns:>9.1f} {1000 * tns:>9.1f}  {worst[1]}")
    print("\nWorst setup path of each class at SS (the router's timing shell on the same parasitics)")
    print(f"{'class':<34} {'slack':>6} {'levels':>6} {'cell':>6} {'wire':>6} {'um':>6}  startpoint")
    for name, rows in sorted(setup_ss.items(), key=lambda item: min(item[1])[0]):
        fields = details[summarise(rows)[4][1]]
        print(f"{name:<34} {fields[1]:>6} {fields[3]:>6} {fields[4]:>6} {fields[5]:>6} {fields[7]:>6}  {fields[2]}")
    print(f"\nfull paths: {arguments.work / 'worst.rpt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
