#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
REPO = Path(__file__).resolve().parent.parent

# flip-flop outputs get a delay (ns) in the simulation copy of the cell models, because with zero delay
# a register behind a clock gate or tree buffer sees its neighbour's new Q in the same edge
CLOCK_TO_Q_NS = 0.1


# structural netlists as Yosys and OpenROAD write them

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.S | re.X)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable netlist text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value))
    return found


def constant_bits(literal):
    if "'" not in literal:
        width, base, digits = 32, "d", literal
    else:
        width, rest = literal.split("'")
        width = int(width)
        base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xXzZ" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.lower().rjust(width, "0")[-width:]
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise ValueError(f"expected {expected!r}, found {item[1]!r}")
        self.position += 1
        return item[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                item = self.take()
                if item in ("input", "output", "inout", "wire"):
                    continue
                if item not in (",", "[", "]", ":") and not item.isdigit():
                    module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            module.nets.add(name)
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            depth = 0
            while True:
                item = self.take()
                if item == "(":
                    depth += 1
                elif item == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.peek()
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        first = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{value}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{value}[{first}]"]


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


def cell_directions():
    directions = defaultdict(dict)
    text = CELL_MODELS.read_text()
    for chunk in re.split(r"^module ", text, flags=re.M)[1:]:
        name = chunk.split()[0].split("(")[0]
        body = chunk.split("endmodule")[0]
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
            for pin in names.split(","):
                directions[name][pin.strip()] = kind
    for path in SRAM_MODELS[:1]:
        chunk = path.read_text()
        name = re.search(r"^module\s+(\w+)", chunk, flags=re.M).group(1)
        for kind, names in re.findall(r"^\s*(input|output)\s*(?:\[[^\]]*\])?\s*([^;]+);", chunk, flags=re.M):
            for pin in names.split(","):
                directions[name][pin.strip()] = kind
    return directions


class Level:
    def __init__(self, module, modules, directions):
        self.module = module
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.driver = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell in modules:
                kinds = modules[cell].direction
            else:
                kinds = directions.get(cell, {})
            for pin, bits in pins.items():
                if kinds.get(pin) != "output":
                    continue
                if cell in modules:
                    pin_bits = modules[cell].bits(pin)
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for net, pin_bit in zip(bits, pin_bits):
                    self.driver[net] = (name, pin_bit)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def source(self, net):
        net = self.resolve(net)
        if net.startswith("'"):
            return ("constant", net[1:])
        if net in self.driver:
            return ("pin",) + self.driver[net]
        base = net.split("[")[0]
        if self.module.direction.get(base) == "input" or self.module.direction.get(net) == "input":
            return ("port", net)
        return ("undriven", net)


BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
SCAN_FLOPS = re.compile(r"sg13g2_sdf")


def trace_chain(levels, top, scan_out_bit):
    # back from a scan output through buffers, registers and partitions to the scan input; gives the
    # registers in shift order, the input reached and what breaks the chain, if anything
    registers = []
    inverted = False
    stack = [(top, "")]
    level = levels[top]
    net = scan_out_bit
    prefix = ""
    seen = set()
    while True:
        if (id(level), net) in seen:
            return list(reversed(registers)), None, f"loop at {prefix}{net}"
        seen.add((id(level), net))
        found = level.source(net)
        if found[0] == "port":
            if len(stack) == 1:
                return list(reversed(registers)), found[1], "inverts the data" if inverted else None
            # leave the partition through the instance's scan input
            stack.pop()
            parent, instance = stack[-1][0], prefix.rstrip("/").split("/")[-1]
            prefix = prefix[: len(prefix) - len(instance) - 1]
            level = levels[parent]
            cell, pins = level.instances[instance]
            port_bits = level.modules[cell].bits(found[1].split("[")[0])
            net = pins[found[1].split("[")[0]][port_bits.index(found[1])]
            continue
        if found[0] == "constant":
            where = f"the scan input of {registers[-1]}" if registers else net
            return list(reversed(registers)), None, f"{where} is tied to {found[1]}"
        if found[0] != "pin":
            return list(reversed(registers)), None, f"{prefix}{net} is {found[0]}"
        _, instance, pin = found
        cell, pins = level.instances[instance]
        if cell in level.modules and cell in levels:
            stack.append((cell, instance))
            prefix = prefix + instance + "/"
            level = levels[cell]
            net = pin
            continue
        if BUFFERS.match(cell) or INVERTERS.match(cell):
            inverted ^= bool(INVERTERS.match(cell))
            net = pins["A"][0]
            continue
        if SCAN_FLOPS.match(cell) and pin == "Q":
            registers.append(prefix + instance)
            net = pins["SCD"][0]
            continue
        return list(reversed(registers)), None, f"{prefix}{net} is driven by {cell} {prefix}{instance}.{pin}"


def clock_root(levels, top, path, net):
    # the clock port behind a clock pin; path lists the partition instances from the top down
    names = [top]
    for instance in path:
        names.append(levels[names[-1]].instances[instance][0])
    path = list(path)
    for _ in range(10000):
        level = levels[names[-1]]
        found = level.source(net)
        if found[0] == "port":
            if not path:
                return found[1]
            instance = path.pop()
            names.pop()
            net = levels[names[-1]].instances[instance][1][found[1]][0]
            continue
        if found[0] != "pin":
            return f"{found[0]} {net}"
        _, instance, pin = found
        cell, pins = level.instances[instance]
        if BUFFERS.match(cell) or INVERTERS.match(cell):
            net = pins["A"][0]
        elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            net = pins["CLK"][0]
        else:
            return f"{cell} {instance}.{pin}"
    return "unresolved"


def read_chain_records(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("Scan chain"):
            chains.append([])
        elif chains and line.startswith("  ") and line.strip():
            chains[-1].append(line.split(" (")[0].strip().replace("\\", ""))
    return chains


# netlist copies with one connection changed, for the checks' failing cases

def connection_text(module, bits):
    parts = []
    for bit in bits:
        if bit.startswith("'"):
            parts.append("1'b" + bit[1:])
            continue
        base = bit.split("[")[0]
        if "[" in bit and base in module.ranges:
            parts.append(bit)
        else:
            parts.append("\\" + bit + " ")
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


def rewrite_pin(text, module, instance, pin, bits):
    start = None
    for pattern in (r"\\" + re.escape(instance) + r"\s+\(", r"\b" + re.escape(instance) + r"\s*\("):
        match = re.search(r"(?<=\s)" + pattern, text)
        if match:
            start = match.end()
            break
    if start is None:
        raise ValueError(f"instance {instance} not found")
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start)
    begin = match.end()
    depth = 1
    position = begin
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return text[:begin] + connection_text(module, bits) + text[position - 1:]


# simulation

def prepare_models(out, delay):
    out.mkdir(parents=True, exist_ok=True)
    chunks = []
    for chunk in re.split(r"(?=^module )", CELL_MODELS.read_text(), flags=re.M):
        if "ihp_dff" in chunk:
            chunk = re.sub(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #{delay} (\2, ", chunk, flags=re.M)
        chunks.append(chunk)
    cells = out / "cells.v"
    cells.write_text("".join(chunks))
    return [cells, CELL_PRIMITIVES] + SRAM_MODELS


def declarations(module):
    lines = []
    for port in module.ports:
        width = ""
        if port in module.ranges:
            width = "[%d:%d] " % module.ranges[port]
        if module.direction[port] == "input":
            lines.append(f"  reg {width}{port} = 0;")
        else:
            lines.append(f"  wire {width}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    return "\n".join(lines)


def simulate(out, name, bench, netlists, models):
    bench_file = out / f"{name}_bench.v"
    bench_file.write_text(bench)
    binary = out / f"{name}.vvp"
    started = time.time()
    compile_log = out / f"{name}_compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(out), "-o", str(binary)]
    command += [str(path) for path in models + netlists] + [str(bench_file)]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"iverilog failed, see {compile_log}")
    compiled = time.time()
    run_log = out / f"{name}.log"
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(binary)], stdout=log, stderr=subprocess.STDOUT)
    finished = time.time()
    if result.returncode != 0:
        sys.exit(f"vvp failed, see {run_log}")
    return run_log.read_text(), compiled - started, finished - compiled


def load(netlists, top):
    directions = cell_directions()
    modules = read_netlists(netlists)
    if top not in modules:
        sys.exit(f"no module {top} in {' '.join(map(str, netlists))}")

    # Verilog forbids an instance and a net of one name in a module, and simulators refuse such a netlist
    for module in modules.values():
        clashes = sorted(module.nets & {name for _, name, _ in module.instances})
        if clashes:
            sys.exit(f"{module.name}: {len(clashes)} instances share their name with a net, such as "
                     + ", ".join(clashes[:4]))
    levels = {name: Level(module, modules, directions) for name, module in modules.items()}
    return modules, levels


def break_netlist(out, netlists, modules, instance_path, pin, index, value):
    # a copy of the netlist that holds the instance, with one bit of one pin tied to a constant
    instance = instance_path.split("/")[-1]
    owner = None
    for path in netlists:
        for name in Parser(Path(path).read_text()).modules():
            if any(item[1] == instance for item in modules[name].instances):
                owner = (path, name)
    path, name = owner
    module = modules[name]
    bits = list(dict((item[1], item[2]) for item in module.instances)[instance][pin])
    bits[len(bits) - 1 - index] = "'" + value
    broken = out / ("broken_" + Path(path).name)
    broken.write_text(rewrite_pin(Path(path).read_text(), module, instance, pin, bits))
    return [broken if item == path else item for item in netlists]


def redrive_output(out, netlists, modules, levels, top, port_bit, register):
    # a copy of the top's netlist in which a register of the top drives an output bit instead
    path = [item for item in netlists if top in Parser(Path(item).read_text()).modules()][0]
    module = modules[top]
    level = levels[top]
    net = level.instances[register][1]["Q"][0]
    text = Path(path).read_text()
    if port_bit in level.alias:
        text = re.sub(r"assign\s+" + re.escape(port_bit) + r"\s*=[^;]*;",
                      lambda match: f"assign {port_bit} = {connection_text(module, [net])};", text)
    else:
        _, instance, _ = level.source(port_bit)
        text = rewrite_pin(text, module, instance, "A", [net])
    broken = out / ("broken_" + Path(path).name)
    broken.write_text(text)
    return [broken if item == path else item for item in netlists]


SYNC_FIRST_STAGE = re.compile(r"(^|[./])sync_stage1\$")


# scan shift

def scan_pattern(chain):
    walking_one = [1, 0, 0, 0, 0, 0, 0, 0]
    alternating = [1, 0] * 8
    walking_zero = [1, 1, 1, 1, 0, 1, 1, 1]
    number = [int(bit) for bit in format(chain, "08b")]
    return walking_one + alternating + walking_zero + number


def main_scan(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [Path(path) for path in args.netlist]
    for path in netlists:
        if not path.exists():
            sys.exit(f"scan: netlist {path} not found")
    modules, levels = load(netlists, args.top)

    # chain records of the stitcher, beside each netlist
    records = {}
    for path in netlists:
        record = path.parent / "scan_chains.txt"
        if not record.exists():
            sys.exit(f"scan: chain record {record} not found")
        for chain in read_chain_records(record):
            records[chain[-1]] = chain
            records[chain[0]] = chain

    if args.cut is not None:
        registers, _, _ = trace_chain(levels, args.top, f"scan_out[{args.cut}]")
        victim = registers[len(registers) // 2]
        print(f"scan: cutting the chain of scan_out[{args.cut}] at the scan input of {victim}")
        netlists = break_netlist(out, netlists, modules, victim, "SCD", 0, "0")
        modules, levels = load(netlists, args.top)

    if args.end_on_sync is not None:
        registers, _, _ = trace_chain(levels, args.top, f"scan_out[{args.end_on_sync}]")
        stage = [name for name in registers if SYNC_FIRST_STAGE.search(name)][-1]
        print(f"scan: driving scan_out[{args.end_on_sync}] from {stage}")
        netlists = redrive_output(out, netlists, modules, levels, args.top, f"scan_out[{args.end_on_sync}]", stage)
        modules, levels = load(netlists, args.top)

    top = levels[args.top].module
    width = len(top.bits("scan_out"))
    chains = []
    failed = 0
    for bit in range(width):
        registers, start, fault = trace_chain(levels, args.top, f"scan_out[{bit}]")
        notes = []
        if fault:
            notes.append(fault if start else f"does not close: {fault}")
        elif start != f"scan_in[{bit}]":
            notes.append(f"starts at {start}, not scan_in[{bit}]")
        short = [name.split("/")[-1] for name in registers]
        record = records.get(short[-1]) if short else None
        if record is None:
            notes.append("no chain record ends here")
        elif short != record and short != list(reversed(record)):
            notes.append(f"differs from its record of {len(record)} registers")
        domains = set()
        for name in registers:
            *path, instance = name.split("/")
            level_name = args.top
            for step in path:
                level_name = levels[level_name].instances[step][0]
            clock_net = levels[level_name].instances[instance][1]["CLK"][0]
            domains.add(clock_root(levels, args.top, path, clock_net))
        if len(domains) != 1:
            notes.append("mixes clocks " + ", ".join(sorted(domains)))
        if registers and SYNC_FIRST_STAGE.search(registers[-1]):
            notes.append(f"ends on the synchronizer first stage {registers[-1]}")
        sync_positions = [f"{index + 1} {name}" for index, name in enumerate(registers) if SYNC_FIRST_STAGE.search(name)]
        length = len(record) if record and fault else len(registers)
        chains.append({"bit": bit, "length": length, "registers": registers, "notes": notes,
                       "domain": ", ".join(sorted(domains)), "syncs": sync_positions})

    # bench: reset with the synchronizers bypassed, then shift every chain at once
    cycles = max(chain["length"] for chain in chains) + len(scan_pattern(0)) + 8
    streams = []
    for chain in chains:
        stream = scan_pattern(chain["bit"]) + [0] * (cycles - len(scan_pattern(0)))
        streams.append("".join(str(bit) for bit in reversed(stream)))
    inputs = "\n".join(f"  localparam [{cycles - 1}:0] STREAM_{index} = {cycles}'b{stream};"
                       for index, stream in enumerate(streams))
    drive = "\n".join(f"      scan_in[{index}] = STREAM_{index}[cycle];" for index in range(width))
    clocks = [port for port in top.ports if port in ("clk", "pclk")]
    resets = [port for port in top.ports if port in ("rst_n", "presetn")]
    bench = f"""`timescale 1ns/1ps
module scan_bench;
{declarations(top)}
{inputs}
  integer cycle;
  always #20 {{{", ".join(clocks)}}} = ~{{{", ".join(clocks)}}};
  initial begin
    test_mode = 1;
    scan_en = 1;
    #5;
    {" ".join(f"{port} = 0;" for port in resets)}
    #50;
    {" ".join(f"{port} = 1;" for port in resets)}
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge {clocks[0]});
      $display("shift %0d %b", cycle, scan_out);
{drive}
    end
    $display("shift done");
    $finish;
  end
endmodule
"""
    models = prepare_models(out / "models", args.clock_to_q)
    log, compile_seconds, run_seconds = simulate(out, "scan", bench, netlists, models)
    samples = {}
    for line in log.splitlines():
        if line.startswith("shift ") and line != "shift done":
            _, cycle, value = line.split()
            samples[int(cycle)] = value[::-1]
    if "shift done" not in log or len(samples) != cycles:
        sys.exit("scan: the simulation did not finish its shift")

    print(f"scan: {args.top}, {len(chains)} chains, {cycles} shift cycles, "
          f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    print("scan: netlists " + " ".join(str(path) for path in netlists))
    print(f"{'chain':>5} {'length':>6} {'clock':>6} {'measured':>8}  result")
    for chain in chains:
        bit, length = chain["bit"], chain["length"]
        pattern = scan_pattern(bit)
        output = [samples[cycle][bit] for cycle in range(cycles)]
        expected = [str(value) for value in pattern + [0] * 8]
        measured = None
        for shift in range(cycles - len(pattern) + 1):
            if output[shift:shift + len(pattern)] == [str(value) for value in pattern]:
                measured = shift
                break
        if output[length:length + len(expected)] != expected:
            chain["notes"].append(f"pattern not found {length} cycles after it entered")
        result = "PASS" if not chain["notes"] else "FAIL " + "; ".join(chain["notes"])
        failed += bool(chain["notes"])
        print(f"{bit:>5} {length:>6} {chain['domain']:>6} {'-' if measured is None else measured:>8}  {result}")
        for position in chain["syncs"]:
            print(f"        synchronizer first stage at register {position}")
    total = sum(chain["length"] for chain in chains)
    print(f"scan: {total} registers in {len(chains)} chains, {failed} failing")
    print("SCAN " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# four-state reset

# outputs that must be known once reset has acted, at both levels; data, sequence numbers, CRCs and
# descriptor fields may stay unknown until their valid bit rises
CONTROL_OUTPUTS = [
    r"apb_pready",
    r"apb_pslverr",
    r"inj_ready",
    r"ej_(valid|head|tail|kill)",
    r"tx\d?_(valid|head|tail|kill|ack|nak|credit|pcredit|init)",
    r"bist_(busy|done|fail)",
    r"st_(link_up|idle)",
    r"ev_\w+",
    r"sw_(req_valid|rd_valid|rd_head|rd_tail|rd_kill|flits|cred_flits|cred_pkts|retry_free|table_free)",
]


def control_outputs(module):
    return [port for port in module.ports if module.direction[port] == "output"
            and any(re.fullmatch(pattern, port) for pattern in CONTROL_OUTPUTS)]


def driving_register(levels, top, net):
    names = [top]
    path = []
    while True:
        level = levels[names[-1]]
        found = level.source(net)
        if found[0] != "pin":
            return None
        _, instance, pin = found
        cell, pins = level.instances[instance]
        if cell in levels:
            path.append(instance)
            names.append(cell)
            net = pin
        elif BUFFERS.match(cell) or INVERTERS.match(cell):
            net = pins["A"][0]
        elif "RESET_B" in pins:
            return "/".join(path + [instance])
        else:
            return None


def main_reset(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [Path(path) for path in args.netlist]
    for path in netlists:
        if not path.exists():
            sys.exit(f"reset: netlist {path} not found")
    modules, levels = load(netlists, args.top)
    top = modules[args.top]

    if args.break_reset:
        owner, port = args.break_reset.split("/")
        if owner not in modules:
            sys.exit(f"reset: no module {owner}")
        register = driving_register(levels, owner, modules[owner].bits(port)[-1])
        if register is None:
            sys.exit(f"reset: no register drives {args.break_reset}")
        print(f"reset: holding RESET_B of {register} high, the register behind {args.break_reset}")
        netlists = break_netlist(out, netlists, modules, register, "RESET_B", 0, "1")
        modules, levels = load(netlists, args.top)
        top = modules[args.top]

    # the top's own control outputs and those of every partition inside it
    watched = [("", port) for port in control_outputs(top)]
    for cell, instance, _ in top.instances:
        if cell in modules:
            watched += [(instance + ".", port) for port in control_outputs(modules[cell])]
    checks = []
    for index, (scope, port) in enumerate(watched):
        name = f"dut.{scope}{port}"
        checks.append(f"      if (!reported[{index}] && ^{name} === 1'bx) begin\n"
                      f"        reported[{index}] = 1;\n"
                      f"        $display(\"unknown {scope}{port} = %b at %0t ps\", {name}, $time);\n"
                      f"      end")
    checks = "\n".join(checks)
    listed = "\n".join(f"    $display(\"watch {scope}{port} %b\", dut.{scope}{port});" for scope, port in watched)
    has_pclk = "pclk" in top.ports
    bench = f"""`timescale 1ns/1ps
module reset_bench;
{declarations(top)}
  reg [{len(watched) - 1}:0] reported = 0;
  reg checking = 0;
  integer cycle;
  always #3.705 clk = ~clk;
{"  always #10 pclk = ~pclk;" if has_pclk else ""}

  // every sample point of either clock, from two cycles into the reset on
  always @(negedge clk{" or negedge pclk" if has_pclk else ""}) begin
    if (checking) begin
{checks}
    end
  end

  initial begin
    rst_n = 0;
    {"presetn = 0;" if has_pclk else ""}
    repeat (2) @(posedge {"pclk" if has_pclk else "clk"});
    checking = 1;
    repeat ({args.reset_cycles}) @(posedge clk);
    #1 rst_n = 1;
    {"presetn = 1;" if has_pclk else ""}
    for (cycle = 0; cycle < {args.cycles}; cycle = cycle + 1)
      @(posedge clk);
    @(negedge clk);
{listed}
    $display("reset done, %0d outputs watched", {len(watched)});
    $finish;
  end
endmodule
"""
    models = prepare_models(out / "models", args.clock_to_q)
    log, compile_seconds, run_seconds = simulate(out, "reset", bench, netlists, models)
    if "reset done" not in log:
        sys.exit("reset: the simulation did not finish")
    unknown = [line for line in log.splitlines() if line.startswith("unknown ")]
    bits = sum(len(line.split()[2]) for line in log.splitlines() if line.startswith("watch "))
    print(f"reset: {args.top}, {len(watched)} control outputs ({bits} bits) watched from two cycles into "
          f"the reset to {args.cycles} clk cycles after it, compile {compile_seconds:.0f} s, "
          f"simulation {run_seconds:.0f} s")
    print("reset: netlists " + " ".join(str(path) for path in netlists))
    for line in unknown:
        print("reset: " + line)
    print("RESET " + ("FAIL" if unknown else "PASS"))
    return 1 if unknown else 0


# memory BIST through APB

def main_mbist(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [Path(path) for path in args.netlist]
    for path in netlists:
        if not path.exists():
            sys.exit(f"mbist: netlist {path} not found")
    modules, levels = load(netlists, args.top)

    if args.break_sram is not None:
        name = [name for module in modules.values() for cell, name, _ in module.instances
                if cell.startswith("RM_IHPSG13")][0]
        print(f"mbist: tying bit {args.break_sram} of A_BIST_DIN of {name} to 0")
        netlists = break_netlist(out, netlists, modules, name, "A_BIST_DIN", args.break_sram, "0")

    if args.break_busy:
        register = driving_register(levels, "rtr_port", "bist_busy")
        if register is None:
            sys.exit("mbist: no register drives rtr_port/bist_busy")
        print(f"mbist: tying D of {register}, the register behind rtr_port/bist_busy, to 0")
        netlists = break_netlist(out, netlists, modules, register, "D", 0, "0")

    (out / "netlist_dut.vh").write_text(declarations(modules[args.top]) + "\n")
    bench_file = REPO / args.bench
    if not bench_file.exists():
        sys.exit(f"mbist: bench {bench_file} not found")
    bench = bench_file.read_text()
    models = prepare_models(out / "models", args.clock_to_q)
    log, compile_seconds, run_seconds = simulate(out, "mbist", bench, netlists, models)
    print(f"mbist: {args.top}, {args.bench}, compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    print("mbist: netlists " + " ".join(str(path) for path in netlists))
    for line in log.splitlines():
        if line.startswith("mbist"):
            print(line)
    passed = "mbist: result PASS" in log.splitlines()
    print("MBIST " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--clock-to-q", type=float, default=CLOCK_TO_Q_NS, help="flip-flop output delay in ns")
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("scan", parents=[common])
    scan.add_argument("--top", required=True)
    scan.add_argument("--out", required=True)
    scan.add_argument("--cut", type=int, help="cut the chain on this scan_out bit at its middle register")
    scan.add_argument("--end-on-sync", type=int, help="end the chain on this scan_out bit at its last synchronizer")
    scan.add_argument("netlist", nargs="+")
    reset = commands.add_parser("reset", parents=[common])
    reset.add_argument("--top", required=True)
    reset.add_argument("--out", required=True)
    reset.add_argument("--reset-cycles", type=int, default=8)
    reset.add_argument("--cycles", type=int, default=200)
    reset.add_argument("--break-reset", help="hold high the reset of the register behind a module's output (rtr_port/bist_done)")
    reset.add_argument("netlist", nargs="+")
    mbist = commands.add_parser("mbist", parents=[common])
    mbist.add_argument("--top", required=True)
    mbist.add_argument("--out", required=True)
    mbist.add_argument("--break-sram", type=int, help="tie this bit of one memory's BIST write data to 0")
    mbist.add_argument("--break-busy", action="store_true", help="hold the partition's bist_busy register at 0")
    mbist.add_argument("--bench", default="tb/netlist/rtr_mbist_tb.v", help="bench, from the repository's top")
    mbist.add_argument("netlist", nargs="+")
    args = parser.parse_args()
    return {"scan": main_scan, "reset": main_reset, "mbist": main_mbist}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
