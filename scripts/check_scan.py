#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py: scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from layout_files import CheckError, liberty_flops, platform_lefs, read_lefs, signal_pins
from netlist_files import read_netlist

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")

# Shift mode: both test controls high, both resets idle, every other input low
HELD_INPUTS = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "reg_rst_n": 1}
CLOCK_PORTS = ("clk", "reg_clk")
SHIFT_PERIOD_NS = 5.0


def parse_args():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", type=Path, help="stitched netlist")
    parser.add_argument("--chain-file", type=Path, required=True, help="chain order written by the layout")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--cells", type=Path, required=True, help="cell models made from the Liberty files")
    parser.add_argument("--model", type=Path, action="append", default=[], help="macro or clock gate model")
    parser.add_argument("--simulator", required=True, help="command that runs FILELIST TOP LOG")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--pattern", type=int, default=96, help="bits shifted through each chain")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare flops, which need no chain")
    return parser.parse_args()


# ============================================================================
# Chains in the netlist
# ============================================================================

class Tracer:
    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.lef = lef
        self.muxed = set()
        self.scan_enable = self.buffered("scan_en")

    def master(self, instance):
        return self.lef.master(self.netlist.instances[instance][0])

    def buffered(self, port):
        """Nets that carry a port's value through buffers and inverter pairs."""
        seen = set()
        found = set()
        front = [(self.netlist.net(port), 0)]
        while front:
            net, parity = front.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            if parity == 0:
                found.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter") and pin in signal_pins(self.master(instance), "INPUT"):
                    following = self.netlist.instances[instance][1].get(signal_pins(self.master(instance), "OUTPUT")[0])
                    if following is not None:
                        front.append((following, parity ^ (kind == "inverter")))
        return found

    def muxed_flop(self, instance, pin):
        """The plain flop behind an AO22 scan mux, when pin is the scan data
        input of the product whose other input is the scan enable."""
        master_name, pins = self.netlist.instances[instance]
        if not re.match(r"AO22x", master_name):
            return None
        partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}.get(pin)
        if partner is None or pins.get(partner) not in self.scan_enable:
            return None
        output = pins.get("Y")
        for load, load_pin in self.netlist.loads.get(output, []):
            load_master = self.netlist.instances[load][0]
            if load_pin == "D" and re.match(r"DFF", load_master):
                return load
        return None

    def kind(self, instance):
        name = self.netlist.instances[instance][0]
        if re.match(r"SDF", name) or instance in self.muxed:
            return "flop"
        if re.match(r"(DLL|DHL)x", name):
            return "latch"
        master = self.master(instance)
        if len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1:
            if re.match(r"(INV|CKINV)", name):
                return "inverter"
            if re.match(r"(BUF|HB)", name):
                return "buffer"
        return "other"

    def endpoints(self, net, parity):
        """Scan inputs, lockup latch inputs and scan_out bits behind a net, through buffers and inverters."""
        found = []
        front = [(net, parity)]
        seen = set()
        while front:
            net, parity = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, parity))
            for instance, pin in self.netlist.loads.get(net, []):
                kind = self.kind(instance)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif kind == "other" and self.muxed_flop(instance, pin) is not None:
                    flop = self.muxed_flop(instance, pin)
                    self.muxed.add(flop)
                    found.append(("flop", flop, parity))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", instance, parity))
                elif kind in ("buffer", "inverter") and pin in signal_pins(self.master(instance), "INPUT"):
                    output = signal_pins(self.master(instance), "OUTPUT")[0]
                    following = self.netlist.instances[instance][1].get(output)
                    if following is not None:
                        front.append((following, parity ^ (kind == "inverter")))
        return found

    def chain(self, index):
        """Elements from scan_in[index] to its scan_out bit, and the inversion along the way."""
        elements = []
        net = self.netlist.net(f"scan_in[{index}]")
        parity = 0
        visited = set()
        while True:
            found = self.endpoints(net, parity)
            if not found:
                where = elements[-1] if elements else f"scan_in[{index}]"
                raise CheckError(f"chain {index} breaks after {where}: no scan input or scan_out behind it")
            if len(found) > 1:
                names = ", ".join(name for _, name, _ in found[:4])
                raise CheckError(f"chain {index} forks after {elements[-1] if elements else 'scan_in'}: {names}")
            kind, name, parity = found[0]
            if kind == "port":
                return elements, name, parity
            if name in visited:
                raise CheckError(f"chain {index} loops back to {name}")
            visited.add(name)
            elements.append(name)
            pins = self.netlist.instances[name][1]
            if kind == "flop":
                output = "Q" if pins.get("Q") else "QN"
                parity ^= output == "QN"
            else:
                output = "Q"
            net = pins.get(output)
            if net is None:
                raise CheckError(f"chain {index}: {name} has no {output} connection")


def read_chain_file(path, instances):
    """Chains as listed by the layout, as (number or None, instances in shift
    order). The layout writes a table with the columns chain, position and
    cell (among others). Lists are read too: a line 'chain N ...' starts a
    chain and every instance name after it belongs to it, and without such
    lines each line is a chain."""
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    lines = [line.split("#")[0].strip() for line in path.read_text().splitlines()]
    lines = [line for line in lines if line]
    if not lines:
        raise CheckError(f"{path} is empty")
    columns = lines[0].lower().split()
    if "chain" in columns and "cell" in columns:
        rows = {}
        for number, line in enumerate(lines[1:], 2):
            words = line.split()
            if len(words) != len(columns):
                raise CheckError(f"{path} line {number} has {len(words)} columns, not {len(columns)}: {line}")
            row = dict(zip(columns, words))
            try:
                chain = int(row["chain"])
                position = int(row.get("position", len(rows.get(chain, []))))
            except ValueError:
                raise CheckError(f"{path} line {number} is not understood: {line}")
            name = row["cell"].replace("\\", "")
            if name not in instances:
                raise CheckError(f"{path} line {number} names {name}, which is not in the netlist")
            rows.setdefault(chain, []).append((position, name))
        return [(chain, [name for _, name in sorted(entries)]) for chain, entries in sorted(rows.items())]

    chains = []
    headed = False
    for line in lines:
        words = [word for word in re.split(r"[\s,;:>-]+", line) if word]
        if re.fullmatch(r"(scan_)?chain", words[0], re.I):
            headed = True
            number = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            chains.append((number, []))
            words = words[1:]
        elif not headed:
            chains.append((None, []))
        for word in words:
            name = word.replace("\\", "")
            if name not in instances and "/" in name:
                name = name.rsplit("/", 1)[0]
            if name in instances:
                chains[-1][1].append(name)
    return [chain for chain in chains if chain[1]]


# ============================================================================
# Testbench
# ============================================================================

def write_bench(path, netlist, chains, pattern):
    lengths = ", ".join(str(sum(1 for _, kind in chain["elements"] if kind == "flop")) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    count = len(chains)
    connections = []
    for port in netlist.port_order:
        direction, msb, lsb = netlist.ports[port]
        width = 1 if msb is None else abs(msb - lsb) + 1
        if port in CLOCK_PORTS:
            value = "shift_clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d{HELD_INPUTS.get(port, 0)}"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    half = SHIFT_PERIOD_NS / 2
    path.write_text(f"""`timescale 1ns/1ps
// Generated by check_scan.py for {netlist.name}

module scan_shift_tb;

  localparam int CHAINS  = {count};
  localparam int PATTERN = {pattern};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};

  logic               shift_clock = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  int                 checked    [CHAINS];
  int                 mismatches [CHAINS];
  int                 unknown    [CHAINS];
  int                 longest;
  int                 failed;

  {netlist.name} dut (
{(","+chr(10)).join(connections)}
  );

  // Bit k of the pattern of a chain: 0011 first, then a 32-bit xorshift
  function automatic bit pattern_bit(int chain, int k);
    logic [31:0] state;
    if (k < 4)
      return k >= 2;
    state = 32'h9E3779B9 ^ (32'(chain) * 32'h01000193);
    for (int step = 4; step <= k; step++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    end

    // A bit applied before edge e leaves the chain after edge e + LENGTH - 1.
    for (int edge_count = 0; edge_count < longest + PATTERN; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edge_count < PATTERN ? pattern_bit(chain, edge_count) : 1'b0;
      #{half};
      shift_clock = 1'b1;
      #{half};
      shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = edge_count + 1 - LENGTH[chain];
        automatic logic expected;
        if (bit_index < 0 || bit_index >= PATTERN)
          continue;
        expected = pattern_bit(chain, bit_index) ^ PARITY[chain];
        checked[chain]++;
        if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
          if (unknown[chain] == 0)
            $display("SCAN chain %0d bit %0d: scan_out is %b after edge %0d", chain, bit_index,
                     scan_out[chain], edge_count + 1);
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            $display("SCAN chain %0d bit %0d: scan_out is %b after edge %0d, expected %b", chain,
                     bit_index, scan_out[chain], edge_count + 1, expected);
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d parity %0d checked %0d mismatches %0d unknown %0d", chain,
               LENGTH[chain], PARITY[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (checked[chain] != PATTERN || mismatches[chain] != 0 || unknown[chain] != 0)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d chains", failed);
      $error("scan shift failed on %0d chains", failed);
    end else
      $display("SCAN PASS");
    $finish;
  end

endmodule
""")


def physical_stubs(path, netlist, lef, cells):
    defined = set(re.findall(r"^\s*module\s+(\w+)", cells.read_text(), re.M))
    stubs = []
    for master in sorted({master for master, _ in netlist.instances.values()}):
        cell = lef.macros.get(master)
        if master not in defined and cell is not None and cell["class"].startswith(PHYSICAL_CLASSES):
            stubs.append(f"module {master};\nendmodule\n")
    path.write_text("// Physical-only cells, which have no function\n" + "".join(stubs))


# ============================================================================
# Verdict
# ============================================================================

def main():
    args = parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    log = args.work / "scan_sim.log"
    log.unlink(missing_ok=True)
    try:
        for path in [args.cells] + args.model:
            if not path.is_file():
                raise CheckError(f"cannot read {path}: no such file")
        lef = read_lefs(platform_lefs(args.platform))
        netlist = read_netlist(args.netlist)
        for port in ("scan_in", "scan_out"):
            if port not in netlist.ports or len(netlist.port_bits(port)) != args.chains:
                raise CheckError(f"{args.netlist} has no {args.chains}-bit port {port}")
        tracer = Tracer(netlist, lef)

        chains = []
        for index in range(args.chains):
            elements, end, parity = tracer.chain(index)
            if end != f"scan_out[{index}]":
                raise CheckError(f"chain {index} starts at scan_in[{index}] and ends at {end}")
            chains.append({"elements": [(name, tracer.kind(name)) for name in elements], "parity": parity})

        library = args.platform / "lib" / "NLDM"
        flop_masters = liberty_flops([library / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"
                                      for vt in ("RVT", "LVT", "SLVT")])
        flops = {name for name, (master, _) in netlist.instances.items() if master in flop_masters}
        chained = {name for chain in chains for name, kind in chain["elements"] if kind == "flop"}
        # Spare flops stay off the chains and are not scan-tested until a
        # metal-only change uses them. A spare in use, whose D is no longer
        # on a tie cell, must be on a chain like any other flop.
        def tied(name):
            net = netlist.instances[name][1].get("D")
            if net is None or net.startswith("CONSTANT:"):
                return True
            return any(re.match(r"TIE(LO|HI)x", netlist.instances[other][0])
                       for other, _ in netlist.loads.get(net, []) if other in netlist.instances)

        spares = {name for name in flops - chained
                  if args.spare_prefix and name.startswith(args.spare_prefix) and tied(name)}
        loose = sorted(flops - chained - spares)
        if loose:
            raise CheckError(f"{len(loose)} flops are on no chain, such as {', '.join(loose[:3])}")

        listed = read_chain_file(args.chain_file, netlist.instances)
        if len(listed) != args.chains:
            raise CheckError(f"{args.chain_file} lists {len(listed)} chains, not {args.chains}")
        by_number = {}
        by_first = {}
        for number, entries in listed:
            flops_listed = [name for name in entries if tracer.kind(name) == "flop"]
            if number is not None:
                by_number[number] = flops_listed
            elif flops_listed:
                by_first[flops_listed[0]] = flops_listed
        for index, chain in enumerate(chains):
            traced = [name for name, kind in chain["elements"] if kind == "flop"]
            entries = by_number.get(index, by_first.get(traced[0]))
            if entries is None:
                raise CheckError(f"chain {index} (from scan_in[{index}], first flop {traced[0]}) "
                                 f"is not in {args.chain_file}")
            if entries != traced:
                where = next((position for position, (one, other) in enumerate(zip(entries, traced))
                              if one != other), min(len(entries), len(traced)))
                raise CheckError(f"chain {index}: {args.chain_file} lists {len(entries)} flops and the "
                                 f"netlist has {len(traced)}; they part at position {where}")
    except CheckError as error:
        print(f"check_scan: FAIL: {error}")
        return 1

    lengths = [sum(1 for _, kind in chain["elements"] if kind == "flop") for chain in chains]
    latches = sum(1 for chain in chains for _, kind in chain["elements"] if kind == "latch")
    print(f"netlist: {args.netlist}, chain order: {args.chain_file}")
    print(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops, "
          f"{latches} lockup latches; traced chains agree with the chain file")
    if args.spare_prefix:
        print(f"{len(spares)} spare flops ({args.spare_prefix}*) with a tied D are off the chains, as allowed")
    if tracer.muxed:
        print(f"{len(tracer.muxed)} plain flops behind an AO22 scan mux are on the chains: "
              f"{', '.join(sorted(tracer.muxed))}")

    bench = args.work / "scan_shift_tb.sv"
    stubs = args.work / "physical_cells.v"
    write_bench(bench, netlist, chains, args.pattern)
    physical_stubs(stubs, netlist, lef, args.cells)
    file_list = args.work / "scan_files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in
                                   [args.cells, *args.model, stubs, args.netlist, bench]) + "\n")
    command = shlex.split(args.simulator) + [str(file_list), "scan_shift_tb", str(log)]
    try:
        status = subprocess.run(command, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"check_scan: FAIL: the simulation timed out after {args.timeout} s (log {log})")
        return 1
    except OSError as error:
        print(f"check_scan: FAIL: cannot start the simulator: {error}")
        return 1

    text = log.read_text(errors="replace") if log.is_file() else ""
    results = {int(match.group(1)): match.groups()[1:] for match in re.finditer(
        r"^SCAN chain (\d+) length (\d+) parity (\d) checked (\d+) mismatches (\d+) unknown (\d+)", text, re.M)}
    faults = []
    for index, length in enumerate(lengths):
        if index not in results:
            faults.append(f"chain {index}: no result in the simulation log")
            continue
        reported, _, checked, mismatches, unknown = (int(value) for value in results[index])
        if reported != length or checked != args.pattern or mismatches or unknown:
            faults.append(f"chain {index} ({length} flops): {checked} of {args.pattern} bits checked, "
                          f"{mismatches} wrong, {unknown} unknown")
    for line in re.findall(r"^SCAN chain \d+ bit .*$", text, re.M)[:5]:
        print(line)
    if status != 0:
        faults.append(f"the simulator exited {status}")
    if "SCAN PASS" not in text:
        faults.append("the testbench did not report SCAN PASS")
    if faults:
        for fault in faults:
            print(f"check_scan: {fault}")
        print(f"check_scan: FAIL: {len(faults)} faults (log {log})")
        return 1
    print(f"check_scan: PASS: {args.pattern} bits through each of {len(chains)} chains arrived after "
          f"the chain length (log {log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
