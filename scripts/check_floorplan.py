#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

UTILIZATION_TARGET = 0.56
# The outline is frozen at the size that release 1.0's synthesis gave, and release 1.1's clock
# gates took about 8% of the cells out, so the placed lane now reads about 55%. The target
# itself is judged on the final database (make check-utilization).
PLACED_FLOOR = 0.50
# Above this the tree, the hold buffers and the routing lose their room; the lane's own
# placed figure is about 60% with scan and repair.
UTILIZATION_CEILING = 0.70
OUTLINE_SIZING = re.compile(r"^# cells ([0-9.]+) um2, macros ([0-9.]+) um2, (\d+)% utilization of the core$", re.M)
CHAINS = {0: "rx_clk", 1: "rx_clk", 2: "core_clk", 3: "ring_clk"}
WEST_PINS = ["rxd[%d]" % bit for bit in range(10)] + ["rx_clk"] + ["rxd[%d]" % bit for bit in range(10, 20)] + ["rx_rst_n"]
SRAM = "fakeregfile_128x64"
SIGNAL_PIN_LAYERS = {"M4", "M5"}
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6"}
FILL = re.compile(r"^(FILLER|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = []
        self.masters = {}


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def statements(section):
    current = []
    for token in tokens(section):
        current.append(token)
        if token == ";":
            yield current
            current = []


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, design):
    text = path.read_text()
    design.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = [int(value) / design.units for value in die.groups()]

    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (word, int(words[index + 2]) / design.units, int(words[index + 3]) / design.units, words[index + 5])
        design.components[name] = {"master": master, "place": place}

    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "at": None, "use": "SIGNAL", "direction": "INPUT", "shape": (0.0, 0.0)}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                corners = [int(words[index + offset]) / design.units for offset in (3, 4, 7, 8)]
                pin["shape"] = (min(corners[0], corners[2]), max(corners[0], corners[2]))
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["at"] = (int(words[index + 2]) / design.units, int(words[index + 3]) / design.units)
        design.pins[words[1].replace("\\", "")] = pin

    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        design.nets[words[1].replace("\\", "")] = members

    for words in statements(section(text, "SPECIALNETS")):
        if words[0] != "-":
            continue
        net = words[1]
        wire = None
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW"):
                if wire and len(wire[3]) >= 2:
                    design.special.append(tuple(wire))
                wire = [net, words[index + 1], None, []]
            elif word == "SHAPE" and wire:
                wire[2] = words[index + 1]
            elif word == "(" and wire:
                x, y = words[index + 1], words[index + 2]
                last = wire[3][-1] if wire[3] else None
                x = last[0] if x == "*" and last else int(x) / design.units
                y = last[1] if y == "*" and last else int(y) / design.units
                wire[3].append((x, y))
        if wire and len(wire[3]) >= 2:
            design.special.append(tuple(wire))


def read_lefs(paths, design):
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                design.masters[name] = {"size": None, "class": None}
            elif name and words[:1] == ["SIZE"]:
                design.masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                design.masters[name]["class"] = words[1]


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
        include = re.match(r"\s*include\s+(\S+)", line)
        if include and pathlib.Path(include.group(1)).is_file():
            for key, value in read_settings(include.group(1)).items():
                settings.setdefault(key, value)
    return settings


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        print("%s  %s" % ("PASS" if ok else "FAIL", message))
        if not ok:
            self.failures.append(message)


def box_of(design, name):
    component = design.components[name]
    _, x, y, orient = component["place"]
    width, height = design.masters[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, settings, report):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    report.check(abs(height - 2 * width) < 0.001, "outline %.3f x %.3f um is twice as high as wide" % (width, height))
    planned = [float(value) for value in settings["DIE_AREA"].split()]
    report.check(all(abs(a - b) < 0.001 for a, b in zip(planned, design.die)),
                 "die equals the flow's DIE_AREA %s" % settings["DIE_AREA"])


def check_utilization(design, settings, stat, outline, report):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for component in design.components.values():
        master = design.masters.get(component["master"])
        if master is None or FILL.match(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    placed = (cells + macros) / core_area
    report.check(PLACED_FLOOR <= placed <= UTILIZATION_CEILING,
                 "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2) lies between %.0f%% and %.0f%%"
                 % (placed * 100, cells, macros, PLACED_FLOOR * 100, UTILIZATION_CEILING * 100))

    # The frozen outline must still follow from the synthesized size that it was derived from.
    sizing = OUTLINE_SIZING.search(pathlib.Path(outline).read_text())
    report.check(sizing is not None, "%s records the size that the outline was derived from" % outline)
    if sizing:
        frozen = (float(sizing.group(1)) + float(sizing.group(2))) / core_area
        report.check(abs(frozen - UTILIZATION_TARGET) <= 0.02,
                     "frozen outline sized at %.1f%% of %s um2 of cells and the SRAM (target %.0f%%)"
                     % (frozen * 100, sizing.group(1), UTILIZATION_TARGET * 100))
    if stat:
        text = pathlib.Path(stat).read_text()
        total = float(re.search(r"Chip area for module '\\?\S+':\s+([0-9.]+)", text).group(1))
        library_macros = sum(float(line.split()[1]) for line in text.splitlines()
                             if len(line.split()) == 3 and line.split()[2] == SRAM)
        print("NOTE  the present synthesis would fill %.1f%% of the core"
              % ((total - library_macros + macros) / core_area * 100))


def check_macro(design, settings, report):
    srams = [name for name, component in design.components.items() if component["master"] == SRAM]
    report.check(len(srams) == 1, "one %s, found %d" % (SRAM, len(srams)))
    if len(srams) != 1:
        return None
    name = srams[0]
    status, _, _, orient = design.components[name]["place"]
    report.check(orient == "N", "FEC SRAM unrotated (N), pins facing west: %s" % orient)
    report.check(status in ("FIXED", "FIRM"), "FEC SRAM fixed in place: %s" % status)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    x1, y1, x2, y2 = box_of(design, name)
    # Flush means within one M4 pitch (0.048 um), the grid of the SRAM's pins.
    report.check(0 <= core[3] - y2 < 0.048, "FEC SRAM flush with the core's north edge (%.3f against %.3f)" % (y2, core[3]))
    middle = (core[0] + core[2]) / 2
    report.check(abs((x1 + x2) / 2 - middle) < 0.048, "FEC SRAM centred at mid-width (%.3f against %.3f)" % ((x1 + x2) / 2, middle))
    return name


def check_keepout(design, settings, sram, report):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    x1, y1, x2, y2 = box_of(design, sram)
    keepout = (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y)
    intruders = []
    for name, component in design.components.items():
        if name == sram or component["place"] is None or component["master"] not in design.masters:
            continue
        a1, b1, a2, b2 = box_of(design, name)
        if a1 < keepout[2] - 0.001 and a2 > keepout[0] + 0.001 and b1 < keepout[3] - 0.001 and b2 > keepout[1] + 0.001:
            intruders.append(name)
    report.check(not intruders, "no cell in the SRAM's keep-out of %.2f x %.2f um%s"
                 % (halo_x, halo_y, (": " + ", ".join(intruders[:5])) if intruders else ""))


def check_pins(design, report):
    x1, y1, x2, y2 = design.die
    middle = (y1 + y2) / 2
    west, east, other = [], [], []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            other.append(name)
        elif abs(pin["at"][0] + pin["shape"][0] - x1) < 0.05:
            west.append(name)
        elif abs(pin["at"][0] + pin["shape"][1] - x2) < 0.05:
            east.append(name)
        else:
            other.append(name)
    report.check(not other, "every signal pin on the west or east edge%s" % ((": " + ", ".join(other[:5])) if other else ""))
    report.check(sorted(west) == sorted(WEST_PINS), "west edge holds exactly rxd, rx_clk and rx_rst_n")
    placed = [name for name in WEST_PINS if name in design.pins and design.pins[name]["at"]]
    ordered = sorted(placed, key=lambda name: -design.pins[name]["at"][1])
    report.check(ordered == WEST_PINS, "west pins in bit order from the north, rx_clk among them and rx_rst_n last")
    for clock in ("rx_clk", "core_clk"):
        pin = design.pins.get(clock)
        ok = pin is not None and pin["at"] is not None and abs(pin["at"][1] - middle) < 0.1
        report.check(ok, "%s at mid-height" % clock)
    layers = {pin["layer"] for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")}
    report.check(layers <= SIGNAL_PIN_LAYERS, "signal pins on %s" % "/".join(sorted(layers)))


def index_nets(design):
    design.pin_nets = {}
    design.loads = {}
    design.drivers = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            design.pin_nets[(instance, pin)] = net
            if instance == "PIN":
                driving = design.pins[pin]["direction"] == "INPUT"
            else:
                driving = pin in OUTPUT_PINS
            if driving:
                design.drivers[net] = (instance, pin)
            else:
                design.loads.setdefault(net, []).append((instance, pin))


def is_buffer(design, instance):
    return re.match(r"(BUF|INV|HB)", design.components[instance]["master"]) is not None


def clock_root(design, net):
    for _ in range(64):
        source = design.drivers.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance == "PIN":
            return pin
        entry = "CLK" if design.components[instance]["master"].startswith("ICG") else "A"
        net = design.pin_nets.get((instance, entry))
    return None


def following(design, net):
    """The scan inputs and output ports that a net reaches through buffers and inverters."""
    inputs, ports, queue, visited = [], [], [net], set()
    while queue:
        current = queue.pop()
        if current in visited or current is None:
            continue
        visited.add(current)
        for instance, pin in design.loads.get(current, []):
            if instance == "PIN":
                ports.append(pin)
            elif pin == "SI":
                inputs.append(instance)
            elif pin == "A" and is_buffer(design, instance):
                queue.append(design.pin_nets.get((instance, "Y")))
    return inputs, ports


def check_chains(design, report):
    index_nets(design)
    plain = [name for name, component in design.components.items() if re.match(r"DFF[HL]QN", component["master"])]
    report.check(not plain, "every plain flop swapped for a scan flop%s" % ((": %d left" % len(plain)) if plain else ""))

    scan = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    seen = set()
    for index, clock in sorted(CHAINS.items()):
        port = "scan_in[%d]" % index
        net = design.pins.get(port, {}).get("net")
        members = []
        ends_at = None
        while net is not None and len(members) <= len(scan):
            inputs, ports = following(design, net)
            if "scan_out[%d]" % index in ports:
                ends_at = "scan_out[%d]" % index
            if len(inputs) != 1 or inputs[0] in seen or inputs[0] in members:
                break
            members.append(inputs[0])
            net = design.pin_nets.get((inputs[0], "QN"))
        seen.update(members)
        roots = {clock_root(design, design.pin_nets.get((name, "CLK"))) for name in members}
        report.check(ends_at is not None and bool(members),
                     "chain %d runs from %s to scan_out[%d] through %d flops" % (index, port, index, len(members)))
        report.check(roots == {clock}, "chain %d clocked by %s alone (%s)" % (index, clock, ", ".join(sorted(str(r) for r in roots))))
        if members:
            report.check(".stage1" not in members[-1],
                         "chain %d does not end on a synchronizer's first stage (%s)" % (index, members[-1]))
    missing = sorted(scan - seen)
    report.check(not missing, "every scan flop on a chain%s" % ((": %d not, e.g. %s" % (len(missing), missing[0])) if missing else ""))
    resets = [name for name, component in design.components.items() if component["master"].startswith("DFFASR")]
    report.check(not (set(resets) & seen), "no flop with an asynchronous clear on a chain (%d kept off)" % len(resets))


def check_layers(design, settings, limits, report):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check(top == limits, "signals routed up to %s, the specification's top layer %s" % (top, limits))
    # Short DRCFILL patches on M3 and M4 belong to the via stacks between M2 and M5.
    layers = {layer for _, layer, shape, _ in design.special if shape != "DRCFILL"}
    report.check(layers <= SUPPLY_LAYERS, "supply rails and straps on %s" % "/".join(sorted(layers)))
    supply_pins = {pin["layer"] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply_pins == {"M6"}, "supply pins on %s" % "/".join(sorted(supply_pins)))


def check_sram_straps(design, sram, report):
    x1, y1, x2, y2 = box_of(design, sram)
    for net in ("VDD", "VSS"):
        straps = [points for name, layer, shape, points in design.special if name == net and layer == "M5"
                  and x1 <= points[0][0] <= x2 and max(p[1] for p in points) - min(p[1] for p in points) >= 0.9 * (y2 - y1)]
        report.check(len(straps) >= 2, "%d M5 %s straps cross the FEC SRAM" % (len(straps), net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path, help="the placed design")
    parser.add_argument("--config", default="flow/lane/config.mk")
    parser.add_argument("--limits", default="signoff/lane.limits.toml")
    parser.add_argument("--synth-stat", help="the synthesis area report, for a note of the present size")
    parser.add_argument("--outline", default="flow/lane/outline.mk")
    options = parser.parse_args()

    lef_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    if not options.def_file.is_file():
        sys.exit("check_floorplan: no %s" % options.def_file)
    design = Design()
    read_lefs(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [lef_dir / (SRAM + ".lef")], design)
    read_def(options.def_file, design)
    settings = read_settings(options.config)
    limits = re.search(r'top_layer\s*=\s*"(\w+)"', pathlib.Path(options.limits).read_text()).group(1)
    unknown = sorted({c["master"] for c in design.components.values()} - set(design.masters))
    if unknown:
        sys.exit("check_floorplan: cells without a LEF: %s" % ", ".join(unknown))

    report = Report()
    check_outline(design, settings, report)
    check_utilization(design, settings, options.synth_stat, options.outline, report)
    sram = check_macro(design, settings, report)
    if sram:
        check_keepout(design, settings, sram, report)
        check_sram_straps(design, sram, report)
    check_pins(design, report)
    check_chains(design, report)
    check_layers(design, settings, limits, report)

    if report.failures:
        print("check_floorplan: %d of the checks failed" % len(report.failures))
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
