#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_spare_eco.py: checks of a metal-only change on good and broken inputs
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from check_cases import ROOT, judge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", type=Path, required=True, help="DEF of the start layout")
    parser.add_argument("--final", type=Path, required=True, help="DEF of the changed layout")
    parser.add_argument("--nets", type=Path, required=True, help="touched nets of the change")
    parser.add_argument("--used", type=Path, required=True, help="spares that the change uses")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    nets = args.nets.read_text().splitlines()
    used = args.used.read_text().splitlines()
    files = {}

    def write(name, lines):
        files[name] = args.work / name
        files[name].write_text("\n".join(lines) + "\n")

    # Touched nets less one, and the used spares less one or with a stranger
    dropped_net = next(name for name in nets if not name.startswith("ec_"))
    write("nets_less_one.txt", [name for name in nets if name != dropped_net])
    renamed = [line for line in used if line.split()[0] != line.split()[-1]]
    write("no_renames.txt", [line for line in used if line not in renamed])
    dropped_spare = next(line.split()[0] for line in used if line not in renamed)
    write("used_less_one.txt", [line for line in used if line.split()[0] != dropped_spare])
    write("used_stranger.txt", used + ["u_registers._2880_ stranger"])

    # The scan mux of the request flop with its scan enable pin moved to
    # the cluster's low tie
    mux = next(line.split()[0] for line in used if line.split()[1] == "request_scan")
    cluster = mux.rsplit("_", 1)[0]
    text = args.final.read_text()
    pin = f"( {mux} A1 )"
    if text.count(pin) != 1 or f"- {cluster}_low " not in text:
        sys.exit(f"cannot make the broken input: {pin} or net {cluster}_low not found")
    text = text.replace(pin, "", 1).replace(f"- {cluster}_low ", f"- {cluster}_low {pin} ", 1)
    files["mux_unselected.def"] = args.work / "mux_unselected.def"
    files["mux_unselected.def"].write_text(text)
    settings = ["--settings", ROOT / "flow" / "settings.tcl", "--settings", ROOT / "flow" / "compact_outline.tcl"]

    def floorplan(def_file):
        return [sys.executable, ROOT / "scripts" / "check_floorplan.py", *settings, "--platform", args.platform,
                "--routed", def_file]

    def changes(touched, renames):
        return [sys.executable, ROOT / "scripts" / "layout_changes.py", args.start, args.final,
                "--touched", touched, "--renamed", renames]

    def spares(used_list):
        return [sys.executable, ROOT / "scripts" / "check_spares.py", args.final, "--platform", args.platform,
                "--used", used_list]

    return judge("test_spare_eco", [
        ("changes with the touched nets and renames", changes(args.nets, args.used), None),
        (f"touched nets without {dropped_net}", changes(files["nets_less_one.txt"], args.used),
         rf"net {dropped_net} changed but is not a touched net"),
        ("changes without the renamed flops", changes(args.nets, files["no_renames.txt"]),
         r"changed but is not a touched net"),
        ("spare report with the used spares", spares(args.used), None),
        (f"used spares without {dropped_spare}", spares(files["used_less_one.txt"]),
         rf"{dropped_spare} \w+ (drives|is on)"),
        ("used spares with a cell that is no spare", spares(files["used_stranger.txt"]),
         r"names u_registers\._2880_, which is no spare of the layout"),
        ("floorplan with the flops behind their scan muxes", floorplan(args.final), None),
        ("floorplan with the request's mux off scan_en", floorplan(files["mux_unselected.def"]),
         r"flop u_registers\.clear_request\S* \(DFFASRHQNx1_ASAP7_75t_R\) is not a scan flop"),
    ])


if __name__ == "__main__":
    sys.exit(main())
