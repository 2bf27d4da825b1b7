#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_cones.py: functional patch of the routed netlist by cone
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path


class PatchError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Compares the register cones of two synthesis netlists and writes the "
                    "edit that brings the routed netlist to the new one.")
    parser.add_argument("--old", required=True, help="synthesis netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--platform", required=True, help="platform folder (lib/NLDM)")
    parser.add_argument("--edit", help="Tcl edit script to write")
    parser.add_argument("--report", help="report of the comparison to write")
    parser.add_argument("--check", metavar="NETLIST",
                        help="patched netlist to compare with the new one instead of writing an edit")
    parser.add_argument("--prefix", default="eco_", help="start of new instance and net names")
    parser.add_argument("--prover", default=str(Path(__file__).resolve().parents[1] / "tools" / "cone_proofs.py"),
                        help="command that proves cone pairs: it takes the two sides and a work folder, "
                             "and prints the outputs that differ")
    return parser.parse_args()


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SEQUENTIAL_GROUPS = ("ff", "latch", "statetable")


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []          # signal inputs, sorted
        self.outputs = {}         # pin: function text, or None for a state output
        self.clocks = set()
        self.sequential = False
        self.block = False
        self.buses = {}           # bus name: direction, for macros

    @property
    def combinational(self):
        return not self.sequential and not self.block and all(
            function is not None for function in self.outputs.values()) and bool(self.outputs)


def liberty_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise PatchError(f"no SS Liberty file for {group} {vt} in {folder}")
            files.append(found[0])
    files += [folder / "fakeram_256x64.lib", folder / "fakeram7_128x64.lib"]
    return files


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        depth = 0
        master = None
        pin = None
        pin_depth = None
        for line in text.splitlines():
            stripped = re.sub(r'"[^"]*"', '""', line)
            group = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                if kind == "cell" and depth == 1:
                    master = Master(name)
                    masters[name] = master
                elif master is not None and depth == 2 and kind in ("pin", "bus"):
                    pin = (kind, name)
                    pin_depth = depth
                elif master is not None and kind in SEQUENTIAL_GROUPS:
                    master.sequential = True
            elif master is not None and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                master.sequential = True
            elif pin is not None:
                direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                clock = re.match(r"\s*clock\s*:\s*true", line)
                kind, name = pin
                if direction:
                    if kind == "bus":
                        master.buses[name] = direction.group(1)
                        master.block = True
                    elif direction.group(1) == "input":
                        master.inputs.append(name)
                    elif direction.group(1) == "output":
                        master.outputs.setdefault(name, None)
                if function and kind == "pin":
                    master.outputs[name] = function.group(1)
                if clock:
                    master.clocks.add(name)
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                master = None
    for master in masters.values():
        master.inputs.sort()
        if master.block:
            master.sequential = True
    return masters


# ============================================================================
# Boolean functions
# ============================================================================

def parse_function(text):
    """Liberty function text as nested tuples: ('var', n), ('const', v), ('not', x), (op, x, y)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise PatchError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


FUNCTION_CACHE = {}
TABLE_TREES = {}        # (table, count): tree over input positions


def positional(tree, inputs):
    if tree[0] == "var":
        return ("var", inputs.index(tree[1]))
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(positional(branch, inputs) for branch in tree[1:])


def function_of(master, pin):
    """Truth table over master.inputs (bit k of the row index is input k) and
    the classes of pins that may be swapped."""
    key = (tuple(master.inputs), master.outputs[pin])
    if key in FUNCTION_CACHE:
        return FUNCTION_CACHE[key]
    tree = parse_function(master.outputs[pin])
    count = len(master.inputs)
    table = 0
    for row in range(1 << count):
        values = {name: (row >> index) & 1 for index, name in enumerate(master.inputs)}
        if evaluate(tree, values):
            table |= 1 << row
    rows = 1 << count

    def swapped(i, j):
        result = 0
        for row in range(rows):
            bit_i, bit_j = (row >> i) & 1, (row >> j) & 1
            other = row & ~((1 << i) | (1 << j)) | (bit_i << j) | (bit_j << i)
            if (table >> other) & 1:
                result |= 1 << row
        return result

    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for i in range(count):
        for j in range(i + 1, count):
            if root(i) != root(j) and swapped(i, j) == table:
                parent[root(j)] = root(i)
    classes = defaultdict(list)
    for index in range(count):
        classes[root(index)].append(index)
    result = (table, count, tuple(tuple(members) for members in sorted(classes.values())))
    FUNCTION_CACHE[key] = result
    TABLE_TREES.setdefault((table, count), positional(tree, master.inputs))
    return result


BUFFER = (0b10, 1)
INVERTER = (0b01, 1)


# ============================================================================
# Netlists
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]")


def database_name(word):
    """The name that the database gives a Verilog identifier: an escaped
    identifier keeps its brackets escaped, a plain one is a bus bit."""
    if word.startswith("\\"):
        return word[1:].replace("[", "\\[").replace("]", "\\]")
    return word


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.inputs = []             # input port bits
        self.outputs = []            # output port bits
        self.instances = {}          # name: (master, {pin: net})
        self.driver = {}             # net: (instance, pin) or ("", port)
        self.loads = defaultdict(list)
        self.read()

    def read(self):
        text = Path(self.path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        words = TOKEN.findall(text)
        index = words.index("module")
        index = words.index(";", index) + 1
        while words[index] != "endmodule":
            end = words.index(";", index)
            statement = words[index:end]
            index = end + 1
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                raise PatchError(f"{self.path}: assignments are not read ({' '.join(statement[:6])})")
            else:
                self.instance(statement)
        for port in self.inputs:
            self.driver[port] = ("", port)
        for name, (master_name, pins) in self.instances.items():
            master = self.master(master_name)
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("", port))

    def declare(self, statement):
        kind = statement[0]
        position = 1
        bits = None
        if statement[1] == "[":
            msb, lsb = int(statement[2]), int(statement[4])
            step = 1 if lsb >= msb else -1
            bits = list(range(msb, lsb + step, step))
            position = 6
        if kind not in ("input", "output"):
            return
        for word in statement[position:]:
            if word == ",":
                continue
            names = [f"{word}[{bit}]" for bit in bits] if bits is not None else [database_name(word)]
            (self.inputs if kind == "input" else self.outputs).extend(names)

    def reference(self, words, position):
        word = words[position]
        if re.match(r"\d+'", word):
            raise PatchError(f"{self.path}: constant {word} in a connection is not read")
        if position + 3 < len(words) and words[position + 1] == "[" and words[position + 3] == "]":
            return f"{word}[{words[position + 2]}]", position + 4
        return database_name(word), position + 1

    def instance(self, statement):
        master, name = statement[0], database_name(statement[1])
        if statement[2] != "(":
            raise PatchError(f"{self.path}: cannot read {' '.join(statement[:6])}")
        pins = {}
        position = 3
        while statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise PatchError(f"{self.path}: {name} connects pins by order")
            pin = statement[position + 1]
            position += 3
            if statement[position] == ")":
                position += 1
                continue
            if statement[position] == "{":
                position += 1
                nets = []
                while statement[position] != "}":
                    if statement[position] == ",":
                        position += 1
                        continue
                    net, position = self.reference(statement, position)
                    nets.append(net)
                position += 2
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                continue
            net, position = self.reference(statement, position)
            pins[pin] = net
            position += 1
        self.instances[name] = (master, pins)

    def master(self, name):
        if name not in self.masters:
            raise PatchError(f"{self.path}: no Liberty view of {name}")
        return self.masters[name]

    @staticmethod
    def is_output(master, pin):
        base = pin.split("[")[0]
        if "[" in pin:
            return master.buses.get(base) == "output"
        return pin in master.outputs

    def kind(self, name):
        """comb, sequential (flops, latches, clock gates, macros) or physical"""
        master = self.master(self.instances[name][0])
        if master.combinational:
            return "comb"
        if master.sequential:
            return "sequential"
        return "physical"

    def registers(self):
        """Flops by name: sequential cells with a D input and no gated clock out"""
        found = set()
        for name, (master_name, _) in self.instances.items():
            master = self.master(master_name)
            if master.sequential and not master.block and "D" in master.inputs \
                    and "GCLK" not in master.outputs and master.name[:3] != "DLL":
                found.add(name)
        return found


# ============================================================================
# Structural signatures
# ============================================================================

class Signatures:
    """Hash-consed cone structure, shared by every netlist read, so that equal
    numbers mean equal structure down to register outputs, ports, macro pins
    and constants. Buffers are passed through and inverter pairs cancel."""

    def __init__(self):
        self.ids = {}
        self.keys = []

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.keys)
            self.keys.append(key)
        return self.ids[key]

    def of_netlist(self, netlist):
        """{net: id} and {net: buffer depth} over every driven net."""
        signature = {}
        depth = {}
        for start in netlist.driver:
            if start in signature:
                continue
            stack = [start]
            on_stack = set()
            while stack:
                net = stack[-1]
                if net in signature:
                    stack.pop()
                    continue
                instance, pin = netlist.driver.get(net, (None, None))
                if instance is None:
                    signature[net] = self.intern(("undriven", netlist.path, net))
                    depth[net] = 0
                    stack.pop()
                    continue
                if instance == "":
                    signature[net] = self.intern(("port", pin))
                    depth[net] = 0
                    stack.pop()
                    continue
                master_name, pins = netlist.instances[instance]
                master = netlist.master(master_name)
                if not master.combinational:
                    signature[net] = self.intern(("q", instance, pin))
                    depth[net] = 0
                    stack.pop()
                    continue
                children = [pins.get(name) for name in master.inputs]
                missing = [child for child in children if child is not None and child not in signature]
                if missing:
                    if net in on_stack:
                        raise PatchError(f"{netlist.path}: combinational loop through {net}")
                    on_stack.add(net)
                    for child in missing:
                        if child not in netlist.driver:
                            signature[child] = self.intern(("undriven", netlist.path, child))
                            depth[child] = 0
                        else:
                            stack.append(child)
                    continue
                stack.pop()
                on_stack.discard(net)
                child_ids = [signature[child] if child is not None else self.intern(("open",))
                             for child in children]
                table, count, classes = function_of(master, pin)
                if count == 0:
                    signature[net] = self.intern(("const", table & 1))
                    depth[net] = 0
                elif (table, count) == BUFFER:
                    signature[net] = child_ids[0]
                    depth[net] = depth.get(children[0], 0) + 1
                elif (table, count) == INVERTER and self.keys[child_ids[0]][0] == "f" \
                        and self.keys[child_ids[0]][1:3] == INVERTER:
                    signature[net] = self.keys[child_ids[0]][3][0][0]
                    depth[net] = depth.get(children[0], 0) + 1
                else:
                    grouped = tuple(tuple(sorted(child_ids[index] for index in members))
                                    for members in classes)
                    signature[net] = self.intern(("f", table, count, grouped, classes))
                    depth[net] = 0
        return signature, depth

    def leaves(self, roots):
        found = set()
        nodes = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in nodes or node in found:
                continue
            key = self.keys[node]
            if key[0] == "f":
                nodes.add(node)
                for group in key[3]:
                    stack.extend(group)
            else:
                found.add(node)
        return found, nodes


# ============================================================================
# Endpoints
# ============================================================================

def endpoints(netlist, signature, scan=False):
    """{(instance, pin) or ('', port): id} for every input of a register, clock
    gate or macro, and every output port. With scan, the scan inputs of scan
    flops are left out."""
    found = {}
    for name, (master_name, pins) in netlist.instances.items():
        master = netlist.master(master_name)
        if master.combinational or not master.sequential:
            continue
        for pin, net in pins.items():
            if netlist.is_output(master, pin):
                continue
            if scan and "SI" in master.inputs and pin in ("SI", "SE"):
                continue
            found[(name, pin)] = signature.get(net) if net is not None else None
    for port in netlist.outputs:
        found[("", port)] = signature.get(port)
    return found


def endpoint_text(endpoint):
    instance, pin = endpoint
    return f"port {pin}" if instance == "" else f"{instance}/{pin}"


# ============================================================================
# Proof of unexpected differences
# ============================================================================

def node_inputs(key):
    """Child ids of a function node in the order of its master's inputs; pins
    of one class may be swapped, so any order within a class serves."""
    _, table, count, grouped, classes = key
    inputs = [None] * count
    for members, group in zip(classes, grouped):
        for index, child in zip(members, group):
            inputs[index] = child
    return inputs


def simulate(signatures, roots, width=16384, seed=1):
    """Values of every node under the roots for width random patterns of the
    leaves, one bit a pattern."""
    leaves, nodes = signatures.leaves(roots)
    mask = (1 << width) - 1
    generator = random.Random(seed)
    values = {}
    for leaf in sorted(leaves):
        key = signatures.keys[leaf]
        if key[0] == "const":
            values[leaf] = mask if key[1] else 0
        else:
            values[leaf] = generator.getrandbits(width)

    def run(tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return mask if tree[1] else 0
        if kind == "not":
            return mask ^ run(tree[1], inputs)
        left, right = run(tree[1], inputs), run(tree[2], inputs)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    # Ids are given children first, so their order is a topological one.
    for node in sorted(nodes):
        key = signatures.keys[node]
        inputs = [values[child] for child in node_inputs(key)]
        values[node] = run(TABLE_TREES[(key[1], key[2])], inputs)
    return values


def prove_equal(signatures, pairs, prover):
    """{pair: True or False} for pairs of ids. Random patterns tell most
    different cones apart. The rest are written as two modules over one list
    of leaves, output p<k> of each holding one side of pair k, and the prover
    names the outputs that differ."""
    if not pairs:
        return {}
    values = simulate(signatures, [node for pair in pairs for node in pair])
    results = {pair: False for pair in pairs if values[pair[0]] != values[pair[1]]}
    open_pairs = [pair for pair in pairs if pair not in results]
    if not open_pairs:
        return results
    leaves, _ = signatures.leaves([node for pair in open_pairs for node in pair])
    with tempfile.TemporaryDirectory() as folder:
        sides = [Path(folder) / "side_a.v", Path(folder) / "side_b.v"]
        for path, roots in zip(sides, zip(*open_pairs)):
            write_side(path, signatures, roots, leaves)
        unequal = run_prover(prover, sides, Path(folder) / "work", len(open_pairs))
    for index, pair in enumerate(open_pairs):
        results[pair] = f"p{index}" not in unequal
    return results


PROVER_TIMEOUT = 3600


def run_prover(prover, sides, work, count):
    """Outputs named unequal by the prover. Only a run that exits 0 and
    closes with a summary of all count outputs is taken."""
    command = shlex.split(prover) + [str(side) for side in sides] + [str(work)]
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                   text=True, start_new_session=True)
    except OSError as error:
        raise PatchError(f"cone proofs: {prover} does not start ({error})")
    try:
        stdout, stderr = process.communicate(timeout=PROVER_TIMEOUT)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise PatchError(f"cone proofs: {prover} did not finish in {PROVER_TIMEOUT} s")
    sys.stderr.write(stderr)
    if process.returncode != 0:
        raise PatchError(f"cone proofs failed (exit {process.returncode}):\n"
                         + (stdout + stderr)[-3000:])

    names = {f"p{index}" for index in range(count)}
    unequal = set()
    summary = None
    for line in stdout.splitlines():
        found = re.fullmatch(r"unequal (p\d+)", line)
        closing = re.fullmatch(r"outputs (\d+), unequal (\d+)", line)
        if found and found.group(1) in names and summary is None:
            unequal.add(found.group(1))
        elif closing and summary is None:
            summary = (int(closing.group(1)), int(closing.group(2)))
        else:
            raise PatchError(f"cone proofs: cannot read {line!r}")
    if summary != (count, len(unequal)):
        raise PatchError(f"cone proofs: the summary {summary} does not match {count} outputs "
                         f"and {len(unequal)} named unequal")
    return unequal


def expression(tree, inputs):
    kind = tree[0]
    if kind == "var":
        return inputs[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return "~" + expression(tree[1], inputs)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], inputs)} {operator} {expression(tree[2], inputs)})"


def write_side(path, signatures, roots, leaves):
    """Module cones with output p<k> for roots[k], as assignments of the
    cells' Liberty functions over the given leaves, which both sides of a
    check share."""
    keys = signatures.keys
    _, nodes = signatures.leaves(roots)
    constants = [leaf for leaf in sorted(leaves) if keys[leaf][0] == "const"]
    inputs = [f"l{leaf}" for leaf in sorted(leaves) if leaf not in constants]
    outputs = [f"p{index}" for index in range(len(roots))]

    def signal_of(node):
        return f"n{node}" if keys[node][0] == "f" else f"l{node}"

    lines = [f"module cones({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire l{leaf};" for leaf in constants]
    lines += [f"  wire n{node};" for node in sorted(nodes)]
    lines += [f"  assign l{leaf} = 1'b{keys[leaf][1]};" for leaf in constants]
    for node in sorted(nodes):
        _, table, count, _, _ = keys[node]
        inputs_of = [signal_of(child) for child in node_inputs(keys[node])]
        lines.append(f"  assign n{node} = {expression(TABLE_TREES[(table, count)], inputs_of)};")
    for name, root in zip(outputs, roots):
        lines.append(f"  assign {name} = {signal_of(root)};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Comparison of the synthesis netlists
# ============================================================================

def compare(old, new, signatures, old_sig, new_sig, prover, report, details):
    old_ends = endpoints(old, old_sig)
    new_ends = endpoints(new, new_sig)
    old_registers = old.registers()
    new_registers = new.registers()

    added = sorted(new_registers - old_registers)
    gone = sorted(old_registers - new_registers)
    report.append(f"registers: {len(old_registers)} old, {len(new_registers)} new, "
                  f"{len(added)} added, {len(gone)} removed")
    for name in gone:
        report.append(f"  removed register {name}")
    def kind_of_flop(master_name):
        return re.sub(r"x\d+(p\d+)?_ASAP7_75t_[A-Z]+$", "", master_name)

    for name in sorted(old_registers & new_registers):
        old_master, new_master = old.instances[name][0], new.instances[name][0]
        if old_master.split("_")[0] == new_master.split("_")[0]:
            continue
        how = "in drive only" if kind_of_flop(old_master) == kind_of_flop(new_master) else "in kind"
        report.append(f"  register {name} differs {how}: {old_master} in the old netlist, "
                      f"{new_master} in the new")

    differing = []
    for endpoint, new_id in sorted(new_ends.items()):
        if endpoint[0] in added:
            continue
        if endpoint not in old_ends:
            report.append(f"  new endpoint {endpoint_text(endpoint)} on an old cell")
            differing.append(endpoint)
        elif old_ends[endpoint] != new_id:
            differing.append(endpoint)
    lost = [endpoint for endpoint in old_ends if endpoint not in new_ends and endpoint[0] not in gone]
    for endpoint in sorted(lost):
        report.append(f"  endpoint {endpoint_text(endpoint)} is gone")

    pairs = sorted({(old_ends[endpoint], new_ends[endpoint]) for endpoint in differing
                    if endpoint in old_ends and old_ends[endpoint] is not None
                    and new_ends[endpoint] is not None})
    proofs = prove_equal(signatures, pairs, prover)
    changed = []
    equal = []
    for endpoint in differing:
        pair = (old_ends.get(endpoint), new_ends[endpoint])
        if proofs.get(pair):
            equal.append(endpoint)
        else:
            changed.append(endpoint)

    def kind(endpoint):
        instance, pin = endpoint
        if instance == "":
            return "output port"
        master = new.master(new.instances[instance][0])
        if master.block:
            return "macro input"
        if not master.combinational and "GCLK" in master.outputs:
            return "clock gate " + pin
        return "register " + pin

    report.append(f"endpoints: {len(new_ends)} in the new netlist, {len(differing)} differ in structure, "
                  f"{len(equal)} of them proved equal in function, {len(changed)} changed")
    by_kind = defaultdict(list)
    for endpoint in changed:
        by_kind[kind(endpoint)].append(endpoint_text(endpoint))
    for name, members in sorted(by_kind.items()):
        report.append(f"  changed {name}: {len(members)}")
        for member in members:
            report.append(f"    {member}")
    by_kind = defaultdict(int)
    for endpoint in equal:
        unit = endpoint[0].split(".")[0] if "." in endpoint[0] else "(top)"
        by_kind[(unit, kind(endpoint))] += 1
    for (unit, name), count in sorted(by_kind.items()):
        report.append(f"  restructured, proved equal, old logic kept: {unit} {name} {count}")
    details.append("endpoints restructured by synthesis and proved equal in function:")
    details.extend(f"  {endpoint_text(endpoint)}" for endpoint in sorted(equal))
    report.append(f"new registers: {len(added)}")
    for name in added:
        report.append(f"  {name} ({new.instances[name][0]})")
    return added, changed, equal, new_ends, old_ends


# ============================================================================
# Routed netlist
# ============================================================================

def clock_network(netlist):
    """Nets and cells reached from the clock ports through buffers, inverters
    and clock gates."""
    nets = set()
    cells = set()
    stack = [port for port in ("clk", "reg_clk") if port in netlist.driver]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "":
                continue
            master = netlist.instances[instance][0]
            if re.match(r"(BUF|INV|CKINV|ICG)", master):
                cells.add(instance)
                for out_pin, out_net in netlist.instances[instance][1].items():
                    if netlist.is_output(netlist.master(master), out_pin) and out_net is not None:
                        stack.append(out_net)
    return nets, cells


class Patch:
    def __init__(self, routed, new, signatures, routed_sig, routed_depth, new_sig, prefix):
        self.routed = routed
        self.new = new
        self.signatures = signatures
        self.new_sig = new_sig
        self.prefix = prefix
        self.clock_nets, self.clock_cells = clock_network(routed)

        # Nets of the routed netlist by structure. Port nets are left out, since
        # every port meets a buffer, and so is the clock network. Of equal nets
        # the one nearest its logic driver is taken, then the least loaded.
        self.candidates = {}
        for net, node in routed_sig.items():
            if net in self.clock_nets or net in routed.inputs or net in routed.outputs:
                continue
            if self.signatures.keys[node][0] in ("undriven", "const"):
                continue
            best = self.candidates.get(node)
            rank = (routed_depth.get(net, 0), len(routed.loads.get(net, [])), net)
            if best is None or rank < best[0]:
                self.candidates[node] = (rank, net)

        self.built = {}           # id: net name in the routed design
        self.cells = []           # (name, master, [(pin, net)])
        self.nets = []
        self.registers = []       # (name, synthesis master, QN net)
        self.reconnects = []      # (instance, pin, net)
        self.reused = set()
        self.copied = {}          # new-netlist instance: routed name
        self.count = 0
        self.equivalent = {}      # id: routed net proved to compute it
        self.reused_by_function = set()

    def match_functions(self, roots, prover):
        """Routed nets that compute a cone node of the new netlist which has
        no structural match. Random patterns over the shared leaves propose
        up to three nets a node, best ranked first, and a proof decides."""
        keys = self.signatures.keys
        unmatched = []
        seen = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in seen or node in self.candidates or keys[node][0] != "f":
                continue
            seen.add(node)
            unmatched.append(node)
            for group in keys[node][3]:
                stack.extend(group)
        if not unmatched:
            return
        values = simulate(self.signatures, unmatched + list(self.candidates))
        by_value = defaultdict(list)
        for candidate, (rank, net) in self.candidates.items():
            by_value[values[candidate]].append((rank, candidate, net))
        pairs = []
        for node in unmatched:
            for rank, candidate, net in sorted(by_value.get(values[node], []))[:3]:
                pairs.append((node, candidate))
        proofs = prove_equal(self.signatures, pairs, prover)
        for node, candidate in pairs:
            if proofs[(node, candidate)] and node not in self.equivalent:
                self.equivalent[node] = self.candidates[candidate][1]
        self.functional_report = (len(unmatched), len(pairs), len(self.equivalent))

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}{kind}_{self.count}"

    def add_register(self, name):
        master, pins = self.new.instances[name]
        qn = pins.get("QN")
        net = self.fresh("net")
        self.nets.append(net)
        self.registers.append([name, master, net, None])
        if qn is not None:
            self.built[self.new_sig[qn]] = net

    def net_for(self, new_net):
        """A routed net with the function of new_net, reused or built."""
        node = self.new_sig[new_net]
        if node in self.built:
            return self.built[node]
        key = self.signatures.keys[node]
        if key[0] != "const" and node in self.candidates:
            net = self.candidates[node][1]
            self.reused.add(net)
            self.built[node] = net
            return net
        if node in self.equivalent:
            net = self.equivalent[node]
            self.reused.add(net)
            self.reused_by_function.add(net)
            self.built[node] = net
            return net
        if key[0] in ("port", "q", "undriven", "open"):
            raise PatchError(f"no net of the routed design carries {key} (net {new_net})")
        instance, pin = self.new.driver[new_net]
        master_name, pins = self.new.instances[instance]
        master = self.new.master(master_name)
        if (self.signatures.keys[node][0] != "const"
                and function_of(master, pin)[:2] == BUFFER):
            net = self.net_for(pins[master.inputs[0]])
            self.built[node] = net
            return net
        name = self.copied.get(instance)
        if name is None:
            name = self.fresh("cell")
            self.copied[instance] = name
            self.cells.append([name, master_name, []])
            connections = self.cells[-1][2]
            for input_pin in master.inputs:
                connections.append((input_pin, self.net_for(pins[input_pin])))
        else:
            connections = next(cell for cell in self.cells if cell[0] == name)[2]
        net = self.fresh("net")
        self.nets.append(net)
        connections.append((pin, net))
        self.built[node] = net
        return net

    def sweep(self, reconnected):
        """Cells of the routed design that drive nothing once the endpoints
        are reconnected, taken out in turn."""
        routed = self.routed
        loads = {net: len(found) for net, found in routed.loads.items()}
        for net in self.reused:
            loads[net] = loads.get(net, 0) + 1
        for instance, pin in reconnected:
            old_net = routed.instances[instance][1].get(pin)
            if old_net is not None:
                loads[old_net] -= 1
        removed = []
        removed_set = set()
        stack = [routed.instances[instance][1].get(pin) for instance, pin in reconnected]
        while stack:
            net = stack.pop()
            if net is None or loads.get(net, 0) > 0 or net not in routed.driver:
                continue
            instance, _ = routed.driver[net]
            if instance == "" or instance in removed_set or instance in self.clock_cells:
                continue
            if routed.kind(instance) != "comb":
                continue
            master_name, pins = routed.instances[instance]
            master = routed.master(master_name)
            if any(loads.get(out_net, 0) > 0 for out_pin, out_net in pins.items()
                   if routed.is_output(master, out_pin) and out_net is not None):
                continue
            removed.append(instance)
            removed_set.add(instance)
            for input_pin in master.inputs:
                input_net = pins.get(input_pin)
                if input_net is not None:
                    loads[input_net] -= 1
                    stack.append(input_net)
        return removed


def tcl_word(name):
    return "{" + name + "}"


def write_edit(path, patch, removed, report_lines):
    lines = [
        "# " + "-" * 76,
        f"# {Path(path).name.removesuffix('.new')}: cone patch of the routed database",
        "# " + "-" * 76,
        "",
        "# " + report_lines[0],
        "",
        "set eco_block [ord::get_db_block]",
        "",
        "proc eco_net {name} {",
        "    set net [$::eco_block findNet $name]",
        "    if {$net eq \"NULL\"} {",
        "        error \"no net $name\"",
        "    }",
        "    return $net",
        "}",
        "",
        "proc eco_inst {name} {",
        "    set inst [$::eco_block findInst $name]",
        "    if {$inst eq \"NULL\"} {",
        "        error \"no instance $name\"",
        "    }",
        "    return $inst",
        "}",
        "",
        "proc eco_master {name} {",
        "    set master [[ord::get_db] findMaster $name]",
        "    if {$master eq \"NULL\"} {",
        "        error \"no master $name\"",
        "    }",
        "    return $master",
        "}",
        "",
        "proc eco_cell {name master connections} {",
        "    set inst [odb::dbInst_create $::eco_block [eco_master $master] $name]",
        "    foreach {pin net} $connections {",
        "        [$inst findITerm $pin] connect [eco_net $net]",
        "    }",
        "}",
        "",
        "# A new register becomes its scan twin at once, with SI, SE and CLK left",
        "# to the stage that places it.",
        "proc eco_register {name synthesis_master connections} {",
        "    set twin [scan_twin $synthesis_master]",
        "    if {$twin eq \"\"} {",
        "        error \"$synthesis_master of $name has no scan twin\"",
        "    }",
        "    eco_cell $name $twin $connections",
        "}",
        "",
        "proc eco_reconnect {name pin net} {",
        "    set iterm [[eco_inst $name] findITerm $pin]",
        "    $iterm disconnect",
        "    $iterm connect [eco_net $net]",
        "}",
        "",
        "# A cell is taken out only if none of its outputs drives a pin or a port.",
        "proc eco_remove {name} {",
        "    set inst [eco_inst $name]",
        "    set nets {}",
        "    foreach iterm [$inst getITerms] {",
        "        set net [$iterm getNet]",
        "        if {$net eq \"NULL\" || [$net getSigType] in {POWER GROUND}} {",
        "            continue",
        "        }",
        "        if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {",
        "            error \"$name still drives [$net getName]\"",
        "        }",
        "        lappend nets $net",
        "    }",
        "    odb::dbInst_destroy $inst",
        "    foreach net $nets {",
        "        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {",
        "            odb::dbNet_destroy $net",
        "        }",
        "    }",
        "}",
        "",
        "# " + "=" * 76,
        "# Nets",
        "# " + "=" * 76,
        "",
    ]
    for net in patch.nets:
        lines.append(f"odb::dbNet_create $eco_block {net}")
    lines += ["", "# " + "=" * 76, "# New registers", "# " + "=" * 76, ""]
    for name, master, qn_net, d_net in patch.registers:
        lines.append(f"eco_register {tcl_word(name)} {master} {{D {tcl_word(d_net)} QN {qn_net}}}")
    lines += ["", "# " + "=" * 76, "# Cone cells", "# " + "=" * 76, ""]
    for name, master, connections in patch.cells:
        pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
        lines.append(f"eco_cell {name} {master} {{{pairs}}}")
    lines += ["", "# " + "=" * 76, "# Changed registers", "# " + "=" * 76, ""]
    for instance, pin, net in patch.reconnects:
        lines.append(f"eco_reconnect {tcl_word(instance)} {pin} {tcl_word(net)}")
    lines += ["", "# " + "=" * 76, "# Cells left without loads", "# " + "=" * 76, ""]
    for instance in removed:
        lines.append(f"eco_remove {tcl_word(instance)}")
    lines += [
        "",
        f"set eco_new_registers {{{' '.join(tcl_word(entry[0]) for entry in patch.registers)}}}",
        f"set eco_new_cells {{{' '.join(cell[0] for cell in patch.cells)}}}",
        f"set eco_removed_cells {{{' '.join(tcl_word(instance) for instance in removed)}}}",
        f"puts \"cone patch: {len(patch.registers)} registers and {len(patch.cells)} cells added, "
        f"{len(removed)} cells removed, {len(patch.reconnects)} registers reconnected, "
        f"{len(patch.reused)} nets reused\"",
        "",
    ]
    Path(path).write_text("\n".join(lines))


# ============================================================================
# Check of a patched netlist
# ============================================================================

def check_patched(patched, new, old, signatures, patched_sig, new_sig, old_sig, prover, report):
    """Every endpoint of the patched netlist must have the structure of the
    new netlist, or that of the old one where the two were proved equal."""
    # The chains drive scan_out in the layout, which synthesis ties low.
    patched_ends = endpoints(patched, patched_sig, scan=True)
    new_ends = endpoints(new, new_sig)
    old_ends = endpoints(old, old_sig)
    for ends in (patched_ends, new_ends, old_ends):
        for endpoint in [endpoint for endpoint in ends if endpoint[0] == "" and endpoint[1].startswith("scan_out")]:
            del ends[endpoint]
    lockups = {name for name, (master, _) in patched.instances.items() if master.startswith("DLL")}
    faults = []
    pairs = set()
    for endpoint, node in new_ends.items():
        if endpoint not in patched_ends:
            faults.append(f"{endpoint_text(endpoint)} is missing")
            continue
        if patched_ends[endpoint] == node:
            continue
        if old_ends.get(endpoint) == patched_ends[endpoint]:
            pairs.add((old_ends[endpoint], node))
            continue
        pairs.add((patched_ends[endpoint], node))
    proofs = prove_equal(signatures, sorted(pairs), prover)
    proved = 0
    for endpoint, node in new_ends.items():
        if endpoint not in patched_ends or patched_ends[endpoint] == node:
            continue
        pair = (old_ends.get(endpoint) if old_ends.get(endpoint) == patched_ends[endpoint]
                else patched_ends[endpoint], node)
        if proofs.get(pair):
            proved += 1
        else:
            faults.append(f"{endpoint_text(endpoint)} differs from the new netlist")
    extra = [endpoint for endpoint in patched_ends
             if endpoint not in new_ends and endpoint[0] not in lockups]
    for endpoint in extra:
        faults.append(f"{endpoint_text(endpoint)} is not in the new netlist")
    unequal = len([fault for fault in faults if "missing" in fault or "differs" in fault])
    report.append(f"patched netlist: {len(new_ends)} endpoints of the new netlist (scan_out aside), "
                  f"{len(new_ends) - proved - unequal} equal in structure, "
                  f"{proved} proved equal in function, {len(faults)} faults")
    report.extend("  " + fault for fault in faults[:50])
    return faults


# ============================================================================
# Main
# ============================================================================

def main():
    args = parse_args()
    masters = read_liberty(liberty_files(args.platform))
    signatures = Signatures()
    report = []

    old = Netlist(args.old, masters)
    new = Netlist(args.new, masters)
    old_sig, _ = signatures.of_netlist(old)
    new_sig, _ = signatures.of_netlist(new)

    if args.check:
        patched = Netlist(args.check, masters)
        patched_sig, _ = signatures.of_netlist(patched)
        faults = check_patched(patched, new, old, signatures, patched_sig, new_sig, old_sig,
                               args.prover, report)
        print("\n".join(report))
        if args.report:
            Path(args.report).write_text("\n".join(report) + "\n")
        return 1 if faults else 0

    details = []
    added, changed, equal, new_ends, old_ends = compare(old, new, signatures, old_sig, new_sig,
                                                         args.prover, report, details)

    routed = Netlist(args.routed, masters)
    routed_sig, routed_depth = signatures.of_netlist(routed)

    # The routed netlist against the old one, endpoint by endpoint, tells how
    # much of its structure the layout kept.
    routed_ends = endpoints(routed, routed_sig, scan=True)
    kept = sum(1 for endpoint, node in old_ends.items() if routed_ends.get(endpoint) == node)
    report.append(f"routed netlist: {kept} of {len(old_ends)} old endpoints keep their structure")

    for name in added:
        master = new.master(new.instances[name][0])
        clock_net = new.instances[name][1].get(next(iter(master.clocks)))
        if signatures.keys[new_sig[clock_net]] != ("port", "clk"):
            raise PatchError(f"new register {name} is not clocked by clk alone "
                             f"({signatures.keys[new_sig[clock_net]]})")

    patch = Patch(routed, new, signatures, routed_sig, routed_depth, new_sig, args.prefix)
    roots = [new_sig[new.instances[name][1]["D"]] for name in added]
    roots += [new_ends[endpoint] for endpoint in changed]
    patch.match_functions(roots, args.prover)
    for name in added:
        patch.add_register(name)
    for entry in patch.registers:
        pins = new.instances[entry[0]][1]
        entry[3] = patch.net_for(pins["D"])
    reconnected = []
    for endpoint in changed:
        instance, pin = endpoint
        if instance == "" or instance not in routed.instances:
            raise PatchError(f"changed endpoint {endpoint_text(endpoint)} is not an instance pin of the routed design")
        net = patch.net_for(new.instances[instance][1][pin])
        patch.reconnects.append((instance, pin, net))
        reconnected.append((instance, pin))
    removed = patch.sweep(reconnected)

    counts = (f"cells added: {len(patch.cells) + len(patch.registers)} "
              f"({len(patch.registers)} registers, {len(patch.cells)} cone cells); "
              f"cells removed: {len(removed)}; registers reconnected: {len(patch.reconnects)}; "
              f"nets reused: {len(patch.reused)} ({len(patch.reused_by_function)} of them proved equal "
              f"in function, the rest in structure); nets added: {len(patch.nets)}")
    report.insert(0, counts)
    if hasattr(patch, "functional_report"):
        unmatched, pairs, proved = patch.functional_report
        report.append(f"cone nodes without a structural match: {unmatched}, {pairs} routed nets proposed "
                      f"by random patterns, {proved} nodes proved equal to one")
    masters_added = defaultdict(int)
    for _, master, _ in patch.cells:
        masters_added[master] += 1
    report.append("cone cells by master: " + ", ".join(f"{name} {count}" for name, count in sorted(masters_added.items())))
    masters_removed = defaultdict(int)
    for instance in removed:
        masters_removed[routed.instances[instance][0]] += 1
    report.append("removed cells by master: " + ", ".join(f"{name} {count}" for name, count in sorted(masters_removed.items())))

    print("\n".join(report))
    if args.report:
        Path(args.report).write_text("\n".join(report + details) + "\n")
    if args.edit:
        write_edit(args.edit, patch, removed, report)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        sys.exit(f"patch_cones: {error}")
