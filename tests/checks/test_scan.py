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

    # A spare flop taken into use, behind an AO22 scan mux between the first
    # two flops of chain 3, with the chain file to match
    link = re.search(r"\s" + re.escape(listed[3][1]) + r"\s*\(\.SI\(([^)]*)\)", netlist).group(1)
    used = (f"  AO22x1_ASAP7_75t_R spare_r0c1_mux0 (.A1(scan_en), .A2({link}), .B1(1'b0), .B2(1'b0), "
            f".Y(spare_d));\n"
            f"  DFFASRHQNx1_ASAP7_75t_R spare_r0c1_flop0 (.CLK(clk), .D(spare_d), .RESETN(1'b1), .SETN(1'b1), "
            f".QN(spare_q));\n")
    muxed = replace_once(netlist, r"(\s" + re.escape(listed[3][1]) + r"\s*\()\.SI\([^)]*\)", r"\1.SI(spare_q)",
                         f"the scan input of {listed[3][1]}")
    muxed = replace_once(muxed, r"\nendmodule", "\n" + used + "endmodule", "the end of the module")
    write("used_spare.v", muxed)
    rows = []
    for line in chains.splitlines():
        words = line.split()
        rows.append(words)
        if words[0] == "3" and words[-1] == listed[3][0]:
            rows.append(["3", "", words[2], "QN", "spare_r0c1_flop0"])
    position = {}
    renumbered = [chains.splitlines()[0]]
    for words in rows[1:]:
        chain = words[0]
        words[1] = str(position.get(chain, 0))
        position[chain] = position.get(chain, 0) + 1
        renumbered.append(" ".join(words))
    write("used_spare_chains.txt", "\n".join(renumbered) + "\n")
    write("used_spare_no_enable.v", replace_once(muxed, r"\.A1\(scan_en\), \.A2", ".A1(1'b0), .A2",
                                                 "the scan enable of the spare's mux"))
    off_chain = replace_once(muxed, r"(\s" + re.escape(listed[3][1]) + r"\s*\()\.SI\(spare_q\)", rf"\1.SI({link})",
                             "the spare's place in chain 3")
    write("used_spare_off_chain.v", replace_once(off_chain, rf"(spare_r0c1_mux0 \(\.A1\(scan_en\), )\.A2\({re.escape(link)}\)",
                                                 r"\1.A2(1'b0)", "the scan input of the spare's mux"))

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
        ("a used spare flop behind a scan mux in chain 3",
         check(files["used_spare.v"], files["used_spare_chains.txt"], "used", "--spare-prefix", "spare_"), None),
        ("the used spare's mux without its scan enable",
         check(files["used_spare_no_enable.v"], files["used_spare_chains.txt"], "used_no_enable",
               "--spare-prefix", "spare_"),
         rf"chain 3 breaks after {listed[3][0]}"),
        ("a used spare flop taken off the chain, spare_ not excused",
         check(files["used_spare_off_chain.v"], chain_file, "used_off_chain", "--spare-prefix", "spare_"),
         r"1 flops are on no chain, such as spare_r0c1_flop0"),
    ])


if __name__ == "__main__":
    sys.exit(main())
