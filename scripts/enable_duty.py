#!/usr/bin/env python3
"""Enable duty of register groups in the workload run, and the power that
clock gating them would save.

Usage: enable_duty.py [--groups FILE] [--build DIR] [--vcd FILE]
                      [--power-partition TSV] [--power-top TSV]
                      [--netlist-partition V] [--netlist-top V] [--liberty LIB]
       enable_duty.py --gates [--build DIR] [--vcd FILE]

The groups come from scripts/clock_gate_groups.txt (format in its header).
The script writes a probe module that copies every signal an enable needs,
and each scope's clock, out of the testbench hierarchy, builds the testbench
with it in Verilator with a VCD trace, and runs +test=workload. Each enable
is then evaluated on the traced values present just before every rising
edge of its scope's clock. --vcd reuses a trace from an earlier run.

The saving of a group comes from a sign-off power report of release 1.2
(instances.tsv of each level, typical corner, workload activity), by
default the one that make signoff writes at that release's commit c95c5ea
in build/signoff (the ECO'd levels) with their final netlists:

  flops   clock pin power of an idle flop of the level, saved while the gate
          is off
  tree    the level's leaf clock buffers per flop, saved while the gate is off
  mux     the cell driving the D pin of each flop with an enable, removed
  gate    the integrated clock gate's own power from the kit's Liberty, one
          gate for every 64 flops of an enable (at least one)

Partition groups count four times in the macro.

With --gates the script measures the gates that the RTL holds instead. It
reads the synthesized netlists (build/LEVEL/synth.v), takes every clock
gate cell with the flops on its gated clock, and traces the enable of the
gated register around each gate. The saving then counts clock pin and tree
power alone, less the gates.

A signal missing from the trace, a failed build or run, a group whose
registers are not in the power report, or a netlist without clock gates is
an error (exit 1).
"""
import argparse
import gzip
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILDS = os.path.join(ROOT, "build")
SIGNOFF = os.path.join(BUILDS, "signoff")
FREQUENCY_HZ = 1.0e9 / 0.941
SUPPLY_V = 0.7
FLOPS_PER_GATE = 64
PORTS = 4
TESTBENCH = "tb"
PARTITION_PATHS = [f"{TESTBENCH}.dut.u_port{port}" for port in range(PORTS)]
TOP_PATH = f"{TESTBENCH}.dut"
SIGNAL = re.compile(r"\$(\w+)")
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\](.*)$")


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# group list
# ---------------------------------------------------------------------------
def expand_range(text):
    """'g[0:3].u' gives ['g[0].u', ..., 'g[3].u']; text without a range stays."""
    match = RANGE.match(text)
    if not match:
        return [text]
    head, low, high, tail = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    return [f"{head}[{k}]{tail}" for k in range(low, high + 1)]


def read_groups(path):
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            name, level, scope, registers, index, enable = fields
            if level not in ("fec_port", "crozon_fec"):
                raise Failure(f"{path}:{number}: unknown level {level!r}")
            if index == "-":
                indices = [None]
            else:
                low, high = (int(value) for value in index.split(":"))
                indices = list(range(low, high + 1))
            groups.append({
                "name": name, "level": level, "scopes": expand_range(scope),
                "registers": [register.strip() for register in registers.split(",")],
                "indices": indices, "enable": enable, "line": number,
            })
    if not groups:
        raise Failure(f"{path}: no groups")
    return groups


def instances_of(group):
    """(level instance path, scope) pairs that a group covers in the macro."""
    bases = PARTITION_PATHS if group["level"] == "fec_port" else [TOP_PATH]
    return [(base, scope) for base in bases for scope in group["scopes"]]


def signals_of(group):
    return sorted(set(SIGNAL.findall(group["enable"])) - {"i"})


# ---------------------------------------------------------------------------
# trace
# ---------------------------------------------------------------------------
def probe_names(groups):
    """Hierarchical signal -> probe wire name, for every signal and clock needed."""
    names = {}
    for group in groups:
        for base, scope in instances_of(group):
            for signal in signals_of(group) + ["clk"]:
                path = f"{base}.{scope}.{signal}"
                names[path] = "probe_" + re.sub(r"[^A-Za-z0-9]", "_", path.replace(".", "__"))
    return names


def write_probe(names, vcd, path):
    lines = ["module duty_probe;", "", "  crozon_fec_tb tb ();", ""]
    for signal, wire in names.items():
        lines.append(f"  wire [$bits({signal})-1:0] {wire} = {signal};")
    lines += ["", "  initial begin", f'    $dumpfile("{vcd}");', "    $dumpvars(1, duty_probe);",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_workload(names, build):
    os.makedirs(build, exist_ok=True)
    vcd = os.path.join(build, "workload.vcd")
    probe = os.path.join(build, "duty_probe.sv")
    write_probe(names, vcd, probe)
    model = os.path.join(build, "vl")
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "4", "--top", "duty_probe",
               "-Mdir", model, "-f", "tb/files.f", probe]
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"the probe did not build, see {build}/build.log")
    if os.path.exists(vcd):
        os.remove(vcd)
    with open(os.path.join(build, "run.log"), "w") as log:
        status = subprocess.run([os.path.join(model, "Vduty_probe"), "+test=workload", "+period_ns=0.941"],
                                cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(build, "run.log")) as log:
        text = log.read()
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise Failure(f"the workload run did not pass, see {build}/run.log")
    return vcd


def read_vcd_header(handle):
    codes = {}
    for line in handle:
        words = line.split()
        if words[:1] == ["$var"]:
            codes.setdefault(words[3], []).append(words[4])
        elif words[:1] == ["$enddefinitions"]:
            return codes
    raise Failure("the trace has no definitions")


def measure(groups, names, vcd):
    """Per group and index: [loads, edges], summed over its instances."""
    with open(vcd) as handle:
        codes = read_vcd_header(handle)
        wires = {wire: code for code, wire_list in codes.items() for wire in wire_list}
        missing = [signal for signal, wire in names.items() if wire not in wires]
        if missing:
            raise Failure("signals missing from the trace: " + ", ".join(missing))
        code_of = {signal: wires[wire] for signal, wire in names.items()}

        # compiled enables, one for each instance and index
        checks = {}
        for number, group in enumerate(groups):
            for base, scope in instances_of(group):
                clock = code_of[f"{base}.{scope}.clk"]
                for index in group["indices"]:
                    text = group["enable"].replace("$i", str(index)) if index is not None else group["enable"]
                    text = SIGNAL.sub(lambda m: f"value[{code_of[f'{base}.{scope}.{m.group(1)}']!r}]", text)
                    checks.setdefault(clock, []).append((number, index, compile(text, group["name"], "eval")))
        counts = {(number, index): [0, 0] for number, group in enumerate(groups) for index in group["indices"]}

        value = {code: 0 for code in codes}
        changes = {}
        environment = {"bit": lambda x, n: (x >> n) & 1}

        def settle():
            for clock, clock_checks in checks.items():
                if changes.get(clock) == 1 and value[clock] == 0:
                    for number, index, code in clock_checks:
                        entry = counts[(number, index)]
                        entry[1] += 1
                        if eval(code, environment, {"value": value}):
                            entry[0] += 1
            value.update(changes)
            changes.clear()

        for line in handle:
            head = line[:1]
            if head == "#":
                settle()
            elif head == "b":
                bits, code = line[1:].split()
                changes[code] = int(bits.replace("x", "0").replace("z", "0"), 2)
            elif head in "01xz" and len(line) > 1:
                changes[line[1:].strip()] = 1 if head == "1" else 0
        settle()
    for (number, index), (loads, edges) in counts.items():
        if edges == 0:
            raise Failure(f"group {groups[number]['name']}: its clock never rose in the trace")
    return counts


# ---------------------------------------------------------------------------
# power
# ---------------------------------------------------------------------------
def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: not a power report of instances")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[5]))
    return rows


def read_drivers(path):
    """Flop instance -> the instance driving its D pin."""
    text = open(path).read()
    output_of = {}
    flops = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", pins))
        for pin in ("Y", "QN", "CON", "SN", "GCLK"):
            if pin in connections:
                output_of[connections[pin]] = name
        if cell.startswith("SDFH"):
            flops[name] = connections.get("D")
    return {flop: output_of.get(net) for flop, net in flops.items()}


def register_pattern(scope, register, index):
    register = register.replace("$i", str(index)) if index is not None else register
    match = RANGE.match(register)
    if match and not match.group(4):
        name, low, high = match.group(1), int(match.group(2)), int(match.group(3))
        pattern = re.compile(re.escape(f"{scope}.{name}") + r"\[(\d+)\]")
        return lambda instance: bool(pattern.match(instance)) and low <= int(pattern.match(instance).group(1)) <= high
    pattern = re.compile(re.escape(f"{scope}.{register}") + r"(\[|\$)")
    return lambda instance: bool(pattern.match(instance))


def group_flops(group, scope, index, flops):
    selected = []
    for register in group["registers"]:
        for expanded in expand_range(register) if "[" in register.split(".")[0] else [register]:
            test = register_pattern(scope, expanded, index)
            selected += [name for name in flops if test(name)]
    return sorted(set(selected))


def liberty_gate_energy(path, cell):
    """Internal energy (J) of one clock cycle of the gate, enabled and disabled."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Failure(f"{path}: no cell {cell}")
    end = text.find("\n  cell (", start + 10)
    body = text[start:end if end > 0 else len(text)]
    energy = {"on": 0.0, "off": 0.0}
    for block in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", body, re.S):
        content = block.group(1)
        related = re.search(r'related_pin : "(\w+)"', content)
        if related and related.group(1) != "CLK":
            continue
        when = re.search(r'when : "([^"]*)"', content)
        condition = when.group(1) if when else ""
        tables = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r" \(\w+\) \{.*?values \((.*?)\);", content, re.S)
            if table:
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', table.group(1))]
                tables.append(rows[min(2, len(rows) - 1)][min(2, len(rows[0]) - 1)])
        if not tables:
            continue
        # pins other than CLK are held, so only the CLK-related arcs count
        if not related and "ENA" not in condition and "CLK" in condition:
            continue
        total = sum(tables) * 1e-15
        if "!ENA * !SE" in condition:
            energy["off"] += total
        elif condition:
            energy["on"] += total
        else:
            energy["on"] += total
            energy["off"] += total
    capacitance = re.search(r"pin \(CLK\).*?\n      capacitance : ([\d.]+)", body, re.S)
    if not capacitance:
        raise Failure(f"{path}: no CLK capacitance for {cell}")
    return energy, float(capacitance.group(1)) * 1e-15


def level_figures(rows):
    flops = {name: row for name, row in rows.items() if row[0].startswith("SDFH")}
    idle = sorted(row[1] for row in flops.values() if row[2] < 1e-8)
    if not idle:
        raise Failure("no idle flops in the power report")
    leaf = sum(row[3] for name, row in rows.items() if name.startswith("clkbuf_leaf"))
    return flops, idle[len(idle) // 2], leaf / len(flops)


# ---------------------------------------------------------------------------
# report
# ---------------------------------------------------------------------------
def read_gates(path, level):
    """Gated register path -> [gates, flops] from a synthesized netlist."""
    text = open(path).read()
    gclk_of = {}
    flops_on = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        cell, name, pins = match.groups()
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", pins))
        if cell.startswith("ICG"):
            gclk_of[name.lstrip("\\")] = connections.get("GCLK")
        elif re.match(r"(DFF|SDF)", cell):
            net = connections.get("CLK")
            flops_on[net] = flops_on.get(net, 0) + 1
    if not gclk_of:
        raise Failure(f"{path}: no clock gates")
    registers = {}
    for gate, net in gclk_of.items():
        register = re.sub(r"\.gen_slice\[\d+\]\.u_clock_gate\.u_icg$", "", gate)
        if register == gate:
            raise Failure(f"{path}: clock gate {gate} is not inside a gated register")
        entry = registers.setdefault(register, [0, 0])
        entry[0] += 1
        entry[1] += flops_on.get(net, 0)
    return [{"name": register, "level": level, "scopes": [register], "registers": [],
             "indices": [None], "enable": "$enable", "gates": gates, "flops": flops}
            for register, (gates, flops) in sorted(registers.items())]


def unit_of(register):
    """Path of the unit that holds a gated register, generate indices folded."""
    parts = register.split(".")[:-1]
    while parts and not parts[-1].startswith("u_"):
        parts.pop()
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts)) or "(level)"


def report_gates(arguments):
    groups = read_gates(arguments.netlist_partition, "fec_port") + read_gates(arguments.netlist_top, "crozon_fec")
    names = probe_names(groups)
    vcd = arguments.vcd or run_workload(names, arguments.build)
    counts = measure(groups, names, vcd)
    power = {"fec_port": read_power(arguments.power_partition), "crozon_fec": read_power(arguments.power_top)}
    figures = {level: level_figures(rows) for level, rows in power.items()}
    energy, capacitance = liberty_gate_energy(arguments.liberty, arguments.gate)
    copies = {"fec_port": PORTS, "crozon_fec": 1}

    print(f"{'gated register':72s} {'level':10s} {'gates':>5s} {'flops':>5s} {'duty':>6s} {'saving':>7s}")
    units = {}
    for number, group in enumerate(groups):
        loads, edges = counts[(number, None)]
        duty = loads / edges
        level = group["level"]
        _, idle, leaf = figures[level]
        gate_power = group["gates"] * (FREQUENCY_HZ * (duty * energy["on"] + (1 - duty) * energy["off"])
                                       + capacitance * SUPPLY_V ** 2 * FREQUENCY_HZ)
        saving = (group["flops"] * (idle + leaf) * (1 - duty) - gate_power) * copies[level] * 1e3
        print(f"{group['name']:72s} {level:10s} {group['gates']:5d} {group['flops']:5d} {duty:6.3f} {saving:7.3f}")
        entry = units.setdefault((level, unit_of(group["name"])), [0, 0, 0.0, 0.0])
        entry[0] += group["gates"]
        entry[1] += group["flops"]
        entry[2] += duty * group["flops"]
        entry[3] += saving
    print()
    print(f"{'unit':48s} {'level':10s} {'gates':>5s} {'flops':>5s} {'duty':>6s} {'saving':>7s}")
    total = 0.0
    for (level, unit), (gates, flops, weighted, saving) in sorted(units.items()):
        total += saving
        print(f"{unit:48s} {level:10s} {gates:5d} {flops:5d} {weighted / flops:6.3f} {saving:7.3f}")
    for level in ("fec_port", "crozon_fec"):
        gates = sum(value[0] for key, value in units.items() if key[0] == level)
        flops = sum(value[1] for key, value in units.items() if key[0] == level)
        print(f"{level}: {gates} gates, {flops} flops behind them")
    print(f"total saving {total:.2f} mW (clock pins and leaf buffers, less the gates)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--groups", default=os.path.join(ROOT, "scripts/clock_gate_groups.txt"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/enable_duty"))
    parser.add_argument("--vcd")
    parser.add_argument("--power-partition", default=f"{SIGNOFF}/fec_port_eco1_full/power/instances.tsv")
    parser.add_argument("--power-top", default=f"{SIGNOFF}/crozon_fec_eco1_full/power/instances.tsv")
    parser.add_argument("--netlist-partition", default=f"{BUILDS}/fec_port_eco1/final.v")
    parser.add_argument("--netlist-top", default=f"{BUILDS}/crozon_fec_eco1/final.v")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"))
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--gates", action="store_true")
    arguments = parser.parse_args()
    if arguments.gates:
        if arguments.netlist_partition == parser.get_default("netlist_partition"):
            arguments.netlist_partition = os.path.join(ROOT, "build/fec_port/synth.v")
        if arguments.netlist_top == parser.get_default("netlist_top"):
            arguments.netlist_top = os.path.join(ROOT, "build/crozon_fec/synth.v")
        if arguments.build == parser.get_default("build"):
            arguments.build = os.path.join(ROOT, "build/enable_duty_gates")
        return report_gates(arguments)

    groups = read_groups(arguments.groups)
    names = probe_names(groups)
    vcd = arguments.vcd or run_workload(names, arguments.build)
    counts = measure(groups, names, vcd)

    power = {"fec_port": read_power(arguments.power_partition), "crozon_fec": read_power(arguments.power_top)}
    drivers = {"fec_port": read_drivers(arguments.netlist_partition),
               "crozon_fec": read_drivers(arguments.netlist_top)}
    figures = {level: level_figures(rows) for level, rows in power.items()}
    energy, capacitance = liberty_gate_energy(arguments.liberty, arguments.gate)
    copies = {"fec_port": PORTS, "crozon_fec": 1}

    print(f"clock pin of an idle flop: partition {figures['fec_port'][1] * 1e6:.3f} uW, "
          f"top {figures['crozon_fec'][1] * 1e6:.3f} uW")
    print(f"leaf clock buffers per flop: partition {figures['fec_port'][2] * 1e6:.3f} uW, "
          f"top {figures['crozon_fec'][2] * 1e6:.3f} uW")
    print(f"{arguments.gate}: {energy['on'] * FREQUENCY_HZ * 1e6:.3f} uW enabled, "
          f"{energy['off'] * FREQUENCY_HZ * 1e6:.3f} uW disabled, clock pin "
          f"{capacitance * SUPPLY_V ** 2 * FREQUENCY_HZ * 1e6:.3f} uW")
    print()
    header = f"{'group':16s} {'level':10s} {'units':>5s} {'flops':>6s} {'gates':>5s} {'duty':>6s} " \
             f"{'clock':>7s} {'tree':>7s} {'mux':>7s} {'gate':>7s} {'saving':>7s}"
    print(header)
    total = 0.0
    for number, group in enumerate(groups):
        level = group["level"]
        flops, idle, leaf = figures[level]
        units = len(group["scopes"])
        flop_count = gate_count = 0
        saved_clock = saved_tree = saved_mux = gate_power = 0.0
        loads = edges = 0
        for scope in group["scopes"]:
            for index in group["indices"]:
                selected = group_flops(group, scope, index, flops)
                if not selected:
                    raise Failure(f"group {group['name']}: no flops of {scope} in the power report")
                entry_loads, entry_edges = counts[(number, index)]
                duty = entry_loads / entry_edges
                gates = math.ceil(len(selected) / FLOPS_PER_GATE)
                flop_count += len(selected)
                gate_count += gates
                saved_clock += len(selected) * idle * (1 - duty)
                saved_tree += len(selected) * leaf * (1 - duty)
                for flop in selected:
                    driver = drivers[level].get(flop)
                    if re.search(r"\$_S?DFFE_", flop) and driver in power[level]:
                        saved_mux += power[level][driver][3]
                gate_power += gates * (FREQUENCY_HZ * (duty * energy["on"] + (1 - duty) * energy["off"])
                                       + capacitance * SUPPLY_V ** 2 * FREQUENCY_HZ)
        for index in group["indices"]:
            loads += counts[(number, index)][0]
            edges += counts[(number, index)][1]
        scale = copies[level] * 1e3
        saving = (saved_clock + saved_tree + saved_mux - gate_power) * scale
        total += saving
        print(f"{group['name']:16s} {level:10s} {units:5d} {flop_count:6d} {gate_count:5d} {loads / edges:6.3f} "
              f"{saved_clock * scale:7.3f} {saved_tree * scale:7.3f} {saved_mux * scale:7.3f} "
              f"{gate_power * scale:7.3f} {saving:7.3f}")
    print(f"total saving {total:.2f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        sys.stderr.write(f"enable_duty: {error}\n")
        sys.exit(1)
