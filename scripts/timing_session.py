import concurrent.futures
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LANE_RESULTS = "build/lane/results/asap7/lane/base"
TOP_RESULTS = "build/top/results/asap7/top/base"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# The corners that sign-off times, which the flat checks must cover.
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
FLAVOURS = ("L", "R", "SL")
# Kit Liberty sets, as the platform names them for one corner
LIBRARY_SETS = (
    "asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
)
# The SRAM views are typical only, and the SDC derates them at every corner.
MACRO_LIBRARIES = ("fakeregfile_128x64.lib", "fakeram_256x128.lib")
RECORD = re.compile(r"^RECORD (\S+)(?: (.*))?$")

# CLOCK GATE ARCS
# OpenSTA disables an unconditional arc wherever a conditional arc between the same pins is
# enabled. The kit's ICG cells have a falling CLK to GCLK arc under ENA | SE, so with scan_en
# held at 1 (shift) the arc that carries the rising edge is disabled and the registers behind
# every gate go unclocked. The sessions read copies of the SEQ Liberty without that condition,
# as sign-off does, and a gate cell without it stops the check.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
MENDED_LIBERTY = ROOT / "build" / "checks" / "liberty"


class CheckError(Exception):
    pass


def mend_liberty(source, folder=MENDED_LIBERTY):
    """The path of a copy of a Liberty file with the clock gate condition removed from its
    ICG cells, or the file itself if it has no ICG cell."""
    source = pathlib.Path(source)
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as handle:
        text = handle.read()
    cells = list(CELL.finditer(text))
    pieces = [text[:cells[0].start()]] if cells else [text]
    unmended = []
    gates = 0
    for index, cell in enumerate(cells):
        body = text[cell.start():cells[index + 1].start() if index + 1 < len(cells) else len(text)]
        if cell.group(1).startswith("ICG"):
            gates += 1
            body, count = GATE_CONDITION.subn(r"\1", body)
            if count != 1:
                unmended.append("%s (%d)" % (cell.group(1), count))
        pieces.append(body)
    if not gates:
        return str(source)
    if unmended:
        raise CheckError("%s: the clock gate arc condition to remove is not found exactly once in %s"
                         % (source, ", ".join(unmended)))

    # Sessions of other checks may read the copy while it is written, so it is replaced whole.
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / (source.name[:-3] if source.suffix == ".gz" else source.name)
    mended = "".join(pieces)
    if not target.is_file() or target.read_text() != mended:
        partial = folder / ("%s.%d.part" % (target.name, os.getpid()))
        partial.write_text(mended)
        os.replace(partial, target)
    return str(target)


def liberty_files(corner, folder=MENDED_LIBERTY):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty can't be found")
    library = pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    names = [name.format(vt=vt, corner=CORNERS[corner]) for vt in FLAVOURS for name in LIBRARY_SETS]
    files = [library / name for name in names + list(MACRO_LIBRARIES)]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError("missing Liberty: %s" % ", ".join(missing))
    return [mend_liberty(path, folder) if "_SEQ_" in path.name else str(path) for path in files]


def add_design_options(parser, flat=True):
    parser.add_argument("--lane-netlist", default=LANE_RESULTS + "/6_final.v")
    parser.add_argument("--lane-spef", default=LANE_RESULTS + "/6_final.spef",
                        help="'none' times without parasitics, and needs --estimate")
    parser.add_argument("--lane-sdc", default="constraints/lane/func.sdc")
    if flat:
        parser.add_argument("--top-netlist", default=TOP_RESULTS + "/6_final.v")
        parser.add_argument("--top-spef", default=TOP_RESULTS + "/6_final.spef",
                            help="'none' times without parasitics, and needs --estimate")
        parser.add_argument("--top-clocks", choices=("tree", "ideal"), default="tree",
                            help="'ideal' for a top without a clock tree, and needs --estimate")
        parser.add_argument("--lane-crossings", default="constraints/lane/crossings.sdc")
        parser.add_argument("--flat-spef", default="none",
                            help="both levels' SPEF joined by scripts/flat_spef.py, read in place of the two")
    parser.add_argument("--estimate", metavar="REASON",
                        help="what the inputs lack against routed, extracted databases")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, choices=(1, 2), default=2)
    parser.add_argument("--tool", default="sta")


def design_inputs(options, flat=True):
    """Checks every input file and gives the session's variables for the lane and, if flat, the top."""
    files = {"CHECK_LANE_NETLIST": options.lane_netlist, "CHECK_LANE_SPEF": options.lane_spef}
    if flat:
        files.update({"CHECK_TOP_NETLIST": options.top_netlist, "CHECK_TOP_SPEF": options.top_spef,
                      "CHECK_LANE_CROSSINGS": options.lane_crossings})
    variables = {"CHECK_TOP_CLOCKS": getattr(options, "top_clocks", "tree"), "CHECK_FLAT_SPEF": ""}
    if flat and options.flat_spef != "none":
        files["CHECK_FLAT_SPEF"] = options.flat_spef
    for name, value in files.items():
        if name in ("CHECK_LANE_SPEF", "CHECK_TOP_SPEF") and value == "none":
            if not options.estimate:
                raise CheckError("%s is 'none': timing without parasitics needs --estimate" % name)
            variables[name] = ""
            continue
        path = ROOT / value
        if not path.is_file():
            raise CheckError("no %s" % value)
        variables[name] = str(path)
    if variables["CHECK_TOP_CLOCKS"] == "ideal" and not options.estimate:
        raise CheckError("ideal top clocks need --estimate")
    if shutil.which(options.tool) is None:
        raise CheckError("%s is not installed" % options.tool)
    return variables


def sdc_path(value):
    path = ROOT / value
    if not path.is_file():
        raise CheckError("no %s" % value)
    return str(path)


def parse_records(text):
    records = []
    for line in text.splitlines():
        if not line.startswith("RECORD"):
            continue
        match = RECORD.match(line)
        if not match:
            raise CheckError("unparsed report line: %s" % line)
        records.append((match.group(1), (match.group(2) or "").split()))
    if not records or records[-1][0] != "end":
        raise CheckError("the session ended before its last record")
    return records[:-1]


def run_session(tool, script, variables, log):
    environment = dict(os.environ)
    environment.update(variables)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        result = subprocess.run([tool, "-no_init", "-exit", script], cwd=ROOT, env=environment,
                                stdout=output, stderr=subprocess.STDOUT, text=True)
    text = log.read_text()
    if result.returncode != 0:
        raise CheckError("%s ended with code %d, see %s" % (tool, result.returncode, log))
    if re.search(r"^Error", text, re.M):
        raise CheckError("%s reported an error, see %s" % (tool, log))
    return parse_records(text)


def run_sessions(tool, jobs, sessions):
    """Runs {name: (script, variables, log)}, one corner each, and gives {name: records or error}."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_session, tool, *session): name for name, session in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name] = future.result()
            except CheckError as error:
                results[name] = error
    return results


def split_annotation(records):
    """The session's records without its annotation records, and those as {kind: [fields]}."""
    kept = []
    annotation = {"examples": []}
    for kind, fields in records:
        if kind == "annotation" and len(fields) == 4:
            annotation["counts"] = [int(number(field, [kind] + fields)) for field in fields]
        elif kind == "annotation_skipped" and not fields:
            annotation["skipped"] = True
        elif kind == "annotation_example" and len(fields) in (2, 3):
            annotation["examples"].append(fields)
        else:
            kept.append((kind, fields))
    return kept, annotation


def judge_annotation(verdicts, label, annotation, estimate):
    """Every driver with a load must have its whole net annotated."""
    if annotation.get("skipped"):
        if not estimate:
            verdicts.error("%s: parasitics were not read" % label)
        else:
            verdicts.note("%s: parasitic annotation not checked, a level is timed without parasitics" % label)
        return
    if "counts" not in annotation:
        verdicts.error("%s: no parasitic annotation figure" % label)
        return
    unannotated, partial, unloaded, missing = annotation["counts"]
    text = "%s parasitics: %d drivers unannotated, %d partially annotated (%d loads outside their net's parasitics), %d drivers without a load" % (
        label, unannotated, partial, missing, unloaded)
    verdicts.judge(unannotated == 0 and partial == 0, text)
    for example in annotation["examples"]:
        verdicts.note("%s %s" % ("unannotated" if example[0] == "unannotated" else "outside the parasitics:", " to ".join(example[1:])))


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise CheckError("unparsed report line: %s" % " ".join(line))


class Verdicts:
    def __init__(self, estimate, summary):
        self.failed = False
        self.estimate = estimate
        self.summary = summary
        self.lines = []
        if estimate:
            self.emit("ESTIMATE  %s" % estimate)

    def emit(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def judge(self, ok, text):
        if self.estimate:
            text += " (estimate)"
        self.emit("%s  %s" % ("PASS" if ok else "FAIL", text))
        if not ok:
            self.failed = True

    def error(self, text):
        self.emit("FAIL  %s" % text)
        self.failed = True

    def note(self, text):
        self.emit("      %s" % text)

    def finish(self):
        self.summary.parent.mkdir(parents=True, exist_ok=True)
        self.summary.write_text("\n".join(self.lines) + "\n")
        sys.exit(1 if self.failed else 0)


# The Liberty of one corner for sessions that make runs directly, or with --mend the given
# Liberty files with mended copies in place of those that hold clock gates
if __name__ == "__main__":
    try:
        if sys.argv[1:2] == ["--mend"]:
            print(" ".join(mend_liberty(path) for path in sys.argv[2:]))
        else:
            print(" ".join(liberty_files(sys.argv[1])))
    except CheckError as error:
        print("timing_session: %s" % error, file=sys.stderr)
        sys.exit(1)
