#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stitch_chains.py: scan chains for test netlists of the scan check
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from layout_files import CheckError, platform_lefs, read_def, read_lefs  # noqa: E402
from netlist_files import read_netlist  # noqa: E402

LOCKUP = "DLLx1_ASAP7_75t_R"


def parse_args():
    parser = argparse.ArgumentParser(description="Stitches the scan flops of a netlist into chains.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--def", dest="def_file", type=Path, help="placement that orders the flops")
    parser.add_argument("--out", type=Path, required=True, help="stitched netlist")
    parser.add_argument("--chain-file", type=Path, required=True, help="chain order")
    return parser.parse_args()


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def clock_root(netlist, drivers, net):
    """The port at the root of a clock net, through buffers and clock gates."""
    seen = set()
    while net not in netlist.ports and net.split("[")[0] not in netlist.ports:
        if net in seen or net not in drivers:
            return net
        seen.add(net)
        instance, pin = drivers[net]
        master, pins = netlist.instances[instance]
        source = "CLK" if master.startswith("ICG") else "A"
        if source not in pins or pins[source] is None:
            return net
        net = pins[source]
    return net


def main():
    args = parse_args()
    lef = read_lefs(platform_lefs(args.platform))
    netlist = read_netlist(args.netlist)
    drivers = {}
    for instance, (master, pins) in netlist.instances.items():
        cell = lef.macros.get(master)
        for pin, net in pins.items():
            if net is not None and cell and cell["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)

    places = {}
    if args.def_file:
        design = read_def(args.def_file, lef, want_routes=False)
        places = {name.replace("\\", ""): (y, x) for name, (_, x, y, *_rest) in design.components.items()}

    flops = []
    for instance, (master, pins) in netlist.instances.items():
        if master.startswith("SDF"):
            root = clock_root(netlist, drivers, pins["CLK"])
            y, x = places.get(instance, (0, 0))
            row = y // 270
            flops.append((root, row, x if row % 2 == 0 else -x, instance))
    if len(flops) < args.chains:
        raise CheckError(f"{len(flops)} scan flops cannot make {args.chains} chains")
    flops.sort()

    # Chains take consecutive flops of the order, as evenly as the count allows.
    chains = []
    start = 0
    for index in range(args.chains):
        size = len(flops) // args.chains + (1 if index < len(flops) % args.chains else 0)
        chains.append(flops[start:start + size])
        start += size

    scan_inputs = {}
    additions = []
    wires = []
    # The chain file has the columns that the layout's stitch step writes.
    chain_lines = [f"{'chain':<5} {'position':<8} {'clock':<8} {'output':<6} cell"]
    lockups = 0
    for index, chain in enumerate(chains):
        position = 0
        previous = f"scan_in[{index}]"
        previous_root = None
        previous_clock = None
        for root, _, _, instance in chain:
            master, pins = netlist.instances[instance]
            if previous_root is not None and root != previous_root:
                latch = f"scan_lockup_{lockups}"
                lockups += 1
                wires.append(f"{latch}_q")
                additions.append(f" {LOCKUP} {latch} (.CLK({verilog_name(previous_clock)}), "
                                 f".D({verilog_name(previous)}), .Q({latch}_q));")
                chain_lines.append(f"{index:<5} {position:<8} {previous_root:<8} {'Q':<6} {latch}")
                position += 1
                previous = f"{latch}_q"
            scan_inputs[instance] = previous
            chain_lines.append(f"{index:<5} {position:<8} {root:<8} {'QN':<6} {instance}")
            position += 1
            previous = pins["QN"]
            previous_root = root
            previous_clock = pins["CLK"]
        additions.append(f" assign scan_out[{index}] = {verilog_name(previous)};")

    # Each instance statement starts on a line of its own, as the router and
    # the fixture generator write them.
    lines = args.netlist.read_text().splitlines(keepends=True)
    start = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    stitched = 0
    for number, line in enumerate(lines):
        match = start.match(line)
        if match is None:
            continue
        name = match.group(1).lstrip("\\")
        if name in scan_inputs:
            lines[number] = line[:match.end()] + f".SI({verilog_name(scan_inputs[name])}), " + line[match.end():]
            stitched += 1
    if stitched != len(scan_inputs):
        raise CheckError(f"{stitched} of {len(scan_inputs)} flop statements found in the netlist text")
    text = "".join(lines)

    # The unstitched netlist ties scan_out low, by tie cells or assignments.
    for bit in range(args.chains):
        text, count = re.subn(r"\.(\w+)\(scan_out\[" + str(bit) + r"\]\)", rf".\1(scan_tie_{bit})", text)
        text = re.sub(r"\n\s*assign\s+scan_out\[" + str(bit) + r"\]\s*=[^;]*;", "\n", text)
        wires.append(f"scan_tie_{bit}")
    header_end = text.index(";", text.index("module")) + 1
    text = (text[:header_end] + "\n" + "".join(f" wire {wire};\n" for wire in wires) + text[header_end:])
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(additions) + "\n" + text[end:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    args.chain_file.write_text("\n".join(chain_lines) + "\n")
    sizes = [len(chain) for chain in chains]
    print(f"stitch_chains: {len(flops)} flops in {len(chains)} chains of {min(sizes)} to {max(sizes)}, "
          f"{lockups} lockup latches; wrote {args.out} and {args.chain_file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"stitch_chains: {error}")
        sys.exit(1)
