#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "fourstate"

# CONTROL OUTPUTS
# The top's own control outputs, and the control outputs of every lane partition as the top
# sees them. Data buses (pay_data, pay_tag, evt_index) are left out, and so is scan_out: in
# functional mode it shows the last flop of its chain, which may be a data flop without reset.
TOP_OUTPUTS = ["trig_out", "ring_out_valid", "ring_out_data"]
LANE_OUTPUTS = ["pay_valid", "evt_valid", "lane_ready", "lane_locked", "ring_out_valid", "ring_out_data"]
CONTROL_OUTPUTS = TOP_OUTPUTS + ["u_lane%d.%s" % (lane, port) for lane in range(4) for port in LANE_OUTPUTS]

RESULT = re.compile(r"^FOURSTATE output (\S+) unknown (\d+) first (\S+) changes (\d+)$")
PLAYED = re.compile(r"^FOURSTATE lane(\d) played (\d+) words$")
GATE = re.compile(r"^FOURSTATE gate (.+?)\s+unknown (\S+)$")

# CELL MODELS
# The platform ships Verilog models for RVT only. LVT and SLVT cells have the same functions,
# so the RVT models are copied under each flavour's name at run time.
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["R", "L", "SL"]
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
CLOCK_TO_Q = "0.01"
CLOCK_GATE_MODEL = re.compile(r"^(module ICG\w*_ASAP7_75t_R \(.*?)^(endmodule)", re.M | re.S)
CLOCK_GATE_CELL = re.compile(r"^\s*ICG\w*_ASAP7_75t_S?[LR]\s", re.M)

# A clock gate whose enable latch is still unknown at a rising clock after the resets gives
# every flop behind it an unknown edge in each cycle, so its first such edge is reported.
CLOCK_GATE_WATCH = """
	// Four-state watch
	reg fourstate_reported = 1'b0;
	always @(posedge CLK) begin
		if (fourstate_tb.u_watch.watching && int_fwire_IQ !== 1'b0 && int_fwire_IQ !== 1'b1 && !fourstate_reported) begin
			fourstate_reported = 1'b1;
			$display("FOURSTATE gate %m unknown %0.3f", $realtime);
		end
	end
"""


def fail(message):
    print("four_state: FAIL %s" % message)
    sys.exit(1)


def watch_module(outputs):
    lines = ["module fourstate_watch;", "", "  bit watching = 1'b0;", ""]
    for index, name in enumerate(outputs):
        lines.append("  int unknown_%d = 0;" % index)
        lines.append("  realtime first_%d = -1.0;" % index)
        lines.append("  int changes_%d = 0;" % index)
        lines.append("  logic [31:0] last_%d;" % index)
    lines += ["", "  task automatic start();", "    watching = 1'b1;", "  endtask", ""]
    lines.append("  always @(negedge fourstate_tb.core_clk) begin")
    lines.append("    if (watching) begin")
    for index, name in enumerate(outputs):
        signal = "fourstate_tb.dut.%s" % name
        lines.append("      if (^(%s) === 1'bx) begin" % signal)
        lines.append("        if (unknown_%d == 0) first_%d = $realtime;" % (index, index))
        lines.append("        unknown_%d = unknown_%d + 1;" % (index, index))
        lines.append("      end else if (^last_%d !== 1'bx && 32'(%s) !== last_%d) begin" % (index, signal, index))
        lines.append("        changes_%d = changes_%d + 1;" % (index, index))
        lines.append("      end")
        lines.append("      last_%d = 32'(%s);" % (index, signal))
    lines += ["    end", "  end", ""]
    lines.append("  task automatic report();")
    for index, name in enumerate(outputs):
        lines.append('    $display("FOURSTATE output %s unknown %%0d first %%0.3f changes %%0d", unknown_%d, first_%d, changes_%d);'
                     % (name, index, index, index))
    lines += ["  endtask", "", "endmodule", ""]
    return "\n".join(lines)


def cell_models(out):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the ASAP7 cell models can't be found")
    folder = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    texts = []
    for group in CELL_GROUPS:
        found = sorted(folder.glob("asap7sc7p5t_%s_RVT_*.v" % group))
        if len(found) != 1:
            fail("expected one %s RVT cell model in %s, found %d" % (group, folder, len(found)))
        texts.append(found[0].read_text())
    text = "\n".join(texts)

    # The netlists are simulated without delays, and the clock trees of the final netlists
    # are buffer chains. Each flop and latch output is delayed by 10 ps so that no flop can
    # see a neighbour's new value at the same clock edge.
    text, count = SEQUENTIAL_OUTPUT.subn(r"\1buf #%s (\2, \3);" % CLOCK_TO_Q, text)
    if count == 0:
        fail("no flop or latch outputs found in the cell models of %s" % folder)
    gates = [match.group(1) for match in CLOCK_GATE_MODEL.finditer(text)]
    if not gates:
        fail("no clock gate (ICG) cell models found in %s" % folder)
    if any("altos_latch (int_fwire_IQ," not in body for body in gates):
        fail("a clock gate model in %s has no enable latch int_fwire_IQ to watch" % folder)
    text = CLOCK_GATE_MODEL.sub(lambda match: match.group(1) + CLOCK_GATE_WATCH + match.group(2), text)
    models = out / "cells.v"
    models.write_text("".join(text.replace("_ASAP7_75t_R", "_ASAP7_75t_%s" % flavour) for flavour in FLAVOURS))
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=pathlib.Path, default=ROOT, help="folder that holds the RTL named in the design file")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs" / "top.json")
    parser.add_argument("--case", type=pathlib.Path, default=ROOT / "tests" / "cases" / "workload")
    parser.add_argument("--run-ns", type=float, default=8000.0, help="time simulated after the resets are released")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "checks" / "four_state")
    parser.add_argument("--lane-netlist", type=pathlib.Path, help="gate-level mpa_lane in place of the lane's RTL")
    parser.add_argument("--top-netlist", type=pathlib.Path, help="gate-level mpa_top, whose lanes are black boxes")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    options.out = options.out.resolve()
    if options.top_netlist and not options.lane_netlist:
        fail("the top netlist holds mpa_lane as a black box, so --lane-netlist must be given too")

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("no %s on PATH" % tool)
    if not options.design.is_file():
        fail("no design file %s" % options.design)
    design = json.loads(options.design.read_text())
    sources = [options.root / name for name in design["files"]]
    netlists = [path for path in (options.lane_netlist, options.top_netlist) if path]
    for path in netlists:
        if not path.is_file():
            fail("no netlist %s" % path)
    if options.top_netlist:
        sources = []
        level = "gate level, top %s, lanes %s" % (options.top_netlist, options.lane_netlist)
    elif options.lane_netlist:
        lane_rtl = [path for path in sources if path.name == "mpa_lane.sv"]
        if len(lane_rtl) != 1:
            fail("the design file names no single mpa_lane.sv to replace with the lane netlist")
        sources.remove(lane_rtl[0])
        level = "gate-level lanes %s in the RTL top" % options.lane_netlist
    else:
        level = "RTL"
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail("missing RTL: %s" % ", ".join(missing))
    for lane in range(4):
        if not (options.case / ("rxd%d.hex" % lane)).is_file():
            fail("no line data rxd%d.hex in %s" % (lane, options.case))

    options.out.mkdir(parents=True, exist_ok=True)
    watch = options.out / "fourstate_watch.sv"
    watch.write_text(watch_module(CONTROL_OUTPUTS))

    cells = []
    gate_cells = 0
    if netlists:
        cells = [cell_models(options.out)] + [path.resolve() for path in netlists]
        copies = {options.lane_netlist: 4, options.top_netlist: 1}
        gate_cells = sum(copies[path] * len(CLOCK_GATE_CELL.findall(path.read_text())) for path in netlists)

    # COMPILE
    # Icarus 13 has no concurrent assertions, so -gsupported-assertions drops the RTL's
    # assert property statements. Immediate assertions are kept.
    # Icarus 13 also takes a package constant that is reached only through a wildcard import
    # and used only in a port connection (.node_id(RING_NODE_TOP) in top_regs) for an implicit
    # one-bit net, which floats. With implicit nets turned off it finds the constant.
    # The cell models and netlists are read ahead of that, since they may use implicit nets.
    prelude = options.out / "prelude.v"
    prelude.write_text("`default_nettype none\n")
    binary = options.out / "fourstate.vvp"
    models = sorted(BENCH.glob("*.v"))
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(binary), "-s", "fourstate_tb"]
    command += [str(path) for path in cells + [prelude] + sources + models] + [str(BENCH / "fourstate_tb.sv"), str(watch)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (options.out / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        # The cell models' edge-sensitive ifnone paths give "sorry" lines that do not stop Icarus.
        lines = (compiled.stdout + compiled.stderr).splitlines()
        errors = [line for line in lines if "error" in line.lower()] or [line for line in lines if "sorry" in line and "ifnone" not in line]
        fail("Icarus does not compile the %s: %s" % ("netlists" if netlists else "RTL", "; ".join(errors[:5])))

    # SIMULATE
    command = ["vvp", "-n", str(binary), "+case=%s" % options.case.resolve(), "+run_ns=%g" % options.run_ns]
    try:
        simulated = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout, cwd=options.out)
    except subprocess.TimeoutExpired:
        fail("simulation ran past %d s" % options.timeout)
    log = simulated.stdout + simulated.stderr
    (options.out / "simulation.log").write_text(log)
    if simulated.returncode != 0:
        fail("vvp exited with %d (simulation.log)" % simulated.returncode)

    errors = [line for line in log.splitlines() if re.match(r"(ERROR|FATAL)\b", line)]
    if errors:
        fail("the simulation reported %d errors, first: %s" % (len(errors), errors[0]))

    results = {}
    played = {}
    gates = {}
    for line in log.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[match.group(1)] = (int(match.group(2)), float(match.group(3)), int(match.group(4)))
        match = PLAYED.match(line.strip())
        if match:
            played[int(match.group(1))] = int(match.group(2))
        match = GATE.match(line.strip())
        if match:
            gates[match.group(1)] = float(match.group(2))
        if line.startswith("FOURSTATE ") and not any(pattern.match(line.strip()) for pattern in (RESULT, PLAYED, GATE)):
            fail("unparsed simulation line: %s" % line.strip())
    absent = [name for name in CONTROL_OUTPUTS if name not in results]
    if absent:
        fail("no result for %s" % ", ".join(absent))
    if len(played) != 4:
        fail("the bench did not report the line data played")

    # REPORT
    rows = ["%-24s %10s %12s %8s" % ("output", "unknown", "first (ns)", "changes")]
    for name in CONTROL_OUTPUTS:
        unknown, first, changes = results[name]
        rows.append("%-24s %10d %12s %8d" % (name, unknown, "%.3f" % first if unknown else "-", changes))
    for name, first in sorted(gates.items(), key=lambda item: (item[1], item[0])):
        rows.append("gate %s unknown from %.3f ns" % (name, first))
    (options.out / "report.txt").write_text("source: %s\n%s\n" % (level, "\n".join(rows)))
    print("four_state: %s" % level)
    print("\n".join(rows))

    unknown = [name for name in CONTROL_OUTPUTS if results[name][0]]
    moving = sum(1 for name in CONTROL_OUTPUTS if results[name][2])
    figures = "%d of %d control outputs unknown in %.0f ns after reset, %d of them changed, case %s, %d to %d words a lane" % (
        len(unknown), len(CONTROL_OUTPUTS), options.run_ns, moving, options.case.name, min(played.values()), max(played.values()))
    if netlists:
        figures += ", %d of %d clock gate cells unknown after reset" % (len(gates), gate_cells)
    figures += ", %s" % level
    if unknown:
        first = sorted(unknown, key=lambda name: results[name][1])
        fail("%s: %s" % (figures, ", ".join("%s from %.3f ns" % (name, results[name][1]) for name in first[:8])))
    if gates:
        first = sorted(gates, key=lambda name: (gates[name], name))
        fail("%s: %s" % (figures, ", ".join("%s from %.3f ns" % (name, gates[name]) for name in first[:4])))
    print("four_state: PASS %s" % figures)


if __name__ == "__main__":
    main()
