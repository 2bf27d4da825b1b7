#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_patch.py: metal-only edit from a table of spare gates
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_spares import read_layout
from layout_files import CheckError

KINDS = ("inv", "buf", "nand", "nor", "andor", "mux", "flop")
OUTPUT_PINS = {"inv": "Y", "buf": "Y", "nand": "Y", "nor": "Y", "andor": "Y", "mux": "Y", "flop": "QN"}
INPUT_PINS = {
    "inv":   ("A",),
    "buf":   ("A",),
    "nand":  ("A", "B"),
    "nor":   ("A", "B"),
    "andor": ("A1", "A2", "B"),
    "mux":   ("A1", "A2", "B1", "B2"),
    "flop":  ("D", "CLK", "RESETN", "SETN"),
}
DRIVER_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
TOKENS = ("@scan_en", "@reg_clk", "@chain", "@low", "@high")


def parse_args():
    parser = argparse.ArgumentParser(
        description="Maps the gates of a table onto the nearest free spare cells and writes "
                    "the edit of the routed database, the touched nets and the new chain order.")
    parser.add_argument("table", type=Path, help="gates, reconnections and their nets")
    parser.add_argument("--start", type=Path, required=True, help="DEF of the routed start layout")
    parser.add_argument("--spares", type=Path, required=True, help="spare cell report of the start layout")
    parser.add_argument("--chains", type=Path, required=True, help="scan chain order of the start layout")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--edit", type=Path, required=True, help="Tcl edit to write")
    parser.add_argument("--nets", type=Path, required=True, help="list of touched nets to write")
    parser.add_argument("--chains-out", type=Path, required=True, help="new chain order to write")
    parser.add_argument("--report", type=Path, required=True, help="report to write")
    parser.add_argument("--used", type=Path, required=True, help="list of the spares taken, with their gates")
    parser.add_argument("--all-links", action="store_true",
                        help="also take chain links between bus bits and links through hold buffers")
    return parser.parse_args()


# ============================================================================
# Table
# ============================================================================

class Gate:
    def __init__(self, name, kind, output, inputs, line):
        self.wanted = None
        self.name = name
        self.kind = kind
        self.output = output
        self.inputs = inputs
        self.line = line
        self.spare = None
        self.cluster = None
        self.place = None
        self.anchor = None
        self.rename = None


def read_table(path):
    """Gate rows 'gate NAME KIND OUTPUT PIN=NET ... [at=CLUSTER]', reconnection rows
    'reconnect INSTANCE PIN NET' and rows 'rename GATE INSTANCE' that give
    the spare of a gate a name of its own."""
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    gates = []
    reconnects = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        if words[0] == "gate":
            if len(words) < 5:
                raise CheckError(f"{where}: a gate needs a name, kind, output and inputs")
            name, kind, output = words[1:4]
            if kind not in KINDS:
                raise CheckError(f"{where}: kind {kind} is none of {', '.join(KINDS)}")
            inputs = {}
            cluster = None
            for word in words[4:]:
                pin, _, net = word.partition("=")
                if pin == "at":
                    cluster = net
                    continue
                if pin not in INPUT_PINS[kind] or not net or pin in inputs:
                    raise CheckError(f"{where}: {word} is no input of a {kind} gate")
                inputs[pin] = net
            missing = [pin for pin in INPUT_PINS[kind] if pin not in inputs and kind != "flop"]
            if missing:
                raise CheckError(f"{where}: gate {name} leaves {', '.join(missing)} open")
            if kind == "flop" and "D" not in inputs:
                raise CheckError(f"{where}: flop {name} has no D")
            gate = Gate(name, kind, output, inputs, number)
            gate.wanted = cluster
            gates.append(gate)
        elif words[0] == "reconnect":
            if len(words) != 4:
                raise CheckError(f"{where}: a reconnection is 'reconnect INSTANCE PIN NET'")
            reconnects.append(tuple(words[1:4]))
        elif words[0] == "rename":
            gate = next((gate for gate in gates if len(words) == 3 and gate.name == words[1]), None)
            if gate is None:
                raise CheckError(f"{where}: a rename is 'rename GATE INSTANCE' after the gate's row")
            gate.rename = words[2]
        else:
            raise CheckError(f"{where}: rows start with gate or reconnect, not {words[0]}")
    names = [gate.name for gate in gates]
    if len(set(names)) != len(names):
        raise CheckError(f"{path}: a gate name is used twice")
    outputs = [gate.output for gate in gates]
    if len(set(outputs)) != len(outputs):
        raise CheckError(f"{path}: two gates drive one net")
    return gates, reconnects


def read_chains(path):
    """Rows of the chain file by chain, in shift order, with their clock."""
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    lines = path.read_text().splitlines()
    header = lines[0].split()
    if header != ["chain", "position", "clock", "output", "cell"]:
        raise CheckError(f"{path}: unexpected header {lines[0]}")
    chains = defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 5:
            raise CheckError(f"{path} line {number} is not understood: {line}")
        chains[int(words[0])].append((int(words[1]), words[2], words[3], words[4]))
    return {chain: sorted(rows) for chain, rows in chains.items()}


# ============================================================================
# Spares and places
# ============================================================================

def spare_clusters(layout, report, prefix):
    """{kind: [(name, cluster, x, y)]} of the spare cells that the spare
    report lists, and the tie nets of each cluster."""
    if not report.is_file():
        raise CheckError(f"cannot read {report}: no such file")
    pattern = re.compile(rf"^{re.escape(prefix)}(\w+?)_({'|'.join(KINDS)})(\d+)$")
    found = defaultdict(list)
    ties = {}
    lines = report.read_text().splitlines()

    # A report of a layout that a metal-only change made lists the spares
    # already in use, which no later change may take.
    in_use = set()
    section = False
    for line in lines:
        if line.startswith("Spares in use"):
            section = True
            continue
        if section and not line.strip():
            section = False
        if section and line.split() and line.split()[0] != "spare" and pattern.match(line.split()[0]):
            in_use.add(line.split()[0])

    section = False
    for line in lines:
        if line.startswith("Spares in use"):
            section = True
            continue
        if section:
            section = bool(line.strip())
            continue
        words = line.split()
        if len(words) < 2 or not words[0].startswith(prefix):
            continue
        match = pattern.match(words[0])
        if not match or words[0] in in_use:
            continue
        name = words[0]
        if name not in layout.components or layout.components[name][0] != words[1]:
            raise CheckError(f"{report}: {name} ({words[1]}) is not in the start layout")
        _, x, y, _, _ = layout.components[name]
        found[match.group(2)].append((name, match.group(1), x, y))
    for cluster in {cluster for cells in found.values() for _, cluster, _, _ in cells}:
        ties[cluster] = {level: layout.pin_net.get((f"{prefix}{cluster}_{cell}", pin))
                         for level, cell, pin in (("low", "tielo", "L"), ("high", "tiehi", "H"))}
    for kind in KINDS:
        if not found[kind]:
            raise CheckError(f"the start layout has no {prefix}*_{kind}N spare")
    return found, ties


def driver_place(layout, net):
    """Place of the cell that drives a net, or the middle of its pins."""
    pins = layout.nets.get(net)
    if pins is None:
        raise CheckError(f"net {net} is not in the start layout")
    for instance, pin in pins:
        if instance != "PIN" and pin in DRIVER_PINS:
            _, x, y, _, _ = layout.components[instance]
            return (x, y)
    places = [layout.components[instance][1:3] for instance, _ in pins if instance != "PIN"]
    if not places:
        raise CheckError(f"net {net} joins no cell")
    return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


def nearest_net(layout, place, candidates):
    """The candidate net with a pin nearest to place."""
    best = None
    for net in candidates:
        for instance, _ in layout.nets[net]:
            if instance == "PIN":
                continue
            x, y = layout.components[instance][1:3]
            distance = abs(x - place[0]) + abs(y - place[1])
            if best is None or distance < best[0]:
                best = (distance, net)
    if best is None:
        raise CheckError("no candidate net for a token")
    return best[1]


def def_name(layout, name):
    """The DEF's name of a cell that the chain file names plainly."""
    if name in layout.components:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def shift_link(layout, cell, net):
    """True when net is the QN net of cell, or is driven from it through
    the hold buffers of a shift link (buffers and delay cells alone)."""
    for _ in range(8):
        if layout.pin_net.get((cell, "QN")) == net:
            return True
        drivers = [instance for instance, pin in layout.nets.get(net, []) if instance != "PIN" and pin == "Y"]
        if len(drivers) != 1 or not re.match(r"(BUF|HB)", layout.components[drivers[0]][0]):
            return False
        net = layout.pin_net.get((drivers[0], "A"))
    return False


def main():
    args = parse_args()
    try:
        layout = read_layout(args.start)
        gates, reconnects = read_table(args.table)
        chains = read_chains(args.chains)
        spares, ties = spare_clusters(layout, args.spares, args.prefix)
    except CheckError as error:
        sys.exit(f"spare_patch: {error}")

    dbu = layout.dbu
    new_nets = {gate.output for gate in gates}
    by_output = {gate.output: gate for gate in gates}
    report = []

    def place_of_net(net):
        if net in by_output:
            return by_output[net].place
        if net.startswith("@"):
            return None
        return driver_place(layout, net)

    try:
        for instance, pin, net in reconnects:
            if instance not in layout.components:
                raise CheckError(f"reconnection of {instance}/{pin}: no such instance")
            if (instance, pin) not in layout.pin_net:
                raise CheckError(f"reconnection of {instance}/{pin}: the pin is not connected")
        for gate in gates:
            for pin, net in gate.inputs.items():
                if net.startswith("@") and net not in TOKENS:
                    raise CheckError(f"gate {gate.name}: unknown token {net}")
                if not net.startswith("@") and net not in new_nets and net not in layout.nets:
                    raise CheckError(f"gate {gate.name}: net {net} is neither new nor in the start layout")

        # Gates take the nearest free spare of their kind to the middle of
        # the cells that they join, in the table's order.
        used = set()
        for gate in gates:
            places = []
            for net in list(gate.inputs.values()):
                place = place_of_net(net)
                if place is not None:
                    places.append(place)
            for instance, pin, net in reconnects:
                if net == gate.output:
                    places.append(layout.components[instance][1:3])
            for other in gates:
                if other.place is not None and gate.output in other.inputs.values():
                    places.append(other.place)
            if not places:
                raise CheckError(f"gate {gate.name}: nothing placed to take a spare near; "
                                 f"list it after a gate that it joins")
            gate.anchor = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            free = [(abs(x - gate.anchor[0]) + abs(y - gate.anchor[1]), name, cluster, x, y)
                    for name, cluster, x, y in spares[gate.kind]
                    if name not in used and gate.wanted in (None, cluster)]
            if not free:
                where = f" in cluster {gate.wanted}" if gate.wanted else ""
                raise CheckError(f"gate {gate.name}: no free {gate.kind} spare is left{where}")
            distance, name, cluster, x, y = min(free)
            used.add(name)
            gate.spare, gate.cluster, gate.place = name, cluster, (x, y)
    except CheckError as error:
        sys.exit(f"spare_patch: {error}")

    # Tokens by place
    flop_clock = {}
    for rows in chains.values():
        for _, clock, _, cell in rows:
            flop_clock[cell] = clock
    scan_enable_nets = {layout.pin_net[(cell, "SE")] for cell in flop_clock if (cell, "SE") in layout.pin_net}
    reg_clk_nets = {layout.pin_net[(cell, "CLK")] for cell, clock in flop_clock.items()
                    if clock == "reg_clk" and (cell, "CLK") in layout.pin_net}

    connections = []          # (instance, pin, net)
    stitches = []             # (gate, chain, after, before)
    chain_rows = {chain: [row[3] for row in rows] for chain, rows in chains.items()}
    taken_links = set()
    try:
        for gate in gates:
            for pin, net in gate.inputs.items():
                if net == "@scan_en":
                    net = nearest_net(layout, gate.place, scan_enable_nets)
                elif net == "@reg_clk":
                    net = nearest_net(layout, gate.place, reg_clk_nets)
                elif net in ("@low", "@high"):
                    net = ties[gate.cluster][net[1:]]
                    if net is None:
                        raise CheckError(f"cluster {gate.cluster} has no {pin} tie net")
                elif net == "@chain":
                    continue
                connections.append((gate.spare, pin, net))
            connections.append((gate.spare, OUTPUT_PINS[gate.kind], gate.output))

        # A flop joins the chain link nearest to it between two flops of its
        # clock; its scan mux is the gate whose A2 names @chain and that
        # drives its D.
        for gate in gates:
            if gate.kind != "flop":
                continue
            mux = by_output.get(gate.inputs["D"])
            if mux is None or mux.inputs.get("A2") != "@chain":
                raise CheckError(f"flop {gate.name}: its D is not driven by a scan mux with A2=@chain")
            clock_net = gate.inputs.get("CLK")
            clock = "reg_clk" if clock_net == "@reg_clk" else "clk"
            best = None
            for chain, rows in chains.items():
                for (_, clock_a, out_a, name_a), (_, clock_b, _, name_b) in zip(rows, rows[1:]):
                    if clock_a != clock or clock_b != clock or out_a != "QN":
                        continue
                    # The chain file writes bus bits plain and the DEF escapes them.
                    # Release 1.7's map took neither those links nor links through
                    # hold buffers, and keeps that choice.
                    if args.all_links:
                        cell_a, cell_b = (def_name(layout, name) for name in (name_a, name_b))
                    else:
                        cell_a, cell_b = name_a, name_b
                    # Lockup latches and reset synchronizer stages keep their links.
                    if any(word in cell for cell in (cell_a, cell_b) for word in ("lockup", "_stage")):
                        continue
                    link_net = layout.pin_net.get((cell_b, "SI"))
                    if link_net is None:
                        continue
                    if args.all_links:
                        if not shift_link(layout, cell_a, link_net):
                            continue
                    elif layout.pin_net.get((cell_a, "QN")) != link_net:
                        continue
                    if (chain, name_a) in taken_links:
                        continue
                    x, y = layout.components[cell_b][1:3]
                    distance = abs(x - gate.place[0]) + abs(y - gate.place[1])
                    if best is None or distance < best[0]:
                        best = (distance, chain, name_a, name_b, cell_b, link_net)
            if best is None:
                raise CheckError(f"flop {gate.name}: no chain link between two {clock} flops")
            _, chain, after, before, before_cell, link_net = best
            taken_links.add((chain, after))
            connections.append((mux.spare, "A2", link_net))
            connections.append((before_cell, "SI", gate.output))
            stitches.append((gate, chain, after, before, clock))
            rows = chain_rows[chain]
            rows.insert(rows.index(after) + 1, gate.rename or gate.spare)

        for instance, pin, net in reconnects:
            connections.append((instance, pin, net))
    except CheckError as error:
        sys.exit(f"spare_patch: {error}")

    # Touched nets: every net that gains or loses a pin
    touched = set(new_nets)
    for instance, pin, net in connections:
        touched.add(net)
        old = layout.pin_net.get((instance, pin))
        if old is not None:
            touched.add(old)
    touched = sorted(touched)

    write_edit(args.edit, gates, connections, new_nets, [net for net in touched if net not in new_nets])
    args.nets.write_text("\n".join(touched) + "\n")
    args.used.write_text("".join(f"{gate.spare} {gate.name} {gate.rename or gate.spare}\n" for gate in gates))
    write_chains(args.chains_out, chains, chain_rows, stitches)

    report.append(f"spare gates: {len(gates)}, reconnected pins: {len(reconnects)}, "
                  f"new nets: {len(new_nets)}, touched nets: {len(touched)}")
    counts = defaultdict(int)
    for gate in gates:
        counts[gate.kind] += 1
    report.append("spares by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS if counts[kind]))
    report.append("")
    report.append(f"{'gate':<18} {'kind':<6} {'spare':<22} {'anchor x,y (um)':<18} {'distance (um)':>13}")
    for gate in gates:
        distance = (abs(gate.place[0] - gate.anchor[0]) + abs(gate.place[1] - gate.anchor[1])) / dbu
        report.append(f"{gate.name:<18} {gate.kind:<6} {gate.spare:<22} "
                      f"{gate.anchor[0] / dbu:7.2f},{gate.anchor[1] / dbu:7.2f}   {distance:13.2f}")
    report.append("")
    for gate in gates:
        if gate.rename:
            report.append(f"{gate.spare} takes the name {gate.rename}")
    for gate, chain, after, before, clock in stitches:
        report.append(f"flop {gate.name} ({gate.spare}, {clock}) joins chain {chain} between {after} and {before}")
    report.append("")
    report.append("connections:")
    for instance, pin, net in connections:
        report.append(f"  {instance}/{pin} -> {net}")
    report.append("")
    report.append("touched nets:")
    report.extend(f"  {net}" for net in touched)
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report[:3 + len(gates) + 2 + len(stitches)]))
    return 0


def tcl_word(name):
    return "{" + name + "}"


def write_edit(path, gates, connections, new_nets, old_nets):
    lines = [
        "# " + "-" * 76,
        f"# {path.name}: spare cell edit of the routed database",
        "# " + "-" * 76,
        "",
        "set edit_block [ord::get_db_block]",
        "",
        "proc edit_connect {instance pin net_name} {",
        "    set block [ord::get_db_block]",
        "    set inst [$block findInst $instance]",
        "    if {$inst eq \"NULL\"} { error \"no instance $instance\" }",
        "    set iterm [$inst findITerm $pin]",
        "    if {$iterm eq \"NULL\"} { error \"no pin $instance/$pin\" }",
        "    set net [$block findNet $net_name]",
        "    if {$net eq \"NULL\"} { error \"no net $net_name\" }",
        "    if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
        "    $iterm connect $net",
        "}",
        "",
        "# New nets",
    ]
    for net in sorted(new_nets):
        lines.append(f"odb::dbNet_create $edit_block {tcl_word(net)}")
    lines += ["", "# Spares in use lose don't-touch"]
    for gate in gates:
        lines.append(f"[$edit_block findInst {tcl_word(gate.spare)}] setDoNotTouch 0")
    lines += ["", "# Nets that they join lose it too"]
    for net in old_nets:
        lines.append(f"[$edit_block findNet {tcl_word(net)}] setDoNotTouch 0")
    lines += ["", "# Connections"]
    for instance, pin, net in connections:
        lines.append(f"edit_connect {tcl_word(instance)} {pin} {tcl_word(net)}")
    renamed = [gate for gate in gates if gate.rename]
    if renamed:
        lines += ["", "# Spares that take the name of their register"]
        for gate in renamed:
            lines.append(f"[$edit_block findInst {tcl_word(gate.spare)}] rename {tcl_word(gate.rename)}")
    lines.append("")
    path.write_text("\n".join(lines))


def write_chains(path, chains, chain_rows, stitches):
    clocks = {}
    outputs = {}
    for rows in chains.values():
        for _, clock, output, cell in rows:
            clocks[cell] = clock
            outputs[cell] = output
    for gate, _, _, _, clock in stitches:
        clocks[gate.rename or gate.spare] = clock
        outputs[gate.rename or gate.spare] = "QN"
    lines = [f"{'chain':<5} {'position':<8} {'clock':<8} {'output':<6} cell"]
    for chain in sorted(chain_rows):
        for position, cell in enumerate(chain_rows[chain]):
            lines.append(f"{chain:<5} {position:<8} {clocks[cell]:<8} {outputs[cell]:<6} {cell}")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
