#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_scan.py: scan shift check on the stitched fixture and broken copies
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge, replace_once, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="fixture netlist, scan flops unstitched")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--cells", type=Path, required=True)
    parser.add_argument("--model", type=Path, action="append", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    stitched = args.work / "stitched.v"
    chain_file = args.work / "scan_chains.txt"
    status, output = run([sys.executable, ROOT / "tests" / "checks" / "stitch_chains.py", args.netlist,
                          "--platform", args.platform, "--out", stitched, "--chain-file", chain_file])
    print(output.strip())
    if status != 0:
        return 1
    netlist = stitched.read_text()
    chains = chain_file.read_text()

    files = {}

    def write(name, text):
        files[name] = args.work / name
        files[name].write_text(text)

    listed = {}
    for line in chains.splitlines()[1:]:
        listed.setdefault(int(line.split()[0]), []).append(line.split()[-1])

    # The first two cells of chain 3 listed in the wrong order
    lines = chains.splitlines()
    first = next(number for number, line in enumerate(lines) if line.split()[0] == "3")
    lines[first] = lines[first].replace(listed[3][0], listed[3][1])
    lines[first + 1] = lines[first + 1].replace(listed[3][1], listed[3][0])
    write("swapped_chains.txt", "\n".join(lines) + "\n")
    write("fifteen_chains.txt", "\n".join(line for line in lines if line.split()[0] != "15") + "\n")

    cut_flop = listed[3][1]
    write("open_scan_input.v", replace_once(netlist, r"(\s" + re.escape(cut_flop) + r"\s*\()\.SI\([^)]*\), ",
                                            r"\1", f"the scan input of {cut_flop}"))

    # A flop whose data input is a NAND of a low port, so that it loads 1
    # where the chain would shift the pattern
    held_flop = next(name for name in listed[5] if int(name.rsplit("_", 1)[1]) % 3 == 0)
    write("scan_enable_low.v", replace_once(
        netlist, r"(\s" + re.escape(held_flop) + r"\s*\(.*?)\.SE\(scan_en\)", r"\1.SE(1'b0)",
        f"the scan enable of {held_flop}"))
    write("gate_test_low.v", replace_once(netlist, r"(\su_gate\s*\(.*?)\.SE\(scan_en\)", r"\1.SE(1'b0)",
                                          "the test enable of the clock gate"))

    # A spare flop, clocked, held and tied as in a spare cell cluster
    spare = "  DFFASRHQNx1_ASAP7_75t_R spare_r0c0_flop0 (.CLK(clk), .D(1'b0), .RESETN(1'b0), .SETN(1'b1), .QN());\n"
    write("spare_flop.v", replace_once(netlist, r"\nendmodule", "\n" + spare + "endmodule", "the end of the module"))

    def check(netlist_file, chain_list, name, *options):
        command = [sys.executable, ROOT / "scripts" / "check_scan.py", netlist_file, "--chain-file", chain_list,
                   "--platform", args.platform, "--cells", args.cells, "--simulator", args.simulator,
                   "--work", args.work / name, *options]
        for model in args.model:
            command += ["--model", model]
        return command

    return judge("test_scan", [
        ("stitched fixture", check(stitched, chain_file, "good"), None),
        ("chain file with two flops of chain 3 swapped", check(stitched, files["swapped_chains.txt"], "swapped"),
         r"chain 3: .* lists 6 flops and the netlist has 6; they part at position 0"),
        ("chain file without chain 15", check(stitched, files["fifteen_chains.txt"], "fifteen"),
         r"lists 15 chains, not 16"),
        (f"scan input of {cut_flop} open", check(files["open_scan_input.v"], chain_file, "open"),
         rf"chain 3 breaks after {listed[3][0]}"),
        (f"scan enable of {held_flop} tied low", check(files["scan_enable_low.v"], chain_file, "held"),
         r"chain 5 \(6 flops\): 96 of 96 bits checked, [1-9]\d* wrong"),
        ("test enable of the clock gate tied low", check(files["gate_test_low.v"], chain_file, "gate"),
         r"chain 0 \(6 flops\): 96 of 96 bits checked, \d+ wrong, \d+ unknown"),
        ("missing chain file", check(stitched, args.work / "missing.txt", "missing"),
         r"cannot read .*missing\.txt"),
        ("a spare flop on no chain", check(files["spare_flop.v"], chain_file, "spare"),
         r"1 flops are on no chain, such as spare_r0c0_flop0"),
        ("a spare flop on no chain, spare_ excused", check(files["spare_flop.v"], chain_file, "spare_excused",
                                                           "--spare-prefix", "spare_"), None),
    ])


if __name__ == "__main__":
    sys.exit(main())
