#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# activity_report.py: macro, clock-gate and register activity of a workload
# ------------------------------------------------------------------------------
"""Activity of the macros, clock gates and registers on one simulated workload.

    activity_report.py VCD NETLIST REGISTERS [--instances TSV] [--out RST]

VCD is the simulator's dump of the RTL bench (with arrays), NETLIST the
synthesized netlist of that RTL and REGISTERS synthesis's register record,
which names the RTL bit behind each flop. Values are sampled just before each
rising edge of the block's clk (reg_clk for its own registers), and every
edge of the run counts. A register's first value out of X is not counted
as a change.

- Each macro: the share of clk edges with its chip enable high.
- Each clock gate: the share of edges with its enable (or test enable) high,
  and the flops on its gated clock.
- Each register group (an RTL register, all its bits) behind no gate: its
  flops and the share of edges after which any of its bits has changed.

With --instances (a sign-off power table of the same function's layout), the
report also estimates what a gate would save: a macro saves its clock pin's
power in each edge with its chip enable low, and a register group saves the
clock pins of its flops in each edge without a change, less one gate's power.
The power of a flop's clock pin is the median power of the flops whose RTL
register never changed in the run, and a gate's is the largest of the gates'
in the table that clock flops. The script fails when any name that it needs
is not found.
"""

import argparse
import collections
import re
import statistics
import sys

DUT = "gcr_packer_tb.dut"


def fail(message):
    sys.exit(f"activity_report: {message}")


# ------------------------------------------------------------------------------
# VCD
# ------------------------------------------------------------------------------
def read_vcd(path, wanted_names):
    """Return {name: (width, [(time, value-int or None)])} for the wanted
    hierarchical names (scope path and reference joined by '.')."""
    ids = {}
    widths = {}
    scope = []
    changes = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code = int(words[2]), words[3]
                reference = words[4]
                if len(words) > 6 and words[5].startswith("["):
                    if not re.fullmatch(r"\[\d+(:\d+)?\]", words[5]):
                        fail(f"unread range in {line.strip()}")
                name = ".".join(scope + [reference])
                if name in wanted_names:
                    ids.setdefault(code, []).append(name)
                    widths[name] = width
            elif words[0] == "$enddefinitions":
                break
        for name in wanted_names:
            if name not in widths:
                fail(f"{name} is not in the dump")
        for code, names in ids.items():
            for name in names:
                changes[name] = []
        time = 0
        for line in vcd:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in ids:
                    value = None if head in "xzXZ" else int(head)
                    for name in ids[code]:
                        changes[name].append((time, value))
            elif head in "bB":
                bits, code = line[1:].split()
                if code in ids:
                    value = None if re.search(r"[xzXZ]", bits) else int(bits, 2)
                    for name in ids[code]:
                        changes[name].append((time, value))
            elif head in "rR$":
                continue
            else:
                fail(f"unread dump line {line.strip()}")
    return {name: (widths[name], changes[name]) for name in wanted_names}


def sample(changes, edges):
    """The value of a signal just before each edge time."""
    values = []
    index = 0
    current = None
    for edge in edges:
        while index < len(changes) and changes[index][0] < edge:
            current = changes[index][1]
            index += 1
        values.append(current)
    return values


def rising_edges(changes):
    edges = []
    previous = None
    for time, value in changes:
        if value == 1 and previous == 0:
            edges.append(time)
        previous = value
    return edges


# ------------------------------------------------------------------------------
# Netlist and register record
# ------------------------------------------------------------------------------
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Flops with their clock nets, and clock gates with theirs."""
    text = open(path).read()
    flops, gates = {}, {}
    for master, name, body in CELL.findall(text):
        name = name.lstrip("\\")
        pins = dict(PIN.findall(body))
        if master.startswith(("DFF", "SDF")):
            flops[name] = (master, pins["CLK"].lstrip("\\"))
        elif master.startswith("ICG"):
            gates[name] = pins["GCLK"].lstrip("\\")
    return flops, gates


def read_registers(path):
    """Flop instance -> (RTL register path, bit or None)."""
    sources = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            fail(f"unread register line {line.strip()}")
        if fields[1] != "kept":
            continue
        source = fields[0].replace("/", ".")
        match = re.fullmatch(r"(.*)\[(\d+)\]", source)
        sources[fields[2]] = (source, match)
    return sources


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("netlist")
    parser.add_argument("registers")
    parser.add_argument("--instances", help="sign-off power table of the same function")
    parser.add_argument("--out", help="report file (default: standard output)")
    parser.add_argument("--top", type=int, default=0, help="register groups listed (0: all)")
    parser.add_argument("--title", default="Workload activity", help="title of the report")
    args = parser.parse_args()

    flops, gates = read_netlist(args.netlist)
    sources = read_registers(args.registers)
    if not flops or not gates:
        fail("no flops or no clock gates in the netlist")
    gate_of_net = {net: gate for gate, net in gates.items()}

    # Each flop's RTL signal in the dump and its bit
    signal_of = {}
    wanted = {f"{DUT}.clk", f"{DUT}.reg_clk"}
    for flop in flops:
        if flop not in sources:
            fail(f"flop {flop} is not in the register record")
        source, match = sources[flop]
        signal_of[flop] = source
    # Signals are resolved against the dump's names below.
    names_in_dump = set()
    with open(args.vcd) as vcd:
        scope = []
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names_in_dump.add(".".join(scope + [words[4]]))
            elif words[0] == "$enddefinitions":
                break
    bit_of = {}
    for flop, source in signal_of.items():
        full = f"{DUT}.{source}"
        match = re.fullmatch(r"(.*)\[(\d+)\]", full)
        if full in names_in_dump:
            bit_of[flop] = (full, 0)
        elif match and match.group(1) in names_in_dump:
            bit_of[flop] = (match.group(1), int(match.group(2)))
        else:
            fail(f"no dump signal for {flop} ({source})")
        wanted.add(bit_of[flop][0])

    macros = sorted(n for n in names_in_dump
                    if n.startswith(DUT + ".") and n.endswith(".u_macro.ce_in"))
    gate_enables = {}
    for gate in gates:
        scope = gate.rsplit(".", 1)[0]
        enable, test = f"{DUT}.{scope}.enable", f"{DUT}.{scope}.test_enable"
        if enable not in names_in_dump or test not in names_in_dump:
            fail(f"no enable in the dump for clock gate {gate}")
        gate_enables[gate] = (enable, test)
        wanted.update((enable, test))
    if not macros:
        fail("no macro chip enables in the dump")
    wanted.update(macros)

    dump = read_vcd(args.vcd, wanted)
    clk_edges = rising_edges(dump[f"{DUT}.clk"][1])
    reg_edges = rising_edges(dump[f"{DUT}.reg_clk"][1])
    if len(clk_edges) < 100:
        fail(f"only {len(clk_edges)} clk edges in the dump")

    def share_high(name, edges):
        values = sample(dump[name][1], edges)
        return sum(1 for v in values if v) / len(values)

    # Per signal: which edges changed which bits
    change_masks = {}

    def changes_of(name, edges):
        key = (name, id(edges))
        if key not in change_masks:
            values = sample(dump[name][1], edges)
            masks = []
            for previous, value in zip(values, values[1:]):
                if previous is None:
                    # leaving X after reset sets the register: not counted
                    masks.append(0)
                elif value is None:
                    masks.append(-1)
                else:
                    masks.append(previous ^ value)
            change_masks[key] = masks
        return change_masks[key]

    out = [f".. Generated by scripts/activity_report.py from {args.vcd}, {args.netlist}"
           + (f" and {args.instances}" if args.instances else "") + "; do not edit.\n",
           "=" * len(args.title), args.title, "=" * len(args.title) + "\n"]
    out.append(f"Workload: {len(clk_edges)} clk edges and {len(reg_edges)} reg_clk edges in the dump.\n")

    # Power figures from the sign-off table
    power = {}
    if args.instances:
        for line in open(args.instances):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "instance":
                continue
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[5]))

    # --- Macros
    rows = []
    macro_saving = 0.0
    for name in macros:
        instance = name[len(DUT) + 1:-len(".ce_in")]
        share = share_high(name, clk_edges)
        row = [instance, f"{100 * share:.1f}"]
        if power:
            if instance not in power:
                fail(f"macro {instance} is not in the power table")
            internal = power[instance][1] * 1e3
            saving = (1 - share) * internal
            macro_saving += saving
            row += [f"{internal:.3f}", f"{saving:.3f}"]
        rows.append(row)
    header = ["macro", "chip enable high (% of edges)"]
    if power:
        header += ["clock pin (mW)", "saving if gated (mW)"]
    out.append("Macros\n------\n")
    out.append(table(header, rows))
    if power:
        out.append(f"\nAll 22 gated: {macro_saving:.2f} mW less, before the gates' own power.\n")

    # --- Clock gates
    flops_on = collections.defaultdict(list)
    for flop, (master, net) in flops.items():
        flops_on[net].append(flop)
    rows = []
    for gate in sorted(gates):
        enable, test = gate_enables[gate]
        share = share_high(enable, clk_edges)
        test_share = share_high(test, clk_edges)
        behind = flops_on.get(gates[gate], [])
        row = [gate, len(behind), f"{100 * share:.1f}", f"{100 * test_share:.1f}"]
        if power:
            if gate not in power:
                fail(f"clock gate {gate} is not in the power table")
            row.append(f"{power[gate][2] * 1e6:.2f}")
        rows.append(row)
    header = ["clock gate", "flops", "enable high (%)", "test enable high (%)"]
    if power:
        header.append("gate power (uW)")
    out.append("\nClock gates\n-----------\n")
    out.append(table(header, rows))
    out.append(f"\n{sum(len(flops_on.get(n, [])) for n in gates.values())} flops behind "
               f"{len(gates)} gates.\n")

    # --- Registers behind no gate
    flop_clock_w = None
    gate_w = None
    if power:
        never = []
        for flop, (master, net) in flops.items():
            if net != "clk":
                continue
            signal, bit = bit_of[flop]
            masks = changes_of(signal, clk_edges)
            if not any(m == -1 or (m >> bit) & 1 for m in masks):
                if flop not in power:
                    fail(f"flop {flop} is not in the power table")
                never.append(power[flop][1])
        if len(never) < 10:
            fail("too few unchanged flops to measure a clock pin")
        flop_clock_w = statistics.median(never)
        register_gates = [g for g in gates if flops_on.get(gates[g])]
        gate_w = max(power[g][2] for g in register_gates)
        out.append(f"\nA flop's clock pin: {flop_clock_w * 1e6:.3f} uW (median internal power of the "
                   f"{len(never)} ungated flops whose register never changed); a gate: at most "
                   f"{gate_w * 1e6:.2f} uW (the largest of the {len(register_gates)} that clock flops).\n")

    groups = collections.defaultdict(list)
    for flop, (master, net) in flops.items():
        if net in gate_of_net:
            continue
        clock = {"clk": "clk", "reg_clk": "reg_clk"}.get(net)
        if clock is None:
            fail(f"flop {flop} is clocked by {net}, neither a port nor a gate")
        groups[(bit_of[flop][0], clock)].append(flop)

    units = collections.Counter()
    rows = []
    for (signal, clock), members in groups.items():
        edges = clk_edges if clock == "clk" else reg_edges
        masks = changes_of(signal, edges)
        bits = 0
        for flop in members:
            bits |= 1 << bit_of[flop][1]
        changed = sum(1 for m in masks if m == -1 or m & bits)
        share = changed / len(masks)
        short = signal[len(DUT) + 1:]
        unit = short.split(".")[0] if "." in short else "top"
        units[unit] += len(members)
        saving = None
        if power and clock == "clk":
            saving = len(members) * flop_clock_w * (1 - share) - gate_w
        rows.append((unit, short, clock, len(members), share, saving))
    rows.sort(key=lambda r: -(r[5] if r[5] is not None else -1e9))

    out.append("\nFlops behind no gate, by unit\n-----------------------------\n")
    out.append(table(["unit", "flops"], [[u, c] for u, c in sorted(units.items())]))
    out.append(f"\n{sum(units.values())} flops in {len(rows)} register groups.\n")

    heading = "Register groups behind no gate, by saving" if power else "Register groups behind no gate"
    out.append(f"\n{heading}\n" + "-" * len(heading) + "\n")
    header = ["unit", "register", "clock", "flops", "changed (% of edges)"]
    if power:
        header.append("saving if gated (uW)")
    listed = []
    for unit, short, clock, count, share, saving in (rows[:args.top] if args.top else rows):
        row = [unit, short, clock, count, f"{100 * share:.1f}"]
        if power:
            row.append("-" if saving is None else f"{saving * 1e6:.1f}")
        listed.append(row)
    out.append(table(header, listed))
    if power:
        paying = [r for r in rows if r[5] is not None and r[5] > 0]
        total = sum(r[5] for r in paying)
        out.append(f"\nAn ideal gate on each of the {len(paying)} groups that pay for it would save "
                   f"{total * 1e3:.2f} mW in all; one that opens only when a bit changes is the "
                   f"bound, and the register's own load condition opens it at least as often.\n")

    text = "\n".join(out) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
