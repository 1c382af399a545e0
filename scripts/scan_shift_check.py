#!/usr/bin/env python3
"""Shift test of the stitched scan chains of a placed netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
CELL_GROUPS = ("SEQ_RVT", "AO_RVT", "OA_RVT", "INVBUF_RVT", "SIMPLE_RVT")
PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)
VT_SUFFIX = re.compile(r"(_ASAP7_75t_)(L|SL)\b")
# The kit's buffers and delay cells, and its inverters, the clock inverters
# (CKINVDC) among them, which timing repair also puts on data nets.
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}      # net name -> (msb, lsb)
        self.instances = []   # (master, name, {pin: [bits, msb first]})
        self.aliases = []     # (bit, bit) pairs from assign

    def bus_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, words, path):
        self.words = words
        self.position = 0
        self.path = path

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise CheckError(f"{self.path}: expected {expected or 'more text'}, found {word}")
        self.position += 1
        return word

    def number(self):
        return int(self.take())

    def expression(self, module):
        """Bits of an expression, most significant first."""
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in word:
            size, value = word.split("'", 1)
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(size)
            if base == "b":
                text = digits.rjust(width, "0")[-width:]
            else:
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base]) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
                text = format(number, f"0{width}b")[-width:] if number is not None else "x" * width
            return [f"'{bit}" for bit in text]
        name = plain(word)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bus_bits(name)

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = plain(self.take())
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, msb, lsb)
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{self.path}: unexpected {separator} in the declaration of {name}")

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                master = word
                if self.peek() == "#":
                    raise CheckError(f"{self.path}: parameters on instance of {master}")
                name = plain(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = plain(self.take())
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))


def read_netlist(path, label):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"can't read {label}: {error.strerror}")
    parser = Parser(tokens(text), label)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise CheckError(f"{label}: text outside a module ({parser.peek()})")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{label} holds no module")
    return modules


# chain tracing

def is_scan_flop(master):
    return master.startswith("SDF")


def is_plain_flop(master):
    return master.startswith("DFF")


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class Graph:
    """Connectivity of one module, bit by bit, with assign aliases merged."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.sinks = {}
        self.drivers = {}
        self.outputs = {}
        self.inputs = {}
        self.instance_pins = {}
        for master, name, pins in module.instances:
            self.instance_pins[name] = (master, pins)
            if master in library:
                sub = library[master]
                for pin, bits in pins.items():
                    if pin == "scan_in" and pin in sub.ports:
                        for index, bit in zip(port_indices(sub, pin), bits):
                            self.sinks.setdefault(self.find(bit), []).append((name, pin, index))
                continue
            for pin, bits in pins.items():
                if not bits:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[self.find(bits[0])] = (name, pin)
                else:
                    self.sinks.setdefault(self.find(bits[0]), []).append((name, pin, None))
        for port, (direction, msb, lsb) in module.ports.items():
            ports = self.outputs if direction == "output" else self.inputs
            for bit in module.bus_bits(port):
                ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            bit, self.parent[bit] = self.parent.get(bit, bit), root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin, index=None):
        master, pins = self.instance_pins[instance]
        bits = pins.get(pin)
        if not bits:
            return None
        if index is None:
            return self.find(bits[0])
        return self.find(bits[port_indices(self.library[master], pin).index(index)])

    def clock_source(self, net):
        """The port or the cell (a clock mux, say) behind a clock net's buffers."""
        for _ in range(64):
            if net is None:
                return "nothing"
            if net in self.inputs:
                return self.inputs[net][0]
            if net not in self.drivers:
                return f"undriven net {net}"
            instance, pin = self.drivers[net]
            master = self.instance_pins[instance][0]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(instance, "A")
            elif master.startswith("ICG"):
                net = self.pin_net(instance, "CLK")
            else:
                return instance
        return f"net {net}"

    def ends(self, net, depth=0, inverted=0, latches=0, seen=None):
        """Chain continuations reachable from net through buffers, inverters and lockup latches."""
        seen = set() if seen is None else seen
        if net in seen or depth > 24:
            return []
        seen.add(net)
        found = []
        for bit in self.outputs.get(net, []):
            if bit == "scan_out" or bit.startswith("scan_out["):
                found.append(("out", int(bit[9:-1] or 0), inverted, latches))
        for instance, pin, index in self.sinks.get(net, []):
            master = self.instance_pins[instance][0]
            if index is not None:
                found.append(("sub", (instance, index), inverted, latches))
            elif is_scan_flop(master) and pin == "SI":
                found.append(("flop", instance, inverted, latches))
            elif BUFFER.match(master) and pin == "A":
                found += self.ends(self.pin_net(instance, "Y"), depth + 1, inverted, latches, seen)
            elif INVERTER.match(master) and pin == "A":
                found += self.ends(self.pin_net(instance, "Y"), depth + 1, inverted + 1, latches, seen)
            elif re.match(r"D[HL]L", master) and pin == "D":
                found += self.ends(self.pin_net(instance, "Q"), depth + 1, inverted, latches + 1, seen)
            elif master.startswith("AND2") and pin in ("A", "B"):
                # A chain's output gate, open while scan_en is high
                other = self.pin_net(instance, "B" if pin == "A" else "A")
                if self.driving_port(other) == "scan_en":
                    found += self.ends(self.pin_net(instance, "Y"), depth + 1, inverted, latches, seen)
        return found

    def driving_port(self, net):
        """The input port behind a net's buffers and inverter pairs, if any."""
        inversions = 0
        for _ in range(16):
            if net is None:
                return None
            if net in self.inputs:
                return self.inputs[net][0] if inversions % 2 == 0 else None
            if net not in self.drivers:
                return None
            instance, _ = self.drivers[net]
            master = self.instance_pins[instance][0]
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return None
            net = self.pin_net(instance, "A")
        return None


def port_indices(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [0]
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.latency = 0
        self.last_edge = None
        self.first_clock = None
        self.last_clock = None
        self.crossings = []
        self.end = None
        self.problem = None

    def add(self, flops, latency, inversions, first_clock, last_clock, last_edge, latches, where):
        if self.last_clock is not None and first_clock != self.last_clock and latches == 0:
            self.crossings.append(f"{self.last_clock} to {first_clock} at {where}, after {self.flops} flops")
        # A falling-edge flop right behind a rising-edge one takes the bit in
        # the same shift cycle.
        if last_edge == "L" and self.last_edge == "H" and flops == 1:
            latency -= 1
        self.flops += flops
        self.latency += latency
        self.inversions += inversions
        self.first_clock = self.first_clock or first_clock
        self.last_clock = last_clock
        self.last_edge = last_edge or self.last_edge


class Tracer:
    def __init__(self, library):
        self.library = library
        self.graphs = {}
        self.results = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.library[name], self.library)
        return self.graphs[name]

    def scan_flops(self, name):
        """Scan and plain flops of a module with everything below it."""
        scan = plain_count = 0
        for master, _, _ in self.library[name].instances:
            if master in self.library:
                sub_scan, sub_plain = self.scan_flops(master)
                scan += sub_scan
                plain_count += sub_plain
            elif is_scan_flop(master):
                scan += 1
            elif is_plain_flop(master):
                plain_count += 1
        return scan, plain_count

    def clock_gates(self, name, seen=None):
        """(module, gate, port behind SE) of every clock gate in a module and the modules below it."""
        seen = set() if seen is None else seen
        if name in seen:
            return []
        seen.add(name)
        graph = self.graph(name)
        found = []
        for master, instance, _ in self.library[name].instances:
            if master in self.library:
                found += self.clock_gates(master, seen)
            elif master.startswith("ICG"):
                found.append((name, instance, graph.driving_port(graph.pin_net(instance, "SE"))))
        return found

    def chains(self, name):
        if name in self.results:
            return self.results[name]
        module = self.library[name]
        if "scan_in" not in module.ports or "scan_out" not in module.ports:
            raise CheckError(f"module {name} has no scan_in and scan_out ports")
        graph = self.graph(name)
        chains = []
        visited = set()
        for index in sorted(port_indices(module, "scan_in")):
            chain = Chain(index)
            chains.append(chain)
            net = graph.find(f"scan_in[{index}]" if module.ports["scan_in"][1] is not None else "scan_in")
            while True:
                ends = graph.ends(net)
                if not ends:
                    chain.problem = f"stops after {chain.flops} flops at net {net}"
                    break
                if len(ends) > 1:
                    chain.problem = f"forks after {chain.flops} flops at net {net}"
                    break
                kind, where, inverted, latches = ends[0]
                chain.inversions += inverted
                if kind == "out":
                    chain.end = where
                    break
                if where in visited:
                    chain.problem = f"meets {where} a second time"
                    break
                visited.add(where)
                if kind == "flop":
                    master = graph.instance_pins[where][0]
                    clock = graph.clock_source(graph.pin_net(where, "CLK"))
                    edge = "L" if master.startswith("SDFL") else "H"
                    chain.add(1, 1, 1, clock, clock, edge, latches, where)
                    net = graph.pin_net(where, "QN")
                    if net is None:
                        chain.problem = f"flop {where} has no QN net"
                        break
                    continue

                # a hardened partition's chain
                instance, sub_index = where
                sub_master = graph.instance_pins[instance][0]
                sub_chain = next(c for c in self.chains(sub_master) if c.index == sub_index)
                if sub_chain.problem or sub_chain.end is None:
                    chain.problem = f"runs into the broken chain {sub_index} of {instance}"
                    break

                def outside(clock):
                    if clock in self.library[sub_master].ports:
                        return graph.clock_source(graph.pin_net(instance, clock))
                    return f"{instance}/{clock}"

                chain.add(sub_chain.flops, sub_chain.latency, sub_chain.inversions,
                          outside(sub_chain.first_clock), outside(sub_chain.last_clock),
                          sub_chain.last_edge, latches, f"{instance} chain {sub_index}")
                chain.crossings += [f"{instance}: {crossing}" for crossing in sub_chain.crossings]
                net = graph.pin_net(instance, "scan_out", sub_chain.end)
                if net is None:
                    chain.problem = f"scan_out[{sub_chain.end}] of {instance} is unconnected"
                    break
            if chain.problem is None and chain.end != index:
                chain.problem = f"ends at scan_out[{chain.end}]"
        self.results[name] = chains
        return chains


# simulation set-up

def read_report(path):
    try:
        with open(path) as handle:
            return [int(word) for word in handle.read().split()]
    except (OSError, ValueError) as error:
        raise CheckError(f"can't read the chain report {path}: {error}")


def shift_clocks(module):
    """Clock ports pulsed in each shift cycle, in the order of their phases."""
    if "scan_mode" in module.ports:
        clocks = sorted((p for p in module.ports if p.startswith("scan_clk_")),
                        key=lambda p: (p != "scan_clk_top", p))
        if not clocks:
            raise CheckError(f"{module.name} has scan_mode but no scan_clk_* ports")
        return clocks
    if "clk" not in module.ports:
        raise CheckError(f"{module.name} has neither scan_mode nor clk")
    return ["clk"]


def write_setup(path, module, chains, latencies, parities):
    clocks = shift_clocks(module)
    count = len(chains)
    lines = [
        f"localparam int Chains = {count};",
        f"localparam int Phases = {len(clocks)};",
        f"localparam int ChainLatency [Chains] = '{{{', '.join(str(v) for v in latencies)}}};",
        f"localparam bit ChainParity [Chains] = '{{{', '.join(str(v) for v in parities)}}};",
        "",
        "logic [Chains-1:0] scan_in;",
        "wire [Chains-1:0] scan_out;",
        "logic [Phases-1:0] shift_clock = '0;",
        "",
        f"{module.name} dut (",
    ]
    connections = []
    for port, (direction, msb, lsb) in module.ports.items():
        if port in clocks:
            value = f"shift_clock[{clocks.index(port)}]"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def copy_netlist(source, target):
    """Run-time copy for the simulator: every Vt mapped to the kit's RVT model, physical cells left out."""
    with open(source) as handle:
        text = handle.read()
    text = PHYSICAL_CELL.sub("", text)
    text = VT_SUFFIX.sub(r"\1R", text)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist; repeat for each hardened partition")
    parser.add_argument("--top", required=True, help="module to shift")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="the flow's chain lengths of MODULE, in port order")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    simulator = os.environ.get("SIM_RUN", "").split()
    if not simulator:
        fail("SIM_RUN is not set (the make include in tools/ sets it)")
    if shutil.which(simulator[0]) is None:
        fail(f"simulator '{simulator[0]}' not found")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    cell_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    cell_models = []
    for group in CELL_GROUPS:
        found = sorted(f for f in os.listdir(cell_dir) if f.startswith(f"asap7sc7p5t_{group}_")) if os.path.isdir(cell_dir) else []
        if not found:
            fail(f"no {group} cell models in {cell_dir}")
        cell_models.append(os.path.join(cell_dir, found[-1]))

    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # read and trace
    started = time.time()
    library = {}
    copies = []
    try:
        for path in arguments.netlist:
            copy = os.path.join(out, f"netlist_{len(copies)}_{os.path.basename(path)}")
            try:
                copy_netlist(path, copy)
            except OSError as error:
                raise CheckError(f"can't read {path}: {error.strerror}")
            copies.append(copy)
            library.update(read_netlist(copy, path))
        if arguments.top not in library:
            raise CheckError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        tracer = Tracer(library)
        chains = tracer.chains(arguments.top)
        reports = {}
        for entry in arguments.report:
            module_name, _, path = entry.partition("=")
            if module_name not in library:
                raise CheckError(f"report for {module_name}, which no netlist holds")
            reports[module_name] = read_report(path)
    except CheckError as error:
        fail(str(error))

    problems = []
    scan_count, plain_count = tracer.scan_flops(arguments.top)
    print(f"scan: {arguments.top} from {', '.join(arguments.netlist)}")
    print(f"scan: {len(chains)} chains, {scan_count} scan flops, {plain_count} flops without scan, "
          f"traced in {time.time() - started:.1f} s")
    # Every clock gate must be open in shift, so its SE comes from scan_en.
    gates = tracer.clock_gates(arguments.top)
    shut = [(module, gate, port) for module, gate, port in gates if port != "scan_en"]
    print(f"scan: {len(gates)} clock gates in the modules' netlists, {len(gates) - len(shut)} with SE on scan_en")
    for module, gate, port in shut[:5]:
        print(f"  clock gate {module}/{gate}: SE on {port or 'no input port'}")
    if shut:
        problems.append(f"clock gates with SE off scan_en: {len(shut)} of {len(gates)}")
    for chain in chains:
        state = chain.problem or f"to scan_out[{chain.end}]"
        print(f"  chain {chain.index}: {chain.flops} flops on {chain.first_clock}, "
              f"{'inverting' if chain.inversions % 2 else 'not inverting'}, {state}")
        if chain.problem:
            problems.append(f"chain {chain.index} {chain.problem}")
        # The shift clocks are staggered, so a chain that changes clock needs
        # a lockup latch there to move one flop a cycle.
        for crossing in chain.crossings:
            print(f"    from {crossing}, with no lockup latch")
        if chain.crossings:
            problems.append(f"chain {chain.index} changes clock {len(chain.crossings)} times with no lockup latch")
    on_chains = sum(chain.flops for chain in chains if chain.problem is None)
    if not problems and on_chains != scan_count:
        problems.append(f"{scan_count - on_chains} scan flops are on no chain")
    if plain_count:
        problems.append(f"{plain_count} flops have no scan")

    # Reported lengths stand in for a broken chain, so that it still shifts.
    latencies = [chain.latency for chain in chains]
    parities = [chain.inversions % 2 for chain in chains]
    for module_name, lengths in reports.items():
        own = tracer.chains(module_name)
        if len(lengths) > len(own):
            problems.append(f"the report of {module_name} lists {len(lengths)} chains, the netlist has {len(own)}")
        for chain, length in zip(own, lengths):
            if chain.flops != length and chain.problem is None:
                problems.append(f"{module_name} chain {chain.index} has {chain.flops} flops, the report {length}")
        if module_name == arguments.top:
            for chain, length in zip(chains, lengths):
                if chain.problem:
                    latencies[chain.index] = length
                    parities[chain.index] = length % 2
        print(f"scan: report of {module_name} read, {len(lengths)} chains")
    unknown = [chain.index for chain in chains if latencies[chain.index] == 0]
    if unknown:
        problems.append(f"chains {unknown} have no length to check against")
        for index in unknown:
            latencies[index] = 1

    # shift
    write_setup(os.path.join(out, "scan_setup.svh"), library[arguments.top], chains, latencies, parities)
    sim_models = [os.path.join(ROOT, "sim", f) for f in sorted(os.listdir(os.path.join(ROOT, "sim"))) if f.endswith(".v")]
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("--timescale 1ns/1ps\n")
        handle.write(f"+incdir+{out}\n")
        handle.write("\n".join(cell_models + sim_models + copies + [BENCH]) + "\n")
    command = simulator + ["--gates", os.path.join(out, "files.f"), "scan_shift_tb", f"+seed={arguments.seed}"]
    print(f"scan: shifting on {', '.join(shift_clocks(library[arguments.top]))} with seed {arguments.seed}, "
          f"log in {out}/sim.log")
    started = time.time()
    with open(os.path.join(out, "sim.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    elapsed = time.time() - started
    with open(os.path.join(out, "sim.log")) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("shift:") or line.startswith("  chain "):
            print(line)
    passed = [line for line in lines if line.startswith("PASS: ")]
    failed = [line for line in lines if line.startswith("FAIL: ")]
    print(f"scan: simulator exit {status} after {elapsed:.0f} s")
    if failed:
        problems.append(failed[-1][6:])
    elif status != 0 or not passed:
        print("\n".join(lines[-15:]))
        problems.append("the shift did not finish")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"chains of {arguments.top}: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
    print(f"PASS: {len(chains)} chains of {arguments.top} shift {scan_count} flops correctly")


if __name__ == "__main__":
    main()
