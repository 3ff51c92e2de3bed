#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

EXCEPTION_COMMANDS = (
    "set_false_path",
    "set_max_delay",
    "set_min_delay",
    "set_multicycle_path",
    "set_case_analysis",
    "set_disable_timing",
    "set_clock_groups",
    "create_generated_clock",
)
MODES = ("func", "shift")
SECTION = re.compile(r"^[A-Z0-9 ]+$")
ROOT = pathlib.Path(__file__).resolve().parent.parent


class Entry:
    def __init__(self, level, mode, path, line, command, reason):
        self.level = level
        self.mode = mode
        self.path = path
        self.line = line
        self.command = command
        self.reason = reason
        self.paths = None


def logical_lines(path):
    pending = ""
    start = 0
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            start = number
        if raw.rstrip().endswith("\\"):
            pending += raw.rstrip()[:-1] + " "
            continue
        yield start, pending + raw
        pending = ""
    if pending:
        yield start, pending


def read_sdc(level, mode, path, found, seen):
    if path in seen:
        return
    seen.add(path)
    comments = []
    for number, text in logical_lines(path):
        stripped = text.strip()
        if stripped.startswith("#"):
            comment = stripped.lstrip("#").strip()
            if not SECTION.match(comment):
                comments.append(comment)
            continue
        if not stripped:
            comments = []
            continue
        words = stripped.split()
        if words[0] == "source" and len(words) == 2:
            sourced = pathlib.Path(words[1])
            if not sourced.is_absolute():
                read_sdc(level, mode, ROOT / sourced, found, seen)
            comments = []
            continue
        if words[0] in EXCEPTION_COMMANDS:
            command, _, trailing = stripped.partition(";#")
            reason = " ".join(comments) or trailing.strip()
            if words[0] == "create_generated_clock" and "get_ports" in command:
                comments = []
                continue
            found.append(Entry(level, mode, path.relative_to(ROOT), number, command.strip(), reason))
        comments = []


COUNT_TCL = r"""
# Counts the endpoints whose worst path falls under an exception's -from, -through and -to.
proc count_paths {args} {
  set selection {}
  while {[llength $args]} {
    set args [lassign $args word]
    switch -glob -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        set args [lassign $args objects]
        if {![llength $objects]} {
          return 0
        }
        lappend selection $word $objects
      }
      -setup - -hold - -rise - -fall - -ignore_clock_latency - -reset_path - -start - -end {}
      default {}
    }
  }
  set ends [find_timing_paths {*}$selection -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  return [llength $ends]
}

# Counts the load pins that a case analysis holds at its value.
proc count_constants {value objects} {
  set held 0
  foreach pin [get_fanout -from $objects -flat -endpoints_only -trace_arcs all] {
    if {[sta::pin_sim_logic_value $pin] eq $value} {
      incr held
    }
  }
  return $held
}

proc count_disabled {args} {
  return [llength [lindex $args end]]
}
"""


def count_script(database, sdc, exceptions):
    # The kit's ICG cells pass no rising edge in OpenSTA where SE is held at 1 (shift mode), so
    # the counts read the same mended Liberty as the own timing checks.
    lines = ["source $::env(SCRIPTS_DIR)/util.tcl",
             "foreach corner $::env(CORNERS) {",
             "  set libraries [string toupper $corner]_LIB_FILES",
             "  set ::env($libraries) [exec python3 scripts/timing_session.py --mend {*}$::env($libraries)]",
             "}",
             "source $::env(SCRIPTS_DIR)/read_liberty.tcl"]
    if database.suffix == ".odb":
        lines.append("read_db %s" % database)
    else:
        # OpenROAD links a netlist only once a technology is read.
        lines.append("read_lef $::env(TECH_LEF)")
        lines.append("foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }")
        lines.append("read_verilog %s" % database)
        lines.append("link_design $::env(DESIGN_NAME)")
    lines.append("read_sdc %s" % sdc)
    lines.append(COUNT_TCL)
    for index, entry in enumerate(exceptions):
        words = entry.command.split(None, 1)
        body = words[1] if len(words) > 1 else ""
        if words[0] == "set_case_analysis":
            value, _, objects = body.partition(" ")
            call = "count_constants %s %s" % (value, objects)
        elif words[0] == "set_disable_timing":
            call = "count_disabled %s" % body
        elif words[0] in ("set_clock_groups", "create_generated_clock"):
            call = "expr -1"
        else:
            call = "count_paths %s" % body
        lines.append('puts "EXCEPTION %d [%s]"' % (index, call))
    lines.append("exit")
    return "\n".join(lines) + "\n"


def run_counts(level, database, mode, exceptions, work):
    work.mkdir(parents=True, exist_ok=True)
    script = work / ("%s-%s.tcl" % (level, mode))
    sdc = "constraints/%s/%s.sdc" % (level, mode)
    script.write_text(count_script(database, sdc, exceptions))
    command = [
        "make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
        "DESIGN_CONFIG=flow/%s/config.mk" % level, "WORK_HOME=build/%s" % level, "FLOW_VARIANT=base",
        "VERILOG_FILES=unused", "NUM_CORES=4", "run", "RUN_SCRIPT=%s" % script,
        "RUN_LOG_NAME_STEM=exceptions_%s" % mode,
    ]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    (work / ("%s-%s.log" % (level, mode))).write_text(result.stdout + result.stderr)
    counted = {}
    for line in result.stdout.splitlines():
        match = re.match(r"EXCEPTION (\d+) (-?\d+)$", line.strip())
        if match:
            counted[int(match.group(1))] = int(match.group(2))
    if result.returncode != 0 or len(counted) != len(exceptions):
        sys.exit("exceptions: sta failed on %s %s, see %s" % (level, mode, work))
    for index, entry in enumerate(exceptions):
        entry.paths = counted[index]


def literal(text):
    return "``%s``" % text.replace("`", "'")


def write_register(path, exceptions, databases):
    out = [
        ".. Generated by scripts/exceptions.py from the constraints and the databases below; do not edit.",
        "",
        "Timing exception register",
        "=========================",
        "",
        "Each exception of every mode's constraints is listed with its written reason and the",
        "number of endpoints whose worst path it covers (for a case analysis, the load pins it",
        "holds), counted by the timer on the database named for its level.",
        "",
    ]
    for level in sorted({entry.level for entry in exceptions}):
        out += [level.capitalize() + " (" + literal(str(databases[level])) + ")", "-" * 60, ""]
        for mode in MODES:
            rows = [entry for entry in exceptions if entry.level == level and entry.mode == mode]
            if not rows:
                continue
            out += [".. list-table:: %s mode" % mode, "   :header-rows: 1", "   :widths: 18 42 32 8", "",
                    "   * - source", "     - exception", "     - reason", "     - paths"]
            for entry in rows:
                out += [
                    "   * - %s:%d" % (entry.path, entry.line),
                    "     - %s" % literal(entry.command),
                    "     - %s" % entry.reason,
                    "     - %s" % ("n/a" if entry.paths < 0 else entry.paths),
                ]
            out.append("")
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=DATABASE",
                        help="a level and its placed .odb or synthesized .v")
    parser.add_argument("--out", default="doc/exceptions.rst")
    parser.add_argument("--work", default="build/exceptions")
    options = parser.parse_args()

    databases = {}
    for item in options.level:
        level, _, database = item.partition("=")
        databases[level] = pathlib.Path(database)
        if not (ROOT / database).is_file():
            sys.exit("exceptions: no database %s for %s" % (database, level))

    exceptions = []
    missing = []
    for level, database in databases.items():
        for mode in MODES:
            sdc = ROOT / "constraints" / level / ("%s.sdc" % mode)
            if not sdc.is_file():
                sys.exit("exceptions: no %s" % sdc.relative_to(ROOT))
            found = []
            read_sdc(level, mode, sdc, found, set())
            missing += [entry for entry in found if not entry.reason]
            run_counts(level, database, mode, found, ROOT / options.work)
            exceptions += found

    for entry in missing:
        print("%s:%d: exception without a written reason" % (entry.path, entry.line))
    unmatched = [entry for entry in exceptions if entry.paths == 0]
    for entry in unmatched:
        print("%s:%d: %s mode: exception matches no path" % (entry.path, entry.line, entry.mode))

    write_register(ROOT / options.out, exceptions, databases)
    print("exceptions: %d listed in %s" % (len(exceptions), options.out))
    if missing or unmatched:
        sys.exit(1)


if __name__ == "__main__":
    main()
