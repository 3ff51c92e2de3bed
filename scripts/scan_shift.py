#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
MACRO_MODELS = ROOT / "tests" / "scan" / "macros.v"
LIBRARY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
STITCH = re.compile(r"stitch_scan_chains: chain (\d+) on (\S+), (\d+) flops")
# The top cuts its chains again after the clock tree, so that they start and end on the
# port leaves, and the tree stage's log gives their final lengths.
RESTITCH = re.compile(r"post_cts: chain (\d+) of (\d+) flops")
EXTRA_CYCLES = 64

# Flow results in the order they are preferred: the final netlist, then the latest database.
STAGES = ["6_final.v", "6_final.odb", "5_3_fillcell.odb", "5_2_route.odb", "5_1_grt.odb", "4_cts.odb", "3_place.odb"]


class CheckError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlist(text):
    tokens = list(tokenize(text))
    modules = {}
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise CheckError("netlist: expected '%s', found '%s'" % (expected, token[1]))
        return token

    def expression():
        if peek()[1] == "{":
            take("{")
            bits = []
            while peek()[1] != "}":
                bits += expression()
                if peek()[1] == ",":
                    take(",")
            take("}")
            return bits
        kind, value = take()
        if kind == "constant":
            digits = value.split("'")[1][1:].replace("_", "")
            base = value.split("'")[1][0].lower()
            width = int(value.split("'")[0])
            if base == "b":
                bits = digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")[-width:]
            else:
                bits = bin(int(digits, 16 if base == "h" else 10))[2:].rjust(width, "0")[-width:]
            return ["1'b" + bit.lower() for bit in bits]
        if kind != "name":
            raise CheckError("netlist: unexpected '%s' in a connection" % value)
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            low = high
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
            take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
        return module_bits(value)

    def module_bits(name):
        if name in current.ranges:
            high, low = current.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    current = None
    while position < len(tokens):
        kind, value = take()
        if value == "module":
            current = Module(take()[1])
            modules[current.name] = current
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    token = take()
                    if token[0] == "name":
                        current.ports.append(token[1])
                take(")")
            take(";")
        elif value == "endmodule":
            current = None
        elif value in ("input", "output", "inout", "wire"):
            bits = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                bits = (high, low)
            while True:
                name = take()[1]
                if bits:
                    current.ranges[name] = bits
                if value != "wire":
                    current.directions[name] = value
                if take()[1] == ";":
                    break
        elif value == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CheckError("netlist: assign of %d bits to %d bits in %s" % (len(right), len(left), current.name))
            current.assigns += list(zip(left, right))
        elif kind == "name" and current is not None:
            instance = take()[1]
            pins = {}
            take("(")
            while peek()[1] != ")":
                take(".")
                pin = take()[1].lstrip("\\")
                take("(")
                pins[pin] = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            current.instances.append((value, instance, pins))
        else:
            raise CheckError("netlist: unexpected '%s'" % value)
    return modules


def model_directions(text):
    directions = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
        pins = {}
        for port in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)", match.group(2)):
            pins[port.group(2)] = port.group(1)
        directions[match.group(1)] = pins
    return directions


# CELL MODELS
def icg_model(name):
    return """module %s (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""" % name


def build_cell_models(out):
    models = out / "cells.v"
    if models.is_file():
        return models
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty can't be found")
    library = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(library.glob("asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, flavour)))
            if not found:
                raise CheckError("no %s %s Liberty in %s" % (group, flavour, library))
            files.append(found[0])
    if shutil.which("yosys") is None:
        raise CheckError("no yosys on PATH")

    # The clock gates have no Liberty function, so their models are written here: a latch
    # that is open while CLK is low, and GCLK = CLK & latch.
    raw = out / "cells_liberty.v"
    script = "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (" ".join(str(path) for path in files), raw)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("yosys could not read the Liberty: %s" % result.stderr.strip()[-300:])
    text = raw.read_text()
    gates = []
    for group in ("SEQ",):
        for path in files:
            if "_%s_" % group not in path.name:
                continue
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                gates += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", handle.read())
    text += "\n" + "\n".join(icg_model(name) for name in sorted(set(gates)))
    models.write_text(text)
    raw.unlink()
    return models


# CHAIN TRACING
class Netlist:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.pin_nets = {}
        for master, instance, pins in module.instances:
            cell_pins = directions.get(master)
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)
                    net = self.find(bit)
                    self.pin_nets[(instance, name)] = net
                    direction = cell_pins.get(pin) if cell_pins else None
                    if direction == "output":
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((master, instance, name))
        self.output_ports = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in expand(module, port):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)
        self.masters = {instance: master for master, instance, _ in module.instances}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants stay roots, so that a tied net is seen as a constant.
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def successors(self, net):
        """Scan inputs, block scan pins and output ports that a net reaches through buffers."""
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.output_ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for master, instance, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif re.match(r"scan_in\[\d+\]$", pin) and not SCAN_FLOP.match(master):
                    found.append(("block", (instance, pin), parity))
                elif BUFFER.match(master) and pin == "A":
                    output = self.pin_nets.get((instance, "Y"))
                    if output is not None:
                        queue.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return found


def expand(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]
    return [port]


def trace_chain(netlist, index, blocks):
    """Returns the chain's flops (blocks counted by their own chain length) and its inversion."""
    net = netlist.find("scan_in[%d]" % index)
    length, parity, members, own, visited = 0, 0, [], 0, set()
    while True:
        found = netlist.successors(net)
        if not found:
            raise CheckError("chain %d stops after %d flops: nothing reads net %s" % (index, length, net))
        if len(found) > 1:
            raise CheckError("chain %d forks after %d flops into %s" % (index, length, ", ".join(str(item[1]) for item in found[:4])))
        kind, target, buffers = found[0]
        parity ^= buffers
        if kind == "port":
            if target != "scan_out[%d]" % index:
                raise CheckError("chain %d ends at %s after %d flops" % (index, target, length))
            return {"length": length, "parity": parity, "members": members, "own": own}
        if target in visited:
            raise CheckError("chain %d loops back to %s after %d flops" % (index, target, length))
        visited.add(target)
        if kind == "flop":
            members.append(target)
            length += 1
            own += 1
            parity ^= 1
            net = netlist.pin_nets.get((target, "QN"))
        else:
            instance, pin = target
            master = netlist.masters[instance]
            inner = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
            if (master, inner) not in blocks:
                raise CheckError("chain %d enters %s (%s) %s, whose chain is unknown" % (index, instance, master, pin))
            chain = blocks[(master, inner)]
            members.append("%s/chain%d" % (instance, inner))
            length += chain["length"]
            parity ^= chain["parity"]
            net = netlist.pin_nets.get((instance, "scan_out[%d]" % inner))
        if net is None:
            raise CheckError("chain %d: %s has no output net" % (index, members[-1]))


def trace_module(module, directions, blocks):
    netlist = Netlist(module, directions)
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise CheckError("%s has no scan_in and scan_out buses" % module.name)
    count = module.ranges["scan_in"][0] - module.ranges["scan_in"][1] + 1
    chains = {index: trace_chain(netlist, index, blocks) for index in range(count)}
    scan_flops = {instance for master, instance, _ in module.instances if SCAN_FLOP.match(master)}
    on_chains = [member for chain in chains.values() for member in chain["members"] if member in scan_flops]
    if len(on_chains) != len(set(on_chains)):
        raise CheckError("%s: a scan flop sits on two chains" % module.name)
    missing = sorted(scan_flops - set(on_chains))
    if missing:
        raise CheckError("%s: %d of %d scan flops are on no chain, e.g. %s" % (module.name, len(missing), len(scan_flops), missing[0]))
    return chains, len(scan_flops)


# SIMULATION
def testbench(module, cycles):
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;", "  reg clock = 1'b0;"]
    width = module.ranges["scan_in"][0] + 1
    lines.append("  reg [%d:0] pattern [0:%d];" % (width - 1, cycles - 1))
    lines.append("  reg [%d:0] scan_in = %d'd0;" % (width - 1, width))
    lines.append("  wire [%d:0] scan_out;" % (width - 1))
    lines.append("  integer cycle;")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction != "input":
            continue
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif re.search(r"clk", port):
            connections.append(".%s(clock)" % port)
        elif re.search(r"rst_n", port):
            connections.append(".%s(1'b1)" % port)
        else:
            bits = len(expand(module, port))
            connections.append(".%s(%d'd0)" % (port, bits))
    lines.append("  %s dut (%s);" % (module.name, ",\n    ".join(connections)))
    lines.append("  always #5 clock = ~clock;")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.txt", pattern);')
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      @(negedge clock);")
    lines.append('      $display("SHIFT %b", scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(module, netlists, chains, out, timeout, seed):
    width = module.ranges["scan_in"][0] + 1
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (out / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = out / "scan_shift_tb.v"
    bench.write_text(testbench(module, cycles))

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("no iverilog or vvp on PATH")
    binary = out / "scan_shift.vvp"
    command = ["iverilog", "-g2005-sv", "-o", str(binary), "-s", "scan_shift_tb", str(out / "cells.v"), str(MACRO_MODELS)]
    command += [str(path) for path in netlists] + [str(bench)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError("Icarus does not compile the netlist: %s" % (compiled.stdout + compiled.stderr).strip().splitlines()[:3])
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout, cwd=out)
    except subprocess.TimeoutExpired:
        raise CheckError("the shift simulation ran past %d s" % timeout)
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    samples = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("SHIFT ")]
    if result.returncode != 0 or len(samples) != cycles:
        raise CheckError("the shift simulation gave %d of %d samples (simulation.log)" % (len(samples), cycles))

    outcome = {}
    for index, chain in chains.items():
        wrong, unknown, compared = 0, 0, 0
        for cycle in range(chain["length"], cycles):
            bit = samples[cycle][width - 1 - index]
            expected = pattern[cycle - chain["length"]][index] ^ chain["parity"]
            compared += 1
            if bit not in "01":
                unknown += 1
            elif int(bit) != expected:
                wrong += 1
        outcome[index] = (compared, wrong, unknown)
    return outcome, cycles


def stitch_lengths(path):
    if not pathlib.Path(path).is_file():
        raise CheckError("no stitching report %s" % path)
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = STITCH.search(line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
        match = RESTITCH.search(line)
        if match:
            lengths[int(match.group(1))] = ("", int(match.group(2)))
    if not lengths:
        raise CheckError("no stitch_scan_chains or post_cts chain lines in %s" % path)
    return lengths


def netlist_from(source, out, name):
    """A Verilog netlist for a flow result: the file itself, or one written from the database."""
    source = pathlib.Path(source)
    if not source.is_file():
        raise CheckError("no %s" % source)
    if source.suffix == ".v":
        return source
    if shutil.which("openroad") is None:
        raise CheckError("no openroad on PATH to write a netlist from %s" % source)
    netlist = out / ("%s_%s.v" % (name, source.stem))
    script = out / ("write_%s.tcl" % name)
    script.write_text("read_db %s\nwrite_verilog %s\n" % (source, netlist))
    result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError("openroad could not write a netlist from %s: %s" % (source, result.stderr.strip()[-300:]))
    return netlist


def latest(results):
    for stage in STAGES:
        path = pathlib.Path(results) / stage
        if path.is_file():
            return path
    raise CheckError("no netlist or database in %s" % results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="the level's netlist or database (.v or .odb)")
    parser.add_argument("--results", help="the level's flow results folder; the latest stage there is used")
    parser.add_argument("--lane", help="the lane's netlist, database or results folder, simulated flat inside the top")
    parser.add_argument("--stitch-log", action="append", default=[], help="flow log with the stitching lines to hold the lengths to")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    options.out = options.out.resolve()
    try:
        options.out.mkdir(parents=True, exist_ok=True)
        if not options.netlist and not options.results:
            raise CheckError("give --netlist or --results")
        source = pathlib.Path(options.netlist) if options.netlist else latest(options.results)
        netlists = [netlist_from(source, options.out, "level")]
        sources = [str(source)]
        if options.lane:
            lane = pathlib.Path(options.lane)
            lane_source = latest(lane) if lane.is_dir() else lane
            netlists.insert(0, netlist_from(lane_source, options.out, "lane"))
            sources.insert(0, str(lane_source))

        modules = {}
        for path in netlists:
            modules.update(parse_netlist(path.read_text()))
        used = {master for module in modules.values() for master, _, _ in module.instances}
        top = [name for name in modules if name not in used]
        if len(top) != 1:
            raise CheckError("expected one top module in the netlists, found %s" % ", ".join(top))
        top = modules[top[0]]

        models = build_cell_models(options.out)
        directions = model_directions(models.read_text())
        directions.update(model_directions(MACRO_MODELS.read_text()))
        for name, module in modules.items():
            directions[name] = dict(module.directions)
        undefined = sorted(master for master in used if master not in directions)
        if undefined:
            # Physical-only cells (taps, fill, decap) have no pins and no Liberty function.
            pinned = sorted({master for module in modules.values() for master, _, pins in module.instances if master in undefined and pins})
            if pinned:
                raise CheckError("no model for %s" % ", ".join(pinned))
            (options.out / "physical.v").write_text("".join("module %s ();\nendmodule\n" % name for name in undefined))
            netlists.insert(0, options.out / "physical.v")

        # CHAINS
        blocks = {}
        for name, module in modules.items():
            if module is top:
                continue
            inner, flops = trace_module(module, directions, {})
            for index, chain in inner.items():
                blocks[(name, index)] = chain
                print("scan_shift: %s chain %d traced, %d flops, %s" % (name, index, chain["length"], "inverting" if chain["parity"] else "non-inverting"))
        chains, flops = trace_module(top, directions, blocks)

        # A later log's length of a chain replaces an earlier one's.
        failures = []
        lengths = {}
        for log in options.stitch_log:
            for index, (clock, count) in stitch_lengths(log).items():
                lengths[index] = (count, log)
        for index, (count, log) in sorted(lengths.items()):
            if index not in chains:
                failures.append("chain %d in %s is not in the netlist" % (index, log))
            elif chains[index]["own"] != count:
                failures.append("chain %d holds %d of the top module's flops, the stitching report %d" % (index, chains[index]["own"], count))

        # SHIFT
        outcome, cycles = simulate(top, netlists, chains, options.out, options.timeout, options.seed)
        rows = ["%-6s %8s %8s %9s %6s %8s" % ("chain", "length", "invert", "compared", "wrong", "unknown")]
        for index, chain in sorted(chains.items()):
            compared, wrong, unknown = outcome[index]
            rows.append("%-6d %8d %8s %9d %6d %8d" % (index, chain["length"], "yes" if chain["parity"] else "no", compared, wrong, unknown))
            if wrong or unknown:
                failures.append("chain %d: %d wrong and %d unknown of %d bits" % (index, wrong, unknown, compared))
        (options.out / "report.txt").write_text("source: %s\n%s\n" % (", ".join(sources), "\n".join(rows)))
        print("scan_shift: %s from %s" % (top.name, ", ".join(sources)))
        print("\n".join(rows))
        summary = "%d chains of %s, %d to %d flops, %d of its own scan flops on them, %d shift cycles" % (
            len(chains), top.name, min(c["length"] for c in chains.values()), max(c["length"] for c in chains.values()), flops, cycles)
        if failures:
            print("scan_shift: FAIL %s: %s" % (summary, "; ".join(failures)))
            sys.exit(1)
        print("scan_shift: PASS %s" % summary)
    except CheckError as error:
        print("scan_shift: FAIL %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
