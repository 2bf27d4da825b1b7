#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_fixture.py: small netlist with the block's ports for check tests
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

FLOPS_ON_CLK = 80
FLOPS_ON_REG_CLK = 16
GATED_FLOPS = 6
DRIVEN_OUTPUTS = 16


def block_ports(rtl):
    """(direction, msb, name) of every port of the block's top RTL module."""
    ports = []
    header = rtl.read_text().split(");", 1)[0]
    for match in re.finditer(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", header, re.M):
        ports.append((match.group(1), int(match.group(2)) if match.group(2) else None, match.group(3)))
    if not any(name == "scan_in" for _, _, name in ports):
        raise SystemExit(f"make_fixture: no scan_in port in {rtl}")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Writes the fixture netlist, scan flops unstitched.")
    parser.add_argument("--rtl", type=Path, required=True, help="top RTL module, for the port list")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    ports = block_ports(args.rtl)
    lines = [f"module check_fixture ({', '.join(name for _, _, name in ports)});"]
    for direction, msb, name in ports:
        lines.append(f"  {direction} {f'[{msb}:0] ' if msb is not None else ''}{name};")

    cells = []
    wires = []

    def cell(master, name, pins):
        cells.append(f"  {master} {name} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});")

    # Clock gate and the flops of each clock
    # The router keeps a clock net on the trunk layers only while it reaches
    # no clock pin of a register, so the gate has a buffer of its own.
    cell("BUFx4_ASAP7_75t_R", "u_gate_clock", {"A": "clk", "Y": "gate_clock"})
    cell("ICGx1_ASAP7_75t_R", "u_gate", {"CLK": "gate_clock", "ENA": "gate_enable", "SE": "scan_en",
                                         "GCLK": "gated_clk"})
    wires += ["gate_clock", "gate_enable", "gated_clk", "tie_low"]
    cell("TIELOx1_ASAP7_75t_R", "u_tie_low", {"L": "tie_low"})
    flops = []
    for index in range(FLOPS_ON_CLK + FLOPS_ON_REG_CLK):
        if index < GATED_FLOPS:
            clock = "gated_clk"
        elif index < FLOPS_ON_CLK:
            clock = "clk"
        else:
            clock = "reg_clk"
        flops.append((f"u_flop_{index}", clock, f"flop_q_{index}", f"flop_d_{index}"))
        wires += [f"flop_q_{index}", f"flop_d_{index}"]

    # Next-state logic: a mix of two-input gates and AO221 (six signal pins)
    for index, (name, clock, output, data) in enumerate(flops):
        previous = flops[index - 1][2]
        source = f"src_tdata[{index}]"
        kind = index % 3
        if kind == 0:
            cell("NAND2xp5_ASAP7_75t_R", f"u_logic_{index}", {"A": source, "B": previous, "Y": data})
        elif kind == 1:
            cell("XOR2xp5_ASAP7_75t_R", f"u_logic_{index}", {"A": source, "B": previous, "Y": data})
        else:
            cell("AO221x1_ASAP7_75t_R", f"u_logic_{index}",
                 {"A1": source, "A2": previous, "B1": flops[index - 2][2], "B2": f"len_data[{index}]",
                  "C": "ram_read_0", "Y": data})
        cell("SDFHx1_ASAP7_75t_R", name, {"CLK": clock, "D": data, "SE": "scan_en", "QN": output})
    cell("INVx1_ASAP7_75t_R", "u_gate_enable", {"A": flops[10][2], "Y": "gate_enable"})

    # Macros, each clocked by clk, with a few pins in use
    wires += ["ram_read_0", "queue_read_0"]
    address = ", ".join(flops[20 + bit][2] for bit in range(8))
    data_in = ", ".join((["tie_low"] * 56) + [flops[30 + bit][2] for bit in range(8)])
    cells.append(f"  fakeram_256x64 u_buffer (.clk(clk), .ce_in({flops[40][2]}), .we_in({flops[41][2]}), "
                 f".addr_in({{{address}}}), .wd_in({{{data_in}}}), .rd_out({{{', '.join(['ram_read_0'] + [f'ram_open_{bit}' for bit in range(1, 64)])}}}));")
    wires += [f"ram_open_{bit}" for bit in range(1, 64)]
    address = ", ".join(flops[50 + bit][2] for bit in range(7))
    data_in = ", ".join((["tie_low"] * 56) + [flops[60 + bit][2] for bit in range(8)])
    cells.append(f"  fakeram7_128x64 u_queue (.clk(clk), .ce_in({flops[42][2]}), .we_in({flops[43][2]}), "
                 f".addr_in({{{address}}}), .wd_in({{{data_in}}}), .rd_out({{{', '.join(['queue_read_0'] + [f'queue_open_{bit}' for bit in range(1, 64)])}}}));")
    wires += [f"queue_open_{bit}" for bit in range(1, 64)]

    # Outputs
    for bit in range(DRIVEN_OUTPUTS):
        cell("INVx1_ASAP7_75t_R", f"u_out_{bit}", {"A": flops[bit * 5][2], "Y": f"dst_tdata[{bit}]"})
    cell("INVx1_ASAP7_75t_R", "u_out_queue", {"A": "queue_read_0", "Y": "map_data[0]"})
    cell("INVx1_ASAP7_75t_R", "u_out_valid", {"A": flops[FLOPS_ON_CLK][2], "Y": "axil_rvalid"})

    lines += [f"  wire {wire};" for wire in wires]
    lines += cells
    lines.append("endmodule")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"make_fixture: {len(flops)} flops, {len(cells)} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
