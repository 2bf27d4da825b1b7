# ----------------------------------------------------------------------------
# netlist_files.py: flat structural Verilog reader for checks
# ----------------------------------------------------------------------------

import re
from collections import defaultdict
from pathlib import Path

from layout_files import CheckError

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.instances = {}      # name: (master, {pin: net or None})
        self.loads = defaultdict(list)   # net: [(instance, pin)]
        self.aliases = {}        # net: representative net after assigns

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def tokens_of(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path, top=None):
    """The top module of a flat netlist (the last module, or the one named)."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    words = list(tokens_of(path.read_text(errors="replace")))
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        netlist, index = read_module(words, index + 1, path)
        modules[netlist.name] = netlist
    if not modules:
        raise CheckError(f"cannot read {path}: no module")
    if top is not None:
        if top not in modules:
            raise CheckError(f"{path} has no module {top}")
        netlist = modules[top]
    else:
        netlist = list(modules.values())[-1]
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None:
                pins[pin] = netlist.net(net)
                netlist.loads[pins[pin]].append((instance, pin))
    return netlist


def net_reference(words, index):
    """A net name, a bit of a bus, or a constant; and the index after it."""
    word = words[index]
    if re.match(r"\d+'", word):
        return "CONSTANT:" + word, index + 1
    if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
        return f"{word}[{words[index + 2]}]", index + 4
    return word, index + 1


def read_module(words, index, path):
    netlist = Netlist(words[index])
    index += 1
    if words[index] == "(":
        end = words.index(")", index)
        netlist.port_order = [word for word in words[index + 1:end] if word != ","]
        index = end + 1
    if words[index] != ";":
        raise CheckError(f"{path}: unexpected {words[index]!r} after the port list of {netlist.name}")
    index += 1
    while index < len(words):
        word = words[index]
        if word == "endmodule":
            return netlist, index + 1
        statement_end = words.index(";", index)
        statement = words[index:statement_end]
        index = statement_end + 1
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            msb = lsb = None
            position = 1
            if len(statement) > 1 and statement[1] == "[":
                msb, lsb = int(statement[2]), int(statement[4])
                position = 6
            for name in statement[position:]:
                if name != "," and word in ("input", "output", "inout"):
                    netlist.ports[name] = (word, msb, lsb)
            continue
        if word == "assign":
            left, position = net_reference(statement, 1)
            if statement[position] != "=":
                raise CheckError(f"{path}: cannot read the assignment {' '.join(statement)}")
            right, _ = net_reference(statement, position + 1)
            if left.startswith("CONSTANT:"):
                raise CheckError(f"{path}: constant on the left of {' '.join(statement)}")
            left, right = netlist.net(left), netlist.net(right)
            if left != right:
                keep, drop = right, left
                if left.startswith("CONSTANT:") or (not right.startswith("CONSTANT:") and
                                                    left.split("[")[0] in netlist.ports):
                    keep, drop = left, right
                netlist.aliases[drop] = keep
            continue
        read_instance(netlist, statement, path)
    raise CheckError(f"{path}: module {netlist.name} has no endmodule")


def read_instance(netlist, statement, path):
    master = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while True:
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = statement[position]
    if statement[position + 1] != "(":
        raise CheckError(f"{path}: cannot read the statement {' '.join(statement[:8])}")
    pins = {}
    position += 2
    while position < len(statement) and statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise CheckError(f"{path}: instance {name} connects pins by order, which is not read")
        pin = statement[position + 1]
        position += 3
        if statement[position] == ")":
            pins[pin] = None
            position += 1
        elif statement[position] == "{":
            depth = 1
            position += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(statement[position], 0)
                position += 1
            pins[pin] = None
            position += 1
        else:
            net, position = net_reference(statement, position)
            pins[pin] = net
            position += 1
    netlist.instances[name] = (master, pins)
