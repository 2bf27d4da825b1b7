#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# match_nets.py: nets of one netlist that equal nets of another
# ----------------------------------------------------------------------------
"""Finds the nets of a routed netlist whose function equals that of chosen
nets of a second netlist, under the same random patterns.

Both netlists are flat and share port names and register instance names. Every
input port, register, latch and macro output takes the same random word in
both, scan_en and scan_mode are held low, and the combinational cells are
evaluated from their Liberty functions. A net whose word equals the query's,
or its complement, over every pattern is a candidate; the equivalence checks
of the level prove the change that uses it.

    match_nets.py --libs DIR --start routed.v --reference synth.v \
        --query NET [--query NET ...] [--prefix u_registers.] [--patterns 1024]
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

HELD_LOW = ("scan_en", "scan_mode")


# Liberty functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            sequential = re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unterminated Liberty group")


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression


# Netlists
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    inputs, outputs = [], []
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name.strip())
            bits = expand(name, width)
            (inputs if kind == "input" else outputs).extend(bits)
    assigns = [(unescape(left.strip()), unescape(right.strip()))
               for left, right in re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+);", text)]
    instances = []
    for master, name, body in re.findall(r"\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\..*?)\);",
                                         text, re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: unescape(net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances.append((master, unescape(name), pins))
    return inputs, outputs, assigns, instances


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def expand(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width[1:-1].split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# Evaluation
class Evaluator:
    def __init__(self, netlist, cells, words, patterns):
        self.mask = (1 << patterns) - 1
        self.words = words
        self.values = {}
        self.drivers = {}
        inputs, _, assigns, instances = netlist
        for name in inputs:
            self.values[name] = 0 if name.split("[")[0] in HELD_LOW else words.word(name)
        for left, right in assigns:
            self.drivers[left] = ("assign", right)
        for master, name, pins in instances:
            if master not in cells:
                for pin, net in pins.items():
                    self.drivers.setdefault(net, ("state", f"{name}/{pin}"))
                continue
            sequential, library_pins = cells[master]
            for pin, net in pins.items():
                direction, function = library_pins.get(pin, ("", None))
                if direction != "output":
                    continue
                if sequential or function is None:
                    state = words.word(f"{name}")
                    inverted = pin.startswith("QN") or pin in ("QN", "Q_N")
                    self.values[net] = (~state & self.mask) if inverted else state
                else:
                    self.drivers[net] = ("cell", (python_function(function), pins))

    def constant(self, net):
        match = re.fullmatch(r"\d*'b([01])", net)
        if match:
            return self.mask if match.group(1) == "1" else 0
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = self.constant(current)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.words.word(f"undriven:{current}")
                stack.pop()
                continue
            kind, payload = driver
            if kind == "assign":
                needed = [payload]
            elif kind == "state":
                self.values[current] = self.words.word(payload)
                stack.pop()
                continue
            else:
                expression, pins = payload
                needed = [pins[pin] for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)
                          if pin in pins]
            missing = [other for other in needed if other not in self.values and self.constant(other) is None]
            if missing:
                stack.extend(missing)
                continue
            if kind == "assign":
                self.values[current] = self.value_of(payload)
            else:
                expression, pins = payload
                scope = {"MASK": self.mask}
                for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression):
                    if pin in pins:
                        scope[pin] = self.value_of(pins[pin])
                self.values[current] = eval(expression, {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def value_of(self, net):
        fixed = self.constant(net)
        return fixed if fixed is not None else self.values[net]


class Words:
    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.seed = seed
        self.cache = {}

    def word(self, key):
        if key not in self.cache:
            self.cache[key] = random.Random(f"{self.seed}:{key}").getrandbits(self.patterns)
        return self.cache[key]


def register_key(name):
    # Registers are matched by instance name, with a synthesis suffix dropped.
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class RegisterWords(Words):
    def __init__(self, patterns, seed, leanings):
        super().__init__(patterns, seed)
        self.leanings = leanings

    def word(self, key):
        key = register_key(key)
        if key in self.leanings and key not in self.cache:
            # An input that leans is at its value in seven patterns of eight, so
            # that rare decodes are reached.
            words = [random.Random(f"{self.seed}:{key}:{n}").getrandbits(self.patterns) for n in range(3)]
            mask = (1 << self.patterns) - 1
            lean_high = words[0] | words[1] | words[2]
            self.cache[key] = lean_high if self.leanings[key] else ~lean_high & mask
        return super().word(key)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--libs", type=Path, required=True, help="folder of Liberty files")
    parser.add_argument("--start", required=True, help="netlist whose nets are searched")
    parser.add_argument("--reference", required=True, help="netlist that holds the query nets")
    parser.add_argument("--query", action="append", default=[], help="net of the reference netlist")
    parser.add_argument("--expression", action="append", default=[],
                        help="NAME=PYTHON over reference nets, written r['net']")
    parser.add_argument("--prefix", default="", help="only start nets with this prefix (or ports)")
    parser.add_argument("--patterns", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lean", action="append", default=[],
                        help="PORT=VALUE: the port's bits lean to VALUE (a number)")
    args = parser.parse_args()

    libraries = sorted(path for path in args.libs.iterdir()
                       if "_TT_" in path.name and re.search(r"\.lib(\.gz)?$", path.name))
    if not libraries:
        sys.exit(f"match_nets: no TT Liberty in {args.libs}")
    cells = read_liberty(libraries)
    leanings = {}
    for item in args.lean:
        port, _, value = item.partition("=")
        if "[" in port:
            leanings[port] = int(value, 0) & 1
            continue
        number = int(value, 0)
        leanings[port] = number & 1
        for bit in range(64):
            leanings[f"{port}[{bit}]"] = (number >> bit) & 1
    words = RegisterWords(args.patterns, args.seed, leanings)
    start = Evaluator(read_netlist(args.start), cells, words, args.patterns)
    reference = Evaluator(read_netlist(args.reference), cells, words, args.patterns)

    queries = {}
    for net in args.query:
        queries[net] = reference.value(net)
    for item in args.expression:
        name, expression = item.split("=", 1)

        class Nets:
            def __getitem__(self, net):
                return reference.value(net)

        queries[name] = eval(expression, {"MASK": reference.mask}, {"r": Nets()}) & reference.mask

    candidates = [net for net in start.drivers if net.startswith(args.prefix) or "[" in net and "." not in net]
    for net in list(start.values):
        if net.startswith(args.prefix) and net not in candidates:
            candidates.append(net)
    signatures = {}
    for net in candidates:
        signatures.setdefault(start.value(net), []).append(net)

    status = 0
    for name, word in queries.items():
        if word in (0, start.mask):
            print(f"{name}: constant over {args.patterns} patterns")
            status = 1
            continue
        equal = signatures.get(word, [])
        inverted = signatures.get(~word & start.mask, [])
        ones = bin(word).count("1")
        print(f"{name}: {ones} of {args.patterns} patterns high; "
              f"equal {' '.join(sorted(equal)) or '-'}; inverted {' '.join(sorted(inverted)) or '-'}")
        if not equal and not inverted:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
